.. ---------------------------------------------------------------------------
.. unit_synthesis_trial.rst : first synthesis of the units one by one
.. ---------------------------------------------------------------------------

=====================================
Unit synthesis trial at LANES 8 and 4
=====================================

1 Run
=====

Each unit's RTL, as written so far, was synthesized alone at the slow corner
with the project's settings (registers kept by name and polarity, scan flops
and clock gates barred) and an 8 ns clock on its clk port, before the top
level existed. Ports had no delays, so the figures are close to an
area-driven build and will grow with the block's constraints and with scan
(about 14 um2 a flop).

2 Results
=========

The table lists standard cells, flops and cell area, macros excluded.

.. table:: Units alone

   ==============  =======  =====  ===========  =======  =====  ===========
   Unit            Cells 8  Flops  Area 8 um2   Cells 4  Flops  Area 4 um2
   ==============  =======  =====  ===========  =======  =====  ===========
   union_find      137,987  8,945    1,707,237   96,453  8,405    1,314,468
   label_scan       20,070  6,293      439,576   16,553  5,903      393,143
   feature_accum    27,897  3,904      418,781   27,897  3,904      418,781
   slice_resolver    9,188  3,059      212,764    9,188  3,059      212,764
   morph_stage x 2   7,590  2,366      167,468    7,960  2,288      169,790
   voxel_input       1,114    152       16,689    1,114    152       16,689
   reg_file            756    224       15,704      756    224       15,704
   mask_output          35     11          733       35     11          733
   Total           204,637 24,954    2,978,952  159,956 23,946    2,542,072
   ==============  =======  =====  ===========  =======  =====  ===========

feature_accum, slice_resolver, reg_file, voxel_input and mask_output were
synthesized at one setting only, so their columns repeat.

Against the plan's estimate of 100,000 cells and 2.0 mm2, the union-find
alone is 138,000 cells and 1.71 mm2 at LANES 8. At either lane count the
cell area is above the 2.29 mm2 that keeps the outline under 7 mm2 at 60%
utilization, before scan, the clock tree and repair add their 15 to 20%.

3 Not checked
=============

The units were not joined, so cross-unit optimization, the port budgets and
the top-level wiring are not counted. The RTL was still changing while the
runs were made.
