.. ---------------------------------------------------------------------------
.. ci_disk.rst : CI stopped by a full disk, and its rerun
.. ---------------------------------------------------------------------------

==================================
CI stopped by a full disk (ci_d)
==================================

1 Failure
=========

CI's run of commit d284f2d ended with exit code 2 after 1,126 s. Routing
had finished clean, and the database write that follows it failed:

::

   route: 0 router violations, 0 wiring faults
   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   make[2]: *** [flow.mk:165: build/void_engine/5_2_route.odb] Error 1

The run stopped for lack of disk, not on a fault of the design or of a
check. Up to the routed database the build holds about 3 GB, so less than
that was free on the CI machine when the run reached it.

2 Rerun and fix
===============

The same commit was run again by ``.ci/run`` in a clean clone with an
empty HOME, on 7 of the 15 cores, while the release run of the same commit
used the other 8. It passed in 83 minutes (run ci_d). Its build folder
ended at 12 GB, and its final DEF equals the release run's (md5
7fba1e15).

.. table:: Figures of run ci_d, from its sign-off flow checks.

   ======================================  =============
   Item                                    Run ci_d
   ======================================  =============
   Setup, slow corner, func                +0.041 ns
   Hold, worst corner and mode             +0.041 ns
   Sign-off flow checks                    9 of 9 pass
   Scan chains flushed                     16 of 16
   Routed netlist against the RTL          proved equal
   Build folder at the end                 12 GB
   Wall time                               83 min
   ======================================  =============

``.ci/run`` now prints the free space before and after the tests, and stops
at once when less than 20 GB is free beside the checkout, so that a full
disk is reported as such and not as a failed stage. The guard was run once
with a need of 200,000 GB, where it stopped with exit code 1.

The time is not CI's own: the cores were shared with the release run. Of
the 83 minutes, the flow to the routed database took 22, the ECO stage's
two extractions on sign-off's parasitics 23, and sign-off's flow checks
33, where the routing check reported last, at 1,995 s. CI's aim of 30 minutes is missed.
