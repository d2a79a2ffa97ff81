The port lift and the nearest taps
==================================

The layout of commit bdd9ecd mended three faults but was worse than the
layout of commit 775de3c on three rows: the port registers' window (-26.1 to
+26.6 ps of the mean at SS, 169 of 1,581 outside -30 to +15 ps; 775de3c met
it), the ``clk`` mean insertion (305.7 ps; 303.0 ps listed) and the
global-route overflow (31 markers; 20 listed). This run record follows the
causes and the new layout of commit 2064a88. The layout of 775de3c was
built again from its own commit in a build folder of its own (``make
final``); that of bdd9ecd is its signed-off build. Every figure of the own
clock report is on the flow's extraction of the final layout at SS unless
it says otherwise.

Where the port arrival was lost
-------------------------------

On the final layout of bdd9ecd the twelve port gates whose registers lay
outside the window were all gates that the routed lift had moved, on taps
up to 39 um away and on taps that took four or five of the moves at once::

    gate                                        tap output  gate CLK  distance  registers
    g_port[7].u_port.u_request.u_gate.u_icg_copy2    292.2     307.0   38.8 um   +25.5 to +26.7
    g_port[4].u_port.u_request.u_gate.u_icg_copy4    292.2     307.0   38.3 um   +23.9 to +25.6
    g_port[7].u_port.u_request.u_gate.u_icg_copy3    288.9     300.9   36.8 um   +19.6 to +20.4

The lift took the new tap's output arrival as the gate's new arrival. It
left out the wire from that tap to the gate (8 to 15 ps for 20 to 39 um on
these nets) and the load that the moves added to the tap, and it counted
the shift from the gate's own tap's output, not from the gate's own clock
pin. A gate at +11.4 ps by the move's own measure ended at +26.6 ps.

Mended in commit 2064a88 (``lift_port_gates`` in ``flow/clock_trunk.tcl``):

- The shift counts from the gate's clock pin arrival. A net is foreseen to
  arrive at the gate as its nearest pin does, plus the wire from there at
  the delay per um fitted on the taps' own nets (0.22 to 0.24 ps/um at SS
  in these runs).
- A late gate first gets a buffer of its own beside it, fed from its tap's
  input net, in the size (BUFx2 to BUFx6f) that centres its registers best,
  read by the timer on a trial buffer. It keeps its depth and loads no other
  gate's net. With none that fits, it moves onto an earlier tap's net as
  before.
- A net takes one gate a round. Each of up to four rounds is routed and
  extracted, and a move after which the gate is no earlier, or after which
  the latest port gate on its new net is later than before and past the
  lift figure, is taken back and not tried again.

The log now shows each move foreseen and measured, for example::

    round 1, port gate g_port\[6\].u_port.u_request.u_gate.u_icg from +19.0 to
      about +2.4 ps, onto a BUFx6f_ASAP7_75t_SL of its own on clktrunk1_net27346
    port gate g_port\[6\].u_port.u_request.u_gate.u_icg kept, -9.1 ps, was +19.0
    port gate g_port\[4\].u_port.u_request.u_gate.u_icg_copy2 taken back,
      +27.1 ps, was +13.8; latest on the net +27.1, was +13.8

The own buffers came out 6 to 14 ps earlier than foreseen, the moves onto
other taps' nets both ways; the second kind is the one that was taken back
most.

Gates far from their taps
-------------------------

With the lift mended alone on the tree of bdd9ecd (trial A below) the port
window was met (-26.1 to +14.3 ps), but the skew row read 60.2 ps against
60: launch ``g_bank[2].u_bank.u_key.q[58]`` at 282.9 ps, capture
``g_bank[2].u_bank.u_rewrite.u_hold.q[86]`` at 343.1 ps, the latest register
of the block. Its gate stood in the north strip 48 um from its tap, and a
bank 1 gate stood 90 um from its tap with 96 ps of slew at its clock pin. A
quarter of the trunk's sinks can straddle a memory column, and its tap,
placed amid its gates, then stands far from some of them. Gates by their
distance from the tap at the tree stage:

==================  =======  =======  =======  =======  =======
layout              <20 um   20-30    30-40    40-60    60+ um
==================  =======  =======  =======  =======  =======
775de3c             3,464    38       9        4        1
bdd9ecd             3,400    49       13       14       9
2064a88             3,462    22       1        0        0
==================  =======  =======  =======  =======  =======

Mended in commit 7fff296 (``nearest_taps``): after the quarter tree is
built, a gate more than 20 um from its tap goes onto the nearest tap that
stands at most half as far and drives fewer than 24 gates, and a tap left
with none is removed. 79 gates moved and 2 taps went; every gate keeps its
depth.

What moved the overflow
-----------------------

The route stage's gate counts the markers after the first global route and
its slew repair. Rebuilt, the same steps on the tree-stage databases read
18 and then 20 markers on 775de3c, 32 and then 31 on bdd9ecd. By the kind
of net that crosses a marked gcell edge:

- On bdd9ecd 12 markers stood in the north strip at x = 223.4 um, where the
  strip passes over bank 2's east memory column (its west edge is at
  224.2 um), against 5 on 775de3c. The port nets (pin to port buffer)
  crossing marked edges rose from 17 to 89. Port 2's response registers and
  output buffers stood at x = 185 to 255 um, against its pins at 86 to
  129 um, so ``lk2_rsp_data`` ran along the strip past the memory's edge
  with ports 5 to 7's request wires; port buffers more than 30 um across
  from their pins: port 2 37 (19 on 775de3c), port 5 27 (39), port 7 75
  (81). The long tap wires above ran along the same strip.
- 7 markers stood along the west edge of that memory (x = 224.0 um, y = 213
  to 220 um), on nets into its pins driven by BUFx4 and INVx4 cells that the
  placement stage's setup repair had put at the pins; on 775de3c the same
  kind stood at bank 1's memory edge (x = 204.6 um, 6).
- The rest stood in the central channel beside the walk cache: at its west
  end (x = 233.7 um, the pinless edge of pair A's tag) and at the bank 3/7
  mouth, where pair B's tag and data face each other (x = 290.1 um).

The placement changed because the netlist did: the RTL fix of d146d75 and
the 55 ps memory checks changed synthesis and the tree stage's hold repair,
the pins are placed at the floorplan before any cell stands (their order
within each port's eighth of the edge changed on 1,277 lines), and global
placement then differs everywhere. Nothing in the flow keeps a port's
registers under its pins.

With the gates moved to their nearest taps the route gate counts 25 (24
before the slew repair), 4 of them in the north strip. Trials that went
further (below) did not reach 20 without losing more elsewhere.

What moved the insertion
------------------------

The routed balance slows the early branches toward the 90th percentile of
the gates' means as routed, and the mean insertion followed that target in
every layout, at 0.939 of it:

=========================  ===============  ==============
layout                     target (late)    insertion (mid)
=========================  ===============  ==============
775de3c                    322.6 ps         303.0 ps
bdd9ecd                    325.2 ps         305.7 ps
2064a88                    327.6 ps         307.6 ps
=========================  ===============  ==============

On 2064a88 the gates' means entering the routed balance stand at 312.8,
319.0, 322.1, 327.6 and 331.8 ps at the 50th, 70th, 80th, 90th and 95th
percentiles (late edges). On bdd9ecd the late tail of the gates' means held
the far gates of the straddling quarters: the latest gate means were 339 to 342 ps, against 329
ps once the gates moved to nearer taps. With the nearest taps the whole
distribution entering the routed balance came 2 ps later (taps' inputs by
2.0 ps on the mean), and the insertion with it; the tap loads by count did
not explain it (43.3 ps from tap input to gate pin on both layouts). A lower
target brings the insertion down together with the memories' advance
(trial D), which is the limit that the run record of the wide trunk wires
found.

Trials
------

Each trial reran the tree stage and everything after it from the placement
of bdd9ecd (C and F from the floorplan), judged by the route gate's count
and the own clock report of its final layout.

A. **Lift mended (first form), tree of bdd9ecd**: port window -26.1 to
   +14.3 ps, none outside; insertion 305.7 ps; skew 60.2 ps, missed; 31
   markers. The skew row led to the nearest taps.
B. **A with the nearest taps**: skew 43.1 ps, insertion 307.5 ps, port
   window -23.1 to +17.6 ps (52 outside), memories 41.0 ps ahead, 25
   markers. Moves onto other taps shifted the gates already on them, and a
   taken-back move did not come back to where it was.
C. **Each lookup port's registers and gates in a region of their port's
   eighth of the north strip**, the port buffers and any cell the flow adds
   inside a region joining it: setup -291.6 ps at placement (a scan chain
   now ended on a port 7 response register in the strip's east end, across
   the die from its ``scan_out`` pin on the south edge), 3,759 markers at
   global route. Stopped.
D. **B with the routed target at the 80th percentile**: insertion 303.4 ps,
   skew 42.6 ps, memories 38.9 ps ahead (missed), port window +22.2 ps (144
   outside). Not kept.
E. **B with a late port gate sizing its tap and level-1 buffer for
   itself**: port gates -39.4 to +19.0 ps. Stopped.
F. **B with the pins placed again after global placement**, in the same
   regions, and the cells placed again incrementally: 22 markers, but
   setup +17.5 ps at placement (+48.5 ps before), insertion 318.3 ps, skew
   56.4 ps, port window +20.1 ps. Not kept.
G. **B with every tap's input net a candidate and the floor at -27 ps**:
   port window +18.5 ps (36 outside). **With own buffers as a fallback**:
   +20.1 ps (44 outside). **With own buffers first** (commit 2064a88):
   port window -23.2 to +14.6 ps, none outside; skew 44.0 ps; memories
   41.0 ps ahead; insertion 307.6 ps; 25 markers. Kept.

The layout of commit 2064a88
----------------------------

``make final THREADS=8`` from an empty build folder took 11 minutes; its
``6_final.def`` is byte for byte that of trial G's last form. The flow's
gates: 25 overflow markers (listed), no router violation, open net or supply
fault, no unbuffered port; setup +6.4 ps at SS and hold +10.1 ps at FF on
the flow's extraction in the functional mode (+686.6 ps and +10.1 ps in
shift). The route stage's lift kept the moves of 22 port gates, 9 of them
onto buffers of their own; the ECO stage added 8 delay cells and no port
buffer. The flow's worst functional setup path runs from the slot phase
register, clocked at 335.1 ps (late edge), to a response-crossbar register
at 277.4 ps.

Then ``make signoff THREADS=8 SIGNOFF_JOBS=3`` in the same folder (views,
the sign-off in 92 minutes, the own checks in 22), in a working tree whose
other changes were documents only::

    SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    pass setup/func/SS 0.013249 ns, u_walk.u_read_link.rsp_slot_q[0] to
      u_walk.u_read_link.outstanding_q[2]
    pass hold/func/SS 0.009587 ns; hold/func/TT 0.007553 ns
    pass hold/func/FF 0.001884 ns, lk5_req_data[64] to
      g_port[5].u_port.u_request.q[64]
    pass port_skew/func/SS/clk 0.021336 ns (at most 0.045), mean 0.3019;
      0 of 1575 port registers over (TT 0.021437, FF 0.025409)
    pass slew/func/TT 45.599 ps (at most 60); 0 of 23819 pins over
    pass drop/VDD 1.6636 % (at most 3), 11.6 mV; drop/VSS 1.2487 %, 8.74 mV
    pass total 152.9 mW on the run test=workload, mode func, corner TT
    pass gatesim: every run, reset_core included, on both netlists from
      seed1, seed2, seed3 and ones
    pass mutants 29 of 30 (control 19 of 20); coverage 99.837% lines,
      99.549% branches
    pass deck ran 258 rules (148,223 markers in 13 rules that stock blocks
      break too, not judged)

The clock network's cells (trunk, taps, gate buffers, memory buffers, the
port gates' own buffers and the clock gates) take 16.0 mW of the total and
the memories 113.0 mW, from the sign-off's instance table, as on bdd9ecd.

Own checks. ``own checks failed: clock-report handoff-checks``; every other
check passed, and every bad case failed as it must::

    FAIL clk_insertion: 307.6 ps, target at most 300 ps
    PASS clk_skew: 44.0 ps
    PASS port_window: -23.2 ps to +14.6 ps; 0 of 1581 outside
    PASS ring_skew: 3.0 ps (SS), 1.9 ps (FF)
    PASS memory_lead: 41.0 ps, target at least 40 ps
    PASS hold_cells: 3744 in 6_final.odb, limit 4200
    margin_report: slow setup met in every group (register to register
      +13.2 ps, inputs +112.2 ps, outputs +72.6 ps)
    margin_report: fast hold met in every group (registers and memories
      +4.4 ps, inputs +1.9 ps, scan inputs +16.7 ps, shift paths +4.6 ps)
    PASS slvt_share: 7.5% of 118841 cells, limit 32%
    scan-shift: 32 of 32 chains shift
    handoff_check_pins: all checks passed
    handoff_check_lef: all checks passed
    FAIL mnt_*  setup  98  261.0  222.5  -38.5  30.2
        mnt_rsp_ready: model 222.5 ps, flat 261.0 ps
    FAIL rd_*   setup  218  291.3  275.5  -45.1  30.2
        rd_rsp_valid: model 275.5 ps, flat 320.7 ps
    handoff_check_model: 2 checks failed at the slow corner
    PASS router_drc: 0 router DRC markers over 3592 straight links

The hold cells by class are 346 on memory inputs, 598 on scan inputs, 953 on
lookup request registers, 767 on read-link and maintenance-link registers,
925 on data pins inside the units and 155 on the rest.

The timing model's two failures are the check's, not the model's. The check
takes each input's flat figure from the sign-off's timing table, which
lists every endpoint once, with its worst start point. On this layout the
read-link gate enables that ``rd_rsp_valid`` reaches have the core reset
register as their worst start (264.2 ps), and the maintenance state
register that ``mnt_rsp_ready`` reaches has another state register (198.3
ps), so the table holds those ports' paths only to later endpoints. The
flow's timer on the views' netlist, extraction and constraints reads the
two ports' worst setup at 266.9 ps (to a read-link gate enable) and 213.9 ps
(to the state register), each 8.6 ps under the model, where every other
input group reads +5 to +9 ps. The check was not mended in this run; its
failure stands in ``signoff/pending``.

The tree stage's setup repair left 8,632 SLVT cells on this layout against
3,510 on bdd9ecd; the share stays under the limit, and the workload's power
rose by 0.1 mW.

A clean CI run (``.ci/run``, empty HOME, empty build folder, THREADS=6) on
2064a88 passed 22 of 22 steps in 33 minutes, the routed netlist
EQUIVALENT to the RTL, and wrote the same ``6_final.def``.
