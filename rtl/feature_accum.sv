// ---------------------------------------------------------------------------
// feature_accum.sv : record read-modify-write with forwarding and merges
// ---------------------------------------------------------------------------

module feature_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Run ends
  input  logic         run_valid,
  output logic         run_ready,
  input  logic [7:0]   run_id,
  input  logic [11:0]  run_slice,
  input  logic [6:0]   run_y,
  input  logic [7:0]   run_x_first,
  input  logic [7:0]   run_x_last,
  input  logic [9:0]   run_shared,
  input  logic         run_label_ovf,
  input  logic         run_record_ovf,

  // Merge commands
  input  logic         merge_cmd_valid,
  output logic         merge_cmd_ready,
  input  logic [7:0]   merge_cmd_lost,
  input  logic [7:0]   merge_cmd_surv,

  // Emission reads
  input  logic         emit_valid,
  output logic         emit_ready,
  input  logic [7:0]   emit_id,
  output logic         record_valid,
  output logic [383:0] record_data,

  output logic         accum_idle
);

  // Every request is one pass through the pipeline below. Stage 0 reads word
  // 11 of the base record on port A of macro 11, stage 2 has it and derives z
  // or the merge distance, stages 3 to 5 form the contribution, stage 4 reads
  // words 0 to 10 of the base record, stage 6 adds, and the write stage (7)
  // writes all twelve words on port B. Stages 8 and 9 keep the last two
  // results for forwarding.
  //
  // Kinds:
  //   RUN    add a run end into its record
  //   EMIT   read a record for the output stage
  //   LOAD   read a record to be re-based by the merge issued four later
  //   MERGE  add the loaded lost record, re-based, into the survivor
  //   SWAP   merge whose survivor started later: the survivor, loaded by
  //          the MERGE that gave way, is re-based and added to the lost record,
  //          and the sum is written to the survivor

  localparam logic [2:0] KIND_RUN   = 3'd0;
  localparam logic [2:0] KIND_EMIT  = 3'd1;
  localparam logic [2:0] KIND_LOAD  = 3'd2;
  localparam logic [2:0] KIND_MERGE = 3'd3;
  localparam logic [2:0] KIND_SWAP  = 3'd4;

  localparam int WORDS            = 12;
  localparam int SUM_WORDS        = 11;
  localparam int MAX_OUTSTANDING  = 4;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic       writer;
    logic       store;
    logic [7:0] read_id;
    logic [7:0] write_id;
    logic [7:0] lost_id;
  } op_t;

  typedef struct packed {
    logic        record_ovf;
    logic        label_ovf;
    logic [11:0] depth;
    logic [11:0] first;
  } info_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic       writer;
    logic       store;
    logic [7:0] read_id;
    logic [7:0] write_id;
  } late_op_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic       writer;
    logic       store;
    logic [7:0] write_id;
  } add_op_t;

  typedef struct packed {
    logic       valid;
    logic       writer;
    logic [7:0] write_id;
  } written_op_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [6:0]  y;
    logic [7:0]  x_first;
    logic [7:0]  x_last;
    logic [9:0]  shared;
    logic        label_ovf;
    logic        record_ovf;
  } run_t;

  typedef struct packed {
    logic [7:0] lost;
    logic [7:0] survivor;
  } pair_t;

  typedef struct packed {
    logic       valid;
    logic       swap;
    logic       survivor_written;
    logic [7:0] lost;
    logic [7:0] survivor;
  } merge_t;

  // A cancelled merge always finds its survivor written when it replays.
  typedef struct packed {
    logic       valid;
    logic [7:0] lost;
    logic [7:0] survivor;
  } replay_t;

  function automatic logic is_merge(input logic valid, input logic [2:0] kind);
    return valid && (kind == KIND_MERGE || kind == KIND_SWAP);
  endfunction

  // Union of two records' slice ranges and flags.
  function automatic info_t join_info(input info_t earlier, input info_t later);
    logic [11:0] last_earlier;
    logic [11:0] last_later;
    logic [11:0] last;
    info_t       joined;
    last_earlier      = earlier.first + earlier.depth - 12'd1;
    last_later        = later.first + later.depth - 12'd1;
    last              = (last_later > last_earlier) ? last_later : last_earlier;
    joined.first      = earlier.first;
    joined.depth      = last - earlier.first + 12'd1;
    joined.label_ovf  = earlier.label_ovf | later.label_ovf;
    joined.record_ovf = earlier.record_ovf | later.record_ovf;
    return joined;
  endfunction

  // ===========================================================================
  // Request buffers
  // ===========================================================================

  // Every run end in flight belongs to one slice, because a slice end waits
  // until all of them are applied, so the head's slice serves the spare too
  // and the stages that follow.
  logic        run_head_valid;
  run_t        run_head;
  logic [11:0] run_head_slice;
  logic        run_spare_valid;
  run_t        run_spare;
  logic        run_push;
  logic        run_pop;
  run_t        run_in;

  logic        merge_head_valid;
  pair_t       merge_head;
  logic        merge_spare_valid;
  pair_t       merge_spare;
  logic        merge_push;
  logic        merge_pop;
  pair_t       merge_in;

  logic       emit_held;
  logic [7:0] emit_held_id;
  logic       emit_push;
  logic       emit_pop;

  assign run_push   = run_valid & run_ready;
  assign merge_push = merge_cmd_valid & merge_cmd_ready;
  assign emit_push  = emit_valid & emit_ready;

  assign run_in = '{
    id:         run_id,
    y:          run_y,
    x_first:    run_x_first,
    x_last:     run_x_last,
    shared:     run_shared,
    label_ovf:  run_label_ovf,
    record_ovf: run_record_ovf
  };

  assign merge_in = '{
    lost:     merge_cmd_lost,
    survivor: merge_cmd_surv
  };

  // Each request waits for the earlier requests on its record. Requests
  // arriving in the same cycle count as a merge or emission first, then the
  // run end. The age bits below say which queued requests came first:
  //   run_*_before_emit    the run end came before the held emission
  //   run_*_before_merge   the run end came before merge head [0], spare [1]
  //   merge_*_after_emit   the merge came after the held emission
  logic       run_head_before_emit;
  logic       run_spare_before_emit;
  logic [1:0] run_head_before_merge;
  logic [1:0] run_spare_before_merge;
  logic       merge_head_after_emit;
  logic       merge_spare_after_emit;

  logic       run_keep_head;
  logic       merge_keep_head;
  logic       merge_shift;
  logic       merge_to_head;
  logic       merge_to_spare;
  logic       emit_keep;

  assign run_keep_head   = run_head_valid && !run_pop;
  assign merge_keep_head = merge_head_valid && !merge_pop;
  assign merge_shift     = !merge_keep_head && merge_spare_valid;
  assign merge_to_head   = merge_push && !merge_keep_head && !merge_spare_valid;
  assign merge_to_spare  = merge_push && merge_keep_head;
  assign emit_keep       = emit_held && !emit_pop;

  // Age bits of a queued run end for the next cycle.
  function automatic logic [2:0] run_age(input logic before_emit, input logic [1:0] before_merge,
                                         input logic shift, input logic to_head, input logic to_spare,
                                         input logic keep_merge_head, input logic new_emit,
                                         input logic keep_emit);
    logic [1:0] merge_age;
    logic       emit_age;
    merge_age = keep_merge_head ? before_merge : (shift ? {1'b0, before_merge[1]} : 2'b00);
    if (to_head) begin
      merge_age[0] = 1'b1;
    end
    if (to_spare) begin
      merge_age[1] = 1'b1;
    end
    emit_age = new_emit | (keep_emit & before_emit);
    return {emit_age, merge_age};
  endfunction

  logic [2:0] run_head_age_next;
  logic [2:0] run_spare_age_next;

  assign run_head_age_next  = run_age(run_head_before_emit, run_head_before_merge, merge_shift, merge_to_head,
                                      merge_to_spare, merge_keep_head, emit_push, emit_keep);
  assign run_spare_age_next = run_age(run_spare_before_emit, run_spare_before_merge, merge_shift, merge_to_head,
                                      merge_to_spare, merge_keep_head, emit_push, emit_keep);

  // Run ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_head_valid         <= 1'b0;
      run_head               <= '0;
      run_head_slice         <= '0;
      run_head_before_emit   <= 1'b0;
      run_head_before_merge  <= '0;
      run_spare_valid        <= 1'b0;
      run_spare              <= '0;
      run_spare_before_emit  <= 1'b0;
      run_spare_before_merge <= '0;
    end else if (run_keep_head) begin
      {run_head_before_emit, run_head_before_merge} <= run_head_age_next;
      if (run_spare_valid) begin
        {run_spare_before_emit, run_spare_before_merge} <= run_spare_age_next;
      end else if (run_push) begin
        run_spare_valid                                 <= 1'b1;
        run_spare                                       <= run_in;
        {run_spare_before_emit, run_spare_before_merge} <= 3'b000;
      end
    end else if (run_spare_valid) begin
      run_head                                      <= run_spare;
      {run_head_before_emit, run_head_before_merge} <= run_spare_age_next;
      run_spare_valid                               <= 1'b0;
    end else begin
      run_head_valid                                <= run_push;
      run_head                                      <= run_in;
      run_head_slice                                <= run_slice;
      {run_head_before_emit, run_head_before_merge} <= 3'b000;
    end
  end

  assign run_ready = !run_spare_valid;

  // Merge commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_head_valid       <= 1'b0;
      merge_head             <= '0;
      merge_head_after_emit  <= 1'b0;
      merge_spare_valid      <= 1'b0;
      merge_spare            <= '0;
      merge_spare_after_emit <= 1'b0;
    end else if (merge_keep_head) begin
      merge_head_after_emit <= emit_keep & merge_head_after_emit;
      if (merge_spare_valid) begin
        merge_spare_after_emit <= emit_keep & merge_spare_after_emit;
      end else if (merge_push) begin
        merge_spare_valid      <= 1'b1;
        merge_spare            <= merge_in;
        merge_spare_after_emit <= emit_keep;
      end
    end else if (merge_spare_valid) begin
      merge_head            <= merge_spare;
      merge_head_after_emit <= emit_keep & merge_spare_after_emit;
      merge_spare_valid     <= 1'b0;
    end else begin
      merge_head_valid      <= merge_push;
      merge_head            <= merge_in;
      merge_head_after_emit <= emit_keep;
    end
  end

  assign merge_cmd_ready = !merge_spare_valid;

  // Emission reads, one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_held    <= 1'b0;
      emit_held_id <= '0;
    end else if (emit_push) begin
      emit_held    <= 1'b1;
      emit_held_id <= emit_id;
    end else if (emit_pop) begin
      emit_held <= 1'b0;
    end
  end

  assign emit_ready = !emit_held;

  // ===========================================================================
  // Pipeline registers
  // ===========================================================================

  op_t   op_1;
  op_t   op_2;
  late_op_t op_3;
  late_op_t op_4;
  late_op_t op_5;
  add_op_t  op_6;
  written_op_t op_write;
  written_op_t op_history_1;
  written_op_t op_history_2;

  logic [1:0]  run_flags_1;
  logic [1:0]  run_flags_2;

  info_t       info_3;
  info_t       info_4;
  info_t       info_5;
  info_t       info_6;
  logic        base_saturated_3;
  logic        base_saturated_4;
  logic        base_saturated_5;
  logic        base_saturated_6;
  logic        saturation_late_3;
  logic [11:0] scale_3;

  logic [351:0] sums_write;
  info_t        info_write;
  logic         saturated_write;
  logic         carried_write;
  logic [SUM_WORDS-1:2] overflow_write;
  logic [351:0] sums_history_1;
  info_t        info_history_1;
  logic         saturated_history_1;
  logic [351:0] sums_history_2;
  info_t        info_history_2;
  logic         saturated_history_2;

  logic [351:0] contribution;
  logic         contribution_saturated;

  // ===========================================================================
  // Record macros
  // ===========================================================================

  logic        info_read;
  logic [7:0]  info_read_id;
  logic [31:0] read_words [WORDS];
  logic        record_write;
  logic [31:0] write_words [WORDS];

  // Every macro has its own copy of the read and write controls, registered a
  // stage early, so that no address or enable crosses the north band.
  logic [SUM_WORDS-1:0]      word_read;
  logic [SUM_WORDS-1:0][7:0] word_read_id;
  logic [WORDS-1:0]          word_write;
  logic [WORDS-1:0][7:0]     word_write_id;
  logic                      sums_read_next;

  // The macro has no collision logic. A read of the record being written in
  // the same cycle is left out; that record is then forwarded from the history.
  assign sums_read_next = op_3.valid && !op_3.store && !(op_6.valid && op_6.writer && op_6.write_id == op_3.read_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_read  <= '0;
      word_write <= '0;
    end else begin
      word_read  <= {SUM_WORDS{sums_read_next}};
      word_write <= {WORDS{op_6.valid && op_6.writer}};
    end
  end

  always_ff @(posedge clk) begin
    word_read_id  <= {SUM_WORDS{op_3.read_id}};
    word_write_id <= {WORDS{op_6.write_id}};
  end

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    sram_tp_256x32 u_word_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read          ((k == WORDS - 1) ? info_read : word_read[k % SUM_WORDS]),
      .read_address  ((k == WORDS - 1) ? info_read_id : word_read_id[k % SUM_WORDS]),
      .read_data     (read_words[k]),
      .write         (word_write[k]),
      .write_address (word_write_id[k]),
      .write_data    (write_words[k])
    );
  end

  for (genvar k = 0; k < SUM_WORDS; k++) begin : g_write_word
    assign write_words[k] = sums_write[32*k +: 32];
  end

  assign write_words[WORDS-1] = {5'd0, saturated_write, info_write};
  assign record_write         = op_write.valid & op_write.writer;

  // ===========================================================================
  // Merge sequencing
  // ===========================================================================

  // A merge is a LOAD of the lost record and, exactly four issues later, a
  // MERGE into the survivor, which then finds the loaded record in the write
  // stage and the two history stages. If the survivor started later than the
  // lost record, the MERGE turns into a LOAD of the survivor at stage 2 and a
  // SWAP follows it four issues later. Later MERGEs into the same survivor
  // issued in between are cancelled and replayed, since merges commute.

  logic [255:0] written;
  merge_t       delay [4];
  replay_t      replay [MAX_OUTSTANDING];
  logic [2:0]   outstanding;
  logic         turned;
  logic [7:0]   turned_lost;
  logic [7:0]   turned_survivor;

  logic         replay_any;
  logic [1:0]   replay_pick;
  logic         lost_written;
  logic         merge_blocked;
  logic         drop;
  logic         take_possible;
  logic         cancel_due;
  logic         cancel_1;
  logic         cancel_2;
  logic         due;

  assign cancel_due = turned && delay[0].valid && !delay[0].swap && delay[0].survivor == turned_survivor;
  assign cancel_1   = turned && op_1.valid && op_1.kind == KIND_MERGE && op_1.write_id == turned_survivor;
  assign cancel_2   = turned && op_2.valid && op_2.kind == KIND_MERGE && op_2.write_id == turned_survivor;
  assign due        = delay[0].valid && !cancel_due;

  always_comb begin
    replay_any  = 1'b0;
    replay_pick = 2'd0;
    for (int i = MAX_OUTSTANDING - 1; i >= 0; i--) begin
      if (replay[i].valid) begin
        replay_any  = 1'b1;
        replay_pick = 2'(i);
      end
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic   emit_blocked;
  logic   run_blocked;
  logic   emit_taken_merge;
  logic   run_taken_merge;
  merge_t taken_merges [11];
  logic   issue_due;
  logic   issue_emit;
  logic   issue_replay;
  logic   issue_take;
  logic   issue_run;
  logic   issue_any;
  op_t    op_0;

  // Merges taken from the buffer whose effect on their two records is not
  // settled: waiting to replay, waiting for their MERGE or SWAP issue, or
  // issued without a known outcome.
  always_comb begin
    for (int i = 0; i < MAX_OUTSTANDING; i++) begin
      taken_merges[i] = '{valid: replay[i].valid, swap: 1'b0, survivor_written: 1'b1,
                          lost: replay[i].lost, survivor: replay[i].survivor};
    end
    for (int i = 0; i < 4; i++) begin
      taken_merges[MAX_OUTSTANDING + i] = delay[i];
    end
    taken_merges[8]  = '{valid: is_merge(op_1.valid, op_1.kind), swap: 1'b0, survivor_written: 1'b0,
                         lost: op_1.lost_id, survivor: op_1.write_id};
    taken_merges[9]  = '{valid: is_merge(op_2.valid, op_2.kind), swap: 1'b0, survivor_written: 1'b0,
                         lost: op_2.lost_id, survivor: op_2.write_id};
    taken_merges[10] = '{valid: turned, swap: 1'b0, survivor_written: 1'b0,
                         lost: turned_lost, survivor: turned_survivor};
    emit_taken_merge = 1'b0;
    run_taken_merge  = 1'b0;
    for (int i = 0; i < 11; i++) begin
      if (taken_merges[i].valid && (taken_merges[i].lost == emit_held_id || taken_merges[i].survivor == emit_held_id)) begin
        emit_taken_merge = 1'b1;
      end
      if (taken_merges[i].valid && (taken_merges[i].lost == run_head.id || taken_merges[i].survivor == run_head.id)) begin
        run_taken_merge = 1'b1;
      end
    end
  end

  // Each request waits for the earlier requests on its record. A run end
  // needs no check against a held emission: whatever holds the emission back
  // holds back a later run end on the same record too, and once free the
  // emission goes first.
  always_comb begin
    emit_blocked = emit_taken_merge;
    if (merge_head_valid && !merge_head_after_emit &&
        (merge_head.lost == emit_held_id || merge_head.survivor == emit_held_id)) begin
      emit_blocked = 1'b1;
    end
    if (merge_spare_valid && !merge_spare_after_emit &&
        (merge_spare.lost == emit_held_id || merge_spare.survivor == emit_held_id)) begin
      emit_blocked = 1'b1;
    end
    if (run_head_valid && run_head_before_emit && run_head.id == emit_held_id) begin
      emit_blocked = 1'b1;
    end
    if (run_spare_valid && run_spare_before_emit && run_spare.id == emit_held_id) begin
      emit_blocked = 1'b1;
    end

    merge_blocked = 1'b0;
    if (run_head_valid && run_head_before_merge[0] &&
        (run_head.id == merge_head.lost || run_head.id == merge_head.survivor)) begin
      merge_blocked = 1'b1;
    end
    if (run_spare_valid && run_spare_before_merge[0] &&
        (run_spare.id == merge_head.lost || run_spare.id == merge_head.survivor)) begin
      merge_blocked = 1'b1;
    end
    if (emit_held && merge_head_after_emit &&
        (emit_held_id == merge_head.lost || emit_held_id == merge_head.survivor)) begin
      merge_blocked = 1'b1;
    end

    // A run end never passes an earlier merge still in the buffer. Such a
    // merge waits only while four merges are in progress, so the rule costs
    // nothing in practice and needs no record compare.
    run_blocked = run_taken_merge ||
                  (merge_head_valid && !run_head_before_merge[0]) ||
                  (merge_spare_valid && !run_head_before_merge[1]);
  end

  // A merge of a lost record that was never written only frees it.
  assign lost_written  = written[merge_head.lost];
  assign drop          = merge_head_valid && !merge_blocked && !lost_written;
  assign take_possible = merge_head_valid && !merge_blocked && lost_written &&
                         outstanding < 3'(MAX_OUTSTANDING) && !replay_any;

  // Due MERGEs and SWAPs keep their fixed distance, then emission reads come
  // before merge loads and run ends.
  assign issue_due    = due;
  assign issue_emit   = !due && emit_held && !emit_blocked;
  assign issue_replay = !due && !issue_emit && replay_any;
  assign issue_take   = !due && !issue_emit && !replay_any && take_possible;
  assign issue_run    = !due && !issue_emit && !replay_any && !take_possible && run_head_valid && !run_blocked;
  assign issue_any    = issue_due || issue_emit || issue_replay || issue_take || issue_run;

  assign run_pop   = issue_run;
  assign merge_pop = issue_take || drop;
  assign emit_pop  = issue_emit;

  always_comb begin
    op_0 = '0;
    if (issue_due) begin
      op_0.valid    = 1'b1;
      op_0.kind     = delay[0].swap ? KIND_SWAP : KIND_MERGE;
      op_0.writer   = 1'b1;
      op_0.store    = !delay[0].survivor_written;
      op_0.read_id  = delay[0].swap ? delay[0].lost : delay[0].survivor;
      op_0.write_id = delay[0].survivor;
      op_0.lost_id  = delay[0].lost;
    end else if (issue_emit) begin
      op_0.valid    = 1'b1;
      op_0.kind     = KIND_EMIT;
      op_0.read_id  = emit_held_id;
      op_0.write_id = emit_held_id;
    end else if (issue_replay) begin
      op_0.valid    = 1'b1;
      op_0.kind     = KIND_LOAD;
      op_0.read_id  = replay[replay_pick].lost;
      op_0.write_id = replay[replay_pick].lost;
      op_0.lost_id  = replay[replay_pick].lost;
    end else if (issue_take) begin
      op_0.valid    = 1'b1;
      op_0.kind     = KIND_LOAD;
      op_0.read_id  = merge_head.lost;
      op_0.write_id = merge_head.lost;
      op_0.lost_id  = merge_head.lost;
    end else if (issue_run) begin
      op_0.valid    = 1'b1;
      op_0.kind     = KIND_RUN;
      op_0.writer   = 1'b1;
      op_0.store    = !written[run_head.id];
      op_0.read_id  = run_head.id;
      op_0.write_id = run_head.id;
    end
  end

  assign info_read_id = op_0.read_id;
  assign info_read    = issue_any && !(record_write && op_write.write_id == op_0.read_id);

  // ===========================================================================
  // Written bits
  // ===========================================================================

  // A record is written from its first run end, or from a merge of a written
  // lost record into it, until its emission read or its loss in a merge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (issue_run) begin
        written[run_head.id] <= 1'b1;
      end
      if (issue_emit) begin
        written[emit_held_id] <= 1'b0;
      end
      if (issue_take) begin
        written[merge_head.lost]     <= 1'b0;
        written[merge_head.survivor] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Stage 2: word 11 of the base record
  // ===========================================================================

  info_t       stored_info;
  logic        stored_saturated;
  info_t       base_info;
  logic        base_saturated;
  logic        saturation_late;
  info_t       loaded_info;
  info_t       result_info;
  logic [11:0] scale;
  logic        resolved;
  logic        turning;
  late_op_t    op_2_out;

  assign stored_info      = read_words[WORDS-1][25:0];
  assign stored_saturated = read_words[WORDS-1][26];
  assign loaded_info = info_6;

  // Word 11 of the newest earlier op that writes the same record. Ops in
  // stages 3 to 6 have their slice range and flags already; their saturated
  // bit comes later, from the sums forwarding for stages 3 to 5 and from the
  // write stage one cycle later for stage 6.
  always_comb begin
    base_info       = stored_info;
    base_saturated  = stored_saturated;
    saturation_late = 1'b0;
    if (op_3.valid && op_3.writer && op_3.write_id == op_2.read_id) begin
      base_info      = info_3;
      base_saturated = 1'b0;
    end else if (op_4.valid && op_4.writer && op_4.write_id == op_2.read_id) begin
      base_info      = info_4;
      base_saturated = 1'b0;
    end else if (op_5.valid && op_5.writer && op_5.write_id == op_2.read_id) begin
      base_info      = info_5;
      base_saturated = 1'b0;
    end else if (op_6.valid && op_6.writer && op_6.write_id == op_2.read_id) begin
      base_info       = info_6;
      base_saturated  = 1'b0;
      saturation_late = 1'b1;
    end else if (op_write.valid && op_write.writer && op_write.write_id == op_2.read_id) begin
      base_info      = info_write;
      base_saturated = saturated_write;
    end else if (op_history_1.valid && op_history_1.writer && op_history_1.write_id == op_2.read_id) begin
      base_info      = info_history_1;
      base_saturated = saturated_history_1;
    end else if (op_history_2.valid && op_history_2.writer && op_history_2.write_id == op_2.read_id) begin
      base_info      = info_history_2;
      base_saturated = saturated_history_2;
    end
  end

  // New slice range and flags, z for a run, e for a merge. Run ends come in
  // slice order, so the newest one sets the last slice of its record.
  always_comb begin
    logic [11:0] z;
    logic [11:0] reach;
    result_info = base_info;
    scale       = 12'd0;
    turning     = 1'b0;
    resolved    = 1'b0;
    op_2_out    = '{valid: op_2.valid, kind: op_2.kind, writer: op_2.writer, store: op_2.store,
                    read_id: op_2.read_id, write_id: op_2.write_id};
    z           = run_head_slice - base_info.first;
    reach       = z + 12'd1;
    case (op_2.valid ? op_2.kind : KIND_EMIT)
      KIND_RUN: begin
        if (op_2.store) begin
          result_info.first      = run_head_slice;
          result_info.depth      = 12'd1;
          result_info.label_ovf  = run_flags_2[1];
          result_info.record_ovf = run_flags_2[0];
        end else begin
          scale                  = z;
          result_info.depth      = reach;
          result_info.label_ovf  = base_info.label_ovf | run_flags_2[1];
          result_info.record_ovf = base_info.record_ovf | run_flags_2[0];
        end
      end
      KIND_MERGE: begin
        if (op_2.store) begin
          result_info = loaded_info;
          resolved    = 1'b1;
        end else if (loaded_info.first >= base_info.first) begin
          result_info = join_info(base_info, loaded_info);
          scale       = loaded_info.first - base_info.first;
          resolved    = 1'b1;
        end else begin
          turning         = 1'b1;
          op_2_out.kind   = KIND_LOAD;
          op_2_out.writer = 1'b0;
        end
      end
      KIND_SWAP: begin
        result_info = join_info(base_info, loaded_info);
        scale       = loaded_info.first - base_info.first;
        resolved    = 1'b1;
      end
      default: begin
      end
    endcase
    if (cancel_2) begin
      op_2_out.valid = 1'b0;
      turning        = 1'b0;
      resolved       = 1'b0;
    end
  end

  // ===========================================================================
  // Control registers
  // ===========================================================================

  merge_t  delay_entry;
  replay_t replay_next [MAX_OUTSTANDING];

  always_comb begin
    delay_entry = '0;
    if (issue_take) begin
      delay_entry.valid            = 1'b1;
      delay_entry.survivor_written = written[merge_head.survivor];
      delay_entry.lost             = merge_head.lost;
      delay_entry.survivor         = merge_head.survivor;
    end else if (issue_replay) begin
      delay_entry.valid            = 1'b1;
      delay_entry.survivor_written = 1'b1;
      delay_entry.lost             = replay[replay_pick].lost;
      delay_entry.survivor         = replay[replay_pick].survivor;
    end
  end

  // Cancelled merges go back to the replay slots in any order.
  always_comb begin
    replay_t cancelled [3];
    for (int i = 0; i < MAX_OUTSTANDING; i++) begin
      replay_next[i] = replay[i];
    end
    if (issue_replay) begin
      replay_next[replay_pick].valid = 1'b0;
    end
    cancelled[0] = '{valid: cancel_2,   lost: op_2.lost_id,   survivor: op_2.write_id};
    cancelled[1] = '{valid: cancel_1,   lost: op_1.lost_id,   survivor: op_1.write_id};
    cancelled[2] = '{valid: cancel_due, lost: delay[0].lost, survivor: delay[0].survivor};
    for (int c = 0; c < 3; c++) begin
      logic placed;
      placed = 1'b0;
      for (int i = 0; i < MAX_OUTSTANDING; i++) begin
        if (cancelled[c].valid && !placed && !replay_next[i].valid) begin
          replay_next[i] = cancelled[c];
          placed         = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_1            <= '0;
      op_2            <= '0;
      op_3            <= '0;
      op_4            <= '0;
      op_5            <= '0;
      op_6            <= '0;
      op_write        <= '0;
      op_history_1    <= '0;
      op_history_2    <= '0;
      run_flags_1     <= '0;
      run_flags_2     <= '0;
      turned          <= 1'b0;
      turned_lost     <= '0;
      turned_survivor <= '0;
      outstanding     <= '0;
      for (int i = 0; i < 4; i++) begin
        delay[i] <= '0;
      end
      for (int i = 0; i < MAX_OUTSTANDING; i++) begin
        replay[i] <= '0;
      end
    end else begin
      op_1         <= op_0;
      op_2         <= op_1;
      op_3         <= op_2_out;
      op_4         <= op_3;
      op_5         <= op_4;
      op_6         <= '{valid: op_5.valid, kind: op_5.kind, writer: op_5.writer, store: op_5.store, write_id: op_5.write_id};
      op_write     <= '{valid: op_6.valid, writer: op_6.writer, write_id: op_6.write_id};
      op_history_1 <= op_write;
      op_history_2 <= op_history_1;

      if (cancel_1) begin
        op_2.valid <= 1'b0;
      end

      if (issue_run) begin
        run_flags_1 <= {run_head.label_ovf, run_head.record_ovf};
      end
      run_flags_2 <= run_flags_1;

      turned          <= turning;
      turned_lost     <= op_2.lost_id;
      turned_survivor <= op_2.write_id;

      delay[0] <= delay[1];
      delay[1] <= delay[2];
      delay[2] <= delay[3];
      delay[3] <= delay_entry;
      if (turned) begin
        delay[0] <= '{valid: 1'b1, swap: 1'b1, survivor_written: 1'b1, lost: turned_lost, survivor: turned_survivor};
      end

      for (int i = 0; i < MAX_OUTSTANDING; i++) begin
        replay[i] <= replay_next[i];
      end

      outstanding <= outstanding + 3'(issue_take) - 3'(resolved);
    end
  end

  // ===========================================================================
  // Stages 3 to 6: word 11 and the saturated bit of the base
  // ===========================================================================

  logic info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (op_2.valid | op_3.valid | op_4.valid | op_5.valid),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_3            <= result_info;
    base_saturated_3  <= base_saturated;
    saturation_late_3 <= saturation_late;
    scale_3           <= scale;
    info_4            <= info_3;
    base_saturated_4  <= saturation_late_3 ? saturated_write : base_saturated_3;
    info_5            <= info_4;
    base_saturated_5  <= base_saturated_4;
    info_6            <= info_5;
    base_saturated_6  <= base_saturated_5;
  end

  // ===========================================================================
  // Stages 3 to 5: contribution
  // ===========================================================================

  accum_terms u_terms (
    .clk                    (clk),
    .scan_en                (scan_en),
    .run_at_0               (issue_run),
    .run_x_first            (run_head.x_first),
    .run_x_last             (run_head.x_last),
    .run_y                  (run_head.y),
    .run_shared             (run_head.shared),
    .run_at_1               (op_1.valid && op_1.kind == KIND_RUN),
    .run_at_2               (op_2.valid && op_2.kind == KIND_RUN),
    .run_at_3               (op_3.valid && op_3.kind == KIND_RUN),
    .merge_at_3             (is_merge(op_3.valid, op_3.kind)),
    .run_at_4               (op_4.valid && op_4.kind == KIND_RUN),
    .merge_at_4             (is_merge(op_4.valid, op_4.kind)),
    .run_at_5               (op_5.valid && op_5.kind == KIND_RUN),
    .merge_at_5             (is_merge(op_5.valid, op_5.kind)),
    .busy_at_5              (op_5.valid),
    .scale_at_3             (scale_3),
    .loaded_count_3         (sums_write[32*0 +: 27]),
    .loaded_x_3             (sums_write[32*2 +: 32]),
    .loaded_y_3             (sums_write[32*3 +: 32]),
    .loaded_z_3             (sums_write[32*4 +: 32]),
    .loaded_count_4         (sums_history_1[32*0 +: 27]),
    .loaded_z_4             (sums_history_1[32*4 +: 32]),
    .loaded_zz_4            (sums_history_1[32*7 +: 32]),
    .loaded_xz_4            (sums_history_1[32*9 +: 32]),
    .loaded_yz_4            (sums_history_1[32*10 +: 32]),
    .loaded_count_5         (sums_history_2[32*0 +: 32]),
    .loaded_faces_5         (sums_history_2[32*1 +: 32]),
    .loaded_x_5             (sums_history_2[32*2 +: 32]),
    .loaded_y_5             (sums_history_2[32*3 +: 32]),
    .loaded_xx_5            (sums_history_2[32*5 +: 32]),
    .loaded_yy_5            (sums_history_2[32*6 +: 32]),
    .loaded_xy_5            (sums_history_2[32*8 +: 32]),
    .loaded_saturated       (saturated_history_2),
    .contribution           (contribution),
    .contribution_saturated (contribution_saturated)
  );

  // ===========================================================================
  // Stage 6: add
  // ===========================================================================

  // The source of the old sums is chosen one stage ahead: the newest earlier
  // op writing the record, if it wrote after this op's read in stage 4. Each
  // sum word has its own copy of the choice, so that its add sits at its
  // macro, and the saturated bit keeps the carried flag apart from the
  // overflow of each word.
  logic [2:0]                forward_5;
  logic [2:0]                forward_6;
  logic [SUM_WORDS-1:0][2:0] word_forward_6;
  logic [SUM_WORDS-1:0]      word_store_6;
  logic                      base_sums_saturated;
  logic [351:0]              result_sums;
  logic                      result_carried;
  logic [SUM_WORDS-1:0]      word_carry;
  logic [SUM_WORDS-1:2]      result_overflow;

  always_comb begin
    forward_5 = '0;
    if (op_6.valid && op_6.writer && op_6.write_id == op_5.read_id) begin
      forward_5[0] = 1'b1;
    end else if (op_write.valid && op_write.writer && op_write.write_id == op_5.read_id) begin
      forward_5[1] = 1'b1;
    end else if (op_history_1.valid && op_history_1.writer && op_history_1.write_id == op_5.read_id) begin
      forward_5[2] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_6      <= '0;
      word_forward_6 <= '0;
      word_store_6   <= '0;
    end else begin
      forward_6      <= forward_5;
      word_forward_6 <= {SUM_WORDS{forward_5}};
      word_store_6   <= {SUM_WORDS{op_5.store}};
    end
  end

  always_comb begin
    base_sums_saturated = base_saturated_6;
    if (forward_6[0]) begin
      base_sums_saturated = saturated_write;
    end else if (forward_6[1]) begin
      base_sums_saturated = saturated_history_1;
    end else if (forward_6[2]) begin
      base_sums_saturated = saturated_history_2;
    end
    if (op_6.store) begin
      base_sums_saturated = 1'b0;
    end
    result_carried = base_sums_saturated | contribution_saturated;
  end

  // Voxel and face counts never exceed 2^32 - 1, the moments saturate.
  always_comb begin
    for (int k = 0; k < SUM_WORDS; k++) begin
      logic [31:0] base;
      logic [32:0] total;
      base = read_words[k];
      if (word_forward_6[k][0]) begin
        base = sums_write[32*k +: 32];
      end else if (word_forward_6[k][1]) begin
        base = sums_history_1[32*k +: 32];
      end else if (word_forward_6[k][2]) begin
        base = sums_history_2[32*k +: 32];
      end
      if (word_store_6[k]) begin
        base = '0;
      end
      total         = {1'b0, base} + {1'b0, contribution[32*k +: 32]};
      word_carry[k] = total[32];
      if (k >= 2 && total[32]) begin
        result_sums[32*k +: 32] = 32'hFFFF_FFFF;
      end else begin
        result_sums[32*k +: 32] = total[31:0];
      end
    end
  end

  assign result_overflow = word_carry[SUM_WORDS-1:2];

  // ===========================================================================
  // Write stage and history
  // ===========================================================================

  logic write_clk;
  logic history_1_clk;
  logic history_2_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (op_6.valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_history_1_gate (
    .clk         (clk),
    .enable      (op_write.valid),
    .test_enable (scan_en),
    .gated_clk   (history_1_clk)
  );

  clock_gate u_history_2_gate (
    .clk         (clk),
    .enable      (op_history_1.valid),
    .test_enable (scan_en),
    .gated_clk   (history_2_clk)
  );

  always_ff @(posedge write_clk) begin
    sums_write      <= result_sums;
    info_write      <= info_6;
    carried_write   <= result_carried;
    overflow_write  <= result_overflow;
  end

  assign saturated_write = carried_write | (overflow_write != '0);

  always_ff @(posedge history_1_clk) begin
    sums_history_1      <= sums_write;
    info_history_1      <= info_write;
    saturated_history_1 <= saturated_write;
  end

  always_ff @(posedge history_2_clk) begin
    sums_history_2      <= sums_history_1;
    info_history_2      <= info_history_1;
    saturated_history_2 <= saturated_history_1;
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // record_valid takes rst_n as data, not on a clear pin, so that it changes
  // only at clock edges: the record output stage is outside this reset, and a
  // clear pin would reach its load tree after the next edge.
  always_ff @(posedge clk) begin
    record_valid <= rst_n && op_6.valid && op_6.kind == KIND_EMIT;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_idle <= 1'b1;
    end else begin
      accum_idle <= !(run_head_valid || run_spare_valid || run_push ||
                      merge_head_valid || merge_spare_valid || merge_push ||
                      emit_held || emit_push || outstanding != 3'd0 ||
                      op_1.valid || op_2.valid || op_3.valid || op_4.valid ||
                      op_5.valid || op_6.valid || op_write.valid);
    end
  end

  assign record_data = {5'd0, saturated_write, info_write, sums_write};

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The reset comes from a synchronizer without reset of its own, so it is
  // unknown at the first edges after power-up.
  read_copy       : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     word_read[0] == (op_4.valid && !op_4.store &&
                                                      !(record_write && op_write.write_id == op_4.read_id)));
  write_copy      : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     word_write[0] == record_write && word_write_id[0] == op_write.write_id);
  emit_of_written : assert property (@(posedge clk) issue_emit |-> written[emit_held_id]);
  swap_order      : assert property (@(posedge clk)
                                     (op_2.valid && op_2.kind == KIND_SWAP) |-> loaded_info.first >= base_info.first);
  swap_slot_free  : assert property (@(posedge clk) turned |-> !delay[1].valid);
  replay_room     : assert property (@(posedge clk)
                                     (cancel_2 || cancel_1 || cancel_due) |-> outstanding <= 3'(MAX_OUTSTANDING));

endmodule
