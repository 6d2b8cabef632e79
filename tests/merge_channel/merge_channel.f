// ---------------------------------------------------------------------------
// merge_channel.f : testbench with the merge channel watch on top
// ---------------------------------------------------------------------------
-f tb/bench.f
tests/merge_channel/merge_channel_tb.sv
