// ---------------------------------------------------------------------------
// vclk_reset_ports_tb.sv : input and mask ports in a vclk reset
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
  localparam realtime RST_LENGTH  = 48.0;
  localparam int      PHASES      = 40;
  localparam int      LINE_BEATS  = 2;
  localparam int      LINES       = 8;
  localparam int      SLICES      = 40;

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
    .rec_tready  (1'b1),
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

  function automatic void fail(input string message);
    errors++;
    trial_errors++;
    if (trial_errors <= 4 && wrong < 6) begin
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

  // Beats leave in raster order while the stream runs, void everywhere but
  // on a diagonal band, so that the mask has both values.
  bit stream_on;

  task automatic stream();
    int beat;
    int total;
    total = LINE_BEATS * LINES * SLICES;
    beat  = 0;
    while (stream_on && beat < total) begin
      int x0;
      int line;
      int slice;
      x0    = (beat % LINE_BEATS) * 8;
      line  = (beat / LINE_BEATS) % LINES;
      slice = beat / (LINE_BEATS * LINES);
      for (int i = 0; i < 8; i++) begin
        vin_data[16*i +: 16] = ((x0 + i + line + slice) % 7 == 0) ? 16'h0010 : 16'h0200;
      end
      vin_valid = 1'b1;
      vin_sov   = beat == 0;
      vin_eol   = beat % LINE_BEATS == LINE_BEATS - 1;
      vin_eos   = beat % (LINE_BEATS * LINES) == LINE_BEATS * LINES - 1;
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
      stream();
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
    reset_watch = 1'b1;
    vrst_n      = 1'b0;
    #(RST_LENGTH);
    stream_on = 1'b0;
    wait fork;
    reset_watch = 1'b0;
    vrst_n      = 1'b1;
    repeat (4) @(posedge vclk);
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
