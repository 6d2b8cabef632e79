// ---------------------------------------------------------------------------
// sram_sp_512x64.sv : single-port 512x64 macro with read capture
// ---------------------------------------------------------------------------

module sram_sp_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        capture_clk;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    read_pending <= enable & ~write;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The macro output settles 6.5 ns after the clock, so it goes straight into
  // this flop with no logic in front; the gate stands in for a load enable.
  always_ff @(posedge capture_clk)
    read_data <= macro_data;

endmodule
