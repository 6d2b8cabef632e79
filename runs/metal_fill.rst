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

No routed GDS of the block existed, so the test input was the clock-tree
database of 04b8d41 (``4_cts.def``, placed and unrouted), streamed by
``flow/gds.py``. The final GDS has fill cells in every free row site, and
those rows take no front-end fill. A second input was therefore made from
the same database with the flow's fill cells placed (172,056 instances),
and it is the one that the figures below describe unless noted.

2 Method
========

The free space of each layer is found in tiles of 200 um on four threads,
from the layer's drawing and pin shapes, and then filled in passes, large
shapes first. The keepouts and shapes are listed in the table below.

======================  ===============================  ====================================
Layer                   Keepout                          Shapes (um), space between them
======================  ===============================  ====================================
Activ, GatPoly          cell and macro boxes + 1.1       4.5 x 4.5 Activ crossed by a 5.0 x 3.0
                                                         GatPoly strip, then 2.0 x 2.0 by
                                                         2.5 x 0.8, space 1.0
Metal1 to Metal4        own layer + 0.42, macro boxes    2 x 5 (Metal2 and Metal4 5 x 2, pitch
                        + 0.42                           3.2 x 6.2), 2 x 2, 1 x 1, space 1.2
Metal5                  own layer + 0.42                 as Metal1 to Metal4
TopMetal1               own layer + 3.0                  10 x 10, 5 x 5, space 3.05
======================  ===============================  ====================================

The die edge is kept at the same distance as the layer's own drawing. The
large shapes lie on a grid from the die's origin. The small ones are
aligned to each free polygon, and any two of them closer than the space
are both removed. The fill is placed as cell instances and flattened into
the top cell, so that the GDS keeps the database's cells.

The first version let the small passes see only the parts of polygons that
had taken a large shape, so Metal1 fill in the rows (strips 2.5 um high
between the rails) was left out. It added 1.60% of Metal1, for about 34.0%
in all. The small passes now take the untouched polygons as well. The
first window check then
found two Metal5 fill shapes 0.21 um apart at a via pad corner, where the
fill had aligned two pieces of one polygon separately. Such pairs are now
removed.

3 Results
=========

The table gives the kit's global densities in percent
(``run_drc.py --density_only``) before and after fill, on both inputs.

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

4 Not checked
=============

- TM2.c (global TopMetal2 density of 25%) fails, because TopMetal2 belongs
  to the top level and the block draws none. The top level's fill closes it.
- The main deck and the extra rules ran on the three windows only, not on
  the full die.
- The input is unrouted. Routing adds Metal1 to Metal5 and takes free space,
  so the metal densities after fill will differ on the routed GDS.
- LVS was not run on the filled GDS.
- Metal1 to Metal4 are not filled over the SRAMs, whose own drawing is
  taken as closed.
