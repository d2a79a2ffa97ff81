Trial of a larger outline
=========================

The routed block in the walk-cache run kept 7,921 violations with the cells
at 81% of the free area. We tried the same netlist and flow in a die 2.4%
larger on each side, 348.0 x 248.6 um in place of 339.6 x 242.5 um, so 1.4:1
still. The bank channels grow from 17.3 to 19.4 um and the central channel
from 44.7 to 50.6 um, which leaves open rows above and below the walk-cache
macros. The synthesized cells then fill 52% of the free area at the start,
under the 62% that the requirements give for the starting utilization, so
this is a trial for the outline decision and not part of the flow.

On global routes the flow used slew repair in place of the setup repair.

=============================  ===================  ===================
Figure                         339.6 x 242.5 um     348.0 x 248.6 um
=============================  ===================  ===================
placed WNS                     +17.2 ps             -39.8 ps
tree WNS / hold WNS            +1.7 / -1.1 ps       +0.5 / +4.2 ps
hold cells added at the tree   16,177               20,212
cells after the tree           131,405              134,008
gcell edges over adjusted      587 (591 tracks)     283 (285 tracks)
die share over 115%            44%, peak 136%       26%, peak 131%
global-route WNS after repair  -455 ps              -147 ps
global-route TNS after repair  -185 ns              -14 ns
global-route hold WNS          -49 ps               -33 ps
detailed-route violations      7,921 (8 rounds)     131 (24 rounds)
extraction faults (shorts)     2,653                132
=============================  ===================  ===================

The wider channels took the router from a count that stalled near 8,000 to
one that reached 95 before it stopped. What is left (76 shorts, 27 metal
spacing, 26 end-of-line) is spread over the bank channels. The router puts
the most wire over the bank 2 memory ``g_bank[2].u_bank.g_macro[2]``, where
only M6 runs east to west beside the supply straps. A further routing call
from these wires ended at 127 violations after four rounds, with the count no
longer falling, so the final stage was not run. Closing it needs fewer wires
over the bank 2 memories, which points at the crossbar buses that cross the
north row there.

At this size the setup miss on global routes is still -147 ps, on the same
paths from the ring block to the walk contexts.
