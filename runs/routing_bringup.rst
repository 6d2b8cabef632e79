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

The table gives the stages of four runs: both dies with the slow corner
alone, as the stages were first committed, and both again once every stage
also timed the fast corner (hold repair there too), the clock pads were kept
from overshooting and the antenna repair left the repaired routes in place.
Timing after the tree uses propagated clocks, at global route the routed
estimate, and at the end the extracted routes.

.. table:: Routing runs on the provisional netlist

   =================================  ===========  ===========  ===========  ===========
   Item                               6.97, slow   9.37, slow   6.97, both   9.37, both
   =================================  ===========  ===========  ===========  ===========
   Edges over adjusted capacity       7,000        5,980        8,025        6,581
   Routability after repair           routable     routable     not          routable
   Setup slack at global route (ns)   -0.756       -1.224       -2.788       -0.653
   Hold slack at global route (ns)    -0.011       +0.002       -0.383       +0.096
   Router violations                  0            0            1,589        0
   Wiring faults                      0            0            10           0
   Setup slack, extracted (ns)        -1.059       -0.797       (stopped)    -0.269
   Total negative setup (ns)          -12.443      -6.102                    -0.806
   Hold slack, extracted (ns)         +0.005       +0.050                    -0.046
   Antenna nets, final                0            0                         0
   vclk latency, extracted (ns)       2.88 - 3.36  3.23 - 3.85               2.68 - 3.12
   vclk skew, extracted (ns)          0.48         0.62                      0.43
   =================================  ===========  ===========  ===========  ===========

With both corners the clock stage put 1,182 hold buffers into the smaller
layout, and after repair at global route its route failed the routability
check (10,133 edges over the adjusted capacity), which stopped the run.
Forced on with ``FLOW_ALLOW_CONGESTION=1``, detailed routing left 1,589
violations and 10 wiring faults, and extraction stopped on them (RCX-0577),
so the check was right. The worst setup paths in every run are reset
recovery paths from ``u_vrst_sync`` through the reset fan-out, which repair
built as chains of buffers, not a tree; hold repair at the fast corner on
that fan-out is what takes setup from -0.01 to -0.65 ns at global route on
the larger die. The detailed router cured the antennas left after global
route with a few diodes. The GDS holds the kit's layouts of 64 cells, the
routed vias and the port labels on each metal's label datatype.

4 Not checked
=============

KLayout's DRC and LVS were not run on the GDS. The clock misses its 3.0 ns
insertion limit once extracted (by 0.12 ns on the 9.37 mm2 die in the last
run), the reset fan-out is not built as a tree, and the smaller layout does
not route once the fast corner's hold buffers are in. The hand-off views
(LEF and Liberty) are not written yet.
