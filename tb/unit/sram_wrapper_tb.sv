// ---------------------------------------------------------------------------
// sram_wrapper_tb.sv : read timing of both SRAM wrappers
// ---------------------------------------------------------------------------

module sram_wrapper_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;

  logic        sp_enable;
  logic        sp_write;
  logic [8:0]  sp_address;
  logic [63:0] sp_write_data;
  logic [63:0] sp_read_data;

  logic        tp_read;
  logic [7:0]  tp_read_address;
  logic [31:0] tp_read_data;
  logic        tp_write;
  logic [7:0]  tp_write_address;
  logic [31:0] tp_write_data;

  logic [63:0] sp_model [512];
  logic [31:0] tp_model [256];
  logic [63:0] sp_expect [1];
  logic [31:0] tp_expect [1];
  logic        sp_expect_valid [1];
  logic        tp_expect_valid [1];
  logic [63:0] sp_last;
  logic [31:0] tp_last;
  int          errors = 0;
  int          checks = 0;

  always #4 clk = ~clk;

  sram_sp_512x64 u_sp (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sp_enable),
    .write      (sp_write),
    .address    (sp_address),
    .write_data (sp_write_data),
    .read_data  (sp_read_data)
  );

  sram_tp_256x32 u_tp (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (tp_read),
    .read_address  (tp_read_address),
    .read_data     (tp_read_data),
    .write         (tp_write),
    .write_address (tp_write_address),
    .write_data    (tp_write_data)
  );

  // ---------------------------------------------------------------------------
  // Random traffic, read data from the cycle after next
  // ---------------------------------------------------------------------------

  initial begin
    sp_enable = 1'b0;
    sp_write = 1'b0;
    sp_address = '0;
    sp_write_data = '0;
    tp_read = 1'b0;
    tp_write = 1'b0;
    tp_read_address = '0;
    tp_write_address = '0;
    tp_write_data = '0;
    sp_expect_valid[0] = 1'b0;
    tp_expect_valid[0] = 1'b0;
    @(negedge clk);

    // fill both memories first
    for (int a = 0; a < 512; a++) begin
      sp_enable = 1'b1;
      sp_write = 1'b1;
      sp_address = 9'(a);
      sp_write_data = {$urandom, $urandom};
      sp_model[a] = sp_write_data;
      tp_read = 1'b0;
      tp_write = (a < 256);
      tp_write_address = 8'(a);
      tp_write_data = $urandom;
      if (a < 256)
        tp_model[a] = tp_write_data;
      @(negedge clk);
    end

    for (int cycle = 0; cycle < 20000; cycle++) begin
      sp_enable = ($urandom % 4) != 0;
      sp_write = ($urandom % 3) == 0;
      sp_address = 9'($urandom);
      sp_write_data = {$urandom, $urandom};
      tp_read = ($urandom % 4) != 0;
      tp_read_address = 8'($urandom);
      tp_write = ($urandom % 2) == 0;
      do
        tp_write_address = 8'($urandom);
      while (tp_read && tp_write && tp_write_address == tp_read_address);
      tp_write_data = $urandom;
      @(negedge clk);
    end
    scan_en = 1'b1;
    $display("sram_wrapper_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "sram_wrapper_tb FAILED");
    $display("sram_wrapper_tb PASSED");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (sp_expect_valid[0])
      sp_last = sp_expect[0];
    if (tp_expect_valid[0])
      tp_last = tp_expect[0];
    sp_expect_valid[0] = sp_enable && !sp_write;
    sp_expect[0] = sp_model[sp_address];
    tp_expect_valid[0] = tp_read;
    tp_expect[0] = tp_model[tp_read_address];
    if (sp_enable && sp_write)
      sp_model[sp_address] = sp_write_data;
    if (tp_write)
      tp_model[tp_write_address] = tp_write_data;
  end

  always @(negedge clk) begin
    if (!scan_en && $time > 4200) begin
      checks++;
      if (sp_read_data !== sp_last) begin
        errors++;
        if (errors < 10)
          $display("%0t sp read_data %h expected %h", $time, sp_read_data, sp_last);
      end
      if (tp_read_data !== tp_last) begin
        errors++;
        if (errors < 10)
          $display("%0t tp read_data %h expected %h", $time, tp_read_data, tp_last);
      end
    end
  end

endmodule
