.. ---------------------------------------------------------------------------
.. union_find_structure.rst : union-find restructured against the area budget
.. ---------------------------------------------------------------------------

==========================================
Union-find structure and the area budget
==========================================

1 Run
=====

This is the third attempt on the area of ``union_find``. The first two (run
record union_find_area and commit ef24c66) changed how its paths were built
and timed, and left the unit at about 1.35 mm2 of synthesized cells. That
record found that the unit cannot shrink without fewer table flops or fewer
compared entries, so this attempt changes the structure instead. The merge
log leaves the unit, the tables lose their valid bits, and the current
table gets one find port for each run instead of one for each lane. The
labeler holds one row of current labels instead of two at L = 4.

Each union-find change was written as a sketch on top of the RTL of the
unit, one change on top of the other (``uf_s1`` to ``uf_s3``), and
synthesized alone at LANES 4 with the settings of run record
union_find_area: slow corner, registers kept by name and polarity, scan
flops and clock gates barred from mapping, an 8.0 ns clock with 0.24 ns of
setup uncertainty, no port delays. The present RTL was synthesized the same
way as the reference. The sketches are not verified RTL. They were made
only to be synthesized, and were not run through the unit bench or an
equivalence check. The labeler change was not sketched, and its figure is a
flop count.

The estimates showed that the block stays above the 7 mm2 outline even with
every change, so the work stopped before RTL and the design as built stays.

2 Area model
============

The specification's outline of 7 mm2 holds at most 2.297 mm2 of routed
standard cells (specification, section 14.1). Revision A, routed on its
10.48 mm2 die, has 3.660 mm2 of cells from 2.695 mm2 synthesized with 25,509
flops, a ratio of 1.36. The flow adds that area in the three steps below.

.. table:: Area added after synthesis

   ==========================================  =====  ====================================================
   Step                                        mm2    Basis
   ==========================================  =====  ====================================================
   Scan flops swapped in after the floorplan   0.37   14.5 um2 a flop (sdfrbpq_1 63.5 um2, dfrbpq_1 49.0)
   Placement repair, hold cells, port buffers  0.22   3.29 mm2 placed less 2.70 synthesized and the scan
                                                      swap, 8% of the synthesized area
   Clock tree and clock-gate copies            0.37   3.66 mm2 routed less 3.29 placed, 14.5 um2 a flop
   ==========================================  =====  ====================================================

Repair does not follow the die. The LANES 4 netlist placed at 3.18 mm2 on a
6.97 mm2 die and at 3.19 mm2 on 8.62 mm2 (run record place_lanes4). Scan
and the gate copies follow the flop count, and the shorter clock trunk of a
smaller die saves only a few dozen inverters. The model therefore takes the
routed area as 1.08 times the synthesized area S plus 29 um2 for each of F
flops, and counts on no gain from the die:

   1.08 S + 29 um2 x F <= 2.297 mm2.

On revision A (S = 2.695 mm2, F = 25,487 synthesized) the model gives
3.650 mm2 against 3.660 mm2 routed. It was fitted to that design, so the
agreement only confirms the arithmetic. At the present flop count the bound
is S <= 1.44 mm2, where the plain ratio of 1.36 would allow 1.69 mm2. Fewer
flops raise the bound, so the budget below is set in flops as well as area.

3 Budget by unit
================

The table gives each unit as synthesized in the block now, a budget that
meets the bound, and the figure expected from the changes of section 4. The
morphology, input and register units keep their present figures.

.. table:: Synthesized area by unit (LANES = 4)

   ===========  =======  ======  ===========  ======  ===========  ======  ============
   Unit         Cells    Flops   Now um2      Flops   Budget um2   Flops   Expected um2
   ===========  =======  ======  ===========  ======  ===========  ======  ============
   u_union      109,093   8,464    1,354,977   5,550      550,000   5,548       944,000
   u_accum       29,250   4,162      444,742   3,300      340,000   4,162       445,000
   u_label       17,170   6,086      409,047   4,000      240,000   4,170       300,000
   u_resolve     11,648   4,086      278,018   4,000      250,000   4,086       290,000
   u_dilate       4,124   1,146       86,457   1,146       86,457   1,146        86,457
   u_erode        3,904   1,155       84,193   1,155       84,193   1,155        84,193
   u_input        1,504     164       21,528     164       21,528     164        21,528
   u_regs           747     224       15,874     224       15,874     224        15,874
   Total        177,440  25,487    2,694,836  19,539    1,588,052  20,655     2,187,052
   Routed                           3.66 mm2            2.282 mm2             2.961 mm2
   ===========  =======  ======  ===========  ======  ===========  ======  ============

The budget meets the bound with 15,000 um2 to spare. The expected design
misses it by 0.66 mm2 routed. At its 20,655 flops the bound allows
S <= 1.57 mm2, so it is about 0.6 mm2 of synthesized area over. No change
was found for the accumulator, whose budget asks for 860 fewer flops.

4 Structural changes
====================

The sketches gave the figures below for ``union_find`` alone. Each line
includes the changes above it.

.. table:: union_find alone at LANES 4, sketches

   =================================  =======  =====  =========  ===========
   Step                               Cells    Flops  Area um2   Worst slack
   =================================  =======  =====  =========  ===========
   Present RTL                        108,486  8,464  1,345,483  -0.19 ns
   uf_s1, merge log removed            86,227  6,134  1,063,443  -0.33 ns
   uf_s2, tables without valid bits    81,230  5,622  1,000,560  -0.28 ns
   uf_s3, R current-table find ports   73,424  5,548    934,254  -0.42 ns
   =================================  =======  =====  =========  ===========

The slacks are register to register with ideal clocks and wires estimated
by fanout, before any repair. The layout estimate of the same syntheses met
the 8.0 ns clock in all four, by 0.01 to 0.14 ns. The worst path moved
between the union loop and the live vectors, as in these lines:

::

   Startpoint replay       (present RTL)   ...   35 levels
   7.7189 arrival at union_lost[14]        slack -0.1919 (violated)

   Startpoint slice_last   (uf_s3)         ...   27 levels
   7.9660 arrival at live_previous[144]    slack -0.4249 (violated)

The savings of each change, and what each rests on, are listed below. A
negative saving is an increase.

.. table:: Savings by change

   =========================================  =========  =====  ==========================
   Change                                     Saved um2  Flops  Basis
   =========================================  =========  =====  ==========================
   Merge log replaced by the resolver queue     282,040  2,330  uf_s1 against present RTL
   Tables without valid bits                     62,883    512  uf_s2 against uf_s1
   R find ports on the current table             66,307     74  uf_s3 against uf_s2
   One-row label write delay at L = 4           109,047  1,916  Flop count
   Two pairs a cycle into the resolver queue    -11,982      0  Allowance, not synthesized
   =========================================  =========  =====  ==========================

Merge log. The log held a survivor of 8 bits and a lost bit for each of 256
identifiers, written by every union and flattened at the slice end. Lost
identifiers now leave the unit as (lost, survivor) pairs in the cycle of
the union, into a queue of 64 pairs that the resolver already had, and the
accumulator applies them in order (section 8). The sketch sends one pair a
cycle from the registered union and has no room count and no drain request,
so the logic of section 8 that the union-find needs is missing from its
figure. Two signals of the removed log (``merged_into``, ``listed_lost``)
were left without a driver in the sketches. They are read only by logic
that the sketch had disabled.

Valid bits. A find reads only a label assigned in the current slice, or
one read from a bank that the previous slice wrote, so its entry is always
written before it is read. The 512 valid bits and their updates go.

Current-table find ports. The current-slice part of a window holds at most
R = (L + 2) div 4 + 1 runs (specification, section 4.3), which is 2 at
L = 4, so the current table needs 2 ports of 256 to 1 instead of 4. The
sketch ties off ports 2 and 3. The labeler's compaction onto the ports was
not changed, so what it would save there is not counted.

Label write delay. At L = 4 every bank is read in every second cycle, so a
word of current row y can be written into a free cycle of its bank during
row y+1, once the window of row y+1 has passed it. The labeler then holds
one row of 32 words and a word register, 2,112 flops, where two rows took
4,096. The expected 4,170 flops are 1,916 fewer than now, and the expected
300,000 um2 comes to about 57 um2 less for each flop saved. At L = 8 no
free bank cycle exists and the two rows stay.

Resolver. The resolver keeps its queue of 64 pairs. It must take two pairs
a cycle and release them at drain points (section 8), for which 12,000 um2
was allowed without a synthesis.

The expected 944,000 um2 for ``u_union`` is the ``uf_s3`` area plus the
9,494 um2 by which the unit in the block now exceeds the unit alone
(1,354,977 against 1,345,483 um2).

5 Changes examined and rejected
===============================

The changes below were looked at and not taken.

- One lost identifier per cycle would halve the 1,024 rewrite compares. A
  cycle whose groups lose two identifiers would then stall, which tightens
  the throughput condition on union losses in "Void labeling engine: ports,
  registers and behaviour", section 6. That is a change of function.
- The previous table keeps its L find ports, because the previous-slice
  part of a window can need all of them (specification, sections 4.2 and
  4.4).
- The one-row write delay does not apply at L = 8 (section 4).
- A smaller die was given no credit in the model, since the placements of
  run record place_lanes4 showed that repair does not shrink with it.
- A facing pair of label banks at the south of the 7 mm2 outline was
  weighed against a side-by-side pair, which was preferred (section 7).

6 What limits the area
======================

The flop count sets most of the area. In the model of section 2 a flop of
49.0 um2 (sg13g2_dfrbpq_1) costs 1.08 x 49.0 + 29 = 82 um2 routed, of which
29 um2 are its scan swap and its share of the clock tree and gate copies.
The expected design's 20,655 flops alone take at least 1.69 mm2 of the
2.297 mm2, which leaves at most 0.61 mm2 for all other cells, against about
1.27 mm2 that the expected design has. Even the budget's 19,539 flops take
1.60 mm2.

In the union-find after all changes, the two tables of 256 x 8 flops, six
find ports of 256 to 1 and the 1,024 rewrite compares against two lost
identifiers come to about 0.6 mm2 by themselves, over the budget of
0.55 mm2 for the whole unit. Only a change of function removes enough of
them.

7 Floorplan of the 7 mm2 outline
================================

The outline of 7.00 mm2 is a die of 3240 x 2160 um and a core of
3200 x 2120 um. It would hold the design once the routed cell area meets
the bound of section 2. Channel widths follow the method of the
specification, section 14.3: one track for each active pin with a quarter
to spare, on Metal3 at 0.42 um along a channel, and on Metal2 and Metal4 at
0.48 um, 4.17 tracks per um, down a gap between macros in which no cell is
placed. A 256x32 two-port has 86 active pins (8 address, 32 data and three
controls on each port), and a 512x64 has 141.

.. table:: Channels and gaps of the 7 mm2 outline

   ==============================  ==========================  ======  ======
   Channel                         Active pins served          Needed  Drawn
   ==============================  ==========================  ======  ======
   Band, shared by rows 1 and 2    2 x 86 per column           90 um   96 um
   Band, row 3 into the centre     86 per column               45 um   48 um
   Band gap, outer                 3 x 86                      77 um   128 um
   Band gap, middle                2 x 86 and 67 rec pins      72 um   128 um
   512x64 channel                  141                         74 um   80 um
   ==============================  ==========================  ======  ======

The gaps take what the core width leaves, (3200 - 4 x 702.83) / 3, which is
1.7 times the need derived. The routed revision A has 150 um gaps, and
60 um gaps were found short at global route (run records place_repair and
route_closure), so the gaps would have to be judged there again. The
regions are stacked as below, north to south.

.. table:: Regions of the 7 mm2 outline

   ================  ================================================================  ================
   Region            Contents                                                          Size
   ================  ================================================================  ================
   Revision-B strip  As in the specification, section 14.2, 5% of 2160 um plus 10 um   3200 x 118 um
   North band        Twelve record macros in three rows of four with the channels      3195 x 512 um
                     and gaps above, rec pins above the middle gap
   West column       Four morphology macros, lowest near the input and the clock       784 x 1357 um
                     corner, and one label bank, five high, pins south, each over an
                     80 um channel open to the centre and the west edge
   East column       Five label banks stacked the same way                             784 x 1357 um
   South pair        Two label banks side by side at the centre, pins north over       1574 x 271 um
                     80 um channels, 28 um from each column
   South strip       Register file, crossings and the south pins, under the pair       1631 x 100 um
   Centre            Union-find region in the middle, labeler lanes around it,         1631 x 1119 um,
                     accumulator under row 3, resolver beside the AXI stage            1.83 mm2
   ================  ================================================================  ================

Heights add up to 2120 um as 118 + 512 + 1357 + 133, the last being the
space between the columns and the band, which takes the bank capture and
row-3 word slices. In the centre they add up as 118 + 512 + 1119 + 271 +
100. The south pins, 120 at 6.72 um or 806 um of edge, stay between the
columns as in the specification, section 14.4, and their logic reaches the
centre through the 28 um beside the pair. The pair sits next to the
union-find and the labeler, which read it, and closer than the sixth bank
of a column would, so it was preferred to a facing pair. The core less
macros is 3.83 mm2, so 2.297 mm2 of cells are at 60%. The centre cannot
take the labeler, union-find, accumulator and resolver at their budget
(about 1.8 mm2 routed) alone, so the bank capture, morphology, word-slice
and input logic would go to the channels, the band and the space above the
columns. The floorplan was not drawn, placed or routed.

8 Merge queue
=============

This section keeps the design of the merge queue for a later revision. It
replaces the union-find's merge log and changes the slice end, the union
limit and the record-overflow rule.

8.1 Pairs and order
-------------------

A union sends each identifier it loses, with the survivor of its group in
that cycle, as a pair (lost, survivor) to the merge queue in the resolver,
in the cycle in which the union is applied to the tables. The queue holds
64 pairs in the order of the unions and takes up to two pairs per cycle,
the pair of the lower lost identifier first. Nothing is logged in the
union-find, and the survivors are not made final.

The accumulator applies the pairs in queue order. A record that has taken
over another and is later lost itself carries what it took over into its
own survivor, so every sum ends in the final survivor as it would from a
flattened map. Order matters only there, because a record must be merged
before the record it was merged into is merged on. No pair names an
identifier that an earlier pair has lost, except after that identifier has
been freed and allocated again, because from the cycle after a union the
finds see its survivor.

The identifier that the overflow record stands for is kept in one register
that the unions rewrite, as the labeler's held identifiers are.

8.2 Drain points and room
-------------------------

Pairs are released at a drain point, which is reached with the labeler held
once every run end issued before it has been applied: the union-find's
run-end queue and output register are empty and ``accum_idle`` is 1. At a
drain point the resolver releases every pair in the queue. It sends
released pairs to the accumulator in order and holds pairs queued after the
drain point until the next one, because a run end into their lost record
may still be on its way. A drain point is reached at each slice end, and
early when a pass of the union loop finds the queue full.

The union-find counts the room in the queue from registers: 64, less the
pairs in the queue, released or not, less the pairs of the registered union
not yet pushed. A pass registers no more lost identifiers than that room,
and at most two (the lowest and the highest of its distinct lost
identifiers, or only the lowest with room for one). A pass that loses more
repeats with the same item in the next cycle and holds the labeler. Once
the run-end queue of a pass without room is empty, the union-find raises
``merge_drain``, the resolver waits for ``accum_idle`` and releases the
queue, and each released pair that the accumulator takes frees an entry.
The pass goes on about 15 cycles after the queue filled, while the
remaining released pairs go ahead of run ends on port A.

The channel from the union-find to the resolver has the signals below.
There is no ready, since the union-find never sends more pairs than
``merge_room`` less the pairs it has registered and not yet sent.

.. table:: Merge pair channel (u_union to u_resolve)

   ==============  ======  ==========================================================
   Signal          Width   Meaning
   ==============  ======  ==========================================================
   merge_valid     2       Pair k valid, pair 0 first when both are
   merge_lost      2 x 8   Lost identifier of pair k
   merge_survivor  2 x 8   Survivor of pair k in the cycle of the union
   merge_room      7       From u_resolve: free entries of the 64, from a flop
   merge_drain     1       Queue full with a loss waiting, and no run end of u_union
                           queued or in flight: release the queue
   ==============  ======  ==========================================================

8.3 Records and emission
------------------------

A lost record is freed when the accumulator takes its merge, not when the
pair is queued, and every later run end into that record waits behind the
merge, so a record allocated again is emptied before its first new write.
An emission read is issued only once every released pair has reached the
accumulator, since a closed survivor may still have merges among them.
Pairs not yet released never involve a closed void, because a void that
took part in a union of the slice is in the current table. While the free
list is empty, a released pair makes the labeler wait as a closed record
does. A pair not yet released frees nothing before the next drain point,
so it does not count.

8.4 Slice end
-------------

The pairs are already in the queue when a slice ends, so the slice end
loses the 64 cycles in which the merge log was read out. The sequence at
64 merges and 64 closures is given below.

.. table:: Slice end with the merge queue

   ========================================================================  ======
   Step                                                                      Cycles
   ========================================================================  ======
   Last transfer through compaction, find and union, last union applied      4
   Run ends drained (``accum_idle``), every queued pair released             7
   Closed identifiers into the closed queue, one per cycle                   64
   Table swap, labeler resumes                                               2
   Input held                                                                77
   ========================================================================  ======

The accumulator needs two port-A reads for each merge, so the 64 merges take
128 cycles from the release and end about 62 cycles after the labeler
resumes. Run ends of the new slice wait behind them, since merges come
first on port A. The slice end costs about 140 cycles instead of about 170,
and about 115 cycles of the 256-cycle gap remain for the other stalls
instead of 85. A pair that finds the queue full costs about 15 cycles, then
2 cycles for each released pair that a run end waits behind.

8.5 Worked cases
----------------

The cases below were worked through the rules above.

.. table:: Merge queue cases

   ==============================  ==================================================================
   Case                            Outcome
   ==============================  ==================================================================
   Unions in consecutive cycles    Cycle t loses a to s, cycle t+1 sees s in place of a and loses s
                                   to r. The queue holds (a, s) then (s, r). The accumulator adds a
                                   into s, then s into r, so r holds all three
   Two losses in one pass          (a, s) and (b, s) with a < b enter in one cycle, (a, s) first
   The 65th pair                   The pass that loses it finds no room and repeats. The labeler
                                   holds, the run ends drain, the 64 pairs are released, and the
                                   pass registers its loss once the accumulator has taken the first.
                                   The 65th pair waits, unreleased, for the slice end
   Slice end with a full queue     The slice-end drain point releases all 64 pairs. Nothing differs
                                   from a slice end with fewer
   Label overflow                  A run that joins label 255 takes that label's identifier. Its
                                   unions are ordinary and their pairs enter the queue as any other
   Volume end                      The slice end releases every pair and closes every live void.
                                   Emission waits until the accumulator has taken every released
                                   pair, so a closed survivor holds all it took over, and no pair of
                                   the volume remains when the next volume starts
   ==============================  ==================================================================

No bench case covers the queue.

9 Decision
==========

The attempt is set aside and not built. With every change found, the block
would be about 2.19 mm2 synthesized and 2.96 mm2 routed, against the
2.297 mm2 that the 7 mm2 outline allows at 60% utilization, so it misses
the outline by a margin that no structural change found here closes. Work
stopped before RTL, because the estimates already showed the budget out of
reach. The RTL and revision A stay as they were, the specification keeps
its design and gains only the area budget of its section 1.3, and the
outline stays above 7 mm2 (run record route_closure). No design review was
run, since no architecture change was made and no RTL was written.

A later revision needs a change of function, such as one lost identifier
per cycle with the throughput condition on union losses tightened to match,
or relief on the outline. It can take up the changes of section 4 and the
merge queue of section 8 as they stand, and must then review them as an
architecture change, measure the union-find side of the queue, which the
sketches leave out, and synthesize the labeler change.

10 Not checked
==============

- The sketches were synthesized only. No bench or equivalence check was
  run on them, and two signals of the removed log were left undriven.
- The labeler figure is a flop count and the resolver figure an allowance.
- The figures are of ``union_find`` alone. The block was not synthesized
  with the sketches, and LANES 8 was not measured.
- The 7 mm2 floorplan was not drawn, placed or routed, and the model's
  29 um2 a flop was not checked on a smaller flop count.
