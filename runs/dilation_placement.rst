.. ---------------------------------------------------------------------------
.. dilation_placement.rst : placement of the dilation's row pass
.. ---------------------------------------------------------------------------

==================================
Placement of the dilation row pass
==================================

1 Runs
======

All runs start from the floorplan of 8d6afbb and change only the placement
stage, each in its own build folder with ``FLOW_THREADS=4``; from run rp3 on,
the clock stage is that of ``clock_tree_routed.rst``. The dilation's paths
were judged on the global route with the technology LEF's cut resistance,
as the routed stages time them, and only placements that routed there went
on to the route stage.

.. table:: Runs

   =====  ===================================================================
   Run    Placement
   =====  ===================================================================
   base   the placement of 8d6afbb
   rp1    the row pass held in the pin channel under the dilation's first
          macro and 320 um of that channel's mouth (an exclusive region)
   rp2    rp1 with the first macro's capture flops in the region's group
   rp3    the row pass held in a block of 340 x 383 um of the centre beside
          the dilation's first macro, between the mouths of the channels
          above and below it
   cr1    rp3 with the clock stage of ct2 and no spacing rule on the tree
   cr2    cr1 with an inclusive region, so that other cells may stay in it
   =====  ===================================================================

The row pass is the y pass of ``morph_stage`` in the dilation: the two rows
of flops ``g_row``, their clock gates, the position and flush registers, the
row buffer (``row_lanes``, ``row_marker``, ``row_count``, ``y_room``) and the
combinational cells in front of those registers, found by tracing their
inputs back to the unit's other registers: 2,329 cells, about 50,000 um2.

2 Causes
========

The setup miss at sign-off ran from flush_y_active into row_lanes. In the
base placement the row pass lay in four channels of the west column: 314 of
the g_row cells under label bank 0, 322 under bank 1, flush_y_active and
y_pos under bank 0, and row_lanes under the dilation's second macro. The
macros block Metal1 to Metal4, so each hop between two channels went round
a macro's east end, some 1,100 um. On the global route the worst path made
four such hops:

::

   0.285  0.204   4.349 v rebuffer24867/Y (sg13g2_inv_8)     (339, 1232)
   0.014  0.589   4.937 ^ u_dilate._4741_/Y (sg13g2_nand2_1)  (341, 1467)
   0.322  0.236   5.174 ^ fanout77027/X (sg13g2_buf_8)        (343, 1470)
   0.009  0.623   5.797 v u_dilate._4978_/Y (sg13g2_nor2_2)   (339, 1255)
   0.460  0.339   7.183 v rebuffer37099/X (sg13g2_buf_4)      (225, 1463)
   0.047  1.809   8.992 v u_dilate._5749_/X (sg13g2_or4_1)    (222, 1240)
          0.148   slack (MET)  u_dilate.row_lanes[0][2]$_DFFE_PP_/D

The columns are load in pF, delay and arrival in ns, and the cell's place.
The placement estimate does not see the detours: it read +0.93 ns on the
same ends. The dilation's 103,000 um2 of cells exceed what its own two
channels hold at the placement density, so the placer spilled the row pass
into the label banks' channels, while the channel under the first macro was
left a quarter full.

3 Fixes tried
=============

A region held the row pass for global placement only; it was removed before
the repairs, so that their buffers could go anywhere.

* rp1: in the first channel the row pass routed without a detour, but the
  region's group at 200 um of mouth needed more than the placement density,
  the placer raised it for the whole die to 0.65 (GPL-0302) and the
  union-find path fell to -1.03 ns; at 320 um this was avoided. The
  exclusive region also pushed the macro's own capture flops out of the
  channel: ``read_data[30]`` then read -0.88 ns behind an inv_2 driving
  0.362 pF.
* rp2: with the capture flops kept, the channel itself was the problem. The
  routability check refused the global route, with 477 foretold violations
  among 189 nets inside the channel at (346, 634).
* rp3 and cr1: in the centre block the row pass routes clean. On the global
  route cr1 read the dilation's worst end at +1.25 ns (base +0.15 ns), and the
  design at -0.015 ns (base -0.220 ns), both with the LEF's cut resistance.
  rp3, with the tree's spacing rule, failed the routability check at the
  east channel mouths; cr1, without it, passed.
* The routed cr1 lost elsewhere. The flow read -0.393 ns, TNS -3.63 ns, on
  the accumulator's ``u_terms.scaled_y_4`` paths, where ct2 on the base
  placement read +0.442 ns. The displaced cells of the centre block (union
  entries and erosion logic) moved the accumulator's terms.
* cr2 with an inclusive region kept the dilation at +1.33 ns but read
  -0.774 ns after repair on the global route; it was stopped there.

4 Results
=========

The table gives the figures of the runs that reached the global route.

.. table:: Placement runs

   ==============================  ========  ========  ========  ========  ========  ========
   Item                            base      rp1       rp2       rp3       cr1       cr2
   ==============================  ========  ========  ========  ========  ========  ========
   Placed WNS, ideal clocks (ns)   +0.094    +0.149    +0.620    +0.588    +0.588    +0.649
   Congested areas, placement      13,682    12,881    15,283    11,879    11,879    12,156
   Routability check               pass      pass      fail      fail      pass      pass
   row_lanes worst, global (ns)    +0.148    -0.276              --        +1.25     +1.33
   Global-route WNS, flow (ns)     +0.110    -0.840              --        +0.131    -0.774
   Routed WNS, flow (ns)           -0.047                                  -0.393
   ==============================  ========  ========  ========  ========  ========  ========

The region was not taken; the placement stage is that of 8d6afbb. With the
clock tree of ct2 the dilation's paths meet at sign-off (``clock_tree_routed.rst``),
but they still run round the macros, and the flow reads +0.47 ns on them.

5 Not done
==========

- No region was routed to a sign-off; cr1 was judged on the flow's
  extraction alone.
- The dilation's cells were not put in order with the other units of the
  west column (label bank channels, erosion) by a second region, nor was
  the macro order of the column changed, which would change the floorplan
  that the specification describes.
- Only one placement seed was run for each variant, so the loss of cr1 on
  the accumulator is not separated from the placer's draw.
