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
(`make place`, run place_lanes4 in `runs/`) and copied to `doc/layout.png`.

**State: revision A is not signed off.** The RTL is complete at full size
and passes all 9 testbench runs; the design is synthesized, floorplanned,
scan-stitched and placed at full size. Clock tree and routing scripts exist
and have run on a provisional netlist only. Revision B has not started.

## Targets and measured results

Figures come from commit be7769c (a clean checkout running `make test`) unless a row says otherwise. The
runs are recorded in `runs/` (table `runs/runs.csv`).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8240 cycles | testbench `+test=workload`, sign-off bench check | met |
| LANES | 4 to 8 | 4 (160,032 cells against 204,434 at 8, first synthesis) | `runs/first_design_runs.rst` | chosen |
| Cells | about 105,000 (estimate) | 174,378 cells, 25,064 flops | `make synth` | over the estimate, union-find 106,388 cells alone |
| Standard-cell area | outline under 7 mm2 needs under 2.29 mm2 routed | 2.67 mm2 synthesized, 3.28 mm2 placed | `make synth`, `make place` | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | trial die 8.79 mm2 at 58.8% | `make place` | missed (open) |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack | WNS -8.21 ns at placement (accumulator forwarding add), -1.51 ns at d74240d before the merge queue; ideal clocks | `make place` | open |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 3.56 to 4.93 ns, 1.37 ns (9.37 mm2 trial, older RTL) | `runs/clock_tree_bringup.rst` | open |
| Hold, fast corner | no negative slack | not routed yet | | open |
| Static IR drop | 3% per rail | not run | | open |
| DRC, LVS | clean | not run on the design | | open |
| Testbench | every run passes | 9 of 9 runs, 84 s in all (commit 4a05110) | sign-off bench check | met |
| Four-state simulation | no control output unknown after reset | run `preset` passes in the four-state simulator (commit 729eedc); other runs not yet | own script not yet written | open |
| Mutants | 85% of 30 caught, 70% of 20 control | 17 of 30 (56.7%), control passed (commit af4c595) | sign-off mutants check, 18 min | open |
| Coverage | 90% lines and branches | not run (from RTL freeze on) | | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the reference model and its cases, the RTL of every unit at full size, the
testbench with its throughput measurement, constraints for the `func` and
`shift` modes, and the flow through placement with the floorplan and scan
check. Every open item stands in `signoff/pending` with its figure.

Open, in order of weight:

- The union-find takes 1.33 mm2 of cells against about 0.5 mm2 in the size
  estimate, so the outline misses 7 mm2 at 60% utilization. One attempt
  (finds from registered tables, grouped clock gates) brought its loop from
  -7.4 ns to -0.36 ns in synthesis but did not reduce its area
  (`runs/union_find_area.rst`).
- Setup at placement misses by 8.21 ns, against the aim of -0.4 ns. Since
  the resolver's merge queue (af4c595) the worst path is the accumulator's
  forwarding mux into its 32-bit saturating add (`u_accum.sums_write`);
  before it, at d74240d, the worst was -1.51 ns in the union-find's find and
  the labeler's row buffer. 14% of the die is short of routing tracks,
  worst in the north band's shared channel (`runs/place_lanes4.rst`).
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000, so sign-off's size check allows up to 315,000
  synthesized cells. The project counts against the specification's figure.
- Clock tree on the design, routing, and the whole sign-off run.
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
