.. ---------------------------------------------------------------------------
.. clock_tree_bringup.rst : first clock tree runs on the provisional netlist
.. ---------------------------------------------------------------------------

==================================
Clock tree bring-up: vclk and pclk
==================================

1 Run
=====

The clock stage was brought up on the provisional netlist of the flow
bring-up (38,262 cells, 5,619 flops, 24 macros, 25 clock gates, one of them
over 2,048 table flops), placed at the 7 mm2 outline. The figures say how
the structure behaves, not what the design will reach. Latencies are late
arrivals of the rising edge at the slow corner with 5% OCV and placement
parasitics, as ``make cts`` and ``make check-clock-tree`` print them.

2 Causes and fixes
==================

The first run built the trunk and the H-tree as planned and let the tree
builder work on the 16 tap nets and on the nets behind the gates. The trunk
and the H-tree met their budget (taps at 1.83 to 1.95 ns), but below the taps
the run missed both limits:

::

   Clock vclk   1.72   network latency u_input.markers[2]$_DFF_PN0_/CLK
                3.63   network latency u_union.table_prev[21][7]$_DFFE_PN0P_/CLK
   1.91 skew

Three causes showed in the stage report. Placement had put each clock gate
near the logic of its enable, up to 1.6 mm from its registers, so each gate
drove a long tree of its own (0.4 to 1.3 ns behind the gate). The tree
builder balances each listed net alone, so the 16 tap trees ended between
0.15 and 0.69 ns. The gates hung deep in their tap's tree, so gated
registers came 0.4 to 0.9 ns after free ones.

The stage now gives each tile a register tap and a gate tap, copies a gate
for each tile and each 32 of its registers and moves every gate to the
middle of its registers, then pads each early branch (a register tap or a
gate) with buffers until it is within 60 ps of the latest. A first pass
padded towards a moving target and pushed the mean to 3.9 ns; the target is
now fixed before padding. Copies per 16 registers deepened the gate taps'
trees and moved the latest branch to 3.15 ns, and per 64 the latest branch
was a capture gate at 2.92 ns; 32 gave the lowest. The first macro clock
pins hung on a copy of the nearest leaf buffer, which could be a leaf behind
a capture gate; they now hang on a buffer fed from the net of the nearest
leaf of the ungated tree.

3 Results
=========

The table compares the first run with the last, which ran on a placement
redone with the routing tracks of the routing stages (0.48 and 0.42 um). The
last column is the project's check on a fresh read of ``4_cts.odb``, whose
placement estimate of the clock wires is about 0.1 ns later than the
stage's own.

.. table:: Clock tree runs

   ===============================  ===========  ===========  ==============
   Item                             First run    Last run     Check, last
   ===============================  ===========  ===========  ==============
   vclk latency, registers (ns)     1.72 - 3.63  2.74 - 2.99  2.89 - 3.09
   vclk latency, macro pins (ns)    2.24 - 3.67  2.74 - 2.96  2.82 - 3.07
   vclk skew, late arrivals (ns)    1.91         0.26         0.27
   Insertion limit 3.0 ns           missed       met          missed, 3.093
   pclk latency (ns)                0.41 - 0.46  0.45         0.448 - 0.454
   Setup slack after repair (ns)    +0.229       -0.038
   Hold slack after repair (ns)     +0.100       +0.100
   ===============================  ===========  ===========  ==============

The first run's macro figures are the outputs of the buffers that fed the
macro pins. The check (``make check-clock-tree``) fails on insertion by
0.09 ns at ``u_label.rdata_q[2][49]`` and passes skew.
``make check-clock-tree-fault``, on a copy whose label bank 4 is clocked
behind three delay cells, fails both items (5.05 ns, and 2.26 ns of skew),
as it must. The last run also moves a macro buffer one tree level up where
its pin is more than 50 ps late (two of 36 moved).

4 Not checked
=============

Hold was repaired at the slow corner only, since the flow reads no fast
corner yet. The offset between the stage's estimate and a fresh one was
not resolved. Routed and extracted at the same outline, the structure gives
2.88 to 3.36 ns and 0.48 ns of skew (routing bring-up), so insertion misses
by 0.36 ns there. The tree was
not built on the design's netlist, which has about 1,280 clock gates.
