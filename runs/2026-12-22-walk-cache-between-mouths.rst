Walk cache between the channel mouths, and delay cells for hold
===============================================================

In the first round the four walk-cache macros filled the east end of the
central channel from x = 258 um to the core edge. That closed the mouth of
the bank 3/7 channel, so its nets could reach the crossbars only over the
macros, and global routing was over-full along the cut at x = 258 um.

We now place the walk cache from the bank geometry so that every mouth
stays open. Pair a stands in the stretch between the bank 2/6 and bank 3/7
mouths, tag (MY) and data (R0) facing across a 6.48 um channel. Pair b
faces across the bank 3/7 mouth, its tag abutting pair a's data along the
pinless edge and its data east of the mouth, 16.5 um clear of the core edge
for the read-link pins and logic. The first round also paired the macros by
role (tag with tag), which is corrected here.

The clock tree now hangs each memory's clock pin one level above the leaf
of its nearest register, which brings its edge about one buffer earlier.
Hold repair may use the HB delay cells, which the platform bars with the
other weak cells. Most of the memory hold of 50 ps is now paid by the
earlier edge and one or two delay cells an input.

=============================  ===================  ===================
Figure                         first round          this run
=============================  ===================  ===================
placed WNS / hold WNS          +48.5 / -13.4 ps     +17.2 / -13.9 ps
tree WNS / hold WNS            +0.9 / -2.6 ps       +1.7 / -1.1 ps
hold cells added at the tree   27,157               16,177
repair buffer area             2,835 um2            1,965 um2
cells after the tree           140,047              131,405
cell area over free area       0.84                 0.81
gcell edges over adjusted      1,878 (1,909 tr.)    587 (591 tr.)
die share over 115%            41%, peak 144%       44%, peak 136%
detailed-route violations      about 15,000         7,921 (8 rounds)
extraction faults (shorts)     5,440                2,653
=============================  ===================  ===================

Of the 16,177 hold cells, 2,077 lead to memory inputs and 9,332 to scan
inputs (shift paths between neighbours on a chain), the rest to data pins.

What still fails
----------------

Detailed routing stops with 7,921 violations, mostly on M6 (3,095) and M2 and
M4 (about 1,300 each): end-of-line keep-outs 3,275, shorts 1,669, end-of-line
spacing 1,492. They sit in all four bank channels and at the west end of the
central channel. The router judged the count to fall too slowly to close.
The cells fill 81% of the area free of macros and halos after the tree.

Timing falls apart on global routes. Before repair the worst setup slack was
-536 ps and the worst hold slack -49 ps, against +1.7 and -1.1 ps on the
placement estimate. The setup repair there added hold cells for a hold miss
of up to 167 ps on scan inputs, then took everything back, so the routed
database is the tree's netlist. Two causes show in the paths:

- Long nets from the west end to the walk unit, driven by small cells
  (``u_ring_regs.u_registers.ctx_low[*]`` to
  ``u_walk.g_context[*].u_context.host_page_q[*]``, an OA332x1 driving
  57 fF at a 647 ps slew). Slew repair alone on the global routes took the
  worst slack from -536 to -315 ps with 1,556 buffers.
- Leaf clock nets that are slower on global routes (one BUFx4 leaf stage went
  from 26 to 99 ps in bank 3), which sets up the hold misses. Routing the
  clock on M2 to M7 in place of M5 and M6 did not change this (-83 ps hold).

Antenna repair, fill and the final views were not reached, because the
extraction refused the shorts.

Following this run the route stage repairs only slew and load on global
routes, which takes seconds, and leaves setup to the tree stage. The next
step is the outline (see the larger-outline trial) and the long nets to the
walk unit, which need a register stage in the RTL or the context registers
of the ring block placed nearer the walk unit.
