Port skew: memory clocks on buffers of their own
================================================

The release run of commit 2ef0584 failed sign-off's port skew at SS on three
read-link request registers::

    fail port_skew/func/SS/clk 0.071713 ns (at most 0.045),
      u_walk.u_read_link.req_data_q[10]$_DFFE_PP_/CLK at 0.5262, mean 0.4545;
      3 of 1570 port registers over

Diagnosis
---------

An own probe (the slow corner alone loaded, the flow's extraction of the
final stage) read the same +72.1 ps at ``req_data_q[10]``, and +70.1 and
+69.5 ps at ``req_data_q[3]`` and ``[4]``, so it served to judge the attempts
below before a sign-off run. The three registers sit on ``clknet_leaf_220_clk``
and ``clknet_leaf_221_clk``, thirteen buffers below the root. Two nets on that
path carried memory clock pins that the flow hangs on after the tree:

================================  ======================================  ==========
net                               memory clock pins on it                 load slew,
                                                                          SS
================================  ======================================  ==========
``clknet_leaf_7_clk``             walk cache data A and tag A             94 to 113 ps
``clknet_leaf_26_clk``            bank 6 memories 0 and 2                 87 to 114 ps
================================  ======================================  ==========

A memory's clock pin takes 25 fF, against 0.5 to 2 fF for a register or a
clock gate. The builder balanced the tree without them, and with them the
buffer that drives ``clknet_leaf_26_clk`` took 78 ps where its like take
about 30. Every branch below the two nets came late with it, and the step that
moves port registers could not bring the three back: it read them at +41.8 ps
(midpoint over both corners), and each move up the tree shifted the net's
other loads by 2.1 to 8.1 ps, over its 2 ps shift limit.

The same probe showed a second fault in that step. It read offsets as
midpoints over the fast and the slow corner, which came out at about 0.6 of
the routed slow corner's offsets: the lookup port 2 response gate, moved to
-23.6 ps by midpoints, lay 44.6 ps before the mean on the routed block, 0.4 ps
inside the limit.

Attempts
--------

Both start from the placement of commit 2638c03 (the RTL of DR-39 and DR-40)
and are judged on the routed block.

1. **A buffer for each memory.** Each memory's clock pin gets a BUFx12f of its
   own, placed beside the driver of the net that it hangs on, so that the net
   sees one buffer input and its branches keep the builder's balance. The port
   registers then lay -46.4 to +19.8 ps from the mean at SS: the late ones were
   gone, but the port register step, still reading midpoints, had moved 35
   groups, and the lookup port 0 response gate came out 46.4 ps early.
2. **Offsets on the slow corner's late edges.** The step now reads the slow
   corner's late edges, moves a group while it lies more than 10 ps after the
   mean and never past 25 ps before it, and reports each group that it leaves
   outside that window. On this tree every group already lay within the window
   at the tree stage, so nothing moved. The routed block reads -19.0 to
   +35.7 ps at SS. This is the flow of commit 2ec6d22.
3. **Memory buffers one level higher (rejected).** To give the memories back
   the advance that their buffer takes, each buffer hung on the net above the
   one that the nearest gate sits on. The memories then came 116 ps before
   the registers' mean at SS and 66 ps at FF (86 and 49 ps in attempt 2), but
   the hold cells on memory inputs rose from 739 to 1,392, setup fell to
   +0.8 ps and the lookup port 5 response gate came out 41.3 ps late. Why
   the memory inputs took more cells with more advance is not analysed. The
   flow keeps attempt 2.

==================================  ===========  ==========  ==========  ========  ==========
attempt                             port regs.,  hold cells  hold cells  setup,    overflow
                                    SS (ps)      at tree     routed      final     (edges)
==================================  ===========  ==========  ==========  ========  ==========
before (layout of 2638c03)          -44.6/+72.1  6,230       9,526       +7.8 ps   28
1. buffer for each memory           -46.4/+19.8  7,908       8,500       +25.2 ps  15
2. and slow late-edge offsets       -19.0/+35.7  8,005       8,469       +8.0 ps   25
3. buffers one level higher         -27.7/+41.3  8,589       9,210       +0.8 ps   23
==================================  ===========  ==========  ==========  ========  ==========

Port register figures come from the own probe on the flow's extraction, hold
cells from ``make hold-report`` on the tree and final databases, setup from the
final stage of the functional mode. The router closed at no violation in all
four.

What it costs and what stays open
---------------------------------

The memories now come about one buffer later, and their inputs take 739 hold
cells where they took 104. The branches that the memories had slowed no longer
need padding, and the repair on extracted wires adds about 460 cells where it
added about 3,300, so the block takes about 1,060 fewer in all. Hanging each
memory's buffer one level higher gave the advance back but took more cells
(attempt 3).

Routing still moves a group's offset far from the tree stage's estimate: the
lookup port 5 response gate read +9.9 ps on estimates and +35.7 ps routed, and
port 0's +13.4 and -16.5. Both stay inside sign-off's 45 ps, but the step
cannot see that drift. A scripted move on the routed database, judged on its
extraction, would.
