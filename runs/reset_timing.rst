.. ---------------------------------------------------------------------------
.. reset_timing.rst : reset timing against the constrained reset paths
.. ---------------------------------------------------------------------------

=====================================================
Reset timing from the constraints, run reset_timing
=====================================================

1 Cause
=======

The interface said that a reset pin takes effect at the ports from the
first edge of its clock more than 2 ns after it falls, and the
specification derived the minimum reset lengths with 2 ns for an
asynchronous assertion to reach a synchronizer and 2 ns for a clocked reset
to clear its flops. No constraint gives either figure. The constraints give
each reset pin one period of its clock to reach its reset synchronizers,
and nothing more: static timing does not follow a flop's clear-to-output
arc, so the assertion beyond the synchronizer is bounded only by the
release, which runs on the same nets and is timed as a recovery path within
one period. The comment in the constraints and the integration notes said
that the pin's bound reached every register that it clears; sign-off's own
report shows that it ends at the six synchronizer flops.

::

   max_delay/setup group asynchronous  (run signoff_fix, func, slow corner)
   u_output_reset.stages[1]$_DFF_PN0_/RESET_B   7.75   3.04   4.71 (MET)
   u_output_reset.stages[0]$_DFF_PN0_/RESET_B   7.75   3.04   4.71 (MET)
   u_vclk_reset.stages[1]$_DFF_PN0_/RESET_B     7.78   2.82   4.96 (MET)

2 What the constraints guarantee
================================

Specification 10.2 now derives every reset effect from one period a path:
pin to synchronizer, synchronizer to the registers of its clock, and a
crossing within one vclk period plus at most 3.0 ns of insertion delay. The
assertion leaves a synchronizer no later than a release launched at the
second edge after the fall, so the domain is in reset at the third edge and
the ports at the fourth. The table compares the stated figures.

.. table:: Stated figures before and after

   ==========================================  ===================  =========================
   Item                                        Before               After
   ==========================================  ===================  =========================
   Reset at the ports                          first edge > 2 ns    fourth edge at the latest
   Record the output stage can still take      first 3 vclk edges   first 4 vclk edges
   Committed configuration dropped, prst_n     2nd or 3rd edge      75.74 ns
   Event detectors ignore inputs, vrst_n       2nd or 3rd edge      88.1 ns
   Need of vrst_n alone                        22 ns                67.84 ns
   Need of prst_n alone                        10 ns                75.74 ns
   Need of both together                       23.1 ns              75.74 ns
   Minimum length, every reset (rated)         48, 40, 48 ns        100 ns
   Minimum length at other periods             per reset            5 x slower period
   ==========================================  ===================  =========================

The longest needs come from the link: the half released first must not
sample the other half before that half's clear has reached it, and with a
period for each path the pclk half's clear can take three pclk periods and
two crossings after the combined reset falls. The stated lengths of 48 and
40 ns no longer covered them, so every minimum length is now five periods
of the slower clock.

3 Review and what sign-off leaves out
=====================================

A review of the derivation (``doc/design_review.rst`` section 4) recomputed
both tables and found that three conditions of the reset scheme rest on
paths that no constraint bounds or that static timing does not follow:

- a clear launched by ``reset_sync_clocked`` lands anywhere in its cycle,
  and its path through the clear-to-output arcs into registers that stay
  out of that reset is not timed;
- after ``vrst_n`` the pclk link synchronizer must see the combined reset
  less than 6.9 ns after the vclk one (false events);
- after ``prst_n`` the vclk link synchronizer must see it less than
  7.26 ns after the fall (a configuration launched as the pin falls).

``make check-reset-timing`` times these on the routed database with
sign-off's slow-corner parasitics, with the clear-to-output arcs enabled,
and reports each pin's assertion times with every clocked launch cut. Run
reset_timing is that check on the layout of run fix_a::

   u_accum_reset cleared registers 817
   FAIL clears_accumulator: 900 endpoints, worst slack -3.368 ns at u_resolve.u_output.held[110]$_DFF_P_/D
   PASS clears_pclk_link: 83 endpoints, worst slack 6.208 ns at u_regs.u_request_sync.meta$_DFF_PN0_/D
   PASS clears_vclk_link: 61 endpoints, worst slack 0.405 ns at scan_out[4]
   vrst_n registers 1421 latest 9.310 ns u_label.y_pos[5]$_DFFE_PN0P_/RESET_B
   vrst_n port vin_ready 6.795 ns
   vrst_n port mask_valid 9.778 ns
   PASS link_order: pclk link synchronizer -0.000 ns after the vclk one, under 6.90 ns
   prst_n registers 113 latest 2.330 ns u_regs.volumes[3]$_DFF_PN0_/RESET_B
   prst_n port irq 3.316 ns
   PASS commit_order: vclk link synchronizer 2.553 ns after the fall, under 7.26 ns

The accumulator's clear misses. It reaches ``record_valid`` 6.8 ns after
its launching edge (2.6 ns of clock insertion, then 4.2 ns of reset tree),
and the fall then takes 5.9 ns through the buffer tree of the record output
stage's load, so a record that leaves the accumulator at that edge is
sampled in flight at the next one. It is an open fault of the layout, in a
reset of the vclk domain alone; gating the stage's load with
``accum_rst_n`` would remove it, and that changes the RTL and the layout,
which this work did not do. The check failing on fix_a is also its first
failure on a bad input.

On this layout the vclk domain's reset reaches its last register 9.31 ns
after the pin falls, more than a vclk period, so the former 2 ns rule was
not met: ``mask_valid`` reaches 0 on its port 9.78 ns after the fall. The
ports take the reset for the second (``vin_ready``) and third
(``mask_valid``) vclk edge and the APB outputs for the second pclk edge,
inside the fourth edge that the constraints guarantee.

4 Tests and what was not run
============================

The design, its layout and its constraints are unchanged; the constraint
file's comment was corrected. The unit testbenches now apply every reset
for 100 ns and pass (``make unit``, 13 of 13 benches). The top-level
testbench is locked and still applies 48 ns to ``vrst_n`` alone and to both
pins and 40 ns to ``prst_n`` alone, below the new minimum; the row stands
in ``tb/pending``. The derivation is a hand derivation; no simulation holds
the reset paths at their bounds, and the zero-delay benches cannot show
the accumulator's fault. ``make check-reset-timing`` is not in CI, which
builds no sign-off parasitics of the final stage, and it has not been run
on revision B.
