The bank data registers and the clock tree
==========================================

The layout of commit 9bbbb29 leaves two rows past the figures listed on
commit 775de3c: the ``clk`` mean insertion at 305.1 ps (303.0 ps on
775de3c, target at most 300 ps) and 25 global-route overflow markers (20).
This run record compares the two placements, finds what moved the bank
data registers, and gives the mends tried for both rows. None of them gave
a layout that meets both, and none was kept: the flow, the layout and the
pending rows stay those of 9bbbb29.

Every trial ran from the flow of commit 297dc08 (whose
layout inputs are those of 9bbbb29) with the change named, in a build
folder of its own. The 9bbbb29 figures are those of the clean CI build of
commit d77fd72, whose final DEF is byte for byte the signed-off one.
Markers are the route stage's overflow gate; insertion, skew, the port
window and the memories' advance are the own clock report's (``make
clock-report``, flow's extraction, SS, and FF for the advance), on the final
layout unless the row says "route stage", where the report read the route
stage's DEF and the routed balance's extraction (on the weighted placement
below both readings gave 331.9 ps). "Target" is the routed balance's
target, the 90th percentile of the gates' means as routed (late edge); the
insertion came out 18 to 20 ps under it on every final layout measured.

The two layouts again
---------------------

``make final`` on commit 775de3c from an empty build folder gave the
figures of its run record again: 20 markers, insertion 303.0 ps, skew
45.1 ps, port registers -24.6 to +10.3 ps, memories 41.6 ps ahead at FF.

Counted on each placement (``3_place``), the write-data and hold registers
of each bank (384, those of ``u_wdata`` and ``u_rewrite.u_hold``) whose
centre lies outside the bank's channel (between the memory columns, over
the memories' height), with their summed distance from it:

=============  ======  ======  ================  ======  ============
placement      bank 0  bank 1  bank 2            bank 3  banks 4 to 7
=============  ======  ======  ================  ======  ============
775de3c        115     137     157 (7,995 um)    12      0
9bbbb29        66      88      292 (10,982 um)   0       0
=============  ======  ======  ================  ======  ============

On both, the north banks' channels overflow into the north strip and the
south banks' do not. The north channels also carry the response crossbar's
and the ports' paths to the north edge: bank 2's channel held 949 um2 of
cells in about 1,540 um2 of rows inside the halo, most of it flattened
logic with no module name, 50 to 70 um2 in each 8 um of the channel's
height. On 9bbbb29 bank 2's registers stand in the strip at x = 225 to
293 um (median x 256 um, y 240 um); on 775de3c at the top of the channel
(median x 222 um, y 230 um).

What moved them
---------------

Two placements of the flow of 297dc08, each with one layout input of
775de3c put back:

- the constraints of 775de3c (without the memories' check derate): bank 2's
  registers in the strip (median x 256 um), as on 9bbbb29;
- the register block of 775de3c (the held read-data gate enabled by
  ``rst | access``): bank 2's registers back in the channel (median x
  222 um, 156 outside), as on 775de3c.

So the change that moved them is commit d146d75, one gate's enable in the
register block, far from the banks. Global placement is that sensitive, and
nothing in the flow holds a bank's data registers; where the channel is
full, the placer puts its overflow in the north strip, which is sized at a
quarter full for the port registers.

Mends of the placement
----------------------

A. **An exclusive region for each bank's data registers**: the placer
   closes a region that holds cells to all others. A band the width of the
   channel, centred on the memories' data pins, half full with the 384
   registers (140 um2): all registers in their bands, but global placement's
   wire 1.89 against 1.69 million um (the memories' read-data nets 17%
   longer once legalized, since the logic that reads them left the band),
   and 10,627 markers with setup -244.5 ps at global route.
B. **Net weights** on the data registers' nets (each net of up to 12 pins
   on a register of ``u_wdata`` or ``u_rewrite.u_hold``), set in the
   database before global placement:

   ======  ===============  ==================  =======  =========  ======  ==============  =======
   weight  bank 2 outside   placement wire      markers  insertion  skew    ports           advance
   ======  ===============  ==================  =======  =========  ======  ==============  =======
   4       92 (3,111 um)    1.70 million um     16       331.9 ps   54.7    -33.1 / +15.7   48.0
   8       97 (3,093 um)    1.71 million um     21       316.1 ps   53.6    -28.0 / +18.0   45.5
   16      110 (3,838 um)   1.83 million um     --       --         --      --              --
   ======  ===============  ==================  =======  =========  ======  ==============  =======

   Placement wire is global placement's, 1.69 million um on 9bbbb29; the
   placement at weight 16 was not routed. At
   weight 4 banks 0 and 1 kept 57 and 54 registers outside their channels;
   at weight 8 bank 2's ``u_matched`` registers took the data registers'
   place in the strip (88 cells above the bank).
C. **The weights in a second, incremental pass** after the unchanged first
   placement: bank 2 247 outside (worse) without timing and 185 with it,
   23 markers.
D. **Registers outside their channel moved into it** after global
   placement, before legalization, to the height of the memory pins that
   they drive (455 registers, 41,207 um in all): 396 markers. The channel
   has no room for them.

The overflow falls where bank 2's registers leave the strip (B at weight
4), but every placement that moved them came with a later clock tree.

Where the tree came out later
-----------------------------

=====================  ======  ======  ======  ======
gate means (ps)        median  80th    90th    95th
=====================  ======  ======  ======  ======
9bbbb29                307.4   317.8   323.1   330.7
B, weight 8            311.5   326.3   334.2   343.6
B, weight 4            322.3   333.2   349.9   361.6
=====================  ======  ======  ======  ======

The whole spread moves, so the time is lost above the taps. Read on the
final layouts (SS, late edges, flow's extraction), weight 4 against
9bbbb29: the entry net ran 123 of its 147 um on narrow M7 (1,818 ohm)
where 9bbbb29's ran 124 of 141 um on wide M5 (689 ohm), which put level
4's input 9.6 ps later; the north-east level-3 net was routed 247 um long
against 194 um, and reached its far level-2 buffer 25 ps after its driver
against 9.6 ps. Which layer and route a trunk net takes follows the
placement around it, and the routed balance then carries the late tail
into every branch.

Mends of the tree
-----------------

E. **Trunk nets held to the wide rule's layers** (``set_net_routing
   -layers M5-M6`` on the 22 nets of the rule): on 9bbbb29's tree the
   wide wires halved the nets' resistance (level 4 1,537 against
   2,417 ohm) but raised their capacitance (80 against 64 fF), the drivers
   slowed, and the route stage read 311.7 ps (skew 51.6 ps, ports -27.1 to
   +11.0 ps); on B at weight 4, 323.8 ps (skew 61.2 ps, ports to -38.3 ps),
   from 331.9.
F. **E with twice the rule's spacing** (0.144 um): targets 333.0 ps
   (9bbbb29's placement) and 346.5 ps (B at weight 4, 14 markers); the
   spacing alone 341.6 ps.
G. **At most three memories on a level-2 net**, each on the nearest with
   room (two nets carry six on 9bbbb29): 31 markers, route stage 309.2 ps,
   skew 93.7 ps, port registers up to +68.9 ps, memories 35.9 ps ahead; one
   branch entered the routed balance 100 ps past its target.
H. **Trunk buffers at the middle of their loads' span** rather than their
   centroid, with the entry wire held to M5 and M6: targets 342.4 ps
   (9bbbb29's placement, 22 markers) and 330.8 ps (B at weight 4, 104
   markers).

What limits both rows
---------------------

The north channels are full, so a bank's data registers stand beside
their memories only if other logic leaves the channel (A), and the channel
then routes worse (A, D). Where a softer pull brings most of them back (B),
the overflow meets its figure, but the trunk, a tree of quarters placed by
its loads, comes out 11 to 27 ps later on the new placement, and lowering
the routed target to win that back takes the memories' advance and the port
window with it (run record of the tap limit and the model check's own
paths). The two rows move together with the placement. A trunk whose
upper levels do not follow the placement, the planned trunk along the
central channel, was not built.
