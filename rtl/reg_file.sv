// ---------------------------------------------------------------------------
// reg_file.sv : APB registers and configuration hand-over
// ---------------------------------------------------------------------------

module reg_file #(
  parameter int LANES = 8
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        vclk,
  input  logic        vrst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        cfg_ready,
  output logic        cfg_enable,
  output logic [15:0] cfg_low,
  output logic [15:0] cfg_high,

  input  logic        event_label_overflow,
  input  logic        event_record_overflow,
  input  logic        event_frame_error,
  input  logic        event_volume_done
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [9:0]  WORD_ID         = 10'd0;
  localparam logic [9:0]  WORD_CTRL       = 10'd1;
  localparam logic [9:0]  WORD_THRESH     = 10'd2;
  localparam logic [9:0]  WORD_STATUS     = 10'd3;
  localparam logic [9:0]  WORD_EVENTS     = 10'd4;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd5;
  localparam logic [9:0]  WORD_VOLUMES    = 10'd6;

  localparam logic [31:0] IDENTIFIER      = {16'h5645, 8'(LANES), 8'h01};
  localparam logic [15:0] RESET_LOW       = 16'h0000;
  localparam logic [15:0] RESET_HIGH      = 16'hFFFF;

  // ===========================================================================
  // Link resets
  // ===========================================================================

  // Both halves of every crossing are cleared while either domain is in reset,
  // so that neither half ever sees a toggle that the other half dropped. Each
  // half is cleared at an edge of its own clock, because registers of that
  // domain outside the link keep sampling it. The other half's clear then
  // reaches a synchronizer output no earlier than this half's clear.
  logic both_out_of_reset;
  logic pclk_link_rst_n;
  logic vclk_link_rst_n;

  assign both_out_of_reset = prst_n & vrst_n;

  reset_sync_clocked u_pclk_link_reset (
    .clk        (pclk),
    .rst_n      (both_out_of_reset),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_link_rst_n)
  );

  reset_sync_clocked u_vclk_link_reset (
    .clk        (vclk),
    .rst_n      (both_out_of_reset),
    .test_mode  (test_mode),
    .rst_sync_n (vclk_link_rst_n)
  );

  // ===========================================================================
  // APB decode
  // ===========================================================================

  logic [9:0]  word;
  logic        mapped;
  logic        sample;
  logic        write;
  logic        write_ctrl;
  logic        write_thresh;
  logic        write_events;
  logic        write_irq_enable;
  logic        config_write;

  assign word             = apb_paddr;
  assign mapped           = word <= WORD_VOLUMES;
  assign sample           = apb_psel & ~(apb_penable & apb_pready);
  assign write            = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign write_ctrl       = write & (word == WORD_CTRL);
  assign write_thresh     = write & (word == WORD_THRESH);
  assign write_events     = write & (word == WORD_EVENTS);
  assign write_irq_enable = write & (word == WORD_IRQ_ENABLE);
  assign config_write     = write_ctrl | write_thresh;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        ctrl_enable;
  logic [15:0] thresh_low;
  logic [15:0] thresh_high;
  logic [3:0]  irq_enable;
  logic [3:0]  events;
  logic [31:0] volumes;
  logic        cfg_busy;
  logic        vclk_in_reset;
  logic [3:0]  event_arrival;
  logic [2:0]  volume_increment;
  logic        config_done;
  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_ID:         read_value = IDENTIFIER;
      WORD_CTRL:       read_value = {31'b0, ctrl_enable};
      WORD_THRESH:     read_value = {thresh_high, thresh_low};
      WORD_STATUS:     read_value = {30'b0, vclk_in_reset, cfg_busy};
      WORD_EVENTS:     read_value = {28'b0, events};
      WORD_IRQ_ENABLE: read_value = {28'b0, irq_enable};
      WORD_VOLUMES:    read_value = volumes;
      default:         read_value = '0;
    endcase
  end

  // Read data and the error flag are taken before the access phase, because
  // the bus budget leaves no room for a decode between the pins.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b1;
      apb_pslverr <= sample & ~mapped;
      if (sample) begin
        apb_prdata <= read_value;
      end
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ctrl_enable <= 1'b0;
      thresh_low  <= RESET_LOW;
      thresh_high <= RESET_HIGH;
      irq_enable  <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write_thresh) begin
        thresh_low  <= apb_pwdata[15:0];
        thresh_high <= apb_pwdata[31:16];
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[3:0];
      end
    end
  end

  // Events, count and interrupt
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      events  <= '0;
      volumes <= '0;
      irq     <= 1'b0;
    end else begin
      events  <= (events & ~(apb_pwdata[3:0] & {4{write_events}})) | event_arrival;
      volumes <= volumes + 32'(volume_increment);
      irq     <= |(events & irq_enable);
    end
  end

  // Busy from a write until a transfer launched after it has been committed
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= config_write | (cfg_busy & ~config_done);
    end
  end

  sync_2ff u_vclk_reset_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (~vrst_n),
    .q     (vclk_in_reset)
  );

  // ===========================================================================
  // Configuration, pclk half
  // ===========================================================================

  logic        link_active;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_seen;
  logic        config_send_pending;
  logic        config_carries_latest;
  logic        config_idle;
  logic        config_launch;
  logic [32:0] config_hold;

  assign config_idle   = config_request == config_acknowledge_seen;
  assign config_launch = link_active & config_send_pending & config_idle;
  assign config_done   = config_carries_latest & config_idle;

  // A send is pending from the end of either reset and after every write, so
  // a reset of either domain alone brings the vclk side up to date.
  always_ff @(posedge pclk or negedge pclk_link_rst_n) begin
    if (!pclk_link_rst_n) begin
      link_active           <= 1'b0;
      config_request        <= 1'b0;
      config_send_pending   <= 1'b1;
      config_carries_latest <= 1'b0;
    end else begin
      link_active           <= 1'b1;
      config_request        <= config_request ^ config_launch;
      config_send_pending   <= config_write | (config_send_pending & ~config_launch);
      config_carries_latest <= ~config_write & (config_launch | config_carries_latest);
    end
  end

  // The holding register has no reset, so a pclk reset never changes a value
  // that the vclk half may be capturing.
  always_ff @(posedge pclk) begin
    if (config_launch) begin
      config_hold <= {ctrl_enable, thresh_high, thresh_low};
    end
  end

  hold_stable : assert property (
    @(posedge pclk) disable iff (!link_active) !config_idle |=> $stable(config_hold)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_link_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_seen)
  );

  // ===========================================================================
  // Configuration, vclk half
  // ===========================================================================

  logic config_request_seen;
  logic config_commit;

  sync_2ff u_request_sync (
    .clk   (vclk),
    .rst_n (vclk_link_rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  assign config_commit = config_request_seen ^ config_acknowledge;

  always_ff @(posedge vclk or negedge vclk_link_rst_n) begin
    if (!vclk_link_rst_n) begin
      config_acknowledge <= 1'b0;
      cfg_ready          <= 1'b0;
    end else begin
      config_acknowledge <= config_request_seen;
      cfg_ready          <= cfg_ready | config_commit;
    end
  end

  // The committed configuration belongs to the link, so a commit in the cycle
  // that the link reset asserts never survives it.
  always_ff @(posedge vclk or negedge vclk_link_rst_n) begin
    if (!vclk_link_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_high   <= RESET_HIGH;
      cfg_low    <= RESET_LOW;
    end else if (config_commit) begin
      cfg_enable <= config_hold[32];
      cfg_high   <= config_hold[31:16];
      cfg_low    <= config_hold[15:0];
    end
  end

  // ===========================================================================
  // Sticky events
  // ===========================================================================

  // Each event toggle waits for the pclk half to take the previous one, so a
  // burst of events at any clock ratio raises its bit at least once.
  logic [2:0] sticky_event;
  logic [2:0] sticky_pending;
  logic [2:0] sticky_toggle;
  logic [2:0] sticky_toggle_seen;
  logic [2:0] sticky_taken;
  logic [2:0] sticky_taken_seen;
  logic [2:0] sticky_send;

  assign sticky_event = {event_frame_error, event_record_overflow, event_label_overflow};
  assign sticky_send  = (sticky_pending | sticky_event) & ~(sticky_toggle ^ sticky_taken_seen);

  always_ff @(posedge vclk or negedge vclk_link_rst_n) begin
    if (!vclk_link_rst_n) begin
      sticky_pending <= '0;
      sticky_toggle  <= '0;
    end else begin
      sticky_pending <= (sticky_pending | sticky_event) & ~sticky_send;
      sticky_toggle  <= sticky_toggle ^ sticky_send;
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_sticky_sync (
    .clk   (pclk),
    .rst_n (pclk_link_rst_n),
    .d     (sticky_toggle),
    .q     (sticky_toggle_seen)
  );

  always_ff @(posedge pclk or negedge pclk_link_rst_n) begin
    if (!pclk_link_rst_n) begin
      sticky_taken <= '0;
    end else begin
      sticky_taken <= sticky_toggle_seen;
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_sticky_taken_sync (
    .clk   (vclk),
    .rst_n (vclk_link_rst_n),
    .d     (sticky_taken),
    .q     (sticky_taken_seen)
  );

  // ===========================================================================
  // Volume count
  // ===========================================================================

  // Volume ends cross as a Gray count, which stays exact while fewer than
  // eight volumes end between two pclk edges.
  logic [2:0] volume_gray;
  logic [2:0] volume_gray_seen;
  logic [2:0] volume_binary;
  logic [2:0] volume_binary_next;
  logic [2:0] volume_binary_seen;
  logic [2:0] volume_binary_taken;

  assign volume_binary[2]      = volume_gray[2];
  assign volume_binary[1]      = volume_gray[2] ^ volume_gray[1];
  assign volume_binary[0]      = volume_gray[2] ^ volume_gray[1] ^ volume_gray[0];
  assign volume_binary_next    = volume_binary + 3'd1;

  always_ff @(posedge vclk or negedge vclk_link_rst_n) begin
    if (!vclk_link_rst_n) begin
      volume_gray <= '0;
    end else if (event_volume_done) begin
      volume_gray <= volume_binary_next ^ (volume_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_volume_sync (
    .clk   (pclk),
    .rst_n (pclk_link_rst_n),
    .d     (volume_gray),
    .q     (volume_gray_seen)
  );

  assign volume_binary_seen[2] = volume_gray_seen[2];
  assign volume_binary_seen[1] = volume_gray_seen[2] ^ volume_gray_seen[1];
  assign volume_binary_seen[0] = volume_gray_seen[2] ^ volume_gray_seen[1] ^ volume_gray_seen[0];
  assign volume_increment      = volume_binary_seen - volume_binary_taken;

  always_ff @(posedge pclk or negedge pclk_link_rst_n) begin
    if (!pclk_link_rst_n) begin
      volume_binary_taken <= '0;
    end else begin
      volume_binary_taken <= volume_binary_seen;
    end
  end

  // ===========================================================================
  // Event arrival
  // ===========================================================================

  assign event_arrival = {volume_increment != 3'd0, sticky_toggle_seen ^ sticky_taken};

endmodule
