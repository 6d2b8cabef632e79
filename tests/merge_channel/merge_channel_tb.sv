// ---------------------------------------------------------------------------
// merge_channel_tb.sv : union-find side of the merge pair channel
// ---------------------------------------------------------------------------

module merge_channel_tb;

  void_engine_tb u_bench ();

  // ===========================================================================
  // Channel at the union-find's pins
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic [1:0]  valid;
  logic [15:0] lost;
  logic [15:0] survivor;
  logic [6:0]  room;
  logic        drain;
  logic        run_valid;
  logic        slice_done;

  assign clk        = u_bench.dut.u_union.clk;
  assign rst_n      = u_bench.dut.u_union.rst_n;
  assign valid      = u_bench.dut.u_union.merge_valid;
  assign lost       = u_bench.dut.u_union.merge_lost;
  assign survivor   = u_bench.dut.u_union.merge_survivor;
  assign room       = u_bench.dut.u_union.merge_room;
  assign drain      = u_bench.dut.u_union.merge_drain;
  assign run_valid  = u_bench.dut.u_union.run_valid;
  assign slice_done = u_bench.dut.u_union.slice_done;

  // ===========================================================================
  // Rules
  // ===========================================================================

  int  faults = 0;
  int  pairs = 0;
  int  double_cycles = 0;
  int  drain_cycles = 0;
  int  full_cycles = 0;
  bit  live = 1'b0;
  int  sent_before;
  int  room_before;
  bit  run_before;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) begin
      $display("ERROR %0t: merge channel: %s", $time, text);
    end
  endfunction

  // A pass registers no more pairs than the room less the pairs sent in its
  // own cycle, and they go out in the next. merge_drain comes from a flop set
  // by a cycle with no room, no pair and no run end going out, and while it
  // stands the labeler is held.
  always @(posedge clk) begin
    if (!rst_n) begin
      live = 1'b0;
    end else begin
      int sent;
      sent = int'(valid[0]) + int'(valid[1]);
      if (valid[1] && !valid[0]) begin
        fault("pair 1 without pair 0");
      end
      for (int k = 0; k < 2; k++) begin
        if (valid[k] && survivor[8*k +: 8] >= lost[8*k +: 8]) begin
          fault($sformatf("pair %0d loses %0d to %0d, which is not below it", k, lost[8*k +: 8], survivor[8*k +: 8]));
        end
      end
      if (valid == 2'b11 && (lost[7:0] == lost[15:8] || lost[7:0] == survivor[15:8] || survivor[7:0] == lost[15:8])) begin
        fault("the two pairs of one cycle share an identifier");
      end
      if (live) begin
        if (sent > room_before - sent_before) begin
          fault($sformatf("%0d pairs sent after a cycle with merge_room %0d and %0d pairs sent", sent, room_before,
                          sent_before));
        end
        if (drain && (room_before != 0 || sent_before != 0 || run_before)) begin
          fault($sformatf("merge_drain after a cycle with merge_room %0d, %0d pairs and run_valid %0d", room_before,
                          sent_before, run_before));
        end
      end
      if (drain && (sent != 0 || run_valid)) begin
        fault("a pair or a run end sent with merge_drain");
      end
      if (drain && slice_done) begin
        fault("merge_drain with slice_done");
      end
      pairs         += sent;
      double_cycles += int'(sent == 2);
      drain_cycles  += int'(drain);
      full_cycles   += int'(room == 7'd0);
      live        = 1'b1;
      sent_before = sent;
      room_before = int'(room);
      run_before  = run_valid;
    end
  end

  final begin
    $display("merge channel: %0d pairs, %0d cycles with two, %0d cycles with no room, %0d with merge_drain",
             pairs, double_cycles, full_cycles, drain_cycles);
    if (faults != 0) begin
      $display("MERGE CHANNEL FAIL %0d faults", faults);
    end else begin
      $display("MERGE CHANNEL PASS");
    end
  end

endmodule
