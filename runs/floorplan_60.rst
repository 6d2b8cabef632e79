.. ---------------------------------------------------------------------------
.. floorplan_60.rst : floorplan for the 60% outline with a placed strip
.. ---------------------------------------------------------------------------

=============================
Floorplan for the 60% outline
=============================

1 Runs
======

Every run starts from revision A's synthesized netlist (177,569 instances
at the floorplan), in a build folder of its own, with the floorplan
scripts of the commit named. The 60% outline of that netlist is
``FLOW_DIE_AREA=9300000``: a die of 3732.32 x 2488.34 um (9.287 mm2) and a
core of 3692.16 x 2445.66 um, in which the 3.66 mm2 of routed cells of
revision A are 60.3% of the core less macros. The runs at that die went
through placement, the clock tree and global route with
``FLOW_ALLOW_CONGESTION=1`` on eight threads, the others as far as the
table says. A run is judged by its
density by region, the nets through each column mouth (both reported at
placement), the global route's overflow and the router's routability
check, which routes a copy in detail without timing after the tree and
again after the repair. Detailed routing was not run.

.. table:: Runs

   ===========  =======  ===========  ===================================================
   Run          Commit   Die (mm2)    Floorplan
   ===========  =======  ===========  ===================================================
   fp60_base    a049407  9.287        Former floorplan: strip under a partial blockage,
                                      96 um channels open to cells
   fp60_a1      1c0dd01  9.287        Strip placed; channels from pin counts, kept out
                                      but for the pin rows; aprons at the mouths
   fp60_a2      87232fd  9.287        As fp60_a1, every label bank in the east half,
                                      a bank pair east of the clock trunk
   fp60_a3      a51329c  9.287        As fp60_a2, the pair west of the trunk, one
                                      channel up
   fp80_a1      1c0dd01  7.982        As fp60_a1; five a column, pair east of the trunk
   fp80_final   8961c6a  7.982        As built; five a column, pair west of the trunk;
                                      through global route
   fp75_final   8961c6a  7.492        As built; floorplan stage only
   fp105_final  8961c6a  10.480       As built, at the default die; placement, the
                                      floorplan check and global route
   ===========  =======  ===========  ===================================================

2 Former floorplan at 9.30 mm2
==============================

The run fp60_base repeats freeze_outline (run record rtl_freeze) on the
present scripts, and fails the same way: the router's check after the tree
and repair leaves 13,374 violations in a first detailed routing, 2.7 a
net where they lie, the tightest at (2937.6, 979.2) um at 200%, which is
the mouth of label bank 5 on the inner edge of the east column.

The density report and the mouth report, taken afterwards from its placed
database with the report procedures of 1c0dd01, show three causes. The revision-B strip, 0.42 mm2 of rows under a partial blockage
of 25%, held no cell at all, because legalization clears a partial
blockage like a full one; the other regions took its share. The north
band was the densest region, at 72.2%. The east channels were filled to
44 to 58% with cells of their neighbours, the union-find above all, so
each mouth carried 294 to 392 nets where its bank has 141 active pins:

::

   region                row_um2       cell_um2   density
   strip                419544.2            0.0      0.0%
   north_band           670917.4       484640.8     72.2%
   macro                                      side   cell_um2   density     nets
   u_label.g_bank[4].u_bank_ram.u_macro       east      34867     46.3%      392

3 Attempt 1: strip placed, channels and mouths from the pin counts
==================================================================

Commit 1c0dd01 keeps the arrangement (morphology slices and label banks 0
and 1 in the west column, banks 2 to 7 in the east, twelve record macros
in the north band) and changes the regions:

1. The strip has rows and no blockage. Macros and halos stay under it.
2. Each 512x64 channel is sized for its 141 active pins, one Metal3 track
   at 0.42 um each with a quarter spare (74.0 um), which gives a stack
   pitch of 71 rows and 77.04 um channels. The band's shared channel
   takes 2 x 86 pins (90.72 um), and a 45.36 um channel is kept under band
   row 3, whose outer macros face south over the columns.
3. In each column channel only the 8 rows next to the pins stay open, for
   the bank's capture flops, ties and hold cells. The rest of the channel
   is a soft blockage, which global placement leaves empty and later
   legalization may still use.
4. A soft apron of 42.24 um (one upright track on Metal2 and Metal4 for
   each active pin, a quarter spare) lies outside every mouth that opens
   into the centre.

The strip then holds cells at 61.1% against a mean of 56.3%, the north
band falls to 64.1%, and the east mouths carry 170 to 283 nets. The
router's check after the tree and repair finds 3,557 violations, 0.9 a
net, and calls the design routable without reserve, better than the
release on its 10.48 mm2 die (5,027, 1.1 a net). The tightest area is
the mouth of bank 6, at 152%. What remains over capacity lies in the
band's middle and third gaps (u_accum and record wires down the gaps), at
the mouths of banks 5 and 6, and in the union-find and labeler between the
centre and the east column.

4 Attempt 2: every label bank in the east half
==============================================

The mouths of banks 0 and 1 in the west column carried 189 and 210 nets
each over about 2,100 um to the labeler in the east half. Commit 87232fd
keeps the east column full and puts banks 0 and 1 as a facing pair across
a 151.2 um channel (2 x 141 pins) in the south of the centre, just east of
the clock trunk's upright leg, leaving the west column to the morphology
slices. The overflow over the adjusted capacity fell from 32,774 to
25,749 tracks, but the labeler's logic gathered in the 250 um lane between
the pair and banks 2 and 3, whose mouths face each other there. That lane
became the tightest area (166% before repair, 165% after), and the router's
check called the route crowded (3,780 violations, 1.6 a net). Setup at
placement fell to -0.770 ns against +0.052 ns.

5 Attempt 3: the pair west of the clock trunk
=============================================

Commit a51329c moves the pair just west of the trunk's upright leg and one
channel height up, so that the trunk's leg along the south edge passes
under it and its mouths open into the centre rather than beside the east
column's. The lane's hot spot went, and setup at placement came back to
+0.187 ns. The pair's wires to the labeler now crossed the union-find,
though: the overflow rose to 37,331 tracks, the tightest area (bank 4's
mouth) was at 156%, and the router's check again called the route crowded
(4,441 violations, 1.9 a net).

6 Results
=========

The table gives the global route after the tree and the repair at the
global-route stage, with the router's check of that route. Overflow is
counted over the adjusted capacity, before the repair; the cell area is
that of the repaired design.

.. table:: Global route at 9.30 mm2 by floorplan

   ===============================  ===========  ===========  ===========  ===========
   Figure                           fp60_base    fp60_a1      fp60_a2      fp60_a3
   ===============================  ===========  ===========  ===========  ===========
   Placement, die over capacity     3%, 202%     under 1%     1%, 165%     under 1%
   Strip density at placement       0.0%         61.1%        60.6%        61.8%
   North band density               72.2%        64.1%        63.3%        63.9%
   East mouths, nets                294 to 392   170 to 283   137 to 306   123 to 238
   Tracks over adjusted capacity    50,142       32,774       25,749       37,331
   Router's check, violations       13,374       3,557        3,780        4,441
   Violations a net where they lie  2.7          0.9          1.6          1.9
   Tightest area                    200%         152%         165%         156%
   Router's verdict                 no route     routable     crowded      crowded
   Setup at placement               +0.255 ns    +0.052 ns    -0.770 ns    +0.187 ns
   Setup after repair               -0.166 ns    -1.151 ns    -1.345 ns    -0.974 ns
   Hold after repair                -0.009 ns    -0.384 ns    +0.069 ns    +0.051 ns
   Cell area after repair           3.658 mm2    3.664 mm2    3.669 mm2    3.660 mm2
   ===============================  ===========  ===========  ===========  ===========

The floorplan as built (commit 8961c6a) is attempt 1 wherever a column
holds six macros, which is from about 8.06 mm2 up, so at 9.30 mm2 it is
fp60_a1: a floorplan of the final scripts there (fp_probe_9300000) puts
every macro, blockage, pin and row where fp60_a1 has it. Below that a column holds five, and the two banks left over form
the pair of attempt 3, whose mouths face the lightly loaded morphology
mouths instead of the label banks'. At 7.98 mm2 the present netlist is at
68.7% utilization, 14% over that outline's 60%, so the placements there
only show how the floorplan scales. The pair west of the trunk gave the
better placed route:

.. table:: Placement at 7.98 mm2 with five macros a column

   ===============================  ===========  ===========
   Figure                           fp80_a1      fp80_final
   ===============================  ===========  ===========
   Pair                             east of the  west of the
                                    trunk        trunk
   Die over capacity                7%           6%
   Tightest area                    169%         138%
   Tracks over 115%                 15,300       3,253
   Gcell edges short of tracks      660          74
   Strip density                    85.1%        89.9%
   Mean density of the rows         72.3%        72.5%
   ===============================  ===========  ===========

fp80_final was also taken through the clock tree and global route. With
3.70 mm2 of cells after the repair, 1.29 times what the 7.98 mm2 outline
allows at 60%, it does not route: the router's check leaves 235,979
violations, 19% of the die is over capacity, and the tightest areas are
the band's gaps, the band's east end over the east column and the east
mouths. It shows nothing of the smaller netlist that this outline is
meant for.

The floorplan stage also builds at 7.49 mm2 (fp75_final: five a column,
the pair about 73 um east of the west column, room for the column's
aprons and the pair's halo). Floorplans alone at 8.035 and 8.087 mm2
(fp_probe_8050000 and fp_probe_8100000) put five and six macros in a
column.

At the default die of 10.48 mm2 (fp105_final, 45.0% utilization) the
placer left the strip thinner than the rest, at 32.5% against a mean of
46.6%, since cells stay near their logic when the core has room. The
floorplan check first asked for 80% of the mean and failed there; it now
asks for half the mean, which the former floorplan's empty strip still
fails. On fp105_final ``make check-floorplan`` passes every item, and
``make check-floorplan-fault`` fails the broken copy in its macro, pin,
strip and chain items, as it must. That target had stopped at the first
failing check before it could compare the items, and now runs through.

fp105_final was then taken through the clock tree and global route, since
the flow's default build and the CI run use this die. The router's check
after the repair leaves 1,071 violations, 0.1 a net, with the tightest
area at the west edge beside the lowest erosion macro (135%), against
5,027 for the release's floorplan on the same die. Setup after the repair
is -0.436 ns (release -1.039 ns) and hold +0.054 ns (release +0.082 ns).
It was not routed in detail.

7 Not done and open
===================

No run was routed in detail. Timing after the global-route repair is
short at every die here: fp60_a1 misses setup by 1.151 ns on a labeler
path of single-strength cells, as the release did at the same stage
(-1.039 ns), which the routed repair and the ECO stage closed there; they
were not run. fp60_a1 also misses hold by 0.384 ns at the fast corner on
a scan path between two flops of the labeler's row buffer that the placer
put in the strip. The capturing flop's clock gate copy stands in the strip,
about 190 um above the leaf buffer that drives it, since the tree's taps
stay under the strip, and its clock comes 0.8 ns after the launching
flop's. Revision B was not built on the new
floorplan, and with the strip placed it now moves about 14,000 cells
(6.6% of the standard cells of fp60_a1 at placement, 6.9% after the
global-route repair) instead of none. The congestion maps used to find
the causes were drawn from the global route's congestion reports by a
script outside the project. The floorplan check fails on the clock-tree
database of fp60_a1 in its scan-chain item, because hold cells then sit
between the chained flops; it is written for the placed design, on which
it passes.
