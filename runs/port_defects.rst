.. ---------------------------------------------------------------------------
.. port_defects.rst : labeler stalls, window slots, reset crossings, clock check
.. ---------------------------------------------------------------------------

===========================================
Port defects and the clock check, run fix_a
===========================================

1 Defects
=========

Five faults were found at the ports of the frozen design (RTL of 0140ae7).
Each was reproduced in simulation before its fix, except the record output
case of row 4, which needs a skew between the stage's endpoints and was
shown with a modelled skew. The table gives each fault, its cause and the
fix.

.. list-table:: Faults, causes and fixes
   :header-rows: 1
   :widths: 4 28 34 34

   * - No.
     - Fault
     - Cause
     - Fix
   * - 1
     - At LANES = 4, bars of three void voxels in every group of four
       (one run end a cycle, allowed by interface section 6) took 10,776
       cycles a slice against 8,448, and the last mask slice left 32,414
       cycles after the last beat against 25,344.
     - The union-find's run-end queue granted RUNS + 1 = 3 credits for a
       credit loop of four cycles, so one item in four waited. The window
       stage also stalled a cycle for a window with more slots than ports
       even when its distinct labels fitted one item.
     - The queue is sized from its credit loop (four entries at L = 4 and
       8). The window stage decides the two-item case a cycle early from
       the distinct labels and registers it, so the compaction stage stalls
       only for a window of two items.
   * - 2
     - At LANES = 8, a previous-slice run met twice by one block (its
       void lanes split by three empty ones) took two slots, a third run
       of the row found no slot, and one void left as two records; the
       assertion ``slots_fit`` fired.
     - ``heads_in`` and ``row_slots`` counted a head at each segment of
       the needed positions, not at each run of equal labels.
     - One head per run of equal nonzero labels, in all four rows of the
       window.
   * - 3
     - A vclk reset alone, with the clears of the link's pclk half skewed
       by 100 ps, left VOLUMES at 8, EVENTS at 0x8 and ``irq`` at 1 at 2
       of 400 phases (4 at 200 ps). The mirror case in a pclk reset alone
       gave ``vin_ready`` 1 with ``cfg_open`` 0, and a volume was lost.
     - The link reset asserted asynchronously to the clock of the
       registers that read the link.
     - Each half of the link reset asserts and releases at an edge of its
       own clock (``reset_sync_clocked``), and the committed configuration
       is cleared with the vclk half.
   * - 4
     - A vclk reset alone in the cycle in which the accumulator offers a
       record could make the output stage send an all-zero record (2 of
       160 phases at a modelled 100 ps skew, 4 at 200 ps).
     - ``record_valid`` was cleared by ``vclk_rst_n``, asynchronously to
       the output stage, which keeps running in a vclk reset alone.
     - The accumulator takes its reset from ``reset_sync_clocked``
       (``accum_rst_n``), so ``record_valid`` and ``record_data`` change
       only at vclk edges.
   * - 5
     - The clock check timed the routed tree on the flow's extraction at
       nominal wire capacitance; sign-off's slow corner has 12% more.
     - The check extracted the wires itself.
     - A routed stage is timed on the slow-corner SPEF of a
       parasitics-only sign-off run of that stage.

The reset change was reviewed from the requirements and the changed
sections (``doc/design_review.rst`` section 3).

2 Tests, before and after
=========================

Each fault has a test that failed on the RTL of 0140ae7 and passes on the
fixed RTL (commit 26ded38). The failing lines below are from the runs on
the old RTL.

.. table:: Tests of the faults

   ====  ===========================================  =====================================  ==========================
   No.   Test                                         Before                                 After
   ====  ===========================================  =====================================  ==========================
   1     case bars in ``+test=workload +case=bars``   last mask beat 32,414 cycles after     mean 8,226 cycles, pass
         (bench) and ``make slice-interval``          the last input beat; mean 10,881
   1     the same with the queue fix alone            mean 9,084, last mask beat 32,318      not kept
   2     cases heads and splits in                    ``slots_fit`` fails; two records,      pass, one record
         ``make bench-lanes8`` and the bench          one of them C alone (n 54)             (n 270, faces 402)
   3     tb/unit/reg_file_skew_tb.sv                  2 and 4 of 400 phases wrong            0 of 400
   3     tb/unit/input_pclk_reset_tb.sv               ``cfg_ready`` between edges at 160     0 of 160
                                                      of 160; 2 and 4 of 160 unknown
   4     tb/unit/vclk_reset_ports_tb.sv               80 of 80 phases wrong, 2 all-zero      0 of 80
                                                      records
   4     tb/unit/record_path_tb.sv, reset in the      ``load`` between edges 160 times;      0 of 160 at 0, 100,
         load cycle                                   2 and 4 all-zero records               200 ps
   5     ``make check-clock-tree``, routed stage      nominal extraction                     sign-off's slow SPEF
   ====  ===========================================  =====================================  ==========================

The bars case holds two volumes of 256 x 128 x 5, bars at 4k (64 bars) and
at 4k + 2 (63 bars), because the workload test needs two volumes. At
LANES = 8 the bars put two run ends in a group of eight voxels, outside the
conditions of interface section 6, so ``make slice-interval`` checks the
throughput case there (4,142 cycles against 4,352). The heads case's record
was checked against the expected sums by a count from the mask.

3 Clock tree on sign-off's parasitics
=====================================

The layout of 0140ae7's design was rebuilt on this machine from the
committed files (run freeze_rebuild) and its routed tree timed both ways.

.. table:: vclk tree of the frozen design

   =========================  ==================  ===================
   Figure                     Nominal extraction  Sign-off slow SPEF
   =========================  ==================  ===================
   Latest sink                2.838 ns            2.917 ns
   Earliest sink              2.300 ns            2.364 ns
   Skew                       0.538 ns            0.553 ns
   =========================  ==================  ===================

The nominal figures are those of run freeze_a; the slow-SPEF ones come from
``make check-clock-tree CLOCK_CHECK_STAGE=6_final`` on freeze_rebuild.
