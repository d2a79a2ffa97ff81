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
commit 2064a88) shows the macros in blue-grey: banks 0 to 3 in the north row
and 4 to 7 in the south row, each two macro columns around its logic channel
(bank cells in teal), and the walk-cache macros in the central channel's east
half. Between the rows sit the request crossbar (blue), the bank-to-bank
crossbar (purple), the response crossbar (green), the walk and maintenance
unit (red) and the ring (yellow); the lookup port registers line the north
edge (orange). Dark grey cells are clock, repair and hold buffers; pins are
the white marks on the edges. The routed picture is in
[runs/layout.png](runs/layout.png).

## Status

The layout of commit 2064a88 brings the port registers back into their
window (-23.2 to +14.6 ps of the mean at SS, none of 1,581 outside) and
the skew down to 44.0 ps, and leaves the `clk` insertion (307.6 ps) and the
global-route overflow (25 markers) open. The routed lift of late port gates
had taken the new tap's output arrival for the gate's own, leaving out the
wire to the gate and the load that the moves added; it now counts from the
gate's clock pin, first gives a late gate a buffer of its own fed from its
tap's input net, and routes, extracts and measures each round, taking back
any move that did not pay (DR-60). Gates that stood far from their taps,
where a quarter of the trunk's sinks straddled a memory column, now go to a
nearer tap (DR-61). The mends of commit bdd9ecd stand: the held read-data
register's gate, a flow gate key for each fault, and the memories' setup
and hold checks at 55 ps. How the three rows moved and the trials that were
not kept are in
[runs/2026-12-25-port-lift-nearest-taps.rst](runs/2026-12-25-port-lift-nearest-taps.rst).

**Sign-off verdict: SIGNOFF PASS** (28 passed) in the run of commit
2064a88: `make final` from an empty build folder, then `make signoff
THREADS=8 SIGNOFF_JOBS=3` in the same folder, in a working tree of that
commit whose other changes were documents only; figures in
`runs/signoff.csv`. The final DEF is byte for byte that of the trial
layout built before it from the same flow code, comments aside. A clean run of the
continuous integration (`.ci/run` with an empty HOME and an empty build
folder, THREADS=6) on 2064a88 passed 22 of 22 steps in 33 minutes and wrote
the same final DEF, byte for byte. The own checks in that
`make signoff` passed but two: the clock report, which misses the
insertion row, as `signoff/pending` lists, and the hand-off checks'
`check-model` at SS, whose flat figures for `rd_rsp_valid` and
`mnt_rsp_ready` are not those ports' worst paths (see Open items). Commits
after 2064a88 change documents, pictures, the recorded figures and the
pending rows only; no layout input.

Every figure in the 2064a88 column comes from that run: the sign-off's, and
the own reports' (`make clock-report`, `make hold-report`, `make
margin-report`, `make check-utilization`) from its own checks. The bdd9ecd
column is the sign-off run of that commit (run record Held read data
through a core reset, a key for each flow gate, memory checks derated).

| figure | specification | bdd9ecd | 2064a88 | run |
|---|---|---|---|---|
| `clk` mean insertion at SS | at most 300 ps (own target) | 305.7 ps (297.1 ps sign-off) | 307.6 ps (301.9 ps sign-off): missed | `make clock-report` (flow's extraction), sign-off `clocks` |
| skew between `clk` registers that exchange data, SS | at most 60 ps (own target) | 59.7 ps | 44.0 ps | `make clock-report` |
| `clk` spread over every register, SS | | 68.4 ps | 52.3 ps | `make clock-report` (the bdd9ecd figure from the same report run again on its final layout) |
| port registers against the mean, SS | -30 to +15 ps (own); 45 ps (sign-off) | -26.1 to +26.6 ps, 169 of 1,581 over: missed; 29.9 ps worst (sign-off) | -23.2 to +14.6 ps, none over; 21.3 ps at SS, 21.4 ps at TT, 25.4 ps at FF (sign-off, 0 of 1,575 over) | `make clock-report`, sign-off `clocks` |
| memories ahead of the registers' mean, FF | at least 40 ps (own) | 41.2 ps | 41.0 ps | `make clock-report` |
| `ring_clk` skew | at most 10 ps (own) | 3.2 ps (SS), 2.2 ps (FF) | 3.0 ps (SS), 1.9 ps (FF) | `make clock-report` |
| clock slew at clock pins, TT | at most 60 ps | 46.4 ps | 45.6 ps, 0 of 23,819 pins over | sign-off `clocks` |
| hold cells on the routed block | at most 4,200 (own) | 3,871 (333 on memory inputs) | 3,744 (346 on memory inputs) | `make hold-report` |
| standard cells (taps, fill and decap left out) | | 118,820 | 118,841 | `make check-utilization` |
| cell area | | 19,079 um2 | 19,040 um2 | sign-off `goals` |
| power on the workload, TT | | 152.8 mW (clock network 16.0 mW) | 152.9 mW (clock network 16.0 mW, memories 113.0 mW from the typical Liberty, an estimate) | sign-off `power` |
| worst setup, SS | no negative slack | +32.5 ps (func), +687.9 ps (shift) | +13.2 ps (func, a read-link register pair), +688.7 ps (shift) | sign-off `slack` |
| worst hold | no negative slack | +17.9 ps SS, +10.7 ps TT, +3.8 ps FF | +9.6 ps SS, +7.6 ps TT, +1.9 ps FF (`lk5_req_data[64]` into its port register) | sign-off `slack` |
| functional margins, SS setup and FF hold | no negative slack | register to register +32.5 ps, inputs +95.4 ps, outputs +70.6 ps; hold +3.8 ps (registers and memories), +4.4 ps (inputs), +13.4 ps (scan inputs), +6.7 ps (shift paths) | register to register +13.2 ps, inputs +112.2 ps, outputs +72.6 ps; hold +4.4 ps (registers and memories), +1.9 ps (inputs), +16.7 ps (scan inputs), +4.6 ps (shift paths) | `make margin-report` in the same `make signoff` |
| static IR drop | at most 3% per rail (2.0% the block's share, 12.6 mV at 0.63 V) | VDD 11.1 mV (1.76% of 0.63 V), VSS 10.1 mV (1.60%) | VDD 11.6 mV (1.84% of 0.63 V), VSS 8.7 mV (1.39%) | sign-off `ir` |

Figures of the own reports are on the flow's extraction of the final layout,
the functional margins on the views' extraction, which is the sign-off's.
The port lift kept the moves of 22 gates, 9 of them onto buffers of their
own, and the ECO stage added 8 delay cells. The tree stage's setup repair left 8,632 SLVT
cells where bdd9ecd's left 3,510 (7.5% of the cells against 3.5%, limit
32%).

| other target | specification | 2064a88 | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| a ring read cut by a core reset | done with the value before the reset, or status 2 | `reset_core` passes on the RTL and on both netlists from four starts each | bench `reset_core`, sign-off `gatesim` |
| gate-level runs of the bench | pass | 22 of 22 (both netlists, four starts each) | sign-off `gatesim` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 (survivors 16 and 98, see below) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` |
| router DRC and global-route overflow | clean | 0 violations; 25 overflow markers in the router's 10% reserve at the first global route, each by one track | flow gates `route-drc`, `route-open`, `route-overflow`; sign-off `routing` |
| ports buffered | every port meets a buffer | 0 ports meet logic with no buffer | flow gate `port-buffers`, sign-off `electrical` |
| DRC, LVS | clean | clean (148,223 markers in rules that stock blocks break too are not judged, among them the via-width rules that the wide trunk nets add to) | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | EQUIVALENT (`make equivalence` in the CI run of 2064a88, same layout); sign-off `equiv` passed | `make equivalence`, sign-off `equiv` |
| SLVT share | at most 32% of cells | 7.5% | `make check-vt` |
| reserved M7 tracks | no block shape on them | no shape on a reserved track | `make check-tracks`, sign-off `placement` |
| four-state reset, scan shift | pass | pass; 32 of 32 chains shift | own checks |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, pin order and trial route (3,592 links, 0 DRC) pass, each failing its bad case; the timing models pass at TT and FF and fail at SS on two ports whose flat figure is not their worst path (see Open items) | `make handoff-checks` |

The RTL last changed at commit d146d75 (DR-56 in the review table).

## Release

Release 1.0 is commit 35ad691, signed off by its release run. No later
commit is released: `signoff/pending` holds the global-route reserve row,
the clock report's insertion row and the timing models' check at SS, so
`signoff run signoff/ptw.toml --release` was not run. The views of the
2064a88 layout are built by `make views` and checked by `make
handoff-checks` in its run, but are not handed over as a release.

`make views` writes, into `build/flow/views/`: `ptw.gds`, `ptw.lef`,
`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`, `ptw.v`, `ptw.spef` (the
sign-off's extraction, on which the timing views are timed), `ptw_func.sdc`
and `ptw_shift.sdc`, with the committed pin order
[handoff/ptw_pins.csv](handoff/ptw_pins.csv) and the integration notes
[doc/integration.rst](doc/integration.rst). `make signoff` builds them all.

## Open items

- **`clk` mean insertion** (`signoff/pending` under `clock-report`): 307.6 ps
  at SS against 300 ps on the flow's extraction (301.9 ps as the sign-off
  reads the mean). The routed balance slows the early branches toward the
  90th percentile of the gates' means, and the insertion followed that
  target at 0.939 of it on the layouts of 775de3c, bdd9ecd and 2064a88
  (322.6, 325.2 and 327.6 ps). With the gates moved to nearer taps the
  gates' means entering that balance came about 2 ps later, for a reason
  not found; the tap loads by count do not explain it. A lower target takes
  the memories' advance below its 40 ps row with it (38.9 ps at the 80th
  percentile, with 303.4 ps). An inverter-based trunk was not tried.
- **Global routing** (`signoff/pending` under `route-overflow`): 25 overflow
  markers, each one track into the 10% reserve of the layer adjustment, at
  the first global route: 5 at the west end of the walk cache and 5 at the
  bank 3/7 mouth in the central channel, 7 at the pin edges of bank 2's
  memories, 4 in the north strip over bank 2's east memory column, and 4
  more. Detailed routing closes with no violation. On bdd9ecd the north
  strip held 12 of 31: port registers stood far along the strip from their
  pins (DR-62), and long tap wires ran there (DR-61, mended). Keeping each
  port's registers in its eighth of the strip, and placing the pins again
  after placement, were tried and not kept.
- **Timing models at SS** (`signoff/pending` under `check-model`): `make
  check-model` fails at SS on `rd_rsp_valid` (model 275.5 ps against a
  flat 320.7 ps) and `mnt_rsp_ready` (222.5 against 261.0), tolerance
  30.2 ps. The check takes a port's flat figure from the sign-off's timing
  table, which gives each endpoint only its worst start point; on this
  layout the read-link gate enables' and the maintenance state register's
  worst start is another register, so those ports' worst paths drop out of
  the table. The flow's timer on the views' extraction and constraints reads
  the two ports at 266.9 and 213.9 ps, 8.6 ps under the model, as every
  other input group is at 5 to 9 ps. The check is not mended, and its
  failure stands.
- **Thin hold margins**: +1.9 ps at FF at sign-off on `lk5_req_data[64]`
  into its port register, +4.4 ps on registers and memories, +4.6 ps on
  shift paths; positive, with no room for a later change without a new run.
  The ECO stage mends register inputs under 4 ps on the sign-off's kind of
  extraction before its own edits and routing; this input read more than
  that there.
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
- The cluster top owner's acceptance of the views is theirs to give; the
  integration notes say what they check and against which run.

## Building and testing

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow gates' bad case, `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, open nets, supply, port buffers, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL and the gate-copy merge's failing case, and the own checks on the routed block with their failing cases (22 steps, 33 min on 2064a88 with 6 threads, beside a sign-off run) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `eco`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI). On 2064a88 with THREADS=8 and SIGNOFF_JOBS=3 the flow from an empty folder took 11 min, the sign-off 92 min (part of it beside a CI run) and the own checks 22 min |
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
