Designed clock trunk
====================

The builder's tree of release 1.0 puts 6 to 10 buffers above each of the 202
clock gates and 2 to 3 below. The gates' own arrivals spread from 273 to 412
ps at SS (flow extraction, late edges), the registers arrive at 480 ps on
average, and 8,469 hold cells stand on the routed block, most of them paying
the derate on the unshared part of two registers' clock paths. We built a
trunk of fixed depth by script (``flow/clock_trunk.tcl``) and judged each
attempt at the tree stage and on the routed block. Every figure below comes
from the flow's own runs of the working tree of commit 0910d0b with
``clock_trunk`` set to 1, on the placement of release 1.0, with the own clock
report and ``make hold-report`` on the flow's extraction.

Attempts
--------

1. **Fixed channel points.** Root in the middle of the central channel, two
   spine buffers, four channel buffers on the spine at the bank channels,
   taps at the south row, the central channel and the north row of each
   channel, gates on the taps and a leaf buffer for each 28 registers. The
   tap input arrived at 241 to 274 ps on estimates and the registers spread
   from 362 to 1,000 ps: a channel net carried up to 30 taps and memory
   buffers across 200 um (slew up to 207 ps), and 40 gates drove registers
   across the whole die (``u_response_xbar`` port gates over 242 x 126 um,
   leaf input at 1,369 ps). Dropped.
2. **Gate copies.** Each gate copied for every group of its registers within
   50 um (755, then 1,338 copies). Registers at 338 ps mean on estimates,
   still 290 to 433 ps: the channel nets remained long. The routed block took
   4,449 hold cells (data pins inside the units 947 against 3,553).
3. **Tree of quarters.** Gates copied for every 24 to 28 registers within
   25 um, so each gate drives its registers without a leaf buffer. A tree
   halves the gates twice per level, four levels to 256 taps of at most 14
   to 16 gates, each buffer amid its loads. Sizing taps, trunk levels and
   gates toward a common target followed. The routed block took 3,262 to
   3,957 hold cells depending on the balance settings.
4. **Double-width trunk nets, balance on global routes, balance on
   extracted wires, memories one level higher.** Each made the routed block
   worse or left it unchanged (table below). Estimates and routing disagreed
   on the upper trunk by groups of the 16 second-level buffers (standard
   deviation 6 to 9 ps, range up to 27 ps), and balancing at the upper
   levels by slowing buffers spoiled their slews. Hanging the memories on
   the third level gave them 62 ps of advance at FF but loaded the top nets,
   and skew rose to 119 ps.

Results on the routed block
---------------------------

=======================================  ======  =========  =====  ============  ======  ======
run                                      hold    insertion  skew   port window   memory  setup
                                         cells   SS (ps)    (ps)   SS (ps)       FF(ps)  (ps)
=======================================  ======  =========  =====  ============  ======  ======
builder's tree (release 1.0)             8,469   447.4      51.3   -19.0/+35.7   49.2    +8.0
quarters, double-width trunk nets        3,734   318.4      62.2   -28.7/+29.2   34.0    +0.5
quarters, plain nets                     3,619   330.2      66.1   -33.2/+22.6   36.6    +1.4
quarters, balance on global routes       5,284   --         --     --            --      +2.0
quarters, 20 registers a gate            3,819   352.2      62.8   -35.2/+19.4   39.0    +0.3
quarters, target at 80th percentile      3,957   324.4      65.2   -27.9/+29.7   36.3    +0.6
quarters, target at 70th (commit state)  3,262   328.8      68.7   -27.8/+34.9   35.4    +8.0
memories on level 3, late gates lifted   5,584   354.4      119.0  -35.2/+69.1   44.1    +23.3
=======================================  ======  =========  =====  ============  ======  ======

Insertion is the mean register arrival at SS on mid edges, skew the largest
difference between clk registers that exchange data, and setup the final
stage's own figure in the functional mode (``make clock-report``,
``make hold-report``, flow final report). The target-at-70th run has 3,516
gates and copies, 13,700 more than the builder's 202 gates, and 207,000
cells with fill against 217,866. Global route left 15 to 22 gcell edges in
the reserve in every trunk run against 25.

What stands
-----------

The trunk halves the hold cells and takes 119 ps of insertion off, but it
misses the 60 ps skew target that the builder's tree meets by the own
report's definition, and the port window and the memory advance as well.
The project's own equivalence check (``make equivalence``) ended
inconclusive on a trunk layout (28,434 registers without a partner), where
it proves release 1.0's layout, while the sign-off's ``equiv``, ``rtl`` and
``structure`` checks passed on the trunk layout of the target-at-70th run.
The trunk is therefore committed off (``clock_trunk 0``), and the clock stage
with it off writes a DEF byte-identical to release 1.0's. No sign-off run was
made of a trunk layout beyond those three checks.

Not done: the memory advance measured against the registers that feed each
memory (the specification's wording) rather than against the mean; a balance
on the routed block that reads extracted wires (the first try read arrivals
without parasitics and was dropped); the equivalence check's pairing of the
gate copies.
