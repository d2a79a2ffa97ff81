The tap limit and the model check's own paths
=============================================

The layout of commit 2064a88 met the port window and the skew row but left
the ``clk`` insertion at 307.6 ps and the global-route overflow at 25
markers, both past the figures listed on commit 775de3c (303.0 ps and 20),
and its timing-model check compared inputs with the wrong paths. This run
record follows the causes and the layout of commit 9bbbb29. Every figure of
the own clock report is on the flow's extraction of the final layout at SS
unless it says otherwise. Each trial reran the tree stage or the route stage
and everything after it from the placement of 2064a88, which the layout of
9bbbb29 keeps.

Where the insertion went
------------------------

The routed balance slows the early branches toward the 90th percentile of
the gates' means as routed, so the insertion follows the late tail of that
distribution. The tail of 2064a88 entering the routed balance, rebuilt from
its tree-stage database (late edges):

- 349 gates stood at or above the 90th percentile (327.6 ps). Their taps'
  inputs came 14 ps later than the median gate's, and 259 of them hung
  below one level-3 buffer, the north-east quarter.
- 7 taps drove 17 to 24 gates, all of them left so by the nearest-tap move
  of commit 7fff296, which let a tap take gates up to 24. They held 128
  gates, 45 of them in the tail (35%, against 10% elsewhere), and 42 of
  those 45 stood below a tap already at full size (BUFx24), where the
  balance could not speed them.

These heavy taps are the 2 ps by which the gates' means came later with the
nearest taps. Mended in commit 9bbbb29: a tap takes moved gates only while
it drives fewer than the tap size (16), so no tap drives more than a
quarter gives it; 62 gates move instead of 79 and no tap is removed.

The tree-stage balance had also slowed three of the four level-3 buffers
to BUFx8 and BUFx10. That delayed the memories, which hang on the level-2
nets below, together with the registers, while the levels below balance the
registers anyway. Level 3 now stays at full size at the tree stage, which
gives the memories 2.1 ps more advance at FF.

==================================  ==========  =========  ======  ============  =========  =======
layout or trial                     90th pct.   insertion  skew    port window   memories   markers
==================================  ==========  =========  ======  ============  =========  =======
2064a88                             327.6       307.6      44.0    -23.2/+14.6   41.0       25
tap limit                           322.7       304.0      48.9    -26.8/+13.1   41.8       32
tap limit, level 3 full (9bbbb29)   323.1       305.1      47.2    -28.9/+12.0   43.9       25
==================================  ==========  =========  ======  ============  =========  =======

The 90th percentile is that of the gates' means entering the routed
balance (late edges); insertion, skew and the port window are the own
report's at SS, the memories' advance its figure at FF, and markers the
route gate's count.

Trials not kept
---------------

Each one brought the insertion lower only by leaving more of the late port
registers or late branches above the mean.

A. **A trunk cell sized by the 90th (and the 75th) percentile of its
   gates' errors**, not their mean, at both balances: the 90th percentile
   entering the routed balance rose to 336.6 ps (336.8 ps), since the gates
   then did the slowing on their weak cells and routing moved them more.
B. **Late branches sized up before the routed target is read**: 22 cells
   moved and the 90th percentile fell by 0.2 ps; at entry most late
   branches were already at full size.
C. **The routed target at the 85th percentile** (tap limit, level 3 full):
   insertion 302.8 ps, memories 43.0 ps ahead, skew 58.0 ps, port registers
   -30.4 to +19.7 ps with 25 outside. **At the 80th**: 300.5 ps, port
   registers to +22.0 ps, 81 outside. **At the 87.5th with level 3
   balanced**: 301.9 ps, skew 61.5 ps, port registers to +20.1 ps.
D. **C at the 85th with a lift that takes a partial gain**, an own buffer
   that leaves a gate past the lift figure but earlier, and up to three own
   buffers on one feed a round: port registers -30.5 to +19.4 ps, skew
   64.2 ps.
E. **One slowing step a round for trunk buffers and taps**, since near the
   foot of the ladder a step moved a level-1 buffer by 10 ps or more and its
   branch went past the target: 300.5 ps (level 3 full) and 301.3 ps
   (balanced), port registers to +22.0 and +21.3 ps, skew 58.0 and 65.4 ps,
   memories 40.7 and 39.9 ps ahead.

The late port registers stand in the tail itself: port 2 to 7's response
registers in the north strip below the level-1 buffer at x = 258 um, whose
level-2 net (223 um, four level-1 buffers and six memory buffers) reaches it
24 ps after its driver. Any lower target leaves them further above the mean,
so the insertion row and the port window now meet at about 304 ps on this
placement.

What holds the overflow
-----------------------

The route gate counts 25 markers on the layout of 9bbbb29, as on 2064a88,
at other edges: 9 at x = 223.4 to 224.0 um in the north strip where it
meets the top of bank 2's east memory column (y = 236 to 246 um), 5 at that
column's pin edge (x = 224.0 um, y = 208 to 221 um), and 11 in the central
channel (x = 99.2, 142.5, 201.8, 233.7 and 290.1 um). The nets at the pin
edge are bank 2's write data: each ``u_wdata`` bit drives the same pin of
all four of the bank's memories, and the ``u_wdata`` and
``u_rewrite.u_hold`` registers (about 512, with their muxes) stand in the
north strip above the east column, at x = 225 to 293 um, not in the bank
channel beside the pins, which global placement had filled. Their nets run
west along the strip and down the column edge past the corner, and the
markers stand where they turn. Nothing in the flow keeps a bank's memory
data registers beside its memories, and no placement change was tried in
this run.

The timing-model check
----------------------

The check took an input's flat figure as the least slack among the
endpoints whose worst start, in the sign-off's timing table, was that input.
The table lists each endpoint once with its worst start, so an input whose
own worst path ends where another start is worst was compared with a later
path of its own, or not at all. On 2064a88 at SS that compared
``rd_rsp_valid`` with 320.7 ps where its own worst path reads 266.9 ps.

Mended in commit c80085f: ``make flat-ports`` times every input from itself
in the sign-off's layout, extraction and reference registers, one corner a
session, and checks itself against the table (an input's own worst path no
better than the table's worst at its endpoint, equal to it where the input
is that endpoint's worst start, the reference registers' arrivals equal).
It runs in openroad, the sign-off's timer: the place-and-route tool's timer
read ``mnt_rsp_ready``'s hold at SS 5.3 ps under the table, where openroad
matched it. Outputs keep the table's figure, since each output is an
endpoint of its own. An input with no flat figure now fails the check, apart
from the asynchronous inputs' hold. On 2064a88's sign-off data the mended
check passed at SS, TT and FF with 3,286 port checks and none missing
(``rd_*`` setup +8.8 ps at SS).

Its bad case gained a view: the fast view with one input's checks moved by
more than the tolerance, for an input whose own worst path ends where the
table names another start; where a layout has none, the case's copy of the
table gives that endpoint another start a picosecond worse. On 2064a88 that
was ``lk5_req_data[64]`` hold moved by +60.2 ps. The mended check fails it
(model 70.3 ps, flat 1.9 ps); the check before the mend, on the same view
and table, passed and listed the port as not compared.

The layout of commit 9bbbb29
----------------------------

``make final THREADS=14`` from an empty build folder took 9 minutes; its
route stage read the same gate means entering the routed balance as the
trial of the tap limit with level 3 at full size (323.1 ps at the 90th
percentile) and the same 25 markers. The flow's gates: no router violation,
open net or supply fault, no unbuffered port; setup +3.0 ps at SS and hold
+10.0 ps at FF on the flow's extraction in the functional mode (+684.5 ps
and +10.0 ps in shift). The route stage's lift kept the moves of 22 port
gates, 10 of them onto buffers of their own; the ECO stage added 8 delay
cells.

Then ``make signoff THREADS=8 SIGNOFF_JOBS=3`` in the same folder (views,
the sign-off in 101 minutes, the own checks in 20), in a working tree whose
other changes were documents and the flat-port make rules of commit
13aa91e. ``make flat-ports`` was run by hand once the sign-off's timing
tables stood (17 minutes, the three corners side by side), and the own
checks took its tables as made::

    SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    pass setup/func/SS 0.006917 ns, u_walk.g_context[0].u_context.request_q[62]
      to u_walk.g_context[0].u_context.host_page_q[14]
    pass hold/func/SS 0.008074 ns; hold/func/TT 0.004901 ns
    pass hold/func/FF 0.00074 ns, lk3_req_data[64] to
      g_port[3].u_port.u_request.q[64]
    pass port_skew/func/SS/clk 0.027779 ns (at most 0.045), mean 0.3093;
      0 of 1572 port registers over (TT 0.022608, FF 0.025402)
    pass slew/func/TT 45.36 ps (at most 60); 0 of 23819 pins over
    pass drop/VDD 1.387 % (at most 3), 9.71 mV; drop/VSS 1.2066 %, 8.45 mV
    pass total 153.3 mW on the run test=workload, mode func, corner TT
    pass gatesim 22 of 22; mutants 29 of 30 (control 19 of 20);
      coverage 99.837% lines, 99.549% branches
    pass deck ran 258 rules (151,752 markers in 13 rules that stock blocks
      break too, not judged)

The IR check now divides by 0.70 V (9.71 mV is 1.54% of the 0.63 V by
which the run of 2064a88 divided). The sign-off's mean arrival rose from
301.9 to 309.3 ps while the own report's fell from 307.6 to 305.1 ps. Timed
by the layout tool on this final layout, the trunk's inputs read later on
the sign-off's extraction than on the flow's, by 7.3 ps at level 4, 12.1 ps
at level 3, 11.8 ps at level 2, 7.8 ps at level 1 and 6.6 ps at the taps
(means over each level), so most of it lies on the wide nets from the entry
down to level 2. Summed over their resistor segments, the sign-off's SPEF
gives the entry's net 4.0 times the resistance of the flow's (2,743 against
689 ohm), level 4's net 1.6 times and the four level-3 nets 1.4 to 1.9
times. Why the two extractions part on this layout by 10 ps more than on
2064a88 was not established; one reading, not tested, is that the level-3
buffers at full size leave these nets' delay more to their wires, where
the sign-off's extraction reads more resistance, and less to their
drivers.

Own checks: ``own checks failed: clock-report``; every other check passed
and every bad case failed as it must::

    FAIL clk_insertion: 305.1 ps, target at most 300 ps
    PASS clk_skew: 47.2 ps
    PASS port_window: -28.9 ps to +12.0 ps; 0 of 1581 outside
    PASS ring_skew: 3.1 ps (SS), 2.1 ps (FF)
    PASS memory_lead: 43.9 ps, target at least 40 ps
    PASS hold_cells: 3318 in 6_final.odb, limit 4200
    margin_report: slow setup met in every group (register to register
      +6.9 ps, inputs +101.2 ps, outputs +38.6 ps)
    margin_report: fast hold met in every group (registers and memories
      +4.1 ps, inputs +0.7 ps, scan inputs +4.9 ps, shift paths +5.3 ps)
    PASS slvt_share: 6.2% of 118359 cells, limit 32%
    scan-shift: 32 of 32 chains shift
    PASS flat: 2026 input checks at the slow corner, 1932 of them the worst
      at their endpoint and equal to the sign-off's table (TT and FF 1934)
    PASS compared: 3286 port checks, 0 with no flat figure (SS, TT, FF)
    handoff_check_model: all checks passed at the slow, typical and fast
      corners
    handoff_check_model failed the view with lk3_req_data[64] moved, as it
      must
    PASS router_drc: 0 router DRC markers over 3592 straight links

The hold cells by class are 344 on memory inputs, 598 on scan inputs, 794
on lookup request registers, 690 on read-link and maintenance-link
registers, 747 on data pins inside the units and 145 on the rest: 426
fewer than on 2064a88. ``make equivalence`` on the signed-off build:
EQUIVALENT. The pin order written again from this layout is the committed
one.

A clean run of the continuous integration (``.ci/run``, empty HOME, empty
build folder, THREADS=14) on 9bbbb29 passed 22 of 22 steps in 35 minutes,
the routed netlist EQUIVALENT to the RTL, and wrote the same
``6_final.def``, byte for byte.
