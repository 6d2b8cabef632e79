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

3 Reviews and what sign-off leaves out
======================================

A review of the derivation (``doc/design_review.rst`` section 4) recomputed
both tables and found that three conditions of the reset scheme rest on
paths that no constraint bounds or that static timing does not follow:

- a clear launched by ``reset_sync_clocked`` lands anywhere in its cycle,
  and its path through the clear-to-output arcs into registers that stay
  out of that reset is not timed;
- after ``vrst_n`` the pclk link synchronizer must see the combined reset
  less than 6.9 ns, less the pclk clock spread, after the vclk one can
  (false events);
- after ``prst_n`` the vclk link synchronizer must see it less than
  7.26 ns, less the vclk clock spread, after the fall (a configuration
  launched as the pin falls).

``make check-reset-timing`` times these on the routed database with
sign-off's slow-corner parasitics and the clear-to-output arcs enabled:
setup at the registers of the same clock, the crossing bound at
synchronizers of the other clock, and hold at the launching edge, leaving
out scan pins and ports. It reports each pin's assertion times with every
clocked launch cut, and the edge from which each port shows the reset
against its port budget. A second review of the documents and of the check
led to the hold pass, the earliest arrival in the link order, the clock
spreads and the port edges. Run reset_timing is the check on the layout of
run fix_a::

   u_accum_reset clears 817 registers
   FAIL clears_accumulator: reader -3.368 ns at u_resolve.u_output.held[110]$_DFF_P_/D; hold 0.994 ns at u_union.run_valid$_DFFE_PN0P_/D
   PASS clears_pclk_link: reader 9.825 ns at u_regs.volumes[31]$_DFF_PN0_/D; crossing 6.208 ns at u_regs.u_request_sync.meta$_DFF_PN0_/D; hold 0.538 ns at u_regs.cfg_busy$_DFF_PN0_/D
   PASS clears_vclk_link: reader 4.657 ns at u_input.vin_ready$_DFF_PN0_/D; crossing 5.973 ns at u_regs.u_sticky_sync.meta[1]$_DFF_PN0_/D; hold 0.420 ns at u_input.snapshot_low[10]$_DFF_P_/D
   vrst_n registers 1421 latest 9.310 ns u_label.y_pos[5]$_DFFE_PN0P_/RESET_B
   vrst_n link u_regs.u_pclk_link_reset.stages[0]$_DFF_P_/D 6.428 to 7.105 ns
   vrst_n port vin_ready 6.795 ns, required 6.672 ns, at 0 from edge 3
   vrst_n port mask_valid 9.778 ns, required 6.672 ns, at 0 from edge 3
   PASS link_order: pclk link synchronizer up to 0.676 ns after the vclk one, under 6.893 ns
   prst_n registers 113 latest 2.330 ns u_regs.volumes[3]$_DFF_PN0_/RESET_B
   prst_n port irq 3.316 ns, required 10.864 ns, at 0 from edge 2
   PASS commit_order: vclk link synchronizer 2.553 ns after the fall, under 7.252 ns

The accumulator's clear misses. It reaches ``record_valid`` 6.8 ns after
its launching edge (2.6 ns of clock insertion, then 4.2 ns of reset tree),
and the fall then takes 5.9 ns through the buffer tree of the record output
stage's load, so a record that leaves the accumulator at that edge is
sampled in flight at the next one. It is an open fault of the layout, in a
reset of the vclk domain alone; gating the stage's load with
``accum_rst_n`` would remove it, and that changes the RTL and the layout,
which this work did not do. The check failing on fix_a is its first
failure on a bad input for that item; for the two orders,
``make check-reset-timing-fault`` builds a copy with 24 and 12 delay cells
in front of the pclk and vclk link synchronizers, and the check fails both
(8.828 ns against 6.893 ns, 10.003 ns against 7.252 ns).

On this layout the vclk domain's reset reaches its last register 9.31 ns
after the pin falls, more than a vclk period, so the former 2 ns rule was
not met: ``mask_valid`` reaches 0 on its port 9.78 ns after the fall. The
vclk ports show the reset from the third edge and the APB outputs from the
second, inside the fourth edge that the constraints guarantee.

4 Tests and what was not run
============================

The design, its layout and its constraints are unchanged; the constraint
file's comment was corrected. The whole sign-off of dffb973 on the same
build (run signoff_reset) gives SIGNOFF OPEN: 28 checks pass, only the
outline goal is open, and its figures equal those of run signoff_fix. The unit testbenches now apply every reset
for 100 ns and pass (``make unit``, 13 of 13 benches). The top-level
testbench is locked and still applies 48 ns to ``vrst_n`` alone and to both
pins and 40 ns to ``prst_n`` alone, below the new minimum; the row stands
in ``tb/pending``. The derivation is a hand derivation; no simulation holds
the reset paths at their bounds, and the zero-delay benches cannot show
the accumulator's fault. CI runs the check on its own layout with the
parasitics of sign-off's flow checks (``make test-reset-timing``), where
the accumulator's miss passes while ``tb/pending`` lists it. The hold pass
takes the worse of the two corners, and the fast corner has no parasitics
there, which shortens its paths. The
check has not been run on revision B.
