.. ---------------------------------------------------------------------------
.. clock_tree_routed.rst : vclk tree on routed, extracted wires
.. ---------------------------------------------------------------------------

=====================================
Clock tree on routed, extracted wires
=====================================

1 Runs
======

Every run starts from the placement of 8d6afbb (the database that main's
rebuild gave, equal to run route_stacks) and reruns the clock tree, global
route, route and final stages, each in its own build folder with
``FLOW_THREADS=4``. Latencies are those of ``tests/check_clock_tree.tcl`` on
``6_final.odb``: the late rising edge at the slow corner over all 25,373
sinks, macro clock pins included, on wires extracted with the technology
LEF's cut resistance. Sign-off columns come from ``signoff run
signoff/void_engine.toml --only slack,electrical,clocks``.

.. table:: Runs

   =========  ==============================================================
   Run        Change
   =========  ==============================================================
   base       the flow of 8d6afbb (run route_stacks)
   ct1        tree built on the LEF's cut resistance, a net of its own for
              each column pin channel, clock nets routed first, gate copies
              moved back among their registers before the route stage
              buffers the slow ones
   ct2        ct1, H-tree cells moved out of the macro columns, the tree's
              nets above its leaf buffers under a double-spacing rule
              (commits b4d19f1 and f2e81b3)
   =========  ==============================================================

2 Causes
========

The routed tree was 0.4 ns later than its placement estimate at the east
column, and the latest sinks were label bank 5's capture flops:

::

   vclk: 25373 sinks (36 macro pins), latency from 2.550 to 3.263 ns, mean 2.769 ns
     latest   u_label.g_bank[5].u_bank_ram.read_data[36]$_DFF_P_/CLK
   FAIL insertion_vclk: 3.263 ns at u_label.g_bank[5].u_bank_ram.read_data[36]$_DFF_P_/CLK, above 3.00 ns
   FAIL skew_vclk: 0.712 ns, above 0.60 ns

Three causes were found on that path and in the latencies by region.

* The tree builder clustered sinks across macros. The leaf buffer of the
  latest sink stood just above bank 5, at (3675, 1176), and drove a gate copy
  in the pin channel under it, at (3648, 960). The estimate counted 215 um;
  the router went round the macro's west end, about 1,200 um, and the gate's
  clock edge was 0.30 ns.
* The H-tree's cells stood at the centres of its tiles, and in the two
  columns those centres lie on macros or in pin channels. The upright nets
  between them were routed round the macros: ``vclk_tree_3_5_out`` took
  1,809 um for 616 um of estimate, ``vclk_tree_3_7_out`` 1,867 um for 773.
* The tree was balanced on the platform's cut resistance, a tenth of the
  LEF's that the routed stages use. With the LEF's values the same placed
  tree read 0.13 ns later everywhere (2.53 to 2.86 ns against 2.40 to
  2.73 ns).

The slow gate copy of sign-off's clock miss had moved after the tree. At
the clock stage ``u_accum.u_terms.u_gate_6.u_cell_copy_51`` stood among its
three registers with a 0.143 ns edge; after the repairs of the global route
and route stages it lay 51 um from their middle, and its registers spanned
80 um, so the router gave the net 130.6 um and the edge read 0.243 ns at the
slow corner (156 ps typical).

3 Fixes
=======

* The tree is built and balanced on the LEF's cut resistance. The repairs
  at the end of the clock stage go back to the platform's values, as the
  other placed stages do.
* Every sink in a column pin channel hangs on a net of that channel, driven
  by a buf_16 at the channel's open end (twelve channels). Sinks outside the
  channels hang on a buffer of their tile, beside the channel buffers on the
  tap, and the balance pads each of these 28 branches rather than the 16
  taps. In a first try the channel buffer stood as a sink among its tile's
  sinks; the tree builder did not count the channel's own tree behind it,
  and the channel came out 0.8 ns late (3.62 ns at the placement estimate).
  Clock gates are grouped by tile and channel, so that no copy serves
  registers on both sides of a channel's mouth.
* An H-tree cell that would stand in a macro column moves sideways to the
  column's inner edge. The taps of the east and west tiles now stand beside
  the channel mouths.
* The route stage routes every clock net first (``detailed_route
  -first_nets``). Global route gives the 690 nets of the tree above its leaf
  buffers double spacing on Metal2 to Metal5; the trunk and H-tree keep their
  own rule. With the rule on all 3,039 tree nets (run rp2), the routability
  check refused the placement at the east channel mouths.
* Before it picks the slow clock gates, the route stage moves each gate copy
  that lies over 10 um from the middle of its registers back there (1,722
  copies in ct2), then legalizes. Copies still slower than 0.19 ns get their
  buffer as before; there were 494, against 500.

In ct2 the H-tree nets in the columns are routed at their estimate
(``vclk_tree_3_5_out`` 820 um for 653, ``vclk_tree_4_11_out`` 327 um for 304),
and every branch's routed mean lies within 0.09 ns of its estimate. The
upright H-tree nets across the north band are still long (1,270 to 1,650 um
for 650 um); the band's taps sit in its shared channel.

4 Results
=========

The table gives the figures before and after.

.. table:: Clock tree and timing by run

   ===============================  ===============  ===============  ===============
   Item                             base             ct1              ct2
   ===============================  ===============  ===============  ===============
   Branches before balance (ns)     2.07 - 2.46      2.14 - 2.51      2.02 - 2.45
   Check, latency (ns)              2.550 - 3.263    2.502 - 3.106    2.426 - 2.906
   Check, skew (ns)                 0.712            0.604            0.480
   Check verdict                    fail             fail             pass
   Global-route setup WNS (ns)      +0.110           -0.832           -1.039
   Flow setup WNS, TNS (ns)         -0.047, -0.393   +0.404, 0        +0.442, 0
   Flow hold, fast corner (ns)      +0.051           +0.072           +0.024
   Gate copies buffered             500              488              494
   Sign-off setup, slow (ns)        -0.290 (35)                       -0.237 (2)
   Sign-off hold, fast (ns)         +0.006                            +0.041
   Sign-off clock pins over 150 ps  3 (156.0 ps)                      0 (141.9 ps)
   Sign-off slew pins over          1                                 0
   Sign-off load pins over          3 (303.5 fF)                      3 (307.2 fF)
   ===============================  ===============  ===============  ===============

The check on ct2:

::

   vclk: 25373 sinks (36 macro pins), latency from 2.426 to 2.906 ns, mean 2.591 ns
     latest   u_accum.u_terms.sum_yz_5[20]$_DFF_P_/CLK
     earliest u_dilate.u_slice_ram_0.u_macro/A_CLK
   PASS insertion_vclk
   vclk: skew 0.480 ns
   PASS skew_vclk

Sign-off of ct2 (1,670 s, with two other sign-off runs on the machine):

::

   fail setup/func/slow_1p08V_125C: -0.23737 ns (at least 0),
   u_label.bank_data[25]$_DFF_P_/Q to u_label.g_bank[3].u_bank_ram.u_macro/A_DIN[25];
   2 of 59365 endpoints miss, by 0.4527 ns in all
   pass slew/func/typ_1p20V_25C: 141.94 ps (at most 150),
   u_union.g_entry[235].current_value_q[7]$_DFFE_PP_/CLK; 0 of 25509 pins over
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
   u_accum.u_terms.sum_yy_2[2]$_DFF_P_/Q 307.2 fF (at most 300)

The dilation's paths, the setup miss of base, now meet at sign-off: with
the tree balanced, flush_y_active is clocked 0.13 ns after row_lanes, where
it was 0.28 ns after, and the flow reads them at +0.47 ns, against +0.07 ns
in base. Their wires still run round the macros
(``dilation_placement.rst``). The two endpoints left are
a macro input path that the routed repair built of single-strength cells:
an inv_1 and a buf_1 each drive 235 to 300 fF, with edges of 1.5 to 1.6 ns,
which sign-off's 12% more capacitance slows by 0.68 ns beyond the flow's
reading.

The global routes of ct1 and ct2 read -0.83 and -1.04 ns on recovery paths
from ``u_vclk_reset`` into the accumulator's and label banks' registers,
through chains of repair buffers on the reset net (in ct2 one buf_1 takes
1.68 ns). The routed repair mended them. Repair chaining the reset nets is
a known fault of the flow, not of the tree.

Stage times of ct2 on four threads, shared with other runs: tree 150 s,
global route 363 s, route 769 s, final 27 s.

5 Not done
==========

- ct2 ran stage by stage from main's placement. ``make
  build/void_engine/6_final.odb FLOW_THREADS=4`` on f2e81b3, from the same
  placement, rebuilt the tree to the final stage in 17.6 min and gave the
  same DEF and netlist (equal checksums). The GDS, the metal fill and the
  picture were not rebuilt.
- Sign-off ran only slack, electrical and clocks; the whole sign-off, the
  GDS and the metal fill of ct2 were not run. The pending rows of the slew
  and clock-slew misses no longer fail and are to be removed.
- The north band's H-tree nets and the three load pins were not changed.
  The setup miss into bank 3's data pins and the load pins are left to a
  repair on sign-off's parasitics.
