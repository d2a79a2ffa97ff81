Held read data through a core reset, a key for each flow gate, memory checks derated
===================================================================================

One layout for three faults. The first layout, of commit 33218f7, was built
from an empty build folder and failed its sign-off twice; an ECO stage on
the routed database (commit bdd9ecd) mended both, and the layout of bdd9ecd
was signed off whole with its own checks. Later commits change documents
only.

The three faults
----------------

Held read data in a core reset (commit d146d75)
  The register block's held response register has no reset, but its clock
  gate was enabled by the core reset or the access, so during a core reset it
  reloaded the read mux, which from the second reset edge gives the
  registers' reset values. The ring node sees acknowledge and the core reset
  through two-flop synchronizers, so for up to two ``ring_clk`` cycles it
  could still see acknowledge high and take the reloaded word as a good read.
  The gate is now enabled by the access alone. The ring node's held header,
  address and write data load only on their own enables, so no other register
  of the ring handshake had the fault. The locked testbench's ``reset_core``
  run (its ring-transfer loop now reads ``CTX_BASE_LO`` holding 0x0000_0DEF)
  at seed 1 on the RTL::

      before: BENCH ERROR cycle 12740: core reset 30 cycles into a ring read:
              done with data 00000000, not the 00000def held before the reset
              BENCH ERROR cycle 13596: core reset 36 cycles into a ring read: ...
              BENCH FAIL: 2 errors
      after:  BENCH PASS

  The sign-off's ``bench`` (15 of 15 runs) passed on the fixed RTL ahead of
  the layout, and its ``gatesim`` runs every bench run on both netlists.

A key for each flow gate (commit 33218f7)
  Global-route overflow, router DRC violations and unrouted nets were gated
  under one key, so the pending row for overflow let any router DRC violation
  or open net through. The gates now stand in ``flow/gates.tcl`` with keys
  ``route-overflow``, ``route-drc``, ``route-open``, ``supply``, ``macros``,
  ``setup-slack`` and ``hold-slack``, and the pending row is keyed
  ``route-overflow``. ``make gates-bad`` (in CI and the own checks), with a
  pending list of only the overflow row::

      Gate route-overflow: global-route overflow markers, 20, listed in signoff/pending
      refused: Gate route-drc: router DRC violations, 5, not listed in signoff/pending
      refused: Gate route-open: unrouted nets, 12, not listed in signoff/pending
      refused: Gate supply: instances with an open supply pin, 3, not listed in signoff/pending
      refused: a count that is not a number
      gates bad case: each gate fails on a fault that its own row does not list

  With the router DRC and open-net gates put back on the overflow key, the
  bad case fails (``gates bad case: 2 failures``).

Memory checks derated (commit 1a96c37)
  The memories were derated with ``-cell_delay`` only, so their setup and
  hold checks stood at the library's 50 ps. Both modes now derate the checks
  by 1.10 early and late, since the hold check takes the early factor. In
  sta, one register into ``fakeram7_64x256`` with these lines reads
  ``55.00 library hold time`` and ``-55.00 library setup time``. The flow's
  hold repair and the sign-off both work to 55 ps from this layout on.

First layout and sign-off (commit 33218f7)
------------------------------------------

``make views THREADS=8`` from an empty build folder took 15 minutes for the
whole flow. The flow's gates all passed: 31 overflow markers at the first
global route (listed), no router violation or open net, setup +27.5 ps at
SS and hold +10.0 ps at FF on the flow's extraction in both modes. The own
clock report read 305.7 ps of insertion, 59.7 ps of skew, port registers
from -26.1 to +26.6 ps (169 over the +15 ps row), memories 41.2 ps ahead and
3,840 hold cells (332 on memory inputs, 111 on commit 775de3c).

The whole sign-off (``make signoff THREADS=8 SIGNOFF_JOBS=3``) was stopped
after 24 of its checks had ended (drc, mutants, clocks and the rest still
running), two of them failed::

    FAIL electrical  fail port_buffers: 1 ports meet logic with no buffer or
      pad between: lk6_req_valid
    FAIL slack  fail hold/func/FF: -0.000483 ns,
      g_bank[1].u_bank.u_matched.q[65]$_DFF_P_/QN to
      g_bank[1].u_bank.u_result.q[33]$_DFF_P_/D; 1 of 59553 endpoints miss
      (the same in shift mode)

``gatesim`` had passed by then, ``reset_core`` included, on both netlists.

Causes. The tree stage's setup repair had merged the inverter pair behind
``lk6_req_valid`` into an AND2 (``remap32772``), so the port met logic
directly. The hold path read +11.1 ps on the flow's extraction and -0.5 ps
on the sign-off's kind (OpenROAD's extraction of the final DEF with the
kit's cut resistances, as the views are timed), with the capture clock
8.8 ps later on the second: the flow's repair to 10 ps did not cover the
difference on this path. On the sign-off's kind of extraction 46 endpoints
read under 4 ps at FF, of which 15 are output ports that the sign-off times
by its own budgets and passes.

ECO stage (commit bdd9ecd)
--------------------------

Stage 5_2_eco between the repair and the final stage extracts the repaired
DEF as the sign-off does, puts a port buffer in front of any port load that
is not a buffer, inverter or delay cell, and gives each register input
under 4 ps of hold at FF a delay cell (HB1xp67) if its setup slack at SS is
at least 40 ps; the hook places and routes the edits on the routed
database. It made one port buffer and 31 delay cells (the least setup slack
among them 82.3 ps), and routed them with no violation::

    ECO port buffer: lk6_req_valid into remap32772/A, eco_port_0
    ECO hold cell: g_bank[1].u_bank.u_result.q[33]$_DFF_P_/D, hold -0.5 ps
      at fast, setup 198.7 ps at slow, hold_eco0
    ...
    ECO: 1 port buffers, 31 hold cells
    ECO route: overflow 0.0 edges 0 violations 0 setup 37.55 hold 8.03
    Gate port-buffers: ports that meet logic with no buffer between, none

On the views' extraction of the new final DEF, every register input then
reads at least 4 ps of hold at FF in the flow's constraints. The whole flow
ran again in this build (the flow's common files changed), and came out as
before up to the repair stage.

Sign-off of commit bdd9ecd
--------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=3`` in a checkout of bdd9ecd whose
build folder held the 33218f7 build: every layout stage ran again and
synthesis (same inputs) was kept. The sign-off took 115 minutes, alongside
a CI run. A clean CI run of bdd9ecd (``.ci/run``, empty HOME, empty build
folder, THREADS=6) passed 22 of 22 steps and wrote the same synthesis
netlist and ``6_final.def`` byte for byte (sha256 5b1a4fe0... and
e40a5e0b...).

::

    SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    pass setup/func/SS 0.032506 ns, g_bank[3].u_bank.u_rewrite.target_q[1]
      to u_request_xbar.g_queue[1].u_queue.count_q[1]
    pass hold/func/SS 0.017884 ns; hold/func/TT 0.010739 ns
    pass hold/func/FF 0.003845 ns,
      u_walk.u_walk_cache.data_wdata_b_q[13] to
      u_walk.u_walk_cache.u_data_b.u_macro/wd_in[13]
    pass port_buffers: 0 ports meet logic with no buffer or pad between
    pass port_skew/func/SS/clk 0.029852 ns (at most 0.045), mean 0.2971;
      0 of 1575 port registers over
    pass slew/func/TT 46.375 ps (at most 60); 0 of 23819 pins over
    pass drop/VDD 1.5866 % (at most 3), 11.1 mV; drop/VSS 1.4479 %, 10.1 mV
    pass total 152.8 mW on the run test=workload, mode func, corner TT
    pass gatesim: every run, reset_core included, on both netlists from
      seed1, seed2, seed3 and ones
    pass mutants 29 of 30 (control 19 of 20); coverage 99.8% lines,
      99.5% branches
    pass deck ran 258 rules (149,927 markers in rules that stock blocks
      break too, not judged)

The IR figures are of 0.7 V, the typical corner at which the workload's
power is taken: 11.1 mV is 1.76% of the slow corner's 0.63 V, on which the
block's 2.0% share (12.6 mV) is given.

Own checks
----------

Every own check ran after the sign-off in the same ``make signoff`` (31
minutes), and each passed but two: ``own checks failed: clock-report
handoff-checks``. Excerpts::

    FAIL clk_insertion: 305.7 ps, mean clk register arrival (mid edge,
      memories left out), target at most 300 ps
    PASS clk_skew: 59.7 ps, between clk registers that exchange data
    FAIL port_window: -26.1 ps to +26.6 ps, port registers from their
      clock's mean, target -30 to +15 ps; 169 of 1581 outside, farthest
      g_port[7].u_port.u_request.q[6]$_DFF_P_ at +26.6 ps
    PASS ring_skew: 3.2 ps (SS), 2.2 ps (FF)
    PASS memory_lead: 41.2 ps, mean of 36 memory clock pins ahead of the
      clk register mean, target at least 40 ps
    PASS hold_cells: 3871 in 6_final.odb, limit 4200
    margin_report: slow setup met in every group (register to register
      +32.5 ps, inputs +95.4 ps, outputs +70.6 ps)
    margin_report: fast hold met in every group (registers and memories
      +3.8 ps, inputs +4.4 ps, scan inputs +13.4 ps, shift paths +6.7 ps)
    PASS slvt_share: 3.5% of 118820 cells, limit 32%
    PASS reserved_tracks: 0 shapes of 0 nets on reserved M7 tracks
    handoff_check_model: all checks passed at the slow, typical and fast
      corners (lookup input hold +25.3 ps against 29.7 ps at SS)
    PASS router_drc: 0 router DRC markers over 3592 straight links
    FAIL committed: handoff/ptw_pins.csv is not the order of
      build/flow/6_final.odb; run make pin-order
    hand-off checks failed: check-pins

The hold cells by class are 333 on memory inputs (111 on commit 775de3c,
with the memories' checks at 50 ps), 604 on scan inputs, 1,022 on lookup
request registers, 750 on read-link and maintenance-link registers, 1,001
on data pins inside the units and 161 on the rest. The pin order was
written again with ``make pin-order`` (commit 46f2330; 1,277 lines differ
from the order committed since 2ef0584), and ``make check-pins`` then
passed on this layout: ``handoff_check_pins: all checks passed``. Every bad
case failed as it must, the new ``gates-bad`` included.

The two clock rows stay open in ``signoff/pending``: the trunk, balance and
port settings are those of commit 775de3c, which met the port window there
(-24.6 to +10.3 ps); this layout's placement changed with the RTL fix and
the memories' 55 ps hold, and nothing was tuned for it.
