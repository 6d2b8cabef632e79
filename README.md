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

![Placed layout, LANES = 4, trial die](doc/layout.png)

The picture is the placed design of the trial die, drawn by `flow/picture.tcl`
(`make place` at 560491b, run place_integrated in `runs/`) and copied to
`doc/layout.png`.

**State: revision A is not signed off.** The RTL is complete at full size
and passes all testbench runs. The design is synthesized, floorplanned,
scan-stitched and placed at full size with no negative setup slack at the
slow corner (ideal clocks), and the clock tree meets its insertion and
skew limits with setup and hold met after it. The design does not yet route:
the router's check finds it too crowded for detailed routing. GDS and the
whole sign-off run have not run on the design. Revision B has not started.

## Targets and measured results

Figures come from commit 560491b in a clean checkout running `make test`
(the CI sequence) unless a row names another run. The runs are recorded in
`runs/` (table `runs/runs.csv`).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8241 cycles | sign-off bench check, `+test=workload +case=throughput` | met |
| LANES | 4 to 8 | 4 (160,032 cells against 204,434 at 8, first synthesis) | `runs/first_design_runs.rst` | chosen |
| Cells | about 105,000 (estimate) | 177,545 cells, 25,509 flops | `make synth` | over the estimate, union-find 109,093 cells alone |
| Standard-cell area | outline under 7 mm2 needs under 2.29 mm2 routed | 2.70 mm2 synthesized, 3.29 mm2 placed | `make synth`, `make place` | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | trial die 8.79 mm2 at 59.0% | `make place` | missed (open) |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack; placement within 5% of the period | +0.502 ns worst, no negative slack at placement, ideal clocks; +0.254 ns after the clock tree (1f952be) | `make place`; `make cts`, `runs/clock_tree_structure.rst` | met at placement and after the tree, not yet routed |
| Routability | no overflow, no router DRC | 8% of the die short of tracks at placement, 18% after the clock tree; the router's check leaves 339,436 violations in a first detailed routing after the tree, 42,325 on the bare placement at the best layer setting | `runs/global_route_design.rst`, `runs/route_layers_probe.rst` | open |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.29 to 2.84 ns over all 25,373 sinks with the 36 macro clock pins, skew 0.55 ns, placement parasitics (1f952be) | `make cts`, `make check-clock-tree` | met before routing |
| Hold, slow and fast corner | no negative slack | +0.145 ns and +0.086 ns after the clock tree, placement parasitics (1f952be) | `make cts` | met before routing |
| Static IR drop | 3% per rail | not run | | open |
| DRC, LVS | clean | not run on the design | | open |
| Testbench | every run passes, under 40 s together | 13 of 13 items pass; the nine runs take 42 s in all | sign-off bench check | runs pass, time open |
| Four-state simulation | no control output unknown after reset | 4 runs, no unknown control value | `make four-state` | met |
| Scan chains | every chain shifts | 16 of 16 chains flush on the placed netlist | `make scan-flush` | met on the placement |
| Equivalence | netlist equal to the RTL | synthesized and placed netlists proved equal; after the clock tree, no answer within 2400 s | `make eqcheck` | open after the tree |
| Mutants | 85% of 30 caught, 70% of 20 control | 22 of 30 (73.3%), control 17 of 20 | sign-off mutants check | open |
| Coverage | 90% lines and branches | 98.4% lines, 97.0% branches (ab394c4) | sign-off coverage check | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the reference model and its cases, the RTL of every unit at full size, the
testbench with its throughput measurement, constraints for the `func` and
`shift` modes, the flow through placement and the clock tree with the
floorplan, scan and clock checks, and the project's four-state, scan shift
and equivalence checks. Setup is met at the slow corner after placement
and after the clock tree. Every open item stands in
`signoff/pending` with its figure.

Open, in order of weight:

- Routing. The placed design is too crowded for detailed routing along the
  bottom edges of the east label banks, at the mouths of their channels
  and in the north band's channel; the clock tree's gate copies (one per
  eight registers, about 5,800) raise the global-route overflow from 8% to
  18% of the die (`runs/global_route_design.rst`,
  `runs/route_layers_probe.rst`). Detailed routing, GDS, the hand-off views
  and the whole sign-off run wait for it.
- The outline misses 7 mm2 at 60% utilization. The design has 25,509
  flops against about 18,700 in the size estimate; as scan flops of
  63.5 um2 they alone take 1.62 mm2 of the 2.29 mm2 that the outline allows
  for routed cells. The union-find takes 1.35 mm2 of cells against about
  0.5 mm2 estimated. Two attempts on its area, finds from registered tables
  with grouped clock gates (`runs/union_find_area.rst`) and a merge log of
  direct survivors (ef24c66), shortened its paths but left its area as it
  was.
- Mutants (22 of 30) and bench time (42 s against 40 s).
- Equivalence after the clock tree: eqcheck gave no answer within its
  budget on a clock-tree netlist with cloned clock gates.
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000, so sign-off's size check allows up to 315,000
  synthesized cells. The project counts against the specification's figure.
- Weaknesses found along the way: the labeler's unit bench does not
  exercise an item held behind a replay and corrected by the union's match
  bits (a mutant there passed the whole-design bench too); the vclk clock
  margins (0.16 ns of insertion, 0.05 ns of skew) rest on placement
  parasitics; the fast-corner hold margin after the tree is 0.086 ns.
- Revision B.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: model checks, `signoff run` of lock, design, bench, mutants and coverage, synthesis, floorplan and placement at full size, the floorplan and scan check, the early sign-off of the placed design, and the project's own checks below on the placed netlist |
| `make four-state` | Four bench runs in the four-state simulator from unknown flops and macros; fails when a control output is unknown at a clock edge after reset |
| `make scan-flush` | Shifts a pattern through all 16 scan chains of a layout stage's netlist at 40 ns (`SCAN_STAGE`, default the latest stage) |
| `make eqcheck` | Proves the synthesized netlist, or a layout stage's (`EQCHECK_STAGE`), equal to the RTL |
| `make four-state-fault`, `scan-flush-fault`, `eqcheck-fault` | Each check on a broken input, where it must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | Flow stages; each saves its database in `build/void_engine/` |
| `make signoff` | The whole sign-off run on the final layout |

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
| `flow/` | Layout flow by stage |
| `tools/` | Tool-specific include, synthesis script and notes |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
