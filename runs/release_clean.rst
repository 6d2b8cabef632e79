.. ---------------------------------------------------------------------------
.. release_clean.rst : release run of commit 524057e from a clean clone
.. ---------------------------------------------------------------------------

=====================
Release run, 524057e
=====================

1 Run
=====

``make signoff`` ran in a clean clone of commit 524057e, with an empty
build folder and an empty HOME, on 8 threads for the flow and four
sign-off tasks (run release_clean). The release target runs each step
into its log in ``build/release`` and runs a step only when the steps that
it needs have passed. Revision A was rebuilt from synthesis, and its final
DEF equals clear_a's (SHA-256 d02ea697...). Revision B's route stage
failed on the router's counts, so each step that needs B's layout was
reported as not run.

.. table:: Steps of the release run

   ==============  ===========  ===============================================
   Step            Time (UTC)   Result
   ==============  ===========  ===============================================
   layout-a        03:13-03:47  pass: 0 router violations, filled GDS
   views-build-a   03:47-03:51  pass
   layout-b        03:51-04:10  FAIL: 72,264 router violations and 81 opens
                                at the detailed router's 30-minute limit
   views-build-b                not run, needs layout-b
   signoff-a       04:10-06:01  SIGNOFF OPEN, 26 pass, open: slack and goals
   signoff-b                    not run, needs layout-b
   floorplan       06:01        pass, 8 of 8 items
   four-state      06:01-06:02  pass, 4 runs
   scan-flush-a    06:02        pass, 16 of 16 chains
   scan-flush-b                 not run, needs layout-b
   equivalence-a   06:02-06:04  pass: routed netlist proved equal to the
                                synthesized one and to the RTL
   equivalence-b                not run, needs layout-b
   clock-tree-a    06:04-06:18  pass: vclk 2.409 to 2.989 ns, skew 0.580 ns, on
                                sign-off's slow parasitics of the final DEF
   clock-tree-b                 not run, needs layout-b
   reset-timing-a  06:18        pass, the same five items as run
                                reset_timing_clear
   revision-b                   not run, needs layout-b
   views-a         06:18        FAIL: LEF pins equal the DEF (332 pins), 7 of
                                9 ports agree at every corner, and sign-off
                                gives no setup slack for 2 (see section 3)
   views-b                      not run, needs views-build-b
   ==============  ===========  ===============================================

The target ended with status 2, since B's steps failed.

2 Sign-off of revision A
========================

Sign-off's figures equal those of runs signoff_clear and signoff_listed
on the same layout, and ``--record`` left ``runs/signoff.csv`` unchanged:

::

   OPEN  slack        35 of 36 items passed, 1754 s
           fail setup/func/slow_1p08V_125C: -0.005574 ns (at least 0), vin_data[112] to u_input.entry_volume[0][7]$_DFFE_PP_/D
   PASS  mutants      2 of 2 items passed, 6653 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 8.0604e+06 (at most 7e+06)
   SIGNOFF OPEN void_engine (not signed off): 26 passed; open: slack, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold +0.022 ns, power 109.9 mW, IR drop 0.055% (VDD) and 0.122% (VSS),
mutants 26 of 30 and 16 of 20 with the same eight survivors, coverage
98.8% of lines and 97.3% of branches, bench 16 of 16 items in 55 s,
gatesim 24 of 24, LVS 11 of 11, and the RTL check leaves 392 of 68,795
compare points to random cycles. The lock check was not applicable, since
the clone lay outside the folder that holds the locked files, which is
why 26 checks passed against the 27 of signoff_listed. The run took
111 minutes.

3 Views of revision A
=====================

The views of revision A were built on the frozen outline for the first
time (step views-build-a), and the read-back check failed on 6 of its
items. The abstract's 332 signal pins equal the DEF's. Of the nine ports
that the check compares, seven agree with sign-off at all three corners,
within -0.191 to +0.022 ns. For ``vin_data[1]`` and ``apb_paddr[8]``
sign-off's timing facts hold no setup slack at any corner, so the check
cannot compare them and fails:

::

   FAIL model slow_1p08V_125C: vin_data[1]: sign-off gives no setup slack or no vclk arrival
   FAIL model slow_1p08V_125C: apb_paddr[8]: sign-off gives no setup slack or no pclk arrival
   check_views: 6 failures

Sign-off's timing facts hold about one path for each endpoint (49,976
setup lines for 47,379 endpoints at the slow corner), each with its start
point, so a port whose paths are nowhere the worst at their endpoints has
no figure there. The facts of this run name 32 of the 128 ``vin_data``
bits. The check and its port list are unchanged, and the miss stands
until the check gets the slack of each named port by another way.

4 Not checked
=============

Revision B has no layout, so its sign-off, views, scan flush, clock check,
equivalence to A and moved-cell count did not run
(``runs/revision_b_strip.rst``).
