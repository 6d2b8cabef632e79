.. ---------------------------------------------------------------------------
.. merge_queue_rtl.rst : union-find, resolver and accumulator on the merge queue
.. ---------------------------------------------------------------------------

=======================================================
Union-find, resolver and accumulator on the merge queue
=======================================================

1 Run
=====

The block was synthesized at LANES 4 with the project's synthesis script
and its settings (slow corner, registers kept by name and polarity, scan
flops and clock gates barred from mapping, the technology LEF for wires,
the functional constraints). The RTL before is that of 1b18c21. The RTL
after is that of 40ef041 for the union-find, the resolver and the
accumulator, with the labeler of branch label at cc0d0e7, whose item ports
match. The figures are standard cells, flops and cell area by unit, macros
excluded.

The synthesis report lists the 20 worst endpoints of the block, which are
all in the accumulator's products before and after (-1.31 ns and -1.19 ns).
The union loop was therefore timed by a query on the same netlist with the
synthesis tool's timer and wire estimate, register to register within
``u_union``, to the loop's registers: the union registers, ``loop_survivor``,
the match bits ``ui_hit`` and ``rp_hit``, ``replay`` and ``ui_value``. On the
accumulator's worst path the query gives the report's slack to the
picosecond. Clocks are ideal.

2 Change
========

The union-find sends each lost identifier as a pair on the merge pair
channel and keeps no merge log, no valid bits and no merge-list readout.
The room in the queue enters the loop as two bits from registers that gate
the union's valid bits and the match bits at their last gate. The current
table has two find ports, and a continuing run takes the group minimum of
the previous item's last run. The resolver keeps the 64-pair queue flat and
releases it at drain points. The accumulator loses the 44 flops that the
specification's section 1.4 marks for removal.

3 Results
=========

The table gives the three units in the block before and after, with the
flops that the specification's section 1.4 plans.

.. table:: Units in the block at LANES 4

   =========  ========  =========  ==========  ========  =========  ==========  =======
   Unit       Cells     Flops      Area um2    Cells     Flops      Area um2    Planned
              before    before     before      after     after      after       flops
   =========  ========  =========  ==========  ========  =========  ==========  =======
   u_union     109,093      8,464   1,354,977    71,844      5,533     921,541    5,535
   u_resolve    11,648      4,086     278,018    17,071      4,093     331,474    4,093
   u_accum      29,250      4,162     444,742    29,168      4,118     442,711    4,118
   Block       177,545     25,509   2,696,586   140,791     20,483   2,183,875
   =========  ========  =========  ==========  ========  =========  ==========  =======

The block figures after include the labeler's own change (``u_label``
12,270 cells, 4,028 flops, 277,689 um2). The union-find has two flops
fewer than planned, because the run-continues bit is read only from the
item register, so the union-stage item and its repeat copy hold 116 bits
each in the netlist, not 117. The resolver's flat queue costs 5,423
cells and 53,456 um2, against about 2,500 cells and 0.02 mm2 in the
specification's estimate. Each of the 64 entries has two 8-bit comparators,
a select of pair 0 or pair 1 for its lost and survivor fields and a second
clock gate, and the two pairs are buffered out to all entries. A first
version that decoded the released range and the write slots in every entry
took 18,015 cells and 340,940 um2.

The union loop's worst register-to-register slack was -0.42 ns before and
is -0.64 ns after:

::

   before   Startpoint replay   ->   ui_value[0]          slack -0.4191
   after    Startpoint replay   ->   union_survivor[13]   slack -0.6430

The room does not lengthen the loop. Its path from ``merge_room`` in the
resolver to the loop's registers has +4.5 ns of slack. The loop has fewer
elements than before (eight against ten), and the difference lies within
the spread that these netlists show where the clock is out of reach
(run record union_find_area). Two syntheses of the same union-find RTL,
with different resolver and labeler RTL, gave -0.53 ns and -0.64 ns.

4 Tests
=======

The unit testbench of the record path (accumulator, resolver and record
port against a model) passes with 668 records checked, 353 pairs and 6
early releases. Its new cases drive two pairs that rewrite held pairs in
one cycle, a pair written in a release cycle, the 65th pair of a slice
behind a run end into a lost record, and pairs while no identifier is
free. It fails with the survivor rewrite removed, with pair 1 not taking
pair 0's survivor, and with released entries rewritten. The slice end with
64 merges and 64 closures holds the labeler 69 cycles, against 134 before.

A copy of the labeler's unit testbench of branch label, with the
union-find wired to it directly and a model of the resolver's queue and
drain points in place of its converter to the older ports, passes at LANES 4 and 8
for seeds 1 to 3, also with queues of one to three entries, except LANES 8
with seed 2, where the labeler's own assertion on its window slots fails.
The same seed fails the same way with the union-find of 1b18c21.

The top-level testbench passes all nine runs with the labeler of cc0d0e7.
The workload gives 8,223 cycles per slice, against 8,241 before and the
specification's 8,448. The four-state simulation of its stream and vreset
runs, with the same labeler, finds no unknown control output after reset,
although the tables no longer have valid bits that reset.

5 Not checked
=============

- The block was synthesized at LANES 4 only. LANES 8 was simulated, not
  synthesized.
- No layout was made, so the union loop's slack rests on ideal clocks and
  estimated wires.
- Equivalence and scan were not run on this RTL, and the four-state
  simulation ran two of its four runs (stream and vreset).
- The label-overflow and record-overflow paths of the union-find were
  checked by the labeler's bench only, not by directed cases of the merge
  queue.
