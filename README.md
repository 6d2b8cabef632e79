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
(`make place` at a58c62b, run place_repair in `runs/`) and copied to
`doc/layout.png`.

**State: revision A is not signed off.** The RTL is complete at full size
and passes all testbench runs. The design is synthesized, floorplanned,
scan-stitched and placed at full size with no negative setup slack at the
slow corner (ideal clocks). The clock tree is being brought up on the
design; routing, GDS and the whole sign-off run have not run on it yet.
Revision B has not started.

## Targets and measured results

Each row names the commit and run that gave its figure. The runs are
recorded in `runs/` (table `runs/runs.csv`).

| Target (specification) | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8240 cycles | ab89895, sign-off bench check | met |
| LANES | 4 to 8 | 4 (160,032 cells against 204,434 at 8, first synthesis) | `runs/first_design_runs.rst` | chosen |
| Cells | about 105,000 (estimate) | 175,842 cells, 25,324 flops | ab89895, `make synth` | over the estimate, union-find 106,000 cells alone |
| Standard-cell area | outline under 7 mm2 needs under 2.29 mm2 routed | 2.70 mm2 synthesized, 3.27 mm2 placed | ab89895 with the flow of a58c62b, `make place` | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | trial die 8.79 mm2 at 58.6% | a58c62b, `make place` | missed (open) |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack; placement within 5% of the period | +0.474 ns worst, no negative slack at placement, ideal clocks | ab89895 with the flow of a58c62b, `runs/place_repair.rst` | met at placement |
| Routability | no overflow | 7% of the die short of tracks at placement, worst at the east bank channels | a58c62b, `runs/place_repair.rst` | open |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 3.60 ns, 1.26 ns on the be7769c placement | clock tree bring-up in progress | open |
| Hold, fast corner | no negative slack | not routed yet | | open |
| Static IR drop | 3% per rail | not run | | open |
| DRC, LVS | clean | not run on the design | | open |
| Testbench | every run passes, under 40 s together | 13 of 13 items pass, runs 89 s in all | ab89895, sign-off bench check | runs pass, time open |
| Four-state simulation | no control output unknown after reset | run `preset` passes in the four-state simulator (commit 729eedc); own script in progress | | open |
| Mutants | 85% of 30 caught, 70% of 20 control | 17 of 30 (56.7%), control passed (commit af4c595) | sign-off mutants check | open |
| Coverage | 90% lines and branches | not run (from RTL freeze on) | | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the reference model and its cases, the RTL of every unit at full size, the
testbench with its throughput measurement, constraints for the `func` and
`shift` modes, and the flow through placement with the floorplan and scan
check. Placed setup is met at the slow corner with ideal clocks. Every open
item stands in `signoff/pending` with its figure.

Open, in order of weight:

- The outline misses 7 mm2 at 60% utilization. The design has 25,324
  flops against about 18,700 in the size estimate; as scan flops of
  63.5 um2 they alone take 1.61 mm2 of the 2.29 mm2 that the outline allows
  for routed cells. The union-find takes 1.35 mm2 of cells against about
  0.5 mm2 estimated. Two attempts on its area, finds from registered tables
  with grouped clock gates (`runs/union_find_area.rst`) and a merge log of
  direct survivors (ef24c66), shortened its paths but left its area as it
  was.
- Routing: global routing of the placed design still finds 7% of the die
  short of tracks (`runs/place_repair.rst`).
- Clock tree on the design (insertion and skew above their limits so far),
  routing, GDS and the whole sign-off run.
- Bench time, mutants and coverage, as in the table.
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000, so sign-off's size check allows up to 315,000
  synthesized cells. The project counts against the specification's figure.
- Revision B.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: model checks, `signoff run` of lock, design and bench, synthesis, floorplan and placement at full size, the floorplan and scan check, and the early sign-off of the placed design |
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
