.. ---------------------------------------------------------------------------
.. revision_b_strip.rst : revision B on the frozen outline, first attempt
.. ---------------------------------------------------------------------------

=============================================
Revision B on the frozen outline, attempt 1
=============================================

1 Run
=====

Revision B was built by the ECO stages of ``eco/`` on the final database of
run freeze_a (commit 7ceff33, A's die 3476.96 x 2318.24 um), in run
b_freeze_1. The stages are those of release 1.1 unchanged. An earlier trial,
b_probe, ran the same stages on freeze_probe's 7.956 mm2 database.

The new edge lies 117.18 um lower (5.1% of the height), so the core loses
33 rows and B's utilization rises from 60.0% to 65.1%. Unlike release 1.1,
A's rows now fill the strip, so the edge displaces cells:

::

   outline: north edge from 2318.24 to 2201.06 um (117.18 um, 5.1% of the height), core top 2188.62 um
   place: 14084 cells displaced by the new edge, 166097 locked
   route: wires of 14914 nets removed, 0 of them only for wire above the new edge
   [INFO GRT-0752] Incremental routing of 14914 nets left an overflow of 107540.

The 14,084 displaced cells are 7.8% of the standard cells, under the 25%
limit. Detailed routing of the changed nets started from 219,451
violations and still had 121,653 after seven iterations and 12 minutes,
when it was stopped. b_probe had 31,880 after 17 iterations and 25
minutes, and was stopped as well.

2 Cause
=======

The incremental placement starts the displaced cells at the new edge and
may move nothing else. The rows below the edge are the north band, whose
density in A is 76.9%, and the strip held 72.1%, so the band has no room
for them. The placer pushed them through the band into the centre. The
table gives where the displaced cells were placed, by height.

.. table:: Displaced cells by height after the incremental placement

   ==================  =====================  =======
   Height (um)         Region in A            Cells
   ==================  =====================  =======
   2150 to 2201        band, under new edge       174
   1700 to 2150        north band               3,772
   1200 to 1700        centre, top third        8,013
   below 1200          centre                   2,125
   ==================  =====================  =======

Most of them therefore lie 500 to 1,000 um from the cells that they
connect to, which the locked cells of the band and the centre leave no
tracks for. The overflow of 107,540 after the incremental global route is
the result.

3 Next attempt
==============

The edge has to take cells with it, as the requirements describe, so that
the north region packs down as a whole rather than sending the strip's
cells to the centre. The next attempt frees every cell between the new
edge and the bottom of the north band for the incremental placement, and
keeps the rest locked. The band and the strip together hold about a fifth
of A's cells, so the moved share stays under the 25% limit, and the region
goes from about 75% to about 85% density. Its changed nets are routed again
by the same stages, and the repair rounds follow.

4 Not checked
=============

Neither run reached repair, timing, fill or the project's checks of
revision B. B has not been rebuilt on the frozen outline, so its figures in
the README are those of release 1.1.
