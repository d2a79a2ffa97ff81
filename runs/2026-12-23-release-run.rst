Release run of commit 2ef0584
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` from a clean checkout of commit
2ef0584 rebuilt the layout from the tree stage on (the earlier stages' inputs
were unchanged in that build folder), wrote the views, ran the whole sign-off
with ``--record`` in 1 h 43 min and then the own checks. The layout equals the
one that the flow of commit 2638c03 builds, byte for byte in its DEF.

Verdict
-------

::

    SIGNOFF FAIL ptw (not signed off): 27 passed; failed: clocks; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       15 of 16 items passed, 6197 s
    fail port_skew/func/SS/clk 0.071713 ns (at most 0.045),
      u_walk.u_read_link.req_data_q[10]$_DFFE_PP_/CLK at 0.5262, mean 0.4545;
      3 of 1570 port registers over
    pass slew/func/TT 34.072 ps (at most 60),
      u_response_xbar.g_port[7].u_rsp.q[28]$_DFF_P_/CLK; 0 of 23819 pins over
    pass setup/func/SS 0.013693 ns (at least 0),
      g_bank[3].u_bank.u_result.q[58]$_DFF_P_/QN to u_response_xbar.g_port[7].u_rsp.q[1]$_DFF_P_/D
    pass hold/func/SS 0.00016 ns (at least 0),
      lk5_req_data[21] to g_port[5].u_port.u_request.q[21]$_DFF_P_/D
    pass drop/VSS 0.94543 % (at most 3), 6.62 mV
    pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Every other check passed: lock, design, bench (15 of 15), coverage (lines
99.8%, branches 99.5%), mutants, gatesim (22 of 22, every run from four
starts on both netlists, maint included), equivalence, rtl, structure,
crossings, size, placement, macros, grid, routing (0 violations), power
(146.2 mW at TT on the workload), IR (VDD 0.88%, VSS 0.95%), DRC, LVS,
corners, parasitics, slack (setup +13.7 ps, hold +0.16 ps at SS; shift mode
+657.9 ps and +0.16 ps), electrical, sdc, constrained, exceptions and goals
(die 84,888 um2, 1.4000:1).

Port skew
---------

The three registers over the bar belong to the read link's request data. The
clock slew fix of commit 878bd90 and the shift limit of commit 2638c03 made the
port register step refuse every move it found for them, so they stayed where
the builder put them, about 72 ps after the mean at SS. The step reports only
the moves that it makes, so the flow did not show them. The next step is a
gate in the tree stage on port registers left over the tolerance, and a move
for single registers that hangs them on a buffer of their own.

Own checks
----------

=====================  ======  =====================================================
check                  result  figure
=====================  ======  =====================================================
four-state             pass    8 lookups answered, 8 reads, 700 edges after reset
four-state-bad         pass    the broken reset fails
bench-bad              pass    5 of 5 broken designs fail their bench run
scan-shift             fail    chain 1 expected direct; see below
scan-shift-bad         fail    chains 1 and 5 failed where 5 alone should
check-vt               pass    6.1% SLVT
check-utilization      pass    62.3% starting, 1.4000:1
check-tracks           pass    no shape on a reserved M7 track
layout-checks-bad      pass    each bad case fails
check-floorplan        pass    and its bad case fails
handoff check-pins     fail    the committed pin order was of the earlier layout
handoff check-lef      pass    and its bad case fails
handoff check-model    fail    lookup input hold +47.3 ps against 45.5 ps at SS
handoff trial-route    pass    and its bad case fails
=====================  ======  =====================================================

The scan shift failure was the check's own: chain 1 passes through two
inverters that the repair put after ``scan_in[1]``, one a CKINVDCx20, and the
trace took only INV cells for inverters. The chain shifted correctly, inverted.
With the check fixed (commit after this run) it reads 32 of 32 chains on the
same netlist, and the bad case fails on chain 5 alone. The pin order was
written again from this run's routed database and committed. The timing-model
miss stands in the pending list under ``check-model``; its cause, which the
port skew above may share (the lookup port 7 request registers lie late), is
not analysed.

Not run again after the fixes: the whole ``make signoff``. The scan shift
check and its bad case were run by hand on the release build.
