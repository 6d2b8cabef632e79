// ---------------------------------------------------------------------------
// reg_file_skew_tb.sv : vclk reset alone under link reset skew
// ---------------------------------------------------------------------------

module reg_file_skew_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  localparam logic [11:0] ADDRESS_THRESH     = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h00C;
  localparam logic [11:0] ADDRESS_EVENTS     = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_VOLUMES    = 12'h018;

  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime VCLK_PERIOD = 8.0;
  localparam realtime RST_LENGTH  = 100.0;
  localparam int      PHASES      = 400;
  localparam int      SKEWS       = 3;
  localparam int      STATUS_POLLS = 24;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // The clocks repeat their relative phase every 40 ns, and every trial
  // starts at the same point of that pattern, so that a trial with skew and
  // the trial without skew at the same phase differ only by the skew.
  logic pclk     = 1'b0;
  logic vclk     = 1'b0;
  logic prst_pin = 1'b1;
  logic vrst_pin = 1'b1;
  logic prst_n;
  logic vrst_n;

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  initial begin
    #(0.37);
    forever begin
      #(VCLK_PERIOD / 2.0);
      vclk = ~vclk;
    end
  end

  reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (prst_pin),
    .test_mode  (1'b0),
    .rst_sync_n (prst_n)
  );

  reset_sync u_vclk_reset (
    .clk        (vclk),
    .rst_n      (vrst_pin),
    .test_mode  (1'b0),
    .rst_sync_n (vrst_n)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        cfg_ready;
  logic        cfg_enable;
  logic [15:0] cfg_low;
  logic [15:0] cfg_high;
  logic [3:0]  event_pulse = '0;

  reg_file #(
    .LANES (LANES)
  ) dut (
    .pclk                  (pclk),
    .prst_n                (prst_n),
    .vclk                  (vclk),
    .vrst_n                (vrst_n),
    .test_mode             (1'b0),
    .apb_psel              (psel),
    .apb_penable           (penable),
    .apb_pwrite            (pwrite),
    .apb_paddr             (paddr[11:2]),
    .apb_pwdata            (pwdata),
    .apb_prdata            (prdata),
    .apb_pready            (pready),
    .apb_pslverr           (pslverr),
    .irq                   (irq),
    .cfg_ready             (cfg_ready),
    .cfg_enable            (cfg_enable),
    .cfg_low               (cfg_low),
    .cfg_high              (cfg_high),
    .event_label_overflow  (event_pulse[0]),
    .event_record_overflow (event_pulse[1]),
    .event_frame_error     (event_pulse[2]),
    .event_volume_done     (event_pulse[3])
  );

  // ===========================================================================
  // Reset tree skew
  // ===========================================================================

  // The pclk half of the crossings is cleared by one link reset net. Each
  // flop that reads a synchronizer (the taken copies and the flag that a
  // transfer carries the latest write) gets its clear the skew later than
  // the synchronizers and the toggles: it is forced to the value it held
  // when the net fell, then to its reset value, and released. Where the
  // volume synchronizer has not been cleared by then, as with a reset taken
  // at a clock edge, the flop is released holding its value.
  realtime skew = 0.0;

  always @(negedge dut.pclk_link_rst_n) begin
    if (skew > 0.0) begin
      logic [2:0] volume_held;
      logic [2:0] sticky_held;
      logic       latest_held;
      volume_held = dut.volume_binary_taken;
      sticky_held = dut.sticky_taken;
      latest_held = dut.config_carries_latest;
      force dut.volume_binary_taken   = volume_held;
      force dut.sticky_taken          = sticky_held;
      force dut.config_carries_latest = latest_held;
      #(skew);
      if (dut.u_volume_sync.q === 3'b000) begin
        force dut.volume_binary_taken   = 3'b000;
        force dut.sticky_taken          = 3'b000;
        force dut.config_carries_latest = 1'b0;
      end
      release dut.volume_binary_taken;
      release dut.sticky_taken;
      release dut.config_carries_latest;
    end
  end

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int errors;
  int checks;
  int trial_errors;
  int wrong;
  int trial_phase;
  bit irq_watch;

  function automatic void fail(input string message);
    errors++;
    trial_errors++;
    if (trial_errors <= 4 && wrong < 6) begin
      $display("ERROR %0.3f ns, skew %0d ps, phase %0d: %s", $realtime, int'(skew * 1000.0), trial_phase, message);
    end
  endfunction

  // The interrupt stays low from the clear of EVENTS to the end of the trial
  always @(posedge pclk) begin
    if (irq_watch) begin
      checks++;
      if (irq !== 1'b0) begin
        fail($sformatf("irq %b after the vclk reset", irq));
        irq_watch = 1'b0;
      end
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
    if (pslverr !== 1'b0) begin
      fail($sformatf("pslverr %b on %h", pslverr, address));
    end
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

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic read_expect(input string what, input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(address, data);
    checks++;
    if (data !== wanted) begin
      fail($sformatf("%s reads %h, expected %h", what, data, wanted));
    end
  endtask

  // ===========================================================================
  // Trial
  // ===========================================================================

  // STATUS.CFG_BUSY read after the reset, at the same points in every trial
  logic [STATUS_POLLS-1:0] busy_seen [SKEWS][PHASES];

  task automatic align();
    longint position;
    do begin
      @(posedge pclk);
      position = longint'($realtime * 1000.0) % 40_000;
    end while (position != 10_000);
  endtask

  // One volume has ended, the interrupts are enabled, EVENTS is clear and a
  // write of THRESH is on its way to the vclk side when vrst_n falls, the
  // phase's part of a pclk period before a pclk edge.
  task automatic trial(input int skew_index, input int phase);
    realtime     ahead;
    logic [31:0] value;
    logic [31:0] status;

    trial_errors = 0;
    trial_phase  = phase;
    irq_watch    = 1'b0;

    // Both domains from reset, clocks in their reference phase
    align();
    prst_pin = 1'b0;
    vrst_pin = 1'b0;
    #(RST_LENGTH);
    prst_pin = 1'b1;
    vrst_pin = 1'b1;
    align();
    repeat (4) @(posedge pclk);

    // One volume end, and one event of each sticky kind
    @(posedge vclk);
    #(0.1);
    event_pulse = 4'hF;
    @(posedge vclk);
    #(0.1);
    event_pulse = 4'h0;
    repeat (8) @(posedge pclk);
    read_expect("VOLUMES after one volume", ADDRESS_VOLUMES, 32'd1);
    read_expect("EVENTS after the events", ADDRESS_EVENTS, 32'hF);
    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
    apb_write(ADDRESS_EVENTS, 32'hF);
    read_expect("EVENTS after the clear", ADDRESS_EVENTS, 32'h0);
    irq_watch = 1'b1;

    // A configuration in flight
    value = {16'hC000 ^ 16'(phase), 16'h0100 + 16'(phase)};
    apb_write(ADDRESS_THRESH, value);

    // vrst_n alone, the phase's share of a period before the second edge
    @(posedge pclk);
    ahead = (real'(phase) + 0.5) * PCLK_PERIOD / real'(PHASES);
    #(PCLK_PERIOD - ahead);
    vrst_pin = 1'b0;
    #(RST_LENGTH);
    vrst_pin = 1'b1;

    // CFG_BUSY from the first cycle after the reset until it falls
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      busy_seen[skew_index][phase][poll] = status[0];
    end
    checks++;
    if (status[0] !== 1'b0 || cfg_ready !== 1'b1 || {cfg_high, cfg_low} !== value) begin
      fail($sformatf("configuration %h not committed after the reset (STATUS %h, cfg_ready %b)",
                     {cfg_high, cfg_low}, status, cfg_ready));
    end
    if (skew_index > 0 && busy_seen[skew_index][phase] !== busy_seen[0][phase]) begin
      fail($sformatf("CFG_BUSY after the reset %b, without skew %b",
                     busy_seen[skew_index][phase], busy_seen[0][phase]));
    end

    repeat (10) @(posedge pclk);
    read_expect("VOLUMES after the vclk reset", ADDRESS_VOLUMES, 32'd1);
    read_expect("EVENTS after the vclk reset", ADDRESS_EVENTS, 32'h0);
    irq_watch = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  realtime skew_values [SKEWS] = '{0.0, 0.1, 0.2};

  initial begin
    errors = 0;
    checks = 0;
    prst_pin = 1'b0;
    vrst_pin = 1'b0;
    #(RST_LENGTH + 10.0);
    prst_pin = 1'b1;
    vrst_pin = 1'b1;
    for (int s = 0; s < SKEWS; s++) begin
      wrong = 0;
      skew  = skew_values[s];
      for (int phase = 0; phase < PHASES; phase++) begin
        trial(s, phase);
        if (trial_errors != 0) begin
          wrong++;
          if (wrong <= 8) begin
            $display("  skew %0d ps, phase %0d of %0d: %0d errors", int'(skew * 1000.0), phase, PHASES, trial_errors);
          end
        end
      end
      $display("skew %0d ps: %0d of %0d phases wrong", int'(skew * 1000.0), wrong, PHASES);
    end
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS reg_file_skew_tb");
    end else begin
      $display("FAIL reg_file_skew_tb: %0d errors", errors);
      $error("register file skew bench failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL reg_file_skew_tb: time-out");
    $error("register file skew bench timed out");
    $finish;
  end

endmodule
