.. ---------------------------------------------------------------------------
.. rtl_freeze.rst : RTL freeze of revision A and its outline
.. ---------------------------------------------------------------------------

==========================
RTL freeze of revision A
==========================

1 Freeze
========

The RTL of revision A is frozen at the sources of commit c074c36, which
brings the merge queue, the tables without valid bits, the R current-table
find ports and the labeler's one-row write delay at four lanes
(specification, sections 3.1, 4.4 and 5 to 7). Later commits leave
``rtl/`` unchanged. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit. The freeze before
it (commit 0a074ce, outline 10.48 mm2) is kept in the history of this
file.

The frozen netlist has 140,791 cells, 20,483 flops and 2.184 mm2 of
standard cells as synthesized, against 177,545 cells, 25,509 flops and
2.697 mm2 before (run record merge_queue_rtl).

2 Outline at freeze
===================

The specification sets the outline at 60% utilization of the routed
standard-cell area at freeze, width 1.5 times height, with a 20 um margin
(section 14.1). A first routed run of the frozen netlist, freeze_probe on a
7.956 mm2 die, measured the routed cell area. The outline was drawn from it
and the netlist taken through the whole flow on that outline in run
freeze_a.

.. table:: Outline from the routed cell area

   ==============================  ====================================  ===================
   Item                            Derivation                            Value
   ==============================  ====================================  ===================
   Routed standard-cell area       freeze_probe, cells, buffers and      2.921 mm2
                                   tree, no fill
   Macros                          12 x 512x64, 12 x 256x32              2.956 mm2
   Core at 60%                     2.956 + 2.921 / 0.6                   7.824 mm2
   Core in whole rows and sites    ``FLOW_DIE_AREA=8070000``             3436.80 x 2275.56 um,
                                                                         7.821 mm2
   Die                             core + 40 um                          3476.96 x 2318.24 um,
                                                                         8.060 mm2
   Revision-B strip                5% of die height + 10 um              126 um
   Routed cells on that outline    freeze_a                              2.920 mm2, 60.0%
   Outline under 7 mm2             routed cells at most                  2.297 mm2
   ==============================  ====================================  ===================

At 8.06 mm2 each column of the floorplan holds six 512x64 macros (run
record floorplan_60). The strip holds standard cells at 72.1% against
63.3% over all rows.

3 Runs
======

Both runs start from the synthesized netlist of the frozen RTL with eight
threads and go through placement, the clock tree, global and detailed
routing, the two repair rounds on sign-off's parasitics, and the final
stage with fill.

.. table:: Runs of the frozen netlist

   ==================================  ===============  ===============
   Figure                              freeze_probe     freeze_a
   ==================================  ===============  ===============
   Die                                 7.956 mm2        8.060 mm2
   Utilization, routed                 61.3%            60.0%
   Setup at global route               -0.651 ns        -0.288 ns
   Router's check, first pass          1,363            2,237
   Router violations, detailed route   0                0
   Sign-off parasitics, first round    -0.272 ns        +0.224 ns
   Cells added by the repair rounds    1,461            2
   Setup, sign-off parasitics, last    +0.006 ns        +0.224 ns
   Hold, fast corner, last             +0.014 ns        +0.032 ns
   Setup, final stage                  +0.128 ns        +0.296 ns
   ==================================  ===============  ===============

Both ran at commit f4f430d. freeze_a was run again at 1872298, whose flow
is the same, in a build folder of another name, and gave the same final
cell area and slacks.

4 Open
======

The outline misses the specification's 7 mm2 by 1.06 mm2. The routed cell
area is 1.27 times what 7 mm2 allows at 60%. The registers alone, 20,483
scan flops with their share of the clock tree, take about 1.3 mm2 routed.
