.. ---------------------------------------------------------------------------
.. clock_tree_structure.rst : vclk structure rebuilt on the full design
.. ---------------------------------------------------------------------------

=====================================
Clock tree structure on the design
=====================================

1 Runs
======

The clock stage was run with ``make -o build/DIR/3_place.odb cts
FLOW_DIR=build/DIR FLOW_THREADS=4`` on three placements of the design: the
be7769c placement (WNS -8.21 ns with ideal clocks, ``flow_h3``), and two
later placements with capture flops and setup repair (``flow_h3b``, +0.077
ns, and ``flow_h3c``, +0.426 ns). Latencies are late arrivals of the rising
edge at the slow corner with 5% OCV and placement parasitics, as
``make check-clock-tree`` prints them over every register and macro clock
pin.

2 Cause
=======

The last trial of the old structure gave 3.56 to 4.93 ns and 1.37 ns of
skew. Its own clock paths, taken apart by stage over one sink in seven,
showed where the time went:

.. table:: Mean delay by stage of the old structure

   ==================================  ========  ========
   Stage                               Budget    Trial
   ==================================  ========  ========
   Trunk, 9 x sg13g2_buf_16            1.0       1.23
   H-tree, 4 levels of buf_16          0.9       0.79
   Trees below the taps                          0.87
   Clock gates                                   0.19
   Balance pads                                  0.89
   ==================================  ========  ========

The trunk buffers were four fifths of each stage's delay, since a buf_16
has 83 ps of intrinsic delay at the slow corner and the 400 um of wire
after it only about 20 ps. Below the taps each clock gate copy served up to
32 registers and drove a tree of its own, so gated registers were two trees
deep and free ones one. The latest branch, a gate of the union-find tables,
set a target of 3.89 ns, and every other branch was padded with buf_8 cells
towards it (up to 12 in series); the padding loop ended before it
converged and overshot on branches the legalizer had pushed away.

3 Fix
=====

* Trunk and H-tree are built of sg13g2_inv_16, an even number on every path
  (10 in the trunk, 4 in the H-tree). An inverter has 25 ps of intrinsic
  delay, so the trunk took 0.78 ns and the H-tree 0.53 ns.
* Each clock gate drives at most eight registers and no tree. A gate's
  registers are split by tile into groups of eight or fewer spanning at
  most 80 um, and a copy of the gate, sharing enable and test enable,
  stands at the middle of each group. Gates and free registers hang on one
  tap per tile, so the tree builder balances them in one tree with the
  gates as leaves. Only the 16 taps are padded.
* New cells are legalized with the registers free to shift, and setup
  repair leaves the tree alone, so registers keep their time.
* A gate whose registers still lie over 60 um away (the legalizer found no
  room in the north band's channels) gets a buf_8 beside it to drive the
  wire; its own output gave edges of 1.0 to 1.4 ns there.
* Scan enable and the synchronized resets, which placement repair had
  buffered as chains 33 levels deep, are rebuilt as trees of four levels
  by the same grouping. Loads that the old chain reached inverted get a
  subtree behind one inverter.

4 Results
=========

The table follows the runs that decided something. The last three columns
are the final script on the three placements.

.. table:: Clock tree runs

   ===============================  ===========  ===========  ===========  ===========  ===========  ===========
   Item                             Trial        h3, first    h3, last     h3b          h3c          h3d
   ===============================  ===========  ===========  ===========  ===========  ===========  ===========
   Placement WNS, ideal (ns)        (c581cd0)    -8.21        -8.21        +0.077       +0.426       +0.502
   Taps before balance (ns)         2.38 - 3.89  2.09 - 2.99  2.01 - 2.45  2.04 - 2.52  2.10 - 2.70  1.99 - 2.34
   Check, all sinks (ns)            3.56 - 4.93               2.34 - 3.60  2.35 - 3.56  2.50 - 3.67  2.29 - 2.84
   Check, 99% of sinks (ns)                                                2.51 - 2.75  2.70 - 2.95  2.35 - 2.58
   Check, skew (ns)                 1.37                      1.26         1.21         1.17         0.55
   Sinks over 3.0 ns                                                       72           140          0
   Setup WNS after repair (ns)      -1.94        -0.61        -2.16        -2.86        -4.20        +0.254
   Setup TNS (ns)                   -2565        -15.9        -242.8       -137.2       -8106        0
   Hold, slow / fast corner (ns)    +0.07        +0.10        +0.01/+0.01  +0.01/+0.00  +0.04/+0.01  +0.15/+0.09
   Cell area after the tree (mm2)                             3.64         3.63         3.67         3.66
   Gate copies                      625          2996         6367         5910         6028         5828
   Wall time, peak memory           50 min       3:21, 2.8G   3:52, 4.1G   6:37, 3.7G   3:13, 2.7G   5:11, 3.6G
   ===============================  ===========  ===========  ===========  ===========  ===========  ===========

The h3d column is the bb7d703 placement (+0.502 ns, 3.29 mm2 of cells)
with the committed stage, on which both limits are met:

::

   vclk: 25373 sinks (36 macro pins), latency from 2.288 to 2.840 ns, mean 2.451 ns
   PASS insertion_vclk
   vclk: skew 0.551 ns
   PASS skew_vclk

Two changes took it there. Setup repair now leaves the tree alone
(``-skip_last_gasp``): with the repair's last steps, which change the tree
to close near misses, the same placement gave -2.738 ns and -60.2 ns of TNS,
and without them +0.240 ns and none. The gate copies are now legalized with
the registers free to shift: held in place, the register banks of the
accumulator left no room, gates and drive buffers landed up to 900 um from
their groups, and the check read 1.79 to 3.66 ns with 82 sinks over 3.0 ns.
The macro clock pins arrive at 2.31 to 2.57 ns, around the register mean
of 2.45 ns. Setup repair there may move cells again; with cell moves barred
(164dcc5) the figures were 2.29 to 2.83 ns, 0.54 ns of skew and +0.216 ns of
setup, within a few picoseconds of these.

In the first run, gates without a span limit drove groups spread over a
tile, with edges up to 2.0 ns, and the tree builder deepened the free
branches (up to 14 levels) to match them. Holding every placed cell while
legalizing pushed one new cell 3.06 mm away and a tap to 5.7 ns, so only
registers are held. On ``flow_h3b``, 99% of the sinks lie within 2.51 to
2.75 ns and the macro clock pins within 2.35 to 2.96 ns:

::

   vclk: 25188 sinks (36 macro pins), latency from 2.345 to 3.559 ns, mean 2.622 ns
   FAIL insertion_vclk: 3.559 ns at u_label.g_row[1].g_slot[35].labels[2]$_DFF_P_/CLK, above 3.00 ns
   FAIL skew_vclk: 1.214 ns, above 0.60 ns

The 72 sinks over 3.0 ns (58 in u_accum, 16 in u_label) sit behind gates or
drive buffers that the legalizer placed 100 to 450 um from their registers,
in rows packed with register banks, or behind registers that setup repair
made larger and the legalizer then moved. Their gate output carries 0.1 to
0.19 pF with an edge of about 1.1 ns:

::

   clkbuf_leaf_37_vclk_tree_4_5_out/X (sg13g2_buf_8)          0.154    2.403
   u_accum.u_terms.u_gate_5.u_cell_copy_88/GCLK  0.108 pF     0.620    3.023
   u_accum.u_terms.u_gate_5.u_cell_copy_88_drive/X  0.176 pF  0.410    3.433
   u_accum.u_terms.sum_xy_5[22]$_DFF_P_/CLK                   0.164    3.598

``make check-clock-tree-fault`` fails both items on a copy with label bank
4 behind three delay cells (4.84 ns, 2.50 ns of skew), as it must.

5 Not done
==========

The earlier placements (h3, h3b, h3c) were run with the registers held,
before that change, and were not run again. The gate copies add about
180,000 um2 of cells (5.6%) and triple the global route's overflow
(``global_route_design.rst``); copies per 32 registers with a buffer for
each eight gave 1.78 to 3.66 ns before repair and still did not route. The
structure has not been routed or extracted, so the 0.16 ns of insertion and
0.05 ns of skew in hand are placement estimates; the routing bring-up saw
the extracted clock come about 0.3 ns later. The global router dropped the
trunk's non-default rule on eight H-tree nets to ease congestion
(GRT-0273). Hold repair stops short of its 0.1 ns margin at the fast corner
(+0.086 ns).
