Release run of commit 35ad691
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` from a clean checkout of commit
35ad691 into an empty build folder rebuilt every stage from synthesis to the
GDS, the repair on extracted wires included, wrote the views, ran the whole
sign-off with ``--record`` and then every own check. It took 1 h 52 min, the sign-off 87 min of it. The
layout is the one that commit 2ec6d22 builds, byte for byte in its DEF
(memory clock buffers; run record of the memory clock buffers).

Verdict
-------

::

    SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    pass port_skew/func/SS/clk 0.038117 ns (at most 0.045),
      g_port[5].u_port.u_response.q[53]$_DFF_P_/CLK at 0.4799, mean 0.4418; 0
      of 1573 port registers over
    pass slew/func/TT 31.569 ps (at most 60),
      u_bank_xbar.g_lane[1].u_second.q[68]$_DFF_P_/CLK; 0 of 23819 pins over
    pass setup/func/SS 0.010919 ns (at least 0), scan_in[8] to
      g_bank[2].u_bank.u_host_mid.q[67]$_DFF_P_/SI
    pass hold/func/SS 0.020402 ns (at least 0),
      u_walk.g_context[7].u_context.host_page_q[8]$_DFFE_PP_/QN to
      u_walk.g_context[3].u_context.host_page_q[8]$_DFFE_PP_/SI
    pass hold/func/FF 0.003502 ns (at least 0),
      u_response_xbar.g_port[5].u_rsp.q[53]$_DFF_P_/QN to
      g_port[5].u_port.u_response.q[53]$_DFF_P_/D
    pass drop/VSS 0.84571 % (at most 3), 5.92 mV at clkbuf_leaf_37_clk
      (37.368, 75.06)
    pass gds/wires 0 wires, vias or pins of the database are missing from the
      GDS
    pass gds/cells 0 cells differ between the GDS and the database
    pass deck ran 258 rules, no marker judged (175 of 875 windows)

A run of commit 83921b3 on the same layout (same DEF) had ended SIGNOFF FAIL
on one item only, the port skew row that ``signoff/pending`` still held once
nothing failed under it::

    fail pending/port_skew/func/SS/clk: nothing fails under the pending row
      ptw:clocks:port_skew/func/SS/clk: remove the row

Commit 35ad691 removes that row and changes nothing else that the build or
the sign-off reads.

Figures
-------

=====================================  ==============================================================
item                                   release run
=====================================  ==============================================================
setup, func, SS / TT / FF              +10.9 / +108.9 / +158.6 ps (``scan_in[8]`` at SS)
hold, func, SS / TT / FF               +20.4 / +13.1 / +3.5 ps (``g_port[5]`` response at FF)
setup, shift, SS                       +684.7 ps
port skew, ``clk``, SS / TT / FF       38.1 / 35.5 / 33.3 ps of 45 (``g_port[5].u_port.u_response.q[53]``)
clock slew at register pins, TT        31.6 ps of 60, 0 of 23,819 over
clock skew, latency                    68.9 ps; mean arrival 441.8 ps at SS
IR drop, VDD / VSS                     0.84% / 0.85% (5.85 / 5.92 mV)
power, TT, workload                    146.3 mW (memories 113.1 mW, estimate)
mutants                                29 of 30, 19 of 20 in control (survivors 16 and 98)
coverage                               99.8% lines, 99.5% branches
gate-level runs                        22 of 22
die                                    344.736 x 246.240 um, 84,888 um2; core 82,353 um2
cells placed                           121,922 (cell area 18,833 um2)
router violations, DRC, LVS            0; clean on 175 of 875 windows; clean
=====================================  ==============================================================

Own checks
----------

=====================  ======  =====================================================
check                  result  figure
=====================  ======  =====================================================
four-state             pass    8 lookups answered, 8 reads, 700 edges after reset
four-state-bad         pass    the broken reset fails
bench-bad              pass    5 of 5 broken designs fail their bench run
scan-shift             pass    32 of 32 chains shift, 1,590 cycles
scan-shift-bad         pass    fails on chain 5 alone
check-vt               pass    6.2% SLVT of 121,922 cells
check-utilization      pass    62.3% at the start, 1.4000:1; 70.9% final
check-tracks           pass    0 shapes on the 1,796 reserved M7 tracks
clock-report           formed  placement estimates (see below)
layout-checks-bad      pass    each bad case fails on its fault
check-floorplan (bad)  pass    on the placed database; the bad floorplan fails
check-pins (+bad)      pass    1,692 signal pins, 63 supply straps
check-lef (+bad)       pass    outline, 1,694 pins, obstructions, reserved tracks
check-model (+bad)     pass    every port group at SS, TT and FF; the typical
                               view as the fast one fails
trial-route (+bad)     pass    3,592 links over two copies, 0 router markers
=====================  ======  =====================================================

``make signoff`` runs the clock report on placement estimates. On the flow's
extraction of the same layout (``make clock-report LAYOUT_SPEF=...``, run by
hand) it reads ``clk`` skew 72.3 ps at SS, port registers 428.4 to 483.1 ps
against a mean of 447.4 ps, and the memories 86 ps (SS) and 49 ps (FF) before
the registers' mean.

Timing model against the flat sign-off (largest model minus flat over each
group, ps)::

    SS  lk* setup +13.1  hold +26.7  output_setup -13.4  output_hold -9.2  (tolerance 44.2)
    TT  lk* setup +10.0  hold +19.6  output_setup -10.4  output_hold -5.9  (tolerance 33.8)
    FF  lk* setup  +6.7  hold +13.0  output_setup  -7.2  output_hold -2.7  (tolerance 27.9)

What changed since the release run of 2ef0584
---------------------------------------------

- Port skew (71.7 ps then): each memory's clock on a buffer of its own, port
  offsets read on the slow corner's late edges (commit 2ec6d22).
- Timing models (lookup input hold 47.3 ps off then): the views are timed on
  the sign-off's extraction, and the stand-in gives the block's cell both
  derates (commit 9533faf).

What was not run
----------------

``signoff run signoff/ptw.toml --release``: ``signoff/pending`` holds the
flow's global-route row (25 gcell edges into the router's reserve), and
under the release bars nothing may be open.
