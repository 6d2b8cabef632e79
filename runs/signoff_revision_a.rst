.. ---------------------------------------------------------------------------
.. signoff_revision_a.rst : sign-off of the routed revision A
.. ---------------------------------------------------------------------------

==============================
Sign-off of routed revision A
==============================

1 Runs
======

``signoff run signoff/void_engine.toml`` was started on the routed database
of run route_design_2 (the flow of 69901da, routed GDS merged without metal
fill) with the RTL and bench of 51cf9af. The machine's memory ran out while
a CI run shared it, and the run was killed after its first 17 checks had
ended. The other checks then ran on the same database in a second call,
``--only gatesim,rtl,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,faults,record``
(run signoff_a). Both modes, ``func`` and ``shift``, were timed at the slow,
typical and fast corners. The kit's extra DRC rules were left out, as
``[decks] extra_rules = false`` states.

An earlier whole run on the routed database of a400409 was stopped in its
DRC after the checks below had ended; its structure and crossings misses
led to 673b620 (a tied scan output's net renamed after stitching, the APB
address bits 1:0 listed as unread) and to the ``[[crossing]]`` entries.

2 Results
=========

.. table:: Checks of run signoff_a

   ===========  =======================  ==================================================
   Check        Result                   Figure or miss
   ===========  =======================  ==================================================
   lock         pass                     2 of 2
   design       pass                     14 of 14
   size         pass                     2 of 2
   bench        pass                     13 of 13, the runs 43 s together
   coverage     pass                     3 of 3
   structure    pass                     7 of 7, APB address bits 1:0 listed as unread
   placement    pass                     3 of 3, cell area 3.66 mm2, die 10.48 mm2
   antenna      pass                     1 of 1
   equiv        pass                     6 of 6, scan_en and test_mode at 0
   grid         pass                     7 of 7
   crossings    pass                     6 of 6
   mutants      pass                     26 of 30, control 17 of 20
   macros       pass                     11 of 11
   gatesim      pass                     18 of 18
   corners      pass                     12 of 12
   parasitics   pass                     3 of 3
   sdc          pass                     21 of 21
   constrained  pass                     19 of 19
   exceptions   pass                     3 of 3
   slack        open (pending)           setup -1.105 ns slow func, hold -0.058 ns fast
                                         func and shift; 33 of 36 items pass
   electrical   fail                     21 slew and 5 capacitance pins at the slow
                                         corner, 244 ports without a buffer
   routing      pass (CI run)            6 of 6 in the CI run of ba5c33b, whose flow
                                         rebuilt the same database from a clean checkout
   drc, lvs,    not finished             still running in the second call when this
   ir, power,                            record was written
   rtl, clocks,
   goals,
   record
   ===========  =======================  ==================================================

The slack misses come from two places. The dilation's logic was placed in
two channels of the west column, so that some of its nets run round the
macro between them: one sg13g2_and4_2 drives 478 fF and each cell on the
path takes about 1 ns.

::

   fail setup/func/slow_1p08V_125C: -1.1053 ns (at least 0),
   u_dilate.flush_y_active$_DFFE_PN0P_/Q to u_dilate.row_lanes[0][1]$_DFFE_PP_/D;
   32 of 59459 endpoints miss, by 6.358 ns in all

The routed clock tree reaches the read-capture flops of label bank 5 and
the labeler's FIFO words late (``make check-clock-tree
CLOCK_CHECK_STAGE=6_final``: 2.41 to 3.17 ns, skew 0.76 ns), and their
short paths miss hold at the fast corner:

::

   fail hold/func/fast_1p32V_m40C: -0.058427 ns (at least 0),
   u_label.g_bank[5].u_bank_ram.read_data[41]$_DFF_P_/Q to u_label.g_fifo[1].words[105]$_DFF_P_/D;
   14 of 59444 endpoints miss, by 0.4582 ns in all

The flow's own extraction after the routed repair read +0.055 ns of setup
and +0.052 ns of hold on the same database; sign-off extracts the slow
corner with maximum RC, about 11% above nominal, which weighs most on
these long nets.

3 Not done
==========

The GDS that sign-off read has fill cells and no metal fill; ``make fill``
then left Metal2 to Metal5 under the kit's 35% density (``metal_fill.rst``
records the later fill that meets it). The kit's extra DRC rules were not
run. The checks still running at this record, and the fixes of the misses
above, are in ``signoff_closure.rst``.
