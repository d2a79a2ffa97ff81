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

![routed block](runs/layout.png)

The picture shows the routed block on M4 to M7 (the final stage on commit 2db1dcc): banks 0 to 3 in
the north row and 4 to 7 in the south row, each two mirrored macro columns
around its logic channel, the crossbars in the central channel and the walk
cache at its east end. The lookup pins are on the north edge, the read link on
the east and the maintenance link and ring on the west.

## Status

**Not signed off.** The block is routed, extracted and merged to GDS at full size,
and the whole sign-off run on it ends SIGNOFF FAIL with two failing checks:
`clocks` (two port registers 52.2 ps from the mean clock arrival, against
45 ps) and `gatesim` (the maint run on the final netlist). Every other check
passes, setup and hold in both modes at every corner, DRC, LVS and IR drop
included. Both misses now stand in `signoff/pending`.

The RTL is frozen at commit 3d9311e, the last commit that changed `rtl/`.
The outline is 347.976 x 248.400 um (86,437 um2, 1.4009:1); the
specification gives its derivation. The design is one flat level, so its
flat timing is its own.

The figures below come from the whole sign-off run on the layout that the
flow builds from commit 2db1dcc (`signoff run signoff/ptw.toml`, recorded in
[runs/signoff.csv](runs/signoff.csv), excerpt in
[runs/2026-12-23-signoff.rst](runs/2026-12-23-signoff.rst)) and from the
project's own checks on the same layout, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` |
| setup at SS 0.63 V 100 C, 900 ps, 5% OCV, 27 ps uncertainty | no negative slack | +11.0 ps (TT +122.9, FF +173.0); shift mode met | sign-off `slack` |
| gate-level runs of the bench | pass | the synthesized netlist passes every run; the final netlist fails the maint run | sign-off `gatesim` |
| hold at every corner, 8 ps uncertainty | no negative slack | +0.5 ps at SS, +5.8 at TT, +2.2 at FF, both modes | sign-off `slack` |
| ring clock 5.0 ns, crossings bounded to 0.9 ns | | met; crossings pass | sign-off `slack`, `crossings` |
| clock insertion and skew, `clk` (slow / fast) | | 403 to 528 ps, skew 125 ps / 249 to 318 ps, skew 69 ps | `make clock-report` with extracted parasitics |
| memories' clock edge before the registers' mean (slow) | | 98 ps (mean 346 against 444 ps) | `make clock-report` |
| port registers against the mean clock arrival | within 5% of the period (45 ps) of the mean | **52.2 ps** at 2 of 1,573 port registers at SS (sign-off); the lookup, read-link and maintenance registers alone at most 38.8 ps at SS and 23.5 ps at FF | sign-off `clocks`; `make clock-report` |
| `ring_clk` insertion and skew (slow) | | 131 ps, skew 4.8 ps | `make clock-report` |
| cells at first synthesis / after routing | about 85,000 | 95,421 / 122,935 (fill and taps aside) | sign-off `size`; `make check-vt` |
| SLVT share | at most 32% of cells | 7.1% | `make check-vt` |
| starting utilization | 62% of the area free of macros and halos | 58.7% (scan flops counted; 52.5% before the swap); 67.4% after routing | `make check-utilization` |
| outline | 1.4:1 | 347.976 x 248.400 um, 1.4009:1 | `make check-utilization` |
| reserved M7 tracks | no block shape on them | none on the routed database; none above M7 but supplies | `make check-tracks` |
| static IR drop | at most 3% per rail | VDD 1.64%, VSS 1.57% (memory power from Liberty, an estimate) | sign-off `ir` |
| power on the workload | recorded | 146.5 mW at the typical corner (memory power from Liberty, an estimate) | sign-off `power` |
| router DRC and global-route overflow | clean | 0 violations; 139 gcell edges one track over at global route | `make route`, `make repair` |
| DRC with the flow's deck | no class of error beyond a stock block's | passes; 159,199 markers in 13 rules that stock blocks also break are not judged | sign-off `drc` |
| LVS, equivalence, structure, electrical, placement, grid, routing | pass | pass | sign-off |
| scan shift through every chain | passes | 32 chains pass (31 of 763 `clk` registers, one of 166 `ring_clk` registers); the broken chain fails | `make scan-shift`, `make scan-shift-bad` |
| no control output unknown after reset (four-state) | passes | passes; the unreset copy fails | `make four-state`, `make four-state-bad` |
| mutants caught | 85% of all, 70% in control | 93% (28 of 30), 85% (17 of 20) in control | sign-off `mutants` |
| line and branch coverage | 90% | passes | sign-off `coverage` |

## Open items

Each miss stands in `signoff/pending` with its figure and reason.

- **Port-register skew.** Two port registers (bank 3's rewrite hold
  register, which sign-off reaches from the maintenance port) are clocked
  52.2 ps after the mean arrival at the slow corner, against 45 ps. The tree
  builder balances every register to its skew bound and has no notion of
  port registers; the fix is a post-tree balance of the port registers'
  clock gates.
- **Gate-level maint run.** On the final netlist the bench's
  host-arbitration model gives up after 24 readings of one slot in the maint
  run, from every start state, while the RTL and the synthesized netlist pass
  it. Not diagnosed yet: either the final netlist arbitrates differently or
  the model's cap is too low for that traffic.
- **Starting utilization** is 58.7% of the free area (scan flops counted)
  against 62%. The bank-row outline, at 67.4%, did not route (review item
  DR-30, run record of the outline), so the outline is 2.4% larger per side.
- **Global routing** leaves 139 gcell edges one track over, and the slack on
  global routes is -207 ps setup and -34 ps hold; the repair on extracted
  wires closes both before sign-off. The routing step's gates read these
  figures, so they stand in the pending list under own keys.
- **Surviving mutants**: the reset value of the ring handshake's
  acknowledge, which no port can show within the ring's response bound; the
  host-range fault code, which no install can reach; and three in control
  logic (the walk cache's fill block, a walk's final-level test on one slot,
  and one bank's clear operation).
- **Hand-off**: the views are built and described below, but the cluster
  top's owner has not yet checked them against this run.
- `WAYS` is 8, not the value nearest 85,000 cells (4), because the bank rows
  fix the outline's width at any `WAYS` (review item DR-29).

Seen and left alone: the ring node id is fixed at 8'h01, so one ring holds one
copy; FAULT codes 2 and 4 cannot be reached through the ports, since INSTALL
refuses such ranges; the flow's own final report reads hold 34 ps worse than
sign-off with the scan enable free, so the final step's hold gate is listed
under its own key rather than trusted.

## Building and testing

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through detailed routing with its gates, the floorplan check and its failing case, the early sign-off check on the placed and the routed database, the equivalence of the routed netlist with the RTL, and the own checks on the routed block with their failing cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes; `views` writes the hand-off views into `build/flow/views/` |
| `make signoff` | rebuilds every stage, then runs the whole sign-off with `--record` and every own check (outside CI; about 90 minutes) |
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
timed (`ptw.sdc`). The pin order by edge is in the specification
(Floorplan, Pins by edge).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and
  behaviour at the ports.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [runs/](runs/): run records and the table of runs.
