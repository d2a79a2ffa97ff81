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
commit 775de3c) shows the macros in blue-grey: banks 0 to 3 in the north row
and 4 to 7 in the south row, each two macro columns around its logic channel
(bank cells in teal), and the walk-cache macros in the central channel's east
half. Between the rows sit the request crossbar (blue), the bank-to-bank
crossbar (purple), the response crossbar (green), the walk and maintenance
unit (red) and the ring (yellow); the lookup port registers line the north
edge (orange). Dark grey cells are clock, repair and hold buffers; pins are
the white marks on the edges. The routed picture is in
[runs/layout.png](runs/layout.png).

## Status

Release 1.1 replaces the tree builder's `clk` tree with a clock trunk
designed for the data flow (`flow/clock_trunk.tcl`; the specification's
Clock plan), routes its upper nets on a wide rule, balances it again on the
routed block, and judges the specification's Clock targets and the 4,200
hold-cell limit on the routed block.

**Sign-off verdict: SIGNOFF PASS** in the release run of commit 775de3c: a
clean checkout into an empty build folder, `make signoff THREADS=8
SIGNOFF_JOBS=3` (record in
[runs/2026-12-24-release-1-1-wide-trunk-run.rst](runs/2026-12-24-release-1-1-wide-trunk-run.rst),
figures in `runs/signoff.csv`). Its first sign-off stopped when the machine's
disk filled; `make signoff` was started again in the same folder with every
stage up to date, and the sign-off then ran whole (96 min, own checks 19 min
after it). Every own check passed but the clock report, which fails on the
`clk` mean insertion (303.0 ps against 300 ps), as `signoff/pending` lists;
so `make signoff` ends with "own checks failed: clock-report". Commits after
775de3c change documents only; a clean run of the continuous integration
(`.ci/run` with an empty HOME) passed 21 of 21 steps on commit 6d73a5a in 29
min with 8 threads.

Every figure in the release 1.1 column comes from that run: the sign-off's,
and the own reports' (`make clock-report`, `make hold-report`, `make
margin-report`, `make check-utilization`) from the own checks of the same
`make signoff`. Release 1.0's column gives its release run for sign-off
figures, runs of the own reports at commit db58233 on the same layout for
theirs, and `make check-utilization` on its layout (this session) for the
cell count.

| figure | specification | release 1.0 (35ad691) | release 1.1 candidate (775de3c) | run |
|---|---|---|---|---|
| `clk` mean insertion at SS | at most 300 ps (own target) | 447.4 ps (441.8 ps sign-off) | 303.0 ps (302.0 ps sign-off): missed | `make clock-report` (flow's extraction), sign-off `clocks` |
| skew between `clk` registers that exchange data, SS | at most 60 ps (own target) | 51.3 ps | 45.1 ps | `make clock-report` |
| `clk` spread over every register, SS | | 68.9 ps (sign-off) | 58.6 ps (sign-off) | sign-off `clocks` |
| port registers against the mean, SS | -30 to +15 ps (own); 45 ps (sign-off) | -19.0 to +35.7 ps | -24.6 to +10.3 ps; 25.9 ps at SS, 20.4 ps at TT, 26.1 ps at FF against the sign-off mean (0 of 1,573 over) | `make clock-report`, sign-off `clocks` |
| memories ahead of the registers' mean, FF | at least 40 ps (own) | 49.2 ps | 41.6 ps | `make clock-report` |
| `ring_clk` skew | at most 10 ps (own) | 6.7 ps | 9.3 ps (SS), 6.7 ps (FF) | `make clock-report` |
| clock slew at clock pins, TT | at most 60 ps | 31.6 ps | 46.2 ps, 0 of 23,819 pins over | sign-off `clocks` |
| hold cells on the routed block | at most 4,200 (own) | 8,469 | 3,182 | `make hold-report` |
| standard cells (taps, fill and decap left out) | | 121,922 | 118,361 | `make check-utilization` |
| cell area | | 18,833 um2 | 19,033 um2 | sign-off `goals` |
| power on the workload, TT | | 146.3 mW (clock network 10.3 mW, in the sign-off run of 83921b3 on the same layout) | 152.7 mW (clock network 16.1 mW, memories 113.1 mW from the typical Liberty, an estimate) | sign-off `power` |
| worst setup, SS | no negative slack | +10.9 ps (func), +684.7 ps (shift) | +9.4 ps (func), +685.4 ps (shift) | sign-off `slack` |
| worst hold | no negative slack | +20.4 ps SS, +13.1 ps TT, +3.5 ps FF | +11.5 ps SS, +10.5 ps TT, +2.5 ps FF | sign-off `slack` |
| functional margins, SS setup and FF hold | no negative slack | register to register +11.5 ps, inputs +74.8 ps, outputs +61.3 ps; hold +3.5 ps | register to register +9.4 ps, inputs +94.3 ps, outputs +73.4 ps; hold +3.7 ps (registers), +2.5 ps (inputs), scan inputs +9.0 ps | `make margin-report` in the same `make signoff` |

Figures of the own reports are on the flow's extraction of the final layout,
the functional margins on the views' extraction, which is the sign-off's.
The trunk of commit f0d06e6, signed off in the working build before this
one, read 348.3 ps of insertion, 3,844 hold cells, 153.5 mW and hold +7.0 ps
at FF (run record of the sign-off run of commit f0d06e6); the wide upper
nets took 45 ps of insertion and 662 hold cells off it. The clock network's
power rose by 5.8 mW over release 1.0 with the trunk's 3,273 clock gates and
copies and 256 taps. Hold at FF is thinner than on f0d06e6 (+2.5 ps on a
read-link response input), though positive at every corner and mode.

| other target | specification | release 1.1 candidate (775de3c) | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| gate-level runs of the bench | pass | 22 of 22 (both netlists, four starts each) | sign-off `gatesim` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 (survivors 16 and 98, see below) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` |
| router DRC and global-route overflow | clean | 0 violations; 20 overflow markers (20 gcell edges by one track) in the router's 10% reserve at the first global route, none short of a free track | flow gates, sign-off `routing` |
| DRC, LVS | clean | clean (the deck ran on 175 of the die's 875 windows, as the sign-off draws them; 157,821 markers in rules that stock blocks break too are not judged, among them the via-width rules that the wide trunk nets add to) | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail (2.0% the block's share) | VDD 1.07%, VSS 1.03% (0.84% and 0.85% on release 1.0) | sign-off `ir` |
| equivalence of the routed netlist with the RTL | proved | EQUIVALENT (`make equivalence` in the CI run of 6d73a5a, same layout), the trunk's 3,071 gate copies merged back after their inputs were shown to be the original's (DR-50); sign-off `equiv` passed in the release run | `make equivalence`, sign-off `equiv` |
| SLVT share | at most 32% of cells | 4.6% | `make check-vt` |
| reserved M7 tracks | no block shape on them | no shape on a reserved track | `make check-tracks`, sign-off `placement` |
| four-state reset, scan shift | pass | pass; 32 of 32 chains shift | own checks |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, pin order, trial route (3,592 links, 0 DRC) and timing models (within tolerance at SS, TT and FF; lookup input hold +24.2 ps against 30.2 ps at SS) pass, each failing its bad case | `make handoff-checks` |

The RTL last changed at commit bcbe4dd (DR-39 and DR-40 in the review table).

## Release

Release 1.0 is commit 35ad691, signed off by its release run. Release 1.1 is
not released: the `clk` mean insertion misses its 300 ps target by 3.0 ps and
the global-route reserve row stands, so `signoff/pending` is not empty and
`signoff run signoff/ptw.toml --release` was not run. The views of the
775de3c layout are built by `make views` and checked by `make
handoff-checks` in the release run, but are not handed over as a release.

`make views` writes, into `build/flow/views/`: `ptw.gds`, `ptw.lef`,
`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`, `ptw.v`, `ptw.spef` (the
sign-off's extraction, on which the timing views are timed), `ptw_func.sdc`
and `ptw_shift.sdc`, with the committed pin order
[handoff/ptw_pins.csv](handoff/ptw_pins.csv) and the integration notes
[doc/integration.rst](doc/integration.rst). `make signoff` builds them all.

## Open items

- **`clk` mean insertion** (`signoff/pending` under `clock-report`): 303.0 ps
  at SS against 300 ps (348.3 ps on f0d06e6, 447.4 ps on release 1.0). The
  clock crosses seven cells of 30 to 50 ps each, and the routed balance slows
  the early branches toward the 90th percentile of the gates' means; a lower
  target takes the memories' advance below its 40 ps row with it (at the 85th
  percentile 300.3 ps and 39.8 ps). Fourteen attempts are in the run record
  of the wide trunk wires; an inverter-based trunk was not tried.
- **Global routing** (`signoff/pending` under `routing`): 20 overflow markers
  (20 gcell edges by one track) in the 10% reserve of the layer adjustment at
  the first global route, none short of a free track, against 25 on release
  1.0; detailed routing closes with no violation. A larger macro halo (164),
  a lower placement density (27) and routability-driven placement (20) were
  tried and not kept (DR-48). The route stage's congestion report is
  rewritten by the balance's incremental routes after it; the flow gate
  counts the first global route.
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
  the registers that feed it"; per memory against its earliest feeding
  register the trunk layout of commit 0910d0b read as little as 1.7 ps (a
  probe, not a check; DR-55). Hold at the memory inputs is met in the
  sign-off.
- **Thin margins**: setup +0.5 ps on the flow's extraction (+9.4 ps at
  sign-off) and hold +2.5 ps at FF at sign-off; both positive, neither with
  room for a later change without a new run.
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
| `make ci` | the test command: `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL and the gate-copy merge's failing case, and the own checks on the routed block with their failing cases (29 min on 6d73a5a with 8 threads) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI). The release run of 35ad691 took 1 h 52 min with THREADS=8 and SIGNOFF_JOBS=3 (sign-off 87 min); a clean run of 5bb3618 elsewhere took 4 h 37 min (sign-off 3 h 37 min), thread count not recorded; the sign-off of f0d06e6 took 90 min with the same settings; the release run of 775de3c took 13 min for the flow and views, 96 min for the sign-off and 19 min for the own checks |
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
