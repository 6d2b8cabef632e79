.. ---------------------------------------------------------------------------
.. signoff_parasitics_eco.rst : routed ECO on sign-off's own parasitics
.. ---------------------------------------------------------------------------

=======================================
Routed ECO on sign-off's own parasitics
=======================================

1 Stage
=======

The last layout stage is an ECO on the routed database. ``make eco`` (and so
``make final``) runs it in two rounds:

.. table:: ECO rounds

   =========  ===============  ===========================================  ============
   Round      Input            Parasitics                                   Output
   =========  ===============  ===========================================  ============
   1          5_2_route.odb    sign-off's extraction of ``5_2_route.def``   5_3_eco.odb
   2          5_3_eco.odb      sign-off's extraction of ``5_3_eco.def``     5_4_eco.odb
   =========  ===============  ===========================================  ============

Each round first runs ``signoff run signoff/void_engine.toml -D
layout=build/void_engine/INPUT.def --only parasitics --out
build/void_engine/INPUT_signoff``, which writes sign-off's per-corner files
to ``parasitics/CORNER.spef`` in that folder. ``flow/eco.tcl`` then reads
the input database, reads the slow and fast files with ``read_spef
-corner``, and repairs on them: ``repair_design`` for slew and load,
``repair_timing -setup`` and a hold repair of the ends that miss 0.01 ns.
New and changed nets are estimated from their global routes with each
corner's capacitance scale, read from the file's ``*C_UNIT``. Only new and resized cells move in legalisation, every
other cell being locked for it. The wires of each net on a new, resized,
moved or repinned cell are destroyed, and incremental global routing,
detailed routing, an antenna check, fill cells and ``global_connect``
follow. The final stage reads ``5_4_eco.odb`` and writes the views that
sign-off reads, so ``make final`` builds them from the committed files
through both rounds. A round's stamp holds the checksum of its input DEF (for
the parasitics) and of its input database, the parasitics' stamp and the
scripts (for the repair).

2 Sign-off misses before the ECO
=================================

Sign-off ran ``--only slack,electrical,clocks`` on the final views of main's
rebuild of 8d6afbb (run eco_before), which are those of run route_stacks:

::

   fail setup/func/slow_1p08V_125C: -0.29002 ns (at least 0),
   u_dilate.flush_y_active$_DFFE_PN0P_/Q to u_dilate.row_lanes[0][1]$_DFFE_PP_/D;
   35 of 59459 endpoints miss, by 7 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst
   u_label.g_bank[2].u_bank_ram.read_data[38]$_DFF_P_/SCD 2.576 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer15896/X
   303.5 fF (at most 300), u_label.g_bank[4].u_bank_ram.read_data[42]$_DFF_P_/Q 301.6 fF

3 Diagnosis
===========

Sign-off extracts the DEF with the same rules file and the same cut
resistance as the flow. Over the 226,676 nets that both files hold, its
nominal file has 3,227.6 pF against the flow's 3,297.7 pF, and the median
ratio on nets over 50 fF is 0.996. Its slow file states ``*C_UNIT 1.12 PF``
and its fast file ``*C_UNIT 0.88 PF``, so the 12% of extra load at the slow
corner is sign-off's corner scale, not a different extraction. Read into a
flow session by corner, these files time the routed database as sign-off
does at the slow corner: setup -0.2904 ns against -0.2900, hold 0.080 ns
against 0.079, with the same slew and load pins.

At the fast corner the flow session reads hold 0.019 ns where sign-off
reads 0.006 ns. Sign-off's worst hold path there starts at ``scan_in[9]``,
whose input delay counts from a register that ``at_mean_arrival`` picks.
In the two-corner session the register is picked by the slow corner's
mean, and its fast latency is about 70 ps above the one that sign-off,
with one corner loaded, picks.

The 35 setup misses are not all the dilation's. Sign-off lists 29 of them
at ``u_accum.sums_write[320]`` to ``[349]`` from ``u_accum.word_forward_6[30]``,
4 at ``u_dilate.row_lanes`` and 2 at ``u_label.front``. The accumulator's
path has 30 gates and 1,753 um of wire between ends 103 um apart, 2.2 ns of
its 7.7 ns of data delay in wire, and its capture clock is 0.2 ns earlier
than its launch. The flow's extraction read it at -0.044 ns, and sign-off's
12% more capacitance takes it to -0.27 ns. The registers' own outputs have
only 0.16 to 0.30 ns to spare, so moving their clock does not close it.

``repair_timing`` on the routed design makes only few-cell and buffering
steps, and on these paths they gain 13 ps on the dilation's worst end and
nothing on the accumulator's. Its tries also strip the wires of about 430
nets that it leaves unchanged. In run eco_first, which kept that wiring,
the router laid those nets again and the accumulator's worst end went from
-0.276 to -0.317 ns at sign-off. The stage therefore runs the setup repair
in a trial, takes the trial back with its wiring when the repair only
resized cells, and sets those sizes again.

On sign-off's files, ``repair_design`` finds the slew pin and five load
pins (two of them at the limit to the last digit) and mends them with three
resized drivers and three buffers.

The layout tool's hold repair pads every end that meets hold narrowly
(400 buffers here), for coupling that sign-off's parasitics already hold,
so the stage repairs only ends that miss the margin (``tools/``).

The detailed router also moves nets beside the changed ones: 257 nets
differ between the first round's DEF and its input, against 46 whose wires
the stage destroyed. One of them, at ``u_label.g_fifo[0].words[109]/Q``,
came to 300.5 fF (run eco_sizes). The second round mends it on sign-off's
parasitics of the first round's DEF.

4 Results
=========

The table below gives the worst slack, flow against sign-off, on the same
database before and after the ECO. The flow's figures come from its own
extraction, as the final stage reads it, in one session for each mode with
both corners loaded; sign-off runs one session for each mode and corner.

.. table:: Flow and sign-off slack before and after the ECO (ns)

   ======  ======  ======  ========  ==========  ========  ==========
   Mode    Corner  Check   Before,   Before,     After,    After,
                           flow      sign-off    flow      sign-off
   ======  ======  ======  ========  ==========  ========  ==========
   func    slow    setup   -0.047    -0.290      -0.056    -0.286
   func    slow    hold    +0.073    +0.079      +0.075    +0.082
   func    fast    setup   +2.157    +2.292      +2.157    +2.292
   func    fast    hold    +0.051    +0.006      +0.051    +0.006
   shift   slow    setup   +26.907   +26.730     +26.906   +26.730
   shift   slow    hold    +0.073    +0.079      +0.075    +0.082
   shift   fast    setup   +28.581   +28.666     +28.581   +28.666
   shift   fast    hold    +0.051    +0.006      +0.051    +0.006
   ======  ======  ======  ========  ==========  ========  ==========

Each run below was judged by sign-off with ``--only
slack,electrical,clocks``. Slew and load pins are counted at the slow
corner in func mode, and shift has the same pins. The flow's electrical
report had none in any run.

.. table:: ECO runs at sign-off

   ==========  ===================================  =======  ===========  ======  ======  ============
   Run         Stage                                Setup    Endpoints,   Slew,   Hold    Clock pins
                                                    (ns)     TNS (ns)     load    (ns)    over 150 ps
   ==========  ===================================  =======  ===========  ======  ======  ============
   eco_before  route_stacks as rebuilt, no ECO      -0.290   35, -7.00    1, 3    +0.006  3, 156.0 ps
   eco_first   one round, the setup repair kept     -0.317   36, -8.27    0, 0    +0.006  3, 156.3 ps
               with its wiring
   eco_sizes   one round, only the setup repair's   -0.287   34, -6.73    0, 1    +0.006  3, 156.0 ps
               sizes (dd5ff95)
   eco_rounds  two rounds (6c97fcf)                 -0.286   34, -6.76    0, 0    +0.006  3, 156.0 ps
   ==========  ===================================  =======  ===========  ======  ======  ============

In run eco_rounds sign-off's electrical check passes in both modes, and its
slack check fails only on setup at the slow corner; hold passes at every
corner in both modes. Worst setup went from -0.290 to -0.286 ns and the
total from -7.00 to -6.76 ns. By endpoint the repair is not free: the
label's ``front[177]`` now meets timing (+0.255 ns, from -0.206), the
dilation's ``row_lanes[0][1]`` and ``row_lanes[1][1]`` gained 75 ps each,
while ``u_accum.sums_write[348]`` lost 38 ps (-0.278 ns), ``sums_write[324]``
and ``[334]`` 15 ps and ``u_label.front[39]`` 13 ps, through the sizes and
the wires that the router laid again beside them.

The first round added three buffers and resized eight cells (three for
slew and load, five for setup), and the second added one buffer and
resized one cell: 62 um2 of cell area in all (3,669,579 um2 against
3,669,517). The second round's downsized gate in the accumulator gained
1.6 ps of worst slack and lost 31 ps of total slack. A round took 40 to 60 s on four threads, at most 3.7 GB; each
parasitics run of sign-off took 12 minutes at about 8 GB; the final stage
with GDS and fill took 4 to 6 minutes.

5 Not done
==========

- Setup still misses on 30 of the accumulator's ``sums_write`` ends, three
  of the dilation's ``row_lanes`` ends and ``u_label.front[39]``. The
  accumulator's paths need their adder placed closer or fewer gates in
  depth, which a routed ECO does not give.
- The flow session reads fast-corner hold on port paths up to 70 ps better
  than sign-off (section 3), so the ECO's hold margin does not cover the
  scan inputs; sign-off's +0.006 ns there is unchanged from before.
- The second round's parasitics were taken from run eco_sizes, which
  sign-off extracted from a DEF equal to the first round's (same checksum),
  and the rounds' databases were kept when only a guard and the sign-off
  variable's form changed afterwards. ``make final`` from a clean build was
  not run.
- The register clock pins over 150 ps at the typical corner, and the
  tree's insertion delay and skew, were not worked on.
