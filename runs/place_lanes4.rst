.. ---------------------------------------------------------------------------
.. place_lanes4.rst : placement of the LANES 4 design on the trial die
.. ---------------------------------------------------------------------------

=========================================
Placement of void_engine at LANES 4
=========================================

1 Run
=====

Commit d74240d, ``make test-flow`` in a clean checkout (synthesis,
floorplan with scan swap and power grid, placement with scan stitch, the
floorplan check and the early sign-off). The die was sized for 60%
utilization with the cells after scan and repair, because the 7 mm2
outline holds this netlist only at 84% (run ``design_place_4`` of
``first_design_runs.rst``). Clocks are ideal.

2 Results
=========

The table compares this run with the LANES 4 placement on the 6.97 mm2
outline, which used the RTL before the union-find find path was rebuilt.

.. table:: Placement at LANES 4

   ===========================  =====================  =====================
   Item                         6.97 mm2, 6094b69+wt   8.62 mm2, d74240d
   ===========================  =====================  =====================
   Synthesized cells            160,032                170,742
   Synthesized flops            23,963                 24,003
   Synthesized area             2.56 mm2               2.59 mm2
   Cells after scan and repair  3.18 mm2               3.19 mm2
   Utilization                  83.9%                  59.0%
   Density, north band          99.4%                  82.4%
   Density, west column         100.1%                 67.8%
   Density, east column         96.2%                  66.0%
   Density, centre              99.0%                  65.0%
   Worst setup slack            -45.71 ns              -1.51 ns
   Total negative setup slack   -74,028 ns             -2,967 ns
   Worst hold slack             -0.65 ns               -0.70 ns
   Die over routing capacity    66%                    12%
   ===========================  =====================  =====================

The worst setup paths run from the union-find's label register
(``u_union.fi_label``) through the 256-to-1 find and the bypass compare
into ``u_union.ui_value``, and from the labeler's previous-row labels into
its row buffer (``u_label.g_row[*].g_slot[*].labels``):

::

   Startpoint: u_union.fi_label[11]$_DFF_P_
   Endpoint: u_union.ui_value[10]$_DFF_P_
      1.21    5.90 ^ u_union._186975_/Y (sg13g2_nor4_1)
           8.86   data arrival time
           7.35   data required time
          -1.51   slack (VIOLATED)

The global route after placement finds 12% of the die short of tracks, up
to 321% near (2001, 2030) um, in the north band's shared channel between
the first and second rows of record macros.

3 Cause and next step
=====================

The find mux is built of nand4 and nor4 stages with weak drive (1.21 ns on
one nor4), so it is both slow and large. The union-find still takes 1.34
mm2 of the 3.19 mm2, which is the reason the die is 8.62 mm2 against the
specification's 7 mm2. The next attempt is in the RTL: a find of fewer
entries per port (the current table holds only the labels of the slice,
allocated in order) and a merge log that is not rewritten, both named in
``union_find_area.rst``. The north band channel needs its 60 um width
checked against the record words' 384 read and write wires.

4 Second run
============

Commit be7769c, the same flow in a clean checkout after the resolver's
64-entry merge queue (af4c595) and the union-find decode change (729eedc),
on a die widened to 8.79 mm2 because the cells grew to 3.28 mm2:

.. table:: Placement at be7769c

   ===========================  =====================
   Item                         8.79 mm2, be7769c
   ===========================  =====================
   Synthesized cells            174,378
   Synthesized flops            25,064
   Synthesized area             2.67 mm2
   Cells after scan and repair  3.28 mm2
   Utilization                  58.8%
   Worst setup slack            -8.21 ns
   Total negative setup slack   -12,363 ns
   Worst hold slack             -0.67 ns
   Die over routing capacity    14%
   ===========================  =====================

The worst paths now end in the accumulator's write register::

   u_accum.sums_write[210]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.06   15.28   -8.21 (VIOLATED)
   u_accum.saturated_write$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.38   14.89   -7.51 (VIOLATED)

They start at ``u_accum.forward_6`` and pass the forwarding mux and the
32-bit saturating add in one stage. The same paths read -4.69 ns in an
earlier placement of nearly the same netlist, so their wires, not only their
logic, vary with the draw. The add needs its own stage after the forwarding
select, with forwarding extended by one stage.

5 Not checked
=============

Clock tree, routing, hold repair and extraction were not run on this
netlist. The early sign-off's result is in ``runs.csv``.
