# Ratnapura-PTW

Ratnapura-PTW is the nested range-translation and page-walk unit of one
eight-core cluster of a server processor. Eight lookup ports from the cores'
L1 TLBs reach eight range banks through a request crossbar; a guest range hit
gives the guest physical page, which crosses a bank-to-bank crossbar to the
host-stage bank, and the host hit returns through a response crossbar 14
cycles after the request was accepted. A miss at either stage falls back to a
two-stage radix walk over a credit-based read link to the cluster L2. A
maintenance link installs and invalidates ranges, and configuration and
counters sit on a register ring. The block is one flat ASAP7 level at
1.11 GHz (900 ps), hardened once and placed twelve times on the chip.

![placed block](runs/layout.png)

The picture shows the placed block (commit 9b60a1f, from the landing checks run on
that commit): banks 0 to 3 in the north row and 4 to 7 in the south row, each
two mirrored macro columns around its logic channel, the crossbars in the
central channel and the walk cache at its east end, with the lookup pins on
the north edge, the read link on the east and the maintenance link and ring
on the west.

## Status

**Not signed off.** The specification, the protocol models, the RTL at full
size (`WAYS` = 8, 36 macros), the testbench, the constraints and the flow
through placement are in place. The clock tree, routing, GDS and the whole
sign-off run are open (see Open items). The figures below come from the
landing checks (`make ci`) run on a clean checkout of commit 9b60a1f unless a
row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| nested hits per 1,000 cycles, sustained workload | at least 4000 | 4000 | bench `workload` |
| nested-hit latency over all bank pairs | at most 15 cycles, equal for every pair | 14, spread 0, 64 pairs | bench `latency` |
| random bank spread (recorded only) | | 1929 per 1,000 cycles | bench `workload` |
| setup at SS 0.63 V 100 C, 900 ps, 5% OCV, 27 ps uncertainty | no negative slack | +33.4 ps at placement (ideal clocks); +1.7 ps after the clock tree in a flow run (runs/table.rst) | `make place` |
| hold at FF, 8 ps uncertainty | no negative slack | not measured (clock tree open) | |
| ring clock 5.0 ns, crossings bounded to 0.9 ns | | constrained and checked by the early sign-off run | `signoff --early` |
| cells at first synthesis | about 85,000 | 95,381 (23,779 registers) | runs/2026-12-22-first-synthesis.rst |
| SLVT share | at most 32% of cells | 11.6% of placed cells (taps and macros aside) | count on the placed DEF |
| starting utilization | 62% of the area free of macros and halos | 60.3% (die 339.714 x 242.460 um, 1.40:1) | `make floorplan` |
| reserved M7 tracks | no block shape on them | none on the placed database; all 1,769 blocked | `make check-floorplan` |
| static IR drop | at most 3% per rail | not measured (no routed database) | |
| DRC, LVS, antennas, routing | clean | not run (no routed database) | |
| equivalence of the placed netlist with the RTL | proved | equivalent (scan held off) | `make equivalence` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 80% (16 of 20) | `signoff --only mutants` at commit b5767b1 |
| line and branch coverage | 90% | passed | `signoff --only coverage` at commit b5767b1 |

## Open items

Misses stand in `signoff/pending`, each with its figure and reason, under
the project's own keys (no sign-off check has failed yet that a row would
cover, since the whole run has not been made).

- Routing does not close yet. The flow runs through the clock tree (WNS
  +1.7 ps, hold -1.1 ps), but detailed routing stops at 7,921 violations:
  after the tree the cells fill 81% of the free area, and M6 is the only
  east-west layer over the macro rows. A trial outline 2.4% larger per side
  reached about 130 violations. The run records in runs/ give each trial.
- GDS, hand-off views (LEF abstract, Liberty, netlist, SPEF, SDC) and the whole
  sign-off run: not done yet.
- Surviving mutants: the reset value of the ring handshake's acknowledge,
  which no port can show within the ring's response bound, and the host-range
  fault code, which no install can reach (the install refuses such ranges).
- A stricter host-arbitration scoreboard, which predicts every winner edge by
  edge, was written against an earlier wording of the arbitration rule and is
  not in the bench yet. Brought to the current rule (round robin over guest
  banks), it still disagrees with the design on lookups that carry a retry
  flag in three runs (workload, reset_ring, review). Whether the design or
  that model is wrong is not settled yet.
- A four-state simulation from an unknown start with both resets at their
  minimum length left lookups unanswered in one run; the four-state check of
  the control outputs after reset is not written yet.
- The starting utilization is 60.3%, not 62%: the bank rows fix the outline's
  width (review items DR-26 and DR-29).
- The RTL is not frozen yet.

The design is one flat level, so its flat timing is its own.

## Building and testing

Tools needed: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on the RTL and testbench (bench, mutants, coverage), the flow at full size through placement, the floorplan check and its failing case, the early sign-off check on the placed database, and the equivalence of the last netlist with the RTL |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, into `build/flow/`; a stage reruns only when its inputs' content changes |
| `make model` | the Murphi protocol models (outside CI; needs `rumur`) |
| `signoff run signoff/ptw.toml` | the whole sign-off |

`build/` may be a link to a cache folder; the flow and `signoff` write only
below it.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking,
  sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and
  behaviour at the ports.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [runs/](runs/): run records and the table of runs.
