// ---------------------------------------------------------------------------
// scan_flush_tb.sv : shift test of every scan chain
// ---------------------------------------------------------------------------

module scan_flush_tb;

  localparam int  CHAINS       = 16;
  localparam int  PCLK_CHAIN   = 15;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  TAIL         = 64;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Inputs change at each multiple of the period, vclk rises half a period
  // later and pclk a quarter period after that, so that no input change
  // meets an edge.
  logic vclk;
  logic pclk;

  initial begin
    vclk = 0;
    #(SHIFT_PERIOD / 2.0);
    forever begin
      vclk = 1;
      #(SHIFT_PERIOD / 2.0);
      vclk = 0;
      #(SHIFT_PERIOD / 2.0);
    end
  end

  initial begin
    pclk = 0;
    #(SHIFT_PERIOD * 0.75);
    forever begin
      pclk = 1;
      #(SHIFT_PERIOD / 2.0);
      pclk = 0;
      #(SHIFT_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Device under test in shift mode
  // ===========================================================================

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  void_engine dut (
    .vclk        (vclk),
    .vrst_n      (1'b1),
    .pclk        (pclk),
    .prst_n      (1'b1),
    .vin_valid   (1'b0),
    .vin_data    (128'b0),
    .vin_sov     (1'b0),
    .vin_eol     (1'b0),
    .vin_eos     (1'b0),
    .vin_eov     (1'b0),
    .vin_ready   (),
    .mask_valid  (),
    .mask_data   (),
    .mask_eol    (),
    .mask_eos    (),
    .rec_tvalid  (),
    .rec_tdata   (),
    .rec_tlast   (),
    .rec_tready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Chain lengths
  // ===========================================================================

  int lengths [CHAINS];
  int longest;
  int missing;

  initial begin
    longest = 0;
    missing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), lengths[c]) || lengths[c] <= 0) begin
        missing = missing + 1;
        lengths[c] = 0;
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Each chain first gets zeros for longer than the longest chain, then a one
  // that marks the start, then its own pseudo-random bits. The zeros clear
  // the unknown start values and the marker gives the chain's delay.
  int          flush_cycles;
  int          total_cycles;
  bit          pattern [CHAINS][];

  function automatic void make_patterns();
    int unsigned state;
    flush_cycles = longest + 8;
    total_cycles = flush_cycles + 1 + longest + TAIL;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5679 + 32'h0101_0101 * c;
      pattern[c] = new[total_cycles];
      for (int n = 0; n < total_cycles; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (n < flush_cycles) begin
          pattern[c][n] = 1'b0;
        end else if (n == flush_cycles) begin
          pattern[c][n] = 1'b1;
        end else begin
          pattern[c][n] = state[7];
        end
      end
    end
  endfunction

  // ===========================================================================
  // Shifting and comparing
  // ===========================================================================

  int measured [CHAINS];
  int compared [CHAINS];
  int wrong    [CHAINS];
  int failures;

  task automatic judge_sample(input int shifts);
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] < 0 && shifts > flush_cycles && scan_out[c] === 1'b1) begin
        measured[c] = shifts - flush_cycles;
      end
      if (lengths[c] == 0 || shifts < lengths[c]) begin
        continue;
      end
      compared[c] = compared[c] + 1;
      if (scan_out[c] !== pattern[c][shifts - lengths[c]]) begin
        wrong[c] = wrong[c] + 1;
        if (wrong[c] <= 3) begin
          $error("scan flush: chain %0d after %0d shifts gives %b, expected bit %0d of its pattern, %b",
                 c, shifts, scan_out[c], shifts - lengths[c], pattern[c][shifts - lengths[c]]);
        end
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    failures = 0;
    scan_in  = '0;
    #0;
    if (missing > 0) begin
      $error("scan flush: %0d chains have no length (+chain_length_N=LENGTH)", missing);
      $display("SCAN FLUSH FAIL no chain lengths");
      $finish;
    end
    make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = -1;
      compared[c] = 0;
      wrong[c]    = 0;
    end
    $display("scan flush: %0d shifts at %0.1f ns on both clocks, the longest chain %0d flops",
             total_cycles, SHIFT_PERIOD, longest);

    // After n shifts the output shows the bit shifted in length shifts before.
    for (int shifts = 0; shifts <= total_cycles; shifts++) begin
      judge_sample(shifts);
      if (shifts < total_cycles) begin
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = pattern[c][shifts];
        end
        #(SHIFT_PERIOD);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] != lengths[c] || wrong[c] > 0 || compared[c] == 0) begin
        failures = failures + 1;
      end
      $display("chain %2d  %s  %5d flops  marker after %5s shifts  %5d bits compared  %5d wrong  %s",
               c, c == PCLK_CHAIN ? "pclk" : "vclk", lengths[c],
               measured[c] < 0 ? "no" : $sformatf("%0d", measured[c]), compared[c], wrong[c],
               (measured[c] == lengths[c] && wrong[c] == 0 && compared[c] > 0) ? "PASS" : "FAIL");
    end
    if (failures > 0) begin
      $error("scan flush: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FLUSH FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
