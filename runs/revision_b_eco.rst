.. ---------------------------------------------------------------------------
.. revision_b_eco.rst : revision B by ECO on A's routed database
.. ---------------------------------------------------------------------------

================================
Revision B by ECO on revision A
================================

1 Runs
======

Revision A's routed database was rebuilt from a clean build folder with the
flow of 8d6afbb, and its ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``6_final.sdc`` and ``1_synth.*`` were taken as B's start. ``make
revision-b`` then ran the stages of specification section 16.1 on four
threads, followed by ``make check-revision-b`` and
``make check-revision-b-fault``. Sign-off ran once with
``--only frozen,placement,routing,slack,electrical,goals`` on the build of
a53a8e6 (run revision_b_probe), after a first call on an earlier build of
the same stages and a second that the machine killed for memory while it
was shared. Timing repair used the flow's own extraction, since revision A
has no stage on sign-off's parasitics yet. On four threads ``make
revision-b`` took 4 min 34 s from A's database: about 1 min 40 s for the
seven layout stages, 70 s for the GDS and 100 s for metal fill.

2 Outline and cells
===================

The north edge came down by 35 rows, 132.30 um or 5.0% of the 2643.32 um
die height, and the core now ends at 2498.58 um, 12.44 um under the new
edge. 37 row pieces and the strip's partial blockage went, the 67 rec pins
moved straight down onto the new edge, 208 TopMetal1 straps and 416 of
their pin shapes were cut back to it, and 20,625 rail and via shapes of
the removed rows were taken off.

A's placer had left the strip empty, and the port buffers of the rec pins
stand under it, so no cell was displaced and none moved. The whole change
to the cells is the repair's 14 buffers.

::

   outline: north edge from 2643.32 to 2511.02 um (132.30 um, 5.0% of the height), core top 2498.58 um
   place: 0 cells displaced by the new edge, 224147 locked
   route: wires of 70 nets removed, 3 of them only for wire above the new edge
   repair: 14 cells changed, 14 of them added

.. table:: Revision B's cells against A (make check-revision-b)

   ==============================  ==========
   Figure                          Value
   ==============================  ==========
   Standard cells in A             225,334
   Moved                           0
   Resized                         0
   Removed                         0
   Added (buffers)                 14
   Moved or resized share          0.00%
   West, east, south pins held     265 of 265
   North pins at A's x and order   67 of 67
   ==============================  ==========

The fault target failed the check on both broken copies, on side_pins for
``apb_psel`` moved ten sites east, and on moved_share for 29.84% of the
cells moved one site.

3 Repair
========

The first repair ran A's routed hold margin of 0.05 ns and slew and load
margins of 15%. The repair then padded 686 endpoints all over the die that
met hold narrowly, with 798 delay cells, took on 31 load and 3 slew pins of
A's that lie within those margins, and left setup at -0.282 ns, from
-0.095 ns. Its routed round also gave 2,064 tie cells a buffer behind them.
The hold margin went to just under zero, the slew and load margins to zero,
and the nets of the 5,570 tie cells were held as don't-touch, so that the
repair is confined to what B's change breaks. One round was then kept,
which took setup from -0.098 ns to -0.049 ns with 14 buffers and no pin
over its limit, and a second was taken back for too little gain. The
stage logs in ``build/void_engine_b/logs`` hold the rounds.

::

   timing: setup -0.097 ns, TNS -1.263 ns, hold 0.051 ns (slow 0.073 ns, fast 0.051 ns)
   repair: 14 cells changed, 14 of them added
   timing: setup -0.048 ns, TNS -0.286 ns, hold 0.051 ns (slow 0.073 ns, fast 0.051 ns)

The worst paths before repair are A's own, into ``u_accum.sums_write``
bits 320 to 349, which also lead A's list in the flow, and they read about
0.05 ns worse in B. Of the 34 data nets on the worst of them, only the
last, ``u_accum._20982_``, has other wiring than in A, shifted by the
router to make way (section 4); the rest of the loss is taken to be the
coupling of shifted neighbours, which was not traced further.

.. table:: Flow timing (flow extraction, slow corner setup, fast corner hold)

   ==========================  ========  ========  ========  ===========  =========
   Database                    WNS ns    TNS ns    Hold ns   Utilization  Die mm2
   ==========================  ========  ========  ========  ===========  =========
   A, 6_final                  -0.047    -0.393    0.051     50.6%        10.48
   B, 5_route                  -0.097    -1.263    0.051     54.3%        9.955
   B, 6_repair and 7_final     -0.048    -0.286    0.051     54.3%        9.955
   ==========================  ========  ========  ========  ===========  =========

Utilization reached 54.3%, not 66%, because A's die is the 10.48 mm2 that
routed, not the 60% outline (run record route_closure).

4 Wires
=======

Besides the 70 nets that lost their wires on purpose and the nets of the
14 buffers, the detailed router shifted segments of other nets by a track
or so to make way, mostly within 250 um of the rec gap. Sign-off counts
493 nets whose wiring differs from A's (nets_rerouted), 0.2% of the 227,081
nets, where the first probe on an earlier build counted 448.
The router has no setting that keeps such neighbours in place. The route
varied between runs with the same input: one trial left 89 nets changed
after the route stage, the build 130.

5 Sign-off
==========

.. table:: Sign-off of B against A's run signoff_b

   ===================  ===================================  ===================================
   Check                A (run signoff_b)                    B (run revision_b_probe)
   ===================  ===================================  ===================================
   frozen               not configured                       pass, 3 of 3 (logic, ports, pin
                                                             order); 0 moved, 0 resized,
                                                             0 removed, 14 added
   placement            pass, cell area 3.66 mm2             pass, cell area 3.67 mm2,
                                                             die 9.955 mm2, core 9.717 mm2
   routing              pass                                 pass, 6 of 6, 0 router violations
   slack                setup -0.290 ns, 35 endpoints,       setup -0.255 ns, 34 endpoints,
                        -7.000 ns in all; hold 0.006 ns      -4.983 ns in all; hold 0.006 ns
   electrical           1 slew pin, 3 load pins              1 slew pin (the same), 2 load pins
   goals                pass                                 moved_share 0; the locked bench
                                                             goals error, the bench not run
   ===================  ===================================  ===================================

B's setup misses are A's own paths (signoff/pending), and its slew pin is
A's. Of the load pins, ``rebuffer15896/X`` is A's, ``u_dilate._3280_/X``
now meets its limit, and ``u_label.g_bank[4].u_bank_ram.read_data[42]`` is
1.6 fF over; whether it was A's third pin is not known, since the report
names only the worst two. The first probe, on an earlier
build of the same stages, read setup -0.243 ns on 34 endpoints and A's
three load pins.

::

   fail setup/func/slow_1p08V_125C: -0.25488 ns (at least 0), u_accum.word_forward_6[30]$_DFF_PN0_/Q to u_accum.sums_write[322]$_DFF_P_/D; 34 of 59459 endpoints miss, by 4.983 ns in all
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer15896/X 303.5 fF (at most 300), u_label.g_bank[4].u_bank_ram.read_data[42]$_DFF_P_/Q 301.6 fF (at most 300)

6 Not run
=========

The equivalence of B's netlist with A's, DRC and LVS of B's GDS, grid and
static drop, antennas by sign-off, clocks and the other sign-off checks
were not run. The signoff goal on the moved share counts a cell that is
both moved and resized twice, so it is an upper bound of the project's
count.
