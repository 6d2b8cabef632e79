// ---------------------------------------------------------------------------
// merge_queue_tb.sv : resolver merge queue with the accumulator
// ---------------------------------------------------------------------------

module merge_queue_tb;

  localparam int     QUEUE   = 64;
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

  typedef struct {
    int lost;
    int survivor;
    bit released;
    int released_at;
  } entry_s;

  typedef struct {
    int lost [2];
    int survivor [2];
    int count;
  } pass_s;

  typedef struct {
    int lost;
    int survivor;
    int cycle;
  } command_s;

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

  // Resolver to accumulator
  logic         merge_cmd_valid;
  logic         merge_cmd_ready;
  logic [7:0]   merge_cmd_lost;
  logic [7:0]   merge_cmd_surv;
  logic         emit_valid;
  logic         emit_ready;
  logic [7:0]   emit_id;
  logic         record_valid;
  logic [383:0] record_data;
  logic         accum_idle;

  // Union-find side of the resolver
  logic            slice_done;
  logic            slice_last;
  logic            resolve_start;
  logic            resolve_done;
  logic [1:0]      merge_valid;
  logic [1:0][7:0] merge_lost;
  logic [1:0][7:0] merge_survivor;
  logic [6:0]      merge_room;
  logic            merge_drain;
  logic            closed_valid;
  logic            closed_ready;
  logic [7:0]      closed_id;
  logic            alloc_valid;
  logic [7:0]      alloc_id;
  logic            alloc_wait;
  logic            alloc_take;
  logic            event_volume_done;

  // Record port
  logic         rec_tvalid;
  logic [63:0]  rec_tdata;
  logic         rec_tlast;
  logic         rec_tready;

  feature_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .merge_cmd_valid (merge_cmd_valid),
    .merge_cmd_ready (merge_cmd_ready),
    .merge_cmd_lost  (merge_cmd_lost),
    .merge_cmd_surv  (merge_cmd_surv),
    .emit_valid      (emit_valid),
    .emit_ready      (emit_ready),
    .emit_id         (emit_id),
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
    .merge_cmd_valid   (merge_cmd_valid),
    .merge_cmd_ready   (merge_cmd_ready),
    .merge_cmd_lost    (merge_cmd_lost),
    .merge_cmd_surv    (merge_cmd_surv),
    .emit_valid        (emit_valid),
    .emit_ready        (emit_ready),
    .emit_id           (emit_id),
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
  // Record sums of a flattened map
  // ===========================================================================

  // A merge is applied here when its union happens, so each record holds
  // what a flattened map gives, whatever path the queue takes.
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
  // Errors
  // ===========================================================================

  int errors = 0;
  int records_checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // ===========================================================================
  // Union-find stand-in: run ends
  // ===========================================================================

  run_s run_queue [$];

  always @(negedge clk) begin
    run_valid <= rst_n && run_queue.size() > 0;
    if (run_queue.size() > 0) begin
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

  always @(posedge clk) begin
    if (run_valid && run_ready) begin
      void'(run_queue.pop_front());
    end
  end

  // ===========================================================================
  // Union-find stand-in: unions, drain and slice end
  // ===========================================================================

  // A pass waits in pass_queue until the room allows it. Its pairs go to the
  // union registers at the end of the cycle in which it registers and onto
  // the channel in the next, as the union loop does. With the room for one,
  // only the pair with the lower lost identifier registers.
  pass_s pass_queue [$];
  int    union_count = 0;
  int    union_lost [2];
  int    union_survivor [2];
  bit    drain_due = 1'b0;
  bit    direct_pairs = 1'b0;
  bit    slice_end_request = 1'b0;
  bit    slice_end_last = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      union_count = 0;
      drain_due   = 1'b0;
      if (!direct_pairs) begin
        merge_valid <= '0;
        merge_drain <= 1'b0;
      end
    end else if (!direct_pairs) begin
      int sent;
      int room_left;
      int taken;
      bit swap;
      sent = union_count;
      swap = $urandom_range(1);
      merge_valid <= (sent == 2) ? 2'b11 : (sent == 1) ? 2'b01 : 2'b00;
      if (sent == 2 && swap) begin
        merge_lost[0]     <= 8'(union_lost[1]);
        merge_survivor[0] <= 8'(union_survivor[1]);
        merge_lost[1]     <= 8'(union_lost[0]);
        merge_survivor[1] <= 8'(union_survivor[0]);
      end else begin
        merge_lost[0]     <= 8'(union_lost[0]);
        merge_survivor[0] <= 8'(union_survivor[0]);
        merge_lost[1]     <= 8'(union_lost[1]);
        merge_survivor[1] <= 8'(union_survivor[1]);
      end
      merge_drain <= drain_due;
      union_count = 0;
      room_left   = int'(merge_room) - sent;
      taken       = 0;
      if (pass_queue.size() > 0) begin
        taken = pass_queue[0].count;
        if (taken > room_left) begin
          taken = (room_left > 0) ? room_left : 0;
        end
        for (int k = 0; k < taken; k++) begin
          union_lost[k]     = pass_queue[0].lost[k];
          union_survivor[k] = pass_queue[0].survivor[k];
        end
        union_count = taken;
        if (taken == pass_queue[0].count) begin
          void'(pass_queue.pop_front());
        end else if (taken == 1) begin
          pass_queue[0].lost[0]     = pass_queue[0].lost[1];
          pass_queue[0].survivor[0] = pass_queue[0].survivor[1];
          pass_queue[0].count       = 1;
        end
      end
      drain_due = pass_queue.size() > 0 && taken == 0 && sent == 0 && run_queue.size() == 0;

      // The last pair leaves a cycle before slice_done, and a run end may go
      // with it.
      if (slice_end_request && !slice_done && pass_queue.size() == 0 && union_count == 0 && sent == 0 &&
          (run_queue.size() == 0 || (run_queue.size() == 1 && run_ready))) begin
        slice_done <= 1'b1;
        slice_last <= slice_end_last;
      end
    end
  end

  // Closed identifiers
  int union_closed [$];

  always @(posedge clk) begin
    if (closed_valid && closed_ready) begin
      void'(union_closed.pop_front());
    end
  end

  always @(negedge clk) begin
    closed_valid <= rst_n && union_closed.size() > 0;
    if (union_closed.size() > 0) begin
      closed_id <= 8'(union_closed[0]);
    end
  end

  // ===========================================================================
  // Merge queue model
  // ===========================================================================

  entry_s   queue [$];
  command_s commands [$];
  int       cycle = 0;
  bit       cmd_valid_last = 1'b0;
  bit       cmd_taken_last = 1'b0;
  logic [7:0] cmd_lost_last;
  logic [7:0] cmd_surv_last;
  bit       slice_release_due = 1'b0;
  int       slice_done_cycle = 0;
  bit       slice_done_last = 1'b0;
  int       release_cycle = -100;
  int       releases = 0;
  int       early_releases = 0;
  int       write_cycles = 0;
  int       double_writes = 0;
  int       rewrites = 0;
  bit       emit_valid_last = 1'b0;
  bit       emit_taken_last = 1'b0;
  int       command_released_at = 0;
  bit       trace = 1'b0;
  bit       is_free [256];
  int       free_changed = 0;
  int       released_waiting = 0;
  int       wait_checks = 0;

  function automatic int released_count();
    int count;
    count = 0;
    foreach (queue[i]) begin
      count += int'(queue[i].released);
    end
    return count;
  endfunction

  function automatic int free_count();
    int count;
    count = 0;
    foreach (is_free[i]) begin
      count += int'(is_free[i]);
    end
    return count;
  endfunction

  function automatic int lowest_free();
    for (int i = 0; i < 255; i++) begin
      if (is_free[i]) begin
        return i;
      end
    end
    return 255;
  endfunction

  function automatic void free_all();
    for (int i = 0; i < 256; i++) begin
      is_free[i] = (i != 255);
    end
  endfunction

  // Everything is sampled as it stands in the cycle that the edge ends.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      queue.delete();
      cmd_valid_last    = 1'b0;
      cmd_taken_last    = 1'b0;
      slice_release_due = 1'b0;
      slice_done_last   = 1'b0;
      emit_valid_last   = 1'b0;
      emit_taken_last   = 1'b0;
      released_waiting  = 0;
      free_changed      = cycle;
      free_all();
    end else begin
      bit     new_command;
      bit     none_left;
      bit     release_now;
      bit     emit_new;
      int     held [$];
      entry_s first;
      entry_s second;
      int     count;

      // Free list: with nothing free for two cycles while a released pair
      // waits, the flop alloc_wait must show it.
      released_waiting = (free_count() == 0 && (released_count() > 0 || merge_cmd_valid)) ? released_waiting + 1 : 0;
      if (released_waiting > 1 && !alloc_valid) begin
        wait_checks++;
        if (!alloc_wait) begin
          fail("alloc_wait is 0 with no identifier free while a released pair waits");
        end
      end

      // Command register: a new pair is a move out of the queue
      new_command = merge_cmd_valid && (!cmd_valid_last || cmd_taken_last);
      if (cmd_valid_last && !cmd_taken_last) begin
        if (!merge_cmd_valid) begin
          fail("merge_cmd_valid fell before the command was taken");
        end else if (merge_cmd_lost != cmd_lost_last || merge_cmd_surv != cmd_surv_last) begin
          fail("merge command changed while waiting for merge_cmd_ready");
        end
      end
      if (new_command) begin
        if (queue.size() == 0) begin
          fail($sformatf("merge command (%0d, %0d) with no pair queued", merge_cmd_lost, merge_cmd_surv));
        end else begin
          if (!queue[0].released) begin
            fail($sformatf("held pair (%0d, %0d) reached the accumulator before a drain point",
                           merge_cmd_lost, merge_cmd_surv));
          end
          if (merge_cmd_lost != 8'(queue[0].lost) || merge_cmd_surv != 8'(queue[0].survivor)) begin
            fail($sformatf("merge command (%0d, %0d), the queue's head is (%0d, %0d)",
                           merge_cmd_lost, merge_cmd_surv, queue[0].lost, queue[0].survivor));
          end
          command_released_at = queue[0].released_at;
          void'(queue.pop_front());
        end
        commands.push_back('{int'(merge_cmd_lost), int'(merge_cmd_surv), cycle});
        if (trace) begin
          $display("%0t command (%0d, %0d)", $time, merge_cmd_lost, merge_cmd_surv);
        end
      end

      // Room as at the end of the previous cycle
      if (merge_room !== 7'(QUEUE - queue.size())) begin
        fail($sformatf("merge_room %0d, the queue holds %0d pairs", merge_room, queue.size()));
      end

      // Drain points
      none_left   = released_count() == 0 && !merge_cmd_valid;
      release_now = 1'b0;
      if (merge_drain && accum_idle && none_left) begin
        release_now = 1'b1;
        early_releases++;
      end
      if (slice_done && !slice_done_last) begin
        slice_release_due = 1'b1;
        slice_done_cycle  = cycle;
      end
      if (slice_release_due && cycle > slice_done_cycle && accum_idle && none_left) begin
        release_now       = 1'b1;
        slice_release_due = 1'b0;
        release_cycle     = cycle;
      end
      if (resolve_start && (slice_release_due || cycle > release_cycle + 2)) begin
        fail("resolve_start without the release of the slice end (one cycle after slice_done, then accum_idle)");
      end

      // Pairs written: held entries as at the start of the cycle take the
      // rewrite, pair 0 first, and pair 1 against the result.
      held.delete();
      foreach (queue[i]) begin
        if (!queue[i].released) begin
          held.push_back(i);
        end
      end
      if (merge_valid[1] && !merge_valid[0]) begin
        fail("merge_valid[1] without merge_valid[0]");
      end
      if (merge_valid[0]) begin
        first  = '{int'(merge_lost[0]), int'(merge_survivor[0]), 1'b0, 0};
        second = '{int'(merge_lost[1]), int'(merge_survivor[1]), 1'b0, 0};
        foreach (held[k]) begin
          if (queue[held[k]].survivor == first.lost) begin
            queue[held[k]].survivor = first.survivor;
            rewrites++;
          end
        end
        count = 1;
        if (merge_valid[1]) begin
          count = 2;
          if (second.survivor == first.lost) begin
            second.survivor = first.survivor;
          end
          foreach (held[k]) begin
            if (queue[held[k]].survivor == second.lost) begin
              queue[held[k]].survivor = second.survivor;
              rewrites++;
            end
          end
          if (first.survivor == second.lost) begin
            first.survivor = second.survivor;
          end
          double_writes++;
        end
        if (queue.size() + count > QUEUE) begin
          fail("the bench wrote more pairs than merge_room allowed");
        end
        if (count == 2 && second.lost < first.lost) begin
          queue.push_back(second);
          queue.push_back(first);
        end else begin
          queue.push_back(first);
          if (count == 2) begin
            queue.push_back(second);
          end
        end
        write_cycles++;
        if (trace) begin
          $display("%0t write %0d: (%0d, %0d) (%0d, %0d), queue %0d", $time, count, first.lost, first.survivor,
                   second.lost, second.survivor, queue.size());
        end
      end
      if (release_now) begin
        foreach (held[k]) begin
          queue[held[k]].released    = 1'b1;
          queue[held[k]].released_at = cycle;
        end
        releases++;
      end

      // Emission reads wait for every released pair. A read issued at the
      // edge of a release was decided before it, so that release is left out.
      emit_new = emit_valid && (!emit_valid_last || emit_taken_last);
      if (emit_new) begin
        foreach (queue[i]) begin
          if (queue[i].released && queue[i].released_at < cycle - 1) begin
            fail($sformatf("emission read of %0d issued while released pair (%0d, %0d) waits",
                           emit_id, queue[i].lost, queue[i].survivor));
            break;
          end
        end
        if (merge_cmd_valid && (!new_command || command_released_at < cycle - 1)) begin
          fail($sformatf("emission read of %0d issued while merge (%0d, %0d) waits", emit_id,
                         merge_cmd_lost, merge_cmd_surv));
        end
      end
      if (emit_valid && emit_ready) begin
        foreach (queue[i]) begin
          if (queue[i].released && (queue[i].lost == int'(emit_id) || queue[i].survivor == int'(emit_id))) begin
            fail($sformatf("record %0d read for emission before its released merge (%0d, %0d)",
                           emit_id, queue[i].lost, queue[i].survivor));
          end
        end
        if (merge_cmd_valid && (merge_cmd_lost == emit_id || merge_cmd_surv == emit_id)) begin
          fail($sformatf("record %0d read for emission before its merge command was taken", emit_id));
        end
      end

      // An offered identifier is free, and 255 never is. Once the free list
      // has stood for two cycles, the offer is its lowest identifier.
      if (alloc_valid && !is_free[alloc_id]) begin
        fail($sformatf("identifier %0d offered while in use", alloc_id));
      end
      if (alloc_valid && cycle - free_changed > 2 && alloc_id != 8'(lowest_free())) begin
        fail($sformatf("identifier %0d offered, the lowest free one is %0d", alloc_id, lowest_free()));
      end
      if (!alloc_valid && cycle - free_changed > 2 && free_count() > 0) begin
        fail("no identifier offered with one free");
      end
      if (alloc_valid && alloc_take) begin
        is_free[alloc_id] = 1'b0;
        free_changed      = cycle;
      end
      if (merge_cmd_valid && merge_cmd_ready && merge_cmd_lost != 8'd255) begin
        is_free[merge_cmd_lost] = 1'b1;
        free_changed            = cycle;
      end
      if (emit_valid && emit_ready && emit_id != 8'd255) begin
        is_free[emit_id] = 1'b1;
        free_changed     = cycle;
      end

      cmd_valid_last  = merge_cmd_valid;
      cmd_taken_last  = merge_cmd_valid && merge_cmd_ready;
      cmd_lost_last   = merge_cmd_lost;
      cmd_surv_last   = merge_cmd_surv;
      emit_valid_last = emit_valid;
      emit_taken_last = emit_valid && emit_ready;
      slice_done_last = slice_done;
    end
  end

  // ===========================================================================
  // Record port sink
  // ===========================================================================

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t  ready_mode = READY_ALWAYS;
  logic [383:0] expected [$];
  int           expected_ids [$];
  logic [383:0] assembling;
  int           beat_index = 0;
  int           records_received = 0;
  int           records_dropped = 0;
  bit           last_live = 1'b0;
  logic         last_valid;
  logic         last_ready;
  logic [63:0]  last_data;
  logic         last_last;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rec_tready <= 1'b1;
      READY_RANDOM: rec_tready <= ($urandom_range(99) < 30);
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
          int           id;
          want = expected.pop_front();
          id   = expected_ids.pop_front();
          records_checked++;
          if (want != assembling) begin
            fail($sformatf("record of void %0d differs from the model", id));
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

  // A volume event comes once every record of its volume has left.
  int volumes_done = 0;
  int records_expected = 0;
  int volume_marks [$];

  always @(posedge clk) begin
    if (rst_n && event_volume_done) begin
      volumes_done++;
      if (volume_marks.size() == 0) begin
        fail("volume event without a volume end");
      end else begin
        int mark;
        mark = volume_marks.pop_front();
        if (mark != records_received + records_dropped) begin
          fail($sformatf("volume event after %0d records, %0d expected", records_received + records_dropped, mark));
        end
      end
    end
  end

  // ===========================================================================
  // Union-find stand-in: voids, runs, unions and slice ends
  // ===========================================================================

  // Every run end in flight belongs to one slice, so the slice index moves
  // only at a slice end.
  bit live [256];
  int parent [256];
  int slice_index = 0;

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic run_s random_run(int id, int slice);
    run_s run;
    int   width;
    run.id         = id;
    run.slice      = slice;
    run.y          = $urandom_range(127);
    width          = ($urandom_range(3) == 0) ? $urandom_range(60) : $urandom_range(12);
    run.x_first    = $urandom_range(255 - width);
    run.x_last     = run.x_first + width;
    run.shared     = $urandom_range(2 * (width + 1));
    run.label_ovf  = 1'b0;
    run.record_ovf = (id == 255);
    return run;
  endfunction

  task automatic add_run(int id, bit label_ovf = 1'b0);
    run_s run;
    if (!live[id]) begin
      fail($sformatf("bench: run end into void %0d, which is not live", id));
    end
    run           = random_run(id, slice_index);
    run.label_ovf = label_ovf;
    ref_run(run);
    run_queue.push_back(run);
  endtask

  task automatic take_id(output int id);
    int guard;
    guard = 0;
    @(negedge clk);
    while (!alloc_valid && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("no identifier offered");
    end
    id         = alloc_id;
    alloc_take = 1'b1;
    @(negedge clk);
    alloc_take = 1'b0;
    live[id]   = 1'b1;
    parent[id] = id;
  endtask

  // A new void with a few run ends
  task automatic new_void(output int id, input int runs = 2);
    take_id(id);
    for (int i = 0; i < runs; i++) begin
      add_run(id);
    end
  endtask

  // A union of one pass: survivors are group minima, and two pairs of one
  // pass share no identifier.
  task automatic add_pass(int lost0, int survivor0, int lost1 = -1, int survivor1 = -1);
    pass_s pass;
    if (!live[lost0] || !live[survivor0] || survivor0 >= lost0) begin
      fail($sformatf("bench: pass (%0d, %0d) is not a union of live voids", lost0, survivor0));
    end
    ref_merge(lost0, survivor0);
    live[lost0]    = 1'b0;
    parent[lost0]  = survivor0;
    pass.count       = 1;
    pass.lost[0]     = lost0;
    pass.survivor[0] = survivor0;
    if (lost1 >= 0) begin
      if (!live[lost1] || !live[survivor1] || survivor1 >= lost1) begin
        fail($sformatf("bench: pass (%0d, %0d) is not a union of live voids", lost1, survivor1));
      end
      ref_merge(lost1, survivor1);
      live[lost1]   = 1'b0;
      parent[lost1] = survivor1;
      pass.count  = 2;
      if (lost1 < lost0) begin
        pass.lost[1]     = lost0;
        pass.survivor[1] = survivor0;
        pass.lost[0]     = lost1;
        pass.survivor[0] = survivor1;
      end else begin
        pass.lost[1]     = lost1;
        pass.survivor[1] = survivor1;
      end
    end
    pass_queue.push_back(pass);
  endtask

  // A union of the voids that two identifiers stand for, whichever survived
  function automatic int find(int id);
    while (parent[id] != id) begin
      id = parent[id];
    end
    return id;
  endfunction

  task automatic add_union(int first, int second);
    first  = find(first);
    second = find(second);
    if (first != second) begin
      add_pass((first > second) ? first : second, (first > second) ? second : first);
    end
  endtask

  task automatic wait_passes();
    int guard;
    guard = 0;
    while ((pass_queue.size() > 0 || union_count > 0) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("passes never registered");
    end
    cycles(2);
  endtask

  // One slice end as the union-find performs it: the closed voids leave the
  // live set, and the next slice starts.
  task automatic slice_end(int closed[$], bit last);
    int guard;
    slice_end_last    = last;
    slice_end_request = 1'b1;
    guard             = 0;
    while (!resolve_start && guard < 50000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 50000) begin
      fail("no resolve_start");
    end
    slice_end_request = 1'b0;
    if (last) begin
      closed.delete();
      foreach (live[i]) begin
        if (live[i]) begin
          closed.push_back(i);
        end
      end
      closed.shuffle();
    end
    foreach (closed[i]) begin
      if (!live[closed[i]]) begin
        fail($sformatf("bench: closing void %0d, which is not live", closed[i]));
      end
      live[closed[i]] = 1'b0;
      expected.push_back(ref_record(closed[i]));
      expected_ids.push_back(closed[i]);
      records_expected++;
      ref_written[closed[i]] = 1'b0;
      union_closed.push_back(closed[i]);
    end
    if (last) begin
      volume_marks.push_back(records_expected);
    end
    guard = 0;
    while (union_closed.size() > 0 && guard < 50000) begin
      @(posedge clk);
      guard++;
    end
    @(negedge clk);
    resolve_done = 1'b1;
    slice_done   = 1'b0;
    slice_last   = 1'b0;
    @(negedge clk);
    resolve_done = 1'b0;
    slice_index  = last ? 0 : slice_index + 1;
  endtask

  task automatic wait_port_empty();
    int guard;
    guard = 0;
    while ((expected.size() > 0 || rec_tvalid || volume_marks.size() > 0) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000) begin
      fail($sformatf("%0d records and %0d volume events never arrived", expected.size(), volume_marks.size()));
    end
  endtask

  task automatic wait_queue_empty();
    int guard;
    guard = 0;
    while ((queue.size() > 0 || merge_cmd_valid || !accum_idle) && guard < 50000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 50000) begin
      fail("the merge queue never emptied");
    end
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
    expected_ids.delete();
    run_queue.delete();
    pass_queue.delete();
    union_closed.delete();
    commands.delete();
    foreach (live[i]) begin
      live[i] = 1'b0;
    end
    beat_index        = 0;
    slice_index       = 0;
    direct_pairs      = 1'b0;
    slice_end_request = 1'b0;
    cycles(2);
  endtask

  // Channel driven by a case itself, for pairs that the union-find never sends
  task automatic drive_pairs(int lost0, int survivor0, int lost1 = -1, int survivor1 = -1, bit drain = 1'b0);
    direct_pairs = 1'b1;
    @(negedge clk);
    merge_valid       = {lost1 >= 0, lost0 >= 0};
    merge_lost[0]     = 8'(lost0);
    merge_survivor[0] = 8'(survivor0);
    merge_lost[1]     = 8'(lost1);
    merge_survivor[1] = 8'(survivor1);
    merge_drain       = drain;
    @(negedge clk);
    merge_valid  = '0;
    merge_drain  = 1'b0;
    direct_pairs = 1'b0;
  endtask

  // Command log checks
  function automatic void expect_commands(string name, int first, int lost[$], int survivor[$]);
    if (commands.size() < first + lost.size()) begin
      fail($sformatf("%s: %0d merge commands, %0d expected", name, commands.size() - first, lost.size()));
      return;
    end
    foreach (lost[i]) begin
      if (commands[first + i].lost != lost[i] || commands[first + i].survivor != survivor[i]) begin
        fail($sformatf("%s: merge command %0d is (%0d, %0d), expected (%0d, %0d)", name, i,
                       commands[first + i].lost, commands[first + i].survivor, lost[i], survivor[i]));
      end
    end
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Cycle t loses a to s, cycle t+1 loses s to r. The queue holds (a, r) and
  // then (s, r), and r ends with the sums of all three from a's first slice.
  task automatic case_consecutive();
    int r;
    int s;
    int a;
    int start;
    $display("case: unions in consecutive cycles");
    reset_all();
    take_id(r);
    take_id(s);
    take_id(a);
    add_run(a);
    slice_end('{}, 1'b0);
    add_run(s);
    add_run(a);
    slice_end('{}, 1'b0);
    add_run(r);
    add_run(s);
    start = commands.size();
    add_pass(a, s);
    add_pass(s, r);
    wait_passes();
    if (merge_room != 7'(QUEUE - 2)) begin
      fail($sformatf("merge_room %0d after two pairs", merge_room));
    end
    cycles(20);
    if (commands.size() != start) begin
      fail("a pair left the queue before the slice end");
    end
    slice_end('{r}, 1'b0);
    wait_queue_empty();
    expect_commands("consecutive", start, '{a, s}, '{r, r});
    wait_port_empty();
  endtask

  // (a, s) and (s, r) written in one cycle, in either order on the channel,
  // with (b, a) and (c, s) held.
  task automatic case_same_cycle();
    $display("case: (a, s) and (s, r) written in one cycle");
    for (int order = 0; order < 2; order++) begin
      int r;
      int s;
      int a;
      int c;
      int b;
      int start;
      int room;
      reset_all();
      new_void(r);
      new_void(s);
      new_void(a);
      new_void(c);
      new_void(b);
      add_pass(b, a);
      add_pass(c, s);
      wait_passes();
      start = commands.size();
      ref_merge(a, s);
      ref_merge(s, r);
      live[a] = 1'b0;
      live[s] = 1'b0;
      room    = merge_room;
      if (order == 0) begin
        drive_pairs(a, s, s, r);
      end else begin
        drive_pairs(s, r, a, s);
      end
      if (merge_room != 7'(room - 2)) begin
        fail($sformatf("merge_room %0d after two pairs in one cycle, was %0d", merge_room, room));
      end
      slice_end('{r}, 1'b0);
      wait_queue_empty();
      expect_commands($sformatf("same cycle, order %0d", order), start, '{b, c, s, a}, '{r, r, r, r});
      wait_port_empty();
    end
  endtask

  // (a, s) and (b, s) in one pass, (b, s) on pair 0
  task automatic case_two_losses();
    int s;
    int a;
    int b;
    int start;
    int room;
    $display("case: two losses in one pass");
    reset_all();
    new_void(s);
    new_void(a);
    new_void(b);
    cycles(10);
    start = commands.size();
    ref_merge(a, s);
    ref_merge(b, s);
    live[a] = 1'b0;
    live[b] = 1'b0;
    room    = merge_room;
    drive_pairs(b, s, a, s);
    if (merge_room != 7'(room - 2)) begin
      fail($sformatf("merge_room %0d after a pass with two losses, was %0d", merge_room, room));
    end
    slice_end('{s}, 1'b0);
    wait_queue_empty();
    expect_commands("two losses", start, '{a, b}, '{s, s});
    wait_port_empty();
  endtask

  // 64 held pairs fill the queue. The 65th pass waits for room behind a run
  // end still in the run-end queue; the early drain point releases the 64,
  // and the 65th pair, which loses a survivor of released pairs, is held
  // until the slice end without rewriting them.
  task automatic case_full_queue();
    int ids [$];
    int start;
    int drain_seen;
    int early;
    $display("case: the 65th pair, a drain with a run end in flight, a chain across a drain point");
    reset_all();
    for (int i = 0; i < 70; i++) begin
      int id;
      new_void(id, 1);
      ids.push_back(id);
    end
    slice_end('{}, 1'b0);
    start = commands.size();
    early = early_releases;
    for (int i = 0; i < 60; i++) begin
      add_pass(ids[6 + i], ids[i % 6]);
    end
    for (int i = 0; i < 100; i++) begin
      add_run(ids[$urandom_range(5)]);
    end
    add_run(ids[69]);
    for (int i = 60; i < 64; i++) begin
      add_pass(ids[6 + i], ids[i % 6]);
    end
    add_pass(ids[5], ids[0]);
    drain_seen = 0;
    while (pass_queue.size() > 0 || union_count > 0) begin
      @(posedge clk);
      if (merge_drain && drain_seen == 0) begin
        drain_seen = cycle;
        if (run_queue.size() > 0 || run_valid) begin
          fail("bench: merge_drain with a run end still queued");
        end
      end
    end
    if (drain_seen == 0 || early_releases != early + 1) begin
      fail("no early drain point for the 65th pair");
    end
    cycles(300);
    if (commands.size() != start + 64) begin
      fail($sformatf("%0d merge commands before the slice end, 64 expected", commands.size() - start));
    end
    slice_end('{ids[0], ids[1], ids[2], ids[3], ids[4]}, 1'b0);
    wait_queue_empty();
    begin
      int lost [$];
      int survivor [$];
      for (int i = 0; i < 64; i++) begin
        lost.push_back(ids[6 + i]);
        survivor.push_back(ids[i % 6]);
      end
      lost.push_back(ids[5]);
      survivor.push_back(ids[0]);
      expect_commands("65th pair", start, lost, survivor);
    end
    wait_port_empty();
  endtask

  // A slice end with 64 pairs queued, then a new slice whose pairs fill the
  // queue behind them before they have been applied.
  task automatic case_full_slice_end();
    int ids [$];
    int start;
    int early;
    $display("case: slice end with a full queue");
    reset_all();
    for (int i = 0; i < 140; i++) begin
      int id;
      new_void(id, 1);
      ids.push_back(id);
    end
    slice_end('{}, 1'b0);
    for (int i = 0; i < 64; i++) begin
      add_pass(ids[4 + i], ids[i % 4]);
    end
    wait_passes();
    start = commands.size();
    if (merge_room != 7'd0) begin
      fail($sformatf("merge_room %0d with 64 pairs held", merge_room));
    end
    slice_end('{ids[1], ids[3]}, 1'b0);
    early = early_releases;
    for (int i = 0; i < 66; i++) begin
      add_pass(ids[74 + i], ids[68 + i % 6]);
    end
    wait_passes();
    if (early_releases != early + 1) begin
      fail("the new slice's pairs did not drain early behind the released ones");
    end
    slice_end('{ids[68], ids[69], ids[70]}, 1'b0);
    wait_queue_empty();
    if (commands.size() != start + 130) begin
      fail($sformatf("%0d merge commands, 130 expected", commands.size() - start));
    end
    slice_end('{}, 1'b1);
    wait_port_empty();
  endtask

  // (a, s) held; (s, r) written in the cycle in which a drain point releases
  // the queue. (a, s) leaves as (a, r), and (s, r) waits.
  task automatic case_release_cycle();
    int r;
    int s;
    int a;
    int start;
    int guard;
    $display("case: a pair that rewrites a queued pair in a release cycle");
    reset_all();
    new_void(r);
    new_void(s);
    new_void(a);
    add_pass(a, s);
    wait_passes();
    start = commands.size();
    guard = 0;
    @(negedge clk);
    while ((!accum_idle || run_queue.size() > 0) && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    ref_merge(s, r);
    live[s]           = 1'b0;
    direct_pairs      = 1'b1;
    merge_valid       = 2'b01;
    merge_lost[0]     = 8'(s);
    merge_survivor[0] = 8'(r);
    merge_drain       = 1'b1;
    @(negedge clk);
    merge_valid  = '0;
    merge_drain  = 1'b0;
    direct_pairs = 1'b0;
    cycles(40);
    expect_commands("release cycle", start, '{a}, '{r});
    if (commands.size() != start + 1) begin
      fail("the pair written in the release cycle was not held");
    end
    slice_end('{r}, 1'b0);
    wait_queue_empty();
    expect_commands("release cycle", start, '{a, s}, '{r, r});
    wait_port_empty();
  endtask

  // Every identifier taken. Held pairs leave alloc_wait low, and a new void
  // joins record 255; released pairs raise it until a lost identifier is
  // freed, and a new void then takes that identifier and starts its record.
  task automatic case_free_list();
    int ids [$];
    int start;
    int id;
    int guard;
    int checks;
    $display("case: free list empty with held and released pairs");
    reset_all();
    @(negedge clk);
    while (ids.size() < 255) begin
      alloc_take = alloc_valid;
      if (alloc_valid) begin
        ids.push_back(alloc_id);
        live[alloc_id]   = 1'b1;
        parent[alloc_id] = alloc_id;
      end
      @(negedge clk);
    end
    alloc_take = 1'b0;
    foreach (ids[i]) begin
      add_run(ids[i]);
    end
    for (int i = 0; i < 30; i++) begin
      add_pass(ids[10 + i], ids[i % 10]);
    end
    wait_passes();
    cycles(10);
    if (alloc_valid || alloc_wait) begin
      fail("alloc_valid or alloc_wait with only held pairs and nothing free");
    end

    // the overflow record, which keeps its pairs
    live[255]   = 1'b1;
    parent[255] = 255;
    add_run(255);
    add_run(255);
    add_pass(255, ids[3]);
    wait_passes();
    cycles(10);
    if (alloc_valid || alloc_wait) begin
      fail("alloc_valid or alloc_wait with only held pairs and nothing free");
    end

    // early drain point by the union-find
    start = commands.size();
    guard = 0;
    @(negedge clk);
    while ((!accum_idle || run_queue.size() > 0) && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    checks = wait_checks;
    direct_pairs = 1'b1;
    merge_drain  = 1'b1;
    @(negedge clk);
    merge_drain  = 1'b0;
    direct_pairs = 1'b0;
    take_id(id);
    if (wait_checks == checks) begin
      fail("alloc_wait was never checked while released pairs waited");
    end
    if (id < 10 || id >= 40) begin
      fail($sformatf("identifier %0d offered, a lost identifier was expected", id));
    end
    add_run(id);
    add_run(id);
    cycles(100);
    slice_end('{}, 1'b1);
    wait_port_empty();
  endtask

  // Every identifier taken, and record 255 closed behind a record that the
  // port holds in the output stage. The closed 255 counts for alloc_wait
  // until its emission read, which frees no identifier, and the next void
  // to join record 255 starts it anew.
  task automatic case_closed_overflow();
    int ids [$];
    int other;
    int guard;
    $display("case: closed record 255 with the free list empty");
    reset_all();
    @(negedge clk);
    while (ids.size() < 255) begin
      alloc_take = alloc_valid;
      if (alloc_valid) begin
        ids.push_back(alloc_id);
        live[alloc_id]   = 1'b1;
        parent[alloc_id] = alloc_id;
      end
      @(negedge clk);
    end
    alloc_take = 1'b0;
    foreach (ids[i]) begin
      add_run(ids[i]);
    end
    live[255]   = 1'b1;
    parent[255] = 255;
    add_run(255);
    add_run(255);
    ready_mode = READY_LOW;
    slice_end('{ids[7]}, 1'b0);
    new_void(other, 1);
    if (other != ids[7]) begin
      fail($sformatf("identifier %0d offered after the emission read of %0d", other, ids[7]));
    end
    slice_end('{255}, 1'b0);
    cycles(20);
    if (alloc_valid || !alloc_wait) begin
      fail("alloc_wait is 0 while the closed record 255 waits and nothing is free");
    end
    ready_mode = READY_ALWAYS;
    guard = 0;
    while (!(emit_valid && emit_ready && emit_id == 8'd255) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    cycles(3);
    if (alloc_valid || alloc_wait) begin
      fail("alloc_valid or alloc_wait after the emission read of record 255 with nothing free");
    end
    live[255] = 1'b1;
    add_run(255);
    slice_end('{255}, 1'b0);
    slice_end('{}, 1'b1);
    wait_port_empty();
  endtask

  // Label overflow flags travel with the pairs, and a void that joined
  // record 255 merges out of it into a lower identifier.
  task automatic case_label_overflow();
    int ids [$];
    $display("case: label and record overflow");
    reset_all();
    for (int i = 0; i < 6; i++) begin
      int id;
      new_void(id, 1);
      ids.push_back(id);
    end
    add_run(ids[4], 1'b1);
    add_run(ids[5], 1'b1);
    live[255]   = 1'b1;
    parent[255] = 255;
    add_run(255);
    add_pass(ids[4], ids[1], ids[5], ids[0]);
    add_pass(255, ids[2]);
    slice_end('{}, 1'b0);
    add_run(ids[1]);
    slice_end('{ids[0], ids[1]}, 1'b0);
    wait_queue_empty();
    live[255]   = 1'b1;
    parent[255] = 255;
    add_run(255);
    add_pass(255, ids[3]);
    slice_end('{}, 1'b1);
    wait_port_empty();
  endtask

  // Pairs queued at a volume end: every pair is released, every void closes,
  // and the next volume starts with an empty queue.
  task automatic case_volume_end();
    int ids [$];
    $display("case: volume end with pairs queued");
    reset_all();
    ready_mode = READY_RANDOM;
    for (int volume = 0; volume < 3; volume++) begin
      ids.delete();
      for (int i = 0; i < 20; i++) begin
        int id;
        new_void(id, 1);
        ids.push_back(id);
      end
      slice_end('{}, 1'b0);
      for (int i = 0; i < 20; i++) begin
        add_run(ids[i]);
      end
      for (int i = 0; i < 14; i++) begin
        add_union(ids[19 - i], ids[(19 - i) % 5]);
      end
      wait_passes();
      if (queue.size() != 14) begin
        fail($sformatf("%0d pairs queued at the volume end, 14 expected", queue.size()));
      end
      slice_end('{}, 1'b1);
    end
    wait_port_empty();
    wait_queue_empty();
    if (merge_room != 7'(QUEUE)) begin
      fail($sformatf("merge_room %0d after the volume end", merge_room));
    end
    ready_mode = READY_ALWAYS;
  endtask

  // vclk reset while released pairs are applied and a record waits in the
  // output stage: that record is finished, nothing else leaves, and the next
  // volume is exact.
  task automatic case_reset_in_drain();
    int ids [$];
    int id;
    $display("case: reset during a drain");
    reset_all();
    ready_mode = READY_LOW;
    for (int i = 0; i < 50; i++) begin
      new_void(id, 1);
      ids.push_back(id);
    end
    slice_end('{ids[0], ids[1]}, 1'b0);
    for (int i = 0; i < 44; i++) begin
      add_pass(ids[6 + i], ids[2 + i % 4]);
    end
    wait_passes();
    cycles(5);
    direct_pairs = 1'b1;
    @(negedge clk);
    while (!accum_idle) begin
      @(negedge clk);
    end
    merge_drain = 1'b1;
    @(negedge clk);
    merge_drain  = 1'b0;
    direct_pairs = 1'b0;
    cycles(20);
    if (!merge_cmd_valid && queue.size() == 0) begin
      fail("the drain was over before the reset");
    end
    ready_mode = READY_RANDOM;
    while (!rec_tvalid) begin
      @(negedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    while (expected.size() > 1) begin
      void'(expected.pop_back());
      void'(expected_ids.pop_back());
      records_dropped++;
    end
    run_queue.delete();
    pass_queue.delete();
    union_closed.delete();
    cycles(100);
    @(negedge clk);
    ref_clear();
    foreach (live[i]) begin
      live[i] = 1'b0;
    end
    slice_done   = 1'b0;
    slice_last   = 1'b0;
    slice_index  = 0;
    rst_n        = 1'b1;
    cycles(3);
    if (merge_room != 7'(QUEUE) || merge_cmd_valid || emit_valid) begin
      fail("queue, command register or emission not cleared by the reset");
    end
    wait_port_empty();
    if (beat_index != 0) begin
      fail("the output stage did not end at a record boundary");
    end
    ready_mode = READY_ALWAYS;
    ids.delete();
    for (int i = 0; i < 10; i++) begin
      new_void(id, 2);
      ids.push_back(id);
      if (id != i) begin
        fail($sformatf("identifier %0d offered after the reset, %0d expected", id, i));
      end
    end
    for (int i = 0; i < 6; i++) begin
      add_pass(ids[4 + i], ids[i % 4]);
    end
    slice_end('{}, 1'b1);
    wait_port_empty();
  endtask

  // Random unions, run ends, closures and volume ends, with the record port
  // slow now and then; some slices overfill the queue.
  task automatic case_random();
    int live_list [$];
    $display("case: random slices");
    reset_all();
    for (int slice = 0; slice < 60; slice++) begin
      int new_count;
      int union_count_target;
      int closed [$];
      ready_mode = ($urandom_range(3) == 0) ? READY_RANDOM : READY_ALWAYS;
      live_list.delete();
      foreach (live[i]) begin
        if (live[i] && i != 255) begin
          live_list.push_back(i);
        end
      end
      new_count = (live_list.size() > 150) ? 0 : $urandom_range(4, 40);
      for (int i = 0; i < new_count; i++) begin
        int id;
        new_void(id, $urandom_range(1, 2));
        live_list.push_back(id);
      end
      union_count_target = ($urandom_range(4) == 0) ? $urandom_range(60, 90) : $urandom_range(0, 20);
      for (int u = 0; u < union_count_target && live_list.size() > 4; u++) begin
        int p;
        int q;
        int lost0;
        int survivor0;
        live_list.shuffle();
        p         = live_list.pop_back();
        q         = live_list.pop_back();
        lost0     = (p > q) ? p : q;
        survivor0 = (p > q) ? q : p;
        if ($urandom_range(2) == 0 && live_list.size() > 2) begin
          int m;
          int n;
          m = live_list.pop_back();
          n = live_list.pop_back();
          add_pass(lost0, survivor0, (m > n) ? m : n, (m > n) ? n : m);
          live_list.push_back((m > n) ? n : m);
        end else begin
          add_pass(lost0, survivor0);
        end
        live_list.push_back(survivor0);
        for (int k = 0; k < $urandom_range(0, 2); k++) begin
          add_run(live_list[$urandom_range(live_list.size() - 1)]);
        end
        if ($urandom_range(3) == 0) begin
          cycles($urandom_range(1, 6));
        end
      end
      live_list.shuffle();
      for (int i = 0; i < $urandom_range(0, 12) && live_list.size() > 0; i++) begin
        closed.push_back(live_list.pop_back());
      end
      slice_end(closed, (slice % 12) == 11);
    end
    ready_mode = READY_ALWAYS;
    wait_port_empty();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    rst_n        = 1'b1;
    out_rst_n    = 1'b1;
    slice_done   = 1'b0;
    slice_last   = 1'b0;
    resolve_done = 1'b0;
    alloc_take   = 1'b0;
    merge_valid  = '0;
    merge_drain  = 1'b0;
    ref_clear();
    free_all();
    trace = $test$plusargs("trace");
    #1;
    rst_n     = 1'b0;
    out_rst_n = 1'b0;

    case_consecutive();
    case_same_cycle();
    case_two_losses();
    case_release_cycle();
    case_full_queue();
    case_full_slice_end();
    case_free_list();
    case_closed_overflow();
    case_label_overflow();
    case_volume_end();
    case_reset_in_drain();
    case_random();

    cycles(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected records never arrived", expected.size()));
    end
    $display("merge queue: %0d records checked, %0d releases (%0d early), %0d cycles with pairs written (%0d with two), %0d entries rewritten, %0d wait checks",
             records_checked, releases, early_releases, write_cycles, double_writes, rewrites, wait_checks);
    if (errors == 0) begin
      $display("PASS merge_queue_tb");
    end else begin
      $display("FAIL merge_queue_tb: %0d errors", errors);
      $error("merge queue bench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL merge_queue_tb: time-out");
    $error("merge queue bench timed out");
    $finish;
  end

endmodule
