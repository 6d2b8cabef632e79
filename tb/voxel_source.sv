// ---------------------------------------------------------------------------
// voxel_source.sv : voxel link driver with random valid gaps
// ---------------------------------------------------------------------------

module voxel_source (
  input  logic         clk,
  input  logic         vin_ready,
  output logic         vin_valid,
  output logic [127:0] vin_data,
  output logic         vin_sov,
  output logic         vin_eol,
  output logic         vin_eos,
  output logic         vin_eov
);

  localparam int DEPTH = 1 << 18;

  // ===========================================================================
  // State
  // ===========================================================================

  logic [131:0] beats [DEPTH];

  int           next_index;
  int           end_index;
  int           current_index;
  bit           presenting;
  bit           stray_pending;
  logic [131:0] stray_beat;
  bit           stray_presenting;
  bit           withdraw;

  int           gap_percent;
  int           gap_longest;
  int           gap_left;

  longint       cycle;
  int           accepted;
  int           strays_accepted;
  longint       last_accept_cycle;
  longint       stall_cycles;
  longint       slice_starts [$];
  int           sov_accepted;

  int unsigned  random_state;

  initial begin
    next_index        = 0;
    end_index         = 0;
    current_index     = 0;
    presenting        = 0;
    stray_pending     = 0;
    stray_beat        = '0;
    stray_presenting  = 0;
    withdraw          = 0;
    gap_percent       = 0;
    gap_longest       = 1;
    gap_left          = 0;
    cycle             = 0;
    accepted          = 0;
    strays_accepted   = 0;
    last_accept_cycle = 0;
    stall_cycles      = 0;
    sov_accepted      = 0;
    random_state      = 32'h1234_5678;
    vin_valid         = 0;
    vin_data          = '0;
    vin_sov           = 0;
    vin_eol           = 0;
    vin_eos           = 0;
    vin_eov           = 0;
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  function automatic void seed(int unsigned value);
    random_state = value | 32'h0000_0001;
  endfunction

  // ===========================================================================
  // Control
  // ===========================================================================

  function automatic void load(string file);
    $readmemh(file, beats);
  endfunction

  function automatic void set_gaps(int percent, int longest);
    gap_percent = percent;
    gap_longest = (longest < 1) ? 1 : longest;
  endfunction

  // Beats first to last - 1 are presented in order, each held until taken.
  function automatic void start(int first, int last);
    next_index = first;
    end_index  = last;
    gap_left   = 0;
    accepted   = 0;
  endfunction

  // The upstream block restarts: the beat on offer is withdrawn at the next edge.
  function automatic void abort();
    next_index    = end_index;
    stray_pending = 0;
    withdraw      = 1;
  endfunction

  function automatic void send_stray(logic [131:0] beat);
    stray_beat    = beat;
    stray_pending = 1;
  endfunction

  function automatic bit idle();
    return (next_index >= end_index) && !presenting && !stray_pending && !stray_presenting;
  endfunction

  function automatic bit is_slice_start(int index);
    if (beats[index][131]) begin
      return 1;
    end
    if (index == 0) begin
      return 1;
    end
    return beats[index - 1][129];
  endfunction

  function automatic void clear_statistics();
    slice_starts.delete();
    stall_cycles = 0;
  endfunction

  // ===========================================================================
  // Link
  // ===========================================================================

  // Outputs change at the falling edge, half a cycle before they are taken.
  always @(posedge clk) begin
    bit           drive;
    bit           next_valid;
    logic [131:0] next_beat;

    cycle = cycle + 1;

    if (vin_valid && vin_ready) begin
      last_accept_cycle = cycle;
      if (stray_presenting) begin
        strays_accepted  = strays_accepted + 1;
        stray_presenting = 0;
      end else begin
        accepted = accepted + 1;
        if (is_slice_start(current_index)) begin
          slice_starts.push_back(cycle);
        end
        if (beats[current_index][131]) begin
          sov_accepted = sov_accepted + 1;
        end
        presenting = 0;
      end
    end else if (vin_valid) begin
      stall_cycles = stall_cycles + 1;
    end

    if (withdraw) begin
      presenting       = 0;
      stray_presenting = 0;
      withdraw         = 0;
    end

    drive      = 0;
    next_valid = 0;
    next_beat  = '0;
    if (!presenting && !stray_presenting) begin
      drive = 1;
      if (stray_pending) begin
        stray_presenting = 1;
        stray_pending    = 0;
        next_valid       = 1;
        next_beat        = stray_beat;
      end else if (next_index < end_index) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end else begin
          current_index = next_index;
          next_index    = next_index + 1;
          presenting    = 1;
          next_valid    = 1;
          next_beat     = beats[current_index];
          if (gap_percent > 0 && random_below(100) < gap_percent) begin
            gap_left = 1 + random_below(gap_longest);
          end
        end
      end
    end

    if (drive) begin
      @(negedge clk);
      vin_valid = next_valid;
      if (next_valid) begin
        {vin_sov, vin_eol, vin_eos, vin_eov, vin_data} = next_beat;
      end
    end
  end

endmodule
