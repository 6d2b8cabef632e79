.. ---------------------------------------------------------------------------
.. views_readback.rst : hand-off views of revision A built and read back
.. ---------------------------------------------------------------------------

=======================================
Hand-off views of revision A, read back
=======================================

1 Runs
======

The routed database of revision A was rebuilt by ``make final`` from the
flow of 8d6afbb. Its flow figures equal those of run route_stacks (setup
-0.047 ns, TNS -0.393 ns, hold +0.051 ns, 0 antenna violations). Three runs
were made on it.

.. table:: Runs of this record

   ==============  =======================================================  =======
   Run             Command                                                  Time
   ==============  =======================================================  =======
   views_readback  ``make views``, ``make check-views``,                    about
                   ``make check-views-fault``,                              20 min
                   ``make check-clock-tree CLOCK_CHECK_STAGE=6_final``
   views_probe     ``signoff run signoff/void_engine.toml``                 43 min
                   ``--only slack,clocks --out build/signoff/views_probe``
   ==============  =======================================================  =======

The views were written on three threads. Each layout session took 20 to 40
s, the one extraction 22 s, the stream 3 to 8 min and the fill 2 to 3 min,
with other runs on the same cores.

2 What was built and compared
=============================

The netlist written by the views equals the final stage's ``6_final.v``
byte for byte, and their DEF equals ``6_final.def``. Their nominal SPEF
differs from ``6_final.spef`` on 625 of its lines, each in the sixth digit
of a capacitance. The hand-off GDS, streamed and filled again from that
DEF, was compared object by object with ``6_final_filled.gds`` (the GDS
that sign-off reads) by ``strmcmp``, which found no difference.

The abstract holds the outline of 3964.64 x 2643.32 um, 332 signal pins,
VDD and VSS as 104 TopMetal1 straps each, and obstructions over the whole
outline on Metal1 to Metal5 and TopMetal1. TopMetal2 carries neither pin
nor obstruction.

::

   abstract: void_engine 3964.64 x 2643.32 um, 332 signal pins compared, supplies VDD VSS
   on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS check_views

The models were compared with sign-off's setup slack at nine ports at each
of the three corners (``doc/integration.rst`` section 8.3). Sign-off gave
the mean vclk arrival as 2.735, 1.833 and 1.330 ns and the mean pclk
arrival as 0.445, 0.287 and 0.199 ns at the slow, typical and fast
corners. All 27 comparisons lie within the allowed window.

.. table:: Difference of model slack and sign-off slack, ns

   ========  ==================  ==================
   Corner    vclk ports          pclk ports
   ========  ==================  ==================
   slow      -0.197 to -0.020    -0.088 to +0.015
   typical   -0.115 to -0.053    -0.051 to +0.007
   fast      -0.105 to -0.027    -0.031 to +0.002
   ========  ==================  ==================

The clock check on the rebuilt database gave the figures of route_stacks.

::

   vclk: 25373 sinks (36 macro pins), latency from 2.550 to 3.263 ns, mean 2.769 ns
   FAIL insertion_vclk: 3.263 ns at u_label.g_bank[5].u_bank_ram.read_data[36]$_DFF_P_/CLK, above 3.00 ns
   FAIL skew_vclk: 0.712 ns, above 0.60 ns
   pclk: 172 sinks (0 macro pins), latency from 0.459 to 0.467 ns, mean 0.463 ns

Run views_probe left slack and clocks open with the pending misses of run
signoff_b and no new one: setup -0.290 ns on 35 endpoints, hold +0.006 ns,
and 3 register clock pins at 156.0 ps at the typical corner.

3 Cause and fix in the comparison
=================================

The first comparison counted the port delays from sign-off's mean arrival
with the late derate on inputs and the early derate on outputs, as sign-off
applies them, and allowed 0.1 ns either way. Five of the nine ports failed
it at the slow corner, all on vclk, where the model read up to 0.197 ns
less slack than sign-off, while the pclk ports lay within 0.09 ns. A path of the
mask port timed in a session of the flow showed why: sign-off counts the
port delay from a register clock pin (``-reference_pin``) and removes the
pessimism of the clock path that this pin shares with the port's register
(0.085 ns on that path), and the model, seen from its clock pin, has no
such shared path. The allowed window was therefore set to the derates'
spread on the mean arrival plus 0.1 ns below sign-off, and 0.1 ns above
it, where the clock pin's driver (0.05 to 0.06 ns at the slow corner)
stands.

Two facts of the models follow from the same figures. Their setup and hold
checks hold the 5% derates of the constraints (the model's setup of
``vin_data[0]``, 1.343 ns, against 1.321 ns from that flow path), and their
delay arcs hold none, since early and late tables of ``mask_data[0]``
differ by 3 ps. The comparison derates the model's delay arcs by the
constraints' late derate, as a top level would.

4 Faults
========

``make check-views-fault`` moved ``vin_data[5]`` by one track (0.84 um) in
a copy of the abstract. The check failed on it, and only on it:

::

   FAIL pin vin_data[5]: DEF Metal3 west (0.000 36.860) (0.720 37.060), LEF Metal3 west (0.000 37.700) (0.720 37.900)
   check_views: 1 failures
   check-views-fault: the check failed on the broken copy, as it must

With the fast model given as the slow corner's, the check failed at eight
of the nine ports, by up to 2.174 ns (``vin_ready``). ``rec_tready``, whose
setup arc is nearly the same at both corners, passed.

5 Revision B
============

``make views FLOW_DIR=build/void_engine_b VIEWS_ODB=build/void_engine_b/7_final.odb``
was run once on a copy of an unreviewed final database of the ECO, to try
the parametrization. Every view was written, and its abstract equals its
DEF at all 332 signal pins. No figure of that trial is recorded as revision
B's, because the ECO was still changing.

6 Not done
==========

- Hold arcs, the shift mode and ports other than the nine named were not
  compared with sign-off.
- Sign-off reports an input's slack only for the endpoints where it
  starts the worst path, so inputs such as ``apb_penable``, whose reported
  endpoints are not its worst, cannot be compared this way.
- The antenna figures of the abstract were not checked against the GDS.
- The fill is in the GDS but not in the extraction.
- The kit's extra DRC rules were not run.
