.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing void_engine in the chip
.. ---------------------------------------------------------------------------

=========================================
Void labeling engine: integration notes
=========================================

1 Block
=======

``void_engine`` is a hardened block in IHP SG13G2 that takes CT voxels from
the reconstruction block, sends the opened void mask to the overlay encoder
and sends one feature record per void to the DMA of the memory subsystem.
It holds its 24 SRAM macros and has no inner hierarchy. Its outline is a
rectangle, width 1.5 times height, under 7 mm2, fixed at RTL freeze from
the routed cell area at 60% utilization. Two revisions are delivered. In
revision B the north edge lies lower, to give the memory controller room
for its wider ECC path (section 5). Ports and registers are specified in
"Void labeling engine: ports, registers and behaviour", and sizes and
derivations in "Void labeling engine: specification".

2 Pins and edges
================

Each interface sits on the edge that faces its neighbour. The outside
budgets below are the top level's share of each path, against the named
clock in function mode. The block's timing model counts its own share from
the clock pin, its insertion delay included.

.. table:: Interfaces by edge

   ============  ====================================================  =====  ======  =========================
   Edge          Ports                                                 Count  Clock   Outside budget
   ============  ====================================================  =====  ======  =========================
   West, lower   vin_valid, vin_data[127:0], vin_sov, vin_eol,         134    vclk    inputs 3.2 ns,
   part          vin_eos, vin_eov, vin_ready                                          vin_ready 3.6 ns
   East          mask_valid, mask_data[7:0], mask_eol, mask_eos        11     vclk    3.6 ns
   North         rec_tvalid, rec_tdata[63:0], rec_tlast, rec_tready    67     vclk    4.4 ns each way
   South         apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],   81     pclk    9.0 ns each way
                 apb_pwdata[31:0], apb_prdata[31:0], apb_pready,
                 apb_pslverr
   South         irq                                                   1      pclk    9.0 ns
   South         pclk, prst_n, vrst_n                                  3
   Southwest     vclk                                                  1
   corner
   South         scan_en, test_mode, scan_in[15:0], scan_out[15:0]     34     shift   10 ns (vclk chains),
                                                                                      10 ns (chain 15, pclk)
   ============  ====================================================  =====  ======  =========================

Side pins are on Metal3 and pins on the north and south edges on Metal2.
The mask port has no ready, so the overlay encoder must take every beat on
which ``mask_valid`` is 1, at most one per cycle. Every output leaves a flop
near its pin and every input reaches flops near its pin through shallow
logic, so the block has no combinational path from an input to an output.

3 Clocks and resets
===================

``vclk`` is 125 MHz and enters at the southwest corner, beside the clock
generator. The block's insertion delay is at most 3.0 ns with at most
0.6 ns of skew, macros included, and the top level balances its
neighbours against the latency in the timing model. ``pclk`` is 50 MHz,
asynchronous to ``vclk``, and enters on the south edge. In scan shift both
clocks run at up to 25 MHz. Setup uncertainty is 240 ps on vclk and 600 ps
on pclk, and hold uncertainty 50 ps on both.

Both resets are active low, assert asynchronously and are released inside
the block through a two-stage synchronizer in their own domain. At power up
the following sequence is required.

1. Supplies up, both clocks running, ``test_mode`` and ``scan_en`` at 0.
2. ``vrst_n`` and ``prst_n`` held at 0 together for at least 48 ns. The
   record output stage is cleared only while both are 0.
3. Both released, in either order. Each domain leaves reset two edges of
   its own clock after its pin rises.
4. The block sends its configuration across the clocks by itself, within 8
   pclk and 8 vclk cycles (``STATUS.CFG_BUSY`` is 1 meanwhile).
5. Software writes THRESH and then ``CTRL.ENABLE`` = 1. The first beat with
   ``vin_sov`` is accepted once that configuration is committed, and until
   then ``vin_ready`` stays 0 for it.

Either reset may also be asserted alone, ``vrst_n`` for at least 48 ns and
``prst_n`` for at least 40 ns. During a vclk reset alone the record port
finishes the record it holds, so the DMA never sees a partial record, and
the volume in progress is lost. During a pclk reset alone no APB transfer
completes and the volume in progress continues. The behaviour in both cases
is given in section 8 of the interface.

4 Supplies
==========

The block has one supply, VDD at 1.2 V, and ground VSS. Their pins are the
block's TopMetal1 straps, 2.2 um wide, running north to south over the full
core height, VDD and VSS alternating with each net repeating every 37.8 um.
The block uses no TopMetal2 and has no ring.

The top level is assumed to run TopMetal2 rails east to west every 50 um
over the block, each net on its own rails, and to drop TopMetal2 vias onto
every TopMetal1 strap of its net that a rail crosses. The block's static
drop of 3% per rail (36 mV) is its own share, measured from those feed
points, and the top level budgets the drop of its TopMetal2 rails and
above separately. A coarser feed pitch moves drop from the top level's
share into the block's. The block draws about 120 mA at the typical corner
under a heavy workload, an estimate from the macros' typical power until
the sign-off power run gives the figure.

5 Revision-B strip
==================

Revision A keeps a strip along its north edge, 5% of the die height plus
10 um high (about 113 to 118 um, depending on the outline at freeze), free
of macros, halos, the clock trunk and uncuttable grid. In revision B the
north edge moves down by the height that raises utilization to 66%, a whole
number of rows, between 95 and 109 um by the same dependence, and that area
belongs to the memory controller. The west, east and south pins keep their
coordinates, and the north pins keep their x positions and order on the new
edge. The block's width, clocks, port timing and behaviour are the same in
both revisions. The exact outlines of both revisions are in their LEF views.

6 Hand-off views
================

The Makefile builds the views below for each revision from the routed
database. Revision B also comes with the ECO script that makes it from
revision A, and the two netlists are proved equivalent.

.. table:: Hand-off views

   =================  ===========================  ===========================  ===========================
   View               Revision A                   Revision B                   Contents
   =================  ===========================  ===========================  ===========================
   Layout             void_engine.gds              void_engine_b.gds            Merged with the macros'
                                                                                layouts
   Abstract           void_engine.lef              void_engine_b.lef            Outline, pins, obstructions
   Timing model       void_engine_slow.lib,        void_engine_b_slow.lib,      Function mode, slow and
                      void_engine_fast.lib         void_engine_b_fast.lib       fast corners
   Netlist            void_engine.v                void_engine_b.v              Scan inserted, macros as
                                                                                instances
   Parasitics         void_engine.spef             void_engine_b.spef           Extracted from the routed
                                                                                database
   Constraints        void_engine_func.sdc,        the same                     Clocks, port budgets and
                      void_engine_shift.sdc                                     exceptions by mode
   =================  ===========================  ===========================  ===========================

7 Scan
======

The block is fully scanned in 16 chains, with every clock gate open while
``scan_en`` is 1. Chains 0 to 14 shift on vclk and chain 15 on pclk, each
from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks, so the
chip's test controller can run the two groups from separate clock sources.
In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at up to
25 MHz, and the tester holds ``vrst_n`` and ``prst_n`` at 1, since the reset
synchronizers pass the pins straight through in test mode. The scan ports
have a quarter of the shift period outside the block each way. A
functional reset of both domains must follow every scan session. In
functional operation ``test_mode`` and ``scan_en`` must be 0.
