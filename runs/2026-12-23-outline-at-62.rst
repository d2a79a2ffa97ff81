Outline at 62% starting utilization
===================================

The last outline, 347.976 x 248.400 um, filled 58.7% of the free area at the
floorplan. The outline that 62% gives had never been tried: the least outline
that failed (67.4%) came before the 0.16 um M6 straps, the 0.48 um memory gaps
and the cut in hold cells. We let the floorplan step derive the die from the
cells at their scan twins' size (16,468.2 um2) and the free area.

::

    Floorplan: cells 16468.2 um2, die 344.736 x 246.240 um (1.4000:1), free 26547.8 um2, utilization 0.620
    Floorplan: bank channel 18.60 um, central channel 47.52 um, north strip 6.21 um

The bank channels lose 0.81 um and the central channel 2.16 um against the
larger die. Every other setting stayed for the first run. The die is then
frozen in the floorplan settings at that size.

First runs, flow of commit 92cded7
----------------------------------

Global routing left 41 gcell edges over the adjusted capacity, each by one
track, and every one of them with a free track left (the layer adjustment keeps
10% of each layer for detailed routing). The larger die had left 139. Detailed
routing reached no violation at its ninth iteration. The same flow with a
first form of the port register moves (two gates moved) left 48 edges, routed
to no violation as well, and the repair on extracted wires ended at +12.1 ps
setup at SS and +8.0 ps hold at FF in the functional mode (shift mode +682 ps
and +8.0 ps). So the outline at 62% routes as it is, and we did not need the
three attempts that a miss would have called for.

Runs with the clock plan
------------------------

The clock plan (its own record) moves port register gates up the tree, ends
the chains on leaves near the mean and widens the clock clusters. With its
final form (commit 4c65a28), global routing left 58 edges over the adjusted
capacity (57 by one track, one by two), again none short of a free track.
They lie along the pin edge of bank 2's east macros in the north row (x 220 to
230 um, y 210 to 245 um) and in the central channel at the mouths of the bank
2/6 and 3/7 channels (x 230 and 290 um, y 120 to 145 um), all but one
horizontal. A run with the plan's first form of the port moves left 53.

==================================  ================  ================  ================
Figure                              347.98 x 248.40   344.74 x 246.24   344.74 x 246.24
                                    commit 2db1dcc    first runs        clock plan
==================================  ================  ================  ================
starting utilization (scan flops)   58.7%             62.0%             62.0%
hold cells after the tree           about 10,000      8,461 / 8,533     6,706
gcell edges over adjusted capacity  139               41 / 48           58
setup WNS on global routes, SS      -207 ps           -190 / -173 ps    -159 ps
hold WNS on global routes, FF       -34 ps            -24 / -28 ps      -16 ps
router violations, routed           0                 0                 0
setup after repair, SS (router)     +7.3 ps           +12.1 ps          +9.9 ps
hold after repair, FF (router)      +8.1 ps           +8.0 ps           +8.0 ps
cells after routing (no fill)       122,935           --                121,825
final utilization of the free area  67.4%             --                70.9%
==================================  ================  ================  ================

The slack after repair is the router's own extraction in the final step, which
times each mode with its own constraints; sign-off's figures are in the run
record of the whole sign-off run. A run with a tree of the first run's
clusters and scan order by clock leaf in windows left 88 edges over and
ended detailed routing at 74 violations, because the reordered chains added
about 23,000 um of scan wire (clock plan record).

What is still open: the 58 gcell edges over the adjusted capacity, which the
router's own gate lists under ``routing`` in the pending list. No edge lacks a
free track and detailed routing closes, so we did not lower the layer
adjustment to hide them.
