// ---------------------------------------------------------------------------
// void_engine_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

module void_engine_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_THRESH     = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_VOLUMES    = 12'h018;

  localparam logic [31:0] THRESH_RESET    = 32'hFFFF_0000;
  localparam logic [31:0] THRESH_NOTHING  = 32'h0000_FFFF;

  localparam int EVENT_LABEL_OVERFLOW  = 0;
  localparam int EVENT_RECORD_OVERFLOW = 1;
  localparam int EVENT_FRAME_ERROR     = 2;
  localparam int EVENT_VOLUME_DONE     = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_HOLD   = 3;

  localparam real PCLK_PERIOD   = 20.0;
  localparam real VRST_MINIMUM  = 100.0;
  localparam real PRST_MINIMUM  = 100.0;
  localparam real BOTH_MINIMUM  = 100.0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real         vclk_period;
  logic        vclk;
  logic        pclk;
  logic        vrst_n;
  logic        prst_n;
  longint      vcycle;

  initial begin
    vclk_period = 8.0;
    if ($value$plusargs("period_ns=%f", vclk_period)) begin
      $display("vclk period %0.3f ns", vclk_period);
    end
    vclk = 0;
    forever begin
      #(vclk_period / 2.0);
      vclk = ~vclk;
    end
  end

  // pclk is offset so that no edge of it meets a vclk edge or a reset edge.
  initial begin
    pclk = 0;
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    vrst_n = 0;
    prst_n = 0;
    vcycle = 0;
  end

  always @(posedge vclk) begin
    vcycle = vcycle + 1;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         vin_valid;
  logic [127:0] vin_data;
  logic         vin_sov;
  logic         vin_eol;
  logic         vin_eos;
  logic         vin_eov;
  logic         vin_ready;
  logic         mask_valid;
  logic [7:0]   mask_data;
  logic         mask_eol;
  logic         mask_eos;
  logic         rec_tvalid;
  logic [63:0]  rec_tdata;
  logic         rec_tlast;
  logic         rec_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
  end

  assign scan_in = 16'h0000;

  void_engine dut (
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Bench components
  // ===========================================================================

  voxel_source u_source (
    .clk       (vclk),
    .vin_ready (vin_ready),
    .vin_valid (vin_valid),
    .vin_data  (vin_data),
    .vin_sov   (vin_sov),
    .vin_eol   (vin_eol),
    .vin_eos   (vin_eos),
    .vin_eov   (vin_eov)
  );

  mask_checker u_mask (
    .clk        (vclk),
    .vrst_n     (vrst_n),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .mask_eol   (mask_eol),
    .mask_eos   (mask_eos)
  );

  record_checker u_records (
    .clk        (vclk),
    .vrst_n     (vrst_n),
    .prst_n     (prst_n),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .rec_tlast  (rec_tlast),
    .rec_tready (rec_tready)
  );

  apb_master u_apb (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  port_checker u_ports (
    .vclk        (vclk),
    .pclk        (pclk),
    .vrst_n      (vrst_n),
    .prst_n      (prst_n),
    .vin_ready   (vin_ready),
    .mask_valid  (mask_valid),
    .mask_data   (mask_data),
    .mask_eol    (mask_eol),
    .mask_eos    (mask_eos),
    .rec_tvalid  (rec_tvalid),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int      errors;
  string   first_error;
  realtime first_error_time;
  bit      finishing;

  initial begin
    errors           = 0;
    first_error      = "";
    first_error_time = 0.0;
    finishing        = 0;
  end

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error      = message;
      first_error_time = $realtime;
    end
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_mask.errors + u_records.errors + u_apb.errors + u_ports.errors;
  endfunction

  // The earliest error of the bench and its components.
  function automatic string first_reason();
    string   reason;
    realtime earliest;
    reason   = "";
    earliest = 0.0;
    if (errors > 0) begin
      reason   = first_error;
      earliest = first_error_time;
    end
    if (u_ports.errors > 0 && (reason == "" || u_ports.first_error_time < earliest)) begin
      reason   = u_ports.first_error;
      earliest = u_ports.first_error_time;
    end
    if (u_mask.errors > 0 && (reason == "" || u_mask.first_error_time < earliest)) begin
      reason   = u_mask.first_error;
      earliest = u_mask.first_error_time;
    end
    if (u_records.errors > 0 && (reason == "" || u_records.first_error_time < earliest)) begin
      reason   = u_records.first_error;
      earliest = u_records.first_error_time;
    end
    if (u_apb.errors > 0 && (reason == "" || u_apb.first_error_time < earliest)) begin
      reason   = u_apb.first_error;
      earliest = u_apb.first_error_time;
    end
    return reason;
  endfunction

  // The verdict stays on one line, so a reason is cut at its first line break.
  task automatic finish_run();
    string reason;
    string line;
    finishing = 1;
    $display("FIGURE cycles %0d", vcycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      reason = first_reason();
      line   = reason;
      for (int i = 0; i < reason.len(); i++) begin
        if (reason.getc(i) == "\n" && line == reason) begin
          line = reason.substr(0, i - 1);
        end
      end
      $display("BENCH FAIL %0d errors, first: %s", total_errors(), line);
    end
    $finish;
  endtask

  // Watchdog for a hung run
  longint watchdog_us;

  initial begin
    watchdog_us = 4000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_run();
  end

  // A failing run ends soon after its first error, with time for a few more
  // messages.
  longint failing_since;

  initial begin
    failing_since = -1;
  end

  always @(posedge vclk) begin
    if (!finishing && total_errors() > 0 && failing_since < 0) begin
      failing_since = vcycle;
    end
    if (!finishing && failing_since >= 0 && (vcycle - failing_since > 3000 || total_errors() > 40)) begin
      finish_run();
    end
  end

  // ===========================================================================
  // Interrupt monitor
  // ===========================================================================

  localparam int HISTORY = 4096;

  bit irq_allowed;
  bit irq_history [HISTORY];

  initial begin
    irq_allowed = 1;
  end

  // irq_history[k] holds irq as sampled at pclk edge k, the value after edge k - 1.
  always @(posedge pclk) begin
    irq_history[int'(u_apb.edge_count % HISTORY)] = irq;
    if (irq && !irq_allowed) begin
      fail("interrupt with no event due");
    end
  end

  function automatic bit irq_at(longint edge_number);
    return irq_history[int'(edge_number % HISTORY)];
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  int          lanes;
  logic [31:0] thresh_written;
  int          volumes_expected;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error) begin
      fail($sformatf("apb_pslverr on a write to %h", address));
    end
    if (address[11:2] == ADDR_THRESH[11:2]) begin
      thresh_written = data;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error) begin
      fail($sformatf("apb_pslverr on a read of %h", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_vclk(input int count);
    repeat (count) @(posedge vclk);
  endtask

  // A transfer takes at most 8 pclk and 8 vclk cycles; allow two in a row.
  task automatic wait_config_idle(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) begin
        break;
      end
      polls = polls + 1;
      if (polls > 40) begin
        fail($sformatf("%s: STATUS.CFG_BUSY still 1 after %0d reads", what, polls));
        break;
      end
    end
  endtask

  task automatic configure(input logic [31:0] thresh, input logic [3:0] irq_enable);
    reg_write(ADDR_THRESH, thresh);
    reg_write(ADDR_IRQ_ENABLE, {28'h0, irq_enable});
    reg_write(ADDR_CTRL, 32'h1);
    wait_config_idle("configure");
  endtask

  // irq may follow EVENTS a cycle or two late.
  task automatic clear_events();
    reg_write(ADDR_EVENTS, 32'hF);
    wait_pclk(3);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_up();
    vrst_n = 0;
    prst_n = 0;
    #(100.0 + real'(random_below(40)) + 0.5);
    if (random_below(2) == 0) begin
      prst_n = 1;
      #(real'(random_below(30)) + 0.25);
      vrst_n = 1;
    end else begin
      vrst_n = 1;
      #(real'(random_below(30)) + 0.25);
      prst_n = 1;
    end
    volumes_expected = 0;
    thresh_written   = THRESH_RESET;
    wait_pclk(4);
  endtask

  // The reset starts offset ns after a pclk edge and lasts length ns.
  task automatic pulse_prst(input real offset, input real length);
    @(posedge pclk);
    #(offset);
    prst_n = 0;
    #(length);
    prst_n = 1;
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  string       cases [$];
  string       case_name;
  int          case_beats;
  int          case_mask_beats;
  int          case_records;
  logic [31:0] case_thresh;
  bit          case_loose;
  bit          case_label_overflow;
  longint      case_voxels;
  int          case_volumes;
  int          case_slices;
  bit          case_malformed;
  int          case_slice_beats;
  int          beat_first;
  int          beat_last;
  int          mask_first;
  int          mask_last;
  int          record_first;
  int          record_last;
  string       loaded_name;
  int          loaded_volumes;
  int          loaded_slices;
  bit          loaded_malformed;
  int          loaded_beats;
  int          volume_first_beat [$];
  int          volume_slices [$];
  int          volume_slice_beats [$];

  // Frame rules of the input, to know whether a case raises FRAME_ERROR.
  function automatic void analyse_frames();
    bit in_volume;
    int width;
    int height;
    int line_beats;
    int lines;
    int slices;
    bit error;
    logic [131:0] beat;

    volume_first_beat.delete();
    volume_slices.delete();
    volume_slice_beats.delete();
    case_volumes     = 0;
    case_slices      = 0;
    case_malformed   = 0;
    case_slice_beats = 0;
    in_volume  = 0;
    width      = 0;
    height     = 0;
    line_beats = 0;
    lines      = 0;
    slices     = 0;

    for (int i = 0; i < case_beats; i++) begin
      beat  = u_source.beats[i];
      error = 0;
      if (beat[129]) begin
        case_slices = case_slices + 1;
      end

      if (beat[131]) begin
        if (in_volume) begin
          case_malformed = 1;
        end
        case_volumes = case_volumes + 1;
        volume_first_beat.push_back(i);
        volume_slices.push_back(0);
        volume_slice_beats.push_back(0);
        in_volume  = 1;
        width      = 0;
        height     = 0;
        line_beats = 0;
        lines      = 0;
        slices     = 0;
      end else if (!in_volume) begin
        case_malformed = 1;
        continue;
      end

      line_beats = line_beats + 1;
      if ((width != 0 && line_beats > width) || (width == 0 && line_beats > 32)) begin
        error = 1;
      end
      if ((beat[129] && !beat[130]) || (beat[128] && !beat[129])) begin
        error = 1;
      end
      if (!error && beat[130]) begin
        if (width != 0 && line_beats != width) begin
          error = 1;
        end
        if (width == 0 && line_beats < 2) begin
          error = 1;
        end
        if (width == 0) begin
          width = line_beats;
        end
        line_beats = 0;
        lines      = lines + 1;
        if ((height != 0 && lines > height) || (height == 0 && lines > 128)) begin
          error = 1;
        end
        if (height != 0 && lines == height && !beat[129]) begin
          error = 1;
        end
        if (!error && beat[129]) begin
          if (height != 0 && lines != height) begin
            error = 1;
          end
          if (height == 0 && lines < 3) begin
            error = 1;
          end
          if (height == 0) begin
            height = lines;
          end
          lines  = 0;
          slices = slices + 1;
          volume_slices[volume_slices.size() - 1] = slices;
          if (slices > 4095) begin
            error = 1;
          end
          case_slice_beats = width * height;
          volume_slice_beats[volume_slice_beats.size() - 1] = width * height;
        end
      end
      if (error) begin
        case_malformed = 1;
        in_volume      = 0;
      end else if (beat[128]) begin
        in_volume = 0;
      end
    end
  endfunction

  // Mask index just after the given number of slice ends.
  function automatic int mask_after_slices(int slices);
    int seen;
    seen = 0;
    for (int i = 0; i < case_mask_beats; i++) begin
      if (seen == slices) begin
        return i;
      end
      if (u_mask.expected[i][8]) begin
        seen = seen + 1;
      end
    end
    return case_mask_beats;
  endfunction

  function automatic int record_from_group(int group);
    for (int i = 0; i < case_records; i++) begin
      if (int'(u_records.expected[i][399:384]) >= group) begin
        return i;
      end
    end
    return case_records;
  endfunction

  // NAME runs the whole case, NAME:V its volume V alone and NAME:V-U its
  // volumes V to U back to back (well-formed cases only).
  task automatic load_case(input string text);
    logic [63:0] meta [0:7];
    string       base;
    string       notes;
    string       name;
    string       range;
    int          volume;
    int          last_volume;
    int          slices_before;
    int          slices_within;

    name        = text;
    volume      = -1;
    last_volume = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ":") begin
        name        = text.substr(0, i - 1);
        range       = text.substr(i + 1, text.len() - 1);
        volume      = range.atoi();
        last_volume = volume;
        for (int j = 0; j < range.len(); j++) begin
          if (range.getc(j) == "-") begin
            last_volume = range.substr(j + 1, range.len() - 1).atoi();
          end
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      meta[i] = '0;
    end
    base = $sformatf("tests/cases/%s", name);
    $readmemh($sformatf("%s.meta%0d.hex", base, lanes), meta);
    if (meta[0] == 0) begin
      fail($sformatf("case %s: no beats in %s.meta%0d.hex", name, base, lanes));
    end

    case_beats          = int'(meta[0]);
    case_mask_beats     = int'(meta[1]);
    case_records        = int'(meta[2]);
    case_thresh         = meta[3][31:0];
    case_loose          = meta[4][0];
    case_label_overflow = meta[4][1];
    case_voxels         = longint'(meta[5]);

    // Files are read again only for another case, since the sweeps load one
    // case many times and reading dominated their run time.
    if (name != loaded_name) begin
      u_source.load($sformatf("%s.beats.hex", base));
      u_mask.load($sformatf("%s.mask.hex", base));
      u_records.load($sformatf("%s.rec%0d.hex", base, lanes), case_records);
      analyse_frames();
      loaded_name      = name;
      loaded_volumes   = case_volumes;
      loaded_slices    = case_slices;
      loaded_malformed = case_malformed;
      loaded_beats     = case_slice_beats;
    end else begin
      u_records.count  = case_records;
      case_volumes     = loaded_volumes;
      case_slices      = loaded_slices;
      case_malformed   = loaded_malformed;
      case_slice_beats = loaded_beats;
    end
    beat_first   = 0;
    beat_last    = case_beats;
    mask_first   = 0;
    mask_last    = case_mask_beats;
    record_first = 0;
    record_last  = case_records;

    if (volume >= 0) begin
      if (last_volume >= case_volumes || last_volume < volume || case_malformed || case_loose) begin
        fail($sformatf("case %s: no well-formed volumes %0d to %0d to run", name, volume, last_volume));
      end else begin
        slices_before = 0;
        for (int v = 0; v < volume; v++) begin
          slices_before = slices_before + volume_slices[v];
        end
        slices_within = 0;
        for (int v = volume; v <= last_volume; v++) begin
          slices_within = slices_within + volume_slices[v];
        end
        beat_first       = volume_first_beat[volume];
        beat_last        = (last_volume + 1 < case_volumes) ? volume_first_beat[last_volume + 1] : case_beats;
        mask_first       = mask_after_slices(slices_before);
        mask_last        = mask_after_slices(slices_before + slices_within);
        record_first     = record_from_group(slices_before);
        record_last      = record_from_group(slices_before + slices_within);
        case_volumes     = last_volume - volume + 1;
        case_slices      = slices_within;
        case_slice_beats = volume_slice_beats[last_volume];
      end
    end
    case_name = text;

    notes = "";
    if (case_loose) begin
      notes = {notes, ", loose"};
    end
    if (case_label_overflow) begin
      notes = {notes, ", label overflow"};
    end
    if (case_malformed) begin
      notes = {notes, ", malformed"};
    end
    $display("case %s: %0d beats, %0d volumes, %0d slices, %0d mask beats, %0d records%s",
             text, beat_last - beat_first, case_volumes, case_slices, mask_last - mask_first,
             record_last - record_first, notes);
  endtask

  function automatic void split_case_list(string text);
    int start;
    cases.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) begin
          cases.push_back(text.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  // ===========================================================================
  // Running a case
  // ===========================================================================

  function automatic void expect_case(bit blank);
    u_mask.expect_beats(mask_first, mask_last, blank);
    if (blank) begin
      u_records.expect_empty();
    end else begin
      u_records.expect_range(record_first, record_last, case_loose);
    end
  endfunction

  // Sets THRESH for the case while no volume is running.
  task automatic set_case_thresh();
    if (thresh_written !== case_thresh) begin
      reg_write(ADDR_THRESH, case_thresh);
      wait_config_idle("case threshold");
    end
  endtask

  // The last cycle in which a beat passed any of the three streams.
  longint progress_limit;

  function automatic longint progress_cycle();
    longint latest;
    latest = u_source.last_accept_cycle;
    if (u_mask.last_beat_cycle > latest) begin
      latest = u_mask.last_beat_cycle;
    end
    if (u_records.last_beat_cycle > latest) begin
      latest = u_records.last_beat_cycle;
    end
    if (u_records.last_hold_cycle > latest) begin
      latest = u_records.last_hold_cycle;
    end
    return latest;
  endfunction

  task automatic wait_case_done(input string what, input bit blank);
    longint limit;
    longint start;
    logic [31:0] volumes;

    limit = 64 * longint'(beat_last - beat_first) + 3000 * longint'(case_slices) + 20000;
    start = vcycle;
    forever begin
      @(posedge vclk);
      if (u_source.idle() && u_mask.done() && (u_records.done() || case_loose)) begin
        irq_allowed = 1;
        break;
      end
      if (vcycle - progress_cycle() > progress_limit && !u_records.holding()) begin
        fail($sformatf("%s: case %s stuck for %0d cycles: %0d of %0d beats taken, mask beat %0d of %0d to %0d, %0d of %0d records",
                       what, case_name, progress_limit, u_source.accepted, beat_last - beat_first, u_mask.index, mask_first,
                       mask_last, u_records.matched_count, record_last - record_first));
        return;
      end
      if (vcycle - start > limit) begin
        fail($sformatf("%s: case %s not done after %0d cycles: %0d of %0d beats taken, mask beat %0d of %0d to %0d, %0d of %0d records",
                       what, case_name, limit, u_source.accepted, beat_last - beat_first, u_mask.index, mask_first,
                       mask_last, u_records.matched_count, record_last - record_first));
        return;
      end
    end

    // VOLUMES counts a volume once its last record has left.
    volumes_expected = volumes_expected + case_volumes;
    start = vcycle;
    forever begin
      reg_read(ADDR_VOLUMES, volumes);
      if (volumes == volumes_expected) begin
        break;
      end
      if (vcycle - start > limit) begin
        fail($sformatf("%s: VOLUMES reads %0d, expected %0d", what, volumes, volumes_expected));
        volumes_expected = int'(volumes);
        break;
      end
    end

    if (case_loose) begin
      if (u_records.voxel_sum != case_voxels) begin
        fail($sformatf("%s: records hold %0d voxels, the case %0d", what, u_records.voxel_sum, case_voxels));
      end
      if (u_records.record_overflow_records == 0) begin
        fail($sformatf("%s: no record carries the record overflow flag", what));
      end
    end
    if (case_label_overflow && !blank && u_records.label_overflow_records == 0) begin
      fail($sformatf("%s: no record carries the label overflow flag", what));
    end
  endtask

  // Events raised by a case: VOLUME_DONE always, the others as the case says.
  task automatic check_case_events(input string what, input bit blank);
    logic [31:0] events;
    logic [3:0]  due;

    due = '0;
    due[EVENT_VOLUME_DONE] = 1;
    if (!blank) begin
      due[EVENT_LABEL_OVERFLOW]  = case_label_overflow;
      due[EVENT_RECORD_OVERFLOW] = case_loose;
    end
    due[EVENT_FRAME_ERROR] = case_malformed;

    wait_pclk(6);
    reg_read(ADDR_EVENTS, events);
    if (events[3:0] !== due || events[31:4] != 0) begin
      fail($sformatf("%s: EVENTS reads %h after case %s, expected %h", what, events, case_name, due));
    end
    if ((events[3:0] & ~irq_swept) != 0) begin
      sweep_irq_enables(events[3:0], what);
    end
  endtask

  // Each EVENTS bit must reach irq through its own enable and no other, so
  // the first time a run holds an event every enable value is tried.
  logic [3:0] irq_swept;

  initial begin
    irq_swept = '0;
  end

  task automatic sweep_irq_enables(input logic [3:0] events, input string what);
    logic [31:0] enable_before;
    reg_read(ADDR_IRQ_ENABLE, enable_before);
    for (int enable = 0; enable < 16; enable++) begin
      reg_write(ADDR_IRQ_ENABLE, enable);
      wait_pclk(3);
      if (irq !== ((events & 4'(enable)) != 0)) begin
        fail($sformatf("%s: irq %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events, enable));
      end
    end
    reg_write(ADDR_IRQ_ENABLE, enable_before);
    wait_pclk(3);
    irq_swept = irq_swept | events;
  endtask

  task automatic run_case(input string name, input bit blank);
    longint last_beat;
    longint period;
    longint slices;

    load_case(name);
    if (!blank) begin
      set_case_thresh();
    end
    clear_events();
    wait_pclk(2);
    expect_case(blank);
    u_source.clear_statistics();
    u_source.start(beat_first, beat_last);
    wait_case_done(name, blank);

    // The last slice leaves within 3 slice periods of the last input beat.
    if (u_records.ready_mode == READY_ALWAYS && !case_malformed) begin
      last_beat = u_source.last_accept_cycle;
      period    = longint'(case_slice_beats) * 8 / lanes + 256;
      if (u_mask.last_beat_cycle - last_beat > 3 * period) begin
        fail($sformatf("%s: last mask beat %0d cycles after the last input beat, limit 3 x %0d",
                       name, u_mask.last_beat_cycle - last_beat, period));
      end
    end

    // Slice interval and input stalls of the case, as measured at the input.
    slices = longint'(u_source.slice_starts.size());
    if (slices >= 2 && beat_last - beat_first >= 1000) begin
      $display("case %s: mean slice interval %0d cycles over %0d slices, %0d cycles of input stall",
               name, (u_source.slice_starts[slices - 1] - u_source.slice_starts[0]) / (slices - 1),
               slices, u_source.stall_cycles);
    end

    check_case_events(name, blank);
    clear_events();
  endtask

  // ===========================================================================
  // Common start
  // ===========================================================================

  string test_name;
  string case_list;
  string check_case;
  int    seed;

  task automatic start_up();
    logic [31:0] id;

    power_up();
    reg_read(ADDR_ID, id);
    lanes = int'(id[15:8]);
    if (id[31:16] != 16'h5645 || id[7:0] != 8'h01 || (lanes != 4 && lanes != 8)) begin
      fail($sformatf("ID reads %h", id));
      lanes = 8;
    end
    u_mask.lanes = lanes;
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ===========================================================================
  // test=workload
  // ===========================================================================

  task automatic test_workload();
    longint span;
    longint slices;
    longint slice_cycles;
    longint limit;

    u_source.set_gaps(0, 1);
    u_records.set_ready(READY_ALWAYS, 100, 1);
    configure(THRESH_RESET, 4'hF);

    foreach (cases[i]) begin
      run_case(cases[i], 0);
      if (case_volumes < 2) begin
        fail($sformatf("workload case %s spans %0d volume, at least two are needed", cases[i], case_volumes));
      end
      slices = longint'(u_source.slice_starts.size());
      if (slices < 2) begin
        fail("workload: fewer than two slices");
        continue;
      end
      span         = u_source.slice_starts[slices - 1] - u_source.slice_starts[0];
      slice_cycles = (span + (slices - 1) / 2) / (slices - 1);
      limit        = 32768 / lanes + 256;
      $display("FIGURE slice_cycles %0d", slice_cycles);
      $display("workload: %0d slices, %0d input stall cycles, %0d cycles from first to last slice start",
               slices, u_source.stall_cycles, span);
      if (span > limit * (slices - 1)) begin
        fail($sformatf("slice interval %0d cycles exceeds 32768/%0d + 256 = %0d", slice_cycles, lanes, limit));
      end
    end
  endtask

  // ===========================================================================
  // test=stream and test=backpressure
  // ===========================================================================

  task automatic test_stream();
    configure(THRESH_RESET, 4'hF);
    foreach (cases[i]) begin
      u_source.set_gaps(random_below(30), 1 + random_below(12));
      if (i % 2 == 0) begin
        u_records.set_ready(READY_RANDOM, 50 + random_below(50), 1);
      end else begin
        u_records.set_ready(READY_BURSTY, 80, 3000);
      end
      run_case(cases[i], 0);
    end
  endtask

  // With the record port held, closed records fill the record space and the
  // input must stall rather than lose a void or flag an overflow.
  task automatic test_backpressure();
    longint held_from;
    longint stalled;
    longint longest;

    configure(THRESH_RESET, 4'hF);
    foreach (cases[i]) begin
      load_case(cases[i]);
      set_case_thresh();
      clear_events();
      expect_case(0);
      u_source.set_gaps(random_below(10), 4);
      u_records.set_ready(READY_HOLD, 0, 1);
      u_source.clear_statistics();
      u_source.start(beat_first, beat_last);

      held_from = vcycle;
      stalled   = 0;
      longest   = 0;
      while (!u_source.idle() && vcycle - held_from < 200000) begin
        @(posedge vclk);
        if (vin_valid && !vin_ready) begin
          stalled = stalled + 1;
          if (stalled > longest) begin
            longest = stalled;
          end
        end else begin
          stalled = 0;
        end
        if (stalled >= 3000) begin
          break;
        end
      end
      $display("backpressure: record port held for %0d cycles, longest input stall %0d cycles, %0d beats taken",
               vcycle - held_from, longest, u_source.accepted);
      if (u_records.beats_seen != 0 && u_records.records_seen == 0 && u_records.beat_index == 0) begin
        fail("backpressure: a record beat was taken while rec_tready was low");
      end

      u_records.set_ready(READY_BURSTY, 60, 1000);
      wait_case_done(cases[i], 0);
      check_case_events(cases[i], 0);
      clear_events();
    end
  endtask

  // ===========================================================================
  // test=registers
  // ===========================================================================

  task automatic expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    if (write) begin
      u_apb.write(address, 32'hFFFF_FFFF, error);
    end else begin
      u_apb.read(address, data, error);
      if (data !== 32'h0) begin
        fail($sformatf("read of unlisted address %h gives %h", address, data));
      end
    end
    if (!error) begin
      fail($sformatf("no apb_pslverr on a %s of unlisted address %h", write ? "write" : "read", address));
    end
  endtask

  task automatic check_register_values(input logic [31:0] ctrl, input logic [31:0] thresh,
                                       input logic [31:0] irq_enable, input string what);
    expect_register(ADDR_ID, {16'h5645, 8'(lanes), 8'h01}, what);
    expect_register(ADDR_CTRL, ctrl, what);
    expect_register(ADDR_THRESH, thresh, what);
    expect_register(ADDR_IRQ_ENABLE, irq_enable, what);
  endtask

  // A stray beat after a volume end is a frame error.
  task automatic send_stray();
    u_source.send_stray({4'b0000, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677});
  endtask

  task automatic wait_stray_taken();
    int waited;
    waited = 0;
    while (!u_source.idle() && waited < 2000) begin
      @(posedge vclk);
      waited = waited + 1;
    end
    if (waited >= 2000) begin
      fail("stray beat never taken");
    end
  endtask

  // Number of pclk edges between the edge that changes EVENTS and the edge
  // after which irq shows it.
  int irq_latency;

  task automatic calibrate_irq();
    longint clear_edge;
    logic [31:0] events;

    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    send_stray();
    wait_stray_taken();
    wait_pclk(8);
    reg_read(ADDR_EVENTS, events);
    if (!events[EVENT_FRAME_ERROR] || !irq) begin
      fail($sformatf("stray beat: EVENTS %h, irq %b, expected FRAME_ERROR and irq", events, irq));
    end
    reg_write(ADDR_EVENTS, 32'h4);
    clear_edge = u_apb.completion_edge;
    wait_pclk(6);
    irq_latency = -1;
    for (int m = 0; m < 4; m++) begin
      if (irq_latency < 0 && !irq_at(clear_edge + 1 + m)) begin
        irq_latency = m;
      end
    end
    if (!irq_at(clear_edge) || irq_latency < 0) begin
      fail("irq does not follow a cleared EVENTS bit within 3 pclk cycles");
      irq_latency = 0;
    end
    $display("irq follows EVENTS after %0d pclk edges", irq_latency);
  endtask

  // Edge at which the FRAME_ERROR bit was set, from the irq history.
  function automatic longint event_edge(longint from, longint to);
    for (longint k = from; k <= to; k++) begin
      if (irq_at(k + 1 + irq_latency)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // EVENTS write-1-to-clear against a new event, and an EVENTS read against a
  // new event, with the event swept across the access in vclk steps.
  task automatic sweep_event_collisions();
    longint      from;
    longint      arrival;
    longint      access;
    logic [31:0] events;
    logic [31:0] read_value;
    bit          error;
    int          clear_hits;
    int          read_hits;

    clear_hits = 0;
    read_hits  = 0;
    for (int trial = 0; trial < 80; trial++) begin
      bit is_read;
      is_read = (trial % 2) == 1;
      clear_events();
      wait_pclk(3);
      from = u_apb.edge_count;
      fork
        begin
          wait_vclk(2 + (trial / 2) % 40);
          #0.5;
          send_stray();
        end
        begin
          wait_pclk(7);
          if (is_read) begin
            u_apb.read(ADDR_EVENTS, read_value, error);
            access = u_apb.setup_edge + 1;
          end else begin
            u_apb.write(ADDR_EVENTS, 32'h4, error);
            access = u_apb.completion_edge;
          end
          if (error) begin
            fail("apb_pslverr on an EVENTS access");
          end
        end
      join
      wait_stray_taken();
      wait_pclk(8);
      reg_read(ADDR_EVENTS, events);
      arrival = event_edge(from, u_apb.edge_count - 2 - irq_latency);
      if (is_read) begin
        if (arrival < 0) begin
          fail("FRAME_ERROR never set in EVENTS");
        end else if (read_value[EVENT_FRAME_ERROR] != (arrival < access)) begin
          fail($sformatf("EVENTS read sampled at edge %0d shows FRAME_ERROR %b, the event arrived at edge %0d",
                         access, read_value[EVENT_FRAME_ERROR], arrival));
        end
        if (arrival == access) begin
          read_hits = read_hits + 1;
        end
      end else begin
        if (arrival < 0) begin
          fail($sformatf("FRAME_ERROR lost against a clear at edge %0d", access));
        end else if (events[EVENT_FRAME_ERROR] != (arrival >= access)) begin
          fail($sformatf("FRAME_ERROR reads %b after a clear at edge %0d with the event at edge %0d",
                         events[EVENT_FRAME_ERROR], access, arrival));
        end
        if (arrival == access) begin
          clear_hits = clear_hits + 1;
        end
      end
    end
    $display("event collisions: %0d clears and %0d reads in the arrival cycle", clear_hits, read_hits);
    if (clear_hits == 0 || read_hits == 0) begin
      fail("the sweep never met an event in the cycle of a clear or of a read");
    end
    clear_events();
  endtask

  task automatic test_registers();
    longint      start;
    logic [31:0] status;
    logic [31:0] volumes;
    realtime     write_time;
    int          reads;

    // Reset values
    wait_config_idle("power-up");
    check_register_values(32'h0, THRESH_RESET, 32'h0, "reset value");
    expect_register(ADDR_STATUS, 32'h0, "reset value");
    expect_register(ADDR_EVENTS, 32'h0, "reset value");
    expect_register(ADDR_VOLUMES, 32'h0, "reset value");
    if (irq) begin
      fail("irq high after power-up");
    end

    // Unlisted addresses
    expect_slverr(0, 12'h01C);
    expect_slverr(0, 12'h020);
    expect_slverr(0, 12'h800);
    expect_slverr(0, 12'hFFC);
    expect_slverr(1, 12'h01C);
    expect_slverr(1, 12'h3F0);
    expect_slverr(1, 12'hFFC);
    check_register_values(32'h0, THRESH_RESET, 32'h0, "after writes to unlisted addresses");

    // Field widths, read-only registers and byte addresses
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, "CTRL bits above ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE width");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_THRESH | 12'h3, 32'h1234_ABCD);
    expect_register(ADDR_THRESH, 32'h1234_ABCD, "THRESH written at byte address 0x00B");
    expect_register(ADDR_THRESH | 12'h1, 32'h1234_ABCD, "THRESH read at byte address 0x009");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_VOLUMES, 32'hFFFF_FFFF);
    wait_config_idle("read-only writes");
    expect_register(ADDR_ID, {16'h5645, 8'(lanes), 8'h01}, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_VOLUMES, 32'h0, "VOLUMES after a write");

    // CFG_BUSY from a write until the commit, at most 8 pclk plus 8 vclk cycles
    reg_write(ADDR_THRESH, 32'h0000_0000);
    write_time = $realtime;
    reads = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      reads = reads + 1;
      if (reads == 1 && !status[0]) begin
        fail("STATUS.CFG_BUSY is 0 in the read right after a THRESH write");
      end
      if (!status[0]) begin
        break;
      end
      if ($realtime - write_time > 8.0 * PCLK_PERIOD + 8.0 * vclk_period + 3.0 * PCLK_PERIOD) begin
        fail($sformatf("STATUS.CFG_BUSY still 1 %0.1f ns after the write", $realtime - write_time));
        break;
      end
    end

    // ENABLE at 0 holds the volume start
    load_case(check_case);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_THRESH, case_thresh);
    wait_config_idle("disable");
    expect_case(0);
    u_source.set_gaps(0, 1);
    u_source.clear_statistics();
    u_source.start(beat_first, beat_last);
    wait_vclk(1000);
    if (u_source.accepted != 0) begin
      fail("a volume started with CTRL.ENABLE at 0");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_write(ADDR_CTRL, 32'h1);
    wait_case_done("enable", 0);
    check_case_events("enable", 0);

    // EVENTS write-1-to-clear and the interrupt
    send_stray();
    wait_stray_taken();
    wait_pclk(8);
    expect_register(ADDR_EVENTS, 32'hC, "VOLUME_DONE and FRAME_ERROR");
    reg_write(ADDR_EVENTS, 32'h0);
    expect_register(ADDR_EVENTS, 32'hC, "EVENTS after writing 0");
    for (int enable = 0; enable < 16; enable++) begin
      reg_write(ADDR_IRQ_ENABLE, enable);
      wait_pclk(3);
      if (irq !== ((enable & 4'hC) != 0)) begin
        fail($sformatf("irq %b with EVENTS C and IRQ_ENABLE %h", irq, enable));
      end
    end
    reg_write(ADDR_EVENTS, 32'h4);
    expect_register(ADDR_EVENTS, 32'h8, "EVENTS after clearing FRAME_ERROR");
    reg_write(ADDR_EVENTS, 32'h8);
    expect_register(ADDR_EVENTS, 32'h0, "EVENTS after clearing VOLUME_DONE");
    wait_pclk(3);
    if (irq) begin
      fail("irq high with EVENTS clear");
    end

    // Coinciding requests on EVENTS
    calibrate_irq();
    sweep_event_collisions();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // Writes while a transfer is in progress: the last one wins
    reg_write(ADDR_THRESH, THRESH_NOTHING);
    reg_write(ADDR_THRESH, 32'h5555_AAAA);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_THRESH, case_thresh);
    reg_write(ADDR_CTRL, 32'h1);
    wait_config_idle("back-to-back writes");
    run_case(check_case, 0);

    // A write during a volume applies from the next volume on, and VOLUMES
    // read while a volume completes is the old or the new count.
    load_case(cases.size() > 0 ? cases[0] : check_case);
    set_case_thresh();
    clear_events();
    expect_case(0);
    u_source.set_gaps(10, 3);
    u_records.set_ready(READY_RANDOM, 70, 1);
    u_source.start(beat_first, beat_last);
    while (u_source.accepted < (beat_last - beat_first) / 3) begin
      @(posedge vclk);
    end
    reg_write(ADDR_THRESH, THRESH_NOTHING);
    wait_config_idle("write during a volume");
    fork
      wait_case_done("write during a volume", 0);
      begin
        logic [31:0] seen;
        int          polls;
        seen    = volumes_expected;
        polls   = 0;
        volumes = seen;
        while (polls < 100 && volumes != seen + 1) begin
          reg_read(ADDR_VOLUMES, volumes);
          if (volumes != seen && volumes != seen + 1) begin
            fail($sformatf("VOLUMES reads %h while it counts from %h", volumes, seen));
          end
          if (u_records.done()) begin
            polls = polls + 1;
          end
        end
      end
    join
    check_case_events("write during a volume", 0);
    clear_events();
    run_case(case_name, 1);

    // A volume offered as a THRESH write completes runs wholly with the old
    // or wholly with the new thresholds.
    clear_events();
    load_case(case_name);
    reg_write(ADDR_THRESH, case_thresh);
    u_mask.expect_either(mask_first, mask_last);
    u_records.ignore();
    u_records.records_seen = 0;
    u_source.start(beat_first, beat_last);
    start = vcycle;
    while (!(u_source.idle() && u_mask.done()) && vcycle - start < 100000) begin
      @(posedge vclk);
    end
    volumes_expected = volumes_expected + 1;
    wait_vclk(2000);
    expect_register(ADDR_VOLUMES, volumes_expected, "volume offered with a THRESH write");
    $display("volume offered with a THRESH write ran with the %s thresholds",
             u_mask.seen_set_bits ? "new" : "old");
    if (!u_mask.done() || (u_mask.seen_set_bits && u_mask.seen_blank_only)) begin
      fail("a volume offered with a THRESH write mixed the old and the new thresholds");
    end
    if (u_records.records_seen != (u_mask.seen_set_bits ? record_last - record_first : 0)) begin
      fail($sformatf("%0d records from a volume offered with a THRESH write", u_records.records_seen));
    end
    clear_events();
    u_records.expect_none();
    run_case(case_name, 0);
  endtask

  // ===========================================================================
  // test=vreset
  // ===========================================================================

  // Beats of the interrupted volume are discarded until the next vin_sov,
  // and no event or mask beat comes of them.
  task automatic check_discard(input string what);
    logic [31:0] events;
    int          waited;

    waited = 0;
    while (!u_source.idle() && waited < 100000) begin
      @(posedge vclk);
      waited = waited + 1;
    end
    if (waited >= 100000) begin
      fail($sformatf("%s: the rest of the volume was not taken after the reset", what));
    end
    wait_vclk(200);
    wait_pclk(8);
    reg_read(ADDR_EVENTS, events);
    if (events != 0) begin
      fail($sformatf("%s: EVENTS reads %h after a vclk reset and discarded beats", what, events));
    end
  endtask

  task automatic wait_record_beat(input int beat, output bit reached);
    longint start;
    start   = vcycle;
    reached = 0;
    while (vcycle - start < 200000) begin
      @(posedge vclk);
      #0.25;
      if (rec_tvalid && u_records.beat_index == beat) begin
        reached = 1;
        return;
      end
      if (u_source.idle() && u_records.done()) begin
        return;
      end
    end
  endtask

  task automatic test_vreset();
    bit          reached;
    logic [31:0] status;
    real         offset;
    real         length;
    bit          restart;
    int          volumes_before;
    realtime     fall_time;

    load_case(cases[0]);
    configure(case_thresh, 4'hF);

    // Events raised once each, so that their toggles stand at 1.
    run_case(check_case, 0);
    send_stray();
    wait_stray_taken();
    wait_pclk(8);
    clear_events();

    for (int step = 0; step < 9; step++) begin
      load_case(cases[0]);
      set_case_thresh();
      expect_case(0);
      u_source.set_gaps(step < 6 ? random_below(20) : (step == 8 ? 30 : 0), 4);
      u_records.set_ready(READY_RANDOM, 40 + random_below(40), 1);
      u_source.clear_statistics();
      irq_allowed = 0;
      u_source.start(beat_first, beat_last);

      // Steps 0 to 5 hit each beat of a record, 6 to 8 each state of the input.
      if (step < 6) begin
        wait_record_beat(step, reached);
        if (!reached) begin
          fail($sformatf("vreset: case %s never presented beat %0d of a record", case_name, step + 1));
        end
      end else begin
        while (u_source.accepted < (beat_last - beat_first) / 2) begin
          @(posedge vclk);
        end
        for (int waited = 0; waited < 5000; waited++) begin
          @(posedge vclk);
          #0.25;
          if (step == 6 && vin_valid && !vin_ready) begin
            break;
          end
          if (step == 7 && vin_valid && vin_ready) begin
            break;
          end
          if (step == 8 && !vin_valid) begin
            break;
          end
        end
      end

      // The reset falls offset ns after the edge just passed; offsets of
      // period - 0.5 ns fall just before the next edge.
      offset  = (step == 2 || step >= 6) ? vclk_period - 0.5 : 0.5 + real'(step);
      length  = (step % 2 == 0) ? VRST_MINIMUM : VRST_MINIMUM + 200.0 + real'(random_below(300));
      restart = (step % 3) == 1;
      volumes_before = volumes_expected;
      if (step == 3) begin
        u_records.set_ready(READY_HOLD, 0, 1);
      end

      #(offset - 0.25);
      vrst_n    = 0;
      fall_time = $realtime;
      if (restart) begin
        // The upstream block restarts and offers a volume start from
        // inside the reset, so it stands at the first edge after it.
        u_source.abort();
        wait_vclk(2);
        expect_case(0);
        u_source.start(beat_first, beat_last);
      end
      if (length > 150.0) begin
        #100.0;
        reg_read(ADDR_STATUS, status);
        if (!status[1]) begin
          fail("STATUS.VCLK_RESET reads 0 during a vclk reset");
        end
      end
      #(fall_time + length - $realtime);
      vrst_n = 1;

      if (!restart) begin
        check_discard("vreset");
        expect_case(0);
        u_source.start(beat_first, beat_last);
      end
      if (step == 3) begin
        wait_vclk(200);
        u_records.set_ready(READY_RANDOM, 60, 1);
      end
      wait_case_done("vreset", 0);
      reg_read(ADDR_STATUS, status);
      if (status[1]) begin
        fail("STATUS.VCLK_RESET reads 1 after the vclk reset");
      end
      check_case_events("vreset", 0);
      clear_events();
      irq_allowed = 1;
      if (volumes_expected != volumes_before + case_volumes) begin
        fail("vreset: VOLUMES count off");
      end
    end
    if (cases.size() > 2) begin
      reset_after_unions(cases[1], cases[2]);
    end else if (cases.size() > 1) begin
      reset_after_unions(cases[1], cases[1]);
    end
    $display("vreset: %0d records finished across a reset", u_records.leftovers_taken);
  endtask

  // vrst_n as the last line of the first slice leaves the mask port, while
  // the unions of that slice are logged and not yet merged. Nothing of the
  // log may reach the next volume, which comes from the case after, so that
  // its own first slice holds other voids on the logged identifiers.
  task automatic reset_after_unions(input string name, input string after);
    int last_beat;

    load_case(name);
    set_case_thresh();
    clear_events();
    expect_case(0);
    u_source.set_gaps(0, 1);
    u_records.set_ready(READY_RANDOM, 60, 1);
    u_source.clear_statistics();
    irq_allowed = 0;
    u_source.start(beat_first, beat_last);
    last_beat = mask_after_slices(1) - 1;
    while (u_mask.mode == 1 && u_mask.index <= last_beat) begin
      @(posedge vclk);
    end
    #(vclk_period - 0.5);
    vrst_n = 0;
    #(VRST_MINIMUM);
    vrst_n = 1;
    check_discard("vreset after unions");
    irq_allowed = 1;
    load_case(after);
    set_case_thresh();
    expect_case(0);
    u_source.start(beat_first, beat_last);
    wait_case_done("vreset after unions", 0);
    check_case_events("vreset after unions", 0);
    clear_events();
  endtask

  // ===========================================================================
  // test=preset
  // ===========================================================================

  task automatic test_preset();
    logic [31:0] data;
    logic [31:0] events;
    bit          error;
    int          first_edge;

    for (int step = 0; step < 4; step++) begin
      load_case(cases[0]);
      if (step == 0) begin
        configure(case_thresh, 4'hF);
      end
      set_case_thresh();
      clear_events();
      expect_case(0);
      // Record steps emit slowly, so that the volume ends well after the reset.
      u_source.set_gaps(random_below(20), 4);
      u_records.set_ready(READY_RANDOM, (step % 2 == 0) ? 50 + random_below(40) : 15, 1);
      u_source.clear_statistics();
      u_source.start(beat_first, beat_last);
      irq_allowed = 0;

      if (step % 2 == 0) begin
        while (u_source.accepted < (beat_last - beat_first) / 3) begin
          @(posedge vclk);
        end
      end else begin
        wait_record_beat(2, error);
        if (!error) begin
          fail($sformatf("preset: case %s never presented a third record beat", case_name));
        end
      end

      // The volume in progress keeps its configuration and completes.
      pulse_prst(0.6 + real'(step) * 2.0, step == 3 ? 1000.0 : PRST_MINIMUM);
      volumes_expected = 0;
      thresh_written   = THRESH_RESET;

      // An access that starts in the first, second, ... pclk cycle after.
      first_edge = step;
      wait_pclk(first_edge);
      u_apb.read(ADDR_ID, data, error);
      if (data !== {16'h5645, 8'(lanes), 8'h01} || error) begin
        fail($sformatf("preset: ID read starting %0d cycles after prst_n rose gives %h, pslverr %b",
                       first_edge, data, error));
      end
      check_register_values(32'h0, THRESH_RESET, 32'h0, "after prst_n");
      reg_read(ADDR_EVENTS, events);
      if (events[2:0] != 0 || events[31:4] != 0 || (events[EVENT_VOLUME_DONE] && !u_records.done())) begin
        fail($sformatf("preset: EVENTS reads %h after prst_n", events));
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h7);

      wait_case_done("preset", 0);
      check_case_events("preset", 0);
      clear_events();
      irq_allowed = 1;
      reg_write(ADDR_IRQ_ENABLE, 32'hF);

      // The next volume waits for software to enable the block again.
      load_case(check_case);
      expect_case(0);
      u_source.clear_statistics();
      u_source.start(beat_first, beat_last);
      wait_vclk(600);
      if (u_source.accepted != 0) begin
        fail("preset: a volume started after prst_n before CTRL.ENABLE was set");
      end
      reg_write(ADDR_THRESH, case_thresh);
      reg_write(ADDR_CTRL, 32'h1);
      wait_case_done("preset enable", 0);
      check_case_events("preset enable", 0);
      clear_events();
    end
    both_in_traffic();
    test_mode_resets();
  endtask

  // With test_mode at 1 the reset synchronizers pass the pins straight
  // through, so a domain leaves reset at the rising edge of its pin. A
  // functional reset of both domains follows, as after every scan session.
  task automatic test_mode_resets();
    logic [31:0] data;
    bit          error;
    longint      edges;

    irq_allowed = 0;
    @(posedge pclk);
    #3.0;
    test_mode = 1;
    wait_pclk(2);

    // pclk domain: a read set up at the first edge after the release
    // completes without a wait state
    #3.0;
    prst_n = 0;
    #(PRST_MINIMUM);
    prst_n = 1;
    u_apb.read(ADDR_ID, data, error);
    edges = u_apb.completion_edge - u_apb.setup_edge;
    if (data !== {16'h5645, 8'(lanes), 8'h01} || error || edges != 2) begin
      fail($sformatf("test mode: ID read right after prst_n rose gives %h, pslverr %b, in %0d pclk edges, expected 2",
                     data, error, edges));
    end

    // vclk domain: a beat waiting through the reset is taken at the second
    // edge after the release
    @(posedge vclk);
    #(vclk_period / 2.0 + 0.3);
    vrst_n = 0;
    send_stray();
    #(VRST_MINIMUM);
    vrst_n = 1;
    @(posedge vclk);
    @(posedge vclk);
    if (vin_valid !== 1'b1 || vin_ready !== 1'b1) begin
      fail($sformatf("test mode: vin_valid %b, vin_ready %b at the second vclk edge after vrst_n rose",
                     vin_valid, vin_ready));
    end
    wait_stray_taken();

    // functional reset of both domains, then normal operation
    wait_pclk(2);
    test_mode = 0;
    #1.3;
    vrst_n = 0;
    prst_n = 0;
    #(BOTH_MINIMUM);
    vrst_n = 1;
    prst_n = 1;
    volumes_expected = 0;
    thresh_written   = THRESH_RESET;
    wait_pclk(4);
    irq_allowed = 1;
    load_case(check_case);
    configure(case_thresh, 4'hF);
    run_case(check_case, 0);
  endtask

  // Both resets at their minimum length together in mid-record: the volume
  // and the record on the port are lost, and every register starts again.
  task automatic both_in_traffic();
    bit reached;

    load_case(cases[0]);
    set_case_thresh();
    clear_events();
    expect_case(0);
    u_source.set_gaps(10, 4);
    u_records.set_ready(READY_RANDOM, 30, 1);
    u_source.start(beat_first, beat_last);
    wait_record_beat(3, reached);
    if (!reached) begin
      fail($sformatf("both resets: case %s never presented a fourth record beat", case_name));
    end
    irq_allowed = 0;
    #(vclk_period - 0.75);
    vrst_n = 0;
    prst_n = 0;
    u_source.abort();
    u_records.expect_none();
    #(BOTH_MINIMUM);
    vrst_n = 1;
    prst_n = 1;
    volumes_expected = 0;
    thresh_written   = THRESH_RESET;
    check_register_values(32'h0, THRESH_RESET, 32'h0, "after both resets");
    wait_vclk(300);
    expect_register(ADDR_EVENTS, 32'h0, "after both resets");
    expect_register(ADDR_VOLUMES, 32'h0, "after both resets");
    irq_allowed = 1;
    load_case(check_case);
    configure(case_thresh, 4'hF);
    run_case(check_case, 0);
  endtask

  // ===========================================================================
  // test=cfgsweep
  // ===========================================================================

  // kind 0: vrst_n alone, 1: prst_n alone, 2: both together.
  task automatic reset_during_transfer(input int kind, input real delay);
    bit error;

    reg_write(ADDR_THRESH, THRESH_NOTHING);
    wait_config_idle("sweep setup");
    irq_allowed = 0;
    load_case(check_case);
    u_apb.write(ADDR_THRESH, case_thresh, error);
    thresh_written = case_thresh;
    if (error) begin
      fail("apb_pslverr on a THRESH write");
    end
    #(delay);
    case (kind)
      0: begin
        vrst_n = 0;
        #(VRST_MINIMUM);
        vrst_n = 1;
      end
      1: begin
        prst_n = 0;
        #(PRST_MINIMUM);
        prst_n = 1;
      end
      default: begin
        vrst_n = 0;
        prst_n = 0;
        #(BOTH_MINIMUM);
        vrst_n = 1;
        prst_n = 1;
      end
    endcase
    u_mask.expect_none();

    if (kind == 0) begin
      // The pclk side sends the configuration again by itself.
      expect_case(0);
      u_source.start(beat_first, beat_last);
    end else begin
      volumes_expected = 0;
      thresh_written   = THRESH_RESET;
      expect_case(0);
      u_source.start(beat_first, beat_last);
      check_register_values(32'h0, THRESH_RESET, 32'h0, "after the reset in the sweep");
      wait_vclk(100);
      if (u_source.accepted != 0) begin
        fail($sformatf("cfgsweep kind %0d delay %0.1f: volume started before ENABLE was set", kind, delay));
      end
      reg_write(ADDR_THRESH, case_thresh);
      reg_write(ADDR_IRQ_ENABLE, 32'hF);
      reg_write(ADDR_CTRL, 32'h1);
    end
    wait_case_done($sformatf("cfgsweep kind %0d delay %0.1f", kind, delay), 0);
    check_case_events($sformatf("cfgsweep kind %0d delay %0.1f", kind, delay), 0);
    clear_events();
    irq_allowed = 1;
  endtask

  // A reset started in each cycle of an event transfer must raise no false
  // event, and the next event must arrive.
  task automatic reset_during_event(input int kind, input real delay);
    logic [31:0] events;

    // FRAME_ERROR of the stray beat may or may not survive the reset.
    reg_write(ADDR_IRQ_ENABLE, 32'hB);
    irq_allowed = 0;
    send_stray();
    wait_stray_taken();
    #(delay);
    if (kind == 0) begin
      vrst_n = 0;
      #(VRST_MINIMUM);
      vrst_n = 1;
    end else begin
      prst_n = 0;
      #(PRST_MINIMUM);
      prst_n = 1;
      volumes_expected = 0;
      thresh_written   = THRESH_RESET;
    end
    wait_pclk(10);
    reg_read(ADDR_EVENTS, events);
    if ((events & ~32'h4) != 0) begin
      fail($sformatf("event sweep kind %0d delay %0.1f: EVENTS reads %h", kind, delay, events));
    end
    clear_events();
    if (kind == 1) begin
      configure(case_thresh, 4'hF);
    end else begin
      reg_write(ADDR_IRQ_ENABLE, 32'hF);
    end
    irq_allowed = 1;

    // After vrst_n only a volume end makes the next stray beat an error.
    if (kind == 0) begin
      run_case(check_case, 0);
    end
    send_stray();
    wait_stray_taken();
    wait_pclk(8);
    reg_read(ADDR_EVENTS, events);
    if (events != 32'h4) begin
      fail($sformatf("event sweep kind %0d delay %0.1f: EVENTS reads %h after a stray beat", kind, delay, events));
    end
    clear_events();
  endtask

  task automatic test_cfgsweep();
    real span;
    load_case(check_case);
    configure(case_thresh, 4'hF);
    u_source.set_gaps(0, 1);
    u_records.set_ready(READY_ALWAYS, 100, 1);
    span = 8.0 * PCLK_PERIOD + 8.0 * vclk_period + 16.0;

    for (real delay = 0.5; delay < span; delay = delay + vclk_period) begin
      reset_during_transfer(0, delay);
    end
    // Steps of a pclk period and a quarter ns meet no vclk edge, and
    // both resets clear the whole link, so pclk steps cover them too.
    for (real delay = 0.9; delay < span; delay = delay + PCLK_PERIOD + 0.25) begin
      reset_during_transfer(1, delay);
    end
    for (real delay = 0.9; delay < span; delay = delay + PCLK_PERIOD + 0.25) begin
      reset_during_transfer(2, delay);
    end

    run_case(check_case, 0);
    for (real delay = 0.5; delay < 6.0 * PCLK_PERIOD; delay = delay + vclk_period) begin
      reset_during_event(0, delay);
    end
    for (real delay = 0.7; delay < 6.0 * PCLK_PERIOD; delay = delay + vclk_period) begin
      reset_during_event(1, delay);
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // Runs of the design description and the design review findings that they
  // show at the ports:
  //
  //   workload      throughput: full-rate 256 x 128 slices over two volumes
  //                 with the record port ready; slice interval against
  //                 32768/L + 256, the volume boundary included (5, 6), and
  //                 a void beside the workload whose sum of x squared
  //                 saturates
  //   stream 1      directed without its largest frame, random, entries:
  //                 back-to-back volumes, 16 x 3 slices, voids on the border,
  //                 volumes of one and two slices; nearly every label of a
  //                 slice lost in a union and found again, with the freed
  //                 identifiers taken by new voids
  //   stream 2      review, unions: five voids joined by one run (1), runs
  //                 of one group sharing a void (2), a void lost before its
  //                 first write (3), unions across the read-modify-write
  //                 window (4), the staircase and comb windows (5); chains of
  //                 merges of voids with several labels in both tables, two
  //                 such voids lost in one group, near 200 live records
  //   stream 3      malformed, labels: every frame error, label exhaustion
  //                 with label 255 on different voids at L = 4 and L = 8
  //   backpressure  stress, records: above the sustained rate with two run
  //                 ends in a group and more than 64 merges in a slice, the
  //                 record port held for many slices (9), record exhaustion
  //                 with and without queued emission (13)
  //   registers     access rules, reset values, coinciding requests
  //   vreset        vrst_n alone at each record beat and input phase (7, 8),
  //                 and while the unions of a slice are logged; then joins:
  //                 slice ends with the dilation input full, a new void
  //                 while a union that loses three voids stalls, and joins
  //                 at labels and identifiers 172 to 175
  //   preset        prst_n alone, then both resets together in mid-record
  //                 (7), then both resets with test_mode at 1
  //   cfgsweep      minimum-length resets in each cycle of a configuration and
  //                 of an event transfer (7)
  //
  // Findings 10 to 12 concern the floorplan and the clock tree, which the
  // ports do not show.

  initial begin
    $timeformat(-9, 1, " ns", 0);
    progress_limit = 8000;
    test_name  = "stream";
    case_list  = "";
    check_case = "";
    seed       = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("check_case=%s", check_case));
    void'($value$plusargs("seed=%d", seed));
    split_case_list(case_list);
    if (check_case == "" && cases.size() > 0) begin
      check_case = cases[cases.size() - 1];
    end

    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 32'h1;
    u_source.seed(next_random());
    u_records.seed(next_random());
    $display("test %s, seed %0d, cases %s, check case %s", test_name, seed, case_list, check_case);

    start_up();
    if (cases.size() == 0) begin
      fail("no case given (+case=NAME[,NAME])");
    end else if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "stream") begin
      test_stream();
    end else if (test_name == "backpressure") begin
      test_backpressure();
    end else if (test_name == "registers") begin
      test_registers();
    end else if (test_name == "vreset") begin
      test_vreset();
    end else if (test_name == "preset") begin
      test_preset();
    end else if (test_name == "cfgsweep") begin
      test_cfgsweep();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Nothing may follow the last case.
    u_mask.expect_none();
    u_records.expect_none();
    wait_vclk(500);
    if (u_records.in_packet()) begin
      fail("a record was left unfinished");
    end
    finish_run();
  end

endmodule
