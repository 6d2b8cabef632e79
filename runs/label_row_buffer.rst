.. ---------------------------------------------------------------------------
.. label_row_buffer.rst : labeler with one label row at four lanes
.. ---------------------------------------------------------------------------

==========================================
Labeler with one label row at four lanes
==========================================

1 Run
=====

``label_scan`` was synthesized alone with the settings of the block's
synthesis (slow corner, registers kept by name and polarity, scan flops and
clock gates barred from mapping, the technology LEF for wires), with an
8.0 ns clock and 0.24 ns of setup uncertainty on ``clk``, 5% cell derates
and no port delays. The figures are cells and cell area without the eight
label banks, flops, clock gates, and the worst register-to-register slack by
ideal clocks. The
RTL before is that of d405e78, the RTL after that of 9bf1353.

2 Change
========

At LANES 4 the current slice's labels were held in two rows of 32 words,
4,096 flops, because row y went to the banks during row y+2, as at LANES 8.
A bank is read in only every second cycle at LANES 4, so row y now goes to
the banks during row y+1. One row is kept, and a 64-bit retire register
takes each word of the row above as the first transfer of that word of the
next row is labeled, through the row-above read port that this transfer
already drives. The word is written in the next cycle, which the reads leave
free (specification, section 3.1). The slice end flushes one row instead of
two. In the same change the item channel moved to R current-table find
ports, which takes the continuation slot and the shared-port links out of
the compaction.

3 Results
=========

The table gives the unit alone before and after.

.. table:: label_scan alone

   ======  =====  =======  =====  ========  ===========  ==========
   Step    LANES  Cells    Flops  Gates     Area um2     Worst slack
   ======  =====  =======  =====  ========  ===========  ==========
   Before  4       16,654  6,086       141      403,860  +0.79 ns
   After   4       11,727  4,028        78      272,369  +0.61 ns
   Before  8       19,702  6,540        78      450,281  -1.02 ns
   After   8       19,764  6,515        78      449,609  -1.37 ns
   ======  =====  =======  =====  ========  ===========  ==========

At LANES 4 the worst path before ran from a label bank's macro to its read
capture, and after from the input buffer through the label assignment to
``pending_labels``, whose logic did not change:

::

   Startpoint buffer[0][5]$_DFFE_PP_/CLK, rising edge of vclk
                  6.9331   arrival at pending_labels[29]$_DFF_P_/D (sg13g2_dfrbpq_1)
                  0.6096   slack (met)

At LANES 8 the worst path before and after runs from the label assignment
register through the window's previous-slice slots to ``wf_prev_label``,
logic that did not change either. It missed the clock before by 1.02 ns and
now by 1.37 ns, which is the spread between neighbouring netlists where the
clock is out of reach (runs/union_find_area.rst).

The block's synthesis gave 17,170 cells, 6,086 flops and 409,047 um2 for
``u_label`` before, 3% more cells and 1% more area than the unit alone. The planned 4,102 flops of
the specification's section 1.3 come to 4,028, because the 64-bit word
written two rows late (``write_held``) and the continuation slot's label go,
and the retire register's row and word (12 flops) come in.

4 Not checked
=============

The block was not synthesized, since the union-find's new item ports were
not yet in this branch, so the figures are of the unit alone. The current
table's second item (a window whose row above holds R labels while a run of
the block joins label 255) costs 58 cells and 558 um2 at LANES 4 by a
synthesis without it. An enumeration of every two-row window whose runs are
at least three voxels long found no such window at either lane count,
because a run that joins label 255 is new and touches no label above, and R
labels above leave it no room in the window. The logic is kept as the
specification's section 4.4 states it.
