.. ---------------------------------------------------------------------------
.. revision_b_strip.rst : revision B on the frozen outline, three attempts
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

5 Runs on clear_a
=================

Revision A's present layout is run clear_a (commit 08507c8), rebuilt
exactly by the flow of 524057e. The ECO stages of 524057e ran on its final
database in ``make revision-b`` (run b_clear_1, eight threads), and two
trials ran by hand on four threads, b_clear_3 on a placement equal to
b_clear_1's (same database checksum) and b_clear_d85 on its input.
The edge moves as on freeze_a, and 12,077 of A's 178,753 placed standard
cells (6.8%) lie above the new core:

::

   outline: north edge from 2318.24 to 2201.06 um (117.18 um, 5.1% of the height), core top 2188.62 um
   place: 12077 cells displaced by the new edge, 166676 locked
   [INFO GRT-0752] Incremental routing of 12883 nets left an overflow of 84739.
   route: 72264 router violations, 81 wiring faults

In A the strip holds 63.1% cells and the north band 65.2%, against 61.5%
in the centre (placement density report of clear_a). The strip's cells are
mostly the label row buffer (``u_label.g_one_row``), the resolver's
entries and output stage and the accumulator's terms, whose other cells lie
in the band. The incremental placement put 2,764 of the displaced cells in
the band and 9,313 below it, as on freeze_a.

Detailed routing of b_clear_1 went from 164,740 violations to 72,264 in
its 30 minutes and stopped at its time limit with 81 opens. Before commit
524057e the stage then went on to extraction, which refuses a layout with
faults (RCX-0577), and ``make signoff`` ended there before either
sign-off. The stage now fails on the router's counts.

.. table:: Revision B on clear_a, judged at global route

   ===========  ==========================  =========================================
   Run          Change                      Result
   ===========  ==========================  =========================================
   b_clear_1    ECO stages of 524057e       incremental global route: overflow 84,739;
                                            detailed route: 72,264 violations and 81
                                            opens at its 30-minute limit
   b_clear_3    every net routed again on   first detailed routing 230,901 violations,
                b_clear_1's placement       30.7 a net where they lie; 11% of the die
                                            over capacity, 279% at (2664.0, 1684.8) um;
                                            stopped at the routability check
   b_clear_d85  placement target density    17% of the die over capacity, 355% at
                0.85 in place of 0.62,      (2390.4, 1684.8) um, at global route
                every net routed again
   clear_a      revision A, for comparison  first detailed routing 1,515 violations,
                                            0.2 a net; 2% of the die over capacity,
                                            134% at worst; routes clean
   ===========  ==========================  =========================================

6 Attempt 3: every net routed again
===================================

Attempt 3 tested whether the kept wires of A caused the overflow: in the
incremental route the 12,883 nets of the displaced cells must find tracks
among 168,000 nets whose wires stay. Run b_clear_3 removed the wires of
all 181,281 signal and clock nets of b_clear_1's placement and routed them
globally, clock nets first, as revision A's route stage does. The
routability check then predicted a first detailed routing with 230,901
violations, about 150 times A's, and the stage stopped before detailed routing:

::

   [WARNING GRT-9042] The design will not route. A first detailed routing leaves 230901 violations among 181281 nets, 30.7 a net where they lie
     The tightest area, (2664.0, 1684.8) (2692.8, 1713.6) um, asks for 279% of what detailed routing fills with ease; 11% of the die asks for over 100%
     (2649.5, 1036.7) (2736.7, 1094.6) um: 8512 violations, 27 nets
     (698.0, 1439.9) (806.5, 1497.4) um: 3697 violations, 11 nets
     (921.5, 1670.3) (989.9, 1728.1) um: 2859 violations, 39 nets

So the kept wires are not the cause: the placement itself asks for more
tracks than there are. The script of attempt 3 was taken back, and the
route stage keeps the untouched nets' wires as specification section 16
states.

A trial with the placement's target density raised to 0.85 (b_clear_d85)
kept 4,220 displaced cells in the band, against 2,764, and still sent
7,857 below it. It made the global route worse: 17% of the die over
capacity, at worst 355%.

7 Cause
=======

Every hot spot lies on the south face of the north band (y 1671 to
1735 um), at the mouths of the gaps between its macro columns, or at the
inner edges of the west and east columns. The band's three macro rows
leave only the gaps between columns, and channels to the sides, for
vertical wires: signals route on Metal2 to Metal5, the SRAMs block Metal1
to Metal4, and Metal5 runs east to west. The strip's 0.27 mm2 of cells
belong to logic whose other half stays in the band, and the placements put
only a quarter to a third of them in the band. The rest go below it, so each of their nets
to the band crosses its south face through a gap. Packing more of them
into the band (b_clear_d85) only moves the crowding to the band's own
south face.

The fault is therefore in A's floorplan rather than in B's ECO scripts:
the requirements' 66% assumes that the strip's cells can spread over the
core, and in this floorplan the logic of the strip can leave the band only
through its gaps. An ECO within the 25% move limit, with macros frozen,
does not change that. What would is a change of revision A: the strip's
logic placed where it can leave the north region without crossing the
band (for example the band's word logic in the channel rows and the strip
left to logic of the centre), or vertical signal routing over the band on
TopMetal1. Either is a new floorplan of A, with its own layout and sign-off,
and neither was tried.

8 Not checked
=============

No run of B reached repair, timing, fill or the project's checks of
revision B, so B has no figures on the frozen outline. The release run
(``make signoff``) reports B's layout as failed and each step that needs it
as not run.
