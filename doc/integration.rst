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
It holds its 24 SRAM macros and has no inner hierarchy. Revision A is a
rectangle of 3964.64 x 2643.32 um (10.48 mm2), above the specification's
7 mm2 (section 11). In revision B the north edge lies lower, to give the
memory controller room for its wider ECC path (section 7). Ports and
registers are specified in "Void labeling engine: ports, registers and
behaviour", and sizes and derivations in "Void labeling engine:
specification".

Figures below come from the run of release 1.1 (commit 560c1b0, runs
release_1_1 and release_1_1_b), which built both revisions from a clean
checkout, unless they name another run in ``runs/``. The design after that
release carries a changed union-find and labeler, frozen on an outline of
3476.96 x 2318.24 um (8.060 mm2, run record rtl_freeze), whose pins keep
their edges and order. Revision A of that design, with the fixes of its
ports and resets, is laid out as run budget_a, from which the clock and
reset figures of section 4 come (run checks_budget). Its views were built
on that layout in run checks_budget, whose read-back fails on three ports
(section 11), and the other figures still describe release 1.1. Revision B of that design does
not route, since the cells displaced by its edge reach the north band's
logic only through the gaps between its macro columns (run record
revision_b_strip), so it has no views or figures on the frozen outline.
Neither revision is signed off: the outline misses 7 mm2, and revision B
has no layout. Revision A's present layout meets every other sign-off
check (run signoff_budget). The open items are listed in
section 11.

2 Hand-off views
================

``make views`` builds the views below from the final routed database, one
session per view and corner. The files of revision A are in
``build/void_engine/views/``. The same target builds revision B's views in
``build/void_engine_b/views/`` with
``FLOW_DIR=build/void_engine_b VIEWS_ODB=build/void_engine_b/7_final.odb``,
and names its files ``void_engine_b``. The cell is ``void_engine`` in both
revisions, so the top level chooses a revision by its files alone. No view
is kept in the repository.

.. table:: Hand-off views of revision A

   ============  ==================================  ==============================================
   View          File                                Contents
   ============  ==================================  ==============================================
   Layout        void_engine.gds                     Macros' and cells' layouts merged, metal,
                                                     Activ and GatPoly fill
   Abstract      void_engine.lef                     Outline, pins, obstructions (sections 3
                                                     and 5)
   Timing        void_engine_slow.lib,               Function mode, one model per corner
   models        void_engine_typical.lib,            (section 8)
                 void_engine_fast.lib
   Netlist       void_engine.v                       Scan inserted, macros as instances, fill
                                                     cells left out
   Parasitics    void_engine_slow.spef,              Extracted from the routed database, wire
                 void_engine_typical.spef,           capacitance per corner (section 8)
                 void_engine_fast.spef
   Constraints   void_engine_func.sdc,               Both modes, written out whole from
                 void_engine_shift.sdc               ``constraints/``
   ============  ==================================  ==============================================

``make check-views`` reads the views back. It compares every signal pin of
the abstract with the routed DEF by name, layer, edge and coordinates, and
the timing models' port arcs with a sign-off run of the same layout
(section 8.3). ``make check-views-fault`` shows that it fails on a copy of
the abstract with one pin moved by one track. The hand-off GDS was also
compared object by object with the filled GDS of the final stage, which
sign-off reads, and is equal (run views_readback,
``runs/views_readback.rst``, on an earlier build).

3 Pins
======

3.1 Interfaces by edge
----------------------

Each interface sits on the edge that faces its neighbour. The outside
budgets below are the top level's share of each path, against the named
clock in function mode, counted from the mean arrival of the clock at the
block's registers.

.. table:: Interfaces by edge

   ============  ====================================================  =====  ======  =========================
   Edge          Ports                                                 Count  Clock   Outside budget
   ============  ====================================================  =====  ======  =========================
   West, lower   vin_valid, vin_data[127:0], vin_sov, vin_eol,         134    vclk    inputs 3.2 ns,
   part          vin_eos, vin_eov, vin_ready                                          vin_ready 3.6 ns
   East, lower   mask_valid, mask_data[7:0], mask_eol, mask_eos        11     vclk    3.6 ns
   part
   North         rec_tvalid, rec_tdata[63:0], rec_tlast, rec_tready    67     vclk    4.4 ns each way
   South         apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],   81     pclk    9.0 ns each way
                 apb_pwdata[31:0], apb_prdata[31:0], apb_pready,
                 apb_pslverr
   South         irq                                                   1      pclk    9.0 ns
   South         pclk, prst_n, vrst_n                                  3
   South, west   vclk                                                  1
   end
   South         scan_en, test_mode, scan_in[15:0], scan_out[15:0]     34     shift   a quarter of the shift
                                                                                      period, 10 ns
   ============  ====================================================  =====  ======  =========================

The mask port has no ready, so the overlay encoder must take every beat on
which ``mask_valid`` is 1, at most one per cycle. Every port has a buffer
at its pin, every output leaves a flop, and the block has no combinational
path from an input to an output. In functional operation ``test_mode`` and
``scan_en`` must be 0.

3.2 Revision A pin coordinates
------------------------------

Pins on the west and east edges are Metal3 shapes of 0.72 x 0.20 um, and
pins on the north and south edges Metal2 shapes of 0.20 x 0.72 um, each
touching its edge. The table gives the centre of each pin along its edge,
from the die's lower left corner, for the lowest and highest bit of each
bus. Bits lie in index order at the pitch given. Figures are those of
``make check-views`` (run release_1_1), which found the abstract equal
to the DEF at all 332 signal pins.

.. table:: Revision A pins by edge (um along the edge)

   =====  ================  =====  =====  ====================  =====  ==================
   Edge   Ports             Layer  Count  Centre, lowest to     Pitch  Notes
                                          highest bit
   =====  ================  =====  =====  ====================  =====  ==================
   West   vin_valid         M3     1      y 27.72                      x = 0
   West   vin_ready         M3     1      y 28.56
   West   vin_sov           M3     1      y 29.40
   West   vin_eol           M3     1      y 30.24
   West   vin_eos           M3     1      y 31.08
   West   vin_eov           M3     1      y 31.92
   West   vin_data[96:0]    M3     97     y 32.76 to 113.40     0.84   lowest pin channel
   West   vin_data[127:97]  M3     31     y 315.00 to 340.20    0.84   second pin channel
   East   mask_valid        M3     1      y 27.72                      x = 3964.64
   East   mask_eol          M3     1      y 28.56
   East   mask_eos          M3     1      y 29.40
   East   mask_data[7:0]    M3     8      y 30.24 to 36.12      0.84
   North  rec_tvalid        M2     1      x 1950.72                    y = 2643.32
   North  rec_tready        M2     1      x 1951.68
   North  rec_tlast         M2     1      x 1952.64
   North  rec_tdata[63:0]   M2     64     x 1953.60 to 2014.08  0.96
   South  vclk              M2     1      x 22.08                      y = 0
   South  vrst_n            M2     1      x 28.80
   South  scan_en           M2     1      x 1589.28
   South  test_mode         M2     1      x 1596.00
   South  scan_in[15:0]     M2     16     x 1602.72 to 1703.52  6.72
   South  scan_out[15:0]    M2     16     x 1710.24 to 1811.04  6.72
   South  pclk              M2     1      x 1817.76
   South  prst_n            M2     1      x 1824.48
   South  apb_psel          M2     1      x 1831.20
   South  apb_penable       M2     1      x 1837.92
   South  apb_pwrite        M2     1      x 1844.64
   South  apb_paddr[11:0]   M2     12     x 1851.36 to 1925.28  6.72
   South  apb_pwdata[31:0]  M2     32     x 1932.00 to 2140.32  6.72
   South  apb_prdata[31:0]  M2     32     x 2147.04 to 2355.36  6.72
   South  apb_pready        M2     1      x 2362.08
   South  apb_pslverr       M2     1      x 2368.80
   South  irq               M2     1      x 2375.52
   =====  ================  =====  =====  ====================  =====  ==================

3.3 Revision B pin coordinates
------------------------------

Revision B keeps every west, east and south pin of section 3.2 at the
same coordinates, and every north pin at the same x and in the same order
on its lowered north edge. Its die is 3964.64 x 2511.02 um, so the north
pins touch y = 2511.02 um. ``make check-revision-b`` compares both DEFs
pin by pin (run release_1_1). ``make check-views`` found B's abstract
equal to B's DEF at all 332 signal pins, and B's timing models within
-0.191 to +0.028 ns of B's sign-off at the named ports (run
release_1_1_b).

.. table:: Revision B pins that differ from revision A

   =====  ================  =====  =====  ====================  =====  ==================
   Edge   Ports             Layer  Count  Centre, lowest to     Pitch  Notes
                                          highest bit
   =====  ================  =====  =====  ====================  =====  ==================
   North  rec_tvalid        M2     1      x 1950.72                    y = 2511.02
   North  rec_tready        M2     1      x 1951.68
   North  rec_tlast         M2     1      x 1952.64
   North  rec_tdata[63:0]   M2     64     x 1953.60 to 2014.08  0.96
   =====  ================  =====  =====  ====================  =====  ==================

4 Clocks and resets
===================

4.1 Clocks
----------

``vclk`` is 125 MHz and enters at the west end of the south edge, beside
the clock generator. ``pclk`` is 50 MHz, asynchronous to ``vclk``, and
enters on the south edge. In scan shift both clocks run at up to 25 MHz.
Setup uncertainty is 240 ps on vclk and 600 ps on pclk, and hold
uncertainty 50 ps on both.

The specification allows vclk at most 3.0 ns of insertion delay with at
most 0.6 ns of skew, macro clock pins included, at the slow corner. The
project's clock check (``make check-clock-tree CLOCK_CHECK_STAGE=6_final``)
times the routed tree on sign-off's slow-corner parasitics of the same
layout, with 5% OCV, as below. The timing models carry the tree's own range
(section 8.2), and the top level balances its neighbours against the
latency in the model of each corner.

.. table:: Clock trees, routed, sign-off's slow-corner parasitics

   ===========================  ==================  ============
   Item                         Revision A          Limit
   ===========================  ==================  ============
   vclk insertion, all sinks    2.406 to 2.935 ns   3.0 ns
   vclk mean arrival            2.587 ns
   vclk skew                    0.529 ns            0.6 ns
   pclk insertion               0.445 to 0.461 ns
   ===========================  ==================  ============

The figures are those of revision A's present layout (run budget_a,
checked as run checks_budget), over all 20,396 vclk sinks with the 36
macro clock pins. The latest sink is 65 ps inside the insertion limit, and
the skew 71 ps inside its limit.
Revision B has no layout on this outline. The release 1.1 figures of both revisions were taken on the flow's own
extraction at nominal wire capacitance, which reads about 0.08 ns less at
the latest sink (``runs/port_defects.rst`` section 3). The tree's trunk and
taps are balanced on the technology LEF's via resistance, each macro
column's pin channel has a clock net of its own driven from its open end,
and the clock nets are routed ahead of the signal nets
(``runs/clock_tree_routed.rst``).
pclk serves only the register file near the south edge.

4.2 Resets and power-up order
-----------------------------

Both resets are active low, assert asynchronously and are released inside
the block through a two-stage synchronizer in their own domain. At power up
the following order is required.

1. Supplies up, both clocks running, ``test_mode`` and ``scan_en`` at 0.
2. ``vrst_n`` and ``prst_n`` held at 0 together for at least the minimum
   length of interface section 8.1. The record output stage is cleared only
   while both are 0.
3. Both released, in either order. Each domain leaves reset at the third
   edge of its own clock after its pin rises at the latest.
4. The block sends its configuration across the clocks by itself, within 8
   pclk and 8 vclk cycles (``STATUS.CFG_BUSY`` is 1 meanwhile).
5. Software writes THRESH and then ``CTRL.ENABLE`` = 1. The first beat with
   ``vin_sov`` is accepted once that configuration is committed, and until
   then ``vin_ready`` stays 0 for it.

Any time both pins are 0 together is a reset of both domains, which clears
the record output stage and cuts a record in progress, so the two are held
at 0 together only while the DMA is reset too.

Either reset may also be asserted alone, for the same minimum length.
During a vclk reset alone the record port finishes the record it holds.
A record whose read was under way when the reset fell is either sent whole
or lost, so the DMA never sees a partial record, and the volume in
progress is lost. During a pclk reset alone no APB transfer completes and
the volume in progress continues. Section 8 of the interface gives the
behaviour in both cases. In the constraints each reset pin has one period
of its clock to reach its reset synchronizers, and no hold check. From
there the assertion runs on the nets of the release, which is timed as a
recovery path within one period, so a reset is guaranteed to reach the
ports at the fourth edge of its clock after the pin falls (interface 8.1).
The link between the clocks and the feature accumulator are cleared from
synchronizer flops, on a clock edge, and are timed from them.

The table below gives the present layout's figures at the slow corner,
with sign-off's parasitics (``make check-reset-timing`` on the layout of
run budget_a, recorded as run checks_budget).

.. table:: Reset assertion on the layout, slow corner

   ==========  ================================================  ================
   Pin         From the pin's fall to                            ns
   ==========  ================================================  ================
   ``vrst_n``  Its reset synchronizer                            1.46
   ``vrst_n``  The last register cleared by ``vclk_rst_n``       8.64
   ``vrst_n``  ``vin_ready`` at 0 on the port                    5.96
   ``vrst_n``  ``mask_valid`` at 0 on the port                   7.12
   ``vrst_n``  Both link synchronizers                           4.48 to 4.96
   ``prst_n``  Its reset synchronizer                            0.37
   ``prst_n``  The last register cleared by ``pclk_rst_n``       2.75
   ``prst_n``  ``apb_pready``, ``apb_pslverr``, ``irq`` at 0     2.45, 2.33, 2.12
   ``prst_n``  Both link synchronizers                           1.83 to 2.02
   ==========  ================================================  ================

Against their port budgets, ``vin_ready`` is therefore 0 from the second
vclk edge after ``vrst_n`` falls on this layout and ``mask_valid`` from
the third, and the APB outputs from the second pclk edge after ``prst_n``
falls. The same check times the three
conditions of specification section 10.2 that sign-off leaves out, listed
below.

.. table:: Reset conditions on the layout

   ===========================================  ==============================  ======
   Condition                                    Figure                          Result
   ===========================================  ==============================  ======
   Accumulator's clear settled at the record    +2.159 ns slack at              Met
   output stage and ``record_valid``            ``record_valid``, hold
                                                +1.188 ns
   pclk link half's clear settled at its        +10.627 ns slack, crossings     Met
   readers                                      +6.193 ns, hold +0.467 ns
   vclk link half's clear settled at its        +5.019 ns slack, crossings      Met
   readers                                      +5.857 ns, hold +0.394 ns
   Link order after ``vrst_n``, under 6.898 ns  0.472 ns                        Met
   Commit order after ``prst_n``, under         2.018 ns                        Met
   7.258 ns
   ===========================================  ==============================  ======

5 Supplies and power grid
=========================

The block has one supply, VDD at 1.2 V, and ground VSS. Their pins are the
block's TopMetal1 straps, 2.2 um wide, running north to south over the
whole die height. There are 104 straps of each net at a pitch of 37.8 um,
VDD from x = 29.06 um and VSS from x = 47.96 um (strap left edges). The
grid below them has Metal1 rails on every row, a via stack from each rail
to each TopMetal1 strap of its net, and Metal5 straps over the macros that
join their Metal4 supply pins to TopMetal1. There is no ring. The abstract
obstructs Metal1 to Metal5 and TopMetal1 over the whole outline. TopMetal2
is free, and the block draws no TopMetal2 shape.

The top level connects the block by TopMetal2 rails, running east to west
over it every 50 um with each net on its own rails, and TopVia2 cuts onto
every TopMetal1 strap of the net that a rail crosses. A coarser feed pitch
moves drop from the top level's share into the block's.

The specification gives the block 3% of the supply (36 mV) of static drop
on each rail, measured from the TopMetal1 pins, and this is its whole share
of the chip's drop, since the block has no inner hierarchy. The top level's
drop down to those pins adds to it and must be budgeted by the top level
within what remains of the chip's limit. The table below gives the block's
figures.

.. table:: Power and static drop of the block

   =====================  ==========================  ===============================
   Item                   Figure                      Run
   =====================  ==========================  ===============================
   Power, workload,       128.4 mW (about 107 mA)     release_1_1, sign-off power check
   typical corner
   Static drop, VDD       0.044% (0.53 mV)            release_1_1, sign-off ir check
   Static drop, VSS       0.046% (0.56 mV)            release_1_1, sign-off ir check
   Block's share          3% (36 mV) per rail         specification
   =====================  ==========================  ===============================

Sign-off feeds each supply along the whole length of its TopMetal1 pins.
With feed points every 50 um along each strap, the specification estimates
under 0.1 mV more (section 15), so the block uses well under a tenth of its
share.

6 Timing at the boundary
========================

Every port path is registered at the pin. The block's part of each
interface budget, the clock period less the outside budget, holds the
insertion delay, so the budgets of section 3.1 are quoted against the
mean register clock arrival, as the constraints give them. In the written
constraints each port delay is referred to one register clock pin near
that mean (``-reference_pin``). A top level that times the block by its
model states its own delays at the block's pins, against the clock at the
``vclk`` or ``pclk`` pin.

7 Revision-B strip
==================

Revision A keeps a strip along its north edge, 5% of the die height plus
10 um, from y = 2501.15 um to the north edge at 2643.32 um (142.17 um). It
holds no macro, halo, clock trunk or grid structure that cannot be cut, and
a partial placement blockage keeps its cell density at 25% or less. In
the routed revision A it holds no standard cell at all (final stage's
density report, run views_readback). The record pins stand on the north
edge above it.

In revision B the north edge moves down into that strip by 132.30 um (35
rows, 5.0% of the height), to y = 2511.02 um, and the area above the new
edge, 3964.64 x 132.30 um (0.525 mm2), belongs to the memory controller.
Revision B's outline is 3964.64 x 2511.02 um (9.955 mm2). Its power grid
is cut at the new edge and its rings are closed along it (``eco/grid.tcl``). The west, east and south pins keep their
coordinates, and the north pins keep their x positions and order on the
new edge (section 3.3). The block's width, clocks, port timing and
behaviour are the same in both revisions, and B's netlist is proved equal
to A's (``make equivalence-b``, run release_1_1).

8 Timing models and corners
===========================

8.1 Corners
-----------

Each view is written at the corners below, each in a session of its own.
The slow corner binds setup, the fast corner binds hold, and sign-off
checks hold at the slow corner too. The SRAM views are the kit's own, at
the kit's nearest corner, so the fast SRAM view is at -55 C, not -40 C.

.. table:: Corners of the views

   ========  ==================  =========================  ===========================  ============
   Corner    Standard cells      SRAM Liberty               Model file                   Wire
                                                                                         capacitance
   ========  ==================  =========================  ===========================  ============
   slow      1.08 V, 125 C,      slow_1p08V_125C            void_engine_slow.lib         nominal
             slow_1p08V_125C                                                             + 12%
   typical   1.20 V, 25 C,       typ_1p20V_25C              void_engine_typical.lib      nominal
             typ_1p20V_25C
   fast      1.32 V, -40 C,      fast_1p32V_m55C            void_engine_fast.lib         nominal
             fast_1p32V_m40C                                                             - 12%
   ========  ==================  =========================  ===========================  ============

The SPEF of each corner is one extraction with the kit's rules and the
technology LEF's cut resistance, with its capacitance scaled as the
table shows, as sign-off extracts its slow and fast corners. The fill is
not in the extraction (section 9).

8.2 What the models hold
------------------------

Each model is one cell, ``void_engine``, in function mode. It holds setup
and hold checks of every input against its clock, clock-to-output arcs of
every output, the clock tree's shortest and longest path from each clock
pin, and the pins' capacitance and limits. The models were written from
the functional constraints without their driving cells, so no arc counts a
driver at the clock pin. Note that the clock uncertainty is not in the
models, and the top level applies its own. The checks carry the 5% OCV
derates of the constraints. The delay arcs carry none, so that the top
level's own derates apply to them as to any cell.

The table below gives the clock tree paths of the models, rising edge, at a
clock pin slew of 0 and without the top level's driver.

.. table:: Clock tree paths in the models (ns)

   ========  ===============  ===============  ===============  ===============
   Corner    vclk shortest    vclk longest     pclk shortest    pclk longest
   ========  ===============  ===============  ===============  ===============
   slow      2.430            3.150            0.380            0.388
   typical   1.588            2.108            0.246            0.253
   fast      1.130            1.523            0.172            0.181
   ========  ===============  ===============  ===============  ===============

8.3 Agreement with sign-off
---------------------------

``make check-views`` compares the models with a sign-off run of its slack
and clocks checks on the same layout (run views_probe,
``signoff run signoff/void_engine.toml --only slack,clocks --out build/signoff/views_probe``).
At each named port and corner it takes sign-off's setup slack and the
slack that the model gives in the same context, which is the sign-off
clock period and setup uncertainty, the port's outside delay from the mean
clock arrival that sign-off measured, and the constraints' load. Sign-off
counts each port delay from a register clock pin inside the block and
removes the pessimism of the clock path that this pin shares with the
port's register, which a model cannot do. The model may therefore read
less slack than sign-off, by up to the derates' spread on the mean arrival
(0.27 ns on vclk at the slow corner) plus 0.1 ns, and at most 0.1 ns more.
An input is compared only where sign-off reports it as the start of an
endpoint's worst path. The slow corner's comparison is below.

.. table:: Port slack at the slow corner, function mode (run release_1_1)

   =============  ======  =====  ==============  ========  ========  =======
   Port           Kind    Clock  Model arc (ns)  Model     Sign-off  Apart
                                                 slack     slack
   =============  ======  =====  ==============  ========  ========  =======
   vin_valid      setup   vclk   0.823           +1.052    +1.144    -0.092
   vin_data[1]    setup   vclk   1.494           +0.380    +0.520    -0.140
   rec_tready     setup   vclk   0.215           +0.459    +0.548    -0.089
   apb_paddr[8]   setup   pclk   2.612           +7.307    +7.409    -0.102
   vin_ready      output  vclk   3.398           +3.022    +3.213    -0.191
   mask_data[0]   output  vclk   3.263           +3.163    +3.352    -0.188
   rec_tdata[63]  output  vclk   3.812           +1.787    +1.939    -0.152
   apb_prdata[0]  output  pclk   1.164           +9.612    +9.591    +0.022
   irq            output  pclk   1.462           +9.300    +9.272    +0.028
   =============  ======  =====  ==============  ========  ========  =======

At the typical corner the same ports lie -0.111 to +0.013 ns apart, and at
the fast corner -0.131 to +0.004 ns, so the model is nowhere above sign-off
by more than 0.028 ns. Each corner's model is written in a session that
holds that corner alone, so the fast model's clock to output (1.498 ns at
vin_ready) is not the slow corner's (3.398 ns). In run views_readback the
fast model read in place of the slow one failed at eight of the nine
ports, by up to 2.17 ns. A top level timed by the models is
therefore slightly pessimistic on vclk ports against sign-off's budgets.

9 Fill
======

The GDS holds metal fill on Metal1 to Metal5 and TopMetal1, and Activ and
GatPoly fill, in its top cell, cut from the free space at the kit's fill
rules. In the kit's density run on revision A's filled GDS, Metal1 to
Metal5 read 50.4, 44.3, 43.9, 50.7 and 46.0%, TopMetal1 49.6%, Activ 38.1%
and GatPoly 23.9%, and only TM2.c fails, the global TopMetal2 density,
which the top level's TopMetal2 must bring to 25% over the chip (run
signoff_b, ``runs/signoff_closure.rst`` section 4). The fill is not
extracted, so the SPEF and the models leave out its capacitance.

10 Scan
=======

The block is fully scanned in 16 chains, with every clock gate open while
``scan_en`` is 1. Chains 0 to 14 shift on vclk and chain 15 on pclk, each
from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks, so the
chip's test controller can run the two groups from separate clock sources.
In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at up to
25 MHz, and the tester holds ``vrst_n`` and ``prst_n`` at 1, since the reset
synchronizers pass the pins straight through in test mode. The scan ports
have a quarter of the shift period outside the block each way. A
functional reset of both domains must follow every scan session.

11 Known misses and unchecked items
===================================

Neither revision is signed off. The misses below that sign-off judges
also stand in ``tb/pending`` with their runs.

.. table:: Known misses

   ===============================  =====================================  =================
   Item                             Figure against limit                   Run
   ===============================  =====================================  =================
   Outline, revision A              10.48 mm2 against 7 mm2, 50.8%         release_1_1
                                    utilization
   Outline, revision B              9.955 mm2 against 7 mm2, 54.5%         release_1_1_b
                                    utilization
   Revision B on the frozen         does not route: 72,264 router          b_clear_1
   outline                          violations and 81 opens left
   Views of revision A, read back   ``vin_valid`` and ``vin_data[1]``      checks_budget
                                    0.573 and 0.411 ns below sign-off's
                                    endpoint slack at the slow corner;
                                    no sign-off slack for
                                    ``apb_paddr[8]``; 6 of 9 ports agree
   ===============================  =====================================  =================

The following were not checked:

- The kit's extra DRC rules and its density rules were not run, on either
  revision. Sign-off ran the kit's main deck only, with ``[decks]
  extra_rules = false``.
- Sign-off's RTL check leaves some compare points, in the accumulator's
  counters, to 20,000 random cycles: 397 of 83,725 in run release_1_1,
  447 of 83,780 in a later clean-checkout run of the same build inputs. The project's
  equivalence check proves the routed netlist equal to the RTL in full.
- LVS treats the SRAMs as black boxes.
- The fill is not in the parasitics that sign-off and the views use.
- The abstract's antenna figures come from the router's database and were
  not compared with the GDS.
- The models were compared with sign-off at a few named ports, at setup,
  in function mode, on both revisions. Hold arcs, the shift mode and the other
  ports were not compared.
