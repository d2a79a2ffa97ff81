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
commit c44c106) shows the macros in blue-grey: banks 0 to 3 in the north row
and 4 to 7 in the south row, each two macro columns around its logic channel
(bank cells in teal), and the walk-cache macros in the central channel's east
half. Between the rows sit the request crossbar (blue), the bank-to-bank
crossbar (purple), the response crossbar (green), the walk and maintenance
unit (red) and the ring (yellow); the lookup port registers line the north
edge (orange). Dark grey cells are clock, repair and hold buffers; pins are
the white marks on the edges. The routed picture is in
[runs/layout.png](runs/layout.png).

## Status

**Not signed off.** No whole sign-off run has been made on the present
layout. The outline is now the one that 62% starting utilization gives,
344.736 x 246.240 um (84,888 um2, 1.4000:1), and it routes with no router
violation. The figures below come from three sign-off runs with `--only`
on the layouts that commits afa653a (first clock plan) and 4c65a28 build
(commit c44c106 builds the same layout as 4c65a28, byte for byte up to the
tree), and from the flow's own gates. A whole run on commit c44c106 was
started but did not finish in this session.

The RTL is frozen at commit 3d9311e, the last commit that changed `rtl/`.

| target | specification | measured | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` (RTL) |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` (RTL) |
| setup at SS 0.63 V 100 C, 900 ps, 5% OCV, 27 ps uncertainty | no negative slack | +25.6 ps in sign-off's slack check, both modes | sign-off `slack` on 4c65a28's layout |
| hold at every corner, 8 ps uncertainty | no negative slack | +3.7 ps | sign-off `slack` on 4c65a28's layout |
| port registers against the mean clock arrival | within 45 ps | passes | sign-off `clocks` on 4c65a28's layout |
| clock slew at register pins | at most 60 ps | **102.4 ps at 14 of 23,819 pins** (TT) | sign-off `clocks` on 4c65a28's layout |
| gate-level runs of the bench | pass | failed maint on 2db1dcc's final netlist (a bench fault, fixed); sign-off gatesim not run since | sign-off `gatesim` (earlier run) |
| mutants caught | 85% of all, 70% in control | 28 of 30, 18 of 20 in control | sign-off `--only bench,mutants,coverage` with the fixed testbench |
| starting utilization | 62% | 62.0% (scan flops counted) | `make check-utilization` |
| outline | 1.4:1, die at most 84,950 um2 | 344.736 x 246.240 um, 84,888 um2, 1.4000:1 | sign-off `goals` figures on afa653a's layout |
| router DRC and global-route overflow | clean | 0 violations; 63 gcell edges one or two tracks into the router's reserve, none short of a free track | `make route` on c44c106 |
| DRC, LVS, IR, power, routing, placement, grid, equivalence, crossings, structure, constraints | pass | pass; IR drop VDD 0.92%, VSS 0.96%; power 146.8 mW (TT, memory power from Liberty, an estimate) | sign-off `--only` on afa653a's layout |
| SLVT share | at most 32% of cells | 7.3% | `make check-vt` on c44c106 |
| reserved M7 tracks | no block shape on them | none | `make check-tracks` on c44c106 |
| hold cells after routing | | 7,445 (from 9,258 on the larger outline) | `make hold-report` on 4c65a28's layout |
| hand-off views | LEF with reserved tracks, timing models, pin order | LEF, pin order and trial route checks pass on c44c106; the timing-model check needs the whole sign-off run's flat figures | `make handoff-checks` |

## Open items

Each miss stands in `signoff/pending` with its figure and reason.

- **Whole sign-off run** on the present layout, and the release: not done.
- **Clock slew** at 14 lookup valid and ready registers, which the step that
  moves port registers on no gate hung on far clock nets (102.4 ps against
  60 ps at TT). The fix is a distance limit in that step.
- **Gate-level maint run** on the final netlist: the cause was the bench
  (its traffic depended on the simulator's process order, and its
  host-arbitration model kept too many readings). The testbench is fixed and
  passes every run on the RTL and both netlists of 2db1dcc off sign-off's
  command lines; sign-off's gatesim has not run since.
- **Surviving mutants**: one bank's clear operation and a walk-cache pair
  fault are now caught (reset_core, ring). The ring acknowledge's reset
  value, the host-range fault code and the walk cache's fill block cannot
  be reached from the ports, and a walk's final-level mutant is equivalent;
  review rows for them are still to be written.
- **Global routing** leaves 63 gcell edges in the 10% reserve of the layer
  adjustment (none short of a free track); detailed routing closes.
- **Clock insertion**: about 400 ps at SS from the tree builder; a trunk of
  our own, which would remove most remaining hold cells, is not built
  (specification, Clock plan).
- **Hand-off**: the cluster top's owner has not checked the views; the
  integration notes' figures come from the layout of 2db1dcc and await the
  release run.

## Building and testing

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through the final database with its gates (overflow, router DRC, setup and hold per mode), the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL, and the own checks on the routed block with their failing cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage (about 12 minutes on 8 threads), then runs the whole sign-off with `--record` and every own check, the hand-off checks included (outside CI; about two hours) |
| `make own-checks` | the own checks alone, on the last layout |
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
