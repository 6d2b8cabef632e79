.. ---------------------------------------------------------------------------
.. first_design_runs.rst : first synthesis and placement of the whole block
.. ---------------------------------------------------------------------------

=============================================
First synthesis and placement of void_engine
=============================================

1 Run
=====

The top level and ``design.json`` arrived while five units (labeler,
union-find, accumulator, record output and resolver) were still being
written, so these runs took the RTL as it stood in the working tree on top
of commit 6094b69, and the RTL changed between them by a few hundred cells.
Synthesis ran with ``make -f flow.mk synth LANES=8`` and, for the lanes
comparison, ``LANES=4 FLOW_DIR=build/void_engine_lanes4``; floorplan and
placement ran with ``make -f flow.mk place`` at the configured outline of
6.97 mm2. A third placement at LANES 8 used a die of 9.37 mm2
(``FLOW_DIE_AREA=9400000 FLOW_PLACE_DENSITY=0.72``), larger than the
specification allows, only to see timing and congestion at 60% utilization.
Clocks are ideal at placement.

2 Synthesis
===========

The table lists standard cells, flops and cell area by unit, before scan
(about 14 um2 a flop), the clock tree and repair.

.. table:: Cells, flops and area by unit

   ==============  =======  =====  ===========  =======  =====  ===========
   Unit            Cells 8  Flops  Area 8 um2   Cells 4  Flops  Area 4 um2
   ==============  =======  =====  ===========  =======  =====  ===========
   u_union         136,841  8,945    1,708,591   94,819  8,405    1,310,674
   u_label          20,499  6,285      447,214   16,840  5,895      399,011
   u_accum          27,822  3,900      423,090   29,381  3,900      435,813
   u_resolve         9,456  3,060      214,912    9,303  3,060      214,117
   u_erode           3,903  1,198       85,424    3,596  1,154       81,683
   u_dilate          3,979  1,198       86,321    4,126  1,155       86,917
   u_input           1,111    152       16,749    1,110    148       16,610
   u_regs              751    224       15,894      765    224       16,008
   u_mask_out           35     11          729       52     16        1,081
   Top, reset syncs     37      6          555       40      6          577
   Total           204,434 24,979    2,999,478  160,032 23,963    2,562,490
   ==============  =======  =====  ===========  =======  =====  ===========

Synthesis kept 1,279 clock gates, most of them one per union-find table
entry. At either lane count the cell area is above the 2.29 mm2 that keeps
the outline under 7 mm2 at 60% utilization, and the union-find alone is
1.71 mm2 at LANES 8 against about 0.5 mm2 in the size estimate.

3 Placement
===========

At the configured outline the LANES 8 netlist did not place:

::

   [ERROR GPL-0301] Utilization 102.193 % exceeds 100% in region top-level.

The table gives the other two placements, with the density script's
figures and the global route that follows placement. Overflow is the sum of
usage over capacity on the gcell edges that the congestion report lists; the
report stops at 20,000 edges, so both figures are lower bounds.

.. table:: Placements

   ===========================  ======================  ======================
   Item                         LANES 4, 6.97 mm2 die   LANES 8, 9.37 mm2 die
   ===========================  ======================  ======================
   Cells after scan and repair  3.18 mm2                3.78 mm2
   Utilization                  83.9%                   61.4%
   Density, north band          99.4%                   85.8%
   Density, west column         100.1%                  72.1%
   Density, east column         96.2%                   70.5%
   Density, centre              99.0%                   66.1%
   Worst setup slack            -45.71 ns               -5.02 ns
   Total negative setup slack   -74,028 ns              -19,958 ns
   Worst hold slack             -0.65 ns                -0.71 ns
   Die over routing capacity    66%                     22%
   Tracks short (lower bound)   574,279                 102,141
   ===========================  ======================  ======================

At 9.37 mm2 the worst paths end in the union-find, in ``u_union.live_current``
and ``u_union.merge_survivor`` (data at 12.3 ns against 7.3 ns required), and
the worst crowding is in the north band's shared channel near (2246, 1886) um,
at up to 225% of capacity. At 6.97 mm2 and LANES 4 the rows are full and the
paths detour, so its slack says nothing about the logic.

4 Clock tree
============

The clock stage ran on the 9.37 mm2 placement with
``make -f flow.mk cts FLOW_DIR=build/void_engine_trial``, twice: once timing
the slow corner alone, and once with both corners and the later pad rules.
The netlist has 24,823 vclk registers behind 5,663 direct sinks, and the
stage made 625 gate copies and balanced 1,920 branches. The project's check
on the second run's database reads:

::

   vclk: 24859 sinks (36 macro pins), latency from 3.560 to 4.929 ns, mean 3.966 ns
   FAIL insertion_vclk: 4.929 ns at u_accum.sums_write[267]$_DFF_P_/CLK, above 3.00 ns
   FAIL skew_vclk: 1.369 ns, above 0.60 ns

.. table:: Clock tree on the design

   ===============================  ==============  ==============
   Item                             Slow corner     Both corners
   ===============================  ==============  ==============
   Latest branch before padding     3.81 ns         3.89 ns
   Registers after padding (ns)     3.63 - 4.94     3.48 - 4.71
   Setup slack after repair         -2.064 ns       -1.938 ns
   Total negative setup slack       -4,032 ns       -2,565 ns
   Hold slack after repair          +0.029 ns       +0.070 ns
   Buffers added by setup repair    50,462          66,482
   Hold buffers                     703             2,577
   Stage time, 8 threads            4 min 15 s      5 min 14 s
   ===============================  ==============  ==============

The latest sink of the first run shows where the time goes: the trunk and
H-tree reach the gate tap at 1.99 ns, the tap's tree takes 0.62 ns to the
gates, three pads that the legalizer pushed up to 230 um off in the full
union-find rows add 0.73 ns, the clock gate 0.70 ns into a tree root
230 um away, and its own tree 0.96 ns. Below the taps the budget is 0.8 ns.
The union-find's gated registers are spread over its whole region, so each
gate's tree is long wherever the gate stands.

5 Decision
==========

Neither lane count fits the outline with this RTL, and no layout change
closes a gap of 0.7 to 1.5 mm2 of cells. The union-find needs to shrink to
about the plan's size (the find ports and the table rewrite, by its own
cell count), and its union loop misses the period by 5 ns even with room
to place it. The floorplan stays as it is until a netlist fits. The clock structure
meets neither limit on this netlist: below the taps it needs the gated
registers grouped near their gates, which the union-find's layout of its
table entries decides, and pads that the rows can hold.

6 Not checked
=============

Routing was not run on the design, and the five units were uncommitted
during these runs.
