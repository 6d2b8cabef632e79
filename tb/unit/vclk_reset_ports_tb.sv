// ---------------------------------------------------------------------------
// vclk_reset_ports_tb.sv : voxel, mask and record ports in a vclk reset
// ---------------------------------------------------------------------------

module vclk_reset_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_THRESH = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;

  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime VCLK_PERIOD = 8.0;
  localparam realtime RST_LENGTH  = 100.0;
  localparam int      PHASES      = 40;
  localparam int      LINE_BEATS  = 2;
  localparam int      LINES       = 8;
  localparam int      SLICES      = 40;

  // Record trials: a volume of boxes, six closing at every fourth slice
  localparam int      LOAD_PHASES   = 80;
  localparam int      BOX_LINES     = 10;
  localparam int      BOX_GROUPS    = 4;
  localparam int      BOX_SLICES    = 4 * BOX_GROUPS + 1;
  localparam int      BOX_RECORDS   = 6 * BOX_GROUPS;
  localparam int      TARGETS       = 12;
  localparam realtime LOAD_SKEW     = 0.2;

  // Clear trials: the accumulator's clear and the load tree as laid out
  localparam int         CLEAR_TARGETS [3] = '{0, 9, 20};
  localparam int         CLEAR_PHASES      = 6;
  localparam realtime    CLEAR_DELAY       = 6.8;
  localparam realtime    LOAD_TREE         = 5.9;
  localparam logic [2:0] KIND_EMIT         = 3'd1;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic pclk   = 1'b0;
  logic vclk   = 1'b0;
  logic prst_n = 1'b1;
  logic vrst_n = 1'b1;

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  initial begin
    #(0.37);
    forever begin
      #(VCLK_PERIOD / 2.0);
      vclk = ~vclk;
    end
  end

  logic         vin_valid = 1'b0;
  logic [127:0] vin_data  = '0;
  logic         vin_sov   = 1'b0;
  logic         vin_eol   = 1'b0;
  logic         vin_eos   = 1'b0;
  logic         vin_eov   = 1'b0;
  logic         vin_ready;
  logic         mask_valid;
  logic [7:0]   mask_data;
  logic         mask_eol;
  logic         mask_eos;
  logic         rec_tvalid;
  logic [63:0]  rec_tdata;
  logic         rec_tlast;
  logic         rec_tready = 1'b1;
  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [11:0]  paddr   = '0;
  logic [31:0]  pwdata  = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  void_engine #(
    .LANES (LANES)
  ) dut (
    .vclk        (vclk),
    .vrst_n      (vrst_n),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .vin_valid   (vin_valid),
    .vin_data    (vin_data),
    .vin_sov     (vin_sov),
    .vin_eol     (vin_eol),
    .vin_eos     (vin_eos),
    .vin_eov     (vin_eov),
    .vin_ready   (vin_ready),
    .mask_valid  (mask_valid),
    .mask_data   (mask_data),
    .mask_eol    (mask_eol),
    .mask_eos    (mask_eos),
    .rec_tvalid  (rec_tvalid),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int errors;
  int checks;
  int trial_errors;
  int trial_phase;
  int wrong;
  int port_errors;

  // Errors seen at the record port are shown even after the first trials.
  function automatic void fail(input string message, input bit at_port = 1'b0);
    errors++;
    trial_errors++;
    port_errors += int'(at_port);
    if ((trial_errors <= 4 && wrong < 6) || (at_port && port_errors <= 6)) begin
      $display("ERROR %0.3f ns, phase %0d: %s", $realtime, trial_phase, message);
    end
  endfunction

  // ===========================================================================
  // Port watch
  // ===========================================================================

  // From the first vclk edge after vrst_n falls, and for as long as it is
  // low, no beat is accepted and no mask beat is sent. The ports are read
  // after each edge has settled.
  realtime reset_fall;
  bit      reset_watch = 1'b0;
  int      mask_beats;

  always @(negedge vrst_n) begin
    reset_fall = $realtime;
  end

  always @(posedge vclk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(1.0);
    if (reset_watch && vrst_n === 1'b0 && edge_time > reset_fall) begin
      checks++;
      if (vin_ready !== 1'b0 || mask_valid !== 1'b0) begin
        fail($sformatf("vin_ready %b, mask_valid %b after the vclk edge %0.3f ns after vrst_n fell", vin_ready,
                       mask_valid, edge_time - reset_fall));
      end
    end
  end

  always @(posedge vclk) begin
    if (mask_valid === 1'b1) begin
      mask_beats++;
    end
  end

  // ===========================================================================
  // Bus tasks
  // ===========================================================================

  task automatic apb_access(input  logic        write_access,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    #(0.2);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write_access;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #(0.2);
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
    end
    read_data = prdata;
    @(posedge pclk);
    #(0.2);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_committed();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 40);
    repeat (4) @(posedge pclk);
  endtask

  // ===========================================================================
  // Voxel source
  // ===========================================================================

  // Beats leave in raster order while the stream runs. The port trials send
  // void everywhere but on a diagonal band, so that the mask has both values.
  // The record trials send boxes of void, which the opening keeps whole.
  bit stream_on;

  localparam int BOX_X_FIRST [3] = '{1, 5, 10};
  localparam int BOX_X_LAST  [3] = '{3, 8, 13};
  localparam int BOX_Y_FIRST [2] = '{1, 5};
  localparam int BOX_Y_LAST  [2] = '{3, 8};

  function automatic bit in_box(input int x, input int y, input int slice);
    bit found;
    found = 1'b0;
    if (slice % 4 != 0 && slice / 4 < BOX_GROUPS) begin
      for (int column = 0; column < 3; column++) begin
        for (int row = 0; row < 2; row++) begin
          found |= x >= BOX_X_FIRST[column] && x <= BOX_X_LAST[column] &&
                    y >= BOX_Y_FIRST[row] && y <= BOX_Y_LAST[row];
        end
      end
    end
    return found;
  endfunction

  task automatic stream(input bit boxes);
    int beat;
    int lines;
    int total;
    lines = boxes ? BOX_LINES : LINES;
    total = LINE_BEATS * lines * (boxes ? BOX_SLICES : SLICES);
    beat  = 0;
    while (stream_on && beat < total) begin
      int x0;
      int line;
      int slice;
      bit void_voxel;
      x0    = (beat % LINE_BEATS) * 8;
      line  = (beat / LINE_BEATS) % lines;
      slice = beat / (LINE_BEATS * lines);
      for (int i = 0; i < 8; i++) begin
        void_voxel           = boxes ? in_box(x0 + i, line, slice) : (x0 + i + line + slice) % 7 != 0;
        vin_data[16*i +: 16] = void_voxel ? 16'h0200 : 16'h0010;
      end
      vin_valid = 1'b1;
      vin_sov   = beat == 0;
      vin_eol   = beat % LINE_BEATS == LINE_BEATS - 1;
      vin_eos   = beat % (LINE_BEATS * lines) == LINE_BEATS * lines - 1;
      vin_eov   = beat == total - 1;
      @(posedge vclk);
      if (vin_ready === 1'b1) begin
        beat++;
      end
      #(0.2);
    end
    vin_valid = 1'b0;
  endtask

  // ===========================================================================
  // Trial
  // ===========================================================================

  task automatic trial(input int phase);
    realtime after;
    int      guard;

    trial_errors = 0;
    trial_phase  = phase;

    prst_n = 1'b0;
    vrst_n = 1'b0;
    #(RST_LENGTH);
    prst_n = 1'b1;
    vrst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(ADDRESS_THRESH, {16'hFFFF, 16'h0100});
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_committed();

    // vrst_n alone in mid-traffic, once mask beats are flowing
    mask_beats = 0;
    stream_on  = 1'b1;
    fork
      stream(1'b0);
    join_none
    guard = 0;
    while (mask_beats < 20 && guard < 5000) begin
      @(posedge vclk);
      guard++;
    end
    checks++;
    if (mask_beats < 20) begin
      fail("no mask beats before the reset");
    end
    after = (real'(phase) + 0.5) * VCLK_PERIOD / real'(PHASES);
    #(after);
    pulse_vrst();
    repeat (4) @(posedge vclk);
  endtask

  // ===========================================================================
  // Expected records
  // ===========================================================================

  // One record for each box, in the order of the boxes, since records that
  // close at the same slice end may leave in any order.
  logic [383:0] box_record [BOX_RECORDS];
  bit           box_taken [BOX_RECORDS];

  function automatic logic [383:0] record_of_box(input int group, input int column, input int row);
    logic [31:0] word [12];
    int          pairs;
    for (int k = 0; k < 12; k++) begin
      word[k] = '0;
    end
    pairs = 0;
    for (int z = 0; z < 3; z++) begin
      for (int y = BOX_Y_FIRST[row]; y <= BOX_Y_LAST[row]; y++) begin
        for (int x = BOX_X_FIRST[column]; x <= BOX_X_LAST[column]; x++) begin
          word[0]  += 1;
          word[2]  += x;
          word[3]  += y;
          word[4]  += z;
          word[5]  += x * x;
          word[6]  += y * y;
          word[7]  += z * z;
          word[8]  += x * y;
          word[9]  += x * z;
          word[10] += y * z;
          pairs    += int'(x < BOX_X_LAST[column]) + int'(y < BOX_Y_LAST[row]) + int'(z < 2);
        end
      end
    end
    word[1]  = 6 * word[0] - 2 * pairs;
    word[11] = {8'd0, 12'd3, 12'(4 * group + 1)};
    return {word[11], word[10], word[9], word[8], word[7], word[6], word[5], word[4], word[3], word[2], word[1],
            word[0]};
  endfunction

  initial begin
    for (int group = 0; group < BOX_GROUPS; group++) begin
      for (int column = 0; column < 3; column++) begin
        for (int row = 0; row < 2; row++) begin
          box_record[6 * group + 2 * column + row] = record_of_box(group, column, row);
        end
      end
    end
  end

  // ===========================================================================
  // Record port watch
  // ===========================================================================

  // Every record leaves as six beats with rec_tlast on the sixth, is the
  // record of a box not sent before in the volume, and a record loaded after
  // vrst_n fell is the one the accumulator offered when it fell.
  bit           record_watch = 1'b0;
  bit           ready_random = 1'b0;
  bit           reset_pulsed = 1'b0;
  bit           late_record  = 1'b0;
  logic [383:0] offered;
  logic [383:0] assembling;
  int           beat_index;
  int           records_received;
  int           late_records;
  int           zero_records;
  int           foreign_records;

  always @(posedge vclk) begin
    #(0.2);
    rec_tready = ready_random ? ($urandom_range(3) != 0) : 1'b1;
  end

  realtime late_load;

  always @(posedge rec_tvalid) begin
    if (record_watch && reset_pulsed) begin
      late_records++;
      late_record = 1'b1;
      late_load   = $realtime;
    end
  end

  function automatic void check_record(input logic [383:0] record);
    int found;
    records_received++;
    found = -1;
    for (int i = 0; i < BOX_RECORDS; i++) begin
      if (box_record[i] == record && !box_taken[i]) begin
        found = i;
      end
    end
    if (record == '0) begin
      zero_records++;
      fail("record of all zeros sent", 1'b1);
    end else if (found < 0) begin
      foreign_records++;
      fail($sformatf("record that no box produced or sent twice: n %0d, faces %0d, word 11 %h", record[31:0],
                     record[63:32], record[383:352]), 1'b1);
    end else begin
      box_taken[found] = 1'b1;
    end
    if (late_record && record != offered) begin
      fail("record loaded after vrst_n fell is not the one offered when it fell", 1'b1);
    end
    late_record = 1'b0;
  endfunction

  always @(posedge vclk) begin
    if (record_watch) begin
      if ($isunknown({rec_tvalid, rec_tlast}) || (rec_tvalid === 1'b1 && $isunknown(rec_tdata))) begin
        fail($sformatf("record port unknown: rec_tvalid %b, rec_tlast %b", rec_tvalid, rec_tlast), 1'b1);
      end
      if (beat_index != 0 && rec_tvalid !== 1'b1) begin
        fail($sformatf("record cut after %0d beats", beat_index), 1'b1);
        beat_index = 0;
      end
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
        assembling[64*beat_index +: 64] = rec_tdata;
        if (rec_tlast !== (beat_index == 5)) begin
          fail($sformatf("rec_tlast %b on beat %0d", rec_tlast, beat_index), 1'b1);
        end
        if (beat_index == 5) begin
          check_record(assembling);
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

  // ===========================================================================
  // Output stage load
  // ===========================================================================

  // load of the output stage is the accumulator's record_valid. Its three
  // endpoints (the clock gate enable of the held record, the load selects
  // and the rec_tvalid logic) are modelled as taking each fall of load
  // load_skew apart: the gate enable at once and the rest afterwards. A fall
  // at a clock edge leaves the next edge untouched, while a fall inside
  // load_skew before an edge loads rec_tvalid and not the record.
  realtime load_skew = LOAD_SKEW;
  realtime last_edge = 0.0;
  int      offers;
  realtime offer_edge;
  int      load_moved;
  realtime load_moved_by;

  always @(posedge vclk) begin
    last_edge = $realtime;
  end

  always @(posedge dut.u_accum.record_valid) begin
    offers++;
    offer_edge = $realtime;
  end

  always @(dut.u_accum.record_valid) begin
    if (record_watch && $realtime != last_edge) begin
      load_moved++;
      load_moved_by = $realtime - last_edge;
      fail($sformatf("load changed %0.3f ns after a vclk edge", load_moved_by));
    end
  end

  always @(negedge dut.u_accum.record_valid) begin
    if (record_watch && dut.u_accum.record_valid === 1'b0) begin
      force dut.u_resolve.u_output.load               = 1'b1;
      force dut.u_resolve.u_output.u_held_gate.enable = 1'b0;
      #(load_skew);
      release dut.u_resolve.u_output.load;
      release dut.u_resolve.u_output.u_held_gate.enable;
    end
  end

  // ===========================================================================
  // Record trials
  // ===========================================================================

  task automatic volume_start();
    for (int i = 0; i < BOX_RECORDS; i++) begin
      box_taken[i] = 1'b0;
    end
    offers = 0;
  endtask

  task automatic drain_records();
    int guard;
    guard = 0;
    while ((rec_tvalid !== 1'b0 || beat_index != 0) && guard < 200) begin
      @(posedge vclk);
      guard++;
    end
    repeat (20) @(posedge vclk);
  endtask

  // The box volume once without a reset: every box leaves as its record.
  task automatic record_reference();
    int guard;
    int missing;
    trial_errors = 0;
    trial_phase  = -1;
    record_watch = 1'b1;
    ready_random = 1'b1;
    stream_volume();
    wait fork;
    guard = 0;
    while (records_received < BOX_RECORDS && guard < 20000) begin
      @(posedge vclk);
      guard++;
    end
    drain_records();
    missing = 0;
    foreach (box_taken[i]) begin
      missing += int'(!box_taken[i]);
    end
    checks++;
    if (missing != 0 || records_received != BOX_RECORDS) begin
      fail($sformatf("box volume without a reset: %0d records, %0d boxes without one", records_received, missing));
    end
    $display("box volume without a reset: %0d records of %0d boxes", records_received, BOX_RECORDS);
  endtask

  // The box volume starts streaming, with no reset pulsed yet.
  task automatic stream_volume();
    volume_start();
    reset_pulsed = 1'b0;
    late_record  = 1'b0;
    stream_on    = 1'b1;
    fork
      stream(1'b1);
    join_none
  endtask

  // vrst_n alone for the reset length while a volume streams
  task automatic pulse_vrst();
    reset_pulsed = 1'b1;
    reset_watch  = 1'b1;
    vrst_n       = 1'b0;
    #(RST_LENGTH);
    stream_on = 1'b0;
    wait fork;
    reset_watch = 1'b0;
    vrst_n      = 1'b1;
  endtask

  function automatic void check_late_loads(input int late_before);
    if (late_records > late_before + 1) begin
      fail($sformatf("%0d records loaded after vrst_n fell", late_records - late_before), 1'b1);
    end
  endfunction

  // vrst_n alone falls the phase's share of a vclk period after the edge at
  // which the accumulator offers a record, early or late in the volume.
  task automatic record_trial(input int phase, output bit loaded);
    int      target;
    int      late_before;
    realtime after;

    trial_errors = 0;
    trial_phase  = phase;
    target       = phase % TARGETS;
    late_before  = late_records;
    stream_volume();
    wait (offers > target);
    after = offer_edge + (real'(phase) + 0.5) * VCLK_PERIOD / real'(LOAD_PHASES) - $realtime;
    #(after);
    checks++;
    if (dut.u_accum.record_valid !== 1'b1) begin
      fail("no record offered when vrst_n falls");
    end
    offered      = dut.u_accum.record_data;
    pulse_vrst();
    drain_records();
    loaded = late_records != late_before;
    checks++;
    check_late_loads(late_before);
    if (rec_tvalid !== 1'b0 || beat_index != 0) begin
      fail("output stage not empty at a record boundary after the vclk reset");
    end
  endtask

  task automatic record_trials();
    int loads;
    int failed;
    loads  = 0;
    failed = 0;
    record_reference();
    for (int phase = 0; phase < LOAD_PHASES; phase++) begin
      bit loaded;
      record_trial(phase, loaded);
      loads  += int'(loaded);
      failed += int'(trial_errors != 0);
      wrong  += int'(trial_errors != 0);
    end
    record_watch = 1'b0;
    ready_random = 1'b0;
    $display("vclk reset at %0d phases of a record offer: %0d wrong, %0d records loaded after the fall, %0d not",
             LOAD_PHASES, failed, loads, LOAD_PHASES - loads);
    $display("load moved between vclk edges %0d times, %0d all-zero and %0d other foreign records", load_moved,
             zero_records, foreign_records);
  endtask

  // ===========================================================================
  // Late accumulator clear
  // ===========================================================================

  // Timing after routing does not follow a clear pin path within its cycle,
  // and on the layout of run reset_timing the accumulator's clear reached
  // record_valid 6.8 ns after its launching edge. The clear trials give the
  // accumulator's reset input that delay.
  logic    clear_late_n;
  realtime launch_edge;

  always @(dut.u_accum_reset.stages[1]) begin
    clear_late_n <= #(CLEAR_DELAY) dut.u_accum_reset.stages[1];
  end

  always @(negedge dut.u_accum_reset.stages[1]) begin
    launch_edge = $realtime;
  end

  // Emission reads in op_3 reach record_valid four edges later.
  bit      clear_watch = 1'b0;
  int      emits_seen;
  realtime emit_edge;

  always @(posedge vclk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(0.1);
    if (dut.u_accum.op_3.valid === 1'b1 && dut.u_accum.op_3.kind === KIND_EMIT) begin
      emits_seen++;
      emit_edge = edge_time;
    end
    if (clear_watch && dut.u_accum.record_valid === 1'b1) begin
      offered = dut.u_accum.record_data;
    end
  end

  // ===========================================================================
  // Clear trials
  // ===========================================================================

  // vrst_n alone falls in one of the three cycles before the edge E at which
  // the target record is offered. A fall in the second of them makes E the
  // second edge after the fall, which launches accum_rst_n, so record_valid
  // rises as the clear is launched.
  task automatic clear_trial(input int target, input int cycle, input int phase, output bit loaded,
                             output bit hit);
    int      late_before;
    realtime fall;

    trial_errors = 0;
    emits_seen   = 0;
    late_before  = late_records;
    stream_volume();
    wait (emits_seen > target);
    fall = emit_edge + real'(cycle + 1) * VCLK_PERIOD + (real'(phase) + 0.5) * VCLK_PERIOD / real'(CLEAR_PHASES);
    #(fall - $realtime);
    pulse_vrst();
    drain_records();
    hit    = launch_edge > fall && offer_edge == launch_edge;
    loaded = late_records != late_before;
    checks++;
    check_late_loads(late_before);
    if (loaded && late_load > fall + 5.0 * VCLK_PERIOD) begin
      fail($sformatf("record loaded %0.3f ns after vrst_n fell, after the fifth vclk edge", late_load - fall), 1'b1);
    end
    if (rec_tvalid !== 1'b0 || beat_index != 0) begin
      fail("output stage not empty at a record boundary after the vclk reset");
    end
  endtask

  task automatic clear_trials();
    int hits;
    int aimed;
    int loads;
    int failed;
    int count;
    int moved_before;
    int zero_before;
    int foreign_before;
    hits           = 0;
    aimed          = 0;
    loads          = 0;
    failed         = 0;
    count          = 0;
    moved_before   = load_moved;
    zero_before    = zero_records;
    foreign_before = foreign_records;
    record_watch = 1'b1;
    ready_random = 1'b1;
    clear_watch  = 1'b1;
    load_skew    = LOAD_TREE;
    force dut.u_accum.rst_n = clear_late_n;
    foreach (CLEAR_TARGETS[t]) begin
      for (int cycle = 0; cycle < 3; cycle++) begin
        for (int phase = 0; phase < CLEAR_PHASES; phase++) begin
          bit loaded;
          bit hit;
          trial_phase = count;
          clear_trial(CLEAR_TARGETS[t], cycle, phase, loaded, hit);
          hits   += int'(hit);
          aimed  += int'(cycle == 1);
          loads  += int'(loaded);
          failed += int'(trial_errors != 0);
          if (trial_errors != 0 && wrong < 6) begin
            $display("clear trial %0d wrong: record %0d, fall in cycle %0d of the 3 before its offer, phase %0d, hit %0d",
                     count, CLEAR_TARGETS[t], cycle + 1, phase, hit);
          end
          wrong += int'(trial_errors != 0);
          count++;
        end
      end
    end
    release dut.u_accum.rst_n;
    load_skew    = LOAD_SKEW;
    clear_watch  = 1'b0;
    record_watch = 1'b0;
    ready_random = 1'b0;
    $display("vclk reset with the accumulator's clear %0.1f ns late: %0d trials, %0d wrong, %0d records loaded after the fall",
             CLEAR_DELAY, count, failed, loads);
    $display("record offered at the edge that launches accum_rst_n in %0d trials, %0d aimed there", hits, aimed);
    $display("load moved between vclk edges %0d times, %0d all-zero and %0d other foreign records",
             load_moved - moved_before, zero_records - zero_before, foreign_records - foreign_before);
    checks++;
    if (hits == 0) begin
      fail("no clear trial offered a record at the edge that launches accum_rst_n");
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    errors = 0;
    checks = 0;
    wrong  = 0;
    prst_n = 1'b1;
    vrst_n = 1'b1;
    #(1.0);
    for (int phase = 0; phase < PHASES; phase++) begin
      trial(phase);
      wrong += int'(trial_errors != 0);
    end
    $display("vclk reset at %0d phases: %0d wrong", PHASES, wrong);

    // record trials after one reset of both domains
    prst_n = 1'b0;
    vrst_n = 1'b0;
    #(RST_LENGTH);
    prst_n = 1'b1;
    vrst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(ADDRESS_THRESH, {16'hFFFF, 16'h0100});
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_committed();
    record_trials();
    clear_trials();
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS vclk_reset_ports_tb");
    end else begin
      $display("FAIL vclk_reset_ports_tb: %0d errors", errors);
      $error("vclk reset port bench failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL vclk_reset_ports_tb: time-out");
    $error("vclk reset port bench timed out");
    $finish;
  end

endmodule
