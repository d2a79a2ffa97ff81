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
commit f0d06e6) shows the macros in blue-grey: banks 0 to 3 in the north row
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
Clock plan), balanced again on the routed block, and judges the
specification's Clock targets and the 4,200 hold-cell limit on the routed
block.

**Sign-off verdict: SIGNOFF PASS** in the whole sign-off run on the layout of commit f0d06e6
(`make signoff THREADS=8 SIGNOFF_JOBS=3` in the working build folder, where
the stages from the routed repair on were redone; record in
[runs/2026-12-24-release-1-1-run.rst](runs/2026-12-24-release-1-1-run.rst),
figures in `runs/signoff.csv`). Every own check passed in the same run but the clock report, which fails on the `clk` mean insertion (348.3 ps against 300 ps), as `signoff/pending` lists; so `make signoff` ends with "own checks failed: clock-report". The run was not made from a
clean checkout into an empty build folder; a clean run of the continuous
integration (`.ci/run`, flow from synthesis to the final layout, the
equivalence check and the layout checks) passed 21 of 21 steps on f0d06e6 in
29 min with 6 threads. Commits after f0d06e6 change documents only.

Every figure in the release 1.1 column comes from that run: the sign-off's,
and the own reports' (`make clock-report`, `make hold-report`, `make
margin-report`) from the own checks of the same `make signoff`; cells
without fill from its flow's final report. Release 1.0's column gives its
release run for sign-off figures, and runs of the own reports at commit
db58233 on the same layout for theirs.

| figure | specification | release 1.0 (35ad691) | release 1.1 (f0d06e6) | run |
|---|---|---|---|---|
| `clk` mean insertion at SS | at most 300 ps (own target) | 447.4 ps (441.8 ps sign-off) | 348.3 ps (343.1 ps sign-off): missed | `make clock-report` (flow's extraction), sign-off `clocks` |
| skew between `clk` registers that exchange data, SS | at most 60 ps (own target) | 51.3 ps | 47.7 ps | `make clock-report` |
| `clk` spread over every register, SS | | 68.9 ps (sign-off) | 64.1 ps (sign-off) | sign-off `clocks` |
| port registers against the mean, SS | -30 to +15 ps (own); 45 ps (sign-off) | -19.0 to +35.7 ps | -27.1 to +11.0 ps; 29.1 ps at SS, 24.1 ps at TT, 32.8 ps at FF against the sign-off mean (within 45 ps, 0 of 1,575 over) | `make clock-report`, sign-off `clocks` |
| memories ahead of the registers' mean, FF | at least 40 ps (own) | 49.2 ps | 45.5 ps | `make clock-report` |
| `ring_clk` skew | at most 10 ps (own) | 6.7 ps | 8.8 ps (SS), 6.3 ps (FF) | `make clock-report` |
| clock slew at clock pins, TT | at most 60 ps | 31.6 ps | 49.5 ps, 0 of 23,819 pins over | sign-off `clocks` |
| hold cells on the routed block | at most 4,200 (own) | 8,469 | 3,844 | `make hold-report` |
| cells without fill | | 121,958 | 127,132 | flow final report |
| cell area | | 18,833 um2 | 19,097 um2 | sign-off `goals` |
| power on the workload, TT | | 146.3 mW | 153.5 mW (clock 16.8 mW, memories 113.1 mW from the typical Liberty, an estimate): 7.1 mW more | sign-off `power` |
| worst setup, SS | no negative slack | +10.9 ps (func), +684.7 ps (shift) | +21.5 ps (func), +550.6 ps (shift) | sign-off `slack` |
| worst hold | no negative slack | +20.4 ps SS, +13.1 ps TT, +3.5 ps FF | +9.0 ps SS, +10.9 ps TT, +7.0 ps FF | sign-off `slack` |
| functional margins, SS setup and FF hold | no negative slack | register to register +11.5 ps, inputs +74.8 ps, outputs +61.3 ps; hold +3.5 ps | register to register +21.5 ps, inputs +69.9 ps, outputs +70.5 ps; hold +7.0 ps (registers), scan inputs +7.1 ps | `make margin-report` in the same `make signoff` |

Figures of the own reports are on the flow's extraction of the final layout,
the functional margins on the views' extraction, which is the sign-off's.
The 1.1 clock figures were read on f0d06e6 and are the same as on ff8d191,
whose hold repair was 2 ps shorter. Cells rose by 5,174: the trunk has 3,273
clock gates and copies and 256 taps where the builder had 202 gates and its
buffers, and 4,625 fewer hold cells pay most of it.

| other target | specification | release 1.1 (f0d06e6) | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| gate-level runs of the bench | pass | 22 of 22 (both netlists, four starts each) | sign-off `gatesim` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 (survivors 16 and 98, see below) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` |
| router DRC and global-route overflow | clean | 0 violations; 16 overflow markers (17 gcell edges by one track) in the router's 10% reserve, none short of a free track | flow gates, sign-off `routing` |
| DRC, LVS | clean | clean (the deck ran on 175 of the die's 875 windows, as the sign-off draws them; 149,685 markers in 13 rules that stock blocks break too are not judged) | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail (2.0% the block's share) | VDD 1.44%, VSS 1.23% (0.84% and 0.85% on release 1.0) | sign-off `ir` |
| equivalence of the routed netlist with the RTL | proved | EQUIVALENT, the trunk's 3,071 gate copies merged back after their inputs were shown to be the original's (DR-50) | `make equivalence`, sign-off `equiv` |
| SLVT share | at most 32% of cells | 7.2% (6.2% on release 1.0) | `make check-vt` |
| reserved M7 tracks | no block shape on them | no shape on a reserved track | `make check-tracks`, sign-off `placement` |
| four-state reset, scan shift | pass | pass; 32 of 32 chains shift | own checks |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, pin order, trial route (3,592 links, 0 DRC) and timing models (within tolerance at SS, TT and FF) pass, each failing its bad case | `make handoff-checks` |

The RTL last changed at commit bcbe4dd (DR-39 and DR-40 in the review table).

## Release

Release 1.0 is commit 35ad691, signed off by its release run. Release 1.1 is
not released: the `clk` mean insertion misses its 300 ps target and the
global-route reserve row stands, so `signoff/pending` is not empty and
`signoff run signoff/ptw.toml --release` was not run. The views of the f0d06e6 layout are built by `make views` but are not handed over as a release.

`make views` writes, into `build/flow/views/`: `ptw.gds`, `ptw.lef`,
`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`, `ptw.v`, `ptw.spef` (the
sign-off's extraction, on which the timing views are timed), `ptw_func.sdc`
and `ptw_shift.sdc`, with the committed pin order
[handoff/ptw_pins.csv](handoff/ptw_pins.csv) and the integration notes
[doc/integration.rst](doc/integration.rst). `make signoff` builds them all.

## Open items

- **`clk` mean insertion** (`signoff/pending` under `clock-report`): 348.3 ps
  at SS against 300 ps. The registers along the north edge and in bank 2 sit
  below trunk buffers at full size along about 400 um of wire (each quarter's
  buffer stands at the centroid of its loads, so a path doubles back where
  the loads spread along an edge), and the balance brings the rest toward
  them. A shorter path to the north corners or faster trunk wires were not
  tried (run record of the clock trunk balanced on the routed block).
- **Global routing** (`signoff/pending` under `routing`): 16 overflow markers
  (17 gcell edges by one track) in the 10% reserve of the layer adjustment,
  none short of a free track, against 25 on release 1.0; detailed routing
  closes with no violation. No attempt aimed at them in this release.
- **The trunk as the issue planned it** is not what was built: the trunk is a
  tree of quarters placed at its loads' centroids, not a trunk along the
  central channel with taps into the bank channels, and wire lengths from
  the root to the taps are not matched (about 290 to 400 um). The tree
  builder builds only `ring_clk`, not the leaves below the taps, since each
  gate copy drives its group of at most 24 registers itself.
- **Memory advance measure**: the own clock report compares the memories'
  mean with the registers' mean, where the Clock targets row reads "ahead of
  the registers that feed it"; per memory against its earliest feeding
  register the trunk layout of commit 0910d0b read as little as 1.7 ps (a
  probe, not a check). Hold at the memory inputs is met in the sign-off.
- **Integration notes**: the clock arrivals and tree delays now give the layout of f0d06e6; the table of model minus flat slack is still release 1.0's; the model check itself passed at SS, TT and FF on f0d06e6, but its figures were not copied into the notes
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
| `make ci` | the test command: `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL and the gate-copy merge's failing case, and the own checks on the routed block with their failing cases (29 min on f0d06e6 with 6 threads) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI). The release run of 35ad691 took 1 h 52 min with THREADS=8 and SIGNOFF_JOBS=3 (sign-off 87 min); a clean run of 5bb3618 elsewhere took 4 h 37 min (sign-off 3 h 37 min), thread count not recorded; the sign-off of f0d06e6 took 90 min with the same settings |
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
