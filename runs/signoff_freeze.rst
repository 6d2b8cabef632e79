.. ---------------------------------------------------------------------------
.. signoff_freeze.rst : whole sign-off of revision A at the RTL freeze
.. ---------------------------------------------------------------------------

====================================
Sign-off of revision A at the freeze
====================================

1 Run
=====

Run signoff_freeze is ``signoff run signoff/void_engine.toml -j 4 --record``
at commit 1872298, on the build of run freeze_a (the frozen merge-queue
netlist on its 8.060 mm2 outline, run record rtl_freeze). It took 73
minutes. Its figures are in ``runs/signoff.csv``.

2 Result
========

Every check passes but the goals check, whose outline item is listed as
open. The verdict and the main lines of the report are below.

::

   PASS  slack        36 of 36 items passed, 939 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  lvs          11 of 11 items passed, 2765 s
   PASS  power        4 of 4 items passed, 2851 s
   PASS  rtl          7 of 7 items passed, 3241 s
           note: not a full proof: 390 of 68648 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 8.0604e+06 (at most 7e+06)
   figures: ... setup_slack_ns=0.18416 hold_slack_ns=0.031913 ... power_mw=108.93
   SIGNOFF OPEN void_engine (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Main figures

   ==============================  ===================  ===================
   Figure                          signoff_freeze       release_1_1
   ==============================  ===================  ===================
   Setup, slow corner              +0.184 ns            +0.041 ns
   Hold, worst corner              +0.032 ns (fast)     +0.041 ns
   Clock pin edge, typical         135.6 ps             141.9 ps
   IR drop VDD / VSS               0.051% / 0.173%      0.044% / 0.046%
   Power, workload                 108.9 mW             128.4 mW
   Standard cells, routed          2.920 mm2            3.686 mm2
   Die                             8.060 mm2            10.48 mm2
   Mutants, all / control          26 of 30 / 16 of 20  26 of 30 / 17 of 20
   Coverage, lines / branches      98.8% / 97.3%        passed
   ==============================  ===================  ===================

3 Not checked
=============

The goals check read the pending list of 1872298, whose outline row still
gave release 1.1's figure; the row was renewed at 7ceff33. The kit's extra
DRC rules and its density rules were not run, LVS treats the SRAMs as
black boxes, and the fill is not in the parasitics. The survivors case
added after 1872298 was not part of this run's bench or mutants check.
Revision B was not signed off.
