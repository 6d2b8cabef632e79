// ---------------------------------------------------------------------------
// reset_sync_tb.sv : reset synchronizer assertion and release
// ---------------------------------------------------------------------------

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_sync_n;

  always #4 clk = ~clk;

  reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  int errors = 0;
  int edges = 0;

  always @(posedge clk)
    edges++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  // Functional mode: the output falls with the pin, without a clock edge,
  // and rises at the second rising edge after the pin is released.
  task automatic functional_reset(int low_edges, int phase_ps);
    int released_at;
    test_mode = 1'b0;
    @(posedge clk);
    #(phase_ps * 1ps);
    rst_n = 1'b0;
    #1ps;
    if (rst_sync_n !== 1'b0)
      fail("output still released 1 ps after the pin was asserted");
    repeat (low_edges) @(posedge clk);
    #(phase_ps * 1ps);
    rst_n = 1'b1;
    released_at = edges;
    #1ps;
    if (rst_sync_n !== 1'b0)
      fail("output released with the pin, before any clock edge");
    while (edges < released_at + 2) begin
      @(posedge clk);
      #1ps;
      if (edges < released_at + 2 && rst_sync_n !== 1'b0)
        fail($sformatf("output released %0d edges after the pin", edges - released_at));
    end
    if (rst_sync_n !== 1'b1)
      fail("output still in reset two edges after the pin was released");
  endtask

  // Shift mode: the output is the pin, at any time.
  task automatic shift_mode_reset(int phase_ps);
    test_mode = 1'b1;
    @(posedge clk);
    #(phase_ps * 1ps);
    rst_n = 1'b0;
    #1ps;
    if (rst_sync_n !== 1'b0)
      fail("shift mode: output not asserted with the pin");
    #(3000ps);
    rst_n = 1'b1;
    #1ps;
    if (rst_sync_n !== 1'b1)
      fail("shift mode: output not released with the pin");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int i = 0; i < 200; i++)
      functional_reset($urandom_range(1, 6), $urandom_range(100, 7900));
    for (int i = 0; i < 50; i++)
      shift_mode_reset($urandom_range(100, 7900));

    // back to functional mode from shift mode, as after a scan session
    functional_reset(2, 2000);

    if (errors == 0)
      $display("PASS reset_sync_tb");
    else
      $display("FAIL reset_sync_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL reset_sync_tb: time-out");
    $finish;
  end

endmodule
