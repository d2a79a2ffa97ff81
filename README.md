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
commit bdd9ecd) shows the macros in blue-grey: banks 0 to 3 in the north row
and 4 to 7 in the south row, each two macro columns around its logic channel
(bank cells in teal), and the walk-cache macros in the central channel's east
half. Between the rows sit the request crossbar (blue), the bank-to-bank
crossbar (purple), the response crossbar (green), the walk and maintenance
unit (red) and the ring (yellow); the lookup port registers line the north
edge (orange). Dark grey cells are clock, repair and hold buffers; pins are
the white marks on the edges. The routed picture is in
[runs/layout.png](runs/layout.png).

## Status

The layout of commit bdd9ecd mends three faults in one run: a ring read cut
by a core reset could be answered "done" with the registers' reset values
(the held read-data register now takes no edge in reset; DR-56), the flow
gated router DRC violations and open nets under the global-route overflow
key (each gate has its own key now; DR-57), and the memories' 10% derate
reached their delays but not their setup and hold checks (55 ps now; DR-58).
Its first sign-off (commit 33218f7) failed hold at FF by 0.5 ps and found a
port whose buffer a repair had merged into a gate; the ECO stage on the
routed database (`flow/signoff_eco.tcl`; DR-59) mends both.

**Sign-off verdict: SIGNOFF PASS** (28 passed) in the run of commit
bdd9ecd: `make signoff THREADS=8 SIGNOFF_JOBS=3` in a checkout of that
commit, record in
[runs/2026-12-25-reset-read-gates-memory-checks.rst](runs/2026-12-25-reset-read-gates-memory-checks.rst),
figures in `runs/signoff.csv`. Its build folder held an earlier build of
commit 33218f7 from an empty folder; every layout stage ran again, and
synthesis, whose inputs are the same, was kept. A clean run of the
continuous integration (`.ci/run` with an empty HOME, empty build folder)
on bdd9ecd passed 22 of 22 steps and wrote the same synthesis netlist and
final DEF, byte for byte. The own checks in that `make signoff` passed but
two: the clock report, which misses two rows of the Clock targets, as
`signoff/pending` lists, and the hand-off checks' `check-pins`, since the
committed pin order was that of the earlier layouts; the order was written
again from this layout (`make pin-order`, commit 46f2330) and `make
check-pins` then passed. Commits after bdd9ecd change documents and that
generated file only.

Every figure in the bdd9ecd column comes from that run: the sign-off's,
and the own reports' (`make clock-report`, `make hold-report`, `make
margin-report`, `make check-utilization`) from its own checks. The 775de3c
column is the release run of that commit (run record of the release 1.1
wide-trunk run).

| figure | specification | 775de3c | bdd9ecd | run |
|---|---|---|---|---|
| `clk` mean insertion at SS | at most 300 ps (own target) | 303.0 ps (302.0 ps sign-off) | 305.7 ps (297.1 ps sign-off): missed | `make clock-report` (flow's extraction), sign-off `clocks` |
| skew between `clk` registers that exchange data, SS | at most 60 ps (own target) | 45.1 ps | 59.7 ps | `make clock-report` |
| `clk` spread over every register, SS | | 58.6 ps | 76.4 ps | sign-off `clocks` |
| port registers against the mean, SS | -30 to +15 ps (own); 45 ps (sign-off) | -24.6 to +10.3 ps; 26.1 ps worst (sign-off) | -26.1 to +26.6 ps, 169 of 1,581 over: missed; 29.9 ps at SS, 27.2 ps at TT, 28.9 ps at FF (sign-off, 0 of 1,575 over) | `make clock-report`, sign-off `clocks` |
| memories ahead of the registers' mean, FF | at least 40 ps (own) | 41.6 ps | 41.2 ps | `make clock-report` |
| `ring_clk` skew | at most 10 ps (own) | 9.3 ps | 3.2 ps (SS), 2.2 ps (FF) | `make clock-report` |
| clock slew at clock pins, TT | at most 60 ps | 46.2 ps | 46.4 ps, 0 of 23,819 pins over | sign-off `clocks` |
| hold cells on the routed block | at most 4,200 (own) | 3,182 (111 on memory inputs) | 3,871 (333 on memory inputs) | `make hold-report` |
| standard cells (taps, fill and decap left out) | | 118,361 | 118,820 | `make check-utilization` |
| cell area | | 19,033 um2 | 19,079 um2 | sign-off `goals` |
| power on the workload, TT | | 152.7 mW (clock network 16.1 mW) | 152.8 mW (clock network 16.0 mW, memories 113.0 mW from the typical Liberty, an estimate) | sign-off `power` |
| worst setup, SS | no negative slack | +9.4 ps (func), +685.4 ps (shift) | +32.5 ps (func), +687.9 ps (shift) | sign-off `slack` |
| worst hold | no negative slack | +11.5 ps SS, +10.5 ps TT, +2.5 ps FF | +17.9 ps SS, +10.7 ps TT, +3.8 ps FF (a walk-cache write-data input, 55 ps of memory hold) | sign-off `slack` |
| functional margins, SS setup and FF hold | no negative slack | register to register +9.4 ps, inputs +94.3 ps, outputs +73.4 ps; hold +3.7 ps (registers), +2.5 ps (inputs), +9.0 ps (scan inputs) | register to register +32.5 ps, inputs +95.4 ps, outputs +70.6 ps; hold +3.8 ps (registers and memories), +4.4 ps (inputs), +13.4 ps (scan inputs), +6.7 ps (shift paths) | `make margin-report` in the same `make signoff` |
| static IR drop | at most 3% per rail (2.0% the block's share, 12.6 mV at 0.63 V) | VDD 7.51 mV (1.19% of 0.63 V), VSS 7.21 mV (1.14%) | VDD 11.1 mV (1.76% of 0.63 V), VSS 10.1 mV (1.60%) | sign-off `ir` |

Figures of the own reports are on the flow's extraction of the final layout,
the functional margins on the views' extraction, which is the sign-off's.
The memories' checks at 55 ps took the hold cells on memory inputs from 111
to 333; the ECO stage added 31 delay cells and one port buffer.

| other target | specification | bdd9ecd | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| a ring read cut by a core reset | done with the value before the reset, or status 2 | `reset_core` passes on the RTL and on both netlists from four starts each | bench `reset_core`, sign-off `gatesim` |
| gate-level runs of the bench | pass | 22 of 22 (both netlists, four starts each) | sign-off `gatesim` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 (survivors 16 and 98, see below) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` |
| router DRC and global-route overflow | clean | 0 violations; 31 overflow markers in the router's 10% reserve at the first global route | flow gates `route-drc`, `route-open`, `route-overflow`; sign-off `routing` |
| ports buffered | every port meets a buffer | 0 ports meet logic with no buffer | flow gate `port-buffers`, sign-off `electrical` |
| DRC, LVS | clean | clean (149,927 markers in rules that stock blocks break too are not judged, among them the via-width rules that the wide trunk nets add to) | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | EQUIVALENT (`make equivalence` in the CI run of bdd9ecd, same layout); sign-off `equiv` passed | `make equivalence`, sign-off `equiv` |
| SLVT share | at most 32% of cells | 3.5% | `make check-vt` |
| reserved M7 tracks | no block shape on them | no shape on a reserved track | `make check-tracks`, sign-off `placement` |
| four-state reset, scan shift | pass | pass; 32 of 32 chains shift | own checks |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, trial route (3,592 links, 0 DRC) and timing models (within tolerance at SS, TT and FF; lookup input hold +25.3 ps against 29.7 ps at SS) pass, each failing its bad case; the pin order passes once written again for this layout | `make handoff-checks`, `make check-pins` |

The RTL last changed at commit d146d75 (DR-56 in the review table).

## Release

Release 1.0 is commit 35ad691, signed off by its release run. No later
commit is released: `signoff/pending` holds the global-route reserve row
and the clock report's two missed rows, so `signoff run signoff/ptw.toml
--release` was not run. The views of the bdd9ecd layout are built by `make
views` and checked by `make handoff-checks` in its run, but are not handed
over as a release.

`make views` writes, into `build/flow/views/`: `ptw.gds`, `ptw.lef`,
`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`, `ptw.v`, `ptw.spef` (the
sign-off's extraction, on which the timing views are timed), `ptw_func.sdc`
and `ptw_shift.sdc`, with the committed pin order
[handoff/ptw_pins.csv](handoff/ptw_pins.csv) and the integration notes
[doc/integration.rst](doc/integration.rst). `make signoff` builds them all.

## Open items

- **`clk` mean insertion** (`signoff/pending` under `clock-report`): 305.7 ps
  at SS against 300 ps on the flow's extraction (297.1 ps as the sign-off
  reads the mean). The clock crosses seven cells of 30 to 50 ps each, and
  the routed balance slows the early branches toward the 90th percentile of
  the gates' means; a lower target took the memories' advance below its
  40 ps row with it on commit 775de3c. An inverter-based trunk was not
  tried.
- **Port registers' window** (`signoff/pending` under `clock-report`):
  169 of 1,581 port registers lie up to 26.6 ps after the mean against the
  +15 ps row, on the same trunk and port settings that met it on the layout
  of 775de3c; the sign-off's port check (45 ps) passes with 29.9 ps. Not
  worked on: this layout mends the three faults above and nothing else.
- **Global routing** (`signoff/pending` under `route-overflow`): 31 overflow
  markers (23 edges by one track, 7 by two, 1 by three) in the 10% reserve
  of the layer adjustment at the first global route, most at bank 2's east
  memory column and above it to the north edge; detailed routing closes with
  no violation. A larger macro halo, a lower placement density and
  routability-driven placement were tried on 775de3c and not kept (DR-48).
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
- **Thin hold margins**: +3.8 ps at FF at sign-off (a walk-cache write-data
  input), +4.4 ps on input ports; positive, with no room for a later change
  without a new run.
- **Surviving mutants**: 16 (the ring acknowledge's reset value, a latency
  of one ring cycle within the response bound, DR-38) and 98 (equivalent,
  DR-41).
- The cluster top owner's acceptance of the views is theirs to give; the
  integration notes say what they check and against which run.

## Building and testing

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow gates' bad case, `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, open nets, supply, port buffers, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL and the gate-copy merge's failing case, and the own checks on the routed block with their failing cases (22 steps, 45 min on bdd9ecd with 6 threads, beside a sign-off run) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `eco`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI). On bdd9ecd with THREADS=8 and SIGNOFF_JOBS=3 the flow from an empty folder took 15 min, the sign-off 115 min (beside a CI run) and the own checks 31 min |
| `make own-checks` | the own checks alone, on the last layout, the broken designs that the bench must fail (`bench-bad`) included |
| `make model` | the Murphi protocol models (outside CI; needs `rumur`) |

`build/` may be a link to a cache folder; the flow and `signoff` write only
below it.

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
