// ---------------------------------------------------------------------------
// record_path_tb.sv : accumulator, resolver and record port against a model
// ---------------------------------------------------------------------------

module record_path_tb;

  localparam longint MAX_SUM = 64'hFFFF_FFFF;

  typedef struct {
    int id;
    int slice;
    int y;
    int x_first;
    int x_last;
    int shared;
    bit label_ovf;
    bit record_ovf;
  } run_s;

  // ===========================================================================
  // Clock, resets, design
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic out_rst_n;
  logic scan_en = 1'b0;

  always #4 clk = ~clk;

  // Run ends
  logic         run_valid;
  logic         run_ready;
  logic [7:0]   run_id;
  logic [11:0]  run_slice;
  logic [6:0]   run_y;
  logic [7:0]   run_x_first;
  logic [7:0]   run_x_last;
  logic [9:0]   run_shared;
  logic         run_label_ovf;
  logic         run_record_ovf;

  // Accumulator commands, from the resolver or straight from the bench
  logic         direct;
  logic         accum_merge_valid;
  logic         accum_merge_ready;
  logic [7:0]   accum_merge_lost;
  logic [7:0]   accum_merge_surv;
  logic         accum_emit_valid;
  logic         accum_emit_ready;
  logic [7:0]   accum_emit_id;
  logic         bench_merge_valid;
  logic [7:0]   bench_merge_lost;
  logic [7:0]   bench_merge_surv;
  logic         bench_emit_valid;
  logic [7:0]   bench_emit_id;
  logic         resolve_merge_valid;
  logic [7:0]   resolve_merge_lost;
  logic [7:0]   resolve_merge_surv;
  logic         resolve_emit_valid;
  logic [7:0]   resolve_emit_id;
  logic         record_valid;
  logic [383:0] record_data;
  logic         accum_idle;

  // Labeler side of the resolver
  logic         slice_done;
  logic         slice_last;
  logic         resolve_start;
  logic         resolve_done;
  logic [1:0]   merge_valid;
  logic [15:0]  merge_lost;
  logic [15:0]  merge_survivor;
  logic [6:0]   merge_room;
  logic         merge_drain;
  logic         closed_valid;
  logic         closed_ready;
  logic [7:0]   closed_id;
  logic         alloc_valid;
  logic [7:0]   alloc_id;
  logic         alloc_wait;
  logic         alloc_take;
  logic         event_volume_done;

  // Record port
  logic         rec_tvalid;
  logic [63:0]  rec_tdata;
  logic         rec_tlast;
  logic         rec_tready;

  assign accum_merge_valid = direct ? bench_merge_valid : resolve_merge_valid;
  assign accum_merge_lost  = direct ? bench_merge_lost : resolve_merge_lost;
  assign accum_merge_surv  = direct ? bench_merge_surv : resolve_merge_surv;
  assign accum_emit_valid  = direct ? bench_emit_valid : resolve_emit_valid;
  assign accum_emit_id     = direct ? bench_emit_id : resolve_emit_id;

  // The accumulator's reset as the design makes it from the vclk domain
  // reset, asserted and released at clock edges. Only the case of a reset in
  // the cycle that loads the output stage selects it.
  logic accum_rst_n;
  logic accum_clocked = 1'b0;

  reset_sync_clocked u_accum_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (accum_rst_n)
  );

  feature_accum u_accum (
    .clk             (clk),
    .rst_n           (accum_clocked ? accum_rst_n : rst_n),
    .scan_en         (scan_en),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_id          (run_id),
    .run_slice       (run_slice),
    .run_y           (run_y),
    .run_x_first     (run_x_first),
    .run_x_last      (run_x_last),
    .run_shared      (run_shared),
    .run_label_ovf   (run_label_ovf),
    .run_record_ovf  (run_record_ovf),
    .merge_cmd_valid (accum_merge_valid),
    .merge_cmd_ready (accum_merge_ready),
    .merge_cmd_lost  (accum_merge_lost),
    .merge_cmd_surv  (accum_merge_surv),
    .emit_valid      (accum_emit_valid),
    .emit_ready      (accum_emit_ready),
    .emit_id         (accum_emit_id),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .accum_idle      (accum_idle)
  );

  slice_resolver u_resolve (
    .clk               (clk),
    .rst_n             (rst_n),
    .out_rst_n         (out_rst_n),
    .scan_en           (scan_en),
    .slice_done        (slice_done),
    .slice_last        (slice_last),
    .resolve_start     (resolve_start),
    .resolve_done      (resolve_done),
    .merge_valid       (merge_valid),
    .merge_lost        (merge_lost),
    .merge_survivor    (merge_survivor),
    .merge_room        (merge_room),
    .merge_drain       (merge_drain),
    .closed_valid      (closed_valid),
    .closed_ready      (closed_ready),
    .closed_id         (closed_id),
    .alloc_valid       (alloc_valid),
    .alloc_id          (alloc_id),
    .alloc_wait        (alloc_wait),
    .alloc_take        (alloc_take),
    .merge_cmd_valid   (resolve_merge_valid),
    .merge_cmd_ready   (direct ? 1'b0 : accum_merge_ready),
    .merge_cmd_lost    (resolve_merge_lost),
    .merge_cmd_surv    (resolve_merge_surv),
    .emit_valid        (resolve_emit_valid),
    .emit_ready        (direct ? 1'b0 : accum_emit_ready),
    .emit_id           (resolve_emit_id),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .accum_idle        (accum_idle),
    .event_volume_done (event_volume_done),
    .rec_tvalid        (rec_tvalid),
    .rec_tdata         (rec_tdata),
    .rec_tlast         (rec_tlast),
    .rec_tready        (rec_tready)
  );

  // ===========================================================================
  // Reference model
  // ===========================================================================

  longint ref_sum [256][11];
  int     ref_first [256];
  int     ref_depth [256];
  bit     ref_label_ovf [256];
  bit     ref_record_ovf [256];
  bit     ref_saturated [256];
  bit     ref_written [256];

  function automatic void ref_clear();
    for (int r = 0; r < 256; r++) begin
      for (int k = 0; k < 11; k++) begin
        ref_sum[r][k] = 0;
      end
      ref_first[r]      = 0;
      ref_depth[r]      = 0;
      ref_label_ovf[r]  = 0;
      ref_record_ovf[r] = 0;
      ref_saturated[r]  = 0;
      ref_written[r]    = 0;
    end
  endfunction

  // Voxel and face counts wrap like the hardware's, which never reaches 2^32.
  function automatic void ref_add(int r, int k, longint value);
    longint total;
    total = ref_sum[r][k] + value;
    if (k >= 2 && total > MAX_SUM) begin
      total            = MAX_SUM;
      ref_saturated[r] = 1;
    end
    ref_sum[r][k] = total & MAX_SUM;
  endfunction

  function automatic void ref_run(run_s run);
    int     r;
    int     z;
    int     n;
    longint add [11];
    r = run.id;
    if (!ref_written[r]) begin
      for (int k = 0; k < 11; k++) begin
        ref_sum[r][k] = 0;
      end
      ref_first[r]      = run.slice;
      ref_depth[r]      = 1;
      ref_label_ovf[r]  = 0;
      ref_record_ovf[r] = 0;
      ref_saturated[r]  = 0;
      ref_written[r]    = 1;
    end
    z = run.slice - ref_first[r];
    if (z + 1 > ref_depth[r]) begin
      ref_depth[r] = z + 1;
    end
    ref_label_ovf[r]  |= run.label_ovf;
    ref_record_ovf[r] |= run.record_ovf;
    for (int k = 0; k < 11; k++) begin
      add[k] = 0;
    end
    n = run.x_last - run.x_first + 1;
    for (int x = run.x_first; x <= run.x_last; x++) begin
      add[0]  += 1;
      add[2]  += x;
      add[3]  += run.y;
      add[4]  += z;
      add[5]  += x * x;
      add[6]  += run.y * run.y;
      add[7]  += longint'(z) * z;
      add[8]  += x * run.y;
      add[9]  += x * z;
      add[10] += run.y * z;
    end
    add[1] = 4 * n + 2 - 2 * run.shared;
    for (int k = 0; k < 11; k++) begin
      ref_add(r, k, add[k]);
    end
  endfunction

  function automatic void ref_merge(int lost, int survivor);
    int     later;
    int     earlier;
    longint e;
    longint moved [11];
    int     last;
    if (!ref_written[lost]) begin
      return;
    end
    if (!ref_written[survivor]) begin
      for (int k = 0; k < 11; k++) begin
        ref_sum[survivor][k] = ref_sum[lost][k];
      end
      ref_first[survivor]      = ref_first[lost];
      ref_depth[survivor]      = ref_depth[lost];
      ref_label_ovf[survivor]  = ref_label_ovf[lost];
      ref_record_ovf[survivor] = ref_record_ovf[lost];
      ref_saturated[survivor]  = ref_saturated[lost];
      ref_written[survivor]    = 1;
      ref_written[lost]        = 0;
      return;
    end
    later   = (ref_first[lost] >= ref_first[survivor]) ? lost : survivor;
    earlier = (later == lost) ? survivor : lost;
    e       = ref_first[later] - ref_first[earlier];
    for (int k = 0; k < 11; k++) begin
      moved[k] = ref_sum[later][k];
    end
    moved[4]  = ref_sum[later][4] + ref_sum[later][0] * e;
    moved[7]  = ref_sum[later][7] + 2 * e * ref_sum[later][4] + ref_sum[later][0] * e * e;
    moved[9]  = ref_sum[later][9] + e * ref_sum[later][2];
    moved[10] = ref_sum[later][10] + e * ref_sum[later][3];
    last = ref_first[later] + ref_depth[later] - 1;
    if (ref_first[earlier] + ref_depth[earlier] - 1 > last) begin
      last = ref_first[earlier] + ref_depth[earlier] - 1;
    end
    for (int k = 0; k < 11; k++) begin
      ref_sum[survivor][k] = ref_sum[earlier][k];
    end
    ref_saturated[survivor]  = ref_saturated[earlier] | ref_saturated[later];
    ref_label_ovf[survivor]  = ref_label_ovf[earlier] | ref_label_ovf[later];
    ref_record_ovf[survivor] = ref_record_ovf[earlier] | ref_record_ovf[later];
    ref_first[survivor]      = ref_first[earlier];
    ref_depth[survivor]      = last - ref_first[earlier] + 1;
    for (int k = 0; k < 11; k++) begin
      ref_add(survivor, k, moved[k]);
    end
    ref_written[lost] = 0;
  endfunction

  function automatic logic [383:0] ref_record(int r);
    logic [383:0] record;
    for (int k = 0; k < 11; k++) begin
      record[32*k +: 32] = ref_sum[r][k][31:0];
    end
    record[383:352] = {5'd0, ref_saturated[r], ref_record_ovf[r], ref_label_ovf[r],
                       12'(ref_depth[r]), 12'(ref_first[r])};
    return record;
  endfunction

  // ===========================================================================
  // Checks and counters
  // ===========================================================================

  int errors = 0;
  int records_checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // ===========================================================================
  // Bench drivers
  // ===========================================================================

  run_s run_queue [$];
  int   run_gap_max = 0;
  int   run_gap = 0;


  // Every run end in flight belongs to one slice, as the union-find's slice
  // end guarantees, so a run end of another slice waits until no run end is
  // left in the accumulator's buffer or in the stages that read the slice.
  function automatic bit runs_in_flight();
    return u_accum.run_head_valid || u_accum.run_spare_valid ||
           (u_accum.op_1.valid && u_accum.op_1.kind == 3'd0) ||
           (u_accum.op_2.valid && u_accum.op_2.kind == 3'd0);
  endfunction

  int run_slice_held = -1;
  bit run_slice_wait;

  // Queues are read only in clocked blocks, so the channel fields are set at
  // the falling edge together with valid.
  always @(negedge clk) begin
    run_slice_wait = run_queue.size() > 0 && run_queue[0].slice != run_slice_held && runs_in_flight();
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (run_gap > 0 || run_slice_wait) begin
      run_valid <= 1'b0;
      if (run_gap > 0) begin
        run_gap <= run_gap - 1;
      end
    end else begin
      run_valid <= run_queue.size() > 0;
    end
    if (run_queue.size() > 0 && !run_slice_wait) begin
      run_slice_held = run_queue[0].slice;
      run_id         <= 8'(run_queue[0].id);
      run_slice      <= 12'(run_queue[0].slice);
      run_y          <= 7'(run_queue[0].y);
      run_x_first    <= 8'(run_queue[0].x_first);
      run_x_last     <= 8'(run_queue[0].x_last);
      run_shared     <= 10'(run_queue[0].shared);
      run_label_ovf  <= run_queue[0].label_ovf;
      run_record_ovf <= run_queue[0].record_ovf;
    end
  end

  // Merge commands and emission reads straight into the accumulator
  int bench_merges [$];
  int bench_emits [$];

  // With model_on_accept the model follows the transfers as the accumulator
  // takes them; a merge or emission of the same cycle counts before the run
  // end.
  bit model_on_accept = 0;

  always @(posedge clk) begin
    if (direct && bench_merge_valid && accum_merge_ready) begin
      if (model_on_accept) begin
        ref_merge(bench_merges[0] >> 8, bench_merges[0] & 255);
      end
      void'(bench_merges.pop_front());
    end
    if (direct && bench_emit_valid && accum_emit_ready) begin
      void'(bench_emits.pop_front());
    end
    if (run_valid && run_ready) begin
      if (model_on_accept) begin
        ref_run(run_queue[0]);
      end
      void'(run_queue.pop_front());
      run_gap = (run_gap_max > 0) ? $urandom_range(run_gap_max) : 0;
    end
  end

  always @(negedge clk) begin
    bench_merge_valid <= rst_n && bench_merges.size() > 0;
    bench_emit_valid  <= rst_n && bench_emits.size() > 0;
    if (bench_merges.size() > 0) begin
      bench_merge_lost <= 8'(bench_merges[0] >> 8);
      bench_merge_surv <= 8'(bench_merges[0]);
    end
    if (bench_emits.size() > 0) begin
      bench_emit_id <= 8'(bench_emits[0]);
    end
  end

  // Labeler side: merge pairs and run ends in the order of the labeler,
  // closed identifiers. A pair goes out only with room in the queue, up to
  // two a cycle, and a pair that waits for room holds everything behind it,
  // as the union-find's repeating pass holds the labeler. A pair marked
  // together leaves in the same cycle as the pair after it.
  typedef struct {
    bit   is_run;
    run_s run;
    int   lost;
    int   survivor;
    bit   together;
  } label_item_s;

  label_item_s label_items [$];
  int          union_closed [$];
  int          pairs_sent = 0;
  int          pair_percent = 100;
  bit          drain_force = 1'b0;

  task automatic send_pair(int lost, int survivor, bit together = 1'b0);
    label_item_s item;
    item.is_run   = 1'b0;
    item.lost     = lost;
    item.survivor = survivor;
    item.together = together;
    label_items.push_back(item);
  endtask

  task automatic send_labeled_run(run_s run);
    label_item_s item;
    ref_run(run);
    item.is_run = 1'b1;
    item.run    = run;
    label_items.push_back(item);
  endtask

  always @(posedge clk) begin
    if (closed_valid && closed_ready) begin
      void'(union_closed.pop_front());
    end
  end

  always @(negedge clk) begin
    int room;
    int count;
    bit waiting;
    room    = int'(merge_room);
    count   = 0;
    waiting = 1'b0;
    merge_valid    <= 2'b00;
    merge_lost     <= 16'hxxxx;
    merge_survivor <= 16'hxxxx;
    while (rst_n && label_items.size() > 0 && count < 2 && !waiting) begin
      if (label_items[0].is_run) begin
        run_queue.push_back(label_items[0].run);
        void'(label_items.pop_front());
      end else if (room > count && (count == 1 || $urandom_range(99) < pair_percent) &&
                   (!label_items[0].together || (room > count + 1 && count == 0))) begin
        merge_lost[8*count +: 8]     <= 8'(label_items[0].lost);
        merge_survivor[8*count +: 8] <= 8'(label_items[0].survivor);
        merge_valid[count]           <= 1'b1;
        pairs_sent++;
        count++;
        if (!label_items[0].together && count == 1 && $urandom_range(1) == 0) begin
          waiting = 1'b1;
        end
        void'(label_items.pop_front());
      end else begin
        waiting = 1'b1;
      end
    end
    // A pass that waits for room asks for the release once its run ends have
    // left.
    merge_drain <= rst_n && (drain_force || (label_items.size() > 0 && !label_items[0].is_run &&
                                             count == 0 && room == 0 && run_queue.size() == 0 &&
                                             !run_valid));
    closed_valid <= rst_n && union_closed.size() > 0;
    if (union_closed.size() > 0) begin
      closed_id <= 8'(union_closed[0]);
    end
  end

  // ===========================================================================
  // Merge queue model
  // ===========================================================================

  // The queue as the specification keeps it: pairs in union order, the first
  // queue_released of them released, the held ones rewritten by every pair
  // written. Each merge command must be the next released pair.
  int  queue_lost [$];
  int  queue_survivor [$];
  int  queue_released = 0;
  int  command_expected [$];
  int  releases = 0;
  int  early_releases = 0;
  int  commands_taken = 0;
  int  commands_log [$];
  bit  emit_valid_last = 1'b0;
  bit  handed_over_last = 1'b1;

  function automatic void queue_write(int lost [2], int survivor [2], bit valid [2]);
    int final_survivor [2];
    int first;
    final_survivor[1] = survivor[1];
    if (valid[0] && survivor[1] == lost[0]) begin
      final_survivor[1] = survivor[0];
    end
    final_survivor[0] = survivor[0];
    if (valid[1] && survivor[0] == lost[1]) begin
      final_survivor[0] = final_survivor[1];
    end
    for (int i = queue_released; i < queue_lost.size(); i++) begin
      if (valid[0] && queue_survivor[i] == lost[0]) begin
        queue_survivor[i] = final_survivor[0];
      end else if (valid[1] && queue_survivor[i] == lost[1]) begin
        queue_survivor[i] = final_survivor[1];
      end
    end
    first = (valid[1] && (!valid[0] || lost[1] < lost[0])) ? 1 : 0;
    for (int k = 0; k < 2; k++) begin
      int j;
      j = k == 0 ? first : 1 - first;
      if (valid[j]) begin
        queue_lost.push_back(lost[j]);
        queue_survivor.push_back(final_survivor[j]);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_lost.delete();
      queue_survivor.delete();
      queue_released = 0;
      command_expected.delete();
    end else begin
      int  held_at_start;
      int  lost [2];
      int  survivor [2];
      bit  valid [2];
      // An emission read is issued only once every released pair has reached
      // the accumulator.
      if (resolve_emit_valid && !emit_valid_last && !handed_over_last) begin
        fail("emission read issued while a released pair has not reached the accumulator");
      end
      emit_valid_last  = resolve_emit_valid;
      handed_over_last = queue_released == 0 && command_expected.size() == 0;
      if (merge_room != 7'(64 - queue_lost.size())) begin
        fail($sformatf("merge_room %0d with %0d pairs in the queue", merge_room, queue_lost.size()));
      end
      if (!direct && resolve_merge_valid && accum_merge_ready) begin
        commands_taken++;
        commands_log.push_back((int'(resolve_merge_lost) << 8) | int'(resolve_merge_surv));
        if (command_expected.size() == 0) begin
          fail("merge command without a released pair");
        end else begin
          int want;
          want = command_expected.pop_front();
          if (resolve_merge_lost != 8'(want >> 8) || resolve_merge_surv != 8'(want)) begin
            fail($sformatf("merge command (%0d, %0d), expected (%0d, %0d)", resolve_merge_lost,
                           resolve_merge_surv, want >> 8, want & 255));
          end
        end
        ref_merge(resolve_merge_lost, resolve_merge_surv);
      end
      if (queue_released > 0 && (!resolve_merge_valid || (!direct && accum_merge_ready))) begin
        command_expected.push_back((queue_lost.pop_front() << 8) | queue_survivor.pop_front());
        queue_released--;
      end
      held_at_start = queue_lost.size();
      for (int k = 0; k < 2; k++) begin
        valid[k]    = merge_valid[k];
        lost[k]     = merge_lost[8*k +: 8];
        survivor[k] = merge_survivor[8*k +: 8];
      end
      if (valid[0] || valid[1]) begin
        queue_write(lost, survivor, valid);
      end
      if (u_resolve.merge_release) begin
        releases++;
        early_releases += int'(merge_drain);
        if (!accum_idle || run_valid || run_queue.size() > 0 || resolve_merge_valid || queue_released != 0) begin
          fail("pairs released with a run end or a released pair still on its way");
        end
        if (!merge_drain && u_resolve.phase != 1) begin
          fail("pairs released outside a drain point");
        end
        queue_released = held_at_start;
      end
    end
  end

  // ===========================================================================
  // Record port sink
  // ===========================================================================

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t  ready_mode = READY_ALWAYS;
  logic [383:0] expected [$];
  logic [383:0] assembling;
  int           beat_index = 0;
  int           records_received = 0;
  int           beats_taken = 0;
  int           taken_beat = 0;
  int           taken_record = 0;
  logic         last_live = 1'b0;
  logic         last_valid;
  logic         last_ready;
  logic [63:0]  last_data;
  logic         last_last;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rec_tready <= 1'b1;
      READY_RANDOM: rec_tready <= ($urandom_range(99) < 40);
      default:      rec_tready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (last_live && out_rst_n && last_valid && !last_ready) begin
      if (!rec_tvalid) begin
        fail("rec_tvalid fell before its beat was taken");
      end else if (rec_tdata != last_data || rec_tlast != last_last) begin
        fail("rec_tdata or rec_tlast changed while waiting for rec_tready");
      end
    end
    last_live  <= out_rst_n;
    last_valid <= rec_tvalid;
    last_ready <= rec_tready;
    last_data  <= rec_tdata;
    last_last  <= rec_tlast;
    if (out_rst_n && rec_tvalid && rec_tready) begin
      beats_taken++;
      taken_beat   = beat_index;
      taken_record = records_received;
      assembling[64*beat_index +: 64] = rec_tdata;
      if (rec_tlast != (beat_index == 5)) begin
        fail($sformatf("rec_tlast %0d on beat %0d", rec_tlast, beat_index));
      end
      if (beat_index == 5) begin
        beat_index = 0;
        records_received++;
        if (expected.size() == 0) begin
          fail("record without an expected record");
        end else begin
          logic [383:0] want;
          want = expected.pop_front();
          records_checked++;
          if (want != assembling) begin
            fail("record differs from the model");
            for (int k = 0; k < 12; k++) begin
              if (want[32*k +: 32] != assembling[32*k +: 32]) begin
                $display("  word %0d: got %h want %h", k, assembling[32*k +: 32], want[32*k +: 32]);
              end
            end
          end
        end
      end else begin
        beat_index++;
      end
    end
  end

  // ===========================================================================
  // Volume events
  // ===========================================================================

  // A volume event must come once every record of its volume has left.
  int volumes_done = 0;
  int records_expected = 0;
  int records_dropped = 0;
  int volume_marks [$];

  // Through the resolver, the model's record is taken when the accumulator
  // takes the emission read, since every released pair has reached the
  // accumulator by then. Records leave in the order of their closures.
  int closed_order [$];

  always @(posedge clk) begin
    if (rst_n && !direct && resolve_emit_valid && accum_emit_ready) begin
      if (closed_order.size() == 0) begin
        fail($sformatf("emission read of %0d with no closed record", resolve_emit_id));
      end else if (closed_order.pop_front() != int'(resolve_emit_id)) begin
        fail($sformatf("emission read of %0d out of closure order", resolve_emit_id));
      end
      expected.push_back(ref_record(resolve_emit_id));
      ref_written[resolve_emit_id] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && event_volume_done) begin
      volumes_done++;
      if (volume_marks.size() == 0) begin
        fail("volume event without a volume end");
      end else if (volume_marks.pop_front() != records_received + records_dropped) begin
        fail("volume event before the last record of the volume left");
      end
    end
  end

  // ===========================================================================
  // Coverage of the accumulator's hazards
  // ===========================================================================

  // Counts of the internal events that the cases are meant to reach; each
  // must occur at least once.
  int cover_turned;
  int cover_cancelled;
  int cover_replayed;
  int cover_dropped;
  int cover_store_merge;
  int cover_sums_forward [3];
  int cover_info_forward [7];
  int cover_late_saturation;
  int cover_read_left_out;

  initial begin
    cover_turned          = 0;
    cover_cancelled       = 0;
    cover_replayed        = 0;
    cover_dropped         = 0;
    cover_store_merge     = 0;
    cover_late_saturation = 0;
    cover_read_left_out   = 0;
    for (int i = 0; i < 3; i++) begin
      cover_sums_forward[i] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      cover_info_forward[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cover_turned      += int'(u_accum.turning);
      cover_cancelled   += int'(u_accum.cancel_1) + int'(u_accum.cancel_2) + int'(u_accum.cancel_due);
      cover_replayed    += int'(u_accum.issue_replay);
      cover_dropped     += int'(u_accum.drop);
      cover_store_merge += int'(u_accum.op_2.valid && u_accum.op_2.kind == 3'd3 && u_accum.op_2.store);
      for (int i = 0; i < 3; i++) begin
        cover_sums_forward[i] += int'(u_accum.op_6.valid && !u_accum.op_6.store && u_accum.forward_6[i]);
      end
      if (u_accum.op_2.valid && u_accum.op_2.kind != 3'd1) begin
        if (u_accum.op_3.valid && u_accum.op_3.writer && u_accum.op_3.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[0]++;
        end else if (u_accum.op_4.valid && u_accum.op_4.writer && u_accum.op_4.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[1]++;
        end else if (u_accum.op_5.valid && u_accum.op_5.writer && u_accum.op_5.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[2]++;
        end else if (u_accum.op_6.valid && u_accum.op_6.writer && u_accum.op_6.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[3]++;
        end else if (u_accum.op_write.valid && u_accum.op_write.writer && u_accum.op_write.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[4]++;
        end else if (u_accum.op_history_1.valid && u_accum.op_history_1.writer &&
                     u_accum.op_history_1.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[5]++;
        end else if (u_accum.op_history_2.valid && u_accum.op_history_2.writer &&
                     u_accum.op_history_2.write_id == u_accum.op_2.read_id) begin
          cover_info_forward[6]++;
        end
      end
      cover_late_saturation += int'(u_accum.saturation_late_3 && u_accum.op_3.valid && u_accum.saturated_write);
      cover_read_left_out   += int'(u_accum.op_4.valid && !u_accum.op_4.store && !u_accum.word_read[0]);
    end
  end

  function automatic void report_cover();
    $display("cover: turned %0d cancelled %0d replayed %0d dropped %0d store merges %0d",
             cover_turned, cover_cancelled, cover_replayed, cover_dropped, cover_store_merge);
    $display("cover: sums forwarded from write %0d history 1 %0d history 2 %0d, reads left out %0d",
             cover_sums_forward[0], cover_sums_forward[1], cover_sums_forward[2], cover_read_left_out);
    $display("cover: word 11 forwarded from stages 3 4 5 6 write h1 h2: %0d %0d %0d %0d %0d %0d %0d, late saturation %0d",
             cover_info_forward[0], cover_info_forward[1], cover_info_forward[2], cover_info_forward[3],
             cover_info_forward[4], cover_info_forward[5], cover_info_forward[6], cover_late_saturation);
    if (cover_turned == 0 || cover_cancelled == 0 || cover_replayed == 0 || cover_dropped == 0 ||
        cover_store_merge == 0 || cover_read_left_out == 0 || cover_late_saturation == 0) begin
      fail("a hazard was never reached");
    end
    for (int i = 0; i < 3; i++) begin
      if (cover_sums_forward[i] == 0) begin
        fail($sformatf("sums never forwarded from source %0d", i));
      end
    end
    for (int i = 0; i < 7; i++) begin
      if (cover_info_forward[i] == 0) begin
        fail($sformatf("word 11 never forwarded from source %0d", i));
      end
    end
  endfunction

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n     = 1'b0;
    out_rst_n = 1'b0;
    cycles(4);
    @(negedge clk);
    rst_n     = 1'b1;
    out_rst_n = 1'b1;
    ref_clear();
    expected.delete();
    run_queue.delete();
    bench_merges.delete();
    bench_emits.delete();
    label_items.delete();
    union_closed.delete();
    closed_order.delete();
    beat_index = 0;
    cycles(2);
    if (merge_room != 7'd64 || merge_cmd_pending()) begin
      fail("merge queue not empty after reset");
    end
  endtask

  function automatic bit merge_cmd_pending();
    return resolve_merge_valid || u_resolve.merge_released != 7'd0;
  endfunction

  task automatic wait_idle();
    int guard;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while ((run_queue.size() > 0 || bench_merges.size() > 0 || bench_emits.size() > 0 ||
                label_items.size() > 0 || merge_cmd_pending() || !accum_idle || run_valid) &&
               guard < 100000);
    cycles(2);
    if (guard >= 100000) begin
      fail("accumulator never went idle");
    end
  endtask

  task automatic wait_port_empty();
    int guard;
    guard = 0;
    while ((expected.size() > 0 || closed_order.size() > 0 || rec_tvalid) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail($sformatf("%0d records never arrived", expected.size()));
    end
  endtask

  function automatic run_s random_run(int id, int slice);
    run_s run;
    int   width;
    run.id         = id;
    run.slice      = slice;
    run.y          = $urandom_range(127);
    width          = ($urandom_range(3) == 0) ? $urandom_range(255) : $urandom_range(20);
    run.x_first    = $urandom_range(255 - width);
    run.x_last     = run.x_first + width;
    run.shared     = $urandom_range(2 * (width + 1));
    run.label_ovf  = ($urandom_range(40) == 0);
    run.record_ovf = ($urandom_range(40) == 0);
    return run;
  endfunction

  task automatic send_run(run_s run);
    ref_run(run);
    run_queue.push_back(run);
  endtask

  // A direct emission waits for an empty output stage, as the resolver does.
  task automatic direct_emit(int id);
    int guard;
    wait_idle();
    guard = 0;
    while ((rec_tvalid || expected.size() > 0) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    expected.push_back(ref_record(id));
    records_expected++;
    ref_written[id] = 0;
    bench_emits.push_back(id);
    wait_idle();
  endtask

  task automatic direct_merge(int lost, int survivor);
    ref_merge(lost, survivor);
    bench_merges.push_back((lost << 8) | survivor);
  endtask

  task automatic take_id(output int id);
    int guard;
    guard = 0;
    @(negedge clk);
    while (!alloc_valid && guard < 10000) begin
      @(negedge clk);
      guard++;
    end
    id         = alloc_id;
    alloc_take = 1'b1;
    @(negedge clk);
    alloc_take = 1'b0;
  endtask

  // One slice end as the labeler performs it. The pairs of the slice go out
  // first, during its labeling, and the slice end waits until they and every
  // run end have been sent.
  task automatic slice_end(int lost[$], int survivors[$], int closed[$], bit last);
    int guard;
    foreach (lost[i]) begin
      send_pair(lost[i], survivors[i]);
    end
    guard = 0;
    while ((label_items.size() > 0 || run_queue.size() > 0 || run_valid) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    @(negedge clk);
    slice_done = 1'b1;
    slice_last = last;
    while (!resolve_start && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail("slice end never started");
    end
    if (queue_released != queue_lost.size()) begin
      fail("pairs still held after the slice end's release");
    end
    foreach (closed[i]) begin
      records_expected++;
      closed_order.push_back(closed[i]);
      union_closed.push_back(closed[i]);
    end
    if (last) begin
      volume_marks.push_back(records_expected);
    end
    while (union_closed.size() > 0) begin
      @(posedge clk);
    end
    @(negedge clk);
    resolve_done = 1'b1;
    slice_done   = 1'b0;
    slice_last   = 1'b0;
    @(negedge clk);
    resolve_done = 1'b0;
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Random run ends into a few records, back to back and with gaps, so that
  // every distance between two updates of one record occurs.
  task automatic case_random_runs();
    int slice;
    $display("case: random run ends");
    reset_all();
    direct = 1'b1;
    slice  = 3;
    for (int i = 0; i < 1500; i++) begin
      if (i % 60 == 59) begin
        slice += $urandom_range(2);
      end
      run_gap_max = (i < 700) ? 0 : 3;
      send_run(random_run($urandom_range(5), slice));
    end
    for (int i = 0; i < 40; i++) begin
      send_run(random_run(7, slice + i / 8));
    end
    wait_idle();
    run_gap_max = 0;
    for (int r = 0; r < 8; r++) begin
      if (r != 6) begin
        direct_emit(r);
      end
    end
    wait_port_empty();
  endtask

  // Merges with different first slices, chains into one survivor, and
  // merges of records that were never written.
  task automatic case_merges();
    int first [6] = '{5, 8, 3, 3, 9, 1};
    $display("case: merges and re-basing");
    reset_all();
    direct = 1'b1;
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < 6; i++) begin
        send_run(random_run(10 + r, first[r] + i / 3));
      end
    end
    for (int r = 20; r < 28; r++) begin
      send_run(random_run(r, $urandom_range(1, 30)));
      send_run(random_run(r, 31));
    end
    wait_idle();
    // chain into 10: later, earlier, equal, later, earlier
    for (int r = 11; r < 16; r++) begin
      direct_merge(r, 10);
    end
    // independent pairs, interleaved survivors, a never-written lost record
    // and a never-written survivor
    direct_merge(21, 20);
    direct_merge(23, 22);
    direct_merge(25, 20);
    direct_merge(24, 22);
    direct_merge(40, 26);
    direct_merge(27, 41);
    wait_idle();
    foreach (first[i]) begin
      send_run(random_run(11 + i, 40));
    end
    send_run(random_run(10, 40));
    wait_idle();
    direct_emit(10);
    direct_emit(20);
    direct_emit(22);
    direct_emit(26);
    direct_emit(41);
    direct_emit(11);
    wait_port_empty();
  endtask

  // Random merge forests over written and unwritten records, survivors being
  // the lowest identifier of each group, issued back to back.
  task automatic case_random_merges();
    $display("case: random merge forests");
    reset_all();
    direct = 1'b1;
    for (int round = 0; round < 30; round++) begin
      int group [24];
      int slice;
      slice = 25 * round + 1;
      for (int r = 0; r < 24; r++) begin
        if ($urandom_range(4) != 0) begin
          int count;
          int run_slice_at;
          count        = $urandom_range(1, 4);
          run_slice_at = slice + $urandom_range(12);
          for (int i = 0; i < count; i++) begin
            send_run(random_run(40 + r, run_slice_at));
            run_slice_at += $urandom_range(2);
          end
        end
        group[r] = $urandom_range(5);
      end
      wait_idle();
      for (int r = 0; r < 24; r++) begin
        int survivor;
        survivor = -1;
        for (int s = 0; s < r; s++) begin
          if (group[s] == group[r] && survivor < 0) begin
            survivor = s;
          end
        end
        if (survivor >= 0) begin
          direct_merge(40 + r, 40 + survivor);
        end
      end
      wait_idle();
      for (int r = 0; r < 24; r++) begin
        if (ref_written[40 + r] && $urandom_range(2) == 0) begin
          direct_emit(40 + r);
        end
      end
    end
    for (int r = 0; r < 24; r++) begin
      if (ref_written[40 + r]) begin
        direct_emit(40 + r);
      end
    end
    wait_port_empty();
  endtask

  // A merge into every identifier up to 253, once into a written survivor
  // and once into one never written, so that the written bit of each
  // survivor decides between an add and a copy.
  task automatic case_every_survivor();
    $display("case: merges into every identifier");
    for (int round = 0; round < 4; round++) begin
      int lost [127];
      int survivor [127];
      reset_all();
      direct = 1'b1;
      for (int k = 0; k < 127; k++) begin
        survivor[k] = (round < 2) ? k : k + 127;
        lost[k]     = (round < 2) ? k + 128 : k;
        send_run(random_run(lost[k], 6));
        if (round % 2 == 0) begin
          send_run(random_run(survivor[k], 2 + k % 7));
        end
      end
      wait_idle();
      for (int k = 0; k < 127; k++) begin
        direct_merge(lost[k], survivor[k]);
      end
      wait_idle();
      for (int k = 0; k < 127; k++) begin
        direct_emit(survivor[k]);
      end
      wait_port_empty();
    end
  endtask

  // A 12 x 12 channel 460 slices deep, whose sum of z squared saturates.
  task automatic case_saturation();
    logic [383:0] record;
    $display("case: saturation of a deep channel");
    reset_all();
    direct = 1'b1;
    for (int slice = 0; slice < 460; slice++) begin
      for (int y = 0; y < 12; y++) begin
        run_s run;
        run.id         = 70;
        run.slice      = slice + 100;
        run.y          = 20 + y;
        run.x_first    = 100;
        run.x_last     = 111;
        run.shared     = (y > 0 ? 12 : 0) + (slice > 0 ? 12 : 0);
        run.label_ovf  = 0;
        run.record_ovf = 0;
        send_run(run);
      end
    end
    wait_idle();
    // further updates four issues apart, so that the saturated bit reaches
    // the next update through the write stage
    for (int i = 0; i < 24; i++) begin
      send_run(random_run(70 + (i % 4 == 0 ? 0 : 3 + i % 4), 560));
    end
    // a small void that started earlier joins it, which re-bases the
    // saturated sums
    send_run(random_run(71, 98));
    wait_idle();
    record = ref_record(70);
    if (!ref_saturated[70] || record[32*7 +: 32] != 32'hFFFF_FFFF) begin
      fail("the model does not saturate the channel");
    end
    direct_emit(70);
    wait_port_empty();
    for (int slice = 0; slice < 460; slice++) begin
      for (int y = 0; y < 12; y++) begin
        run_s run;
        run.id         = 72;
        run.slice      = slice + 100;
        run.y          = 20 + y;
        run.x_first    = 100;
        run.x_last     = 111;
        run.shared     = 0;
        run.label_ovf  = 0;
        run.record_ovf = 0;
        send_run(run);
      end
    end
    wait_idle();
    direct_merge(71, 72);
    direct_emit(72);
    wait_port_empty();
    // Seven full slices saturate only the sum of x squared. Single voxels at
    // x = 0 add nothing to it, so their saturated bit comes only from the
    // update before, four issues earlier.
    for (int slice = 0; slice < 7; slice++) begin
      for (int y = 0; y < 128; y++) begin
        run_s run;
        run.id         = 80;
        run.slice      = slice;
        run.y          = y;
        run.x_first    = 0;
        run.x_last     = 255;
        run.shared     = 0;
        run.label_ovf  = 0;
        run.record_ovf = 0;
        send_run(run);
      end
    end
    wait_idle();
    for (int i = 0; i < 24; i++) begin
      run_s run;
      run            = random_run(80 + i % 4, 9);
      run.x_first    = 0;
      run.x_last     = 0;
      run.shared     = 0;
      send_run(run);
    end
    wait_idle();
    if (!ref_saturated[80] || ref_sum[80][5] != MAX_SUM || ref_sum[80][7] == MAX_SUM) begin
      fail("the model does not saturate the sum of x squared alone");
    end
    direct_emit(80);
    wait_port_empty();
  endtask

  // A run end into record A, then in each cycle of its read-modify-write
  // window a merge of A into B, a merge of B into A, an emission of A, or a
  // second run end into A. Requests of the same cycle go merge or emission
  // first, then the run end.
  task automatic case_window();
    $display("case: requests in the read-modify-write window");
    reset_all();
    direct = 1'b1;
    for (int variant = 0; variant < 4; variant++) begin
      for (int distance = 0; distance < 13; distance++) begin
        int   a;
        int   b;
        run_s run;
        a = 100 + 2 * distance;
        b = a + 1;
        send_run(random_run(b, 2));
        send_run(random_run(a, 5));
        wait_idle();
        run = random_run(a, 7);
        @(posedge clk);
        run_queue.push_back(run);
        if (distance == 0 && variant != 3) begin
          case (variant)
            0: direct_merge_now(a, b);
            1: direct_merge_now(b, a);
            default: emit_now(a);
          endcase
          ref_run(run);
        end else begin
          ref_run(run);
          cycles(distance);
          case (variant)
            0: direct_merge_now(a, b);
            1: direct_merge_now(b, a);
            2: emit_now(a);
            default: send_run(random_run(a, 8));
          endcase
        end
        wait_idle();
        wait_port_empty();
        if (ref_written[a]) begin
          direct_emit(a);
        end
        if (ref_written[b]) begin
          direct_emit(b);
        end
        wait_port_empty();
      end
    end
  endtask

  // Requests on one record in arrival order, where priority alone would
  // reorder them: a run end held back by a merge and then an emission, an
  // emission held back by a merge and then a later merge of that record, and
  // a merge held back by the limit on merges in progress and then a run end.
  task automatic case_order();
    run_s run;
    $display("case: order of requests on one record");
    reset_all();
    direct = 1'b1;
    for (int r = 140; r < 170; r++) begin
      send_run(random_run(r, 3 + r % 5));
    end
    wait_idle();

    // merge, run end, emission into 141
    @(posedge clk);
    direct_merge_now(140, 141);
    cycles(1);
    run = random_run(141, 9);
    send_run(run);
    cycles(1);
    emit_now(141);
    wait_idle();
    wait_port_empty();

    // merge into 143, emission of 143, merge of 143 into 144
    @(posedge clk);
    direct_merge_now(142, 143);
    cycles(1);
    emit_now(143);
    cycles(1);
    direct_merge_now(143, 144);
    wait_idle();
    wait_port_empty();

    // four merges in progress, a merge of 145 waiting, a run end into 145
    @(posedge clk);
    direct_merge_now(146, 147);
    direct_merge_now(148, 149);
    direct_merge_now(150, 151);
    direct_merge_now(152, 153);
    direct_merge_now(145, 155);
    cycles(6);
    send_run(random_run(145, 9));
    wait_idle();

    // the same with merges that turn, and the run end at each distance; the
    // model follows the order of arrival
    for (int distance = 0; distance < 10; distance++) begin
      int base;
      base = 10 + 10 * distance;
      for (int r = base; r < base + 10; r++) begin
        send_run(random_run(r, (r % 2 == 0) ? 6 : 3));
      end
      wait_idle();
      model_on_accept = 1'b1;
      @(posedge clk);
      for (int r = base; r < base + 8; r += 2) begin
        bench_merges.push_back(((r + 1) << 8) | r);
      end
      bench_merges.push_back(((base + 8) << 8) | (base + 9));
      cycles(distance);
      run_queue.push_back(random_run(base + 8, 12));
      wait_idle();
      model_on_accept = 1'b0;
    end

    // more merges into 156 than can be in progress, and its emission right
    // behind them
    @(posedge clk);
    for (int r = 157; r < 160; r++) begin
      direct_merge_now(r, 156);
    end
    for (int r = 146; r < 154; r += 2) begin
      direct_merge_now(r + 1, 156);
    end
    while (bench_merges.size() > 0) begin
      @(posedge clk);
    end
    emit_now(156);
    wait_idle();
    wait_port_empty();

    // four merges of other records in progress, a merge into 168 waiting in
    // the buffer, and the emission of 168
    @(posedge clk);
    for (int r = 160; r < 168; r += 2) begin
      direct_merge_now(r + 1, r);
    end
    direct_merge_now(169, 168);
    while (bench_merges.size() > 0) begin
      @(posedge clk);
    end
    emit_now(168);
    wait_idle();
    wait_port_empty();
    foreach (ref_written[r]) begin
      if (ref_written[r]) begin
        direct_emit(r);
      end
    end
    wait_port_empty();
  endtask

  // Batches of merges with final survivors mixed with run ends into any of
  // the records, lost ones included, the model following the transfers in
  // the order the accumulator takes them.
  task automatic case_mixed();
    $display("case: merges mixed with run ends");
    reset_all();
    direct          = 1'b1;
    model_on_accept = 1'b1;
    for (int batch = 0; batch < 60; batch++) begin
      int order [32];
      int lost_count;
      int slice;
      slice = 2 + 3 * batch;
      for (int i = 0; i < 32; i++) begin
        order[i] = 160 + i;
      end
      order.shuffle();
      lost_count = $urandom_range(1, 12);
      run_gap_max = $urandom_range(2);
      fork
        begin
          for (int i = 0; i < lost_count; i++) begin
            cycles($urandom_range(3));
            bench_merges.push_back((order[i] << 8) | order[lost_count + $urandom_range(2)]);
          end
        end
        begin
          for (int i = 0; i < 30; i++) begin
            run_queue.push_back(random_run(160 + $urandom_range(31), slice + i / 10));
          end
        end
      join
      wait_idle();
    end
    model_on_accept = 1'b0;
    run_gap_max     = 0;
    for (int r = 160; r < 192; r++) begin
      if (ref_written[r]) begin
        direct_emit(r);
      end
    end
    wait_port_empty();
  endtask

  task automatic direct_merge_now(int lost, int survivor);
    ref_merge(lost, survivor);
    bench_merges.push_back((lost << 8) | survivor);
  endtask

  task automatic emit_now(int id);
    expected.push_back(ref_record(id));
    records_expected++;
    ref_written[id] = 0;
    bench_emits.push_back(id);
  endtask

  // ===========================================================================
  // Merge queue cases
  // ===========================================================================

  task automatic wait_labeled();
    int guard;
    guard = 0;
    while ((label_items.size() > 0 || run_queue.size() > 0 || run_valid) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    cycles(2);
  endtask

  function automatic void expect_commands(int from, int pairs [$], string what);
    if (commands_log.size() != from + pairs.size()) begin
      fail($sformatf("%s: %0d merge commands, expected %0d", what, commands_log.size() - from, pairs.size()));
      return;
    end
    foreach (pairs[i]) begin
      if (commands_log[from + i] != pairs[i]) begin
        fail($sformatf("%s: merge command %0d is (%0d, %0d), expected (%0d, %0d)", what, i,
                       commands_log[from + i] >> 8, commands_log[from + i] & 255, pairs[i] >> 8, pairs[i] & 255));
      end
    end
  endfunction

  // (a, s) and (s, r) written in one cycle, in both orders, with (b, a) and
  // (c, s) held: the queue gains (s, r) and then (a, r), and the held pairs
  // become (b, r) and (c, r).
  task automatic case_flat_rewrite();
    int r = 10;
    int s = 20;
    int a = 30;
    int b = 40;
    int c = 50;
    int ids [5];
    ids = '{r, s, a, b, c};
    $display("case: pairs that rewrite held pairs");
    for (int order = 0; order < 2; order++) begin
      int from;
      reset_all();
      direct       = 1'b0;
      pair_percent = 100;
      foreach (ids[i]) begin
        send_run(random_run(ids[i], 3 + i));
      end
      wait_idle();
      from = commands_log.size();
      send_pair(b, a);
      send_pair(c, s);
      wait_labeled();
      if (merge_room != 7'd62) begin
        fail($sformatf("merge_room %0d with two pairs held", merge_room));
      end
      if (order == 0) begin
        send_pair(a, s, 1'b1);
        send_pair(s, r);
      end else begin
        send_pair(s, r, 1'b1);
        send_pair(a, s);
      end
      wait_labeled();
      if (merge_room != 7'd60) begin
        fail($sformatf("merge_room %0d after two pairs in one cycle", merge_room));
      end
      for (int i = 0; i < 4; i++) begin
        int want [4] = '{(b << 8) | r, (c << 8) | r, (s << 8) | r, (a << 8) | r};
        if (((int'(u_resolve.merge_entry_lost[i]) << 8) | int'(u_resolve.merge_entry_survivor[i])) != want[i]) begin
          fail($sformatf("entry %0d holds (%0d, %0d), expected (%0d, %0d)", i, u_resolve.merge_entry_lost[i],
                         u_resolve.merge_entry_survivor[i], want[i] >> 8, want[i] & 255));
        end
      end
      slice_end('{}, '{}, '{r}, 1'b0);
      wait_idle();
      expect_commands(from, '{(b << 8) | r, (c << 8) | r, (s << 8) | r, (a << 8) | r}, "flat rewrite");
      wait_port_empty();
    end
    pair_percent = 100;
  endtask

  // (a, s) held and (s, r) written in the cycle in which a drain point
  // releases the queue: (a, s) leaves as (a, r) and (s, r) waits, held, for
  // the slice end.
  task automatic case_release_rewrite();
    int r = 11;
    int s = 21;
    int a = 31;
    int from;
    int early;
    $display("case: pair written in a release cycle");
    reset_all();
    direct       = 1'b0;
    pair_percent = 100;
    send_run(random_run(r, 4));
    send_run(random_run(s, 2));
    send_run(random_run(a, 6));
    wait_idle();
    from  = commands_log.size();
    early = early_releases;
    send_pair(a, s);
    wait_labeled();
    @(posedge clk);
    send_pair(s, r);
    drain_force = 1'b1;
    @(posedge clk);
    drain_force = 1'b0;
    cycles(20);
    if (early_releases != early + 1) begin
      fail("the drain point did not come in the cycle of the pair");
    end
    expect_commands(from, '{(a << 8) | r}, "release cycle");
    if (merge_room != 7'd63) begin
      fail($sformatf("merge_room %0d with one pair held after the release", merge_room));
    end
    slice_end('{}, '{}, '{r}, 1'b0);
    wait_idle();
    expect_commands(from, '{(a << 8) | r, (s << 8) | r}, "release cycle");
    wait_port_empty();
  endtask

  // The 65th pair of a slice waits for room. A run end into a lost record is
  // issued after the 64 pairs, the pass holds the labeler, merge_drain rises
  // once the run end has left, and the resolver releases the 64 pairs when
  // the accumulator is idle. The 65th pair loses the survivor of released
  // pairs, so it stays as sent, held until the slice end.
  task automatic case_queue_overflow();
    int survivors [4] = '{1, 2, 3, 4};
    int from;
    int early;
    int sent;
    $display("case: the 65th pair of a slice");
    reset_all();
    direct       = 1'b0;
    pair_percent = 100;
    for (int i = 0; i < 4; i++) begin
      send_run(random_run(survivors[i], 5 + i));
    end
    for (int i = 0; i < 64; i++) begin
      send_run(random_run(100 + i, 2 + i % 7));
    end
    wait_idle();
    from  = commands_log.size();
    early = early_releases;
    for (int i = 0; i < 64; i++) begin
      send_pair(100 + i, survivors[i % 4]);
    end
    send_labeled_run(random_run(140, 9));
    send_pair(survivors[1], survivors[0]);
    sent = pairs_sent;
    wait_labeled();
    wait_idle();
    if (early_releases != early + 1) begin
      fail($sformatf("%0d early releases for the 65th pair", early_releases - early));
    end
    if (commands_log.size() != from + 64 || merge_room != 7'd63) begin
      fail($sformatf("%0d merge commands and merge_room %0d before the slice end", commands_log.size() - from,
                     merge_room));
    end
    slice_end('{}, '{}, '{survivors[0], survivors[2], survivors[3]}, 1'b0);
    wait_idle();
    if (commands_log.size() != from + 65 || commands_log[from + 64] != ((survivors[1] << 8) | survivors[0])) begin
      fail("the 65th pair did not wait for the slice end");
    end
    wait_port_empty();
  endtask

  // With every identifier taken, a held pair frees nothing and lets no wait
  // be signalled, while a released pair makes the labeler wait until the
  // accumulator takes it, and its lost identifier is offered then.
  task automatic case_pair_frees();
    int  taken;
    int  guard;
    bit  waited;
    $display("case: pairs while no identifier is free");
    reset_all();
    direct = 1'b0;
    @(negedge clk);
    taken = 0;
    while (taken < 255) begin
      alloc_take = alloc_valid;
      taken += int'(alloc_valid);
      @(negedge clk);
    end
    alloc_take = 1'b0;
    send_run(random_run(4, 3));
    send_run(random_run(5, 3));
    wait_idle();
    send_pair(5, 4);
    wait_labeled();
    cycles(20);
    if (alloc_valid || alloc_wait) begin
      fail("a held pair offered an identifier or signalled a wait");
    end
    @(posedge clk);
    drain_force = 1'b1;
    @(posedge clk);
    drain_force = 1'b0;
    waited = 1'b0;
    guard  = 0;
    while (!alloc_valid && guard < 100) begin
      @(posedge clk);
      waited |= alloc_wait;
      guard++;
    end
    if (!waited) begin
      fail("no wait signalled while a released pair was on its way");
    end
    if (!alloc_valid || alloc_id != 8'd5) begin
      fail("the lost identifier was not offered once its merge was taken");
    end
    slice_end('{}, '{}, '{4}, 1'b0);
    wait_port_empty();
  endtask

  // Identifiers run out with no closed record waiting, then with closed
  // records waiting behind a record port that is held not ready.
  task automatic case_exhaustion();
    int id;
    int taken [$];
    $display("case: identifiers running out");
    reset_all();
    direct = 1'b0;
    // one take in every cycle
    @(negedge clk);
    while (taken.size() < 255) begin
      alloc_take = alloc_valid;
      if (alloc_valid) begin
        if (alloc_id != 8'(taken.size())) begin
          fail($sformatf("identifier %0d offered as number %0d", alloc_id, taken.size()));
        end
        taken.push_back(alloc_id);
      end
      @(negedge clk);
    end
    alloc_take = 1'b0;
    cycles(3);
    if (alloc_valid || alloc_wait) begin
      fail("identifiers offered or waited for with none free and none closed");
    end
    for (int r = 0; r < 10; r++) begin
      send_run(random_run(r, 4));
    end
    wait_idle();
    ready_mode = READY_LOW;
    slice_end('{5}, '{4}, '{3, 7}, 1'b0);
    cycles(3);
    take_id(id);
    if (id != 3 && id != 5) begin
      fail($sformatf("expected identifier 3 or 5, got %0d", id));
    end
    take_id(id);
    if (id != 3 && id != 5) begin
      fail($sformatf("expected identifier 3 or 5, got %0d", id));
    end
    cycles(3);
    if (alloc_valid || !alloc_wait) begin
      fail("no wait signalled with a closed record queued and none free");
    end
    cycles(200);
    ready_mode = READY_ALWAYS;
    take_id(id);
    if (id != 7) begin
      fail($sformatf("expected identifier 7 after its emission, got %0d", id));
    end
    cycles(3);
    if (alloc_valid || alloc_wait) begin
      fail("identifiers offered or waited for after the queue drained");
    end
    wait_port_empty();
  endtask

  // Several slice ends close records while the port is held not ready for a
  // long time, across a volume end, then the port opens.
  task automatic case_port_held();
    int ids [$];
    int volume_start;
    int received;
    $display("case: record port held not ready");
    reset_all();
    direct = 1'b0;
    ready_mode   = READY_LOW;
    volume_start = volumes_done;
    for (int s = 0; s < 6; s++) begin
      int closed [$];
      int lost [$];
      int survivors [$];
      for (int i = 0; i < 8; i++) begin
        int id;
        take_id(id);
        ids.push_back(id);
        send_run(random_run(id, 10 + s));
        send_run(random_run(id, 11 + s));
      end
      wait_idle();
      lost.push_back(ids[1]);
      survivors.push_back(ids[0]);
      lost.push_back(ids[3]);
      survivors.push_back(ids[2]);
      closed.push_back(ids[0]);
      closed.push_back(ids[4]);
      closed.push_back(ids[2]);
      closed.push_back(ids[7]);
      closed.push_back(ids[5]);
      slice_end(lost, survivors, closed, s == 2 || s == 5);
      ids.delete();
    end
    received = records_received;
    cycles(5000);
    if (records_received != received || volumes_done != volume_start) begin
      fail("records or volume events while the port was held");
    end
    ready_mode = READY_RANDOM;
    wait_port_empty();
    cycles(20);
    if (volumes_done != volume_start + 2) begin
      fail($sformatf("%0d volume events, expected 2", volumes_done - volume_start));
    end
    // a volume that closed nothing reports at its end
    slice_end('{}, '{}, '{}, 1'b1);
    cycles(20);
    if (volumes_done != volume_start + 3) begin
      fail("no volume event for a volume that closed nothing");
    end
    ready_mode = READY_ALWAYS;
  endtask

  // A slice end at the budget of 64 merges and 64 closures, with survivors
  // that started before and after their lost records.
  task automatic case_slice_end_budget();
    int ids [$];
    int lost [$];
    int survivors [$];
    int closed [$];
    int start;
    int resolved;
    int settled;
    int releases_before;
    int early_before;
    $display("case: slice end with 64 merges and 64 closures");
    reset_all();
    releases_before = releases;
    early_before    = early_releases;
    direct     = 1'b0;
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 128; i++) begin
      int id;
      take_id(id);
      ids.push_back(id);
      send_run(random_run(id, 5 + $urandom_range(10)));
      send_run(random_run(id, 16));
    end
    wait_idle();
    for (int i = 0; i < 64; i++) begin
      lost.push_back(ids[64 + i]);
      survivors.push_back(ids[i % 8]);
    end
    for (int i = 0; i < 64; i++) begin
      closed.push_back(ids[i]);
    end
    foreach (lost[i]) begin
      send_pair(lost[i], survivors[i]);
    end
    while (label_items.size() > 0) begin
      @(posedge clk);
    end
    if (releases != releases_before) begin
      fail("64 pairs released before the slice end");
    end
    lost.delete();
    survivors.delete();
    @(posedge clk);
    start = $time / 8;
    fork
      slice_end(lost, survivors, closed, 1'b0);
      begin
        while (!resolve_done) begin
          @(posedge clk);
        end
        resolved = $time / 8;
        while (!accum_idle || u_resolve.merge_cmd_valid) begin
          @(posedge clk);
        end
        settled = $time / 8;
      end
    join
    $display("slice end: labeler held %0d cycles, merges done after %0d cycles", resolved - start, settled - start);
    if (resolved - start > 90 || settled - start > 160) begin
      fail("slice end beyond its budget");
    end
    if (early_releases != early_before || releases != releases_before + 1) begin
      fail("a full queue was released other than by its slice end");
    end
    wait_port_empty();

    // More merges than the queue holds; the new slice allocates at once and
    // writes into what it gets, which must never be a lost record whose
    // merge is still waiting.
    ids.delete();
    lost.delete();
    survivors.delete();
    closed.delete();
    for (int i = 0; i < 210; i++) begin
      int id;
      take_id(id);
      ids.push_back(id);
      send_run(random_run(id, 20 + $urandom_range(5)));
    end
    wait_idle();
    // highest lost identifiers first, so that the lowest, which the new
    // slice gets first, are merged last
    for (int i = 199; i >= 0; i--) begin
      lost.push_back(ids[10 + i]);
      survivors.push_back(ids[i % 10]);
    end
    slice_end(lost, survivors, '{}, 1'b0);
    ids.delete();
    for (int i = 0; i < 30; i++) begin
      int id;
      take_id(id);
      ids.push_back(id);
      send_run(random_run(id, 26));
    end
    wait_idle();
    for (int i = 0; i < 10; i++) begin
      closed.push_back(survivors[i]);
    end
    foreach (ids[i]) begin
      closed.push_back(ids[i]);
    end
    slice_end('{}, '{}, closed, 1'b0);
    wait_port_empty();
  endtask

  // Every record closed at one volume end while the port is held: the
  // queue fills with 256 records and the volume marker, and the next volume
  // end waits for room.
  task automatic case_queue_full();
    int closed [$];
    int volume_start;
    $display("case: closed queue full");
    reset_all();
    direct     = 1'b0;
    ready_mode = READY_LOW;
    @(negedge clk);
    while (closed.size() < 255) begin
      alloc_take = alloc_valid;
      if (alloc_valid) begin
        closed.push_back(alloc_id);
      end
      @(negedge clk);
    end
    alloc_take = 1'b0;
    closed.push_back(255);
    foreach (closed[i]) begin
      send_run(random_run(closed[i], 40));
    end
    wait_idle();
    volume_start = volumes_done;
    slice_end('{}, '{}, closed, 1'b1);
    slice_end('{}, '{}, '{}, 1'b1);
    cycles(300);
    if (u_resolve.phase != 0 || !u_resolve.volume_end_pending) begin
      fail("the second volume end did not wait for room in the queue");
    end
    ready_mode = READY_RANDOM;
    wait_port_empty();
    cycles(50);
    if (volumes_done != volume_start + 2) begin
      fail($sformatf("%0d volume events after a full queue, expected 2", volumes_done - volume_start));
    end
    ready_mode = READY_ALWAYS;
  endtask

  // A reset of the vclk logic alone at each beat of a record: the output
  // stage finishes that record and takes no other.
  task automatic case_reset_mid_record();
    $display("case: vclk reset in the middle of a record");
    for (int beat = 0; beat < 6; beat++) begin
      int ids [$];
      int closed [$];
      int received;
      int taken;
      reset_all();
      direct     = 1'b0;
      ready_mode = READY_RANDOM;
      for (int i = 0; i < 3; i++) begin
        int id;
        take_id(id);
        ids.push_back(id);
        closed.push_back(id);
        send_run(random_run(id, 20));
      end
      wait_idle();
      received = records_received;
      taken    = beats_taken;
      slice_end('{}, '{}, closed, 1'b0);
      @(negedge clk);
      while (!(beats_taken != taken && taken_beat == beat && taken_record == received)) begin
        taken = beats_taken;
        @(negedge clk);
      end
      rst_n = 1'b0;
      // the record in the output stage is finished, the others are lost
      while (expected.size() > (rec_tvalid ? 1 : 0)) begin
        void'(expected.pop_back());
        records_dropped++;
      end
      records_dropped += closed_order.size();
      closed_order.delete();
      cycles(200);
      @(negedge clk);
      ref_clear();
      rst_n = 1'b1;
      cycles(50);
      if (expected.size() != 0 || rec_tvalid || beat_index != 0) begin
        fail("output stage did not end at a record boundary");
      end
      // the engine works again after the reset
      begin
        int id;
        take_id(id);
        send_run(random_run(id, 30));
        wait_idle();
        slice_end('{}, '{}, '{id}, 1'b0);
        wait_port_empty();
      end
    end
    ready_mode = READY_ALWAYS;
  endtask

  // ===========================================================================
  // vclk reset alone in the cycle that loads the output stage
  // ===========================================================================

  // load is record_valid, and its endpoints in the output stage (the clock
  // gate enable, the load selects and the rec_tvalid logic) take a change of
  // it at different times. For the skew after each fall the clock gate
  // enable sees the fall while the rest of the stage still sees load at 1.
  // The accumulator is reset through u_accum_reset here, as in the design,
  // so record_valid must fall only at clock edges.
  localparam int LOAD_PHASES = 160;

  realtime load_skew     = 0.0;
  bit      load_settling = 1'b0;
  bit      load_watch    = 1'b0;
  realtime last_edge     = 0.0;
  int      load_moved    = 0;
  realtime load_moved_by = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(negedge u_accum.record_valid) begin
    if (load_skew > 0.0 && !load_settling && u_accum.record_valid === 1'b0) begin
      load_settling = 1'b1;
      force u_resolve.u_output.load                = 1'b1;
      force u_resolve.u_output.u_held_gate.enable  = 1'b0;
      #(load_skew);
      release u_resolve.u_output.load;
      release u_resolve.u_output.u_held_gate.enable;
      load_settling = 1'b0;
    end
  end

  always @(u_resolve.u_output.load) begin
    if (load_watch && load_skew == 0.0 && $realtime != last_edge) begin
      load_moved++;
      load_moved_by = $realtime - last_edge;
    end
  end

  always @(posedge clk) begin
    if (load_watch && out_rst_n) begin
      if ($isunknown({rec_tvalid, rec_tlast}) || (rec_tvalid === 1'b1 && $isunknown(rec_tdata))) begin
        fail($sformatf("record port unknown after a vclk reset with load skew %0d ps: rec_tvalid %b rec_tlast %b",
                       int'(load_skew * 1000.0), rec_tvalid, rec_tlast));
      end
    end
  end

  // The reset falls the phase's share of a period before the edge that
  // samples load. The stage sends the whole record or none of it.
  task automatic load_reset_trial(int phase, output bit loaded);
    int      id;
    int      received;
    int      taken;
    int      guard;
    realtime ahead;
    reset_all();
    direct     = 1'b0;
    ready_mode = READY_ALWAYS;
    take_id(id);
    send_run(random_run(id, 20));
    wait_idle();
    received   = records_received;
    taken      = beats_taken;
    load_watch = 1'b1;
    fork
      slice_end('{}, '{}, '{id}, 1'b0);
    join_none
    guard = 0;
    while (u_accum.record_valid !== 1'b1 && guard < 2000) begin
      @(u_accum.record_valid or posedge clk);
      guard++;
    end
    ahead = (real'(phase) + 0.5) * 8.0 / real'(LOAD_PHASES);
    #(8.0 - ahead);
    rst_n = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    wait fork;
    cycles(30);
    load_watch = 1'b0;
    loaded     = beats_taken != taken;
    if (!loaded) begin
      if (expected.size() != 1) begin
        fail($sformatf("%0d records expected after a dropped load", expected.size()));
      end
      while (expected.size() > 0) begin
        void'(expected.pop_front());
        records_dropped++;
      end
    end else if (records_received != received + 1 || beat_index != 0 || beats_taken != taken + 6) begin
      fail($sformatf("vclk reset %0.3f ns before the load edge: %0d beats and %0d records left", ahead,
                     beats_taken - taken, records_received - received));
    end
    if (rec_tvalid !== 1'b0 || expected.size() != 0) begin
      fail("output stage not empty after the vclk reset");
    end
    ref_clear();
  endtask

  task automatic case_reset_load();
    realtime skews [3] = '{0.0, 0.1, 0.2};
    $display("case: vclk reset alone in the cycle that loads the output stage");
    accum_clocked = 1'b1;
    foreach (skews[s]) begin
      int errors_before;
      int wrong;
      int loads;
      load_skew  = skews[s];
      load_moved = 0;
      wrong      = 0;
      loads      = 0;
      for (int phase = 0; phase < LOAD_PHASES; phase++) begin
        bit loaded;
        errors_before = errors;
        load_reset_trial(phase, loaded);
        loads += int'(loaded);
        wrong += int'(errors != errors_before);
      end
      if (load_moved != 0) begin
        fail($sformatf("load changed between clock edges %0d times, last %0.3f ns after an edge", load_moved,
                       load_moved_by));
      end
      $display("  load skew %0d ps: %0d of %0d phases wrong, %0d records sent whole, %0d dropped",
               int'(load_skew * 1000.0), wrong, LOAD_PHASES, loads, LOAD_PHASES - loads);
    end
    load_skew     = 0.0;
    accum_clocked = 1'b0;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // The resets start high and fall at 1 ns, so that every flop sees an
  // asserting edge whatever its start value.
  initial begin
    rst_n        = 1'b1;
    out_rst_n    = 1'b1;
    direct       = 1'b1;
    slice_done   = 1'b0;
    slice_last   = 1'b0;
    resolve_done = 1'b0;
    alloc_take   = 1'b0;
    ref_clear();
    #1;
    rst_n     = 1'b0;
    out_rst_n = 1'b0;

    case_random_runs();
    case_merges();
    case_random_merges();
    case_window();
    case_order();
    case_mixed();
    case_saturation();
    case_exhaustion();
    case_port_held();
    case_slice_end_budget();
    case_queue_full();
    case_reset_mid_record();
    case_reset_load();
    case_flat_rewrite();
    case_release_rewrite();
    case_queue_overflow();
    case_pair_frees();
    case_every_survivor();

    cycles(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected records never arrived", expected.size()));
    end
    report_cover();
    $display("merge queue: %0d pairs, %0d releases of which %0d early, %0d commands", pairs_sent, releases,
             early_releases, commands_taken);
    if (early_releases == 0) begin
      fail("the queue never filled during a slice");
    end
    $display("records checked %0d", records_checked);
    if (errors == 0) begin
      $display("PASS record_path_tb");
    end else begin
      $display("FAIL record_path_tb: %0d errors", errors);
      $error("record path bench failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL record_path_tb: time-out");
    $error("record path bench timed out");
    $finish;
  end

endmodule
