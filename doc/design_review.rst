.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan review and their coverage
.. ---------------------------------------------------------------------------

=====================================
Void labeling engine: design review
=====================================

1 Plan
======

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets.
Findings 1 to 16 come from that review and cases a to c from a second
reading of the plan against the port contract. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run
that covers it. Section numbers refer to the specification unless the
interface is named. Bench runs are named by their ``+test`` and ``+case``
arguments, and checks that no run performs yet are marked (not run).

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At L = 8 a cycle rewrote 768 entries against up to 16 found
       identifiers, about 100,000 cells for the union-find alone, with a
       loop of about 7.5 ns before runs sharing identifiers were joined.
     - Serious
     - A union is registered and applied in the next cycle, whose finds are
       corrected by a bypass compare. At most two identifiers are lost per
       cycle, with a stall for each further pair (5.3, 5.4).
     - Cells of ``union_find`` in the synthesis report. Slack of the loop in
       the placement runs at LANES 4: it missed by 1.51 ns before setup
       repair at placement, and the placement of ab89895 with repair has no
       negative slack anywhere (run place_repair).
       ``+test=stream +case=review,unions`` with four identifiers lost in one
       group.
   * - 2
     - Runs R1 (x 3 to 10, identifier 3) and R2 (from x 12) both touch
       previous-slice run P (identifier 7), and run Q of the row above
       (identifier 9) touches only R2. Per-run unions rewrite 7 to 3 and
       9 to 7 on one edge, so Q maps to a lost identifier.
     - Serious
     - The identifiers of all runs of a cycle are joined into connected
       groups before the survivors are chosen (5.2).
     - ``+test=stream +case=review,unions`` with this pattern against the model.
   * - 3
     - A run takes new identifier 40 and unites into void 5 before its
       record is written. The slice-end merge adds unwritten record 40,
       with power-up or stale contents, into record 5.
     - Serious
     - A written bit per record. The first write stores without adding,
       and a merge of an unwritten record only frees it (6.2, 6.3).
     - ``+test=stream +case=review,unions`` with this case. Netlist simulation at sign-off from
       random flop and memory contents (not run).
   * - 4
     - A run of void 7 ends at t, its record read issues at t+1, and 7 is
       lost to 3 at t+1. Rewriting the address in flight sends record 7's
       sums into record 3.
     - Serious
     - An update keeps its physical record address once its read is
       issued, and forwarding compares physical addresses (5.5).
     - ``+test=stream +case=review,unions`` with a union in each cycle of the read-modify-write
       window.
   * - 5
     - Find ports were counted by components. A staircase at L = 4 gives
       3 components but 5 labels in the 6-column window against 4 ports,
       and a similar pattern 7 at L = 8.
     - Serious
     - The worst label count is derived as 7 at L = 8 and 5 at L = 4
       (4.3). Compaction serves L labels per cycle and stalls one cycle
       for the rest (4.4).
     - ``+test=stream +case=review,unions`` with the staircase and the comb at the chosen L.
       ``+test=workload +case=throughput`` for the throughput bound only.
   * - 6
     - With a flush before the next volume, back-to-back 32-slice volumes
       average 4,624 cycles a slice against 4,352.
     - Serious
     - Slices carry their volume's markers and the next volume enters
       erosion at once, since eroded first and last slices are empty (8).
     - ``+test=workload +case=throughput`` over two volumes, whose
       ``slice_cycles`` includes the boundary.
       ``+test=stream +case=directed:0-2,directed:4-8,random,entries`` with back-to-back volumes.
   * - 7
     - A vrst_n pulse returns a set event toggle to 0 and the pclk detector
       reports a false event. After vrst_n alone the vclk copy of the
       thresholds is lost and never sent again. prst_n asserting in the
       capture cycle tears a threshold.
     - Serious
     - Both halves of every crossing are held in reset while either reset
       is asserted, the configuration is sent again after either reset,
       and a commit takes a holding register without reset when the
       handshake completes (10.1).
     - ``+test=vreset``, ``+test=preset`` and ``+test=cfgsweep``, resets
       of either domain in mid-traffic and across a configuration
       transfer.
   * - 8
     - A vclk reset after beat 3 of a record leaves a 9-beat packet at the
       DMA. vrst_n falling just before an edge lets the upstream count a
       beat that the block loses. After release the first beat, taken
       mid-line, becomes line 0 of a volume.
     - Serious
     - The output stage finishes the record it holds. vin_ready and
       mask_valid fall by the first edge in reset. The input discards
       beats until a volume start (interface 8.2, case a).
     - ``+test=vreset``, the checkers tracking packets and beats.
   * - 9
     - A void holds its record for about four slice periods, so 64
       closures a slice need every record, and emission that only uses
       idle read cycles leaves records queued.
     - Serious
     - One port-A read in every six cycles is kept for emission while the
       closed queue is not empty. The sustained rate is stated as 60
       closures a slice (7.4).
     - ``+test=backpressure +case=stress,records``, above the sustained rate
       and with ``rec_tready`` held low for many slices.
   * - 10
     - The first floorplan did not fit its core. The south row of 700 um
       plus three 784.48 um macros is 3,053 um in a 3,030 um core, the
       middle band 3,069 um, and the columns overlapped the north band by
       100 um.
     - Serious
     - West and east columns of 512x64 macros with channels into the
       centre and the record macros in a north band, drawn for the largest
       core, with five macros a column for a smaller one (14.2).
     - Floorplan run and placement run at LANES 4, with the density map
       and global-route overflow recorded.
   * - 11
     - With 20 um halos on 24 macros (about 0.8 mm2) and the 113 um strip,
       60% nominal utilization is near 89% density where cells can go.
     - Serious
     - Utilization keeps the requirements' definition, which matches
       their 60% and 66%. Sides without pins abut at 4.8 um, halos are
       5 um, and density is reported by region (14.1, 14.2).
     - Density by region in the placement run at LANES 4.
   * - 12
     - Clocking the macros 0.4 ns early plus the derated tree imbalance
       uses 0.57 ns of the 0.6 ns skew limit, and the read path does not
       need it.
     - Serious
     - Macro clock pins at the mean arrival, SRAM input hold met with delay
       cells (3.2, 13).
     - Insertion and skew from the clock-tree check, run so far only on a
       provisional netlist (not run on the design).
   * - 13
     - A lost identifier is neither live nor awaiting emission until the
       slice end, so stalling while records await emission could wait
       forever.
     - Minor
     - Exhaustion means an empty free list. The input stalls only while a
       closed record waits, and otherwise the void joins the overflow
       record (6.5).
     - ``+test=backpressure +case=stress,records``, record exhaustion with and without
       queued emission.
   * - 14
     - The claim that a void of up to 65,536 voxels fits every sum is
       false. Σz² of a 12 x 12 channel passes 2^32 at about 445 slices.
     - Minor
     - The claim is removed and the bounds are derived (6.4).
     - The ``depth`` case, a deep channel that saturates Σz² and sets the
       flag. No bench run uses it, since it takes about 1.1 M cycles
       (not run).
   * - 15
     - The shift-mode reset was stated two ways.
     - Minor
     - In shift mode the synchronizers are bypassed and the tester holds
       the pins inactive, and a functional reset follows every scan
       session (11).
     - Scan shift simulation followed by a functional reset (not run).
       ``+test=registers`` for the interface's coinciding requests.
   * - 16
     - The static drop limit is shared between levels, since their drops
       add.
     - Minor
     - No change. The block has no inner hierarchy and 3% is its target,
       measured from the TopMetal1 pins fed at the top level's 50 um
       pitch, and the top level budgets its TopMetal2 drop (15).
     - Sign-off IR check with those feed points (not run).
   * - a
     - The first complete volume after every power-up would be discarded.
       The markers flagged only last beats, and after a vclk reset the
       input discarded beats until a volume end.
     - Serious
     - ``vin_sov`` marks the first beat of a volume, and after a reset the
       input discards beats only until a beat with ``vin_sov`` (interface
       3.1, 8.2).
     - ``+test=vreset`` with the first volume after a vclk reset labeled
       in full. ``+test=stream +case=malformed,labels`` with every frame error.
   * - b
     - The record port could not both survive a vclk reset and be
       initialized by it. Cleared by vrst_n it would cut a record, and
       left alone it would hold random state after power-up.
     - Serious
     - The output stage is cleared only while both resets are asserted,
       which power-up requires (interface 8.1, 8.2, and 10.1).
     - ``+test=vreset`` with a record finishing during vrst_n alone.
       Four-state simulation with rec_tvalid known after reset (not
       run).
   * - c
     - After vrst_n alone a volume could start with the reset thresholds
       before the configuration was sent again.
     - Serious
     - Every volume start waits until a configuration sent after the
       reset has been committed (interface 3.3).
     - ``+test=cfgsweep`` and ``+test=vreset``, with a volume start held
       for a fresh configuration.

Beyond the findings, ``+test=backpressure +case=stress,records`` also
covers two run ends in one cycle and 75 merges in one slice,
``+test=stream +case=directed:0-2,directed:4-8,random,entries`` covers 16x3 and 256x128 slices and
voids on the borders, and ``+test=stream +case=malformed,labels`` covers
label exhaustion.

2 Union-find without merge log
==============================

The change to the union-find (merge pairs into the resolver's queue, tables
without valid bits, R current-table find ports) and to the labeler
(compaction onto R ports, one-row label write delay at L = 4) was reviewed
from the requirements and the changed sections of the specification (3 to 7,
with 1.1, 1.4, 2, 8 and 10) and of the interface (5 and 6) only. The seven
findings are below. Each row names the tests that cover it now and whether
they pass, from ``make unit`` and the testbench runs of sign-off's bench
check on the RTL with the merge queue. Tests that are not written yet are
marked (planned).

.. list-table:: Findings of the union-find change
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Slice-end label writes were not ordered before the next slice's bank
       reads. At W = 16 with H = 3 or 4 the next slice read a bank word
       before it was written, and at H = 9, L = 4 a bank was asked for a
       read and a write in one cycle.
     - Serious
     - Stage 1 takes no transfer of the next slice until every label word
       of the slice is in its bank, and the labeler resumes at the later of
       the last write and ``resolve_done`` (7.2). At L = 4 the last word of
       row H-2 and the words of row H-1 are written at the slice end, one
       a cycle, after the last read of the slice. Within a slice a word is
       written one cycle after the word register takes it, and bank reads
       are issued only when the window stage takes the second half of a
       word, so a write never meets a read and nothing arbitrates (3.1). A
       slice end with fewer than about 20 closures is lengthened by up to
       about 25 cycles, at L = 4 and at L = 8.
     - tb/unit/label_write_tb.sv (no read of the next slice before the last
       write, no write in a cycle with a read, the schedule of 3.1) and the
       bank phase of tb/unit/label_tb.sv at LANES 4 and 8 pass in
       ``make unit``. ``+test=stream +case=merges,banks,bypass`` passes with
       slices of 16 x 3 and 16 x 4 back to back and slices of 256 x 9. The
       top-level case at LANES 8 is not run.
   * - 2
     - A run needing the 256th label found label 255 one cycle after its
       assignment and read the stale entry, so its voxels went to another
       record.
     - Serious
     - Each current-table find compares its address with the completion
       registers and takes ``new_id`` on a match (5.3). The present RTL
       already does this (``find_new_hit``).
     - ``+test=stream +case=merges,banks,bypass`` passes with label 255
       found one block after its assignment. tb/unit/label_tb.sv checks
       every find against the table after its cycle's rewrite and passes at
       LANES 4 and 8 (188 and 258 finds corrected by the bypass). The
       top-level case at L = 8 with W = 16 (planned).
   * - 3
     - The gap budget left out the 64 emission reads, which take port A
       ahead of run ends. With a run end in every cycle the slice end
       costs about 204 cycles, not 140.
     - Serious
     - The reads are counted, 64 cycles at L = 4 and at L = 8, and the
       margin for geometry stalls is 52 (7.3). Run ends first was rejected,
       since with dense run ends it delays emission until records run out
       and lowers the closure rate of 7.4, so port A keeps its order.
     - tb/unit/record_path_tb.sv passes with the port-A order of requests
       on one record and a slice end of 64 merges and 64 closures within
       160 cycles. The top-level case with dense run ends after a 64-merge,
       64-closure slice end, measuring the interval (planned).
   * - 4
     - At L = 8, 127 blocks each starting two voids cost 267 cycles while
       every condition of interface 6 held.
     - Serious
     - Interface 6 bounds such blocks to 52 a slice at L = 8 (7.3). The
       bound is not new. The design with the merge log charged the same
       stall to a margin of 85 cycles and its interface left it out as
       well. At L = 4 the five-label windows of 4.4 share the margin and
       remain unbounded.
     - A top-level run at LANES 8 with the bound met and exceeded
       (planned). The testbench runs at the design's LANES 4.
   * - 5
     - A completion write and a rewrite of a stale entry met on entry 37,
       and with the rewrite winning label 37 mapped to the wrong void.
     - Minor
     - The completion write takes priority (5.3), and the RTL gives it
       priority. The tables have no valid bits, so a stale entry is
       rewritten like any other and the completion write replaces it.
     - tb/unit/label_tb.sv checks every find against the table after the
       completion writes and rewrites of its cycle, and passes at LANES 4
       and 8, without placing the meeting on one entry. The top-level case
       with entry 37 stale (planned).
   * - 6
     - At L = 4 a stall held block 2w+2 in stage 5 while word w of its
       row above was replaced, so two diagonally touching cubes gave two
       records. The last word of a row had no trigger.
     - Minor
     - The labeler holds one row of labels and a 64-bit word register.
       When the first transfer of word w of row y+1 is labeled, the word
       register takes word w of row y whole, and the bank write follows in
       the next cycle. Each transfer's labels replace those of row y one
       cycle after it is labeled, after the last window that reads them,
       so a stall of either stage delays the copy and the write together.
       The last word of a row is taken like the others, and the last row
       of a slice is written at the slice end (3.1).
     - tb/unit/label_write_tb.sv checks that word w of row y reaches its
       bank two cycles after the first transfer of word w of row y+1 is
       labeled, with stalls on both sides at widths 16, 24 and 256, and
       tb/unit/label_tb.sv checks the labels against a flood fill with a
       stall at each phase of periods 2 to 5 at widths 16 and 24. Both pass
       in ``make unit``. ``+test=stream +case=merges,banks,bypass`` passes
       with cubes that touch only at the corner of two bank words at
       widths 16, 24 and 256. The two cubes with a stall at one block are
       not a directed case.
   * - 7
     - A closed record 255 was not counted as waiting, so a new void
       joined it before its emission and was reported inside an earlier
       void's record.
     - Minor
     - A closed record 255 counts for ``alloc_wait``, and its emission read
       clears its written bit (6.5). The present RTL counts every closed
       record in the queue, 255 included.
     - tb/unit/record_path_tb.sv passes with ``alloc_wait`` raised for a
       closed record in the queue and none free, on record 7, not on record
       255. The top-level case with a closed record 255 and an empty free
       list (planned).

The cases worked that held were unions in consecutive cycles, two losses in
one pass, the 65th pair, a slice end with a full queue, a drain point with a
run end in flight, a released pair with an empty free list, label overflow
with unions, a volume end with pairs queued, ``vrst_n`` during a drain, the
current-table port count, the L = 4 write delay within a slice, the L = 8
bank use, the flat-queue rewrite, record freeing against a run end, emission
of a closed survivor with merges queued, the ``merge_room`` count and the
64-merge, 64-closure slice-end sequence.

3 Clocked link and accumulator resets
=====================================

The reset structure that clears both halves of the clock link and the
feature accumulator at an edge of their readers' clock
(``reset_sync_clocked``), with the minimum lengths derived again, was
reviewed from the requirements and the changed sections only (specification
9.2 and 10, interface 8). The four findings are below. The tests named were
run with ``make unit`` and ``make four-state`` on the RTL with the change.

.. list-table:: Findings of the reset change
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``vrst_n`` is held low while the output stage sends beat 3 of a
       record, and ``prst_n`` falls. With both pins low the output stage is
       cleared at once, between clock edges, and the record is cut.
     - Serious
     - No change of the design: the output stage is cleared only in a
       reset of both domains, which is what lets it finish a record in a
       vclk reset alone. Interface 8.1 and specification 10.2 now state
       that any time both pins are 0 is a reset of both domains, which
       cuts a record in progress, is held only while the receiver of the
       records is reset too, and lasts at least the both-together minimum.
     - The four-state run with both resets in mid-traffic passes. No test
       overlaps the two resets during a record, because the interface now
       excludes it.
   * - 2
     - vclk at 100 ns and pclk at 20 ns, both resets for the stated 140 ns.
       ``accum_rst_n`` asserts at the second or third vclk edge, after
       ``output_rst_n`` may already be released, so an empty output stage
       could load a record from an uncleared accumulator.
     - Serious
     - The minimum length of every reset, alone or together, is five
       periods of the slower clock (interface 8.1, specification 10.2, with
       the derivation row for the accumulator). At the rated clocks it is
       100 ns.
     - Derivation only. The unit testbenches run at the rated clocks with
       100 ns, which covers the 24 ns need.
   * - 3
     - ``vrst_n`` falls 0.3 ns before a vclk edge. Its clear reaches
       ``vin_ready`` after the edge, so a beat is accepted at that edge by
       logic that is being reset. An APB transfer completes likewise
       just after ``prst_n`` falls.
     - Minor
     - Interface 8.1 and 8.2 state that a reset pin takes effect at the
       ports at the fourth edge of its clock after it falls at the latest,
       which specification 10.2 derives from the constrained reset paths,
       and that a transfer completed before that is lost.
     - tb/unit/vclk_reset_ports_tb.sv checks ``vin_ready`` and
       ``mask_valid`` at 0 after every vclk edge in reset, at 80 phases, in
       zero-delay simulation only.
   * - 4
     - The specification let a busy output stage that empties in the first
       cycles of ``vrst_n`` take the record under way, where the interface
       allowed it only for a stage empty when ``vrst_n`` fell.
     - Minor
     - Both now state one rule: a record is read only into an empty
       stage, so the record whose read was under way can be taken at one
       of the first five vclk edges after the fall, whole, and is
       otherwise lost.
     - tb/unit/vclk_reset_ports_tb.sv (at most one record loaded after the
       fall, the one on offer, sent whole) and tb/unit/record_path_tb.sv
       (160 phases at skews of 0, 100 and 200 ps) pass.

The cases worked that held were the order of the two halves' clears at both
phases and with late resolution, clock ratios from 8/20 to 8/200 and 100/20
ns, release order in both directions, a configuration transfer reset in
each cycle, a volume start in the cycles after ``prst_n`` falls, and a
second reset during a release. The derivation's rows for
``STATUS.VCLK_RESET`` and for ``accum_rst_n`` were corrected.

4 Reset timing from the constrained paths
=========================================

The reset behaviour derived from what the constraints bound (specification
10.1, 10.2 and 12.4, interface 8, integration notes 4.2 and the reset
constraints) was reviewed from the requirements, those sections and the
RTL of the resets, the link, the input, the accumulator and the record
output stage. Every row of the two tables of specification 10.2 was
recomputed and held, and no item exceeds five periods of the slower clock
at any ratio. The five findings are below.

.. list-table:: Findings of the reset timing derivation
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A clear launched by ``reset_sync_clocked`` at edge E lands anywhere
       before E+1, and static timing does not follow the clear-to-output
       arc to registers that stay out of that reset. With ``record_valid``
       at 1 at the edge that launches ``accum_rst_n``, the record output
       stage samples ``load`` in flight at the next edge and can raise
       ``rec_tvalid`` over unloaded data. The same holds in principle for
       the readers of the link halves (VOLUMES, events, the input's
       configuration snapshot).
     - Serious
     - Specification 10.2 states the condition that each clocked clear
       settles before the next edge at the registers it does not clear,
       which sign-off leaves out, and ``make check-reset-timing`` times it
       on the layout. ``record_valid`` now takes ``accum_rst_n`` at its
       data input instead of a clear pin, so it changes only at vclk edges
       and a record offered at the clear's launching edge is loaded whole
       at the next. The integration notes give the layout's figures.
     - ``make check-reset-timing``; tb/unit/vclk_reset_ports_tb.sv (clear
       trials with the accumulator's clear 6.8 ns late)
   * - 2
     - A configuration request launched as ``prst_n`` falls has no minimum
       delay to the vclk synchronizer, while the combined reset has up to
       a crossing bound to the vclk link synchronizer, so the commit can
       come a vclk edge before the link clear.
     - Serious
     - Specification 10.1 and 10.2 state the commit order: the combined
       reset must reach the vclk link synchronizer less than 7.26 ns, less
       the clock spread of the two synchronizers, after ``prst_n`` falls.
       The check measures 2.553 ns against 7.252 ns on fix_a.
     - ``make check-reset-timing`` (commit order)
   * - 3
     - The false-event order after ``vrst_n`` rests on a layout figure
       that nothing checks after another layout.
     - Minor
     - The link order is an item of the same check, latest pclk arrival
       against earliest vclk arrival: 0.676 ns against 6.893 ns on fix_a.
       A layout copy with delay cells on both link synchronizers' inputs
       fails it and the commit order (``make check-reset-timing-fault``).
     - ``make check-reset-timing`` (link order) and
       ``check-reset-timing-fault``
   * - 4
     - The derivation said the clear-to-output arc is faster than the
       clock-to-output arc; in the kit's sg13g2_dfrbp_1 it is slower.
     - Minor
     - The design uses sg13g2_sdfrbpq only, whose clear-to-output arc is
       faster at the slow corner (0.148 to 0.308 ns against 0.272 to
       0.435 ns in its tables), and the pin's bound leaves the recovery
       time, about 0.25 ns, to spare. Specification 10.2 says so.
     - Derivation only
   * - 5
     - The minimum length was stated in six places, and the integration
       notes still cleared the output stage at once.
     - Minor
     - Interface 8.1 states the minimum length once; the other sections
       refer to it. The integration notes drop "at once".
     - Reading only

A second review of the revised documents and of the check found the
faults below; the figures of the check above are those after its fixes.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 6
     - Specification 10.2 said that the testbench applies each reset at
       the minimum length, while the locked top-level bench applies 48
       and 40 ns.
     - Serious
     - It names the unit testbenches that apply 100 ns. The top-level
       bench now applies 100 ns too.
     - ``make unit``, the sign-off's bench check
   * - 7
     - The README said that a reset of one domain alone loads no
       half-formed record, against the accumulator's clear reaching the
       output stage late.
     - Serious
     - The clear no longer reaches the stage in flight (finding 1), so
       the statement holds.
     - Reading only
   * - 8
     - The link order subtracted the latest vclk arrival from the latest
       pclk one and left out the clock spread; the order items had not
       been seen to fail.
     - Minor
     - The check takes the earliest vclk arrival at the slow corner and
       subtracts each order's clock spread; the fault copy fails both.
     - ``make check-reset-timing-fault``
   * - 9
     - The reader figures were at a scan port and at a synchronizer of the
       other clock, not at readers.
     - Minor
     - The check leaves out scan pins and ports and reports readers,
       crossings and hold apart.
     - ``make check-reset-timing``
   * - 10
     - ``vin_ready`` was said to be 0 for the second vclk edge, but its
       port budget is missed there by 0.123 ns.
     - Minor
     - The check finds each port's edge from its port budget; the
       documents say the third edge.
     - ``make check-reset-timing``
   * - 11
     - Edge counts of the reset nets and of a domain's release were given
       from the pin, where the pin's path can add an edge.
     - Minor
     - Specification 10.1 counts from the synchronizer's input and gives
       the second or third edge; the integration notes give the third
       edge at the latest.
     - Derivation only
   * - 12
     - The vclk reset status crossing samples ``vclk_rst_n`` and is
       cleared with the pclk domain, not by the link reset, against
       specification 9.2 and 10.1.
     - Minor
     - Both sections now say so.
     - Reading only
   * - 13
     - The early side of the clocked clears was not covered: a fast clear
       could change a reader at the launching edge.
     - Minor
     - The check adds a hold pass: +0.994, +0.538 and +0.420 ns on fix_a.
     - ``make check-reset-timing``
   * - 14
     - The record rule spoke of a stage that was not empty when ``vrst_n``
       fell, a case the resolver excludes.
     - Minor
     - Interface 8.2 and specification 10.1 state the resolver's rule of
       one record into an empty stage.
     - Reading only

