Clock slew at the moved port registers
======================================

Sign-off's clocks check on the layout of commit 4c65a28 passed port skew but
failed the clock slew limit in both modes::

    fail slew/func/TT: 102.45 ps (at most 60), g_port[0].u_port.valid_in_q$_SDFF_PP0_/CLK;
      14 of 23819 pins over

The 14 pins were the ``valid_in_q`` registers of all eight lookup ports and the
``lk_req_ready`` registers of ports 2 to 7. They sit on no clock gate, so the
step that moves port registers toward the clock's mean moved each of them on
its own, and each went to the nearest ungated net that came early enough. For
all 14 that was ``clknet_leaf_68_clk``, a leaf at the west end of the north
strip that also clocks two of bank 0's memories. Each move was judged alone,
so nothing saw the net fill up. On placement estimates at the slow corner its
loads then read 150 to 171 ps of slew, and on sign-off's extraction at the
typical corner 97 to 102 ps.

Sign-off counts register clock pins only (23,819 of them). An own probe of
ours, with the typical corner loaded and sign-off's parasitics of that run,
reads the same 102.4 ps at the same pin, so the probe served to judge the
attempts below before a sign-off run. It reads the flow's own extraction of
the final stage.

Attempts
--------

Every attempt starts from the same placement of its RTL and is judged at the
tree and on the routed block.

1. **Slew limit on each move.** A move, up the tree or to a nearby net, is
   undone when any load of the new net reads over 60 ps at the slow corner on
   placement estimates, and up to eight nearby nets are tried instead of four.
   On the RTL of commit 724100c the tree stage ran as intended, but the router
   stopped at 71 to 109 violations (shorts and end-of-line spacing on M6 along
   bank 3's channel, x 200 to 225 um), against none before. Global routing had
   left 51 edges over, about as before. The RTL change of DR-39 and DR-40 came
   next, so we did not chase this placement.
2. **Same, on the RTL of DR-39 and DR-40.** Routed to no violation, 23 gcell
   edges over at global routing. No register clock pin over 60 ps (worst
   42.6 ps). But the hold cells rose to 10,153 after the tree and 10,779 on the
   routed block, against 6,706 and 7,445 on the layout of 4c65a28.
3. **Slew limit and a shift limit.** With the slew limit alone the lookup
   request gates of ports 1 and 2 had climbed onto ``clknet_7_0__f_clk``, a
   trunk net. The longer wire and slower edge there delayed every branch below
   it, and the builder's balance went with it. The same placement run without
   the slew limit took 6,593 hold cells at the tree. So a move is now also
   undone when it shifts the arrival at any other load of the new net by more
   than 2 ps, read at a clock buffer's output so that a slower edge counts.
   This is the flow of commit 2638c03.

=================================  ==========  ===========  ===========  ==========
attempt                            hold cells  hold cells   worst reg.   router
                                   at tree     routed       slew, TT     violations
=================================  ==========  ===========  ===========  ==========
before (layout of 4c65a28)         6,706       7,445        102.4 ps     0
1. slew limit, RTL of 724100c      --          --           --           109
2. slew limit, RTL of DR-39/40     10,153      10,779       42.6 ps      0
   same placement, no slew limit   6,593       --           --           --
3. slew and shift limits           6,230       9,526        35.0 ps      0
=================================  ==========  ===========  ===========  ==========

The slew figures come from the own probe on the flow's extraction, except the
first, which is sign-off's.

What stays open
---------------

The third attempt adds 6,230 hold cells at the tree, the fewest of any run,
but the repair on extracted wires adds 3,300 more (1,858 and 1,393 in its two
rounds), where the layout of 4c65a28 took about 740 there. Nearly all of them
land on registers inside the units (2,356 at the tree, 4,389 routed) and on
scan inputs (1,435 and 2,120). The tree on this placement is 13 levels deep
with 2,284 buffers, against 12 levels and 2,551 buffers before, and the
longer insertion is the likely cause through the derate. We have not shown
it. A trunk of our own, which the clock plan names as the next step, would
cut the insertion on any placement.
