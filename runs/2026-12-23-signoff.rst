Whole sign-off run on the routed block
======================================

The layout is the one that the flow builds from commit 2db1dcc (outline
347.976 x 248.400 um, memories 0.48 um apart in their columns, repair on
extracted wires to an 8 ps hold margin, a buffer on every scan output). The
run is ``signoff run signoff/ptw.toml -j 2 --record``, which wrote
``runs/signoff.csv``. An earlier run on the layout before the last two
changes had found setup at -108 ps on bank 7's rewrite path (with two hold
cells on it), then, after the repair with rounds for any gain, hold at
-3.4 ps on one scan input and ``scan_out[1]`` with no buffer; those led to
commit 2db1dcc. The run was made in a working copy of that commit, where the
lock check had nothing to compare; in the project folder it passed in the
earlier run.

Lines from the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  crossings    7 of 7 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  grid         7 of 7 items passed, 487 s
    PASS  placement    4 of 4 items passed, 1307 s
    PASS  equiv        6 of 6 items passed, 1676 s
    PASS  electrical   13 of 13 items passed, 2017 s
    PASS  parasitics   3 of 3 items passed, 2027 s
    PASS  slack        36 of 36 items passed, 2032 s
    PASS  corners      11 of 11 items passed, 2032 s
    PASS  power        4 of 4 items passed, 2090 s
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  bench        15 of 15 items passed, 2454 s
    PASS  rtl          6 of 6 items passed, 2457 s
    PASS  macros       11 of 11 items passed, 2615 s
    PASS  coverage     3 of 3 items passed, 2779 s
    PASS  routing      6 of 6 items passed, 3804 s
    FAIL  gatesim      21 of 22 items passed, 5125 s
            fail final/test=maint: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, after: BENCH ERROR cycle 22525 (20273000): host arbitration not follo
    PASS  exceptions   3 of 3 items passed, 5602 s
    PASS  constrained  19 of 19 items passed, 5602 s
    FAIL  clocks       15 of 16 items passed, 5602 s
            fail port_skew/func/SS/clk: 0.052177 ns (at most 0.045), g_bank[3].u_bank.u_rewrite.u_hold.q[25]$_DFF_P_/CLK at 0.489, mean 0.4368; 2 of 1573 port regis
    PASS  sdc          23 of 23 items passed, 5603 s
    PASS  drc          3 of 3 items passed, 7129 s
    PASS  mutants      2 of 2 items passed, 7456 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ptw (not signed off): 25 passed; failed: gatesim, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What the misses are:

- ``clocks``: two of the 1,573 port registers sit 52.2 ps from the mean clock
  arrival at the slow corner, against 5% of the period (45 ps). The tree
  builder balances all registers to its skew bound and knows nothing of
  port registers. The own clock report gives 38.8 ps at most over the lookup,
  read-link and maintenance port registers, so the two are registers that
  sign-off counts as port registers through the maintenance path.
- ``gatesim``: the bench's host-arbitration model stops in the maint run on
  the final netlist, from every start state, after 24 readings of one slot.
  The RTL and the synthesized netlist pass the same run. Whether the final
  netlist arbitrates differently or the model's cap is too low for this
  traffic was not settled in this run.

What passed: size, structure, placement, grid, crossings, LVS (metal and
vias traced to the cells' pins; ASAP7 has no LVS deck, and the memories are
black boxes), equivalence and the RTL check (scan held off), electrical,
parasitics, setup and hold in both modes at SS, TT and FF (worst +11.0 ps
setup at SS, +0.5 ps hold at SS), corners, power, static IR drop (VDD 1.64%,
VSS 1.57%), the bench, coverage, routing, the constraints checks, DRC (159,199 markers in 13 rules that stock blocks break too are not judged; the router had left none), mutants (28 of 30, 17 of 20 in control) and the goals.
Paths and power through the memories rest on their typical-only views and
are estimates.

