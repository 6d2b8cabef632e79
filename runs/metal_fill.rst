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
and merged GDS of the block (``6_final.gds``) by the script of this
change. Section 5 keeps the figures of the earlier version on an unrouted
test input.

2 Method
========

The free space of each layer is found per tile from the layer's drawing
and pin shapes, and then filled in passes, large shapes first. The keepouts
and shapes are listed in the table below.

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
large shapes of the metals and the front end lie on a grid from the die's
origin. Their tiles are a whole number of grid steps (198.4 um for the
metals, 198 um for the front end) and start in the middle of the space
between two columns, so that every grid shape falls in exactly one tile.

The small squares of Metal1 to Metal5 lie on a grid of their size plus the
space, which is moved through a set of phases (2 x 8 for the 2 um squares
of Metal1, 2 x 4 for its 1 um squares, 2 x 4 and 2 x 2 on the other
metals). Each phase takes the squares that fit in what the earlier ones
left, so the squares keep their space by construction. The phases in y let
Metal1 squares into the 2.5 um strips between the row rails, which do not
line up with a fixed grid. TopMetal1 and the small front-end shapes are
still aligned to each free polygon, because their free space is a few
large polygons. Where that puts two shapes closer than the space, both are
removed.

3 Run time
==========

The earlier version, which filled per polygon on the whole die in one
process, found the free space of the routed GDS in 65 s and placed Metal1
by 81 s, but its Metal2 passes ran for over 15 minutes and were stopped.
The small passes gave every free polygon its own 2 x 2 and 1 x 1 grid, and
on routed layers the free space is a mesh cut by wires into a great many
polygons. The KLayout tiling processor was tried next, with the fill as
boolean operations in each tile. It spent several times longer than the
same operations run directly on one tile, so the tiles now go to forked
workers.

The table gives the time per layer of the present script on four threads
(``FILL_THREADS=4``, cores 11 to 14). The machine was shared with a
sign-off run and with the density and window checks below, so the workers
got 2.2 to 2.7 cores, and the two runs differ by that load.

==================  ==========  ==========
Step                Run 1 (s)   Run 2 (s)
==================  ==========  ==========
Read GDS            13          9
Metal1              98          124
Metal2              106         138
Metal3              57          70
Metal4              59          70
Metal5              50          65
TopMetal1           5           5
Activ, GatPoly      3           5
Write GDS           11          12
Total               406         498
==================  ==========  ==========

Run 1 placed the large front-end shapes with a sizing call that took its
second argument as the sizing mode, so its Activ squares were 4.5 x 4.0
under a full 5.0 x 4.5 GatPoly box. Run 2 has the fix and made the GDS
checked below. The metal passes are the same code in both and gave the
same shapes. The peak resident size was 1.6 GB.

4 Results on the routed GDS
===========================

The fill that run 2 added is given in the table below.

==========  ==========  ==========  ========
Layer       Shapes      Area um2    Of die
==========  ==========  ==========  ========
Metal1      288,860     1,103,504   10.53%
Metal2      284,129     1,145,669   10.93%
Metal3      198,072     882,930     8.43%
Metal4      285,998     1,197,044   11.42%
Metal5      354,688     1,763,299   16.83%
TopMetal1   42,009      3,986,400   38.04%
Activ       34,321      481,686     4.60%
GatPoly     34,321      344,164     3.28%
==========  ==========  ==========  ========

The kit's density run (``run_drc.py --density_only``) on the GDS of run 1
gave the global densities below, which hold for run 2 on the metals. The
figures before fill are those after fill less the fill's share of the die.
Metal2 to Metal5 stay under the 35% minimum, and the 800 um windows of
M2Fil.h to M4Fil.h fail, because the routing takes the free space and the
small squares sit on a grid rather than on each polygon. The fill therefore
does not yet meet the kit's density rules on the routed GDS.

::

   Violated rules are : {'M5.j', 'M2Fil.h', 'M4Fil.h', 'M4.j', 'TM2.c', 'M3Fil.h', 'M2.j', 'M3.j'}

==========  ==========  ==========  ==========
Layer       Before      After       Limits
==========  ==========  ==========  ==========
Metal1      29.12       39.65       35 to 60
Metal2      17.83       28.76       35 to 60
Metal3      23.44       31.87       35 to 60
Metal4      22.49       33.91       35 to 60
Metal5      17.90       34.73       35 to 60
TopMetal1   11.55       49.59       25 to 70
==========  ==========  ==========  ==========

The Activ and GatPoly figures of that run (37.57 and 25.42) come from the
faulty front-end shapes of run 1, and the density run on run 2's front end
had not finished.

The main deck and the extra rules were started on the same three windows
as before (section 5), cut from the routed GDS with and without the fill
of run 2. The main deck had finished on the filled corner window, and the
table compares it with the unfilled one. Every rule has the same count
with and without fill, so the fill adds no marker of the main deck there.
The markers of both come from the cut edge and the die's own corner.

==========  ======================  ======================
Window      Main deck, no fill      Main deck, with fill
==========  ======================  ======================
corner      235                     235
==========  ======================  ======================

With the extra rules, the corner window has 39 more markers with fill, all
on fill rules (GFil.b, GFil.j, M1Fil.a1 to M5Fil.a1) and all on the cut
edge. Both decks on the macro and core windows with fill had not finished.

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
- M2.j to M5.j and M2Fil.h to M4Fil.h fail after fill (section 4).
- The front-end densities of run 2 were not measured.
- With fill, only the corner window has been through the decks.
- The main deck was never run on the full die with fill.
- LVS was not run on the filled GDS.
- Metal1 to Metal4 are not filled over the SRAMs, whose own drawing is
  taken as closed.
