.. ---------------------------------------------------------------------------
.. routed_area.rst : standard-cell area added after synthesis, by cell
.. ---------------------------------------------------------------------------

=========================================
Standard-cell area added after synthesis
=========================================

1 Runs
======

Revision A of release 1.1 (run release_1_1) has 3.686 mm2 of standard cells
in its final database against 2.698 mm2 in the synthesized netlist. Run
record union_find_structure, section 2, splits the difference by
subtracting stage totals. This record counts it cell by cell.

``make area-breakdown`` runs ``flow/area_breakdown.tcl`` once on each
stage's database (and on the synthesized netlist) and lists every standard
cell with its master and the worst setup slack at its output, then compares
the lists. A synthesized cell keeps its name, so a master change of a
synthesized cell is counted at the stage where it happens; every other cell
is sorted by the name that the flow's scripts or the repairs give it
(``flow/cts.tcl``, ``flow/route.tcl``, ``flow/place.tcl`` and the repair
commands). Fill cells and macros are left out. Placed stages are timed on
placement estimates, routed stages on the flow's extraction. Areas are the
LEF outlines, so the synthesized total reads 1,424 um2 above the synthesis
report's Liberty areas. Another build is read with ``AREA_SOURCE=FOLDER
AREA_DIR=FOLDER``.

The flow runs below all start from the release's synthesized netlist, with
``FLOW_THREADS=6``.

.. table:: Flow runs

   ============  ===========  ===================================================
   Run           Commit       Change
   ============  ===========  ===================================================
   area_base     a049407      none, placement and tree only; ``4_cts.def`` is
                              byte-equal to the release's, so release_1_1
                              stands as the routed reference
   area_ties     uncommitted  tie nets split at placement, and every scan-enable
                              and reset tree built with buf_1 leaves
   area_ties2    uncommitted  tie nets split at placement only
   area_ties3    59eb410      tie nets split at placement, buf_1 leaves on trees
                              of scan enables only; routed through both ECO
                              rounds
   area_recover  1738217      area_ties3 and power recovery at the tree stage
                              after its setup repair; routed through both ECO
                              rounds, then taken out again (4ea54b7)
   ============  ===========  ===================================================

2 Area by purpose
=================

The table gives the breakdown of release_1_1 from its own databases. Rows
with negative area are cells that synthesis made and the flow removed or
made smaller. Shares are of the 0.988 mm2 added.

.. table:: Area added from synthesis to the final database, release_1_1

   ==========================================  =======  ==========  ======
   Purpose                                     Cells    um2         Share
   ==========================================  =======  ==========  ======
   Scan swap of synthesized flops               25,509     370,268   37.5%
   Repair cells named rebuffer                  39,582     281,707   28.5%
   Clock-gate copies                             5,989     184,730   18.7%
   Scan-enable and reset trees                   9,374     119,495   12.1%
   Clock tree below the taps                     2,922      81,592    8.3%
   Slew, load and fanout repair cells            6,196      50,453    5.1%
   Tie cells added by repair                     5,561      40,360    4.1%
   Hold cells                                    1,707      21,274    2.2%
   Clock-gate drive buffers                        512       7,595    0.8%
   Clock taps, channels and balance pads            84       2,591    0.3%
   Port buffers                                    313       2,410    0.2%
   Clock trunk, H-tree, macro clock buffers         76       2,228    0.2%
   Antenna diodes                                    6          33    0.0%
   Synthesized cells upsized                     4,895      16,203    1.6%
   Synthesized cells downsized                   2,840      -8,378   -0.8%
   Synthesized buffers removed                  22,566    -184,394  -18.7%
   Total                                                   988,166  100.0%
   ==========================================  =======  ==========  ======

By stage, the scan swap adds 0.370 mm2 at the floorplan, placement 0.208,
the clock tree stage 0.368, global routing 0.031, routing 0.011 and the two
ECO rounds 52 um2 (five buffers). The clock tree stage adds the gate copies
(0.185 mm2) and rebuilds the scan-enable and reset trees (0.119 mm2), which
replace 9,554 cells of placement repair on the same nets.

The main masters are sg13g2_sdfrbpq_1 for the scan swap (14.5 um2 more than
sg13g2_dfrbpq_1 on each flop), inv_1 (16,990), buf_1 (12,808), buf_2 and
inv_2 among the rebuffer cells, slgcp_1 (30.8 um2) for every gate copy,
buf_4 (5,128), buf_1 and buf_8 in the scan-enable and reset trees, buf_16,
buf_8 and buf_4 in the tree below the taps, tielo and tiehi for the ties,
and dlygate4sd3_1 (742) and buf_1 (657) among the hold cells. The report
lists every master by purpose.

3 Causes
========

Each class was checked against the paths, the repair logs and the slack at
its cells' outputs in the final database. Of the synthesized cells that end
larger than synthesized, 1,276 of 2,779 have 1 ns of setup slack or more,
and their growth over the synthesized size is 4,404 um2. Of the rebuffer
cells, 32,456 (223,044 um2) have 1 ns or more.

.. table:: Cause of each class

   ===================================  ==========  ==========================================
   Class                                Timing      Cause
   ===================================  ==========  ==========================================
   Scan swap                            no          Full scan, as the specification requires
   Rebuffer repair cells                partly      Slew, load and fanout at placement, setup
                                                    after; see below
   Clock-gate copies                    yes         Fanout limit of 8 and the clock-pin edge
   Clock tree, taps, pads, trunk        yes         Insertion delay, skew and clock-pin slew
   Clock-gate drive buffers             yes         Clock-pin slew of gate copies with long
                                                    wires
   Scan-enable and reset trees          partly      Reset recovery on ``_0619_``; the rest
                                                    has none, see below
   Slew, load and fanout repair cells   no          Liberty's and the constraints' limits,
                                                    which sign-off checks
   Tie cells added by repair            no          One tie cell for each tied macro pin
   Hold cells                           yes         Hold at the SRAM inputs and scan data
   Upsized synthesized cells            mostly      Setup; 4,404 um2 of growth on cells with
                                                    1 ns or more
   Port buffers                         no          Sign-off wants a buffer at every port
   ===================================  ==========  ==========================================

Repair cells named rebuffer. The placer's timing-driven mode repairs slew,
load and fanout twice and keeps the result, and it names its buffers as the
setup repair does. The placement log shows the split:

::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 354136.421 um^2 (+12.45%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -20265.035 um^2 (-0.63%)
   [INFO RSZ-0059] Removed 8527 buffers.
   [INFO RSZ-0040] Inserted 4578 buffers.
   [INFO RSZ-0051] Resized 27557 instances: 18048 up, 0 up match, 9509 down, 0 VT

The setup repair after it gave the placement 0.5% less area. In the
release's final netlist, 26,895 of the 45,778 repair cells of both kinds
drive five to eight loads, as a tree under the fanout limit of 8 does.
12,287 are inverters fed by an inverter, where a buf_1 would take 7.3 um2
against 10.9, and 2,013 drive only another buffer or inverter. Both are
choices inside the router's repair and were not changed.

Clock-gate copies. Each gate drives at most eight registers within 80 um,
so that gated and free registers sit at one depth below their tap. An
slgcp_1 gives the 0.19 ns edge at the slow corner (about 150 ps typical)
into about 27 fF, and eight clock pins take 22 fF before any wire. A
grouping of the placed registers by that load alone (pins and wire, worked
out offline from the placement) gave 7,597 groups, against the flow's 6,869
gates and copies with 512 drive buffers, so the copies are not beyond what
the edge needs. Fewer gates with a buffer behind each would put a
buffer on every gated branch against 0.48 ns of the 0.6 ns skew, and was
not tried.

Scan-enable and reset trees. The tree stage rebuilds four nets as trees:

.. table:: Trees of control nets in release_1_1, final database

   =========  ========================================  =======  ========
   Net        Loads                                     Cells    um2
   =========  ========================================  =======  ========
   scan_en    25,509 scan enables and one inverter        3,082    22,504
   _0613_     6,869 scan enables of clock gates           1,170    18,699
   _0778_     22,274 reset pins, from a tie cell          4,687    74,848
   _0619_     3,084 reset pins, vclk's synchronized        435     3,444
              reset
   =========  ========================================  =======  ========

``_0778_`` is a constant: synthesis ties the reset pin of every register
without a reset high through one tiehi. Placement repair buffered it with
4,193 cells, and the tree stage removed those and built 4,096 buf_4, 512
buf_8 and 72 buf_16, seven of which the repair made tie cells. Nothing on
it is timed. The scan enables are held at 0 by the functional constraints
and shift at 25 MHz. The tree of the gates' enables kept its 1,024 buf_4
leaves, while the repair sized the flops' enable tree down to buf_1 by
itself. Only ``_0619_`` carries a timed
path, the recovery path that is the worst at every placed stage.

Tie cells added by repair. The router's repair at placement gives every
tied macro pin (bit masks, BIST data and addresses) a tie cell of its own,
5,561 in all. No path or limit asks for it. In a trial session on the
placement of area_ties3, the single-pin ties of each macro were merged into
groups of eight, each tie put in front of its pins just outside the halo as
the capture flops are. The next ``repair_design`` split them into single
pins again (4,840 ties added back), so the repair holds one tie for each
block pin, and the class was left.

Hold cells. Hold repair after the tree pads 828 endpoints to the 0.1 ns
margin. The worst hold ends at that stage are SRAM data inputs (-0.737 ns
before repair). The most
used hold cell is already the slowest, dlygate4sd3_1 (742 of 1,707). Of the
677 hold cells fed by another, 201 are pairs of buf_1, whose area equals
one dlygate4sd1_1, so no slower cell would save area there.

4 Changes
=========

Two changes act on the classes without a timing cause, and a third was
tried.

* ``flow/place.tcl``: after the first global placement every tie net with
  more than ``tie_fanout`` (8) pins is split into groups of eight pins that
  lie together, each with a tie cell at its middle (3,480 new tie cells).
  The reset constant then takes no buffer at placement, and the tree stage
  finds no control net there to rebuild. The macro pins' groups are split
  to single pins again by the repair, as before.
* ``flow/cts.tcl``: a tree of scan enables (all its loads but under 1%)
  gets buf_1 leaves, in place of buf_4. This is the tree of the flops'
  enables and that of the clock gates'. The reset tree keeps buf_4.

Run area_recover tried the upsized cells with slack. After the tree
stage's setup repair, ``repair_timing -recover_power 100`` sized 7,664 cells
down and 1,012 up, which took 19,193 um2 and left setup at +0.271 ns. On
global routes setup then read -4.267 ns before repair, whose 6,963 larger
cells and 3,081 buffers took most of that area back. The routed design came
out 8,820 um2 smaller than area_ties3, with 79 more hold cells and less
margin at sign-off (section 6), so the step was taken out again. Those
sizes serve the global-routed wires, not the placement estimates.

In run area_ties every control tree got buf_1 leaves. The reset tree of
``_0619_`` then took chains of up to 40 slew buffers, setup at the tree
stage fell to +0.009 ns, the router took the setup repair there back as a
whole, having timed it worse in full, and the tree builder made tile 6's
tree nine levels deep, so the branches before balance reached 2.693 ns
against 2.453. In area_ties2, with ties alone, the tree stage's setup
repair was also taken back, left its buf_4 enable leaves unsized and ended
at -0.101 ns. Neither was taken.

5 Results
=========

The table gives standard-cell area and timing at each stage, before
(release_1_1, equal to area_base up to the tree) and after (area_ties3, the
flow as committed), with the run that was taken back.
Flow slacks are at the slow corner for setup and the fast corner for hold,
on placement estimates, global routes or the flow's extraction; the ECO
rows are on sign-off's parasitics of the round's input.

.. table:: Before and after

   =====================================  ===============  ===============  ===============
   Item                                   release_1_1      area_ties3       area_recover
   =====================================  ===============  ===============  ===============
   Cells, placement (um2)                 3,276,387        3,273,002        3,273,002
   Cells, clock tree (um2)                3,644,816        3,574,065        3,554,872
   Cells, global route (um2)              3,675,441        3,586,550        3,576,113
   Cells, route (um2)                     3,686,121        3,599,490        3,590,618
   Cells, final (um2)                     3,686,175        3,599,516        3,590,696
   Standard cells, final                  227,301          224,458          224,190
   Setup, placement (ns)                  +0.094           +0.301           +0.301
   Setup, clock tree (ns)                 +0.402           +0.536           +0.271
   Hold, clock tree (ns)                  +0.101           +0.100           +0.100
   Setup, global route (ns)               -1.039           -0.989           -0.355
   Hold, global route (ns)                +0.082           +0.074           +0.019
   Global route, edges over capacity      13,362           14,342           13,421
   Setup, route (ns)                      +0.442           +0.413           +0.426
   Router violations                      0                0                0
   ECO round 1 input, setup (ns)          -0.235           +0.101           -0.018
   ECO round 2 output, setup (ns)         +0.040           +0.116           +0.067
   ECO round 2 output, hold fast (ns)     +0.022           +0.032           +0.023
   Final, flow setup, hold (ns)           +0.442, +0.024   +0.357, +0.056   +0.421, +0.059
   Registers at the tree stage (ns)       2.277 - 2.596    2.315 - 2.610    2.315 - 2.610
   Hold cells                             1,707            1,900            1,979
   Clock-gate copies, drive buffers       5,989, 512       5,793, 587       5,793, 584
   =====================================  ===============  ===============  ===============

The final standard-cell area falls by 86,659 um2 (2.4%) and 2,843 cells.
The reset constant's tree (74,848 um2 in the release) is gone, and tie
cells grow by 21,380 um2 (3,452 split at placement, 506 fewer added by
repair). The two scan-enable trees fall from 41,203 to 33,254 um2, the
clock gates' from 18,699 to 10,892. The remaining 25,242 um2 come with a
placement that differs: 11,103 um2 less tree below the taps, 7,486 less in
rebuffer cells, 196 fewer gate copies (6,046), against 193 more hold cells
(2,259) and 75 more gate drive buffers (1,052).

The breakdown of area_ties3:

::

   Area added from 1_synth to 6_final: 901506 um2
     scan swap (2_floorplan)                       25509       370268   41.1%
     rebuffer repair cells                         39168       274221   30.4%
     clock-gate copies                              5793       178684   19.8%
     clock tree below the taps                      2302        70489    7.8%
     slew, load and fanout repair cells             5899        47499    5.3%
     scan-enable and reset trees                    4691        37032    4.1%
     tie cells, added by repair                     5055        36687    4.1%
     tie cells, split at placement                  3452        25053    2.8%
     hold cells                                     1900        23533    2.6%

6 Sign-off and checks
=====================

Sign-off ran on the final databases of area_ties3 and area_recover with
``signoff run signoff/void_engine.toml --only slack,electrical,clocks``:
slack 36 of 36, electrical 19 of 19 and clocks 16 of 16 items pass on each.
The table compares their figures with the release's whole sign-off of run
release_1_1.

.. table:: Sign-off figures

   ==================================  ===========  ===========  ============
   Figure                              release_1_1  area_ties3   area_recover
   ==================================  ===========  ===========  ============
   Setup, func, slow (ns)              +0.041       +0.118       +0.066
   Hold, func, fast (ns)               +0.041       +0.032       +0.023
   Hold, shift, fast (ns)              +0.041       +0.032       +0.023
   Hold, func and shift, slow (ns)     +0.175       +0.163       +0.156
   Hold, func and shift, typical (ns)  +0.109       +0.116       +0.108
   Clock latency (ns)                  2.558        2.542        2.563
   Clock skew (ns)                     0.497        0.443        0.473
   Port skew (ns)                      0.308        0.230        0.222
   Clock-pin slew, typical (ps)        141.9        141.6        139.1
   ==================================  ===========  ===========  ============

In area_ties3 hold is met at every corner in both modes, 9 ps closer than
in the release at the fast corner. The repair margins were not changed.

The project's checks on area_ties3's final database also pass: the clock tree check
on ``6_final`` (vclk 2.415 to 2.838 ns, skew 0.424 ns, against 2.426 to
2.906 and 0.480), the floorplan check on ``3_place``, the scan flush of all
16 chains, and equivalence of ``6_final`` to the synthesized netlist and so
to the RTL.

7 Not checked and open
======================

- The figures rest on one run of each setting. The flow repeats itself:
  a rebuild at 4ea54b7 after area_recover gave area_ties3's final cell
  list, with its masters and slacks, exactly. But the tree stage's setup
  repair was taken back in two of the three tie runs, and the tree builder
  once made a tile nine levels deep; other placements may do the same.
- Global route reads 7% more edges over the adjusted capacity than the
  release. Detailed routing closed with no violation.
- The whole sign-off (DRC, LVS, antennas, grid and IR drop among others),
  the hand-off views and revision B were not run on area_ties3. The
  project's checks were not run on area_recover.
- Hold at the fast corner is 9 ps closer than in the release (+0.032
  against +0.041 ns), from the changed placement and tree; it was not
  traced to single paths.
- Left as they are: one tie cell on each tied macro pin (36,687 um2 in
  area_ties3), inverter pairs among the rebuffer cells, the slew-buffer
  chains on the reset net ``_0619_``, and the gate copies, which the
  clock-pin edge needs while each gate drives its registers directly.

8 Frozen netlist
================

The same breakdown was run on the databases of run freeze_a, the frozen
merge-queue netlist on its 8.06 mm2 outline, with the flow of commit
f4f430d (tie split, scan-enable leaves and power recovery at the tree
stage). The flow adds 0.735 mm2 to 2.185 mm2 synthesized, a ratio of
1.34 against the release's 1.37. The larger classes are below.

.. table:: Area added from synthesis to the final database, freeze_a

   ==========================================  =======  ==========  ======
   Purpose                                     Cells    um2         Share
   ==========================================  =======  ==========  ======
   Scan swap of synthesized flops               20,483     297,315   40.4%
   Repair cells named rebuffer                  31,696     222,491   30.3%
   Clock-gate copies                             4,035     124,459   16.9%
   Clock tree below the taps                     1,970      56,390    7.7%
   Tie cells added by repair                     5,068      36,782    5.0%
   Slew, load and fanout repair cells            4,319      35,519    4.8%
   Scan-enable and reset trees                   3,854      31,144    4.2%
   Tie cells split at placement                  2,923      21,214    2.9%
   Hold cells                                    1,772      21,170    2.9%
   Synthesized buffers removed at placement     15,882    -132,110  -18.0%
   Other classes, net                                       20,848    2.8%
   Total                                                   735,222  100.0%
   ==========================================  =======  ==========  ======

The scan-enable and reset trees take 31,144 um2 against 119,495 in the
release, and the repair rounds on sign-off's parasitics added two cells.
