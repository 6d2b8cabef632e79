.. ---------------------------------------------------------------------------
.. release_1_1.rst : release run of both revisions with the ECO stage
.. ---------------------------------------------------------------------------

===============
Release 1.1 run
===============

1 Run
=====

Release 1.1 is commit 560c1b0. It differs from release 1.0 (6150f69) by the
ECO stage on sign-off's parasitics at the end of revision A's flow, by
revision B built on that database, and by the release target's own fixes.
``make signoff`` ran in a clean clone of d284f2d, with an empty build
folder and an empty HOME, on 8 of the machine's 15 cores. CI's run of the
same commit used the other 7 until 02:14 (run ci_d). Sign-off ran with six
tasks (``SIGNOFF_JOBS``). The machine's memory use peaked at 41 GB of
47 GB during revision A's DRC and LVS, and at 47.4 GB, with 0.9 GB free,
during B's at 04:28, with nothing else running by then (run b_signoff_eco
had used three cores beside it from 04:00 to 04:19). The release target
now holds sign-off to four tasks.

.. table:: Steps of the release run

   ==========================  ==============  ================================
   Step                        Time (UTC)      Result
   ==========================  ==============  ================================
   Revision A, RTL to routed   00:51 to 01:05  0 router violations
   Revision A, ECO stage       01:05 to 01:29  two rounds on sign-off's SPEF
   Revision A, final and fill  01:29 to 01:32  filled GDS
   Revision B, ECO stages      01:32 to 01:36  filled GDS
   Views of A and B            01:36 to 01:43  built
   Sign-off of A               01:43 to 03:10  SIGNOFF OPEN, outline only
   Sign-off of B, first        03:10 to 03:41  stopped, see section 3
   Sign-off of B               03:42 to 05:08  SIGNOFF OPEN, outline only
   Project checks              03:42 to 03:46  10 of 10 pass
   Views of B read back        05:09 to 05:10  pass
   ==========================  ==============  ================================

The release's sign-off of A was held at its start from 01:43 to 01:53, so
that it did not share the memory with CI's sign-off checks.

2 Revision A
============

The ECO stage took two rounds on the routed database, each on sign-off's
own parasitics of its input. The first added 5 cells and routed 61 nets
again, the second routed 2 nets again.

::

   sign-off parasitics, before repair           (5_3_eco)
     slow  setup  -0.235 ns  tns   -0.448 ns  hold   0.164 ns
     slew 0  capacitance 4  fanout 0 pins over
   sign-off parasitics, before repair           (5_4_eco)
     slow  setup   0.040 ns  tns    0.000 ns  hold   0.164 ns
     slew 0  capacitance 0  fanout 0 pins over

The whole sign-off of A passed 28 checks, and only the outline goal is
open, as ``signoff/pending`` lists it. Its verdict and the lines that are
not a plain pass are given below, as printed.

::

   PASS  electrical   19 of 19 items passed, 1418 s
   PASS  slack        36 of 36 items passed, 1436 s
   PASS  lvs          11 of 11 items passed, 2582 s
   PASS  clocks       16 of 16 items passed, 3047 s
   PASS  rtl          7 of 7 items passed, 3220 s
           note: not a full proof: 397 of 83725 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3411 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 4132 s
   PASS  routing      6 of 6 items passed, 4200 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.048e+07 (at most 7e+06) [open: ...]
   SIGNOFF OPEN void_engine (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Revision A against release 1.0, from the sign-off reports

   ============================  ==================  ==================
   Figure                        Release 1.0 (A)     Release 1.1 (A)
   ============================  ==================  ==================
   Setup, slow corner            -0.237 ns           +0.041 ns
   Hold, every corner and mode   met                 met, +0.041 ns
   Load pins over 300 fF         3                   0
   Checks reported               19 of 34            34 of 34
   Standard-cell area            3,686,121 um2       3,686,175 um2
   Power, workload               not reported        128.4 mW
   Verdict                       none                SIGNOFF OPEN
   ============================  ==================  ==================

Sign-off wrote its figures to ``runs/signoff.csv``.

3 Revision B
============

B's first whole sign-off ran in the release target from 03:10. At 03:41
its slack and electrical checks had failed on their pending rows alone:

::

   FAIL  electrical   19 of 21 items passed, 1620 s
           fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row
                void_engine_b:electrical:capacitance/func/slow_1p08V_125C: remove the row
   FAIL  slack        36 of 37 items passed, 1651 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
                void_engine_b:slack:setup/func/slow_1p08V_125C: remove the row

The rows listed release 1.0's setup and load misses of B, which the ECO
stage of A removes. The run and the release target were stopped, the
three rows were taken out of ``signoff/pending`` (560c1b0), and the clone
was moved to that commit, which changes no input of either build. B's
whole sign-off then ran again by its release target, and the project
checks by theirs beside it.

::

   PASS  frozen       3 of 3 items passed, 1194 s
   PASS  electrical   19 of 19 items passed, 1645 s
   PASS  slack        36 of 36 items passed, 1680 s
   PASS  lvs          11 of 11 items passed, 2930 s
   PASS  drc          3 of 3 items passed, 3190 s
   PASS  rtl          7 of 7 items passed, 3432 s
   PASS  ir           2 of 2 items passed, 4009 s
   PASS  routing      6 of 6 items passed, 4721 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 9.9553e+06 (at most 7e+06) [open: ...]
   SIGNOFF OPEN void_engine_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check finds no change of logic, ports or pin order against A's
final DEF, and the goal of B's moved share reads 0. B's ECO stages changed
no cell: its strip held none, its repair found nothing to do, and 71 nets
were routed again at the new edge. B's timing equals A's, with setup
+0.041 ns and hold +0.041 ns.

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
   equivalence, A          pass    routed netlist equal to the synthesized one,
                                   and that one equal to the RTL
   equivalence, B          pass    B's routed netlist equal to A's
   clock tree, A           pass    vclk 2.426 to 2.906 ns, skew 0.480 ns
   clock tree, B           pass    vclk 2.426 to 2.914 ns, skew 0.488 ns
   revision B              pass    0 of 227,301 cells moved or resized, none added;
                                   265 west, east and south pins at A's places, 67
                                   north pins at A's x and order
   views, A                pass    332 pins equal to the DEF; 27 port arcs within
                                   -0.191 to +0.028 ns of sign-off
   views, B                pass    332 pins equal to B's DEF; 27 port arcs within
                                   -0.191 to +0.028 ns of B's sign-off
   ======================  ======  =================================================

5 Not run or not checked
========================

- The kit's extra DRC rules and the density rules, on both revisions
  (``[decks] extra_rules = false``).
- Sign-off's RTL check proves 83,328 of 83,725 compare points, and the
  other 397 (accumulator counters) rest on 20,000 random cycles. The
  project's equivalence check proves the whole routed netlist equal to
  the RTL.
- Revision B's repair stage read the flow's own extraction in this run.
  The round on sign-off's parasitics that followed it (bcea7c1, run
  b_signoff_eco) changes no cell of this database and leaves B's final DEF
  byte-equal to the release's.
- LVS treats the SRAMs as black boxes.
