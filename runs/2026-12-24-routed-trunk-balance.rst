Clock trunk balanced on the routed block
========================================

The designed clock trunk (run record of the designed clock trunk) is sized
toward a common target on placement estimates, and routing then moved its
groups by up to 27 ps: skew between registers that exchange data came to
68.7 ps against the 60 ps target. On the routed trunk the late registers sat
below trunk buffers that are all at full size along a path of about 400 um of
wire from the entry (a second-level buffer at x 221, y 189 um feeding a
first-level one at x 263, y 240 um and taps back west along the north edge,
bank 2 and lookup port 5), and the early ones near the entry below taps,
first-level buffers and gates already at the foot of their ladders (gates of
one or two registers in the bank crossbar, about 290 um of wire). Each attempt
below starts from the same tree-stage database (commit 0910d0b with
``clock_trunk`` set to 1, the placement of release 1.0) and was judged on the
routed block: ``make hold-report`` and the own clock report on the flow's
extraction, the final stage's own slacks in the functional mode, and the
global-route reserve edges.

Attempts
--------

1. **The router's own tree repair** on the routed block, bounded at 40 ps of
   skew, with and without timing: it changed six ``ring_clk`` cells and no
   ``clk`` cell, reading ``clk``'s skew over all sinks, memories included, at
   135.3 ps. Dropped.
2. **Upper levels kept at full size at the tree stage** (balance only up to
   level 1 there, with the repair-stage balance of attempt 3 after it): skew
   94.3 ps, the port window -41.4 to +44.0 ps. The near
   quarter's early branches then had to be slowed at the taps, which could not
   go far enough. Dropped.
3. **A balance in the repair stage** toward the 70th and then the 95th
   percentile of the gates' means: skew 69.3 and 60.5 ps, but the final stage
   read hold at -4.5 and -17.2 ps at FF. The balance reads the extraction back
   as SPEF, and the timer kept those parasitics, so the timing repair after it
   timed stale wires. The balance moved to the end of the route stage, whose
   later steps do not time.
4. **Balance at the end of the route stage** (levels 1 and 0, then gates, three
   rounds each, up to three ladder steps a round, taps and first-level buffers
   allowed down to BUFx3, target at the 95th percentile): skew 47.8 ps,
   memories 43.4 ps ahead at FF, 3,722 hold cells, but 25 of 1,581 port
   registers outside the window (+17.8 ps, lookup port 5 response).
5. **Memories one level higher**, each on a BUFx24 at the second-level buffer's
   input: memories 54.2 ps ahead, but 5,105 hold cells (897 on memory inputs
   against 112). Dropped.
6. **Target at the latest gate** and **at the 97th percentile**: 4,812 hold
   cells and 71.6 ps of skew, and 3,892 cells and 51.4 ps with the port window
   at +25.2 ps. Slowing toward a higher target overshot. Dropped.
7. **Late port gates lifted onto the tap's input net**: 9 port registers still
   outside (+15.8 ps), since a whole tap stage (about 38 ps) took the others
   below the window's floor.
8. **Late port gates onto an earlier tap within 40 um, or the tap's input
   net** (commit 51971ae): six gates moved, all port registers inside the
   window. Clock slew, not judged by the own reports, was then read at TT:
   1,812 clock pins over sign-off's 60 ps (up to 94.7 ps), taps at BUFx3
   driving 16 gates; the tree stage's own gate sizing had already left 169
   over (up to 76.0 ps). Not kept.
9. **A slew limit on the balance**: a slowed cell whose loads exceed 75 ps
   at SS on the flow's extraction (0.72 of that read at TT on this trunk)
   goes back up a step, and then also no step is taken whose slew, foreseen
   from the drive ratio, would exceed it. The balance could then slow the
   early taps only a little: skew 66.7 and 68.3 ps, and a port gate moved
   onto a tap whose slew rose came out at -38 ps. Dropped.
10. **Slew limit foreseen, delay buffers for the rest** (commit ff8d191): a
    step down is taken only where the slew foreseen from the drive ratio
    stays under the limit, every gate, gate buffer and tap over it goes back
    up, a tap or level-1 buffer that can go no slower gets a BUFx2 ahead of
    its input for each 15 ps it is early (two at most; 45 were put in), and
    port gates move only onto taps with 10 ps of slew in hand. No clock pin
    over 54.5 ps at TT. This is the state committed.

Results on the routed block
---------------------------

===========================================  ======  =========  =====  ============  ======  ======  =====
run                                          hold    insertion  skew   port window   memory  setup   GR
                                             cells   SS (ps)    (ps)   SS (ps)       FF(ps)  (ps)    edges
===========================================  ======  =========  =====  ============  ======  ======  =====
builder's tree (release 1.0)                 8,469   447.4      51.3   -19.0/+35.7   49.2    +8.0    25
trunk, tree-stage balance only               3,262   328.8      68.7   -27.8/+34.9   35.4    +8.0    16
2. upper levels at full size                 3,804   323.8      94.3   -41.4/+44.0   38.0    +1.2    24
3. repair-stage balance, 70th percentile     3,440   332.7      69.3   -29.9/+31.4   37.7    +8.7    16
3. repair-stage balance, 95th percentile     3,928   338.0      60.5   -31.6/+26.0   38.2    +2.0    16
4. route-stage balance, 95th percentile      3,722   346.4      47.8   -23.5/+17.8   43.4    +4.3    16
5. memories one level higher                 5,105   352.9      48.5   -23.5/+15.2   54.2    +1.0    20
6. target at the latest gate                 4,812   364.2      71.6   -39.6/+14.8   --      +2.9    16
6. target at the 97th percentile             3,892   349.3      51.4   -24.8/+25.2   44.7    +4.5    16
7. port gates onto the tap's input net       3,719   346.4      48.8   -23.5/+15.8   43.4    +4.9    16
8. port gates onto an earlier tap            3,726   346.4      47.9   -23.6/+12.3   43.4    +4.2    16
9. slew limit after the steps                3,666   340.4      66.7   -38.1/+20.7   40.1    +5.8    16
9. slew limit foreseen as well               3,562   340.4      68.3   -38.2/+21.7   40.2    +11.2   16
10. with delay buffers (ff8d191)             3,514   348.3      47.7   -27.1/+11.0   45.5    +9.7    16
===========================================  ======  =========  =====  ============  ======  ======  =====

Insertion is the mean clk register arrival at SS on mid edges, skew the
largest difference between clk registers that exchange data at SS, the port
window the port registers' offsets from the mean at SS, memory the mean of the
36 memory clock pins ahead of the clk register mean at FF (``make
clock-report``), hold cells ``make hold-report``, setup the final stage's own
functional figure, GR edges the gcell edges left in the global router's
reserve. The FF clock report of attempt 6 (target at the latest gate) stopped
on a read error and was not run again. The third attempt's hold figures at FF
(-4.5 and -17.2 ps) are the final stage's. ``ring_clk``'s skew stayed between
3.7 and 8.8 ps in every run.

What stands
-----------

On the routed block of commit ff8d191 every Clock targets row is met but
insertion, which is 348.3 ps against 300 ps, and the hold cells are 3,514
against the 4,200 limit: the trunk's late registers are at full size along
their whole path, and the balance brings the rest toward them. The 300 ps row
would need a shorter path from the entry to the north corners (the quarters'
buffers stand at their loads' centroids, so a path doubles back where a
quarter's loads spread along an edge) or faster trunk wires; neither was
tried. The sign-off of that layout then failed hold at FF by 0.7 ps on one
scan input path, which the flow's extraction read at +8.0 ps; the routed
repair now aims hold at 10 ps (commit f0d06e6), which leaves the clock
figures as they were and takes the hold cells to 3,844. The project's
equivalence check proves the trunk layout (gate copies
merged back, commit 156a5df). The figures of the released layout are the
release run's (README).
