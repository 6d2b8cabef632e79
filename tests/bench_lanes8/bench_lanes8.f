// ---------------------------------------------------------------------------
// bench_lanes8.f : testbench with the design at eight lanes
// ---------------------------------------------------------------------------
-f tb/bench.f
tests/bench_lanes8/bench_lanes8_tb.sv
