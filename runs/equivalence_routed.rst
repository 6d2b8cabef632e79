.. ---------------------------------------------------------------------------
.. equivalence_routed.rst : equivalence of the routed netlist to the RTL
.. ---------------------------------------------------------------------------

=================================
Equivalence of the routed netlist
=================================

1 Runs
======

The routed database came from the RTL of commit 04b8d41 with other floorplan
settings than the committed ones. Its netlist holds 25,509 scan flops, the
880 clock gates of the RTL and 5,891 copies of them, and some 32,000
buffers that repair added. Each run below used 4 threads.

.. table:: Runs

   ===========  ============================================  ==========
   Run          Proof                                         Result
   ===========  ============================================  ==========
   before       routed netlist against the RTL, directly      no answer
   gates        as before, clock gates read as enables        no answer
   after        synthesized netlist against the RTL, then     proved
                routed netlist against the synthesized one
   after_fault  second step of the above, one AND gate of     difference
                the register file made an OR gate
   ===========  ============================================  ==========

2 Cause
=======

The synthesis stages that guide the proof end at the synthesized netlist.
Against the routed netlist they were left unused, because its 5,891 clock
gate copies have no partner among the registers of the stages, and 29,714
points stayed open along them. The direct proof then decided all but 190
points, all of them bits of the accumulator's products (``scaled_count_4``
in ``accum_terms.sv``, the product of ``factor_count`` and ``scale_at_3``),
and ran out of its 900 s budget. Reading the clock gates as enables left
the same 189 points open. A proof that pairs every register one to one
failed on the gate copies and on bit 16 of the four ``u_accum.replay``
words, which synthesis removed.

3 Fix
=====

The proof of a layout stage now has two steps with the same claim: the
synthesized netlist against the RTL, guided by the stages, and the layout
netlist against the synthesized netlist. In the second step the two
netlists share their names and logic, so the gate copies and the buffers
are resolved in seconds. Each behaviour of the layout netlist is then one
of the synthesized netlist's and so one of the RTL's, with ``scan_en`` held
low and the scan outputs taken off in both steps. The placed netlist takes
the same two steps.

4 Results
=========

The table below gives the wall time of each step on 4 threads, without
synthesis and the reference, which both runs share.

.. table:: Results

   ==================  ===============  =========  =================
   Stage               Step             Time       Result
   ==================  ===============  =========  =================
   6_final, before     direct           890 s      190 points open
   6_final, gates      direct           890 s      189 points open
   6_final, after      against RTL      41 s       proved
   6_final, after      against netlist  21 s       proved
   6_final, fault      against netlist  46 s       difference found
   3_place             against RTL      47 s       proved
   3_place             against netlist  4 s        proved
   1_synth, fault      against RTL      203 s      difference found
   ==================  ===============  =========  =================

The whole check of the routed stage took 113 s from an empty folder, with
synthesis, the reference and the netlist from the database, and 67 s with
synthesis and the reference kept. The fault run named the changed gate (``u_regs._0640_``)
and a difference at ``vin_ready``.

5 Not checked
=============

The placed database of the 3_place rows came from the committed floorplan
and the same synthesized netlist, not from the routed run. Glitches on
clocks and resets and the scan path stay outside the claim, as before. The
test target in the Makefile still proves the placed stage only.
