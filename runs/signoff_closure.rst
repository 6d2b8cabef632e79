.. ---------------------------------------------------------------------------
.. signoff_closure.rst : sign-off misses of revision A and their fixes
.. ---------------------------------------------------------------------------

=======================================
Sign-off misses of revision A and fixes
=======================================

1 Remaining checks on route_design_2
====================================

The checks that had not finished in run signoff_a (``signoff_revision_a.rst``)
were run on the same database with ``--only drc,lvs,ir,power,rtl,clocks,goals``
(run signoff_a2, configuration of cc0d021).

.. table:: Checks of run signoff_a2

   =======  ===========  ========================================================
   Check    Result       Figure or miss
   =======  ===========  ========================================================
   drc      pass         3 of 3, kit's main deck; extra rules and density not run
   lvs      pass         11 of 11, SRAMs as black boxes
   rtl      pass         7 of 7; 397 of 83,725 compare points on 20,000 random
                         cycles rather than a proof
   power    pass         125.86 mW on the workload
   clocks   fail         926 of 25,509 register clock pins over 150 ps at the
                         typical corner, worst 191.93 ps
   ir       fail         VDD 25.5% (306 mV), VSS 16.1% (193 mV), limit 3%
   goals    error        the bench's figures are not measured in an ``--only``
                         call without the bench
   =======  ===========  ========================================================

::

   fail drop/VDD: 25.527 % (at most 3), 306 mV at fanout_tree_1_0_758 (3797.26, 1516.27)
   fail drop/VSS: 16.051 % (at most 3), 193 mV at rebuffer11419 (82.19, 348.007)
   fail slew/func/typ_1p20V_25C: 191.93 ps (at most 150),
        u_union.g_entry[92].merged_into_q[5]$_DFFE_PP_/CLK; 926 of 25509 pins over

2 Causes
========

Via resistance. Sign-off gives each cut the technology LEF's resistance
(20 ohm on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2), and the
platform's RC script, which the flow sourced, sets a tenth of it. On the
long nets of the setup miss the vias are over half of the resistance:
sign-off read 3,424 ohm on one net where the flow read 1,696, with the same
capacitance. A probe on the route_design_2 database, timed by the flow's
own extraction, gave the figures below; the remaining gap to sign-off is
its slow corner's 12% more capacitance.

.. table:: Flow's timing of route_design_2 by cut resistance (run probe_cuts)

   ===========================  ==============  ===============
   Cut resistance               Setup, slow     Hold, fast
   ===========================  ==============  ===============
   Platform's (2 ohm)           +0.055 ns       +0.052 ns
   Technology LEF's (20 ohm)    -0.763 ns       -0.100 ns
   Sign-off                     -1.105 ns       -0.058 ns
   ===========================  ==============  ===============

Static drop. The Metal5 straps over the rows lie between two rails, a VDD
strap and a VSS strap 1.58 um apart, and the grid builder refused the via
stack from the rail beside a strap of the other net to every TopMetal1
strap: 6,656 stacks, one VDD and one VSS rail in each period of 14 rows.
Those rails were fed only through the rows' ends. Centring the straps on
rails of their own net moved the refusal to the rails under the straps
(13,727 refused stacks); a floorplan without the row straps gave the stacks
but another placement (run route_grid_free, section 3).

Clock edges. The register clock pins over 150 ps sit behind copies of the
clock gate sg13g2_slgcp_1 whose eight registers spread over 90 to 130 um of
wire; the gate's edge there was 0.236 ns at the slow corner (0.153 ns
typical), and the placement estimate gave the same figure.

Ports. 244 ports met logic with no buffer between.

3 Fixes and runs
================

Every run below keeps the placement, clock tree and global route of
route_design_2 (commit cc0d021's flow), unless stated, and changes the route
stage. Sign-off columns come from ``--only slack,electrical,clocks`` on each
database.

.. table:: Route-stage runs

   ================  =============================  =========  ========  ==============  ===========  ==========  ========
   Run               Change                         Flow       Flow      Sign-off setup  Slew, cap    Clock pins  Hold
                                                    setup      hold                      pins over    over        
   ================  =============================  =========  ========  ==============  ===========  ==========  ========
   route_vias_all    LEF cut resistance in every    --         --        --              --           --          --
                     stage, port buffers at
                     placement; stopped at global
                     route, 9,504 first-pass
                     violations foretold
   route_vias        LEF cut resistance in routed   -0.299     +0.052    -0.613 (43)     0, 5         984         -0.009
                     stages, port buffers,
                     routed setup margin 0.4 ns
   route_gates       route_vias and a buffer on     -0.201     +0.051    -0.605 (42)     4, 5         3           met
                     500 clock-gate copies
   route_grid_free   route_gates on a floorplan     --         --        --              --           --          --
                     without Metal5 row straps;
                     stopped in detailed routing
                     at 250 violations after
                     30 min
   route_stacks      route_gates, row straps off    -0.047     +0.051    -0.290 (35)     1, 3         3           met
                     and 6,656 rail stacks before
                     routing, more repair rounds
   route_limits      route_stacks, 905 gate         -0.357     +0.033    -0.643 (101)    0, 0         0           met
                     buffers, 20% slew and load
                     margins before routing
   ================  =============================  =========  ========  ==============  ===========  ==========  ========

Run route_stacks is the flow of 53018d5; ``make final`` on a clean build
of that commit gave the same DEF and netlist (equal checksums). Its static
drop is 0.05% on VDD (0.65 mV), from 25.5%, with 126.08 mW.

Run route_limits met every limit but lost 0.31 ns of setup in the flow's
extraction, and its routed repair stopped after one round; it was not
taken. Run route_gates_017, route_stacks with only the gate threshold at
0.17 ns (905 gate buffers), read -0.296 ns in the flow's extraction, so the
added gate buffers, which delay the gated registers' clocks, account for
most of that loss. Its clock pins were not checked by sign-off. Mending the
three slew and load pins and the three clock pins that route_stacks leaves
without that loss is still open.

4 Sign-off of route_stacks
==========================

``signoff run signoff/void_engine.toml --record`` ran in full on the build
of 53018d5 (run signoff_b), in one call, both modes at the three corners,
on the filled GDS (``metal_fill.rst``) and without the kit's extra DRC
rules. It wrote ``runs/signoff.csv``.

::

   SIGNOFF FAIL void_engine (not signed off): 26 passed; failed: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Checks of run signoff_b

   =============  ======  ==========================================================
   Check          Result  Figure or miss
   =============  ======  ==========================================================
   lock, design   pass    2 of 2, 14 of 14
   size, bench    pass    177,545 cells; 13 of 13 runs, 8,241 cycles a slice
   structure,     pass    7 of 7, 6 of 6
   crossings
   equiv, rtl     pass    6 of 6, 7 of 7
   coverage,      pass    3 of 3, 2 of 2
   mutants
   gatesim        pass    18 of 18
   placement,     pass    3 of 3 (cell area 3.67 mm2), 7 of 7, 11 of 11
   grid, macros
   routing,       pass    6 of 6, 1 of 1
   antenna
   drc, lvs       pass    3 of 3 on the filled GDS, 11 of 11; SRAMs as black boxes,
                          extra rules and density not run by sign-off
   power, ir      pass    126.08 mW; static drop 0.05% on VDD (0.65 mV), 0.06% on
                          VSS (0.71 mV)
   corners,       pass    12 of 12, 3 of 3
   parasitics
   sdc,           pass    21 of 21, 19 of 19, 3 of 3
   constrained,
   exceptions
   goals          pass    3 of 3
   slack          fail    setup -0.290 ns at the slow corner in func, 35 endpoints;
                          hold met everywhere (+0.006 ns)
   electrical     fail    1 slew pin (2.576 ns against 2.507 ns) and 3 load pins
                          (worst 303.5 fF against 300 fF) at the slow corner
   clocks         fail    3 register clock pins at 156.0 ps against 150 ps at the
                          typical corner
   =============  ======  ==========================================================

::

   fail setup/func/slow_1p08V_125C: -0.29002 ns (at least 0),
   u_dilate.flush_y_active$_DFFE_PN0P_/Q to u_dilate.row_lanes[0][1]$_DFFE_PP_/D;
   35 of 59459 endpoints miss, by 7 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst
   u_label.g_bank[2].u_bank_ram.read_data[38]$_DFF_P_/SCD 2.576 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer15896/X
   303.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 156.02 ps (at most 150),
   u_accum.u_terms.contribution[340]$_DFF_P_/CLK; 3 of 25509 pins over

The kit's density run on the same filled GDS (``run_drc.py --density_only``,
1,046 s) violates only TM2.c, the top level's TopMetal2: Metal1 to Metal5
read 50.4, 44.3, 43.9, 50.7 and 46.0%, TopMetal1 49.6%, Activ 38.1% and
GatPoly 23.9%. The project's clock check on this database reads vclk at
2.550 to 3.263 ns with 0.712 ns of skew, against 3.0 ns and 0.6 ns.

5 Not done
==========

- The setup miss of route_stacks is again the dilation's paths from
  flush_y_active into row_lanes, whose logic is split between two channels
  of the west column; the placement was not changed.
- The fill is not in the extracted parasitics: sign-off and the flow
  extract the routed DEF, not the filled GDS.
- Run route_grid_free was stopped, so it is unknown whether its routing
  would have closed.
