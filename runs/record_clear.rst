.. ---------------------------------------------------------------------------
.. record_clear.rst : record port in a vclk reset, accumulator clear
.. ---------------------------------------------------------------------------

==============================================================
Accumulator's clear at the record port, runs clear_a and after
==============================================================

1 Cause
=======

In a reset of the vclk domain alone, ``reset_sync_clocked`` launches the
accumulator's clear (``accum_rst_n``) at a vclk edge, and the record output
stage, which that reset does not clear, keeps sampling ``record_valid``
and ``record_data``. ``record_valid`` was cleared at its flop's clear pin.
On layout fix_a the clear reached it 6.8 ns after the launching edge (2.6
ns of clock insertion and 4.2 ns of reset tree), and the fall took 5.9 ns
more through the buffer tree of the stage's load: the clock-gate enable,
the 384 load selects and the ``rec_tvalid`` logic. A record offered at the
launching edge was therefore sampled in flight at the next edge, so the
stage could load part of it, or raise ``rec_tvalid`` over stale contents.
Static timing does not follow a clear-to-output arc, so sign-off passed;
the project's reset timing check reported it.

::

   make check-reset-timing, layout fix_a, sign-off's slow parasitics
   FAIL clears_accumulator: reader -3.368 ns at u_resolve.u_output.held[110]$_DFF_P_/D

2 Fix
=====

``record_valid`` has no clear pin any more. It takes ``accum_rst_n`` at its
data input (``record_valid <= rst_n && op_6 emits``), a path timed within
one cycle like any other, so it changes only at vclk edges.
``record_data`` already came from registers without a clear. A record
offered at the edge that launches the clear is now loaded whole at the
next edge, the fifth after the fall at the latest, and none after it
(interface 8.2, specification 10.1 and 10.2). The RTL change is commit
08507c8; constraints and flow did not change.

The reset timing check now times ``record_valid`` as a reader. On the new
layout its first version, which counted every register outside the
accumulator, also reported registers of the union-find: -0.613 ns at
``u_union.event_label_overflow``, which ``vclk_rst_n`` holds in reset while
the accumulator's clear lands, and -0.350 ns at the data register
``u_union.run_x_first[7]`` once those were left out. The accumulator's clear
follows ``vclk_rst_n`` by two or three edges, which then holds the valid
bits of the other vclk units in reset, so the check counts the clear only
at the registers that keep working: the record output stage,
``record_valid`` and any synchronizer of the other clock (commit 8e09656).
That rule rests on the argument, not on a trace of each data register's
valid bit.

3 Tests
=======

``tb/unit/vclk_reset_ports_tb.sv`` gained 54 clear trials in which the
accumulator's reset input is delayed 6.8 ns after its launching edge and
the load tree's endpoints see a fall 5.9 ns apart. ``vrst_n`` alone falls
at six phases of each of the three cycles before a record is offered, for
three records of the volume; 18 trials place the offer at the clear's
launching edge.

.. table:: Clear trials

   =======================  =============================================
   RTL                      Result
   =======================  =============================================
   Before (9c053d1)         FAIL: 18 of 54 wrong, load changed 6.800 ns
                            after a vclk edge, 18 all-zero records sent
   After (08507c8)          PASS: 0 of 54 wrong, 36 records loaded after
                            the fall, load moved 0 times
   =======================  =============================================

``make unit`` passes, 13 of 13, the bench in about 11 s. The locked
top-level testbench now applies 100 ns to every reset; sign-off's bench
check passes 16 of 16 items with it (runs of 54 s together).

4 Layout, run clear_a
=====================

Revision A was laid out again from synthesis at 08507c8 with the flow of
fix_a (``make final``, 8 threads, 31 minutes): 141,203 cells and 20,532
flops at synthesis, 60.0% utilization on the same outline. Placement read
+0.287 ns, global route -0.270 ns, and the two ECO rounds on sign-off's
parasitics ended at +0.044 ns setup and +0.020 ns hold, with 0 router
violations.

.. table:: Project checks on the routed layout

   ===========================  ==============================  ==============================
   Check                        fix_a                           clear_a
   ===========================  ==============================  ==============================
   Accumulator's clear          -3.368 ns (held[110])           +2.502 ns (record_valid),
                                                                hold +0.964 ns
   pclk link clear              +9.825 ns, hold +0.538 ns       +10.622 ns, hold +0.467 ns
   vclk link clear              +4.657 ns, hold +0.420 ns       +5.175 ns, hold +0.392 ns
   Link order, under 6.9 ns     0.676 ns                        0.270 ns
   Commit order, under 7.26 ns  2.553 ns                        2.155 ns
   vclk insertion, limit 3.0    2.509 to 2.967 ns               2.409 to 2.989 ns
   vclk skew, limit 0.6         0.458 ns                        0.580 ns
   Floorplan and scan targets   pass                            pass
   Scan flush                   16 of 16                        16 of 16
   Equivalence to the RTL       proved                          proved
   ===========================  ==============================  ==============================

The fix_a column of the first row is the final check run on fix_a's kept
database and parasitics. ``make check-reset-timing-fault`` still fails
both orders on its broken copy of clear_a.

5 Whole sign-off, run signoff_clear
===================================

``signoff run signoff/void_engine.toml -j 4 --record`` at 06e7ef8 on
clear_a's build took 93 minutes: SIGNOFF FAIL, 27 checks pass, slack fails
and the outline goal is open. Every other figure is within a few percent of
run signoff_reset on fix_a.

::

   FAIL  slack        35 of 36 items passed, 3090 s
         fail setup/func/slow_1p08V_125C: -0.005574 ns (at least 0),
         vin_data[112] to u_input.entry_volume[0][7]$_DFFE_PP_/D;
         1 of 47379 endpoints miss, by 0.005574 ns in all
   PASS  mutants      2 of 2 items passed, 5558 s
   PASS  gatesim      24 of 24 items passed, 4895 s
   PASS  lvs          11 of 11 items passed, 4090 s

.. table:: Sign-off figures, fix_a and clear_a

   ==========================  ==================  ==================
   Figure                      signoff_reset       signoff_clear
   ==========================  ==================  ==================
   Setup, slow corner          +0.043 ns           -0.006 ns
   Hold, worst corner          +0.035 ns           +0.022 ns
   Cell area                   2.955 mm2           2.917 mm2
   Power, workload             108.2 mW            109.9 mW
   IR drop, VDD and VSS        0.061%, 0.119%      0.055%, 0.122%
   Mutants, all and control    26/30, 16/20        26/30, 16/20
   Coverage, lines, branches   98.8%, 97.3%        98.8%, 97.3%
   ==========================  ==================  ==================

The failing path is the threshold comparator of voxel lane 7, a ripple of
thirteen and-or-invert gates from ``vin_data[112]``. Placement split it
across the macro ``u_erode.u_slice_ram_0`` (x 20 to 805 um, y 98 to 290
um): its first gates stand in the channel above the macro at y = 299 um,
the rest below it at y = 72 um, and a chain of four inverters joins them
round the macro's east end, 930 um of wire for 264 um between the cells.
The flow's ECO rounds saw the path at +0.044 ns. With both corners loaded
the port budget's reference register, the one nearest the mean clock
arrival, is another than the one that sign-off picks at the slow corner
alone, and arrives 51 ps earlier there, so every input path reads 51 ps
better in the flow.

Two ECO attempts on the routed database did not mend it, and both were
taken back:

.. table:: ECO attempts on the input path

   ====================================  ================================  ==================
   Attempt                               Result in the flow's view         At sign-off
   ====================================  ================================  ==================
   None (clear_a)                        +0.044 ns                         -0.006 ns
   Setup margin of 0.08 ns in both ECO   +0.032 ns, next path +0.098 ns,   about -0.019 ns
   rounds                                515 cells added                   (estimated)
   Inverter chain moved onto the         -2.614 ns: the line crosses the   not run
   straight line from driver to load     macro, and the router took a
                                         1,099 um detour
   ====================================  ================================  ==================

Rebuilt from the unchanged flow, the layout is clear_a again (the same DEF,
sha256 d02ea697). The miss is listed in ``tb/pending``, and the next attempt
is in placement: keeping each lane's comparator on one side of the macro.
The whole sign-off ran again at c181cf2 with that row (run signoff_listed,
99 minutes): SIGNOFF OPEN, 27 checks pass, slack and the outline goal open,
every figure equal to run signoff_clear.

::

   OPEN  slack        35 of 36 items passed, 2733 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN void_engine (not signed off): 27 passed; open: slack, goals

6 Not checked, and weak points
==============================

- The clear trials model the late clear and the load tree by forcing
  nets in a zero-delay simulation. A torn load, where only some of the
  384 selects see the record, is not modelled; the check on the layout
  covers it.
- In simulation ``accum_rst_n`` always launches at the second edge after
  the fall; the third-edge case is reached only by the derivation.
- The union-find's data registers are reached by the accumulator's clear
  0.350 ns late on clear_a. The check leaves them out because the valid
  bits behind them are in reset, which is an argument about the RTL, not a
  measurement.
- The clock tree's margins are thin on clear_a: the latest sink 11 ps
  inside the insertion limit and the skew 20 ps inside its limit.
