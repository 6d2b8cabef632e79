.. ---------------------------------------------------------------------------
.. place_repair.rst : setup repair and capture flops at placement
.. ---------------------------------------------------------------------------

=============================================
Placement with setup repair and capture flops
=============================================

1 Runs
======

Three runs at LANES 4 on the 8.8 mm2 trial die, slow corner, ideal clocks,
8.0 ns with 0.24 ns of setup uncertainty.

.. table:: Runs

   ==============  ==========  ============================================
   Run             Commit      Change
   ==============  ==========  ============================================
   place_lanes4_2  be7769c     placement as before: repair of slew and
                               load only
   repair_probe    be7769c     the same database with a setup repair after
                               legalization
   place_repair    ab89895     RTL of ab89895, synthesis buffers removed
                               before placement, capture flops at the macro
                               pins, setup repair (commit c007fd0)
   ==============  ==========  ============================================

2 Causes
========

The -8.21 ns of be7769c was not logic depth. The worst path had fifteen
cells, and five of them drove long wires with a single-strength cell:

::

   0.74  2.82 v rebuffer38053/X (sg13g2_buf_1)
   2.72  5.54 ^ u_accum._32893_/Y (sg13g2_a221oi_1)
   2.72  8.26 v u_accum._32894_/Y (sg13g2_nand2b_1)
   2.07 10.33 ^ u_accum._41945_/Y (sg13g2_o21ai_1)
   2.59 12.92 ^ u_accum._41947_/X (sg13g2_xor2_1)
  -8.21   slack (VIOLATED)   u_accum.forward_6[0] -> u_accum.sums_write[210]

The placement stage repaired slew and load but never setup, so every long
wire kept the cell that synthesis had chosen for a short one. A setup
repair on the same database took the worst slack to -0.46 ns in 28 s. The
124 endpoints left were all read capture flops of the 512x64 macros
(``A_DOUT`` to ``read_data``, 6.42 ns clock-to-output), which the placer had
pulled away from their pins toward their loads.

The accumulator's stage-6 select was also one register driving 352 mux
inputs spread over the whole north band. Commit ab89895 gives each sum
word its own copy of the select, the store bit and its macro's read and
write controls, and keeps the saturated bit as a carried flag plus one
overflow bit per word, so that no select or carry crosses the band in
front of an add.

3 Fixes
=======

1. ``flow/place.tcl`` removes the 16,109 buffers that synthesis placed
   before anything had a location. Repair adds back what the placed wires
   need.
2. ``flow/capture.tcl`` puts each macro output's single flop in front of
   its pin, outside the halo, legalizes it and fixes it before the
   timing-driven pass (1,147 flops).
3. A setup repair follows legalization. Hold waits for the clock tree.

4 Results
=========

.. table:: Placement at LANES 4

   ===========================  ==============  ============  ============
   Item                         place_lanes4_2  repair_probe  place_repair
   ===========================  ==============  ============  ============
   Synthesized cells            174,378         174,378       175,842
   Synthesized flops            25,064          25,064        25,324
   Cell area after placement    3.28 mm2        not read      3.25 mm2
   Utilization                  58.8%           not read      58.2%
   Worst setup slack            -8.21 ns        -0.46 ns      +0.077 ns
   Total negative setup slack   -12,363 ns      -17.2 ns      0
   Worst hold slack             -0.67 ns        not read      -0.69 ns
   Die over routing capacity    14%             not run       12%
   ===========================  ==============  ============  ============

The worst endpoints of place_repair are in the labeler (bank address and
row buffer, +0.08 and +0.18 ns). Hold is repaired after the clock tree.
The floorplan check passed on place_repair, and the early sign-off passed
sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3.

5 Still open
============

Global routing of the placed design finds 12% of the die short of tracks,
up to 253% near (1714, 2045) um, the gap between the second and third
columns of the north band, and along the west edge of the east column
(x near 2820 um, y 200 to 1200 um), where the label banks' read data leaves
the 60 um pin channels. Clocks are ideal in all three runs.
