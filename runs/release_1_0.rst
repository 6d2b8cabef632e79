.. ---------------------------------------------------------------------------
.. release_1_0.rst : release run of both revisions
.. ---------------------------------------------------------------------------

===============
Release 1.0 run
===============

1 Run
=====

Release 1.0 is commit 6150f69. ``make signoff`` ran in a clean clone of
that commit, with an empty build folder and an empty HOME, on 11 of the
machine's 15 cores. It rebuilt revision A from the RTL to the filled GDS
in 20 minutes, built revision B by the ECO of ``eco/`` on A's final
database, wrote the hand-off views of both, and started the whole sign-off
of A at 17:59.

At 18:36 the kernel stopped A's sign-off for lack of memory, after 19 of
its checks had reported. Another run of the project, the ECO experiment of
run eco_adopted, was using the memory beside it. The release target then
stopped as well, because the line that reads a check's verdict failed on a
log without one (fixed in 82949a2). The remaining steps were run from the
same clone and build folder by their own release targets: B's whole
sign-off from 19:22 with nothing else running on the machine, and the
project checks beside it on three cores.

Revision A's final DEF is byte-equal to that of run clock_routed (md5
a93a2f22), which was built at 4 threads where the release used 8.

2 Revision A sign-off
=====================

The checks that reported before the stop are given below, as printed.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
          u_accum.u_terms.sum_yy_2[2]$_DFF_P_/Q 307.2 fF (at most 300)
   OPEN  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.23737 ns (at least 0),
          u_label.bank_data[25]$_DFF_P_/Q to
          u_label.g_bank[3].u_bank_ram.u_macro/A_DIN[25]; 2 of 59365
          endpoints miss, by 0.4527 ns in all
   PASS  macros       11 of 11 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   make[1]: *** [Makefile:113: release-signoff-a] Killed

Routing, DRC, LVS, static drop, RTL, clocks, the constraint checks, goals
and record did not run on this database, and no verdict line was printed.
Revision A is therefore not signed off in this release.

3 Revision B sign-off
=====================

B's whole sign-off ran from 19:22 to 19:58 with no other run on the
machine, and was stopped by the kernel for lack of memory in the same way
after 20 checks. The sign-off process alone held 25 GB when it was
stopped, beside its DRC and extraction tasks on 15 cores. The checks that
reported are given below, as printed.

::

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   OPEN  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
          u_accum.u_terms.sum_yy_2[2]$_DFF_P_/Q 307.2 fF (at most 300)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   OPEN  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.23737 ns (at least 0),
          u_label.bank_data[25]$_DFF_P_/Q to
          u_label.g_bank[3].u_bank_ram.u_macro/A_DIN[25]; 2 of 59365
          endpoints miss, by 0.4527 ns in all
   PASS  gatesim      18 of 18 items passed
   PASS  frozen       3 of 3 items passed
   PASS  power        4 of 4 items passed
   make: *** [Makefile:116: release-signoff-b] Killed

B's misses are A's: B moves no cell, so A's setup path and load pins
stay, and both are listed in ``signoff/pending``. The frozen check holds
B's logic, ports and pin order equal to A's final DEF.

The checks that did not report (static drop, routing, DRC, LVS, RTL,
clocks, the constraint checks, goals and record) were started again at
20:05 on six cores with ``--only`` (run release_1_0_b_rest). At 20:28 only
the bench had reported (13 of 13); the run was still in its activity
simulation and timing audits when this record was written, so its other
checks are not known.


4 Project checks
================

Each project check ran by its release target on the release's build. The
table gives the result and the figure that each printed.

.. table:: Project checks of the release run

   ======================  ======  =================================================
   Check                   Result  Figure
   ======================  ======  =================================================
   floorplan (A)           pass    utilization, halos, strip, pin sides, layers,
                                   chains, scan enable tree
   four-state              pass    4 runs, no control output unknown after reset
   scan-flush, A           pass    16 of 16 chains
   scan-flush, B           pass    16 of 16 chains
   equivalence, A          pass    synthesized netlist equal to the RTL, routed
                                   netlist equal to the synthesized one
   equivalence, B          pass    B's routed netlist equal to A's, 7 s
   clock tree, A           pass    vclk 2.426 to 2.906 ns, skew 0.480 ns
   clock tree, B           pass    vclk 2.426 to 2.908 ns, skew 0.482 ns
   revision B              pass    0 of 227,296 cells moved or resized, none added;
                                   265 west, east and south pins at A's places, 67
                                   north pins at A's x and order
   views, A and B          not     built for both; not read back, since neither
                           run     sign-off run wrote its report
   ======================  ======  =================================================

``make equivalence-b-fault`` was run once on the same build and failed on
B's netlist with one register-file AND gate made an OR gate, as it must.

5 Not run or not checked
========================

- Revision A's routing, DRC, LVS, static drop, RTL, clocks, constraint,
  goal and record checks on the release database (section 2), and the
  same checks of revision B (section 3). On revision B they matter most
  for the grid cut at the new edge, which only the grid check (pass) has
  judged.
- ``runs/signoff.csv`` was not renewed, since neither sign-off reached its
  record.
- The kit's extra DRC rules, on both revisions (``[decks] extra_rules =
  false``).
- The ECO stage on sign-off's parasitics (``flow/eco.tcl``) landed after
  this commit, so the release's revision A does not have it. On the same
  routed database it met setup and the load limits at sign-off (run
  eco_adopted), but no whole sign-off of A with it, nor of B rebuilt on it,
  has run.
