// ---------------------------------------------------------------------------
// four_state.f : testbench with the unknown-value watch on top
// ---------------------------------------------------------------------------
-f tb/bench.f
tests/four_state/four_state_tb.sv
