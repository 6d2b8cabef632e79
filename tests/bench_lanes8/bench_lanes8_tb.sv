// ---------------------------------------------------------------------------
// bench_lanes8_tb.sv : top-level testbench with the design at eight lanes
// ---------------------------------------------------------------------------

module bench_lanes8_tb;

  void_engine_tb u_bench ();

  defparam u_bench.dut.LANES = 8;

endmodule
