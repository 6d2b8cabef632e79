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

![Routed layout, LANES = 4, 10.48 mm2 die](doc/layout.png)

The picture is the routed design with its fill cells, drawn by
`flow/picture.tcl` from the final database of run route_stacks (commit
53018d5, the flow of this commit) and copied to `doc/layout.png`; the metal
layers are left out so that the cells show.

**State: revision A is routed and filled at full size and not signed off.**
The RTL is frozen (`runs/rtl_freeze.rst`). The whole sign-off ran in one
call on the routed, filled GDS of 53018d5 (run signoff_b,
`runs/signoff_closure.rst`): 26 checks pass, among them DRC, LVS, static
drop, equivalence, gate-level simulation and coverage, and three fail by
small margins: setup -0.290 ns on 35 dilation endpoints, one slew and
three load pins a few percent over at the slow corner, and three register
clock pins at 156 ps against 150 ps. These, the routed clock tree's
insertion and skew, and the outline above 7 mm2 stand in `signoff/pending`
and below. Revision B has not started.

## Targets and measured results

Layout figures come from the routed database of run route_stacks (commit
53018d5, the flow of this commit; a clean `make final` gave the same DEF
and netlist) and sign-off figures from the whole `signoff run` on it (run
signoff_b, `runs/signoff_closure.rst`, figures in `runs/signoff.csv`, which
`signoff run --record` writes), unless a row names another run. The runs are recorded in `runs/` (table `runs/runs.csv`).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8241 cycles | sign-off bench check, `+test=workload +case=throughput` | met |
| LANES | 4 to 8 | 4 (160,032 cells against 204,434 at 8, first synthesis) | `runs/first_design_runs.rst` | chosen |
| Cells | about 105,000 (estimate) | 177,545 cells, 25,509 flops | `make synth` | over the estimate, union-find 109,093 cells alone |
| Standard-cell area | outline under 7 mm2 needs under 2.30 mm2 routed | 2.70 mm2 synthesized, 3.66 mm2 routed at freeze, 3.67 mm2 now | `make final`, `runs/rtl_freeze.rst` | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | 10.48 mm2 die (3964.6 x 2643.3 um) at 50.5%; the 60% outline, 9.30 mm2, does not route | `runs/rtl_freeze.rst`, `runs/route_closure.rst` | missed (open) |
| Routing | no overflow, no router DRC, no open | routable by the router's check; 0 router violations, 0 opens, 0 antenna violations | `make final`; sign-off routing and antenna checks | met |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack | -0.290 ns on 35 dilation endpoints whose nets run round a west macro (-0.047 ns in the flow's extraction) | sign-off slack check | missed (open) |
| Hold, every corner | no negative slack | +0.006 ns worst, both modes, three corners | sign-off slack check | met |
| Slew, load, ports | Liberty's limits, a buffer at each port | 1 slew pin at 2.576 ns against 2.507 ns, 3 load pins at up to 303.5 fF against 300 fF, slow corner; every port buffered | sign-off electrical check | missed (open) |
| Clock edge at registers | 150 ps at the typical corner | 3 of 25,509 pins at 156.0 ps | sign-off clocks check | missed (open) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.550 to 3.263 ns over all 25,373 sinks, skew 0.712 ns on the routed, extracted tree (2.29 to 2.84 ns, 0.55 ns before routing) | `make check-clock-tree CLOCK_CHECK_STAGE=6_final` | missed after routing (open) |
| Static IR drop | 3% per rail | 0.05% on VDD, 0.06% on VSS at 126.08 mW (25.5% before the rail stacks, run signoff_a2) | sign-off power and ir checks | met |
| DRC, LVS | clean | DRC clean on the filled GDS (kit's main deck), LVS 11 of 11; SRAMs as black boxes; the kit's extra rules not run | sign-off drc and lvs checks | met (extra rules open) |
| Metal density | kit's density rules | Metal1 to Metal5 44 to 51%, Activ 38%, GatPoly 24%; only TM2.c, the top level's TopMetal2, fails | kit's density run on `6_final_filled.gds`, `runs/signoff_closure.rst` | met for the block's layers |
| Testbench | every run passes | 13 of 13 items pass, the runs take 37 to 45 s together | sign-off bench check | met |
| Four-state simulation | no control output unknown after reset | 4 runs, no unknown control value | `make four-state` | met |
| Scan chains | every chain shifts | 16 of 16 chains flush on the routed netlist (1,689 or 1,690 vclk flops a chain, 172 on pclk) | `make scan-flush SCAN_STAGE=6_final` | met |
| Equivalence | netlist equal to the RTL | routed netlist proved equal in two steps, about two minutes (`runs/equivalence_routed.rst`); sign-off's equiv and rtl checks pass | `make equivalence EQUIVALENCE_STAGE=6_final` | met |
| Mutants | 85% of 30 caught, 70% of 20 control | 26 of 30 (86.7%), control 17 of 20 (85%) at 09e245d | sign-off mutants check | met |
| Coverage | 90% lines and branches | 98.4% lines, 97.0% branches (ab394c4) | sign-off coverage check | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the reference model and its cases, the RTL of every unit at full size
(frozen), the testbench with its throughput measurement, constraints for
the `func` and `shift` modes, the flow from synthesis to a routed GDS with
metal fill and its hand-off views (`make views`), the floorplan, scan and
clock checks, and the project's four-state, scan shift and equivalence
checks on the routed netlist. The whole sign-off has run on the routed,
filled GDS; 26 of its checks pass. CI runs the flow through detailed
routing and fill and judges the routed design with sign-off's constraint,
macro, supply, routing, antenna and slack checks. Every open item stands
in `signoff/pending` with its figure.

Open, in order of weight:

- Setup: -0.290 ns at the slow corner on 35 endpoints, the dilation's
  paths from flush_y_active into row_lanes, whose logic is split between
  two channels of the west column with a macro between them. The flow's
  extraction reads -0.047 ns; sign-off's slow corner takes 12% more
  capacitance. The placement has not been changed.
- Limits a few percent over at sign-off: one slew pin and three load pins
  at the slow corner, three register clock pins at 156 ps behind a
  clock-gate copy on a long wire. Margins before routing and more gate
  buffers met them all (run route_limits) but cost about 0.35 ns of setup,
  so they were not taken.
- The routed clock tree: 2.550 to 3.263 ns, skew 0.712 ns, against 3.0 ns
  and 0.6 ns.
- The outline misses 7 mm2. The design routes on 10.48 mm2 and not on
  the 9.30 mm2 that 60% of its routed cell area gives, nor on 8.8 or
  9.6 mm2 trials: the label banks' channel mouths and the north band's gaps
  run out of tracks (`runs/route_closure.rst`). The design has 25,509
  flops against about 18,700 in the size estimate; as scan flops they alone
  take 1.6 mm2 of the 2.30 mm2 that the outline allows for routed cells.
  The union-find takes 1.35 mm2 of cells against about 0.5 mm2 estimated;
  two attempts on its area (`runs/union_find_area.rst`, ef24c66) left it as
  it was.
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000, so sign-off's size check allows up to 315,000
  synthesized cells. The project counts against the specification's figure.
- The kit's extra DRC rules are left out of the sign-off runs
  (`[decks] extra_rules = false`), as a release run leaves them out over
  10,000 cells; on this die they run for hours on one core each.
- The metal fill is not in the extracted parasitics, since both the flow
  and sign-off extract the routed DEF; its minimum width follows the kit's
  deck (1.0 um) where the kit's rule table lists 2.0 um
  (`runs/metal_fill.rst`).
- The Metal5 straps over the rows are drawn in the floorplan and removed
  before detailed routing (`flow/rail_stacks.tcl`), so that placement and
  global route stay those that routed; a floorplan without them placed
  differently and did not finish routing in 30 minutes.
- Weaknesses found along the way: the labeler's unit bench does not
  exercise an item held behind a replay and corrected by the union's match
  bits; four mutants survive that no case was found to show at a port
  (dilation z position, output-stage reset bypass, the second survivor of
  a two-loss union at LANES = 4, a stale valid bit of current entry 40),
  and three control mutants (valid bits of entries 40 and 45, an age bit of
  the accumulator); the new joins case relies on every record being free
  when its last volume starts.
- Revision B.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: model checks, `signoff run` of lock, design, bench, mutants and coverage, the flow at full size through detailed routing and the merged and filled GDS, the floorplan and scan check, the early sign-off of the placed design, sign-off's constraint, placement, macro, supply, routing, antenna and slack checks on the routed design, and the project's own checks below on the routed netlist |
| `make four-state` | Four bench runs in the four-state simulator from unknown flops and macros; fails when a control output is unknown at a clock edge after reset |
| `make scan-flush` | Shifts a pattern through all 16 scan chains of a layout stage's netlist at 40 ns (`SCAN_STAGE`, default the latest stage) |
| `make equivalence` | Proves the synthesized netlist, or a layout stage's (`EQUIVALENCE_STAGE`), equal to the RTL |
| `make four-state-fault`, `scan-flush-fault`, `equivalence-fault` | Each check on a broken input, where it must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | Flow stages; each saves its database in `build/void_engine/`; `final` also writes the merged GDS and the filled one |
| `make fill` | Metal, Activ and GatPoly fill in a copy of the merged GDS (`6_final_filled.gds`), the GDS that sign-off reads |
| `make views` | Hand-off views: GDS, LEF abstract, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC |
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
