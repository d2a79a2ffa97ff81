Sign-off run of commit f0d06e6 (release 1.1 candidate)
======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` in the working build folder, where
the stages from the repair on extracted wires were redone for the hold margin
of 10 ps (the clock trunk's tree and route stages were those of the same
sources at commit ff8d191), wrote the views, ran the whole sign-off with
``--record`` and then every own check. The sign-off took 90 min (started
19:21, verdict at 20:51). It was not a clean checkout into an empty build
folder. The same commit passed a clean run of the continuous integration
(``.ci/run``, 21 of 21 steps, 29 min, 6 threads).

The run before it, on the layout of ff8d191, failed ``slack`` on one endpoint
(hold at FF, -0.7 ps, ``scan_in[4]`` to a bank 7 scan input, in both modes),
which led to the margin of commit f0d06e6 (DR-52). An earlier attempt at this
run was stopped: a sign-off run left from a stopped ``make`` was reading a
layout that the flow was rewriting under it, and its results were thrown
away.

Verdict
-------

::

    SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    pass port_skew/func/SS/clk 0.029149 ns (at most 0.045),
      g_port[4].u_port.u_response.q[41]$_DFF_P_/CLK at 0.314, mean 0.3431;
      0 of 1575 port registers over
    pass port_skew/func/FF/clk 0.032814 ns (at most 0.045),
      g_port[5].u_port.u_response.q[2]$_DFF_P_/CLK at 0.2638, mean 0.231
    pass slew/func/TT 49.494 ps (at most 60),
      g_bank[2].u_bank.u_guest_key.q[73]$_DFF_P_/CLK; 0 of 23819 pins over
    pass setup/func/SS 0.021481 ns (at least 0),
      u_walk.u_read_link.credits_q[3]$_DFF_P_/QN to
      u_walk.u_read_link.req_data_q[24]$_DFFE_PP_/D
    pass hold/func/SS 0.008995 ns (at least 0), scan_in[14] to
      u_request_xbar.g_bank[5].u_winner.q[66]$_DFF_P_/SI
    pass hold/func/FF 0.007007 ns (at least 0)
    pass drop/VDD 1.4446 % (at most 3), 10.1 mV
    pass drop/VSS 1.2336 % (at most 3), 8.63 mV at clktrunk227727
    pass total 153.5 mW on the run test=workload, mode func, corner TT
    pass deck ran 258 rules (175 of 875 windows)

Figures against release 1.0
---------------------------

============================================  ===============  ===============
figure (sign-off unless named)                release 1.0      this run
============================================  ===============  ===============
clk mean register arrival, SS / TT / FF (ps)  441.8 / 338.3 /  343.1 / 270.7 /
                                              279.2            231.0
clk spread over every register, SS (ps)       68.9             64.1
port registers from the mean, worst (ps)      38.1             32.8 (FF)
clock slew at TT (ps)                         31.6             49.5
setup, functional, SS (ps)                    +10.9            +21.5
hold, SS / TT / FF (ps)                       +20.4 / +13.1 /  +9.0 / +10.9 /
                                              +3.5             +7.0
power on the workload, TT (mW)                146.3            153.5
clock power (mW)                              --               16.8
cell area (um2)                               18,833           19,097
wire length (m)                               2.137            2.075
IR drop VDD / VSS (%)                         0.84 / 0.85      1.44 / 1.23
hold cells (``make hold-report``)             8,469            3,844
============================================  ===============  ===============

Power rose by 7.1 mW: the trunk carries 3,273 clock gates and copies and 256
taps, and most registers now switch below a gate of their own; the clock
power of release 1.0 was not read out of its report and is not given. The
IR drop rose with it, and its worst VSS point is a trunk buffer.

Own checks
----------

Every own check ran after the sign-off in the same ``make signoff``, and
each passed but the clock report: ``own checks failed: clock-report``. The
clock report fails on the ``clk`` mean insertion (348.3 ps against 300 ps at
SS) and passes skew (47.7 ps), the port window (-27.1 to +11.0 ps), the
memory advance (45.5 ps at FF) and ``ring_clk`` (8.8 and 6.3 ps). The hold
report passed (3,844 cells against 4,200), the margin report passed (setup
+21.5 ps at SS, hold +7.0 ps at FF, functional groups), and the hand-off
checks passed (pin order, LEF, trial route, timing models at every corner),
each bad case failing as it must.

``signoff/pending`` keeps the insertion and global-route rows, so
``signoff run signoff/ptw.toml --release`` was not run.
