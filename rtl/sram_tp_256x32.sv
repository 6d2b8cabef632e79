// ---------------------------------------------------------------------------
// sram_tp_256x32.sv : two-port 256x32 macro with read capture
// ---------------------------------------------------------------------------

module sram_tp_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] macro_data;
  logic        read_pending;
  logic        capture_clk;

  // ---------------------------------------------------------------------------
  // Macro, port A reads, port B writes
  // ---------------------------------------------------------------------------

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    read_pending <= read;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The macro output settles 5.3 ns after the clock, so it goes straight into
  // this flop with no logic in front; the gate stands in for a load enable.
  always_ff @(posedge capture_clk)
    read_data <= macro_data;

endmodule
