Soft blockages at the bank channel mouths
=========================================

With the walk cache moved between the channel mouths, the remaining
congestion at global route sits at the corners where the bank 2/6 and
bank 3/7 channels open into the central channel. We tried soft placement
blockages over every mouth, 8 um into the bank channel and 4 um into the
central channel, so that global placement leaves those rows to the router
while repair and legalization may still use them.

It made things worse. The cells that left the mouths went into rows that
were already full, the placer raised its density again, and hold repair
needed more cells:

===========================  ==================  ==================
Figure                       no blockages        mouth blockages
===========================  ==================  ==================
placed WNS                   +17.2 ps            +24.1 ps
clock tree WNS / hold WNS    +1.7 / -1.1 ps      +1.6 / +3.8 ps
hold cells added             16,177              19,114
cells after the tree         131,405             136,499
gcell edges over adjusted    587 (591 tracks)    1,484 (1,712 tracks)
die share over 115%          44%                 40%
===========================  ==================  ==================

The hot spots moved rather than cleared: bank 2's channel rose from 42 to
266 tracks over in its worst 20 um square. The blockages are not in the
flow. With the free area about 73% full after placement there is no slack
to take rows out of placement, so the mouths have to be relieved by fewer
cells, not by moving them.
