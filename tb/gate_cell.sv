// ---------------------------------------------------------------------------
// gate_cell.sv : clock-gate cell as a level-sensitive latch
// ---------------------------------------------------------------------------

// The enable is held in a latch that is transparent while the clock is low,
// written as a latch rather than as a process on every input, so that the
// simulator evaluates the 900 gates of the block as logic.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
