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

4 Layout and sign-off
=====================

Revision A was laid out again from synthesis on the frozen outline with the
fixed RTL (run fix_a, flow from commit e7cc5b0 at eight threads), and the
whole sign-off ran on that build at commit 7ce9b4d (run signoff_fix,
``signoff run signoff/void_engine.toml -j 4 --record``, 108 minutes).

.. table:: Revision A before and after the fixes

   ===============================  ===================  ===================
   Figure                           signoff_freeze       signoff_fix
   ===============================  ===================  ===================
   Synthesized cells, flops         140,791, 20,483      141,059, 20,532
   Routed cell area                 2.920 mm2            2.955 mm2
   Utilization                      60.0%                60.7%
   Setup, slow corner               +0.184 ns            +0.043 ns
   Hold, fast corner                +0.032 ns            +0.035 ns
   Clock edge at registers          135.6 ps             131.5 ps
   vclk tree, latest sink           2.917 ns (rebuild)   2.967 ns
   vclk skew, macro pins included   0.553 ns (rebuild)   0.458 ns
   IR drop VDD, VSS                 0.051%, 0.173%       0.061%, 0.119%
   Power, workload                  108.9 mW             108.2 mW
   Mutants, all and control         26/30, 16/20         25/30, 16/20
   Coverage, lines and branches     98.8%, 97.3%         98.8%, 97.3%
   Bench runs, time                 11, 40 s             12, 53 s
   ===============================  ===================  ===================

The clock figures of both columns are on sign-off's slow-corner parasitics
(the first from run freeze_rebuild). The worst setup path of fix_a is the
recovery check of ``accum_rst_n``, from the clocked synchronizer to the
accumulator's flops, and the flow's two ECO rounds took the slow corner
from -0.255 ns to +0.052 ns on sign-off's parasitics. The verdict lines:

::

   PASS  crossings    6 of 6 items passed, 365 s
   PASS  slack        36 of 36 items passed, 3194 s
   PASS  drc          3 of 3 items passed, 3841 s
   PASS  lvs          11 of 11 items passed, 3918 s
   PASS  gatesim      24 of 24 items passed, 5795 s
   FAIL  mutants      1 of 2 items passed, 6466 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL void_engine (not signed off): 27 passed; failed: mutants; open: goals; ...

The project's checks on fix_a all pass: clock tree (2.509 to 2.967 ns, skew
0.458 ns), floorplan, scan flush (16 of 16 chains) and the equivalence of
the routed netlist with the RTL.

5 Mutant survivors
==================

The draw comes from the text of each expression, so the rewritten window
slot count and the new reset synchronizer moved it. Run signoff_fix left
five survivors in the draw over all modules and four in the control draw.

.. table:: Survivors of run signoff_fix

   ===============================================  =======  =================================================
   Mutant                                           Draw     State
   ===============================================  =======  =================================================
   label_scan.sv:1054, one unrolled term of the     all      new with this RTL; caught since aa0c446 by the
   slot count stuck at 1, in ``cur_touch``                   case slots (run mutants_fix)
   reset_sync_clocked.sv:21, ``rst_n`` stuck at 1   all      new; acts only in test mode, which the locked
   in the test-mode bypass                                   bench holds at 0
   reset_sync.sv:23, ``test_mode`` inverted         all      as before (caught by tb/unit/reset_sync_tb.sv)
   morph_stage.sv:422, ``z_pos[2]`` stuck at 0      all      as before, an extra slice read at lane 4
   union_find.sv:145, ``union_valid[1]`` stuck at   all      as before, caught at LANES 8 by label_tb
   0 in ``survive_hit``
   slice_resolver.sv:351, 352; feature_accum.sv:    control  as before (``runs/mutant_survivors.rst``)
   227; voxel_input.sv:364
   ===============================================  =======  =================================================

The term is that of window position 3 of the current-table slots. A
run of a block meets the line above only there when two cubes touch only at
a corner, the lower one starting one column right of the upper one's end.
The case slots (three small volumes: bars one column apart, that corner pair
and its mirror, with a separate cube so that the pair's void is not record
0) makes the mutated design send a record that matches none due: "record
166 matches no record due at slice end 7". With the case in the seed 11
stream run, the mutants check alone (run mutants_fix,
``signoff run --only mutants`` at aa0c446, 10 minutes at eight jobs) gave:

::

   all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  pass  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   pending/all  fail  nothing fails under the pending row void_engine:mutants:all: remove the row

The row, added after run signoff_fix, was then removed from ``tb/pending``.

The bench, coverage, gate-level and power checks, which read the same runs,
were run again at aa0c446 (run bench_fix). The whole sign-off was not.
