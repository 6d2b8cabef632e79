// ---------------------------------------------------------------------------
// mask_checker.sv : opened-mask monitor and beat comparison
// ---------------------------------------------------------------------------

module mask_checker (
  input  logic       clk,
  input  logic       vrst_n,
  input  logic       mask_valid,
  input  logic [7:0] mask_data,
  input  logic       mask_eol,
  input  logic       mask_eos
);

  localparam int DEPTH = 1 << 18;

  localparam int MODE_QUIET  = 0;
  localparam int MODE_CHECK  = 1;
  localparam int MODE_IGNORE = 2;

  // ===========================================================================
  // State
  // ===========================================================================

  logic [9:0] expected [DEPTH];
  int         mode;
  int         index;
  int         limit;
  bit         zero_data;
  bit         either;
  bit         seen_set_bits;
  bit         seen_blank_only;

  int         lanes;
  longint     cycle;
  longint     previous_beat_cycle;
  longint     last_beat_cycle;
  int         beats_seen;
  int         line;
  int         slice;
  int         column;

  int         errors;
  string      first_error;
  realtime    first_error_time;

  initial begin
    mode                = MODE_QUIET;
    index               = 0;
    limit               = 0;
    zero_data           = 0;
    either              = 0;
    seen_set_bits       = 0;
    seen_blank_only     = 0;
    lanes               = 8;
    cycle               = 0;
    previous_beat_cycle = -10;
    last_beat_cycle     = 0;
    beats_seen          = 0;
    line                = 0;
    slice               = 0;
    column              = 0;
    errors              = 0;
    first_error         = "";
    first_error_time    = 0.0;
  end

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error      = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) begin
      $display("ERROR %0t mask: %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Control
  // ===========================================================================

  function automatic void load(string file);
    $readmemh(file, expected);
  endfunction

  // Beats first to last - 1 of the file are due next; with blank set they
  // are due with every mask bit 0 (a volume thresholded to nothing).
  function automatic void expect_beats(int first, int last, bit blank);
    mode      = MODE_CHECK;
    index     = first;
    limit     = last;
    zero_data = blank;
    either    = 0;
    line      = 0;
    slice     = 0;
    column    = 0;
  endfunction

  // Each beat may match the file or the blank volume; which one the volume
  // followed is judged afterwards from the two flags.
  function automatic void expect_either(int first, int last);
    expect_beats(first, last, 0);
    either          = 1;
    seen_set_bits   = 0;
    seen_blank_only = 0;
  endfunction

  function automatic void expect_none();
    mode = MODE_QUIET;
  endfunction

  function automatic void ignore();
    mode = MODE_IGNORE;
  endfunction

  function automatic bit done();
    return (mode == MODE_CHECK) && (index >= limit);
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  // The port has no ready, so a beat is seen on every edge with mask_valid.
  always @(posedge clk) begin
    logic [9:0] beat;
    logic [9:0] due;

    cycle = cycle + 1;
    if (mask_valid) begin
      beat       = {mask_eol, mask_eos, mask_data};
      beats_seen = beats_seen + 1;

      if (lanes == 4 && cycle - previous_beat_cycle < 2) begin
        fail("two mask beats in consecutive cycles at LANES = 4");
      end
      if (mask_eos && !mask_eol) begin
        fail("mask_eos without mask_eol");
      end

      case (mode)
        MODE_QUIET: begin
          fail($sformatf("mask beat %h where none is due", beat));
        end
        MODE_CHECK: begin
          if (index >= limit) begin
            fail($sformatf("extra mask beat %h after the %0d expected", beat, limit));
          end else begin
            due = expected[index];
            if (zero_data) begin
              due[7:0] = 8'h00;
            end
            if (either && beat !== due && beat === {due[9:8], 8'h00}) begin
              seen_blank_only = 1;
            end else if (either && beat === due && due[7:0] != 8'h00) begin
              seen_set_bits = 1;
            end else if (beat !== due) begin
              fail($sformatf("mask beat %0d (slice %0d line %0d x %0d): got eol %b eos %b data %h, expected eol %b eos %b data %h",
                             index, slice, line, column * 8, beat[9], beat[8], beat[7:0], due[9], due[8], due[7:0]));
            end
            column = column + 1;
            if (due[9]) begin
              column = 0;
              line   = line + 1;
            end
            if (due[8]) begin
              line  = 0;
              slice = slice + 1;
            end
            index = index + 1;
          end
        end
        default: begin
        end
      endcase

      previous_beat_cycle = cycle;
      last_beat_cycle     = cycle;
    end
  end

  // No mask beat of the volume in progress may follow a vclk reset.
  always @(negedge vrst_n) begin
    mode = MODE_QUIET;
  end

endmodule
