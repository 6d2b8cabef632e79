# void_engine

`void_engine` is the streaming 3D void-labeling and morphology engine of a
CT inspection ASIC, implemented in IHP SG13G2 at 125 MHz. It thresholds
eight 16-bit voxels per beat into a void mask, opens the mask with a 3x3x3
erosion and dilation, labels the opened mask into 26-connected voids slice
by slice with a slice-pair union-find, and sends one 384-bit feature record
(voxel count, exposed faces, first and second moments) for each void on a
64-bit AXI4-Stream when the void closes. The opened mask also leaves at 8
bits a beat. An APB register file on its own clock holds the thresholds,
the enable, the status and the interrupt. The block holds 24 SRAM macros
(twelve 512x64 single-port, twelve 256x32 two-port).

It is delivered in two revisions. Revision A is the full outline. Revision
B is an ECO on A's routed database that lowers the north edge by about 5%
of the height to give the memory controller a strip of the outline; its
logic, macros and pins are A's.

![Routed layout of revision A, LANES = 4, 8.06 mm2 die](doc/layout.png)

The picture is revision A's routed design with its fill cells at the RTL
freeze, drawn by `flow/picture.tcl` from the final database of run
freeze_a and resized to 900 pixels; the metal layers are left out so that
the cells show.

**Nothing is signed off, and release 2.0 has not been made. The last
release is 1.1, commit 560c1b0.** Since then the union-find sends the
identifiers it loses as merge pairs to a flat 64-pair queue in the
resolver, its tables have no valid bits, its current table has two find
ports, and at four lanes the labeler holds one label row and writes it one
row late (specification, sections 3.1 and 4 to 7, reviewed as recorded in
`doc/design_review.rst`). The synthesized design went from 2.70 to
2.18 mm2. The RTL is frozen again on an outline of 8.060 mm2 at 60%
utilization, against 10.48 mm2 at release 1.1 (`runs/rtl_freeze.rst`).
Revision A on that outline went through the whole sign-off at commit 1872298 (run signoff_freeze) with SIGNOFF OPEN: 28 checks pass, and only the outline goal is open, as listed in `tb/pending`. Revision B has not been rebuilt on that outline: two attempts of
its ECO did not route, because the strip's cells find no room under the
new edge (`runs/revision_b_strip.rst`). Its figures below are those of
release 1.1, on the former design.

Release 1.1 is rebuilt from its commit: a clean clone checked out at
560c1b0, then `make signoff`.

## Targets and measured results

Revision A's figures come from the whole sign-off of commit 1872298 on
the build of run freeze_a (run signoff_freeze, `runs/signoff.csv`), and the
project's checks from the same build, unless a row names another run.
Revision B's come from the release 1.1 run (`runs/release_1_1.rst`, runs
release_1_1 and release_1_1_b at d284f2d and 560c1b0), on the former
design and outline. Every run is in `runs/runs.csv`.

The table gives each target of the specification against both revisions.

| Target (specification) | Limit | Revision A | Revision B (release 1.1) | Run of A | State |
|---|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8223 cycles | 8241 cycles | signoff_freeze (1872298): bench check | met |
| Cells | about 105,000 (estimate) | 140,791 cells, 20,483 flops | 177,545 cells, 25,509 flops | signoff_freeze (1872298): size check | over the estimate, union-find 71,844 cells alone |
| Standard-cell area | under 2.297 mm2 routed for a 7 mm2 outline | 2.18 mm2 synthesized, 2.920 mm2 routed | 3.686 mm2 routed | signoff_freeze (1872298): figures; `runs/routed_area.rst` | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | 8.060 mm2 (3476.96 x 2318.24 um) at 60.0% | 9.955 mm2 at 54.5% | signoff_freeze (1872298): goals check; `runs/rtl_freeze.rst` | missed (open) |
| Moved or resized cells in B | at most 25% |  | 0 of 227,301; B not rebuilt on the frozen outline (`runs/revision_b_strip.rst`) | b_freeze_1, b_freeze_2 (`runs/revision_b_strip.rst`) | open |
| Pins of B | W, E, S at A's coordinates; N at A's x and order |  | met in release 1.1 | b_freeze_1 | open on the frozen outline |
| Equivalence | netlist equal to the RTL; B equal to A | routed netlist proved equal in two steps; sign-off's RTL check proves 20,091 of 20,481 register next states, the rest on random cycles | proved equal to A's routed netlist | `make equivalence` on freeze_a; signoff_freeze (1872298): equiv and rtl checks | met for A |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack | +0.184 ns | +0.041 ns | signoff_freeze (1872298): slack check | met |
| Hold, every corner, both modes | no negative slack | +0.032 ns worst (fast corner) | +0.041 ns | signoff_freeze (1872298): slack check | met |
| Slew, load, fanout | Liberty's limits | no pin over | no pin over | signoff_freeze (1872298): electrical check | met |
| Clock edge at registers | 150 ps at the typical corner | worst 135.6 ps | worst 141.9 ps | signoff_freeze (1872298): clocks check | met |
| Insertion delay, skew | 3.0 ns, 0.6 ns, macro pins included | 2.300 to 2.838 ns, skew 0.538 ns | 2.426 to 2.914 ns, skew 0.488 ns | `make check-clock-tree` on freeze_a's routed tree | met |
| Static IR drop | 3% per rail | 0.051% VDD, 0.173% VSS | 0.044% VDD, 0.046% VSS | signoff_freeze (1872298): ir check | met |
| DRC, LVS | clean | clean, LVS 11 of 11; kit's extra rules and density not run | clean in release 1.1 | signoff_freeze (1872298): drc and lvs checks | met, extra rules unchecked |
| Routing | no overflow, no router DRC, no open | 0 router violations, routing and antenna checks pass | 6 of 6 items | signoff_freeze (1872298): routing and antenna checks | met |
| Power, workload | reported | 108.9 mW | 128.4 mW | signoff_freeze (1872298): power check | reported |
| Testbench | every run passes | 10 of 10 runs; 11 of 11 with the survivors case at the landing commit | 13 of 13 | signoff_freeze (1872298); bench check at the landing commit | met |
| Mutants | 85% of 30, 70% of 20 control | 86.7% and 80.0%, 8 survivors | passed, 7 survivors | signoff_freeze (1872298): mutants check | met |
| Coverage | 90% lines and branches | 98.8% lines, 97.3% branches | passed | signoff_freeze (1872298): coverage check | met |
| Four-state simulation | no control output unknown after reset | 4 runs pass | 4 runs pass | `make four-state` at 1f32e14 | met |
| Scan chains | every chain shifts | 16 of 16 on the routed netlist | 16 of 16 | `make scan-flush SCAN_STAGE=6_final` on freeze_a | met |
| Floorplan and scan targets | utilization, halos, strip, pin sides, layers, chains | all pass, strip rows at 72.1% | all pass | `make check-floorplan` on freeze_a | met |
| Unit testbenches | every bench passes | 10 of 10 |  | `make unit` at the landing commit | met |
| Hand-off views | LEF pins equal the DEF, models agree with sign-off | not rebuilt | 332 pins equal, 27 port arcs agree | not run | open on the frozen outline |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table
with the review of the merge-queue change, the reference model and its
cases, the RTL of every unit at full size (frozen at c074c36), the locked
testbench with its throughput measurement and the project's added cases,
the unit testbenches, constraints for the `func` and `shift` modes, the
flow from synthesis to a routed GDS with metal fill and an ECO stage on
sign-off's own parasitics, the breakdown of the area that the flow adds
(`runs/routed_area.rst`), the floorplan whose rows fill the strip
(`runs/floorplan_60.rst`), revision A's layout on the frozen outline, and
the project's floorplan, clock-tree, four-state, scan-shift and
equivalence checks on it. CI runs the flow through detailed routing, the
ECO stage and fill and judges the routed design with sign-off's
constraint, macro, supply, routing, antenna and slack checks.

Open, in order of weight:

- Revision B is not rebuilt on the frozen outline. The new edge displaces
  14,084 cells (7.8%), and the north band under it is already at 76.9%
  density, so the incremental placement sends them into the centre and
  their rerouted nets leave 121,653 router violations (run b_freeze_1);
  freeing the band's cells as well made it worse (run b_freeze_2). The
  next attempt is in A's placement: the band and strip held at the mean
  density (`runs/revision_b_strip.rst`). B's views, its sign-off and
  `make check-revision-b` wait on it.
- The outline misses 7 mm2: A is 8.060 mm2 at 60%. The routed cells take
  2.920 mm2 where 7 mm2 at 60% allows 2.297 mm2. Three attempts on the
  area have been made, the third built as the merge queue; 20,483 scan
  flops with their clock tree take about 1.3 mm2 routed. The row stands in
  `tb/pending`.
- Release 2.0 (`make signoff` from a clean checkout, both revisions and
  their views) has not been run, and the hand-off views and integration
  notes still describe release 1.1.
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000. The project counts against the specification's
  figure.
- The kit's extra DRC rules and its density rules are left out of the
  sign-off runs (`[decks] extra_rules = false`), LVS treats the SRAMs as
  black boxes, and the metal fill is not in the extracted parasitics.
- Sign-off's RTL check leaves some compare points, in the accumulator's
  counters, to 20,000 random cycles, and the count differs from run to
  run: 397 of 83,725 in run release_1_1, 447 of 83,780 in a clean-checkout
  `make signoff` of f0cfe14 that has no record in runs/, and 390 of 68,648 in
  run signoff_freeze. The project's equivalence check proves the routed
  netlist equal to the RTL in full.
- The testbench's runs take about 40 s together, at the limit that keeps
  sign-off's gate-level and mutant runs short; the bench is locked.
- Mutants: sign-off caught 26 of 30 and 16 of 20 control mutants in run signoff_freeze, above both bars, with 8 survivors; the survivors case added since catches one of them. `runs/mutant_survivors.rst` names the test that
  catches each survivor, or why none at the ports can; the one that only a
  change of the locked bench could catch is listed in `tb/pending`.
- Weaknesses found along the way: at four lanes the labeler's second item
  for the current table is never needed by any window found, but is built
  as specified; the specification's cycle counts of the slice end and of a
  full queue are hand counts, not measured; the record path bench's
  slice-end bound depends on its random draws; the union loop reads
  -0.64 ns at synthesis with ideal clocks (it closes after layout).
- CI's time was last measured on 3bd7228 (74 minutes, run ci_e) against
  the 30 minutes it aims at, and not since the design shrank.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: model checks, `signoff run` of lock, design, bench, mutants and coverage beside the four-state runs, the unit testbenches, the merge channel watch, the bench at eight lanes and the slice interval runs, and beside them the flow at full size through detailed routing and the merged and filled GDS, the floorplan and scan check, the early sign-off of the placed design, sign-off's constraint, placement, macro, supply, routing, antenna and slack checks on the routed design, then the scan flush and the equivalence proof of the routed netlist side by side |
| `make signoff` | The release run: rebuilds revision A and revision B to GDS with their views, runs the whole sign-off on each, and every project check below on both; prints one line a check and fails if any fails |
| `make revision-b` | Revision B by ECO on A's final database, stage by stage in `build/void_engine_b/` (`eco/`), ending with a repair round on sign-off's own parasitics as in A's flow |
| `make check-revision-b` | Counts B's moved and resized standard cells against 25% of A's and holds B's west, east and south pins at A's coordinates and its north pins at A's x and order |
| `make views` | Hand-off views of A (add `FLOW_DIR=build/void_engine_b VIEWS_ODB=build/void_engine_b/7_final.odb` for B): filled GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC of each mode |
| `make check-views` | Reads the views back: LEF pins against the DEF, the timing models' port arcs against sign-off's timing of the same ports |
| `make four-state` | Four bench runs in the four-state simulator from unknown flops and macros; fails when a control output is unknown at a clock edge after reset |
| `make unit` | Every unit testbench in `tb/unit` in the simulator, at the design's lane count; fails unless each bench ends with its own pass line |
| `make merge-channel` | Four bench runs with merges under a watch of the union-find's side of the merge pair channel (room limit, pairs of one cycle, `merge_drain`) |
| `make bench-lanes8` | Four runs of the top-level bench with the design at LANES = 8 (throughput workload, the heads and splits cases, the bars case's second volume, and the directed, random and entries stream); fails on a failed assertion of the RTL as well |
| `make slice-interval` | Workload runs of the bars case at four lanes and the throughput case at eight; fails when a case's mean slice interval exceeds 32768/LANES + 256 cycles or the last mask slice leaves more than 3 slice periods after the last input beat |
| `make scan-flush` | Shifts a pattern through all 16 scan chains of a layout stage's netlist at 40 ns (`SCAN_STAGE`, `SCAN_ODB`) |
| `make equivalence` | Proves the synthesized netlist, or a layout stage's (`EQUIVALENCE_STAGE`), equal to the RTL |
| `make equivalence-b` | Proves revision B's routed netlist equal to revision A's |
| `make check-floorplan`, `check-clock-tree` | Floorplan and scan targets of the placed design; insertion delay and skew of a stage's clock tree (`CLOCK_CHECK_STAGE=6_final` for the routed one) |
| `make four-state-fault`, `scan-flush-fault`, `equivalence-fault`, `equivalence-b-fault`, `check-floorplan-fault`, `check-clock-tree-fault`, `check-revision-b-fault`, `check-views-fault` | Each check on a broken input, where it must fail |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | Flow stages of A; each saves its database in `build/void_engine/`; `final` also writes the merged GDS and the filled one |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The project needs the installed `signoff` command, which is its sign-off;
only its SIGNOFF PASS is signed off. The implementation tools, their
versions and the step each runs are listed in `tools/README.rst`. Python 3
with NumPy and pytest runs the model checks. `build/` may be a link to a
cache folder, and `make` rebuilds every result from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `void_engine` |
| `tb/` | Top-level testbench and unit benches |
| `model/` | Reference model, case generator and its checks |
| `tests/` | Cases (`tests/cases/`) and the project's own checks |
| `constraints/` | SDC by mode |
| `flow/` | Layout flow of revision A by stage |
| `eco/` | Revision B: the ECO stages on A's final database |
| `tools/` | Tool-specific include, synthesis script, hooks and notes |
| `signoff/` | Sign-off configurations of A and B and the locked limits; the open items are in `tb/pending` |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
