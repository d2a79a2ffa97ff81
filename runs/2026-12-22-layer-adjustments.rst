Global-route adjustment per layer
=================================

The first round routed with one adjustment of 0.10 on M2 to M7. We tried
to keep the lower layers freer for pin access, as is usual on dense rows,
with 0.45 on M2, 0.30 on M3, 0.20 on M4 and 0.10 on M5 to M7, on the same
clock-tree database as the flat run.

=========================  ===================  ====================
Figure                     flat 0.10            0.45 / 0.30 / 0.20
=========================  ===================  ====================
gcell edges over adjusted  587 (591 tracks)     route fails
die share over 115%        44%, peak 136%       47%, peak 151%
edges short of any track   0                    2
=========================  ===================  ====================

Global routing ended with congestion at the bank 2/6 channel, so the per-layer
setting cannot stand on this placement. The horizontal layers in the bank
channels are already short (1,374 of the 1,484 over-full edges in the
blockage run, 499 of 558 here, are horizontal), and taking a further 45% of
M2 leaves them nothing to spare. We keep the flat 0.10 until the cell area
comes down.
