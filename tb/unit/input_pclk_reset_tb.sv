// ---------------------------------------------------------------------------
// input_pclk_reset_tb.sv : pclk reset alone at the voxel input
// ---------------------------------------------------------------------------

module input_pclk_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_THRESH = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;

  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime VCLK_PERIOD = 8.0;
  localparam realtime RST_LENGTH  = 100.0;
  localparam realtime PRST_LENGTH = 100.0;
  localparam int      PHASES      = 160;
  localparam int      SKEWS       = 3;
  localparam int      BEATS       = 6;
  localparam int      TRANSFERS   = BEATS * 8 / LANES;
  localparam logic [15:0] VOXEL   = 16'h0200;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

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
  // Register file and voxel input
  // ===========================================================================

  logic             psel    = 1'b0;
  logic             penable = 1'b0;
  logic             pwrite  = 1'b0;
  logic [11:0]      paddr   = '0;
  logic [31:0]      pwdata  = '0;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  logic             irq;
  logic             cfg_ready;
  logic             cfg_enable;
  logic [15:0]      cfg_low;
  logic [15:0]      cfg_high;
  logic             event_frame_error;

  logic             vin_valid = 1'b0;
  logic             vin_ready;
  logic [127:0]     vin_data  = '0;
  logic             vin_sov   = 1'b0;
  logic             vin_eol   = 1'b0;
  logic             vin_eos   = 1'b0;
  logic             vin_eov   = 1'b0;

  logic             out_valid;
  logic [LANES-1:0] out_bits;
  logic             out_sov;
  logic             out_eol;
  logic             out_eos;
  logic             out_eov;

  reg_file #(
    .LANES (LANES)
  ) u_regs (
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
    .event_label_overflow  (1'b0),
    .event_record_overflow (1'b0),
    .event_frame_error     (event_frame_error),
    .event_volume_done     (1'b0)
  );

  voxel_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (vclk),
    .rst_n             (vrst_n),
    .vin_valid         (vin_valid),
    .vin_ready         (vin_ready),
    .vin_data          (vin_data),
    .vin_sov           (vin_sov),
    .vin_eol           (vin_eol),
    .vin_eos           (vin_eos),
    .vin_eov           (vin_eov),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .cfg_low           (cfg_low),
    .cfg_high          (cfg_high),
    .event_frame_error (event_frame_error),
    .out_valid         (out_valid),
    .out_ready         (1'b1),
    .out_bits          (out_bits),
    .out_sov           (out_sov),
    .out_eol           (out_eol),
    .out_eos           (out_eos),
    .out_eov           (out_eov)
  );

  // ===========================================================================
  // Settling of cfg_ready
  // ===========================================================================

  // The readers of cfg_ready take its fall through logic of different depth.
  // For the skew after each fall the flop is forced unknown, which stands
  // for a value that has reached some readers and not others, and then to
  // its reset value and released.
  realtime skew = 0.0;
  bit      settling = 1'b0;

  always @(negedge u_regs.cfg_ready) begin
    if (skew > 0.0 && !settling && u_regs.cfg_ready === 1'b0) begin
      settling = 1'b1;
      force u_regs.cfg_ready = 1'bx;
      #(skew);
      force u_regs.cfg_ready = 1'b0;
      release u_regs.cfg_ready;
      settling = 1'b0;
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
  bit trial_active;

  function automatic void fail(input string message);
    errors++;
    trial_errors++;
    if (trial_errors <= 4 && wrong < 6) begin
      $display("ERROR %0.3f ns, skew %0d ps, phase %0d: %s", $realtime, int'(skew * 1000.0), trial_phase, message);
    end
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  realtime last_vclk_edge;
  int      edges_since_fall;
  bit      ready_fell;
  bit      enabled_again;
  bit      start_taken;
  int      starts;
  int      transfers;
  bit      volume_ended;

  always @(posedge vclk) begin
    last_vclk_edge = $realtime;
  end

  // A reader can see cfg_ready change only at a vclk edge
  always @(cfg_ready) begin
    if (trial_active && !settling && skew == 0.0) begin
      checks++;
      if ($realtime != last_vclk_edge) begin
        fail($sformatf("cfg_ready changed to %b %0.3f ns after a vclk edge", cfg_ready,
                       $realtime - last_vclk_edge));
      end
    end
  end

  // Values before the edge
  always @(posedge vclk) begin
    if (trial_active) begin
      checks++;
      if ($isunknown({vin_ready, u_input.cfg_open, event_frame_error, out_valid})) begin
        fail($sformatf("vin_ready %b, cfg_open %b, event_frame_error %b, out_valid %b", vin_ready,
                       u_input.cfg_open, event_frame_error, out_valid));
      end
      if (event_frame_error === 1'b1) begin
        fail("frame error");
      end

      // The waiting sov beat is taken as a volume start, either before the
      // reset reaches the input or once software has enabled the block again.
      if (vin_valid === 1'b1 && vin_ready === 1'b1 && vin_sov === 1'b1) begin
        checks++;
        if (u_input.cfg_open !== 1'b1) begin
          fail($sformatf("beat with vin_sov accepted with cfg_open %b", u_input.cfg_open));
        end
        if (ready_fell && edges_since_fall > 1 && !enabled_again) begin
          fail($sformatf("beat with vin_sov accepted %0d vclk edges after cfg_ready fell, before the block was enabled again",
                         edges_since_fall));
        end
        start_taken = 1'b1;
      end
      if (ready_fell) begin
        edges_since_fall++;
        if (cfg_ready === 1'b1 && cfg_enable === 1'b1) begin
          enabled_again = 1'b1;
        end
      end

      // The volume leaves the input whole, once
      if (out_valid === 1'b1) begin
        checks++;
        if (volume_ended) begin
          fail("transfer after the end of the volume");
        end
        if (out_sov !== (transfers == 0)) begin
          fail($sformatf("out_sov %b on transfer %0d", out_sov, transfers));
        end
        if (out_bits !== '1) begin
          fail($sformatf("out_bits %b on transfer %0d", out_bits, transfers));
        end
        if (out_eov !== (transfers == TRANSFERS - 1)) begin
          fail($sformatf("out_eov %b on transfer %0d", out_eov, transfers));
        end
        starts += int'(out_sov === 1'b1);
        transfers++;
        volume_ended = out_eov === 1'b1;
      end
    end
  end

  always @(negedge cfg_ready) begin
    if (trial_active && !ready_fell) begin
      ready_fell       = 1'b1;
      edges_since_fall = 0;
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

  task automatic wait_committed(input logic enable);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      polls++;
    end while ((status[0] !== 1'b0 || cfg_ready !== 1'b1 || cfg_enable !== enable) && polls < 40);
    checks++;
    if (polls >= 40) begin
      fail($sformatf("configuration with ENABLE %b never committed", enable));
    end
  endtask

  // ===========================================================================
  // Voxel source
  // ===========================================================================

  // One volume of two beats a line, three lines and one slice, every voxel
  // void. The first beat is offered just after the vclk edge that follows
  // the fall of prst_n.
  int beat_index;

  task automatic present(input int index);
    vin_valid = 1'b1;
    vin_data  = {8{VOXEL}};
    vin_sov   = index == 0;
    vin_eol   = index % 2 == 1;
    vin_eos   = index == BEATS - 1;
    vin_eov   = index == BEATS - 1;
  endtask

  task automatic send_volume();
    int guard;
    beat_index = 0;
    guard      = 0;
    present(0);
    while (beat_index < BEATS && guard < 400) begin
      @(posedge vclk);
      guard++;
      if (vin_ready === 1'b1) begin
        beat_index++;
        #(0.2);
        if (beat_index < BEATS) begin
          present(beat_index);
        end else begin
          vin_valid = 1'b0;
          vin_sov   = 1'b0;
        end
      end
    end
    vin_valid = 1'b0;
  endtask

  // ===========================================================================
  // Trial
  // ===========================================================================

  task automatic align();
    longint position;
    do begin
      @(posedge vclk);
      position = longint'($realtime * 1000.0) % 40_000;
    end while (position != 4_370);
  endtask

  task automatic trial(input int phase);
    realtime ahead;
    int      guard;

    trial_errors  = 0;
    trial_phase   = phase;
    ready_fell    = 1'b0;
    enabled_again = 1'b0;
    start_taken   = 1'b0;
    starts        = 0;
    transfers     = 0;
    volume_ended  = 1'b0;

    // Both domains from reset, then the block enabled
    align();
    prst_pin = 1'b0;
    vrst_pin = 1'b0;
    #(RST_LENGTH);
    prst_pin = 1'b1;
    vrst_pin = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(ADDRESS_THRESH, {16'hC000, 16'h0100});
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_committed(1'b1);
    align();
    trial_active = 1'b1;

    // prst_n alone, the phase's share of a vclk period before the next edge
    ahead = (real'(phase) + 0.5) * VCLK_PERIOD / real'(PHASES);
    fork
      begin
        #(VCLK_PERIOD - ahead);
        prst_pin = 1'b0;
        #(PRST_LENGTH);
        prst_pin = 1'b1;
      end
      begin
        @(posedge vclk);
        #(0.2);
        send_volume();
      end
      begin
        // Software enables the block again once the resend has arrived
        #(VCLK_PERIOD + PRST_LENGTH);
        guard = 0;
        while (!(cfg_ready === 1'b1 && cfg_enable === 1'b0) && !start_taken && guard < 200) begin
          @(posedge vclk);
          guard++;
        end
        repeat (10) @(posedge vclk);
        apb_write(ADDRESS_CTRL, 32'h1);
        wait_committed(1'b1);
      end
    join_any
    wait fork;

    guard = 0;
    while (!volume_ended && guard < 200) begin
      @(posedge vclk);
      guard++;
    end
    repeat (4) @(posedge vclk);
    checks++;
    if (starts != 1 || transfers != TRANSFERS) begin
      fail($sformatf("%0d volume starts and %0d transfers left the input, expected 1 and %0d", starts, transfers,
                     TRANSFERS));
    end
    trial_active = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  realtime skew_values [SKEWS] = '{0.0, 0.1, 0.2};

  initial begin
    errors       = 0;
    checks       = 0;
    trial_active = 1'b0;
    prst_pin     = 1'b0;
    vrst_pin     = 1'b0;
    #(RST_LENGTH + 10.0);
    prst_pin = 1'b1;
    vrst_pin = 1'b1;
    for (int s = 0; s < SKEWS; s++) begin
      wrong = 0;
      skew  = skew_values[s];
      for (int phase = 0; phase < PHASES; phase++) begin
        trial(phase);
        wrong += int'(trial_errors != 0);
      end
      $display("skew %0d ps: %0d of %0d phases wrong", int'(skew * 1000.0), wrong, PHASES);
    end
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS input_pclk_reset_tb");
    end else begin
      $display("FAIL input_pclk_reset_tb: %0d errors", errors);
      $error("voxel input pclk reset bench failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL input_pclk_reset_tb: time-out");
    $error("voxel input pclk reset bench timed out");
    $finish;
  end

endmodule
