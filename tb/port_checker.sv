// ---------------------------------------------------------------------------
// port_checker.sv : protocol assertions on the block's ports
// ---------------------------------------------------------------------------

module port_checker (
  input  logic        vclk,
  input  logic        pclk,
  input  logic        vrst_n,
  input  logic        prst_n,
  input  logic        vin_ready,
  input  logic        mask_valid,
  input  logic [7:0]  mask_data,
  input  logic        mask_eol,
  input  logic        mask_eos,
  input  logic        rec_tvalid,
  input  logic [63:0] rec_tdata,
  input  logic        rec_tlast,
  input  logic        rec_tready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq,
  input  logic        test_mode
);

  int      errors;
  string   first_error;
  realtime first_error_time;
  bit      powered;
  realtime last_vclk_edge;
  realtime last_reset_change;

  initial begin
    errors            = 0;
    first_error       = "";
    first_error_time  = 0.0;
    powered           = 0;
    last_vclk_edge    = -1.0;
    last_reset_change = -1.0;
  end

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error      = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) begin
      $display("ERROR %0t ports: %s", $realtime, message);
    end
  endfunction

  // Known values are judged only once both resets have acted at power-up.
  always @(posedge vclk) begin
    last_vclk_edge = $realtime;
    if (!vrst_n && !prst_n) begin
      powered = 1;
    end
  end

  always @(vrst_n or prst_n) begin
    last_reset_change = $realtime;
  end

  // ===========================================================================
  // Reset release
  // ===========================================================================

  // Each domain leaves reset through a two-stage synchronizer, so the ports
  // behind a reset stay closed at the first two edges of their clock after
  // the pin rises. In test mode the pin acts directly.
  int vclk_release_edges;
  int pclk_release_edges;
  bit vclk_release_synchronized;
  bit pclk_release_synchronized;

  initial begin
    vclk_release_edges = 2;
    pclk_release_edges = 2;
  end

  always @(posedge vrst_n) begin
    vclk_release_edges        = 0;
    vclk_release_synchronized = !test_mode;
  end

  always @(posedge prst_n) begin
    pclk_release_edges        = 0;
    pclk_release_synchronized = !test_mode;
  end

  always @(posedge vclk) begin
    if (vrst_n && vclk_release_edges < 2) begin
      vclk_release_edges = vclk_release_edges + 1;
      if (vclk_release_synchronized && (vin_ready || mask_valid)) begin
        fail($sformatf("vin_ready %b or mask_valid %b at vclk edge %0d after vrst_n rose",
                       vin_ready, mask_valid, vclk_release_edges));
      end
    end
  end

  always @(posedge pclk) begin
    if (prst_n && pclk_release_edges < 2) begin
      pclk_release_edges = pclk_release_edges + 1;
      if (pclk_release_synchronized && (apb_pready || apb_pslverr || irq)) begin
        fail($sformatf("apb_pready %b, apb_pslverr %b or irq %b at pclk edge %0d after prst_n rose",
                       apb_pready, apb_pslverr, irq, pclk_release_edges));
      end
    end
  end

  // ===========================================================================
  // Record stream
  // ===========================================================================

  // Both resets together clear the output stage, so only they release it.
  property record_beat_holds;
    @(posedge vclk) disable iff (!vrst_n && !prst_n)
      rec_tvalid && !rec_tready |=> rec_tvalid && $stable(rec_tdata) && $stable(rec_tlast);
  endproperty

  assert property (record_beat_holds)
    else fail("record beat changed or withdrawn before it was accepted");

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The output stage is cleared asynchronously while both pins are low.
  property output_stage_cleared;
    @(posedge vclk) !vrst_n && !prst_n |-> !rec_tvalid;
  endproperty

  assert property (output_stage_cleared)
    else fail("rec_tvalid high at a vclk edge with both resets low");

  property vclk_ports_closed_in_reset;
    @(posedge vclk) !vrst_n |-> !vin_ready && !mask_valid;
  endproperty

  assert property (vclk_ports_closed_in_reset)
    else fail("vin_ready or mask_valid high at a vclk edge with vrst_n low");

  property apb_closed_in_reset;
    @(posedge pclk) !prst_n |-> !apb_pready && !apb_pslverr && !irq;
  endproperty

  assert property (apb_closed_in_reset)
    else fail("apb_pready, apb_pslverr or irq high at a pclk edge with prst_n low");

  property apb_closed_in_reset_fine;
    @(posedge vclk) !prst_n |-> !apb_pready && !apb_pslverr && !irq;
  endproperty

  assert property (apb_closed_in_reset_fine)
    else fail("apb_pready, apb_pslverr or irq high while prst_n is low");

  // ===========================================================================
  // Registered outputs
  // ===========================================================================

  // The source changes its outputs at the falling edge, so a path from
  // vin_valid to vin_ready would show as a change between rising edges. Changes
  // with vrst_n low come from its asynchronous assertion.
  always @(vin_ready or mask_valid or rec_tvalid) begin
    if (powered && vrst_n && $realtime != last_vclk_edge && $realtime != last_reset_change) begin
      fail($sformatf("vin_ready %b, mask_valid %b or rec_tvalid %b changed between vclk edges",
                     vin_ready, mask_valid, rec_tvalid));
    end
  end

  // ===========================================================================
  // Known values
  // ===========================================================================

  property vclk_controls_known;
    @(posedge vclk) powered |-> !$isunknown({vin_ready, mask_valid, rec_tvalid});
  endproperty

  assert property (vclk_controls_known)
    else fail("unknown value on vin_ready, mask_valid or rec_tvalid");

  property mask_known;
    @(posedge vclk) powered && mask_valid |-> !$isunknown({mask_data, mask_eol, mask_eos});
  endproperty

  assert property (mask_known)
    else fail("unknown value on a valid mask beat");

  property record_known;
    @(posedge vclk) powered && rec_tvalid |-> !$isunknown({rec_tdata, rec_tlast});
  endproperty

  assert property (record_known)
    else fail("unknown value on a valid record beat");

  property apb_known;
    @(posedge pclk) powered |-> !$isunknown({apb_pready, irq})
                               && !(apb_psel && apb_penable && apb_pready && $isunknown({apb_prdata, apb_pslverr}));
  endproperty

  assert property (apb_known)
    else fail("unknown value on apb_pready, irq, or the data of a completing transfer");

endmodule
