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

5 Not checked, and weak points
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
