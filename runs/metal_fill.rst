.. ---------------------------------------------------------------------------
.. metal_fill.rst : fill of the block's GDS against the kit's density rules
.. ---------------------------------------------------------------------------

=============================
Metal, Activ and GatPoly fill
=============================

1 Run
=====

``flow/fill.py`` adds fill shapes to the streamed GDS in the top cell of
the block, on the kit's filler datatype (22) of Activ, GatPoly, Metal1 to
Metal5 and TopMetal1. It is run in batch with the GDS named by environment
variables, and uses four threads unless told otherwise.

::

   FILL_INPUT=build/void_engine/6_final.gds FILL_OUTPUT=build/void_engine/6_final_fill.gds \
   FILL_TOP=void_engine FILL_THREADS=4 klayout -zz -r flow/fill.py

Each layer is filled in tiles by forked worker processes, one per thread,
which share the layout read by the parent and hand their shapes back in a
scratch OASIS file. The figures of sections 3 and 4 were made on the routed
and merged GDS of the block (``6_final.gds``). The columns named 727b4b5
come from the script of that commit, which placed grid shapes and phased
squares on Metal1 to Metal5, and the others from the script of this change.
Section 5 keeps the figures of an earlier version on an unrouted test
input.

2 Method
========

The free space of each layer is found per tile from the layer's drawing
and pin shapes, less the keepouts in the table below. The die edge is kept
at the same distance as the layer's own drawing.

======================  ===============================  ====================================
Layer                   Keepout                          Shapes (um), space between them
======================  ===============================  ====================================
Activ, GatPoly          cell and macro boxes + 1.1       4.5 x 4.5 Activ crossed by a 5.0 x 3.0
                                                         GatPoly strip, then 2.0 x 2.0 by
                                                         2.5 x 0.8, space 1.0
Metal1 to Metal4        own layer + 0.42, macro boxes    free space cut into pieces of 1.0 to
                        + 0.42                           5.0 on a side, space 0.6
Metal5                  own layer + 0.42                 as Metal1 to Metal4, space 2.0 where
                                                         the free space is open
TopMetal1               own layer + 3.0                  10 x 10, 5 x 5, space 3.05
======================  ===============================  ====================================

On Metal1 to Metal5 the free space itself is the fill. It is first opened
by 1.0 um, which removes every part narrower than MFil.a1 allows. Lines
0.6 um wide across the routing direction (x for Metal1, Metal3 and Metal5,
y for Metal2 and Metal4) then cut it every 5.6 um, so that a channel
between two wires becomes a row of strips as wide as the channel. Pieces
still wider than 5.0 um (MFil.a2) are cut again by lines along the routing
direction. After each cut the pieces are opened again. A piece that still
fails the width or space check, where two squares of the opening meet at a
corner, is dropped. The tiles are 196 um, a whole number of lattice steps,
and are filled to 0.3 um from their edges.

The keepout of 0.42 um is the kit's MFil.c. The kit's deck checks 0.42 um
between fill shapes (MFil.b) and its rule table gives 0.6 um, so 0.6 um is
used. On Metal5 the SRAMs leave large open areas, where fill at that space
would bring 800 um windows to about 80%, over the 75% of MFil.k. The open
pieces of Metal5 are therefore cut with 2.0 um lines. That estimate comes
from fill and drawing summed per tile, not from the kit's run.

The large front-end shapes lie on a grid from the die's origin, in tiles of
198 um, and the small front-end shapes and TopMetal1 are aligned to each
free polygon. Where that puts two shapes closer than the space, both are
removed.

3 Cause and fix
===============

The script of 727b4b5 left Metal2 to Metal5 under the 35% minimum (M2.j to
M5.j) and failed the 800 um windows of M2Fil.h to M4Fil.h. Its shapes kept
1.2 um between each other, which the kit's rule table gives as the spacing
of its own fill pattern (MFil_space) rather than as a rule, and its small
squares sat on phased grids, so a channel between two wires took a square
only where the grid happened to line up. The table compares its fill with
the free space that is at least 1.0 um wide, outside the SRAMs on Metal1 to
Metal4 and over the whole die on Metal5, both in percent of the die. The
free space was measured separately on the same GDS with the same keepouts.

==========  ============  ==============  ================
Layer       Free space    Fill, 727b4b5   Fill, this change
==========  ============  ==============  ================
Metal1      24.66         10.53           21.31
Metal2      34.35         10.93           26.60
Metal3      25.38         8.43            20.43
Metal4      35.06         11.42           28.06
Metal5      46.20         16.83           29.67
==========  ============  ==============  ================

The old fill used about a third of the free space. Filling the free space
itself at the 0.6 um space uses 77% to 86% of it on Metal1 to Metal4, and
64% on Metal5 with the wider cut in open areas. The SRAMs hold 28% of the
die and their own Metal1 to Metal4 count in the density, at 38% to 47% of
their area, so they are still not filled on those layers.

4 Results on the routed GDS
===========================

The kit's density run (``run_drc.py --density_only``) gave the global
densities below in percent. The column without fill is the figure after
fill less the fill's share of the die. The run took 1,415 s on four threads
and peaked at 3.7 GB. The front end of 727b4b5 was not measured with its
corrected shapes, and the present front end is the same.

==========  ==========  ==========  ============  ==========
Layer       No fill     727b4b5     This change   Limits
==========  ==========  ==========  ============  ==========
Activ       33.43       not run     38.03         35 to 55
GatPoly     20.63       not run     23.91         15
Metal1      29.12       39.65       50.43         35 to 60
Metal2      17.83       28.76       44.43         35 to 60
Metal3      23.44       31.87       43.88         35 to 60
Metal4      22.49       33.91       50.56         35 to 60
Metal5      17.90       34.73       47.57         35 to 60
TopMetal1   11.55       49.59       49.59         25 to 70
TopMetal2   0.00        0.00        0.00          25 to 70
==========  ==========  ==========  ============  ==========

::

   Violated rules are : {'TM2.c'}

Every other density rule passes. On the metals these are M1.j to M5.j,
the maxima M1.k to M5.k, and MnFil.h and MnFil.k on every 800 um window,
and on the front end AFil.g to AFil.g3 and GFil.g. TM2.c is left because
TopMetal2 belongs to the top level.

The fill that this change added is given in the table below.

==========  ==========  ==========  ========
Layer       Shapes      Area um2    Of die
==========  ==========  ==========  ========
Metal1      205,329     2,233,213   21.31%
Metal2      226,228     2,787,738   26.60%
Metal3      168,132     2,141,529   20.43%
Metal4      206,550     2,940,968   28.06%
Metal5      236,763     3,109,256   29.67%
TopMetal1   42,009      3,986,400   38.04%
Activ       34,321      481,686     4.60%
GatPoly     34,321      344,164     3.28%
==========  ==========  ==========  ========

The main deck and the extra rules were run on three windows of 100 x 100
um, cut from the routed GDS with and without fill: rows in the core at
(1900, 1000), the lower left corner of a single-port SRAM with its halo and
rows at (3110, 1220), and the die's southwest corner at (0, 0). Fill shapes
within 1 um of a window's edge were left out of the filled windows, so that
the cut edge adds no fill marker. The table gives the markers of both
decks.

==========  ====================  ====================  ======================
Window      Fill shapes, metals   Markers without fill  Markers with fill
==========  ====================  ====================  ======================
core        871                   1,154                 1,154
macro       582                   1,200                 1,200
corner      1,117                 335                   335
==========  ====================  ====================  ======================

Every rule has the same count with and without fill in all three windows,
so the fill adds no marker of either deck there. The markers of both were
not analysed further.

The first run of the core window found one Metal2 piece 6.16 um long with a
waist of 0.97 um (M2Fil.a2 and M2Fil.a1) on the edge of a tile, where two
pieces of neighbouring tiles met because only the first cut had lines on
the tile edges. The tiles are now filled to half the space from their
edges. A flat check of the merged fill of the whole die against the kit's
values then found no piece over 5.0 um, none under 1.0 um wide and none
closer than 0.42 um, but five pairs of corners on Metal2 and Metal4 at
0.5998 um. Their markers had no area and selected no piece, so the markers
are now widened by one unit. That removed ten pieces, none of them in the
three windows, and the same check then came out clean at 0.6 um. The
figures of this section are from the script with both fixes, the window
runs excepted, which read the GDS of the first fix.

The fill took the times below on four threads (``FILL_THREADS=4``, cores 11
to 14), on a machine shared with other layout runs. The peak resident size
was 1.5 GB. A second run took 127 s and gave the same shapes. The script
of 727b4b5 took 406 to 498 s.

==================  ==========
Step                Time (s)
==================  ==========
Read GDS            11
Metal1              42
Metal2              21
Metal3              12
Metal4              11
Metal5              6
TopMetal1           5
Activ, GatPoly      3
Write GDS           12
Total               123
==================  ==========

5 Unrouted test input (earlier version)
=======================================

Before a routed GDS existed, the per-polygon version of the script was run
on the clock-tree database of 04b8d41 (``4_cts.def``, placed and
unrouted), streamed by ``flow/gds.py``, both as it was and with the flow's
fill cells placed (172,056 instances). The final GDS has fill cells in
every free row site, and those rows take no front-end fill. Its first
version left out the Metal1 squares between the row rails, and its first
window check found two Metal5 shapes 0.21 um apart at a via pad corner,
where two pieces of one polygon had been aligned separately. Both were
fixed before these figures were taken. The table gives the kit's global
densities in percent (``run_drc.py --density_only``).


==========  ==============  ==============  ==============  ==============  ==========
Layer       Rows empty,     Rows empty,     Fill cells,     Fill cells,     Limits
            before          after           before          after
==========  ==============  ==============  ==============  ==============  ==========
Activ       31.41           36.60           34.67           39.22           35 to 55
GatPoly     13.36           16.95           18.23           21.45           15
Metal1      32.43           40.14           32.43           40.14           35 to 60
Metal2      13.30           42.86           13.30           42.86           35 to 60
Metal3      14.52           44.32           14.52           44.32           35 to 60
Metal4      16.03           45.59           16.03           45.59           35 to 60
Metal5      8.45            46.72           8.45            46.72           35 to 60
TopMetal1   11.52           49.60           11.52           49.60           25 to 70
TopMetal2   0.00            0.00            0.00            0.00            25 to 70
==========  ==============  ==============  ==============  ==============  ==========

After fill the only density item on either input is TM2.c. The rules on
800 um windows (AFil.g2, AFil.g3, MnFil.h, MnFil.k) pass on every window.

::

   Violated rules are : {'TM2.c'}

Before fill, the input with fill cells broke AFil.g, M1.j to M5.j,
M2Fil.h to M5Fil.h, TM1.c and TM2.c, and the one without also GFil.g. On
the first, the fill cells' own Activ and GatPoly give the front end most of
its margin, since the rows take no fill shapes.

The main deck and the extra rules were run on three windows cut from the
filled and the unfilled GDS: the die's southwest corner (250 x 250 um), the
corner of a two-port SRAM with its halo and rows (300 x 300 um), and rows
in the core (250 x 250 um). Every marker on a fill rule lies on the cut
edge of the window, where fill shapes are cut narrow (AFil.a1, GFil.b,
GFil.j, MnFil.a1, TM1Fil.a). Every other rule has the same count with and
without fill.

=========  ======================  ======================  ================
Window     Markers without fill    Markers with fill       On the cut edge
=========  ======================  ======================  ================
corner     424                     487                     63
macro      2,106                   2,180                   74
core       2,224                   2,255                   31
=========  ======================  ======================  ================

The fill took 163 to 193 s for the full die (3.63 x 2.42 mm, 2.3 million
fill shapes) on two to four threads. The table gives the fill that it
added on the input with fill cells.

==========  ==========  ==========  ========
Layer       Shapes      Area um2    Of die
==========  ==========  ==========  ========
Metal1      179,923     677,182     7.71%
Metal2      329,479     2,597,167   29.56%
Metal3      336,860     2,618,144   29.80%
Metal4      329,490     2,597,178   29.56%
Metal5      461,402     3,361,757   38.26%
TopMetal1   35,649      3,345,900   38.08%
Activ       30,200      399,569     4.55%
GatPoly     30,200      283,415     3.23%
==========  ==========  ==========  ========

6 Not checked
=============

- TM2.c (global TopMetal2 density of 25%) fails, because TopMetal2 belongs
  to the top level and the block draws none. The top level's fill closes it.
- The main deck and the extra rules ran with fill on the three windows of
  section 4 only, never on the full die.
- LVS was not run on the filled GDS.
- The fill lies 0.42 um from the drawing on every metal and adds to the
  capacitance of the signal wires. Sign-off extracts the unfilled GDS, so
  no timing run has seen the fill.
- The kit's rule table lists 2.0 um under MFil_a1, while its deck checks a
  minimum fill width of 1.0 um. The fill follows the deck. Pieces with a
  part narrower than 2.0 um hold 10% of the fill area on Metal1, 46% on
  Metal2, 38% on Metal3, 34% on Metal4 and 23% on Metal5, so Metal2 would
  not reach 35% under the larger value.
- Metal1 to Metal4 are not filled over the SRAMs, whose own drawing is
  taken as closed.
