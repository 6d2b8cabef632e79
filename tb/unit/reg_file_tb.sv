// ---------------------------------------------------------------------------
// reg_file_tb.sv : register file and crossing unit bench
// ---------------------------------------------------------------------------

module reg_file_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_THRESH     = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h00C;
  localparam logic [11:0] ADDRESS_EVENTS     = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_VOLUMES    = 12'h018;

  localparam logic [32:0] RESET_CONFIG       = {1'b0, 16'hFFFF, 16'h0000};

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  realtime pclk_period = 20.0;
  realtime vclk_period = 8.0;
  realtime prst_length = 100.0;
  realtime vrst_length = 100.0;

  logic pclk     = 1'b0;
  logic vclk     = 1'b0;
  logic prst_pin = 1'b0;
  logic vrst_pin = 1'b0;
  logic prst_n;
  logic vrst_n;

  initial begin
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(vclk_period / 2.0);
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
  // Device under test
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
  // Bookkeeping
  // ===========================================================================

  int          errors;
  int          checks;
  bit          reset_acted;
  bit          legal_config [logic [32:0]];
  logic        model_enable;
  logic [31:0] model_thresh;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns (pclk %0.2f, vclk %0.2f): %s", $realtime, pclk_period, vclk_period, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s read %h, expected %h", what, seen, wanted));
    end
  endfunction

  function automatic logic [32:0] model_config();
    return {model_enable, model_thresh};
  endfunction

  function automatic void model_reset();
    model_enable     = 1'b0;
    model_thresh     = 32'hFFFF_0000;
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // No torn configuration is ever presented as ready
  always @(negedge vclk) begin
    if (reset_acted && cfg_ready === 1'b1) begin
      checks++;
      if (!legal_config.exists({cfg_enable, cfg_high, cfg_low})) begin
        fail($sformatf("cfg_ready with torn configuration %h", {cfg_enable, cfg_high, cfg_low}));
      end
    end
  end

  // Bus outputs while the pclk domain is in reset
  always @(posedge pclk) begin
    if (reset_acted && prst_n === 1'b0) begin
      checks++;
      if (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("bus outputs active in reset: pready %b pslverr %b irq %b", pready, pslverr, irq));
      end
    end
  end

  // First configuration presented after a reset. The link reset clears
  // cfg_ready at the second or third vclk edge after the pin falls.
  bit          watch_active;
  realtime     watch_start;
  int          watch_edges;
  bit          watch_dropped;
  bit          watch_seen;
  logic [32:0] watch_value;
  realtime     watch_time;

  always @(posedge vclk) begin
    if (watch_active && $realtime > watch_start) begin
      watch_edges++;
    end
  end

  always @(negedge vclk) begin
    if (watch_active && !watch_dropped && watch_edges >= 3) begin
      watch_dropped = 1'b1;
      checks++;
      if (cfg_ready !== 1'b0) begin
        fail("cfg_ready still 1 in reset");
      end
    end else if (watch_active && watch_dropped && !watch_seen && cfg_ready === 1'b1) begin
      watch_seen  = 1'b1;
      watch_value = {cfg_enable, cfg_high, cfg_low};
      watch_time  = $realtime;
    end
  end

  // Arrival edges of events and accesses, for the same-cycle cases
  realtime     arrival_time [4];
  realtime     write_edge_time;
  realtime     sample_edge_time;

  always @(negedge pclk) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.event_arrival[b]) begin
        arrival_time[b] = $realtime + pclk_period / 2.0;
      end
    end
    if (psel && penable && pready && pwrite) begin
      write_edge_time = $realtime + pclk_period / 2.0;
    end
    if (psel && !penable) begin
      sample_edge_time = $realtime + pclk_period / 2.0;
    end
  end

  // Interrupt rise
  realtime     irq_rise_time;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  // ===========================================================================
  // Bus and event tasks
  // ===========================================================================

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_vclk(input int cycles);
    repeat (cycles) @(posedge vclk);
  endtask

  task automatic apb_access(input  logic        write_access,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data,
                            output logic        error,
                            output realtime     done_time);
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
    error     = pslverr;
    @(posedge pclk);
    done_time = $realtime;
    #(0.2);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_wanted = 1'b0);
    logic [31:0] unused;
    logic        error;
    realtime     done;
    @(posedge pclk);
    apb_access(1'b1, address, data, unused, error, done);
    checks++;
    if (error !== error_wanted) begin
      fail($sformatf("write %h: pslverr %b", address, error));
    end
    if (address[11:2] == ADDRESS_CTRL[11:2]) begin
      model_enable = data[0];
    end
    if (address[11:2] == ADDRESS_THRESH[11:2]) begin
      model_thresh = data;
    end
    legal_config[model_config()] = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_wanted = 1'b0);
    logic    error;
    realtime done;
    @(posedge pclk);
    apb_access(1'b0, address, 32'h0, data, error, done);
    checks++;
    if (error !== error_wanted) begin
      fail($sformatf("read %h: pslverr %b", address, error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("register %h", address), data, wanted);
  endtask

  // One-cycle pulse; returns the vclk edge that samples it
  task automatic raise_events(input logic [3:0] mask, output realtime sample_time);
    @(posedge vclk);
    #(0.1);
    event_pulse = mask;
    @(posedge vclk);
    sample_time = $realtime;
    #(0.1);
    event_pulse = '0;
  endtask

  task automatic wait_config_settled();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b0 || cfg_ready !== 1'b1) && polls < 200);
    checks++;
    if (polls >= 200) begin
      fail("configuration never settled");
    end
  endtask

  task automatic power_up();
    prst_pin = 1'b0;
    vrst_pin = 1'b0;
    @(posedge pclk);
    @(posedge vclk);
    #(0.1);
    reset_acted = 1'b1;
    #(prst_length + vrst_length);
    #(0.9);
    prst_pin = 1'b1;
    #(1.7);
    vrst_pin = 1'b1;
    model_reset();
    wait_pclk(4);
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] identifier;
    logic [11:0] unmapped [5];
    identifier = {16'h5645, 8'(LANES), 8'h01};
    unmapped   = '{12'h01C, 12'h020, 12'h100, 12'hFFC, 12'h801};

    // Reset values
    read_expect(ADDRESS_ID, identifier);
    read_expect(ADDRESS_CTRL, 32'h0);
    read_expect(ADDRESS_THRESH, 32'hFFFF_0000);
    read_expect(ADDRESS_EVENTS, 32'h0);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0);
    read_expect(ADDRESS_VOLUMES, 32'h0);
    wait_config_settled();
    read_expect(ADDRESS_STATUS, 32'h0);

    // Read and write back
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    read_expect(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDRESS_CTRL, 32'h0);
    apb_write(ADDRESS_THRESH, 32'h1234_ABCD);
    read_expect(ADDRESS_THRESH, 32'h1234_ABCD);
    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h5);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // Read-only words ignore writes
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_VOLUMES, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ID, identifier);
    read_expect(ADDRESS_VOLUMES, 32'h0);

    // Byte addresses fall onto their word
    apb_write(12'h005, 32'h1);
    read_expect(12'h007, 32'h1);
    apb_write(12'h00B, 32'h00FF_0010);
    read_expect(12'h009, 32'h00FF_0010);

    // Unmapped words
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
      apb_read(address, data, 1'b1);
      expect_equal("unmapped word", data, 32'h0);
    end
    read_expect(ADDRESS_CTRL, 32'h1);
    read_expect(ADDRESS_THRESH, 32'h00FF_0010);
    read_expect(ADDRESS_EVENTS, 32'h0);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0);

    // pslverr only in the access phase of its own transfer
    apb_read(ADDRESS_ID, data);
    checks++;
    if (pslverr !== 1'b0) begin
      fail("pslverr after a mapped transfer");
    end
    wait_config_settled();
  endtask

  // ===========================================================================
  // Configuration hand-over
  // ===========================================================================

  task automatic test_config_latency();
    logic [31:0] status;
    logic [31:0] value;
    realtime     done;
    realtime     bound;
    logic [31:0] unused;
    logic        error;
    bound = 8.0 * pclk_period + 8.0 * vclk_period;

    for (int trial = 0; trial < 12; trial++) begin
      value = $urandom;
      @(posedge pclk);
      apb_access(1'b1, ADDRESS_THRESH, value, unused, error, done);
      model_thresh = value;
      legal_config[model_config()] = 1'b1;
      apb_read(ADDRESS_STATUS, status);
      checks++;
      if (status[0] !== 1'b1) begin
        fail("CFG_BUSY not set after a write");
      end
      do begin
        apb_read(ADDRESS_STATUS, status);
      end while (status[0] === 1'b1 && $realtime - done < 4.0 * bound);
      checks++;
      if ($realtime - done > bound + 3.0 * pclk_period) begin
        fail($sformatf("CFG_BUSY fell %0.1f ns after the write", $realtime - done));
      end
      checks++;
      if ({cfg_enable, cfg_high, cfg_low} !== model_config() || cfg_ready !== 1'b1) begin
        fail("CFG_BUSY fell before the configuration was committed");
      end
    end

    // Back-to-back writes: the last one wins
    for (int trial = 0; trial < 8; trial++) begin
      int writes;
      writes = 1 + $urandom_range(0, 4);
      for (int w = 0; w < writes; w++) begin
        if ($urandom_range(0, 3) == 0) begin
          apb_write(ADDRESS_CTRL, $urandom);
        end else begin
          apb_write(ADDRESS_THRESH, $urandom);
        end
        wait_pclk($urandom_range(0, 6));
      end
      wait_config_settled();
      checks++;
      if ({cfg_enable, cfg_high, cfg_low} !== model_config()) begin
        fail("last write did not win");
      end
    end
  endtask

  // A reset of one domain at an offset from the write that starts a transfer
  task automatic config_reset_trial(input bit pclk_domain, input realtime offset);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    logic        error;
    realtime     done;
    realtime     released;
    logic [32:0] allowed_first [$];
    bit          late_write;

    apb_write(ADDRESS_CTRL, 32'h1);
    wait_config_settled();
    value = $urandom;
    @(posedge pclk);
    apb_access(1'b1, ADDRESS_THRESH, value, unused, error, done);
    model_thresh = value;
    legal_config[model_config()] = 1'b1;

    #(offset);
    watch_active  = 1'b1;
    watch_start   = $realtime;
    watch_edges   = 0;
    watch_dropped = 1'b0;
    watch_seen    = 1'b0;
    if (pclk_domain) begin
      prst_pin = 1'b0;
      #(prst_length);
      prst_pin = 1'b1;
      model_reset();
    end else begin
      vrst_pin = 1'b0;
      #(vrst_length);
      vrst_pin = 1'b1;
    end
    released = $realtime;
    allowed_first.push_back(model_config());

    // Access in the first cycle after the reset ends
    late_write = $urandom_range(0, 1) == 1;
    @(posedge pclk);
    if (pclk_domain) begin
      apb_access(1'b0, ADDRESS_THRESH, 32'h0, data, error, done);
      expect_equal("THRESH in the first cycle after reset", data, 32'hFFFF_0000);
      checks++;
      if (error !== 1'b0) begin
        fail("pslverr in the first access after reset");
      end
    end else if (late_write) begin
      value = $urandom;
      apb_access(1'b1, ADDRESS_THRESH, value, unused, error, done);
      model_thresh = value;
      legal_config[model_config()] = 1'b1;
      allowed_first.push_back(model_config());
    end

    wait_config_settled();
    wait_vclk(2);
    checks++;
    if (!watch_dropped || !watch_seen) begin
      fail("no configuration presented after the reset");
    end else begin
      if (!(watch_value inside {allowed_first})) begin
        fail($sformatf("first configuration after %s reset at offset %0.2f: %h, allowed %p",
                       pclk_domain ? "pclk" : "vclk", offset, watch_value, allowed_first));
      end
      if (watch_time - released > 14.0 * pclk_period + 12.0 * vclk_period) begin
        fail($sformatf("configuration resent %0.1f ns after the reset", watch_time - released));
      end
    end
    watch_active = 1'b0;
    checks++;
    if ({cfg_enable, cfg_high, cfg_low} !== model_config()) begin
      fail($sformatf("configuration after reset %h, expected %h", {cfg_enable, cfg_high, cfg_low}, model_config()));
    end
    if (pclk_domain) begin
      read_expect(ADDRESS_CTRL, 32'h0);
    end
  endtask

  task automatic test_config_resets();
    realtime span;
    realtime step;
    span = 8.0 * pclk_period + 8.0 * vclk_period;
    step = (pclk_period < vclk_period ? pclk_period : vclk_period) / 3.1;
    for (int domain = 0; domain < 2; domain++) begin
      int trials;
      trials = 0;
      for (realtime offset = 0.0; offset < span; offset += step) begin
        config_reset_trial(domain == 0, offset);
        trials++;
      end
      $display("  %s reset across a configuration transfer: %0d offsets", domain == 0 ? "pclk" : "vclk", trials);
    end
  endtask

  // Writes while the vclk domain is held in reset
  task automatic test_write_in_vclk_reset();
    logic [31:0] status;
    vrst_pin = 1'b0;
    wait_pclk(6);
    apb_write(ADDRESS_THRESH, 32'hCAFE_0123);
    apb_read(ADDRESS_STATUS, status);
    expect_equal("STATUS in vclk reset", status, 32'h3);
    checks++;
    if (cfg_ready !== 1'b0) begin
      fail("cfg_ready in vclk reset");
    end
    wait_pclk(10);
    vrst_pin = 1'b1;
    wait_config_settled();
    read_expect(ADDRESS_STATUS, 32'h0);
    checks++;
    if ({cfg_enable, cfg_high, cfg_low} !== model_config()) begin
      fail("write in vclk reset not committed");
    end
  endtask

  // ===========================================================================
  // Events
  // ===========================================================================

  task automatic test_event_latency();
    realtime     sample;
    logic [31:0] volumes;
    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
    apb_read(ADDRESS_VOLUMES, volumes);
    for (int b = 0; b < 4; b++) begin
      for (int trial = 0; trial < 6; trial++) begin
        apb_write(ADDRESS_EVENTS, 32'hF);
        wait_pclk(2);
        checks++;
        if (irq !== 1'b0) begin
          fail("irq without events");
        end
        wait_vclk($urandom_range(0, 3));
        raise_events(4'(1 << b), sample);
        wait (irq === 1'b1);
        checks++;
        if (irq_rise_time - sample > 5.0 * pclk_period) begin
          fail($sformatf("event %0d reached EVENTS after %0.1f ns", b, irq_rise_time - sample - pclk_period));
        end
        wait_pclk(6);
        read_expect(ADDRESS_EVENTS, 32'(1 << b));
        if (b == 3) begin
          volumes++;
        end
        read_expect(ADDRESS_VOLUMES, volumes);
      end
    end

    // Interrupt only for enabled bits
    apb_write(ADDRESS_EVENTS, 32'hF);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h5);
    raise_events(4'hA, sample);
    wait_pclk(8);
    read_expect(ADDRESS_EVENTS, 32'hA);
    checks++;
    if (irq !== 1'b0) begin
      fail("irq from a disabled event");
    end
    apb_write(ADDRESS_IRQ_ENABLE, 32'h8);
    wait_pclk(2);
    checks++;
    if (irq !== 1'b1) begin
      fail("irq missing after enable");
    end
    apb_write(ADDRESS_EVENTS, 32'h8);
    wait_pclk(2);
    checks++;
    if (irq !== 1'b0) begin
      fail("irq after clear");
    end
    read_expect(ADDRESS_EVENTS, 32'h2);
    apb_write(ADDRESS_EVENTS, 32'hF);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
  endtask

  // Bursts of events at the highest rate the link keeps
  task automatic test_event_bursts();
    logic [31:0] volumes_start;
    logic [3:0]  mask;
    logic [3:0]  seen;
    int          count;
    int          length;
    bit          volume_allowed;
    for (int trial = 0; trial < 40; trial++) begin
      apb_write(ADDRESS_EVENTS, 32'hF);
      apb_read(ADDRESS_VOLUMES, volumes_start);
      length = 1 + $urandom_range(0, trial < 20 ? 2 : 40);
      count  = 0;
      seen   = '0;
      volume_allowed = 1'b1;
      @(posedge vclk);
      for (int k = 0; k < length; k++) begin
        #(0.1);
        mask = 4'($urandom);
        if (trial < 20) begin
          mask = 4'(1 << (trial % 4));
        end
        // Volume ends stay fewer than eight between two pclk edges
        if (!volume_allowed) begin
          mask[3] = 1'b0;
        end
        event_pulse = mask;
        seen        = seen | mask;
        count      += int'(mask[3]);
        @(posedge vclk);
        volume_allowed = pclk_period < 6.0 * vclk_period || !mask[3];
      end
      #(0.1);
      event_pulse = '0;
      wait_pclk(30);
      read_expect(ADDRESS_VOLUMES, volumes_start + 32'(count));
      read_expect(ADDRESS_EVENTS, 32'(seen));

      // Nothing more arrives once the burst has been taken
      apb_write(ADDRESS_EVENTS, 32'hF);
      wait_pclk(30);
      read_expect(ADDRESS_EVENTS, 32'h0);
      read_expect(ADDRESS_VOLUMES, volumes_start + 32'(count));
    end
  endtask

  // A clear or a read in the cycle that an event arrives
  task automatic test_event_same_cycle();
    realtime     sample;
    logic [31:0] data;
    logic [31:0] unused;
    logic        error;
    realtime     done;
    int          same_clear;
    int          same_read;
    int          delay;
    same_clear = 0;
    same_read  = 0;
    for (int trial = 0; trial < 120; trial++) begin
      bit          preset;
      logic [3:0]  start;
      bit          read_trial;
      preset     = $urandom_range(0, 1) == 1;
      read_trial = trial % 2 == 1;
      apb_write(ADDRESS_EVENTS, 32'hF);
      if (preset) begin
        raise_events(4'hF, sample);
        wait_pclk(8);
      end
      read_expect(ADDRESS_EVENTS, preset ? 32'hF : 32'h0);
      start = preset ? 4'hF : 4'h0;
      for (int b = 0; b < 4; b++) begin
        arrival_time[b] = 0.0;
      end
      delay = $urandom_range(0, 6);
      fork
        begin
          wait_vclk($urandom_range(0, 3));
          raise_events(4'hF, sample);
        end
        begin
          wait_pclk(delay);
          @(posedge pclk);
          apb_access(!read_trial, ADDRESS_EVENTS, 32'hF, data, error, done);
        end
      join
      wait_pclk(8);
      for (int b = 0; b < 4; b++) begin
        logic expected;
        if (read_trial) begin
          expected = arrival_time[b] < sample_edge_time ? 1'b1 : start[b];
          same_read += int'(arrival_time[b] == sample_edge_time);
          checks++;
          if (data[b] !== expected) begin
            fail($sformatf("read of EVENTS bit %0d in arrival cycle: %b", b, data[b]));
          end
        end else begin
          same_clear += int'(arrival_time[b] == write_edge_time);
        end
      end
      if (!read_trial) begin
        logic [3:0] wanted;
        for (int b = 0; b < 4; b++) begin
          wanted[b] = arrival_time[b] >= write_edge_time;
        end
        read_expect(ADDRESS_EVENTS, 32'(wanted));
      end
    end
    checks++;
    if (same_clear == 0 || same_read == 0) begin
      fail($sformatf("same-cycle cases not reached: clear %0d, read %0d", same_clear, same_read));
    end
    $display("  same-cycle clears %0d, reads %0d", same_clear, same_read);
    apb_write(ADDRESS_EVENTS, 32'hF);
  endtask

  // A reset of one domain at an offset from an event's toggle
  task automatic event_reset_trial(input bit pclk_domain, input realtime offset, input bit raise);
    realtime     sample;
    logic [31:0] base;
    logic [31:0] events_after;
    logic [31:0] volumes_after;
    logic [31:0] status;

    // Flip every toggle once, so half of the trials reset with toggles at 1
    raise_events(4'hF, sample);
    wait_pclk(10);
    apb_write(ADDRESS_EVENTS, 32'hF);
    apb_read(ADDRESS_VOLUMES, base);

    @(posedge vclk);
    fork
      begin
        if (raise) begin
          raise_events(4'hF, sample);
        end
      end
    join_none
    #(offset);
    if (pclk_domain) begin
      prst_pin = 1'b0;
      #(prst_length);
      prst_pin = 1'b1;
      model_reset();
    end else begin
      vrst_pin = 1'b0;
      #(vrst_length);
      vrst_pin = 1'b1;
    end
    @(posedge pclk);
    apb_read(ADDRESS_STATUS, status);
    wait_pclk(30);
    apb_read(ADDRESS_EVENTS, events_after);
    apb_read(ADDRESS_VOLUMES, volumes_after);

    checks++;
    if (pclk_domain) begin
      if (events_after !== 32'h0 || volumes_after !== 32'h0) begin
        fail($sformatf("after pclk reset EVENTS %h VOLUMES %0d", events_after, volumes_after));
      end
    end else if (!raise) begin
      if (events_after !== 32'h0 || volumes_after !== base) begin
        fail($sformatf("false event after vclk reset: EVENTS %h VOLUMES %0d from %0d", events_after, volumes_after, base));
      end
    end else begin
      if (volumes_after - base > 1 || events_after[3] !== (volumes_after != base) || events_after[31:4] !== 0) begin
        fail($sformatf("duplicated event after vclk reset: EVENTS %h VOLUMES %0d from %0d", events_after, volumes_after, base));
      end
      // Beyond the crossing window the events must have arrived
      if (offset > 2.0 * vclk_period + 4.0 * pclk_period && (events_after !== 32'hF || volumes_after !== base + 1)) begin
        fail($sformatf("event lost before vclk reset: EVENTS %h VOLUMES %0d from %0d", events_after, volumes_after, base));
      end
    end

    // No late arrival once settled
    apb_write(ADDRESS_EVENTS, 32'hF);
    wait_pclk(20);
    read_expect(ADDRESS_EVENTS, 32'h0);
    read_expect(ADDRESS_VOLUMES, volumes_after);
    if (pclk_domain) begin
      apb_write(ADDRESS_CTRL, 32'h1);
    end
    wait_config_settled();
  endtask

  task automatic test_event_resets();
    realtime span;
    realtime step;
    span = 2.0 * vclk_period + 6.0 * pclk_period;
    step = (pclk_period < vclk_period ? pclk_period : vclk_period) / 3.1;
    for (int domain = 0; domain < 2; domain++) begin
      int trial;
      trial = 0;
      for (realtime offset = 0.0; offset < span; offset += step) begin
        event_reset_trial(domain == 0, offset, trial % 3 != 2);
        trial++;
      end
      $display("  %s reset across an event transfer: %0d offsets", domain == 0 ? "pclk" : "vclk", trial);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic run_ratio(input realtime pclk_ns, input realtime vclk_ns);
    int errors_before;
    errors_before = errors;
    pclk_period   = pclk_ns;
    vclk_period   = vclk_ns;
    prst_length   = 5.0 * (pclk_ns > vclk_ns ? pclk_ns : vclk_ns);
    vrst_length   = prst_length;
    $display("pclk %0.2f ns, vclk %0.2f ns", pclk_ns, vclk_ns);
    power_up();
    test_registers();
    test_config_latency();
    test_write_in_vclk_reset();
    test_event_latency();
    test_event_bursts();
    test_event_same_cycle();
    test_config_resets();
    test_event_resets();
    $display("  errors %0d", errors - errors_before);
  endtask

  initial begin
    legal_config[RESET_CONFIG] = 1'b1;
    run_ratio(20.0, 8.0);
    run_ratio(20.0, 7.37);
    run_ratio(9.1, 8.0);
    run_ratio(6.3, 11.9);
    run_ratio(43.7, 8.0);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("REG_FILE_TB PASS");
    end else begin
      $display("REG_FILE_TB FAIL");
    end
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("REG_FILE_TB FAIL: watchdog");
    $finish;
  end

endmodule
