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
B is an ECO on A's routed database that lowers the north edge by 132.30 um
(5% of the height) to give the memory controller a strip of the outline;
its logic, macros and pins are A's.

![Routed layout of revision A, LANES = 4, 10.48 mm2 die](doc/layout.png)

The picture is revision A's routed design with its fill cells, drawn by
`flow/picture.tcl` from the final database of the release 1.1 run and
resized to 900 pixels; the metal layers are left out so that the cells
show.

**Release 1.1 is commit 560c1b0. Neither revision is signed off, because
the outline misses 7 mm2 in both.** Revision A went through the whole
sign-off in the release run with SIGNOFF OPEN: 28 checks pass, and only
the outline goal is open, as listed in `tb/pending` after three
attempts on the area. Revision B, built by ECO on A's routed database,
moves no cell, keeps every pin, is proved equal to A, and went
through its whole sign-off with SIGNOFF OPEN: 29 checks pass, and only its
outline goal is open. Every project check passes on both revisions
(`runs/release_1_1.rst`).

## Targets and measured results

The figures come from the release 1.1 run (`make signoff` from a clean
clone, record `runs/release_1_1.rst`, runs release_1_1 for A and
release_1_1_b for B), unless a row names another run. Both revisions
were built and A was signed off at commit d284f2d; B's sign-off and the
project checks ran in the same clone moved to 560c1b0, which changes only
`signoff/pending`, `.ci/run` and `runs/`. Since the release, revision B ends with a repair
round on sign-off's own parasitics (commit bcea7c1), which changes no cell
of the release's database and leaves B's final DEF byte-equal to it (run
b_signoff_eco). Sign-off's own figures are in `runs/signoff.csv`, and every
run is in `runs/runs.csv`.

The table gives each target of the specification against both revisions.

| Target (specification) | Limit | Revision A | Revision B | Run | State |
|---|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8241 cycles | same RTL | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off bench check, `+test=workload +case=throughput` | met |
| Cells | about 105,000 (estimate) | 177,545 cells, 25,509 flops | A's netlist | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off size check | over the estimate, union-find 109,093 cells alone |
| Standard-cell area | under 2.297 mm2 routed for a 7 mm2 outline | 2.70 mm2 synthesized, 3.686 mm2 routed | 3.686 mm2 | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off figures, final density report | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | 10.48 mm2 (3964.64 x 2643.32 um) at 50.8% | 9.955 mm2 (3964.64 x 2511.02 um) at 54.5% | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off goals check; the 60% outline did not route (`runs/route_closure.rst`) | missed (open) |
| Moved or resized cells in B | at most 25% | | 0 of 227,301 (0.00%), no cell added | `make check-revision-b`; sign-off goal moved_share | release_1_1 (d284f2d), release_1_1_b (560c1b0): met |
| Pins of B | W, E, S at A's coordinates; N at A's x and order | | 265 W/E/S pins equal, 67 N pins at their x and order | `make check-revision-b`; sign-off frozen check | release_1_1 (d284f2d), release_1_1_b (560c1b0): met |
| Equivalence | netlist equal to the RTL; B equal to A | routed netlist proved equal in two steps | proved equal to A's routed netlist | release_1_1 (d284f2d), release_1_1_b (560c1b0): `make equivalence`, `make equivalence-b`; sign-off equiv check | met |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack | +0.041 ns | +0.041 ns | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off slack check | met |
| Hold, every corner, both modes | no negative slack | +0.041 ns worst | +0.041 ns worst | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off slack check | met |
| Slew, load, fanout | Liberty's limits | no pin over | no pin over | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off electrical check | met |
| Clock edge at registers | 150 ps at the typical corner | worst 141.9 ps | worst 141.9 ps | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off clocks check | met |
| Insertion delay, skew | 3.0 ns, 0.6 ns, macro pins included | 2.426 to 2.906 ns, skew 0.480 ns | 2.426 to 2.914 ns, skew 0.488 ns | release_1_1 (d284f2d), release_1_1_b (560c1b0): `make check-clock-tree` on the routed trees | met |
| Static IR drop | 3% per rail | 0.044% VDD, 0.046% VSS | 0.044% VDD, 0.046% VSS | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off ir check | met |
| DRC, LVS | clean | clean, LVS 11 of 11; kit's extra rules and density not run | clean, LVS 11 of 11; kit's extra rules and density not run | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off drc and lvs checks | met, extra rules unchecked |
| Routing | no overflow, no router DRC, no open | 6 of 6 items | 6 of 6 items | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off routing and antenna checks | met |
| Power, workload | reported | 128.4 mW | 128.4 mW | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off power check | reported |
| Testbench | every run passes | 13 of 13 | same RTL | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off bench check | met |
| Mutants | 85% of 30, 70% of 20 control | passed, 7 survivors listed by the check | same RTL | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off mutants check | met |
| Coverage | 90% lines and branches | passed | same RTL | release_1_1 (d284f2d), release_1_1_b (560c1b0): sign-off coverage check | met |
| Four-state simulation | no control output unknown after reset | 4 runs pass | same RTL | release_1_1 (d284f2d), release_1_1_b (560c1b0): `make four-state` | met |
| Scan chains | every chain shifts | 16 of 16 | 16 of 16 | release_1_1 (d284f2d), release_1_1_b (560c1b0): `make scan-flush` | met |
| Floorplan and scan targets | utilization, halos, strip, pin sides, layers, chains | all pass | | `make check-floorplan` | release_1_1 (d284f2d), release_1_1_b (560c1b0): met |
| Hand-off views | LEF pins equal the DEF, models agree with sign-off | 332 pins equal, 27 port arcs agree at three corners | 332 pins equal, 27 port arcs agree at three corners | release_1_1 (d284f2d), release_1_1_b (560c1b0): `make views`, `make check-views` | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the reference model and its cases, the RTL of every unit at full size
(frozen), the testbench with its throughput measurement, constraints for
the `func` and `shift` modes, the flow from synthesis to a routed GDS with
metal fill and an ECO stage on sign-off's own parasitics, revision A's
whole sign-off with only the outline open, revision B by ECO on A's final
database with its moved-cell and pin check, the hand-off views of both revisions with their read-back
(`make views`, `make check-views`), the integration notes
(`doc/integration.rst`), and the project's floorplan, clock-tree,
four-state, scan-shift and equivalence checks. CI runs the flow through
detailed routing, the ECO stage and fill and judges the routed design with sign-off's
constraint, macro, supply, routing, antenna and slack checks.

Open, in order of weight:

- The outline misses 7 mm2 in both revisions: A is 10.48 mm2 and B
  9.955 mm2. The routed cells take 3.69 mm2 where 7 mm2 at 60% allows
  2.297 mm2. Three attempts on the area have been made
  (`runs/union_find_area.rst`, `runs/union_find_structure.rst`); the
  third, on the union-find's structure, was estimated at 2.96 mm2 routed
  and set aside before its RTL, because 20,655 scan flops with their
  clock tree take about 1.6 mm2 routed whatever the logic. The
  specification's area budget is derived in its section 1.3.
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000, so sign-off's size check allows up to 315,000
  synthesized cells. The project counts against the specification's figure.
- The kit's extra DRC rules and its density rules are left out of the
  sign-off runs (`[decks] extra_rules = false`); on this die the extra
  rules run for hours on one core each. The metal fill is not in the
  extracted parasitics.
- Sign-off's RTL check leaves some compare points, in the accumulator's
  counters, to 20,000 random cycles, and the count differs from run to
  run: 397 of 83,725 in run release_1_1 (d284f2d), and 447 of 83,780 in a
  clean-checkout `make signoff` of f0cfe14 that has no record in runs/.
  The project's equivalence check proves the routed netlist equal to the
  RTL in full.
- Sign-off notes that the testbench's runs take 44 s, against the 40 s
  that keeps its gate-level and mutant runs short. The bench is locked,
  and its runs are not shortened.
- Revision B moved no cell, since A's strip held none, so B's utilization
  is 54.5% and not the 66% that the requirements expect from the 60%
  outline; the router shifted segments of a few hundred nets beside the 70
  rerouted ones (`runs/revision_b_eco.rst`).
- Weaknesses found along the way: the labeler's unit bench does not
  exercise an item held behind a replay and corrected by the union's match
  bits; four mutants survive that no case was found to show at a port, and
  three control mutants (sign-off's mutants check lists them); the joins
  case relies on every record being free when its last volume starts.
- CI's time: a clean-clone run of 3bd7228 on the otherwise idle machine
  passed in 74 minutes (run ci_e), against the 30 minutes it aims at. The
  flow to the routed database takes about 16 minutes, the two extractions
  of the ECO stage 24, and sign-off's flow checks about 30, of which the
  routing check reports last at 1,752 s. CI's run of d284f2d on the CI machine stopped when its disk
  filled at the routed database write (`runs/ci_disk.rst`); `.ci/run` now
  stops at once with less than 20 GB free.


## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: model checks, `signoff run` of lock, design, bench, mutants and coverage beside the four-state runs, the unit testbenches and the merge channel watch, and beside them the flow at full size through detailed routing and the merged and filled GDS, the floorplan and scan check, the early sign-off of the placed design, sign-off's constraint, placement, macro, supply, routing, antenna and slack checks on the routed design, then the scan flush and the equivalence proof of the routed netlist side by side |
| `make signoff` | The release run: rebuilds revision A and revision B to GDS with their views, runs the whole sign-off on each, and every project check below on both; prints one line a check and fails if any fails |
| `make revision-b` | Revision B by ECO on A's final database, stage by stage in `build/void_engine_b/` (`eco/`), ending with a repair round on sign-off's own parasitics as in A's flow |
| `make check-revision-b` | Counts B's moved and resized standard cells against 25% of A's and holds B's west, east and south pins at A's coordinates and its north pins at A's x and order |
| `make views` | Hand-off views of A (add `FLOW_DIR=build/void_engine_b VIEWS_ODB=build/void_engine_b/7_final.odb` for B): filled GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC of each mode |
| `make check-views` | Reads the views back: LEF pins against the DEF, the timing models' port arcs against sign-off's timing of the same ports |
| `make four-state` | Four bench runs in the four-state simulator from unknown flops and macros; fails when a control output is unknown at a clock edge after reset |
| `make unit` | Every unit testbench in `tb/unit` in the simulator, at the design's lane count; fails unless each bench ends with its own pass line |
| `make merge-channel` | Four bench runs with merges under a watch of the union-find's side of the merge pair channel (room limit, pairs of one cycle, `merge_drain`) |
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
