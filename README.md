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
`flow/picture.tcl` from the final database of run route_design_2 (commit
69901da, the flow of this commit) and copied to `doc/layout.png`; the metal
layers are left out so that the cells show.

**State: revision A is routed at full size and not signed off.**
The RTL is frozen (`runs/rtl_freeze.rst`). The design routes with no router
violation, no open and no antenna violation on a 10.48 mm2 die, with setup
and hold met in the flow's timing, and the GDS is merged with fill cells.
Sign-off has run on it in two calls (the first was killed for memory);
its extraction finds small setup, hold, slew and capacitance misses, which stand in `signoff/pending` and
below. The outline misses the specification's 7 mm2.
Revision B has not started.

## Targets and measured results

Layout figures come from the routed database of run route_design_2
(commit 69901da, rebuilt with the flow of this commit) and sign-off figures
from `signoff run` on it (run signoff_a, `runs/signoff_revision_a.rst`),
unless a row names another run. The runs are recorded in `runs/` (table `runs/runs.csv`).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8241 cycles | sign-off bench check, `+test=workload +case=throughput` | met |
| LANES | 4 to 8 | 4 (160,032 cells against 204,434 at 8, first synthesis) | `runs/first_design_runs.rst` | chosen |
| Cells | about 105,000 (estimate) | 177,545 cells, 25,509 flops | `make synth` | over the estimate, union-find 109,093 cells alone |
| Standard-cell area | outline under 7 mm2 needs under 2.30 mm2 routed | 2.70 mm2 synthesized, 3.66 mm2 routed | `make final`, `runs/rtl_freeze.rst` | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | 10.48 mm2 die (3964.6 x 2643.3 um) at 50.5%; the 60% outline, 9.30 mm2, does not route | `runs/rtl_freeze.rst`, `runs/route_closure.rst` | missed (open) |
| Routing | no overflow, no router DRC, no open | routable by the router's check; 0 router violations, 0 opens, 0 antenna violations | `make route`, `make final` | met |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack | +0.055 ns in the flow's extraction; sign-off reads -1.105 ns on 32 dilation endpoints whose nets run round a west macro | `make final`; sign-off slack check | missed (open) |
| Hold, every corner | no negative slack | +0.075 ns slow, +0.052 ns fast in the flow; sign-off reads -0.058 ns on 14 label-bank capture paths at the fast corner, positive elsewhere | `make final`; sign-off slack check | missed (open) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.41 to 3.17 ns over all 25,373 sinks, skew 0.76 ns on the routed, extracted tree; 53 label-bank and FIFO flops above 3.0 ns (2.29 to 2.84 ns, 0.55 ns before routing) | `make check-clock-tree CLOCK_CHECK_STAGE=6_final` | missed after routing (open) |
| Static IR drop | 3% per rail | the second sign-off call had not reached the ir check when these figures were written | sign-off ir check | open |
| DRC, LVS | clean | the kit's main DRC deck ran (front, back, wells) and LVS extraction ran in the killed first call; their verdicts had not been printed when these figures were written | sign-off drc and lvs checks | open |
| Testbench | every run passes | 13 of 13 items pass, the runs take 37 to 45 s together | sign-off bench check | met |
| Four-state simulation | no control output unknown after reset | 4 runs, no unknown control value | `make four-state` | met |
| Scan chains | every chain shifts | 16 of 16 chains flush on the routed netlist (1,689 or 1,690 vclk flops a chain, 172 on pclk) | `make scan-flush SCAN_STAGE=6_final` | met |
| Equivalence | netlist equal to the RTL | routed netlist proved equal in two steps, about two minutes (`runs/equivalence_routed.rst`) | `make eqcheck EQCHECK_STAGE=6_final` | met |
| Mutants | 85% of 30 caught, 70% of 20 control | 26 of 30 (86.7%), control 17 of 20 (85%) at 09e245d | sign-off mutants check | met |
| Coverage | 90% lines and branches | 98.4% lines, 97.0% branches (ab394c4) | sign-off coverage check | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the reference model and its cases, the RTL of every unit at full size
(frozen), the testbench with its throughput measurement, constraints for
the `func` and `shift` modes, the flow from synthesis to a routed GDS with
fill cells and its hand-off views (`make views`), the floorplan, scan and clock
checks, and the project's four-state, scan shift and equivalence checks on
the routed netlist. CI runs the flow through detailed routing and judges
the routed design with sign-off's constraint, macro, supply, routing,
antenna and slack checks. Every open item stands in `signoff/pending` with
its figure.

Open, in order of weight:

- Sign-off misses on the routed design (run signoff_a,
  `runs/signoff_revision_a.rst`): setup -1.105 ns on 32 dilation endpoints
  whose logic sits in two west channels with a macro between them; hold
  -0.058 ns on 14 label-bank capture paths at the fast corner; 21 slew and
  5 capacitance pins just over their limits at the slow corner; no buffer
  on the ports (244); the routed clock tree at 2.41 to 3.17 ns with 0.76 ns
  of skew. The flow's own extraction read setup and hold met on the same
  database. No ECO has been run on it yet.
- Metal fill: `make fill` leaves Metal2 to Metal5 just under the kit's 35%
  density, so the GDS that sign-off reads carries fill cells only.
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
| `make test` | The CI test: model checks, `signoff run` of lock, design, bench, mutants and coverage, the flow at full size through detailed routing and the merged GDS, the floorplan and scan check, the early sign-off of the placed design, sign-off's constraint, placement, macro, supply, routing, antenna and slack checks on the routed design, and the project's own checks below on the routed netlist |
| `make four-state` | Four bench runs in the four-state simulator from unknown flops and macros; fails when a control output is unknown at a clock edge after reset |
| `make scan-flush` | Shifts a pattern through all 16 scan chains of a layout stage's netlist at 40 ns (`SCAN_STAGE`, default the latest stage) |
| `make eqcheck` | Proves the synthesized netlist, or a layout stage's (`EQCHECK_STAGE`), equal to the RTL |
| `make four-state-fault`, `scan-flush-fault`, `eqcheck-fault` | Each check on a broken input, where it must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | Flow stages; each saves its database in `build/void_engine/`; `final` also writes the merged GDS |
| `make fill` | Metal, Activ and GatPoly fill in a copy of the GDS (`6_final_filled.gds`) |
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
