.. ---------------------------------------------------------------------------
.. units.rst : unit boundaries and internal channels
.. ---------------------------------------------------------------------------

=========================================
Void labeling engine: units and channels
=========================================

1 Unit boundaries
=================

The engine is one pipeline of units in data-flow order. Units are joined by
valid/ready channels. A transfer happens in a cycle where valid and ready are
both 1. Every ready leaves a flop, so each receiving unit has a two-entry
skid buffer at its input, and no stall passes combinationally from one unit
to the next. All units run on vclk except the pclk half of ``reg_file``.

.. table:: Units and their instances in ``void_engine``

   ===============  ============  =========================================================
   Module           Instance      Channels in, out
   ===============  ============  =========================================================
   voxel_input      u_input       vin port, configuration in; mask stream out
   morph_stage      u_erode       mask stream in, mask stream out (OPERATION = erode)
   morph_stage      u_dilate      mask stream in, mask stream out (OPERATION = dilate)
   mask_output      u_mask_out    copy of every transfer of the dilation output; mask port
   label_scan       u_label       opened mask stream in; finds, unions to u_union
   union_find       u_union       tables; run ends to u_accum; merges, closures to u_resolve
   feature_accum    u_accum       run ends, merge and emission commands; record data out
   slice_resolver   u_resolve     slice-end sequencing, free list, closed queue, rec port
   reg_file         u_regs        APB; configuration to u_input; events from all units
   ===============  ============  =========================================================

The split between ``label_scan`` and ``union_find`` is internal to the
labeler and is described with the labeler. The channels below cross the
other unit boundaries.

2 Mask stream
=============

The mask stream carries LANES mask bits of one line per transfer, in raster
order, from ``u_input`` to ``u_erode``, from ``u_erode`` to ``u_dilate`` and from
``u_dilate`` to ``u_label``. Each hop uses the prefix of its sender's output,
for example ``erode_valid``.

.. table:: Mask stream signals

   ==========  ======  =====  ===================================================
   Signal      Width   Dir    Meaning
   ==========  ======  =====  ===================================================
   valid       1       fwd    Transfer valid
   ready       1       back   Receiver can take a transfer (from a flop)
   bits        LANES   fwd    Mask bits, bit i is voxel x0+i, x0 a multiple of LANES
   sov         1       fwd    First transfer of a volume
   eol         1       fwd    Last transfer of a line
   eos         1       fwd    Last transfer of a slice (with eol)
   eov         1       fwd    Last transfer of a volume (with eos)
   ==========  ======  =====  ===================================================

The stream is always well formed: ``u_input`` repairs malformed frames, and
the morphology stages keep the frame of their input. Line width and slice
height follow from the markers. The output of a morphology stage is the same
frame one slice later.

3 Configuration and events
==========================

``u_regs`` drives the committed configuration in the vclk domain, and
``u_input`` takes it at each volume start.

.. table:: Configuration to u_input

   ================  ======  ==========================================================
   Signal            Width   Meaning
   ================  ======  ==========================================================
   cfg_ready         1       A configuration sent after the last reset is committed,
                             and no transfer is in progress
   cfg_enable        1       CTRL.ENABLE
   cfg_low           16      THRESH.LOW
   cfg_high          16      THRESH.HIGH
   ================  ======  ==========================================================

Events are one-cycle pulses in the vclk domain, collected by ``u_regs``:
``event_frame_error`` (u_input), ``event_label_overflow`` and
``event_record_overflow`` (u_union), ``event_volume_done`` (u_resolve, when
the last record of a volume has left, or at the end of a volume that closed
no void).

4 Labeler to accumulator: run ends
==================================

``u_union`` sends one transfer for each run of the opened mask when the run
ends, with the void identifier that its group kept in that cycle (section 6).
A run is a maximal sequence of void voxels in one line.

.. table:: Run-end channel (prefix ``run_``)

   ==============  ======  ==========================================================
   Signal          Width   Meaning
   ==============  ======  ==========================================================
   run_valid       1       Transfer valid
   run_ready       1       Accumulator can take it (from a flop)
   run_id          8       Void identifier, which is the record address
   run_slice       12      Slice index in the volume
   run_y           7       Line
   run_x_first     8       First voxel of the run
   run_x_last      8       Last voxel of the run
   run_shared      10      Face pairs with earlier voxels: the run's voxels whose
                           neighbour at y-1 (same slice) is void, plus those whose
                           neighbour at z-1 (previous slice, same volume) is void
   run_label_ovf   1       The run joined label 255 because labels ran out
   run_record_ovf  1       The run's void is the overflow record
   ==============  ======  ==========================================================

The accumulator adds the run into record ``run_id``: n = x_last - x_first + 1,
faces 4n + 2 - 2 x shared, and the sums of section 5.2 of the interface,
with z = run_slice minus the record's first slice. The first update of an
unwritten record stores the run and sets the first slice to run_slice.

5 Resolver, labeler and accumulator
===================================

5.1 Record identifiers
----------------------

Identifiers 0 to 254 name ordinary records and come from the free list of
``u_resolve``. Identifier 255 is the overflow record. It is never on the free
list, and once used it is flagged and closes like any other void.

.. table:: Allocation channel (u_resolve to u_union)

   ==============  ======  ==========================================================
   Signal          Width   Meaning
   ==============  ======  ==========================================================
   alloc_valid     1       alloc_id is free and may be taken
   alloc_id        8       Lowest free identifier
   alloc_wait      1       None free, but a closed record or a released merge pair
                           waits: stall
   alloc_take      1       From u_union: take alloc_id in a cycle where alloc_valid is 1
   ==============  ======  ==========================================================

With ``alloc_valid`` and ``alloc_wait`` both 0, a void that needs a record
gets identifier 255 and ``event_record_overflow`` is raised. An identifier
is taken in a cycle where ``alloc_take`` and ``alloc_valid`` are both 1, so
``alloc_take`` may come from a flop. ``u_union`` takes at most one
identifier per cycle, and stalls one cycle for each further new void of a
cycle. An identifier taken in cycle t is presented again as free no earlier
than t + 2.

5.2 Merge pairs and slice end
-----------------------------

Every identifier that a union loses leaves ``u_union`` as a pair (lost,
survivor), up to two a cycle, on a channel without a ready
(``merge_valid``, ``merge_lost``, ``merge_survivor``). ``u_resolve`` returns
``merge_room`` from a flop, and ``u_union`` registers no more losses than
that room allows. The pairs wait in the resolver's queue of 64 entries,
which is kept flat. A pair (s, r) rewrites the survivor of every held pair
whose survivor is s to r in the cycle it is written, so a survivor is final
when the pair is released. The queue and its drain points are specified in
sections 5.6 and 7.5 of the specification.

When the last transfer of a slice has been labeled and its unions applied,
``u_union`` raises ``slice_done`` (a level, with ``slice_last`` for the last
slice of a volume) and takes no further input. ``u_resolve`` then:

1. waits until ``accum_idle`` (no update in flight, no run end queued) and
   no released pair is left,
2. releases every pair in the queue and pulses ``resolve_start``,
3. takes closed identifiers (``closed_valid``, ``closed_ready``, ``closed_id``)
   and appends them to the closed queue,
4. waits for ``resolve_done`` from ``u_union``, which has then swapped the tables
   (the current table becomes the previous one, and the current one is empty).
   At the end of a volume both tables are empty after the swap, and every void
   live in either table has been reported closed.

``u_union`` lowers ``slice_done`` with ``resolve_done`` and resumes. Released
pairs go to ``u_accum`` as merge commands in queue order, and an emission
read is issued only while no released pair is left in the queue or the
command register. The early drain point, when the queue is full
(``merge_drain``), releases the queue the same way with the labeler held.

5.3 Accumulator commands
------------------------

``u_accum`` serves three kinds of request on the record macros, in this
priority: emission reads (at most one in every six cycles while the closed
queue is not empty), merge commands, run ends. Requests of one kind are
served in order, and a later request never overtakes an earlier one on the
same record.

.. table:: Merge and emission commands (u_resolve to u_accum)

   ===============  ======  =========================================================
   Signal           Width   Meaning
   ===============  ======  =========================================================
   merge_cmd_valid  1       Merge record lost into record survivor
   merge_cmd_ready  1       Taken
   merge_cmd_lost   8
   merge_cmd_surv   8
   emit_valid       1       Read record emit_id for emission and mark it unwritten
   emit_ready       1       Taken
   emit_id          8
   record_valid     1       From u_accum: record_data holds the record read
   record_data      384     Word k in bits 32k+31:32k
   accum_idle       1       From u_accum: nothing queued or in flight
   ===============  ======  =========================================================

A merge adds the lost record into the survivor, re-basing the z sums to the
earlier first slice, combining first slice, depth and flags, and marks the
lost record unwritten. A merge of an unwritten lost record changes nothing.
Merge commands are taken in the order they are sent, a merge every two
cycles with up to four in progress, and no merge waits for another, because
every survivor is final. The lost identifier is freed when its merge
command is taken. The output stage takes ``record_data`` when it is empty,
so ``u_resolve`` issues an emission read only then. ``u_resolve`` frees an
identifier when its emission read is taken.
