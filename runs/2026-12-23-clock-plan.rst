Clock plan: port registers, chain ends and hold cells
=====================================================

Two findings from the whole sign-off run on the layout of commit 2db1dcc led
here: the port skew miss, and 9,258 hold cells in a block of about 123,000
cells.

Port skew
---------

Sign-off counts as port registers every register at the end of a path from an
input port and every startpoint of a path to an output port with an output
delay. The functional constraints give ``scan_in`` and ``scan_out`` a 450 ps
budget, so each chain's first and last registers are port registers. Both
registers over the 45 ps bar were chain tails in bank 3, far from any port::

    fail port_skew/func/SS/clk: 0.052177 ns (at most 0.045),
      g_bank[3].u_bank.u_rewrite.u_hold.q[25]$_DFF_P_/CLK at 0.489, mean 0.4368

=============================  =========  ===========================
port registers at SS           registers  worst from the mean
=============================  =========  ===========================
lookup ports                   1,109      +38.7 ps
read link                      284        -22.2 ps
maintenance link               118        -26.0 ps
scan chain heads               31         +29.3 ps
scan chain tails               31         +52.2 ps (chain 24), +50.6 ps (chain 26)
=============================  =========  ===========================

The chain order after the tree followed the leaves in placement order, so a
chain began and ended wherever its band did. The restitch now starts and ends
each chain on the two leaves whose arrival lies nearest the clock's mean,
which changes no leaf count. The lookup ports at +38.7 ps left little room, so
after the tree each clock gate of input or output port registers moves up its
tree by the buffers that bring its registers nearest 5 ps ahead of the mean,
and never more than 30 ps ahead. At the outline at 62% the builder left the
eight lookup request gates 14 to 57 ps late (by the flow's midpoint of the
early and late edge over both corners), and they moved up one or two buffers.
A first form that also counted the scan outputs moved whole bank stages for
one chain tail each, so scan ports are left out of it. A second form foretold
each step from the arrival at the driver of the higher net, without the wire
from there to the gate. Sign-off on that layout read the request registers of
ports 0, 6 and 7 at -52, -45 and -47 ps from the mean at SS (the flow had
foretold about -10 ps), so port 0 would have failed the bar on the early side.
The final form measures each step on new placement estimates and takes back
a step that goes more than 25 ps ahead, and where one buffer up is too far it
moves the gate to the nearest ungated net of the tree that comes early by
what it must gain. Thirteen of the 16 lookup port gates moved, and on the
routed block their groups lie within -28 to +4 ps of the mean by the flow's
midpoint over both corners (about 0.8 of the slow corner's offsets).

Hold cells
----------

``make hold-report`` counts the hold cells by what their path ends on. On the
routed block of 2db1dcc: 4,099 on data pins of registers inside the units,
2,628 on scan inputs, 1,066 on lookup request registers, 641 on the link
registers, 528 on memory inputs and 296 elsewhere. The real skew between
launch and capture is small (median +3 to +6 ps at FF for the large classes).
What needs the cells is the 5% derate on the part of the clock path that the
two registers do not share: the tree's insertion is about 270 ps at FF, the
202 gates hang 5 to 10 buffers deep, and two registers behind different gates
share only the first 80 to 100 ps. Paths behind one gate needed 32 cells in
all. The input ports pay their minimum input delay of 0 against the mean.

Each attempt below ran the tree stage on the same placed database of the
outline at 62% and was judged by the hold cells added after the tree, and the
ones that looked better were routed.

=====================================================  ==========  ==========================================
tree stage                                             hold cells  outcome
=====================================================  ==========  ==========================================
clusters of 24 within 40 um, chains by leaf            8,533       routed, 48 edges over at global route
clusters of 32 within 50 um                            6,804       routed, 46 edges over, no violation
clusters of 40 within 60 um and BUFx16f                9,442       dropped
clusters of 48 within 60 um                            7,736       dropped: 15 levels, 47 ps sink slew
32 within 50 um and gate copies allowed                6,804       no gate was copied, same tree
32 within 50, leaves in windows of 16, latest first    6,406       dropped: +23,400 um of scan wire, 88
                                                                   edges over and 74 router violations
32 within 50, chains by gate then leaf, windows of 8   5,528       dropped: +57,400 um of scan wire, 286
                                                                   edges over after the slew repair
as above, memories moved up to 60 ps ahead             13,193      dropped: the read data then misses hold
chains stitched by gate at placement                   8,295       dropped: scan wire 181,000 um, and the
                                                                   new placement gave a worse tree
32 within 50 um, chain ends near the mean              6,764       routed, 53 edges over, no violation
as above, port moves measured step by step (chosen)    6,706       routed, 58 edges over, no violation
=====================================================  ==========  ==========================================

Ordering by gate works on the scan class (the gate-ordered chains needed 955
scan hold cells at the tree against about 2,200), but the chains then cross
their bands and the scan wire crowds the same channels that limit routing. The
memories' advance was not the cause of their cells: moving bank memories up a
buffer gave them 20 to 180 ps, and the paths from their read data to the
registers then needed more cells than the inputs had saved.

On the routed block at 62% with the chosen plan, ``make hold-report`` gives
7,445 cells: 3,389 inside the units, 2,339 on scan inputs, 615 on lookup
request registers, 694 on the link registers, 115 on memory inputs and 293
elsewhere.

What is left is the insertion delay. The builder's tree stays about 400 ps at
SS and 12 levels deep at every cluster setting we tried, and the derate on it
is the cause of most remaining cells. A trunk of our own that reaches the
gates at one level with about half the insertion is the next step; it was not
built in this round.
