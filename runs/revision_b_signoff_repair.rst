.. ---------------------------------------------------------------------------
.. revision_b_signoff_repair.rst : B's repair on sign-off's parasitics
.. ---------------------------------------------------------------------------

=============================================================
Revision B repaired on sign-off's parasitics (b_signoff_eco)
=============================================================

1 Change
========

Revision B's repair stage sized and buffered on the flow's own
extraction, while revision A's flow ends with rounds on sign-off's own
parasitics, which read about 12% more capacitance at the slow corner.
B now has one such round after its repair: sign-off's parasitics check
extracts ``6_repair.def`` (``-D layout``), and ``flow/eco.tcl``, A's own
stage, repairs B's database on those files with every unchanged cell
locked, into ``6_eco.odb``, which B's final stage reads.

2 Run
=====

The round ran on the databases of the release 1.1 run (run b_signoff_eco,
copies of that run's A and B folders, three threads). It read:

::

   sign-off parasitics, before repair
     slow  setup   0.040 ns  tns    0.000 ns  hold   0.164 ns
     fast  setup   2.290 ns  tns    0.000 ns  hold   0.022 ns
     slew 0  capacitance 0  fanout 0 pins over
   eco: setup repair taken back, 0 cells resized again
   eco: 0 cells added, 0 nets to route again

.. table:: Revision B before and after the round

   =============================  ===================  ===================
   Figure                         Without the round    With the round
   =============================  ===================  ===================
   Setup on sign-off's SPEF       not read             +0.040 ns
   Cells changed by the repair    0                    0
   Final DEF, md5                 256c4713             256c4713
   =============================  ===================  ===================

B's final DEF is byte-equal to the release's, so B's whole sign-off of
run release_1_1_b stands for the build with the round. The parasitics run
adds about 12 minutes to ``make revision-b``.
