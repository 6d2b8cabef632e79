// ---------------------------------------------------------------------------
// reset_sync_clocked.sv : reset asserted and released on clock edges
// ---------------------------------------------------------------------------

module reset_sync_clocked (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // No reset on the stages: the output must change only at a clock edge,
  // so both assertion and release take two edges of clk.
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n};
  end

  // Scan testing drives the reset straight from the pin so it is controllable.
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
