# Ratnapura-PTW

Ratnapura-PTW is the nested range-translation and page-walk unit of one
eight-core cluster of a server processor. Eight lookup ports from the cores'
L1 TLBs reach eight range banks through a request crossbar. A guest range hit
gives the guest physical page, which crosses a bank-to-bank crossbar to the
host-stage bank, and the host hit returns through a response crossbar 14
cycles after the request was accepted. A miss at either stage falls back to a
two-stage radix walk over a credit-based read link to the cluster L2. A
maintenance link installs and invalidates ranges, and configuration and
counters sit on a register ring. The block is one flat ASAP7 level at
1.11 GHz (900 ps), hardened once and placed twelve times on the chip.

![floorplan](runs/floorplan.png)

The picture (drawn by `scripts/floorplan_image.py` from the final layout of
commit 9bbbb29) shows the macros in blue-grey: banks 0 to 3 in the north row
and 4 to 7 in the south row, each two macro columns around its logic channel
(bank cells in teal), and the walk-cache macros in the central channel's east
half. Between the rows sit the request crossbar (blue), the bank-to-bank
crossbar (purple), the response crossbar (green), the walk and maintenance
unit (red) and the ring (yellow); the lookup port registers line the north
edge (orange). Dark grey cells are clock, repair and hold buffers; pins are
the white marks on the edges. The routed picture is in
[runs/layout.png](runs/layout.png).

## Status

The layout of commit 9bbbb29 brings the `clk` insertion from 307.6 to
305.1 ps and the memories' advance to 43.9 ps, keeps the port registers in
their window and the skew at 47.2 ps, and leaves the insertion row and the
global-route overflow (25 markers) open, both past the figures of commit
775de3c (303.0 ps and 20 markers). The nearest-tap move had let a tap take up
to 24 gates; such taps were late at full size and set the routed balance's
target for every branch (DR-63). A tap now takes no more than the tap size,
and level 3 stays at full size at the tree stage, which had delayed the
memories together with the registers. Every lower routed target tried left
the late port registers in the north strip outside their window. The
timing-model check now compares each input with its own worst paths, timed
from the input in the sign-off's layout and extraction (DR-64), and passes
at SS, TT and FF. The sign-off's own extraction reads this layout's upper
trunk later than the flow's does, so its mean arrival rose from 301.9 to
309.3 ps, and its setup and hold figures are thinner than on 2064a88
(+6.9 ps at SS, +0.7 ps at FF). The mends of commits bdd9ecd (the held read-data
register's gate, a flow gate key for each fault, the memories' checks at
55 ps) and 2064a88 (the routed port lift that counts from the gate's own
clock pin and takes back a move that did not pay, the nearest taps) stand.
The causes, the trials that were not kept and the overflow's are in
[runs/2026-12-26-tap-limit-model-check.rst](runs/2026-12-26-tap-limit-model-check.rst).
No later layout brings both rows back. The run record *The bank data
registers and the clock tree*
([runs/2026-12-27-bank-data-registers.rst](runs/2026-12-27-bank-data-registers.rst))
finds what moved bank 2's data registers into the north strip (the one-gate
change of commit d146d75; global placement is that sensitive) and gives
eight mends of the placement and the tree, each a trial run of the flow of
commit 297dc08 with one change: the one that pulls most of them back beside
their memories gave 16 overflow markers but a clock tree 27 ps later
(331.9 ps, own clock report of that trial), and none met both rows, so none
was kept.

**Sign-off verdict: SIGNOFF PASS** (28 passed) in the run of commit
9bbbb29: `make final` from an empty build folder, then `make signoff
THREADS=8 SIGNOFF_JOBS=3` in the same folder, in a working tree of that
commit whose other changes were documents and the make rules of commit
13aa91e, which touch only the hand-off checks; figures in
`runs/signoff.csv`. The own checks in that `make signoff`
passed but one: the clock report, which misses the insertion row, as
`signoff/pending` lists. `make flat-ports` was run by hand once the
sign-off's timing tables stood, before the own checks reached it, from the
same results. Commits after
9bbbb29 change documents, pictures, the recorded figures, the pending rows,
the hand-off checks' make rules, the tests and the CI steps only (the
directed bench and its failing case, DR-65, and `make bench-bad` in `make
ci`); no layout input and no RTL. A clean run of the continuous integration
(`.ci/run` with an empty HOME and an empty build folder, THREADS=14) on
9bbbb29 passed 22 of 22 steps in 35 minutes, the routed netlist EQUIVALENT
to the RTL, and wrote the signed-off final DEF, byte for byte. The same run
on d77fd72 passed 23 of 23 steps in 46 minutes (the step added is `make
bench-bad`, 7 minutes), with the same final DEF and the same mutant and
coverage figures (run record The directed bench).

Every figure in the 9bbbb29 column comes from that run: the sign-off's, and
the own reports' (`make clock-report`, `make hold-report`, `make
margin-report`, `make check-utilization`) from its own checks. The 2064a88
column is the sign-off run of that commit (run record The port lift and the
nearest taps).

| figure | specification | 2064a88 | 9bbbb29 | run |
|---|---|---|---|---|
| `clk` mean insertion at SS | at most 300 ps (own target) | 307.6 ps (301.9 ps sign-off) | 305.1 ps (309.3 ps sign-off): missed | `make clock-report` (flow's extraction), sign-off `clocks` |
| skew between `clk` registers that exchange data, SS | at most 60 ps (own target) | 44.0 ps | 47.2 ps | `make clock-report` |
| `clk` spread over every register, SS | | 52.3 ps | 61.4 ps | `make clock-report` |
| port registers against the mean, SS | -30 to +15 ps (own); 45 ps (sign-off) | -23.2 to +14.6 ps, none over; 21.3 ps at SS, 21.4 ps at TT, 25.4 ps at FF (sign-off, 0 of 1,575 over) | -28.9 to +12.0 ps, none over; 27.8 ps at SS, 22.6 ps at TT, 25.4 ps at FF (sign-off, 0 of 1,572 over) | `make clock-report`, sign-off `clocks` |
| memories ahead of the registers' mean, FF | at least 40 ps (own) | 41.0 ps | 43.9 ps | `make clock-report` |
| `ring_clk` skew | at most 10 ps (own) | 3.0 ps (SS), 1.9 ps (FF) | 3.1 ps (SS), 2.1 ps (FF) | `make clock-report` |
| clock slew at clock pins, TT | at most 60 ps | 45.6 ps | 45.4 ps, 0 of 23,819 pins over | sign-off `clocks` |
| hold cells on the routed block | at most 4,200 (own) | 3,744 (346 on memory inputs) | 3,318 (344 on memory inputs) | `make hold-report` |
| standard cells (taps, fill and decap left out) | | 118,841 | 118,359 | `make check-utilization` |
| cell area | | 19,040 um2 | 19,018 um2 | sign-off `goals` |
| power on the workload, TT | | 152.9 mW (clock network 16.0 mW) | 153.3 mW (clock network 16.4 mW, memories 113.0 mW from the typical Liberty, an estimate) | sign-off `power` |
| worst setup, SS | no negative slack | +13.2 ps (func), +688.7 ps (shift) | +6.9 ps (func, a walk context register pair), +686.5 ps (shift) | sign-off `slack` |
| worst hold | no negative slack | +9.6 ps SS, +7.6 ps TT, +1.9 ps FF | +8.1 ps SS, +4.9 ps TT, +0.7 ps FF (`lk3_req_data[64]` into its port register) | sign-off `slack` |
| functional margins, SS setup and FF hold | no negative slack | register to register +13.2 ps, inputs +112.2 ps, outputs +72.6 ps; hold +4.4 ps (registers and memories), +1.9 ps (inputs), +16.7 ps (scan inputs), +4.6 ps (shift paths) | register to register +6.9 ps, inputs +101.2 ps, outputs +38.6 ps; hold +4.1 ps (registers and memories), +0.7 ps (inputs), +4.9 ps (scan inputs), +5.3 ps (shift paths) | `make margin-report` in the same `make signoff` |
| static IR drop | at most 3% per rail (2.0% the block's share, 12.6 mV at 0.63 V) | VDD 11.6 mV (1.84% of 0.63 V), VSS 8.7 mV (1.39%) | VDD 9.7 mV (1.39% of the 0.70 V that the sign-off now divides by; 1.54% of 0.63 V), VSS 8.5 mV (1.21%; 1.34% of 0.63 V) | sign-off `ir` |

Figures of the own reports are on the flow's extraction of the final layout,
the functional margins on the views' extraction, which is the sign-off's.
The sign-off reads the mean arrival 4.2 ps above the own report on this
layout, where it read 5.7 ps below on 2064a88: on its extraction the trunk's
upper nets arrive later (level-4, level-3 and level-2 inputs 7.3, 12.1 and
11.8 ps later on the mean, against the flow's extraction of the same
layout); the cause was not found. The port lift kept the moves of 22
gates, 10 of them onto buffers of their own, and the ECO stage added 8
delay cells. The tree stage's setup
repair left 6.2% SLVT cells (7.5% on 2064a88, limit 32%).

| other target | specification | 9bbbb29 | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| a ring read cut by a core reset | done with the value before the reset, or status 2 | `reset_core` passes on the RTL and on both netlists from four starts each | bench `reset_core`, sign-off `gatesim` |
| a core reset clears the retry flags | flags free after the reset (interface specification, Core reset) | the directed bench's `retry_flag_reset` passes on the RTL; the RTL with the flag's valid bit left out of the reset fails it at the third meeting (DR-65); run in the CI of d77fd72 (sign-off `mutants` and `coverage`, `make bench-bad`), not in the 9bbbb29 sign-off | directed bench, sign-off `mutants` (its run with no mutant on), `make bench-bad` |
| gate-level runs of the bench | pass | 22 of 22 (both netlists, four starts each) | sign-off `gatesim` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 (survivors 16 and 98, see below) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` |
| router DRC and global-route overflow | clean | 0 violations; 25 overflow markers in the router's 10% reserve at the first global route, each by one track | flow gates `route-drc`, `route-open`, `route-overflow`; sign-off `routing` |
| ports buffered | every port meets a buffer | 0 ports meet logic with no buffer | flow gate `port-buffers`, sign-off `electrical` |
| DRC, LVS | clean | clean (151,752 markers in rules that stock blocks break too are not judged, among them the via-width rules that the wide trunk nets add to) | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | EQUIVALENT (`make equivalence` on the signed-off build); sign-off `equiv` passed | `make equivalence`, sign-off `equiv` |
| SLVT share | at most 32% of cells | 6.2% | `make check-vt` |
| reserved M7 tracks | no block shape on them | no shape on a reserved track | `make check-tracks`, sign-off `placement` |
| four-state reset, scan shift | pass | pass; 32 of 32 chains shift | own checks |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, pin order and trial route (3,592 links, 0 DRC) pass; the timing models pass at SS, TT and FF with each input compared with its own worst paths (3,286 port checks a corner, none missing); each check fails its bad case | `make handoff-checks` |

The RTL last changed at commit d146d75 (DR-56 in the review table).

## Release

Release 1.0 is commit 35ad691, signed off by its release run. No later
commit is released: `signoff/pending` holds the global-route reserve row and
the clock report's insertion row, so `signoff run signoff/ptw.toml
--release` was not run. The views of the 9bbbb29 layout are built by `make
views` and checked by `make handoff-checks` in its run, but are not handed
over as a release.

`make views` writes, into `build/flow/views/`: `ptw.gds`, `ptw.lef`,
`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`, `ptw.v`, `ptw.spef` (the
sign-off's extraction, on which the timing views are timed), `ptw_func.sdc`
and `ptw_shift.sdc`, with the committed pin order
[handoff/ptw_pins.csv](handoff/ptw_pins.csv) and the integration notes
[doc/integration.rst](doc/integration.rst). `make signoff` builds them all.

## Open items

- **`clk` mean insertion** (`signoff/pending` under `clock-report`): 305.1 ps
  at SS against 300 ps on the flow's extraction (309.3 ps as the sign-off
  reads the mean, 301.9 ps on 2064a88), past the 303.0 ps of commit 775de3c. The routed balance
  slows the early branches toward the 90th percentile of the gates' means,
  and the insertion comes out at about 0.94 of that target (323.1 ps on
  9bbbb29). The latest branches hold port registers: port 2 to 7's response
  registers in the north strip, below a level-1 buffer whose level-2 net
  (223 um, four level-1 buffers and six memory buffers) reaches it 24 ps
  after its driver. A target at the 85th percentile gave 302.8 ps but left
  25 port registers above +15 ps of the mean, and the other lower targets
  and sizing rules tried did the same or worse. The trunk's upper levels
  follow the placement: on a placement that moved bank 2's data registers,
  the entry net ran on narrow M7 and the tree's gate means rose by 15 ps at
  the median; holding the trunk to M5 and M6, a wider spacing, a cap on the
  memories a level-2 net carries and buffers at their loads' mid-span did
  not win it back (run record The bank data registers and the clock tree).
  An inverter-based trunk was not tried.
- **Global routing** (`signoff/pending` under `route-overflow`): 25 overflow
  markers, each one track into the 10% reserve of the layer adjustment, at
  the first global route: 9 in the north strip at the top corner of bank
  2's east memory column, 5 at that column's pin edge and 11 in the central
  channel. Detailed routing closes with no violation. Bank 2's write-data
  and hold registers (about 512) stand in the north strip above that
  column rather than in the bank channel beside its pins, and each
  write-data bit drives the same pin of all four of the bank's memories;
  nothing in the flow keeps a bank's memory data registers beside its
  memories (DR-62). Held there by regions, moved there before
  legalization or pulled there by net weights, they left 10,627, 396 and
  16 to 21 markers, and the placements that took most of them back gave a
  `clk` insertion of 316.1 to 331.9 ps (trial runs of the flow of commit
  297dc08, run record The bank data registers and the clock tree).
- **Two extractions part**: the sign-off's extraction reads this layout's
  trunk later than the flow's, by 7 to 12 ps at the inputs of levels 4 to
  2, so the sign-off's mean arrival (309.3 ps) stands 4.2 ps above the own
  report's, where on 2064a88 it stood 5.7 ps below. The sign-off's
  extraction gives the entry's wide net 4.0 times the flow's summed
  resistance and the level-4 and level-3 nets 1.4 to 1.9 times. The
  balances work on the flow's extraction. Why the gap moved between the
  two layouts was not established.
- **Thin hold margins**: +0.7 ps at FF at sign-off on `lk3_req_data[64]`
  into its port register (and +0.7 to +0.8 ps on two other input ports),
  +4.1 ps on registers and memories, +4.9 ps on scan inputs and +5.3 ps on
  shift paths; positive, with no room for a later change without a new run.
  Setup at SS is +6.9 ps at sign-off. The ECO stage mends register inputs
  under 4 ps on the sign-off's kind of extraction; these inputs were not
  among the 8 that it mended.
- **The planned trunk** is not what was built: the trunk is a
  tree of quarters placed at its loads' centroids, not a trunk along the
  central channel with taps into the bank channels, and wire lengths from
  the root to the taps are not matched (about 290 to 400 um). The tree
  builder builds only `ring_clk`, not the leaves below the taps, since each
  gate copy drives its group of at most 24 registers itself.
- **Buffer ladders** order buffers by drive, but at the trunk's loads BUFx24
  is slower than BUFx16f and BUFx12f, so a step up can slow a late tap
  (DR-54); not fixed.
- **Memory advance measure**: the own clock report compares the memories'
  mean with the registers' mean, where the Clock targets row reads "ahead of
  the registers that feed it" (DR-55). Hold at every memory input is timed
  by the sign-off, at 55 ps.
- **Surviving mutants**: 16 (the ring acknowledge's reset value, a latency
  of one ring cycle within the response bound, DR-38) and 98 (equivalent,
  DR-41).
- **Directed bench**: it holds one case (a core reset with a retry flag
  held, DR-65) and runs on the RTL only; the sign-off's gate-level check
  runs the testbench alone. The other reset values of the flag logic (its
  sequence bits and age order) were not probed for faults that every run
  passes.
- The cluster top owner's acceptance of the views is theirs to give; the
  integration notes say what they check and against which run.

## Building and testing

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow gates' bad case, `signoff` on the RTL, the testbench and the directed bench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, open nets, supply, port buffers, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL and the gate-copy merge's failing case, the own checks on the routed block with their failing cases, and the broken designs that the benches must fail (23 steps, 46 min on d77fd72 with 14 threads) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `eco`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI). On 9bbbb29 the flow from an empty folder took 9 min with THREADS=14, and with THREADS=8 and SIGNOFF_JOBS=3 the sign-off 101 min and the own checks 20 min, `make flat-ports` (17 min) having been run before them |
| `make own-checks` | the own checks alone, on the last layout, the broken designs that the bench must fail (`bench-bad`) included |
| `make model` | the Murphi protocol models (outside CI; needs `rumur`) |

`build/` may be a link to a cache folder; the flow and `signoff` write only
below it.

The testbench is `tb/`, whose files equal the sign-off's locked copies.
Cases at the ports that its runs do not reach stand in the directed bench
[tests/bench/ptw_directed_tb.sv](tests/bench/ptw_directed_tb.sv), which
drives the ports itself and judges each case from the interface
specification's rule; `signoff/ptw.toml` names it as an extra bench. The
sign-off's mutants and coverage checks run it (its run with no mutant on must
pass), its bench and gate-level checks run the testbench's runs alone, so the
directed bench is not run on the netlists, and at a release only the
testbench counts. `make bench-bad`, a step of `make ci`, runs it on the fault
that it was written for.

### Hand-off views

`make views` writes, from the final database: the GDS (`ptw.gds`), a LEF
abstract whose M7 obstruction leaves each reserved track open (`ptw.lef`),
Liberty timing views of the slow, typical and fast corners, each written in a
session of its own from the constraints without driving cells
(`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`), the netlist (`ptw.v`),
the extracted parasitics (`ptw.spef`) and the functional constraints as
timed in each mode (`ptw_func.sdc`, `ptw_shift.sdc`). The pin order is
[handoff/ptw_pins.csv](handoff/ptw_pins.csv), written by `make pin-order`
from the routed database, and
[doc/integration.rst](doc/integration.rst) gives what the cluster top needs.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and
  behaviour at the ports.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [runs/](runs/): run records and the table of runs.
