.. ---------------------------------------------------------------------------
.. routing_bringup.rst : first runs from the clock tree to GDS
.. ---------------------------------------------------------------------------

=====================================
Routing bring-up: global route to GDS
=====================================

1 Run
=====

The routing stages were brought up on the provisional netlist of the flow
bring-up (38,262 cells), from a placement redone with signal tracks of 0.48
um across and 0.42 um up on Metal1 to Metal5, by ``make -f flow.mk final``
with 8 threads. The first attempt used the configured outline of 6.97 mm2;
a second used a 9.37 mm2 die (``FLOW_DIE_AREA=9400000``) to see the stages
on a less crowded layout. Figures of the provisional netlist say nothing of
the design's timing.

2 Causes and fixes
==================

The first gate before detailed routing stopped the run whenever the
congestion report listed an edge over capacity:

::

   global route: 6765 gcell edges over capacity, 14357 tracks short
   Error: groute.tcl, 19 global route does not converge: 14357 tracks short over 6765 edges

That report counts against the adjusted capacity, which keeps 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve for the
detailed router, and the router itself said of the same route that every
edge still had free tracks (GRT-9010). The gate now asks the router's
routability check, which routes a copy without timing, and the congestion
figures are kept for the record. With it the same placement was found
routable, and detailed routing ended clean.

The first GDS stream stopped because KLayout takes the format from the file
name, and the flow writes to a temporary name first; the format is now
given. The stream takes the layer map and LEF files by full path, since the
technology file names them relative to the DEF's folder. The map already
writes each port's shape on its metal's drawing datatype with the label,
so the pin copy found nothing to add.

3 Results
=========

The table gives each stage of the two layouts, the smaller one as rerun
after the last change to the clock stage. Timing after the tree uses
propagated clocks, at global route the routed estimate, and at the end the
extracted routes, all at the slow corner.

.. table:: Routing runs on the provisional netlist

   ===================================  ====================  ====================
   Item                                 6.97 mm2 die          9.37 mm2 die
   ===================================  ====================  ====================
   Edges over adjusted capacity         7,000 (15,055 tr.)    5,980 (12,116 tr.)
   Routability check                    routable              routable
   Setup slack at global route          -0.756 ns             -1.224 ns
   Hold slack at global route           -0.011 ns             +0.002 ns
   Antenna nets after repair            10                    5
   Detailed route, 8 threads            16 s                  23 s
   Router violations, wiring faults     0, 0                  0, 0
   Setup slack, extracted               -1.059 ns             -0.797 ns
   Total negative setup slack           -12.443 ns            -6.102 ns
   Hold slack, extracted                +0.005 ns             +0.050 ns
   Antenna nets, final                  0                     0
   vclk latency, extracted              2.88 - 3.36 ns        3.23 - 3.85 ns
   vclk skew, extracted                 0.48 ns               0.62 ns
   ===================================  ====================  ====================

The worst setup paths at global route and after extraction are reset
recovery paths from ``u_vrst_sync`` through the reset fan-out that repair
built as chains of buffers, not the tree. The detailed router cured the
antennas left after global route with three diodes (six on the larger die). The GDS holds the kit's
layouts of 64 cells, the routed vias and the port labels on each metal's
label datatype.

4 Not checked
=============

KLayout's DRC and LVS were not run on the GDS, and hold was repaired at the
slow corner only. The clock misses its 3.0 ns insertion limit once
extracted (by 0.36 ns on the 6.97 mm2 die, the latest sink a capture flop
of record word 9), and the reset fan-out is not built as a tree. The hand-off views
(LEF and Liberty) are not written yet.
