// ---------------------------------------------------------------------------
// four_state_tb.sv : unknown-value watch on the control outputs
// ---------------------------------------------------------------------------

module four_state_tb;

  void_engine_tb u_bench ();

  // ===========================================================================
  // Watched outputs
  // ===========================================================================

  localparam int CONTROLS = 9;

  localparam string NAMES [CONTROLS] = '{
    "vin_ready", "mask_valid", "mask_eol", "mask_eos", "rec_tvalid", "rec_tlast",
    "apb_pready", "apb_pslverr", "irq"
  };

  logic [CONTROLS-1:0] controls;

  assign controls = {u_bench.irq, u_bench.apb_pslverr, u_bench.apb_pready,
                     u_bench.rec_tlast, u_bench.rec_tvalid, u_bench.mask_eos,
                     u_bench.mask_eol, u_bench.mask_valid, u_bench.vin_ready};

  // ===========================================================================
  // Reset releases
  // ===========================================================================

  // Watching starts when both pins are first high after the power-up reset.
  bit     watching;
  int     vrst_releases;
  int     prst_releases;
  longint vclk_edges;
  longint pclk_edges;
  longint vclk_edges_in_reset;
  longint pclk_edges_in_reset;
  int     unknowns;
  int     first_after_release;

  initial begin
    watching            = 0;
    vrst_releases       = 0;
    prst_releases       = 0;
    vclk_edges          = 0;
    pclk_edges          = 0;
    vclk_edges_in_reset = 0;
    pclk_edges_in_reset = 0;
    unknowns            = 0;
    first_after_release = 0;
  end

  always @(posedge u_bench.vrst_n) begin
    vrst_releases = vrst_releases + 1;
    if (u_bench.prst_n === 1'b1) begin
      watching = 1;
    end
  end

  always @(posedge u_bench.prst_n) begin
    prst_releases = prst_releases + 1;
    if (u_bench.vrst_n === 1'b1) begin
      watching = 1;
    end
  end

  // ===========================================================================
  // Fault for the check's own test
  // ===========================================================================

  // With +unreset_vclk the vclk domain reset never reaches its flops, so that
  // they keep their unknown start values.
  initial begin
    if ($test$plusargs("unreset_vclk")) begin
      $display("four-state: fault, vclk domain reset held inactive");
      force u_bench.dut.vclk_rst_n = 1'b1;
    end
  end

  // ===========================================================================
  // Checks at every edge
  // ===========================================================================

  // The values are taken as each edge arrives, before the flops behind it
  // update, which is what a receiver at that edge captures.
  bit vclk_pending;
  bit pclk_pending;

  initial begin
    vclk_pending = 0;
    pclk_pending = 0;
  end

  always @(posedge u_bench.vrst_n or posedge u_bench.prst_n) begin
    vclk_pending = 1;
    pclk_pending = 1;
  end

  function automatic void judge(string clock_name, bit in_reset);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $error("four-state: %s is %b at a %s edge at %0t%s", NAMES[i], controls[i], clock_name,
                 $realtime, in_reset ? " (a reset pin low)" : "");
        end
      end
    end
  endfunction

  always @(posedge u_bench.vclk) begin
    if (watching) begin
      vclk_edges = vclk_edges + 1;
      if (u_bench.vrst_n !== 1'b1 || u_bench.prst_n !== 1'b1) begin
        vclk_edges_in_reset = vclk_edges_in_reset + 1;
      end else if (vclk_pending) begin
        first_after_release = first_after_release + 1;
        vclk_pending = 0;
      end
      judge("vclk", u_bench.vrst_n !== 1'b1 || u_bench.prst_n !== 1'b1);
    end
  end

  always @(posedge u_bench.pclk) begin
    if (watching) begin
      pclk_edges = pclk_edges + 1;
      if (u_bench.vrst_n !== 1'b1 || u_bench.prst_n !== 1'b1) begin
        pclk_edges_in_reset = pclk_edges_in_reset + 1;
      end else if (pclk_pending) begin
        first_after_release = first_after_release + 1;
        pclk_pending = 0;
      end
      judge("pclk", u_bench.vrst_n !== 1'b1 || u_bench.prst_n !== 1'b1);
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  final begin
    $display("four-state: %0d vrst_n and %0d prst_n releases, %0d vclk and %0d pclk edges watched (%0d and %0d with a reset pin low), %0d first edges after a release",
             vrst_releases, prst_releases, vclk_edges, pclk_edges, vclk_edges_in_reset,
             pclk_edges_in_reset, first_after_release);
    if (!watching || vclk_edges == 0 || pclk_edges == 0) begin
      $display("FOUR-STATE FAIL no edge was watched");
    end else if (unknowns > 0) begin
      $display("FOUR-STATE FAIL %0d unknown control values", unknowns);
    end else begin
      $display("FOUR-STATE PASS");
    end
  end

endmodule
