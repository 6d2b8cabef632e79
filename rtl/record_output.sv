// ---------------------------------------------------------------------------
// record_output.sv : AXI4-Stream stage sending one record as six beats
// ---------------------------------------------------------------------------

module record_output (
  input  logic         clk,
  input  logic         out_rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [383:0] record_data,
  output logic         busy,
  output logic         rec_tvalid,
  output logic [63:0]  rec_tdata,
  output logic         rec_tlast,
  input  logic         rec_tready
);

  logic [383:0] held;
  logic [2:0]   beat;
  logic         advance;
  logic         held_clk;

  assign advance = rec_tvalid & rec_tready;

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Beats leave from the low end, so the beat on the port is always bits
  // 63:0 and rec_tdata comes straight from flops. The record has no reset,
  // because rec_tvalid guards it and a reset tree to 384 flops near the
  // north edge would cost more than it gives.
  always_ff @(posedge held_clk) begin
    if (load) begin
      held <= record_data;
    end else begin
      held <= {64'd0, held[383:64]};
    end
  end

  assign rec_tdata = held[63:0];

  // ---------------------------------------------------------------------------
  // Beat control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tlast  <= 1'b0;
      beat       <= 3'd0;
    end else if (load) begin
      rec_tvalid <= 1'b1;
      rec_tlast  <= 1'b0;
      beat       <= 3'd0;
    end else if (advance) begin
      rec_tvalid <= !rec_tlast;
      rec_tlast  <= (beat == 3'd4);
      beat       <= beat + 3'd1;
    end
  end

  assign busy = rec_tvalid;

  // The resolver loads a record only into an empty stage.
  load_into_empty : assert property (@(posedge clk) load |-> !rec_tvalid);

endmodule
