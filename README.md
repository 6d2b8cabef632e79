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

The picture is revision A's routed design with its fill cells, drawn by
`flow/picture.tcl` from the final database of run budget_a and resized to 900
pixels; the metal layers are left out so that the cells show.

**Nothing is signed off, and release 2.0 has not been made. The last
release is 1.1, commit 560c1b0.** Since then the union-find sends the
identifiers it loses as merge pairs to a flat 64-pair queue in the
resolver, its tables have no valid bits, its current table has two find
ports, and at four lanes the labeler holds one label row and writes it one
row late (specification, sections 3.1 and 4 to 7, reviewed as recorded in
`doc/design_review.rst`). The synthesized design went from 2.70 to
2.19 mm2, frozen on an outline of 8.060 mm2 at 60% utilization, against
10.48 mm2 at release 1.1 (`runs/rtl_freeze.rst`).

Five faults at the ports of that design are fixed (`runs/port_defects.rst`):
at four lanes the labeler no longer stalls on one run end a cycle or on a
crowded window that fits one item; at eight lanes a run met twice by one
block takes one window slot; the two halves of the clock link and the
feature accumulator are cleared at an edge of their readers' clock, so a
reset of one domain alone raises no false event and loses no volume; and
the clock check times the routed tree on sign-off's slow-corner
parasitics. Each fault has a test that failed before and passes now.

The accumulator's `record_valid` takes the accumulator's clocked reset at
its data input instead of a clear pin, so in a reset of the vclk domain
alone it changes only at vclk edges and the record output stage never
loads a record torn (`runs/record_clear.rst`). A record whose read was
under way when `vrst_n` falls is sent whole at one of the first five vclk
edges, or lost.

Every stage of the flow behind the clock tree counts the port budgets from
the registers that sign-off counts them from, one at the slow corner for
setup and one at the fast corner for hold, and reads the constraints only
once its parasitics are in; global routing repairs a second time, at a
higher price of area, the ends that its first repair leaves under 0.1 ns
(`runs/port_budget.rst`). Revision A was laid out again from synthesis on
the same outline at commit 16e4c0d (run budget_a). The whole sign-off of
that build (run signoff_budget) gives SIGNOFF OPEN: 28 checks pass, and
only the outline goal is open, listed in `tb/pending`. Setup slack at the
slow corner is +0.151 ns, hold slack +0.026 ns, and the mutants check
catches 26 of 30 and 16 of 20, both bars met.

The reset timing is derived from what the constraints bound
(`runs/reset_timing.rst`). The constraints give a reset pin one period of
its clock to reach its synchronizers, and the assertion beyond them only
the one period of the release, so a reset takes effect at the ports at the
fourth edge of its clock at the latest, and every reset, alone or
together, lasts at least 100 ns, five periods of the slower clock, so that
the clock link is cleared and released in order. Three conditions of the
reset scheme rest on paths that sign-off does not time, and
`make check-reset-timing` times them on the layout. All three are met on
budget_a (run checks_budget): the accumulator's clear settles at
`record_valid` with +2.159 ns of slack, the link halves' clears at their
readers with +10.627 and +5.019 ns, and the two link orders take 0.472 and
2.018 ns against 6.898 and 7.258 ns. At the ports the layout does better
than the bound: `vin_ready` is 0 from the second vclk edge after `vrst_n`
falls and `mask_valid` from the third, the APB outputs from the second
pclk edge after `prst_n` falls.

Revision B does not route on the frozen outline, so at this commit it has
no layout, sign-off or figures. Its figures below were measured on
clear_a, A's layout before budget_a on the same floorplan; B's ECO has not
been run on budget_a. The new edge displaces 12,077 of A's
standard cells (6.8%), whose nets reach the north band's logic only through
the gaps between its macro columns. The ECO's detailed routing stops at its
30-minute limit with 72,264 violations and 81 opens (run b_clear_1), and
routing every net again on the same placement is predicted to leave
230,901 (run b_clear_3). Three attempts have failed, and the cause lies in A's
floorplan (`runs/revision_b_strip.rst`). `make signoff` reports B's layout
as failed and every step that needs it as not run, and goes on with
revision A's sign-off and checks: run release_clean, `make signoff` of
524057e from a clean clone, ended with A's SIGNOFF OPEN, B's seven steps
not run and A's views check failed (`runs/release_clean.rst`). The last
release with a revision B is 1.1 (commit 560c1b0, `runs/release_1_1.rst`).

## Targets and measured results

Revision A's figures come from the whole sign-off of commit 16e4c0d on
the build of run budget_a (run signoff_budget, `runs/signoff.csv`,
`runs/port_budget.rst`), and the project's checks from a clean clone of
16e4c0d with an empty build folder and HOME, which rebuilt the same final
DEF (run checks_budget), unless a row names another run. Revision B's
column gives the state of its ECO stages at 524057e on clear_a, A's
former layout (run b_clear_1). Every run is in `runs/runs.csv`.

The table gives each target of the specification against both revisions.

| Target (specification) | Limit | Revision A | Revision B | Run of A | State |
|---|---|---|---|---|---|
| Throughput at LANES = 4 | 32768/4 + 256 = 8448 cycles a slice | 8220 cycles (throughput case); 8226 (bars case, one run end a cycle) | not built | signoff_budget (16e4c0d): bench check; `make slice-interval` at 08507c8 | met for A; B not built |
| Throughput at LANES = 8 | 4352 cycles a slice | 4142 cycles (throughput case) |  | `make slice-interval` at 08507c8 | met in simulation; LANES = 8 is not laid out |
| Cells | about 105,000 (estimate) | 141,203 cells, 20,532 flops | not built | signoff_budget (16e4c0d): size check; synthesis of budget_a | over the estimate, union-find about 72,000 cells alone |
| Standard-cell area | under 2.297 mm2 routed for a 7 mm2 outline | 2.19 mm2 synthesized, 2.972 mm2 routed | not built | signoff_budget (16e4c0d): figures | missed (open) |
| Outline | under 7 mm2, width 1.5 x height, 60% utilization | 8.060 mm2 (3476.96 x 2318.24 um), frozen at 60.0%, 61.1% in budget_a | not built | signoff_budget (16e4c0d): goals check; `runs/rtl_freeze.rst` | missed (open) |
| Moved or resized cells in B | at most 25% |  | 12,077 of 178,753 standard cells (6.8%) displaced by the new edge; B does not route (`runs/revision_b_strip.rst`) | b_clear_1 (524057e): `make revision-b` | open |
| Pins of B | W, E, S at A's coordinates; N at A's x and order |  | north pins moved onto the new edge; not checked, since B has no final layout | b_clear_1 (524057e) | open |
| Equivalence | netlist equal to the RTL; B equal to A | routed netlist proved equal to the synthesized one and that to the RTL; sign-off's RTL check proves all but 393 of 68,795 compare points, the rest on random cycles | not built | `make equivalence EQUIVALENCE_STAGE=6_final` on budget_a (run checks_budget); signoff_budget (16e4c0d): equiv and rtl checks | met for A |
| vclk setup, slow corner, OCV 5%, 240 ps | no negative slack | +0.151 ns worst (vin_data[33] to u_input.entry_start[0][2]) | not built | signoff_budget (16e4c0d): slack check | met for A; B not built |
| Hold, every corner, both modes | no negative slack | +0.026 ns worst | not built | signoff_budget (16e4c0d): slack check | met for A; B not built |
| Slew, load, fanout | Liberty's limits | no pin over | not built | signoff_budget (16e4c0d): electrical check | met for A; B not built |
| Clock edge at registers | 150 ps at the typical corner | worst 130.9 ps | not built | signoff_budget (16e4c0d): clocks check | met for A; B not built |
| Insertion delay, skew | 3.0 ns, 0.6 ns, macro pins included, slow corner | 2.406 to 2.935 ns, skew 0.529 ns, on sign-off's slow parasitics | not built | `make check-clock-tree CLOCK_CHECK_STAGE=6_final` on budget_a (run checks_budget) | met for A, 65 ps inside the insertion limit and 71 ps inside the skew limit; B not built |
| Static IR drop | 3% per rail | 0.054% VDD, 0.122% VSS | not built | signoff_budget (16e4c0d): ir check | met for A; B not built |
| DRC, LVS | clean | clean, LVS 11 of 11; kit's extra rules and density not run | not built | signoff_budget (16e4c0d): drc and lvs checks | met for A, extra rules unchecked; B not built |
| Routing | no overflow, no router DRC, no open | 0 router violations, routing and antenna checks pass | not built | signoff_budget (16e4c0d): routing and antenna checks | met for A; B not built |
| Power, workload | reported | 110.0 mW | not built | signoff_budget (16e4c0d): power check | reported for A |
| Testbench | every run passes | 12 of 12 runs, 16 of 16 items, every reset 100 ns (54 s together) | not built | signoff_budget (16e4c0d): bench check | met for A; B not built |
| Gate-level simulation | every run on both netlists | 24 of 24 items | not built | signoff_budget (16e4c0d): gatesim check | met for A; B not built |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30) and 80.0% (16 of 20), 8 survivors | not built | signoff_budget (16e4c0d): mutants check | met for A; B not built |
| Coverage | 90% lines and branches | 98.8% lines, 97.3% branches | not built | signoff_budget (16e4c0d): coverage check | met for A; B not built |
| Four-state simulation | no control output unknown after reset | 4 runs pass |  | `make four-state` at 08507c8 | met |
| Scan chains | every chain shifts | 16 of 16 on the routed netlist | not built | `make scan-flush SCAN_STAGE=6_final` on budget_a (run checks_budget) | met for A; B not built |
| Floorplan and scan targets | utilization, halos, strip, pin sides, layers, chains | all pass, strip density 63.1% | not built | `make check-floorplan` on budget_a (run checks_budget) | met for A; B not built |
| Unit testbenches | every bench passes | 13 of 13, resets at 100 ns, with the accumulator's clear 6.8 ns late in the record port's reset trials | | `make unit` at c181cf2 | met |
| Reset timing outside sign-off | clocked clears settled at their readers; link and commit orders | accumulator +2.159 ns at `record_valid`; link halves +10.627 and +5.019 ns at their readers; orders 0.472 and 2.018 ns against 6.898 and 7.258 ns | | `make check-reset-timing` on budget_a (run checks_budget) | met |
| Top-level bench at LANES = 8 | every run passes | 4 of 4 runs | | `make bench-lanes8` at 08507c8 | met |
| Hand-off views | LEF pins equal the DEF, models agree with sign-off | built; 332 LEF pins equal the DEF; 6 of 9 ports agree with sign-off at every corner, within -0.184 to +0.021 ns; the check fails on `vin_valid` and `vin_data[1]` at the slow corner (-0.573 and -0.411 ns apart, -0.346 allowed) and on `apb_paddr[8]`, for which sign-off gives no setup slack | not built | checks_budget (16e4c0d): `make views`, `make check-views` against signoff_budget | missed (open) |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table
with the reviews of the merge-queue change and of the clocked link and
accumulator resets, the reference model and its cases, the RTL of every
unit at full size (frozen at c074c36, with the port and reset fixes of
`runs/port_defects.rst`), the locked testbench with its throughput
measurement and the project's added cases (bars, heads, splits), the unit
testbenches with the reset-skew benches, the top-level bench at eight lanes
and the slice-interval check, constraints for the `func` and `shift`
modes, the flow from synthesis to a routed GDS with metal fill and an ECO
stage on sign-off's own parasitics, the breakdown of the area that the flow
adds (`runs/routed_area.rst`), the floorplan whose rows fill the strip
(`runs/floorplan_60.rst`), revision A's layout on the frozen outline (run
budget_a), its setup and hold at every corner and mode, and the project's floorplan, clock-tree, four-state, scan-shift and
equivalence checks on it, and the reset timing derived from the
constraints, with the project's check of what sign-off leaves out of it. The clock check times
the routed tree on sign-off's slow-corner parasitics. CI runs the flow through detailed
routing, the ECO stage and fill and judges the routed design with
sign-off's constraint, macro, supply, routing, antenna and slack checks.

Revision A was laid out anew from synthesis for each fix. Beyond the
flow's own ECO rounds on sign-off's parasitics, no ECO of A's routed
database is part of its layout, so no ECO script or patch of A is left
aside. The three trial ECO rounds on budget_1's near miss
(`runs/port_budget.rst`, section 4) and the two attempts on clear_a's
failing input path (`runs/record_clear.rst`) were taken back and never
committed. The flow at 16e4c0d rebuilds budget_a exactly from a clean
clone (run checks_budget, final DEF sha256 c51e5492).

Open, in order of weight:

- Revision B does not route on the frozen outline, so it has no layout,
  sign-off, views or project checks, and the release cannot be made. The
  new edge displaces 12,077 standard cells (6.8%) of logic whose other
  half lies in the north band, and the band's macro rows leave their nets
  only the gaps between columns. The ECO's detailed routing stops at its
  30-minute limit with 72,264 violations and 81 opens (run b_clear_1);
  routing every net again (run b_clear_3, 230,901 violations predicted)
  and a denser placement (run b_clear_d85) did worse, as did the two
  attempts on freeze_a. The remedy is a new floorplan of A
  (`runs/revision_b_strip.rst`, section 7). `make signoff` reports
  B's layout as failed and each step that needs it as not run.
- Sign-off's verdict is SIGNOFF OPEN (run signoff_budget at 16e4c0d):
  28 checks pass and the outline goal is open, listed in `tb/pending`.
  The mutants check leaves 4 survivors of 30 and 4 of 20; two of the 30
  sit in the reset synchronizers' test-mode bypass, which the locked bench
  holds off.
- The reset figures of the interface are hand derivations from the
  constraints, and no simulation holds the reset paths at their bounds.
  The unit clear trials model the accumulator's late clear and the load
  tree by forcing nets in a zero-delay simulation, and do not model a
  torn load; in simulation the clear always launches at the second edge
  after the fall, never the third.
- Two orders of the clock link in a reset of one domain alone are not
  bounded by a constraint (specification 10.2); `make check-reset-timing`
  holds them on the layout (0.472 ns against 6.898 ns and 2.018 ns against
  7.258 ns on budget_a). CI runs the check on its own layout; revision B has
  no run of it.
- The reset timing check counts the accumulator's clear only at the
  registers that keep working in a vclk reset (the record output stage,
  `record_valid` and synchronizers of the other clock). It reaches data
  registers of the union-find 0.350 ns late on clear_a (not measured on
  budget_a); they are left out because the valid bits behind them are in
  reset then, an argument about the RTL rather than a measurement
  (`runs/record_clear.rst`).
- The outline misses 7 mm2: A is 8.060 mm2 at 60%. The routed cells take
  2.972 mm2 in budget_a (2.917 mm2 in clear_a; the second repair at global
  route sized up 8,523 cells) where 7 mm2 at 60% allows 2.297 mm2. Three attempts
  on the area have been made, the third built as the merge queue; 20,532
  scan flops with their clock tree take about 1.3 mm2 routed. The row
  stands in `tb/pending`.
- Release 2.0 cannot be made while B does not route. No `make signoff`
  has been run at 16e4c0d; the last, of 524057e from a clean clone on
  clear_a (run release_clean, `runs/release_clean.rst`), ended with status
  2: B's layout failed and its seven steps did not run. At 16e4c0d the
  whole sign-off (run signoff_budget) and A's floorplan, scan flush,
  equivalence, clock-tree, reset-timing and views steps (run
  checks_budget) were run one by one; four-state, an RTL check, was not
  run again, the RTL being unchanged since 08507c8. Most figures of the
  integration notes still describe release 1.1.
- The read-back of A's views (`make check-views`, run checks_budget)
  fails on three of its nine ports. Sign-off's timing facts name only the
  worst path of each endpoint, so they give `apb_paddr[8]` no setup slack
  at any corner, and give `vin_valid` and `vin_data[1]` only the slack of
  endpoints whose worst path they start, +1.042 and +0.508 ns at the slow
  corner; there the models read +0.469 and +0.097 ns, outside the
  -0.346 ns allowed. A layout session with sign-off's parasitics times the
  two ports' worst paths at +0.56 and +0.18 ns, to endpoints whose worst
  paths start at other ports, within 0.09 ns of the models; the check and
  its port list are unchanged. The other six ports agree within -0.184 to
  +0.021 ns at every corner, and the LEF's 332 pins equal the DEF. On
  clear_a the check failed on `vin_data[1]` and `apb_paddr[8]` (run
  release_clean).
- The locked limits give `cells = 210000`, twice the specification's
  estimate of 105,000. The project counts against the specification's
  figure.
- The kit's extra DRC rules and its density rules are left out of the
  sign-off runs (`[decks] extra_rules = false`), LVS treats the SRAMs as
  black boxes, and the metal fill is not in the extracted parasitics.
- Sign-off's RTL check leaves some compare points, in the accumulator's
  counters, to 20,000 random cycles, and the count differs from run to
  run: 397 of 83,725 in run release_1_1, 447 of 83,780 in a clean-checkout
  `make signoff` of f0cfe14 that has no record in runs/, 390 of 68,648 in
  run signoff_freeze, 397 of 68,795 in runs signoff_fix and
  signoff_reset, 392 of 68,795 in run signoff_clear and 393 of 68,795 in
  run signoff_budget. The project's
  equivalence check proves the routed netlist equal to the RTL in full.
- The testbench's runs take 54 s together (run signoff_budget), over the
  40 s that keeps sign-off's gate-level and mutant runs short; the bars case
  alone takes about 10 s. The whole sign-off took 107 minutes (run
  signoff_budget), against 73 at the freeze.
- Hold is thin: +0.026 ns at the fast corner on budget_a. The latest clock
  sink is 65 ps inside the 3.0 ns insertion limit and the skew 71 ps inside
  0.6 ns.
- The record output fault (`runs/port_defects.rst` row 4) was shown in
  simulation only with a modelled skew between the stage's endpoints; the
  reset review's first finding is settled by a rule of the interface (both
  pins low together is a reset of both, which cuts a record), not by the
  design.
- Weaknesses found along the way: at four lanes the labeler's second item
  for the current table is never needed by any window found, but is built
  as specified; the specification's cycle counts of the slice end and of a
  full queue are hand counts, not measured; the record path bench's
  slice-end bound depends on its random draws; the union loop reads
  -0.76 ns at synthesis with ideal clocks (it closes after layout); at
  eight lanes, which is not laid out, the labeler's window stage reads
  -1.06 ns at synthesis; the new reset unit benches repeat the register
  file bench's port wiring and clock set-up; the flow picks its port
  budgets' registers on the parasitics of the stage, so they match
  sign-off's only where the stage reads sign-off's own parasitics: in the
  ECO rounds they arrive within 0.3 ps of sign-off's (measured on clear_a),
  while the final stage's, on the flow's extraction, arrive 13 ps (slow,
  late budgets) and 12 ps (fast, early budgets) before sign-off's on
  budget_a; the second setup repair at global route sizes up cells across
  the whole design, not only on port paths; the count of gcell edges over
  capacity that the flow prints after global routing reads 0 when the
  router writes no congestion report (the stage's pass or stop rests on
  the router's routability check, not on that count).
- CI passed in 3,835 s (64 minutes) at the landing of 15a554f, against the
  30 minutes it aims at, and has not yet run on 16e4c0d. `.ci/run` on a
  clean clone of 758734f with an empty HOME passed here in 59 minutes (run
  ci_budget), rebuilding budget_a's final DEF exactly. CI judges the
  routed design with sign-off's slack check, which no row of `tb/pending`
  eases now.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: model checks, `signoff run` of lock, design, bench, mutants and coverage beside the four-state runs, the unit testbenches, the merge channel watch, the bench at eight lanes and the slice interval runs, and beside them the flow at full size through detailed routing and the merged and filled GDS, the floorplan and scan check, the early sign-off of the placed design, sign-off's constraint, placement, macro, supply, routing, antenna and slack checks on the routed design, then the scan flush, the equivalence proof of the routed netlist and the reset timing check side by side |
| `make signoff` | The release run: builds revision A and revision B to GDS with their views, then runs the whole sign-off on each and every project check below on both, each step with its log in `build/release`; a step whose prerequisite failed is reported as not run, and the others still run; prints one line a step and fails if any fails |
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
| `make check-reset-timing` | Times on the routed layout, with sign-off's slow-corner parasitics, what sign-off leaves out of the reset scheme: each clocked clear through the clear-to-output arcs into registers it does not clear (setup and hold), and the two orders of the clock link; fails on a miss. Also reports each reset pin's assertion times at its synchronizers, its last register, the link and the ports, with the edge from which each port shows the reset. In CI (`make test-reset-timing`) it reads the parasitics of sign-off's flow checks, and a miss passes only while `tb/pending` lists it |
| `make check-floorplan`, `check-clock-tree` | Floorplan and scan targets of the placed design; insertion delay and skew of a stage's clock tree (`CLOCK_CHECK_STAGE=6_final` for the routed one, on sign-off's slow-corner parasitics of that stage) |
| `make four-state-fault`, `scan-flush-fault`, `equivalence-fault`, `equivalence-b-fault`, `check-floorplan-fault`, `check-clock-tree-fault`, `check-reset-timing-fault`, `check-revision-b-fault`, `check-views-fault` | Each check on a broken input, where it must fail |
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
