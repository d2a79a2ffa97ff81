Wide trunk wires and the insertion row
======================================

On the trunk layout of commit f0d06e6 the own clock report read the mean
``clk`` insertion at 348.3 ps at SS against the 300 ps row of the Clock
targets table. Read stage by stage on the routed block (slow corner, late
edges, the flow's extraction), the clock crossed seven cells of about 30 to
50 ps each (entry, four trunk levels, the tap, the gate) and about 90 ps of
wire, most of it on the four long trunk nets: 25 ps from the entry to level 4,
26 ps from level 4 to level 3 (93 ps of slew at the level-3 inputs) and 26 ps
from level 2 to level 1. The routed balance then slows the early branches to
a target high in the spread of the gates' means, so the insertion follows the
latest full-size branches.

Every attempt below starts from the placement of release 1.0 (the working
build's ``3_place.odb``) and runs the
tree, route, repair and final stages. They were judged on the routed block,
not at global route, since the balance that sets the insertion runs on the
routed block: the probe's mean register arrival (late edge, slow corner;
about 22 ps above the own report's mid-edge figure), ``make hold-report``,
the final stage's own slacks, the count of global-route reserve markers, and,
where named, the own clock report. The probe figure of f0d06e6 is 374.1 ps.

Attempts
--------

1. **Wide rule on the nets from the entry down to level 2** (22 nets, 0.12 um
   on M5 and 0.16 um on M6, 0.072 um spacing; widths from the layers' width
   tables): the wire from the entry to the taps fell to about 45 ps, probe
   330.7 ps; own clock report 307.9 ps, skew 48.1 ps, ports -26.7 to +9.1 ps,
   memories 44.3 ps ahead at FF, ``ring_clk`` 9.4 ps; 3,177 hold cells; 20
   markers; setup +1.0 ps on the flow's extraction. Kept. The wide wires reach
   the GDS at their width (0.120 um read back on M5), and the kit deck's rules
   that a via be as wide as the metal above it (V4.M5.AUX.2, V5.M6.AUX.2) are
   among those that stock blocks break and that sign-off does not judge.
2. **As 1, with M7 open to the clock** (narrow there, since a wide M7 wire
   would cover the cluster's reserved tracks): probe 340.7 ps, 3,145 hold
   cells, 15 markers. The router took the narrow M7 for the trunk. Dropped.
3. **As 1, target at the 85th percentile**: probe 322.6 ps; own clock report
   300.3 ps with the memories 39.8 ps ahead, each row missed by under 0.5 ps;
   skew 46.9 ps, ports -22.2 to +14.7 ps; 3,159 hold cells. Rerun with 8
   threads for the same results to the cell.
4. **As 1, target at the 90th percentile** (commit 775de3c): probe 325.4 ps;
   own clock report 303.0 ps, skew 45.1 ps, ports -24.6 to +10.3 ps, memories
   41.6 ps ahead at FF, ``ring_clk`` 9.3 ps; 3,182 hold cells; 20 markers;
   setup +0.5 ps on the flow's extraction. Kept: the lowest insertion with
   every other row met.
5. **Three levels of quarters** (taps of up to 56 gates): probe 411.0 ps,
   7,744 hold cells. The taps' loads doubled their delay. Dropped.
6. **Memories one level higher** (on the level-3 buffers' output nets, each
   buffer at its memory), targets at the 85th and 75th percentiles: probe
   367.5 and 363.1 ps, memories no earlier (242.8 ps), 4,085 and 4,448 hold
   cells. The wires to the memories loaded the level-3 nets. Dropped.
7. **Each memory's buffer beside the nearest level-2 buffer**, on its input
   net, driving the memory on the wide rule: probe 336.8 and 331.0 ps (85th
   and 75th percentiles), memories 16 ps earlier (226.6 ps), 4,098 and 3,690
   hold cells. Dropped.
8. **Branch errors weighted by registers** (a branch's error as the mean over
   its registers, the target a quantile of the registers), at the 85th and
   70th percentiles, with BUFx24 memory buffers: probe 338.8 and 332.1 ps,
   3,629 and 3,903 hold cells. A quantile of registers stands higher than the
   same quantile of gates, since the large gates are the late ones. Dropped.
9. **Levels 3 and 2 kept at full size at the tree stage**, with and without
   the weighting: probe 327.7 ps (4,378 hold cells) and 334.1 ps (3,347).
   Dropped.
10. **One group buffer for the memories beside each level-3 buffer**, on the
    level-4 net: own clock report 310.8 ps, skew 62.5 ps, 271 port registers
    outside the window (+43.3 ps), memories 43.3 ps ahead. Dropped.
11. **Gate copies of at most 16 registers**: own clock report 317.5 ps,
    memories 40.9 ps ahead, 3,690 hold cells. Dropped.
12. **The trunk buffers that carry memories held at BUFx24 and never slowed**:
    probe 338.9 and 336.8 ps (85th and 80th percentiles), memories later
    (258.7 ps). Dropped.
13. **Buffers by their delay at their loads** (BUFx12f for the entry, taps and
    level 1, BUFx16f above, BUFx24 out of the ladder; from the Liberty tables
    BUFx12f takes 30 ps into 27 fF at SS where BUFx24 takes 35 ps): probe
    331.0 and 333.8 ps. The entry was 8 ps faster, but its slew at the far end
    of the 138 um wide wire rose from 45 to 68 ps and the levels below lost
    more. Dropped.
14. **As 12, with the memories' trunk buffers held at BUFx12f** (the fastest
    at their 40 fF), at the 85th and 80th percentiles: detailed routing left
    44 violations, and the balance's extraction then refused the layout (22
    nets touching others), so the route stage stopped. Not pursued.

What limits the insertion
-------------------------

Attempt 4 leaves the row 3.0 ps over. Lowering the target takes the
insertion and the memories' advance down together: at the 85th percentile both
rows miss, by 0.3 and 0.2 ps. The seven stages stay; the attempts that took
one away (5) or moved the memories up a level (6, 7, 10) cost more than they
gave. An inverter-based trunk (stage delays of inverters rather than
buffers), with the memories then hung two levels up, was not tried.

Global-route reserve
--------------------

Each attempt below rebuilds from the floorplan or the placement with the
settings of attempt 1 and is judged by the markers of the first global route
(20 for attempt 1).

1. **Macro halo of 2.16 um** (1.08 um before): 164 markers, most in the walk
   cache's field and the bank channels at x 220 to 300 um; the halo takes
   rows from the bank channels, and the logic there packs tighter.
2. **Placement density 0.68** (0.72 before): 27 markers.
3. **Routability-driven global placement**: 20 markers, unchanged.

None was kept. The markers sit in the rows of the central channel just above
the south row's memories (y 98.6 to 120 um), each edge one track over an
adjusted capacity of three or four; which layer carries them was not read.
