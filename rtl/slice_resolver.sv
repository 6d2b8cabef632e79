// ---------------------------------------------------------------------------
// slice_resolver.sv : slice-end sequencing, free list, closed queue
// ---------------------------------------------------------------------------

module slice_resolver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_rst_n,
  input  logic         scan_en,

  // Slice end from the labeler
  input  logic         slice_done,
  input  logic         slice_last,
  output logic         resolve_start,
  input  logic         resolve_done,
  input  logic [1:0]   merge_valid,
  input  logic [15:0]  merge_lost,
  input  logic [15:0]  merge_survivor,
  output logic [6:0]   merge_room,
  input  logic         merge_drain,
  input  logic         closed_valid,
  output logic         closed_ready,
  input  logic [7:0]   closed_id,

  // Record identifiers
  output logic         alloc_valid,
  output logic [7:0]   alloc_id,
  output logic         alloc_wait,
  input  logic         alloc_take,

  // Accumulator
  output logic         merge_cmd_valid,
  input  logic         merge_cmd_ready,
  output logic [7:0]   merge_cmd_lost,
  output logic [7:0]   merge_cmd_surv,
  output logic         emit_valid,
  input  logic         emit_ready,
  output logic [7:0]   emit_id,
  input  logic         record_valid,
  input  logic [383:0] record_data,
  input  logic         accum_idle,

  output logic         event_volume_done,

  // Record port
  output logic         rec_tvalid,
  output logic [63:0]  rec_tdata,
  output logic         rec_tlast,
  input  logic         rec_tready
);

  localparam int QUEUE_DEPTH = 256;
  localparam int MERGE_DEPTH = 64;

  // Lowest set bit of a 256-bit vector as {found, index}, built as a tree so
  // that the encoder is eight levels deep.
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [255:0] found;
    logic [7:0]   index [256];
    found = bits;
    for (int node = 0; node < 256; node++) begin
      index[node] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        if (found[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1] | (8'd1 << level);
        end
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // ===========================================================================
  // Input buffers
  // ===========================================================================

  logic [6:0]  merge_released;
  logic        merge_load;
  logic        merge_sent;

  logic        closed_head_valid;
  logic [7:0]  closed_head;
  logic        closed_spare_valid;
  logic [7:0]  closed_spare;
  logic        closed_push;
  logic        closed_pop;

  assign closed_push = closed_valid & closed_ready;

  // Closed identifiers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_head_valid  <= 1'b0;
      closed_head        <= '0;
      closed_spare_valid <= 1'b0;
      closed_spare       <= '0;
    end else if (closed_head_valid && !closed_pop) begin
      if (closed_push) begin
        closed_spare_valid <= 1'b1;
        closed_spare       <= closed_id;
      end
    end else if (closed_spare_valid) begin
      closed_head        <= closed_spare;
      closed_spare_valid <= 1'b0;
    end else begin
      closed_head_valid <= closed_push;
      closed_head       <= closed_id;
    end
  end

  assign closed_ready = !closed_spare_valid;

  // ===========================================================================
  // Slice-end sequence
  // ===========================================================================

  typedef enum logic [1:0] {
    PHASE_LABEL,
    PHASE_DRAIN,
    PHASE_RESOLVE,
    PHASE_SETTLE
  } phase_t;

  phase_t phase;
  logic   last_of_volume;
  logic   volume_end_pending;
  logic   marker_push;

  // The drain phase starts a cycle after slice_done so that accum_idle covers
  // a run end sent in the same cycle as slice_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase              <= PHASE_LABEL;
      resolve_start      <= 1'b0;
      last_of_volume     <= 1'b0;
      volume_end_pending <= 1'b0;
    end else begin
      resolve_start <= 1'b0;
      case (phase)
        PHASE_LABEL: begin
          if (slice_done && !volume_end_pending) begin
            phase          <= PHASE_DRAIN;
            last_of_volume <= slice_last;
          end
        end
        PHASE_DRAIN: begin
          if (accum_idle && merge_released == 7'd0 && !merge_cmd_valid) begin
            phase         <= PHASE_RESOLVE;
            resolve_start <= 1'b1;
          end
        end
        PHASE_RESOLVE: begin
          if (resolve_done) begin
            phase              <= PHASE_SETTLE;
            volume_end_pending <= last_of_volume;
          end
        end
        default: begin
          phase <= PHASE_LABEL;
        end
      endcase
      if (marker_push) begin
        volume_end_pending <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Closed queue
  // ===========================================================================

  // Entries hold a record identifier, or a marker for the end of a volume
  // after the last record that closed in it.
  logic [8:0] queue_entry [QUEUE_DEPTH];
  logic [7:0] queue_write;
  logic [7:0] queue_read;
  logic [8:0] queue_count;
  logic [8:0] queue_records;
  logic       queue_push;
  logic       queue_pop;
  logic [8:0] queue_push_entry;
  logic [8:0] queue_head;
  logic       queue_full;
  logic       queue_empty;
  logic       head_is_marker;

  assign queue_full       = queue_count[8];
  assign queue_empty      = (queue_count == 9'd0);
  assign marker_push      = volume_end_pending && !closed_head_valid && !queue_full;
  assign closed_pop       = closed_head_valid && !queue_full;
  assign queue_push       = closed_pop || marker_push;
  assign queue_push_entry = closed_pop ? {1'b0, closed_head} : {1'b1, 8'd0};
  assign queue_head       = queue_entry[queue_read];
  assign head_is_marker   = queue_head[8];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [8:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write == 8'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= queue_push_entry;
    end

    assign queue_entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_count   <= '0;
      queue_records <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 8'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 8'd1;
      end
      queue_count   <= queue_count + 9'(queue_push) - 9'(queue_pop);
      queue_records <= queue_records + 9'(closed_pop) - 9'(queue_pop && !head_is_marker);
    end
  end

  // ===========================================================================
  // Emission
  // ===========================================================================

  logic emit_taken;
  logic merges_handed_over;
  logic emit_pending;
  logic output_busy;
  logic marker_pop;

  assign emit_taken = emit_valid & emit_ready;

  // A closed survivor may still have merges among the released pairs, out of
  // the accumulator's sight, so emission reads wait until the accumulator
  // holds every released pair; from there it orders them itself. Held pairs
  // never involve a closed void.
  assign merges_handed_over = (merge_released == 7'd0) && !merge_cmd_valid;
  assign marker_pop = !queue_empty && head_is_marker && !emit_valid && !emit_pending && !output_busy;
  assign queue_pop  = emit_taken || marker_pop;

  // One record at a time: the read is issued only into an empty output stage,
  // and the next one waits until that record has been loaded and sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid        <= 1'b0;
      emit_id           <= '0;
      emit_pending      <= 1'b0;
      event_volume_done <= 1'b0;
    end else begin
      if (emit_taken) begin
        emit_valid <= 1'b0;
      end else if (!emit_valid && !emit_pending && !output_busy && !queue_empty && !head_is_marker &&
                   merges_handed_over) begin
        emit_valid <= 1'b1;
        emit_id    <= queue_head[7:0];
      end
      if (emit_taken) begin
        emit_pending <= 1'b1;
      end else if (record_valid) begin
        emit_pending <= 1'b0;
      end
      event_volume_done <= marker_pop;
    end
  end

  record_output u_output (
    .clk         (clk),
    .out_rst_n   (out_rst_n),
    .scan_en     (scan_en),
    .load        (record_valid),
    .record_data (record_data),
    .busy        (output_busy),
    .rec_tvalid  (rec_tvalid),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready)
  );

  // ===========================================================================
  // Merge queue
  // ===========================================================================

  // Pairs wait here in the order of their unions, held until a drain point
  // releases them, and released pairs go to the accumulator in order. Entries
  // from merge_read hold pairs: the first merge_released of them are
  // released, the rest are held.
  logic [7:0]       merge_entry_lost     [MERGE_DEPTH];
  logic [7:0]       merge_entry_survivor [MERGE_DEPTH];
  logic [5:0]       merge_write;
  logic [5:0]       merge_read;
  logic [1:0]       merge_push_count;
  logic             merge_release;
  logic [1:0][7:0]  pair_lost;
  logic [1:0][7:0]  pair_survivor;
  logic [1:0][7:0]  pair_final;
  logic             pair_swap;
  logic [1:0]       slot_valid;
  logic [6:0]       release_end;
  logic [MERGE_DEPTH-1:0] from_read;
  logic [MERGE_DEPTH-1:0] from_end;
  logic [MERGE_DEPTH-1:0] released;
  logic [MERGE_DEPTH-1:0] write_at;

  assign pair_lost     = merge_lost;
  assign pair_survivor = merge_survivor;
  assign merge_sent    = merge_cmd_valid & merge_cmd_ready;
  assign merge_load    = (merge_released != 7'd0) && (!merge_cmd_valid || merge_cmd_ready);

  // Pair 0 is applied first and pair 1 against the result, so a pair that
  // names the other's lost identifier as its survivor takes the other's
  // survivor, whichever comes first.
  always_comb begin
    pair_final[1] = pair_survivor[1];
    if (merge_valid[0] && pair_survivor[1] == pair_lost[0])
      pair_final[1] = pair_survivor[0];
    pair_final[0] = pair_survivor[0];
    if (merge_valid[1] && pair_survivor[0] == pair_lost[1])
      pair_final[0] = pair_final[1];
  end

  // The pair with the lower lost identifier takes the earlier entry.
  always_comb begin
    pair_swap        = merge_valid[1] && (!merge_valid[0] || pair_lost[1] < pair_lost[0]);
    merge_push_count = 2'(merge_valid[0]) + 2'(merge_valid[1]);
    slot_valid[0]    = merge_valid != 2'b00;
    slot_valid[1]    = merge_valid == 2'b11;
  end

  // Released entries run from merge_read for merge_released entries, and may
  // wrap past the last one. Both bounds are decoded once for all entries.
  assign release_end = {1'b0, merge_read} + merge_released;

  always_comb
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      from_read[i] = 6'(i) >= merge_read;
      from_end[i]  = 6'(i) >= release_end[5:0];
      released[i]  = release_end[6] ? from_read[i] | !from_end[i] : from_read[i] & !from_end[i];
      write_at[i]  = merge_write == 6'(i);
    end

  // Every entry that is not released takes the rewrite of the pairs written
  // in this cycle, so the survivor of every held pair stays final. Entries
  // holding no pair may take it too, since a push overwrites them. A write
  // and a rewrite both take one of the two pairs, so each entry selects
  // between pair 0 and pair 1 alone.
  for (genvar i = 0; i < MERGE_DEPTH; i++) begin : g_merge
    logic       lost_clk;
    logic       survivor_clk;
    logic [7:0] lost;
    logic [7:0] survivor;
    logic [1:0] match;
    logic [1:0] write;
    logic       rewrite;
    logic       second;

    assign match[0] = merge_valid[0] & survivor == pair_lost[0];
    assign match[1] = merge_valid[1] & survivor == pair_lost[1];
    assign write[0] = slot_valid[0] & write_at[i];
    assign write[1] = slot_valid[1] & write_at[(i + MERGE_DEPTH - 1) % MERGE_DEPTH];
    assign rewrite  = !released[i] & match != 2'b00;
    assign second   = write[0] ? pair_swap : write[1] ? !pair_swap : !match[0];

    clock_gate u_lost_gate (
      .clk         (clk),
      .enable      (write != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (lost_clk)
    );

    clock_gate u_survivor_gate (
      .clk         (clk),
      .enable      (write != 2'b00 || rewrite),
      .test_enable (scan_en),
      .gated_clk   (survivor_clk)
    );

    always_ff @(posedge lost_clk) begin
      lost <= second ? pair_lost[1] : pair_lost[0];
    end

    always_ff @(posedge survivor_clk) begin
      survivor <= second ? pair_final[1] : pair_final[0];
    end

    assign merge_entry_lost[i]     = lost;
    assign merge_entry_survivor[i] = survivor;
  end

  // A drain point releases every pair in the queue: at the slice end, or
  // early when a pass of the union-find waits for room. Both wait until the
  // pairs released before have reached the accumulator and it is idle.
  assign merge_release = accum_idle && merge_released == 7'd0 && !merge_cmd_valid &&
                         (phase == PHASE_DRAIN || merge_drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_write     <= '0;
      merge_read      <= '0;
      merge_room      <= 7'(MERGE_DEPTH);
      merge_released  <= '0;
      merge_cmd_valid <= 1'b0;
      merge_cmd_lost  <= '0;
      merge_cmd_surv  <= '0;
    end else begin
      merge_write <= merge_write + 6'(merge_push_count);
      merge_room  <= merge_room - 7'(merge_push_count) + 7'(merge_load);
      if (merge_release) begin
        merge_released <= 7'(MERGE_DEPTH) - merge_room;
      end else if (merge_load) begin
        merge_released <= merge_released - 7'd1;
      end
      if (merge_load) begin
        merge_read      <= merge_read + 6'd1;
        merge_cmd_lost  <= merge_entry_lost[merge_read];
        merge_cmd_surv  <= merge_entry_survivor[merge_read];
        merge_cmd_valid <= 1'b1;
      end else if (merge_sent) begin
        merge_cmd_valid <= 1'b0;
      end
    end
  end

  merge_fits : assert property (@(posedge clk) disable iff (!rst_n) 7'(merge_push_count) <= merge_room);

  // ===========================================================================
  // Free list and allocation
  // ===========================================================================

  logic [254:0] free_ids;
  logic [254:0] freed;
  logic [254:0] taken;
  logic [255:0] offered;
  logic [8:0]   lowest_all;
  logic [8:0]   lowest_rest;
  logic [8:0]   next_offer;

  assign offered = 256'd1 << alloc_id;

  // A lost identifier is freed when the accumulator takes its merge, not when
  // the pair is queued or released: from then on the accumulator keeps any
  // later run end into that record behind the merge. A released pair is
  // certain to free a record, so like a closed record it makes the labeler
  // wait. A held pair frees nothing before the next drain point.
  always_comb begin
    freed = '0;
    for (int i = 0; i < 255; i++) begin
      if ((merge_sent && merge_cmd_lost == 8'(i)) || (emit_taken && emit_id == 8'(i))) begin
        freed[i] = 1'b1;
      end
    end
  end

  assign taken = (alloc_take && alloc_valid) ? offered[254:0] : '0;

  // Both candidates come from registers, and the late alloc_take only picks
  // one, so an identifier can be taken in every cycle.
  assign lowest_all  = lowest_set({1'b0, free_ids});
  assign lowest_rest = lowest_set({1'b0, free_ids} & ~offered);
  assign next_offer  = (alloc_take && alloc_valid) ? lowest_rest : lowest_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_ids    <= '1;
      alloc_valid <= 1'b0;
      alloc_id    <= '0;
      alloc_wait  <= 1'b0;
    end else begin
      free_ids    <= (free_ids & ~taken) | freed;
      alloc_valid <= next_offer[8];
      alloc_id    <= next_offer[7:0];
      alloc_wait  <= !next_offer[8] && (queue_records != 9'd0 || closed_head_valid ||
                                        merge_released != 7'd0 || merge_cmd_valid);
    end
  end

endmodule
