Release run of commit 775de3c (release 1.1 candidate, wide trunk)
=================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` from a clean checkout of commit
775de3c into an empty build folder rebuilt every stage from synthesis to the
GDS, wrote the views, ran the whole sign-off with ``--record`` and then every
own check. Synthesis and placement came out byte for byte as in the working
build (same ``ptw.v`` and ``3_place.odb``), so the layout is the one of
attempt 4 in the run record of the wide trunk wires.

The first sign-off of this run stopped in its grid check when the machine's
disk filled (experiment folders of the same session; the flow's files were
all written before it, the last at 23:59). After the folders were removed,
``make signoff`` was started again in the same folder: every stage was up to
date, and the sign-off ran whole from 00:28 to 02:03 (96 min), followed by the
own checks.

Verdict
-------

::

    SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    pass port_skew/func/SS/clk 0.025885 ns (at most 0.045),
      g_port[1].u_port.u_response.q[42]$_DFF_P_/CLK at 0.2761, mean 0.302;
      0 of 1573 port registers over
    pass port_skew/func/FF/clk 0.026062 ns (at most 0.045),
      g_port[1].u_port.u_response.q[35]$_DFF_P_/CLK at 0.2291, mean 0.2031
    pass slew/func/TT 46.214 ps (at most 60),
      u_ring_regs.u_registers.ctx_high[5]$_DFF_P_/CLK; 0 of 23819 pins over
    pass setup/func/SS 0.009426 ns (at least 0),
      g_bank[3].u_bank.u_matched.q[348]$_DFF_P_/QN to
      g_bank[3].u_bank.u_result.q[47]$_DFF_P_/D
    pass hold/func/SS 0.011519 ns (at least 0), lk4_req_data[21] to
      g_port[4].u_port.u_request.q[21]$_DFF_P_/D
    pass hold/func/FF 0.002523 ns (at least 0), rd_rsp_data[219] to
      u_walk.u_read_link.rsp_data_q[219]$_DFF_P_/D
    pass drop/VDD 1.0736 % (at most 3), 7.51 mV at clkmem27771
    pass drop/VSS 1.0307 % (at most 3), 7.21 mV at clkmem27771
    pass total 152.7 mW on the run test=workload, mode func, corner TT
    pass deck ran 258 rules (157,821 markers in rules that stock blocks
      break too, not judged)

Figures against release 1.0 and the trunk of f0d06e6
----------------------------------------------------

============================================  ===============  ===============  ===============
figure (sign-off unless named)                release 1.0      f0d06e6          this run
============================================  ===============  ===============  ===============
clk mean register arrival, SS / TT / FF (ps)  441.8 / 338.3 /  343.1 / 270.7 /  302.0 / 237.9 /
                                              279.2            231.0            203.1
clk spread over every register, SS (ps)       68.9             64.1             58.6
port registers from the mean, worst (ps)      38.1             32.8 (FF)        26.1 (FF)
clock slew at TT (ps)                         31.6             49.5             46.2
setup, functional, SS (ps)                    +10.9            +21.5            +9.4
hold, SS / TT / FF (ps)                       +20.4 / +13.1 /  +9.0 / +10.9 /   +11.5 / +10.5 /
                                              +3.5             +7.0             +2.5
power on the workload, TT (mW)                146.3            153.5            152.7
clock power (mW)                              10.3 (a)         16.8             16.1
cell area (um2)                               18,833           19,097           19,033
wire length (m)                               2.137            2.075            2.090
IR drop VDD / VSS (%)                         0.84 / 0.85      1.44 / 1.23      1.07 / 1.03
hold cells (``make hold-report``)             8,469            3,844            3,182
============================================  ===============  ===============  ===============

(a) From the sign-off run of commit 83921b3 on release 1.0's layout (the
same DEF, total 146.3 mW), which the release run's record names; the release
run's own report was not kept.

The clock network's power rose from 10.3 to 16.1 mW with the trunk's 3,273
clock gates and copies and 256 taps; the rest of the block is within 0.7 mW
of release 1.0. The worst setup path in the functional mode is now a
register-to-register path in bank 3 (+9.4 ps), and hold at FF is +2.5 ps on
a read-link response input, both positive.

Own checks
----------

Every own check ran after the sign-off in the same ``make signoff``, and each
passed but the clock report: ``own checks failed: clock-report``. Excerpts::

    FAIL clk_insertion: 303.0 ps, mean clk register arrival (mid edge,
      memories left out), target at most 300 ps
    PASS clk_skew: 45.1 ps, between clk registers that exchange data
    PASS port_window: -24.6 ps to +10.3 ps; 0 of 1581 outside
    PASS ring_skew: 9.3 ps (SS), 6.7 ps (FF)
    PASS memory_lead: 41.6 ps, mean of 36 memory clock pins ahead of the
      clk register mean, target at least 40 ps
    PASS hold_cells: 3182 in 6_final.odb, limit 4200
    margin_report: slow setup met in every group (register to register
      +9.4 ps, inputs +94.3 ps, outputs +73.4 ps)
    margin_report: fast hold met in every group (registers +3.7 ps, inputs
      +2.5 ps, scan inputs +9.0 ps)
    PASS slvt_share: 4.6% of 118361 cells, limit 32%
    PASS starting_utilization: 62.3% against 62%
    PASS reserved_tracks: 0 shapes of 0 nets on reserved M7 tracks
    handoff_check_model: all checks passed at the slow, typical and fast
      corners (lookup input hold +24.2 ps against 30.2 ps at SS)
    PASS router_drc: 0 router DRC markers over 3592 straight links
    hand-off checks passed

The hold cells by class are 111 on memory inputs, 594 on scan inputs, 768 on
lookup request registers, 691 on read-link and maintenance-link registers,
879 on data pins inside the units and 139 on the rest. Each check's bad case
failed as it must. The continuous integration (``.ci/run`` from a clean
checkout with an empty HOME) passed 21 of 21 steps on commit 6d73a5a, whose
layout sources are those of 775de3c, in 29 min with 8 threads; its
``make equivalence`` read EQUIVALENT with 3,071 gate copies merged back.
