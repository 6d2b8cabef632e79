.. ---------------------------------------------------------------------------
.. rtl_freeze.rst : RTL freeze of revision A and its outline
.. ---------------------------------------------------------------------------

==========================
RTL freeze of revision A
==========================

1 Freeze
========

The RTL of revision A is frozen at the sources of commit 0a074ce, which the
later commits leave unchanged in ``rtl/``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit.

2 Outline at freeze
===================

The specification sets the outline at 60% utilization of the routed
standard-cell area at freeze, width 1.5 times height, with a 20 um margin,
under 7 mm2. The routed design of run route_design (commit a400409, die
10.48 mm2) gives the figures below.

.. table:: Outline from the routed cell area

   ==============================  ====================================  ===================
   Item                            Derivation                            Value
   ==============================  ====================================  ===================
   Routed standard-cell area       cells, buffers and tree, no fill      3.660 mm2
   Macros                          12 x 512x64, 12 x 256x32              2.956 mm2
   Core at 60%                     2.956 + 3.660 / 0.6                   9.056 mm2
   Core, width 1.5 x height                                              3686 x 2457 um
   Die at 60%                      core + 40 um                          3726 x 2497 um, 9.30 mm2
   Revision-B strip at 60%         5% of die height + 10 um              135 um
   Outline under 7 mm2             routed cells at most                  2.297 mm2
   ==============================  ====================================  ===================

The floorplan was built again at the 60% outline (``FLOW_DIE_AREA=9300000``,
run freeze_outline) and taken through the clock tree and global route. The
router's check found it too crowded to route (14,310 violations in a first
detailed routing, the tightest at the east channel mouths), as it had found
the 9.6 mm2 trials (run record route_closure). Revision A therefore keeps
the 10.48 mm2 die (3964.6 x 2643.3 um) on which it routes, at 50.5%
utilization, with the revision-B strip of 5% of the die height plus 10 um
(142 um) along the north edge.

3 Open
======

The outline misses the specification's 7 mm2 by half again. The routed cell
area is 1.6 times what 7 mm2 allows. The registers alone take about
1.6 mm2 (25,509 scan flops), and the union-find 1.35 mm2 as synthesized.
