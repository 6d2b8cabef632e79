.. ---------------------------------------------------------------------------
.. flow_bringup.rst : first floorplan and placement runs of the flow
.. ---------------------------------------------------------------------------

==========================================
Flow bring-up: floorplan, grid, placement
==========================================

1 Run
=====

The flow was brought up before the RTL was complete, on a provisional netlist
with the block's ports, the 24 macros at their final instance paths, the
project's wrappers and register file, and filler logic in place of the other
units (38,350 cells, 5,619 flops). Its figures say nothing of the design's
timing; the run decided the structure of the floorplan, the grid and the
scan stitch.

2 Causes and fixes
==================

The first grid had its Metal5 straps in the same pass as the rails, whose
via stacks rise to TopMetal1. The grid builder could not join the rails
beside the Metal5 straps and stopped:

::

   [WARNING PDN-0178] Remaining channel (20.1600, 26.2400) - (3213.1200, 45.5800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The grid is now built in two passes: first the Metal5 and TopMetal1 straps
with the SRAM grids, then the rails, whose via stacks reach the existing
TopMetal1 straps. Each Metal5 strap lies centred on a row, between two rails.
TopMetal1 straps run to the die edge, which joins the last rail of the core.
Row pieces shorter than a TopMetal1 pitch (the 20 um gaps of the north band)
are dropped, since no strap can reach them.

The early sign-off run could not read the placed DEF, whose vias came from
the kit's technology LEF:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The layout and synthesis now read the platform's LEF and Liberty files, as
sign-off does, and the kit's only for the two-port 256x32.

3 Results
=========

After the fixes, check_power_grid reports every shape of VDD and VSS
connected, with all 72 macro supply pins on the grid, and the floorplan
check passes every item. The table compares the first and the last run.

.. table:: Bring-up runs

   ===========================  ==================  ==================
   Item                         First run           Last run
   ===========================  ==================  ==================
   Grid                         stopped (PDN-0179)  connected
   Early sign-off, sdc groups   DEF not read        constrained and
                                                    exceptions pass
   Worst setup slack (ideal)    -0.685 ns           -0.393 ns
   Placement utilization        20.2%               20.3%
   Global route                 2% over capacity    2% over capacity
   Floorplan check              not run             all pass
   ===========================  ==================  ==================

The remaining sdc items of the early run fail because no port limit gives a
driver, a load, shift-mode budgets or scan-port budgets. The global-route
hot spots sit at the mouth of the lowest west channel and in the band's
record gap, where the filler logic crowds; they are judged again on the
design.

4 Not checked
=============

Clock tree, routing, hold and the shift mode were not run. Congestion and
timing of the provisional netlist do not carry over to the design.
