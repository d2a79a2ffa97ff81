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
commit 35ad691) shows the macros in blue-grey: banks 0 to 3 in the north row
and 4 to 7 in the south row, each two macro columns around its logic channel
(bank cells in teal), and the walk-cache macros in the central channel's east
half. Between the rows sit the request crossbar (blue), the bank-to-bank
crossbar (purple), the response crossbar (green), the walk and maintenance
unit (red) and the ring (yellow); the lookup port registers line the north
edge (orange). Dark grey cells are clock, repair and hold buffers; pins are
the white marks on the edges. The routed picture is in
[runs/layout.png](runs/layout.png).

## Status

**Signed off: SIGNOFF PASS** in the whole sign-off run on the layout that
commit 35ad691 builds (the release run: `make signoff` from a clean checkout,
record in [runs/2026-12-24-release-run.rst](runs/2026-12-24-release-run.rst),
figures in `runs/signoff.csv`). Every own check of that commit passed in the
same run. All figures below come from that run unless the row says
otherwise; the rows of `make clock-report`, `make hold-report` and `make
margin-report` come from runs of those reports at commit db58233 on the same
layout. Commits after 35ad691 leave the layout as it was: the clock and hold
reports now judge the specification's Clock targets and the 4,200 hold-cell
limit on the routed block and fail on that layout, the margin report was
added, and the designed clock trunk was committed off (commit 0910d0b; the
clock stage writes a byte-identical DEF with it off). `signoff/pending` lists
the missed own targets under `clock-report` and `hold-cells`; the sign-off
reads neither key. A `make signoff` run now ends with own checks failed on
those two reports.

The RTL last changed at commit bcbe4dd (DR-39 and DR-40 in the review table).

| target | specification | measured | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| setup at SS 0.63 V 100 C, 900 ps, 5% OCV, 27 ps uncertainty | no negative slack | +10.9 ps (func), +684.7 ps (shift) | sign-off `slack` |
| hold at every corner, 8 ps uncertainty | no negative slack | +20.4 ps at SS, +13.1 ps at TT, +3.5 ps at FF | sign-off `slack` |
| port registers against the mean clock arrival | within 45 ps | 38.1 ps at SS, 35.5 ps at TT, 33.3 ps at FF (`g_port[5]` response registers), 0 of 1,573 over | sign-off `clocks` |
| clock slew at register pins | at most 60 ps | 31.6 ps (TT) | sign-off `clocks` |
| clock skew, `clk` | at most 60 ps at SS between registers that exchange data (own target, specification's Clock targets) | 51.3 ps (own clock report, flow's extraction); the sign-off's 68.9 ps is the spread over every register | `make clock-report`, sign-off `clocks` |
| `clk` mean insertion | at most 300 ps at SS (own target) | 447.4 ps on the flow's extraction, 441.8 ps on the sign-off's: missed | `make clock-report` |
| memory clock advance, `ring_clk` skew | at least 40 ps at FF; at most 10 ps | 49.2 ps; 6.7 ps | `make clock-report` |
| gate-level runs of the bench | pass | 22 of 22 (both netlists, four starts each) | sign-off `gatesim` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 (survivors 16 and 98, see below) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| starting utilization | 62% | 62.3% (scan flops counted) | sign-off `goals`, `make check-utilization` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` |
| router DRC and global-route overflow | clean | 0 violations; 25 gcell edges into the router's 10% reserve (24 by one track, one by two), none short of a free track | flow gates, sign-off `routing` |
| DRC, LVS | clean | clean (the DRC deck ran on 175 of the die's 875 windows, as the sign-off draws them; 159,044 markers in 13 rules that stock blocks break too are not judged) | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail (2.0% the block's share) | VDD 0.84%, VSS 0.85% | sign-off `ir` |
| power | | 146.3 mW at TT on the workload (memory power 113.1 mW from the typical Liberty, an estimate) | sign-off `power` |
| SLVT share | at most 32% of cells | 6.2% | `make check-vt` |
| reserved M7 tracks | no block shape on them | none of 1,796 touched | `make check-tracks`, sign-off `placement` |
| hold cells after routing | at most 4,200 (own target) | 8,469: missed (9,526 on the layout of 2638c03) | `make hold-report` on the same layout |
| functional margins | no negative slack | register to register +11.5 ps, input ports +74.8 ps, output ports +61.3 ps at SS; hold +3.5 ps at FF (register to register) | `make margin-report` on the same layout |
| four-state reset, scan shift | pass | pass; 32 of 32 chains shift | own checks |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, pin order, trial route (3,592 links, 0 DRC) and timing models (every port group within tolerance at SS, TT and FF) pass | `make handoff-checks` |

## Release

Release 1.0 is commit 35ad691, signed off by the release run above. It hands
over, from `build/flow/views/` after `make views`: `ptw.gds`, `ptw.lef`,
`ptw_slow.lib`, `ptw_typical.lib`, `ptw_fast.lib`, `ptw.v`, `ptw.spef` (the
sign-off's extraction, on which the timing views are timed), `ptw_func.sdc`
and `ptw_shift.sdc`, with the committed pin order
[handoff/ptw_pins.csv](handoff/ptw_pins.csv) and the integration notes
[doc/integration.rst](doc/integration.rst). `make signoff` builds them all.
`signoff run signoff/ptw.toml --release` was not run: `signoff/pending` still
holds the flow's global-route row below, and under the release bars nothing
may be open.

## Open items

- **Global routing** leaves 25 gcell edges in the 10% reserve of the layer
  adjustment (none short of a free track), which the flow's gate counts; it
  stands in `signoff/pending` under `routing`. Detailed routing closes with
  no violation, and sign-off's routing check passes.
- **Clock targets** (`signoff/pending` under `clock-report`): the own clock
  report, which now judges the routed block, misses `clk` mean insertion
  (447.4 ps against 300 ps at SS) and the port window (the `g_port[5]`
  response gate at +35.7 ps against +15 ps; routing moved it 26 ps from the
  tree stage's estimate). A move on the routed database is not built.
- **Hold cells** (`signoff/pending` under `hold-cells`): 8,469 against the
  4,200 limit, 739 of them on memory inputs, whose cause is now shown: each
  memory's clock buffer stood beside the hung net's driver, up to 99 um
  from the memory (DR-47).
- **Designed clock trunk** (release 1.1 work, not released): built by
  `flow/clock_trunk.tcl` and committed off. With it on, the routed block
  took 3,262 hold cells and 328.8 ps of insertion, but skew 68.7 ps, port
  registers up to +34.9 ps and memories 35.4 ps ahead at FF missed their
  targets, and the own equivalence check ended inconclusive on its layout
  while the sign-off's `equiv`, `rtl` and `structure` passed on it (run record
  of the designed clock trunk). No release run of it was made, so release
  1.1 is not released and `signoff run signoff/ptw.toml --release` was not
  run.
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
| `make ci` | the test command: `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL, and the own checks on the routed block with their failing cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI). The release run of 35ad691 took 1 h 52 min with THREADS=8 and SIGNOFF_JOBS=3 (sign-off 87 min); a clean run of 5bb3618 elsewhere took 4 h 37 min (sign-off 3 h 37 min), thread count not recorded |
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
