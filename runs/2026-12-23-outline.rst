Outline and M6 straps for routing
=================================

With the hold cells cut (memory clocks and scan order), the block at the
bank-row outline still did not route. We tried three changes in turn, each on
the full flow from the floorplan, and read the congestion report and the
router's markers after each.

Bank-row outline, 339.714 x 242.460 um
--------------------------------------

Global routing left 1,431 gcell edges over their adjusted capacity (3,566
markers in the congestion report), with 41% of the die asking for more than
detailed routing can fill, up to 143% near (244, 131) um. The markers sat in
the east half of the central channel and the bank 2 and bank 6 channel mouths.
There the upright walk-cache macros fill 42 of the channel's 44.7 um, so the
east-west wires between the middle of the channel and banks 3 and 7 and the
walk unit have only M6 over them, and M6 is also the only east-west layer over
the bank rows. Setup on global routes was -537 ps. The detailed route was
stopped at its third iteration with 279,290 violations.

Outline 2.4% larger per side, 347.976 x 248.400 um
--------------------------------------------------

The bank channels grow from 17.35 to 19.41 um and the central channel from
44.69 to 50.64 um, which leaves about 4 um of rows above and below the
walk-cache macros. Global routing left 215 edges over (212 markers), 27% of
the die over capacity with a peak of 134%. The router closed to 193
violations after its finishing pass (101 shorts, 121 of the 193 on M6), 152 of
them in one spot where bank 2's channel meets the central channel, beside the
west end of the walk-cache macros. Extraction refuses a layout with shorts, so
no timing after routing was read.

Rerouting the nets of the 193 markers alone, around the standing wires, made
things worse: the count started at 8,731 and stalled near 840, so that ECO was
dropped. The spot is short of M6 tracks, not of routing effort.

M6 straps 0.16 um in place of 0.288 um
--------------------------------------

Each M6 strap is joined to the M8 strap above it by via stacks every 0.77 um,
so it carries current only between neighbouring stacks and its width hardly
bears on the drop. At 0.288 um a strap and its wide-metal spacing take about
seven of M6's 0.064 um tracks, 14 of every 84 in the 5.4 um mesh pitch (17%).
At 0.16 um they take about ten (12%). Every other setting stayed.

=================================  ===============  ===============  ===============
Figure                             339.7 x 242.5    348.0 x 248.4    348.0 x 248.4
                                   0.288 um M6      0.288 um M6      0.16 um M6
=================================  ===============  ===============  ===============
starting utilization (scan flops)  67.4%            58.1%            58.1%
hold cells at the tree             9,920            9,804            10,168
gcell edges over capacity          1,431            215              16
setup WNS on global routes         -537 ps          -162 ps          -188 ps
hold WNS on global routes          -74 ps           -23 ps           -18 ps
router violations at the end       stopped          193              28
=================================  ===============  ===============  ===============

A die 1.15% larger again (351.972 x 251.370 um, 0.16 um straps) routed to 27
violations, no better than the third column, so the outline stays at
347.976 x 248.400 um. The IR drop of the thinner straps is judged in the whole
sign-off run.

What is still open: the 28 violations of the last column, the setup miss on
the response crossbar after routing (repair on extracted wires, in its own
record), and the starting utilization of 58.1% against 62%.
