.. ---------------------------------------------------------------------------
.. mutant_survivors.rst : tests for the survivors of the mutants check
.. ---------------------------------------------------------------------------

==============================
Survivors of the mutants check
==============================

1 Run
=====

Sign-off's mutants check on the RTL of the merge queue (branch int) left
eight survivors, four in the draw over all modules and four in the control
draw. Both bars were met (26 of 30 and 16 of 20), so the check passed. Each
survivor then got a test, or a reason why none can catch it.

Every mutant was applied by hand to a copy of one RTL file in a scratch
folder of the build area, never in rtl/. The copy was given to the simulator
ahead of the RTL library, and the test was run on it and on the unchanged
RTL. The mutants check itself was not run again on this branch.

The mutants check runs only the top-level testbench. A survivor that only a
unit testbench catches therefore still survives there. The top-level
testbench is locked, so the one new top-level test is a case file with a
run of its own.

2 Results
=========

The table lists each survivor with the test that catches it, the result on
the mutant copy and the result on the RTL. Every unit testbench named runs
in ``make unit``, which passes on the RTL with all ten of its runs.

.. table:: Survivors and their tests

   ===========================================  ===============================  ===========================================  ==========
   Survivor                                     Test                             Result on the mutant copy                    On the RTL
   ===========================================  ===============================  ===========================================  ==========
   feature_accum.sv:773, ``written[145]``       survivors case, seed 11          BENCH FAIL, record 159 matches no record     BENCH PASS
   inverted at the merge head                   (new case and run)               due at slice end 5
                                                record_path_tb, case of merges   record differs from the model (2 errors)     PASS
                                                into every identifier (new)
   slice_resolver.sv:351, ``from_end[26]``      merge_queue_tb (existing)        merge command (111, 0), the queue's head     PASS
   stuck at 1                                                                    is (111, 16)
   slice_resolver.sv:352, wrapped release       merge_queue_tb (existing)        merge command (11, 0), the queue's head      PASS
   term stuck at 0                                                               is (11, 5)
                                                record_path_tb (existing)        merge command (105, 1), expected (105, 2)    PASS
   voxel_input.sv:364, expect_sov term          voxel_input_tb, configuration    974 cycles and 216 stalls open, 1296 and     PASS
   stuck at 1                                   closed inside a volume (new)     430 closed; tb/pending row
   union_find.sv:144, ``union_valid[1]`` stuck  label_tb at LANES 8, now in      45 errors, the first: void 0 holds 429 of    PASS
   at 0 in ``survive_hit``                      ``make unit`` (existing bench)   993 voxels of a component
                                                label_tb at LANES 4              PASS, not caught                             PASS
   morph_stage.sv:422, ``z_pos[2]`` stuck at 0  none                             morph_stage_tb PASSED                        PASSED
   in ``u_dilate``
   reset_sync.sv:23, ``test_mode`` inverted     reset_sync_tb (new)              output released with the pin, before any     PASS
   in ``u_output_reset``                                                         clock edge (452 errors)
   feature_accum.sv:227, ``emit_pop`` stuck at  record_path_tb (existing)        record differs from the model, and the RTL   PASS
   1 in ``emit_keep``                                                            assertion at line 1104 fails
   ===========================================  ===============================  ===========================================  ==========

The 11 top-level runs took 39.8 s of simulation together in the bench check
(``rtl_simulation_s``, run on this branch with a full sign-off running on
the same machine), against the 40 s allowed. The survivors run takes 0.69 s
of it (1.28 s wall time). The margin left is 0.2 s.

3 Causes
========

Record 145. The merge head reads the survivor's written bit to choose
between adding the lost record and copying it. No case merged into a
record above about 100. The survivors case gives 160 cubes the identifiers
0 to 159 in raster order and joins the cubes of 145 and 146 with a bar, so
record 146 is added into the written record 145. The unit case merges into
every identifier up to 253, once written and once never written.

Released entries. Both resolver mutants let a released pair take the
rewrite of a later pair, against section 7.5. By the argument of section
6.3 the sums at the record port come out the same, since a goes into r
directly instead of through s. The merge command channel shows the
difference, and both unit testbenches that drive the resolver check it.
No port-level test is expected to catch them. This was reasoned, not
proved.

Configuration inside a volume. The mutant keeps the input waiting for sov
after the volume start, so while the configuration is closed inside a
volume, ``vin_ready`` rises only after a beat has waited a cycle. The data
is unchanged. The unit testbench now sends one volume twice with the source
idle in bursts, once with the configuration open throughout and once
closed after the volume start, and requires the same input cycles. The
top-level testbench compares data and records only and is locked, so the
row ``mutants.input_expect_sov`` stands in tb/pending.

Pair 1 in the live vectors. The mutant leaves the live bit of pair 1's
lost identifier off its survivor, so a void can close early. It needs two
groups of one pass that each lose an identifier, with different survivors.
At LANES 8 the label testbench meets this in its random volumes. At LANES
4, where the design runs, it is not expected to occur. Two runs of one
block are a run that ends at x0 or x0+1 and a run that starts two columns
later, and the only column that the first run's window adds over the block
before it is also in the second run's window, so any label new to the
first run joins both runs in one group. This was reasoned, not proved, and
neither the label testbench at LANES 4 nor any case file catches the
mutant.

Dilation read. The mutant adds a read of the word at lane 4 of the z pass.
The word was read at lane 0 and is written only after its last lane, so
the extra read returns the data already used, and the write it displaces by
one cycle waits in the two-entry write queue. No test is expected to catch
it. The mutant is in ``u_dilate`` alone, so the copy applied it only where
the module's OPERATION parameter selects the dilation.

Output-stage reset. The mutant passes the output-stage reset pin straight
through in functional mode, so that stage leaves reset two edges early.
The stage stays idle in those edges, since the vclk domain is still in
reset, so nothing differs at the ports. The reset synchronizer's unit
testbench checks assertion without a clock edge, release at the second
edge and the pass-through in shift mode. The copy changed every instance
of ``reset_sync``.

Emission order. The record path unit testbench catches the mutant, but no
case file of the top-level testbench has been written for it. A case would
need a run end into a record that is reallocated right after its emission
read.

4 Open
======

- union_find.sv:144 (caught only at LANES 8, not expected to be reachable
  at LANES 4), feature_accum.sv:227 (caught only by a unit testbench, no
  case written) and voxel_input.sv:364 (tb/pending) still survive the
  mutants check.
- morph_stage.sv:422, reset_sync.sv:23 and slice_resolver.sv:351 and 352 are
  not expected to be caught at the ports, for the reasons above.
- Only feature_accum.sv:773 is now caught by the top-level testbench, so the
  mutants check should lose one survivor when it runs again. That run was
  not made.
- With the survivor case of the record path testbench placed before the
  slice-end budget case, the random run ends of that case changed and it
  failed its bound (merges done after 162 cycles, bound 160). The new case
  now runs last, and the budget case sees the same random sequence as
  before. Its margin depends on the first slices drawn, which is a weakness
  of that case that remains open.
