.. ---------------------------------------------------------------------------
.. revision_b_strip.rst : revision B on the frozen outline, attempts 1 and 2
.. ---------------------------------------------------------------------------

=======================================
Revision B on the frozen outline
=======================================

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

3 Attempt 2
===========

The edge has to take cells with it, as the requirements describe, so that
the north region packs down as a whole rather than sending the strip's
cells to the centre. Attempt 2 (run b_freeze_2, placement script of commit
71c1e5e) freed the cells of the rows below the new edge, from the edge
down, until the freed rows held their cells at 80%, or until the freed and
displaced cells reached 20% of all cells, and placed them incrementally at
the region's density.

::

   place: rows freed from the new edge down to 1659.42 um, 140 rows at 120.8%
   place: 14084 cells displaced by the new edge, 21629 freed below it, 144468 locked
   place: 35637 cells moved
   [INFO GRT-0752] Incremental routing of 37005 nets left an overflow of 279088.
   route: 671590 router violations, 9 wiring faults

The share limit stopped the region at the bottom of the north band, where
its cells would need 120.8% of its rows. At 80% the region would have
reached 1111 um, with 80,567 cells moved, 45% of all. The band's macros
take most of the height between the edge and the centre, so the rows that
remain under the new edge cannot hold the strip's cells and the band's
logic together, and the freed cells were pushed into the centre as in
attempt 1, now with 37,005 nets to route again. The placement of attempt 1
was restored (commit fea2d7f).

.. table:: Attempts on revision B's placement

   ==========================  ==============  ==============
   Figure                      b_freeze_1      b_freeze_2
   ==========================  ==============  ==============
   Cells displaced             14,084          14,084
   Cells freed below the edge  0               21,629
   Cells moved                 14,084 (7.8%)   35,637 (19.8%)
   Nets routed again           14,914          37,005
   Overflow, incremental GRT   107,540         279,088
   Router violations           121,653         671,590
   ==========================  ==============  ==============

4 Cause and next attempt
========================

The north band holds 76.9% cells in A and the strip 72.1%, above the mean
of 63.3%, and removing 117 um of the strip takes 46% of the rows above the
band's bottom. Whatever the placement, about 0.12 mm2 of cells must go
below the band, through channels that the band's word slices already fill.
The next attempt belongs in A's placement rather than in B's: hold the
north band and the strip at the mean density in A, so that the rows left
under B's edge can take the displaced cells near their nets, and judge it
by the overflow of B's incremental global route before any detailed
routing.

5 Not checked
==============

Neither run reached repair, timing, fill or the project's checks of
revision B. B has not been rebuilt on the frozen outline, so its figures in
the README are those of release 1.1.
