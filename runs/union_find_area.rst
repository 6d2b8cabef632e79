.. ---------------------------------------------------------------------------
.. union_find_area.rst : union-find find path, emission and clock gates
.. ---------------------------------------------------------------------------

========================================
Union-find find path and table gating
========================================

1 Run
=====

``union_find`` was synthesized alone with the settings of the block's
synthesis (slow corner, registers kept by name and polarity, scan flops and
clock gates barred from mapping, the technology LEF for wires) and an 8.0 ns
clock with 0.24 ns of setup uncertainty on ``clk``, with no port delays. The
figures are cells, flops and cell area of the unit, and the worst
register-to-register slack of that synthesis. Where the clock is out of reach
the synthesis stops working on timing and reports what it reached, so a
negative slack near zero moves by a few tenths of a nanosecond between
neighbouring netlists.

2 Causes
========

The first netlist missed the clock by 7.4 ns at LANES 4. Its worst paths
ended in ``merge_survivor`` and ``merge_lost`` and then in ``live_current``
and ``live_previous``:

::

   Startpoint g_entry[254].merged_q   ...   a21oi / o21ai pairs, 60 levels
   12.4550 arrival at merge_survivor[7]   slack -7.3753 (violated)

The lowest-set-bit search over the merge log and over the closing voids was
written as a loop that synthesis built as a chain of 256 steps. The live
vectors were decoded from the find ports in the cycle of the find, and the
find ports read the entries as they would be after the cycle's rewrite, so
the compare and priority select of every entry stood in front of each
256-to-1 find and of the live decode. One clock gate served each entry of
the current table, the previous table and the merge log, 770 gates in all.

3 Changes
=========

1. Finds read the registered entries. The union applied in the cycle and the
   new labels written in it are compared with the few found values after the
   find, which gives the same result as reading the rewritten table. The
   unit bench checks this on every find against the next-state entries.
2. The slice-end scan parks its finds in the port value registers, idle while
   the tables are drained, and decodes them into the live vectors one cycle
   later. The slice end takes one cycle more.
3. The lowest set bit of the merge log and of the closing vector is found by
   a tree of eight levels.
4. One clock gate serves a group of eight entries of each array (96 gates
   and the two pipeline gates). Every entry's next state already holds its
   value when it is not written, so no logic was added.

A compare matrix that selects among precomputed compares of the held values
and the two survivors, to take the bypass compare out of the union loop, was
tried after change 4. It gave 106,802 cells, 1,344,600 um2 and -0.49 ns at
LANES 4, no better, and was dropped.

4 Results
=========

The table gives the unit alone at each step.

.. table:: union_find alone

   ==========================  =====  =======  =====  ===========  ==========
   Step                        LANES  Cells    Flops  Area um2     Worst slack
   ==========================  =====  =======  =====  ===========  ==========
   Before                      4       96,463  8,405    1,316,641  -7.38 ns
   Changes 1 to 3              4      103,377  8,414    1,342,662  -0.20 ns
   Changes 1 to 4              4      104,742  8,424    1,327,803  -0.36 ns
   Before                      8      137,903  8,945    1,703,170  -7.22 ns
   Changes 1 to 3              8      145,794  8,976    1,779,921  -0.67 ns
   ==========================  =====  =======  =====  ===========  ==========

The cell count rose because synthesis now works on timing where before it
had given up, and the area fell by 14,859 um2 with the grouped gates.

5 Still open
============

The goal of about 45,000 cells and 0.55 mm2 at LANES 4, with 1.5 ns of
slack, is not met. Flops alone take 0.41 mm2 (6,912 in the three tables,
512 in the live vectors). The remaining logic is mostly the 8-bit compares
of the rewrite (two per entry of 768 entries) and the 256-to-1 find muxes,
each near 0.15 mm2, so the unit cannot reach 0.55 mm2 without fewer table
flops or fewer compared entries, such as a merge log that is not rewritten
and is resolved at the slice end in identifier order.

The worst path is now the union loop, from the held find values and the
registered union through the bypass compare, the group join, the lost
selection and the survivor select to ``union_survivor``, about 40 levels.
It needs a shorter join and selection before it has 1.5 ns of slack. The
LANES 8 figures after change 4 were not measured.
