// ---------------------------------------------------------------------------
// record_checker.sv : record sink with backpressure and set comparison
// ---------------------------------------------------------------------------

module record_checker (
  input  logic        clk,
  input  logic        vrst_n,
  input  logic        prst_n,
  input  logic        rec_tvalid,
  input  logic [63:0] rec_tdata,
  input  logic        rec_tlast,
  output logic        rec_tready
);

  localparam int DEPTH = 1 << 12;

  localparam int MODE_QUIET  = 0;
  localparam int MODE_CHECK  = 1;
  localparam int MODE_IGNORE = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_HOLD   = 3;

  // ===========================================================================
  // State
  // ===========================================================================

  logic [399:0] expected [DEPTH];
  bit           matched  [DEPTH];
  int           count;
  int           range_first;
  int           range_last;
  int           matched_count;
  int           group_first;
  int           mode;
  bit           loose;

  logic [383:0] leftovers [$];
  bit           leftover_allowed;
  bit           leftover_any;
  int           leftover_quiet;
  int           leftovers_taken;

  logic [383:0] assembling;
  int           beat_index;
  longint       cycle;
  longint       last_beat_cycle;
  longint       last_hold_cycle;
  int           records_seen;
  int           beats_seen;

  longint       voxel_sum;
  int           label_overflow_records;
  int           record_overflow_records;
  int           saturated_records;

  int           ready_mode;
  int           ready_percent;
  int           burst_left;
  int           burst_longest;
  int unsigned  random_state;

  int           errors;
  string        first_error;
  realtime      first_error_time;

  initial begin
    count                   = 0;
    range_first             = 0;
    range_last              = 0;
    matched_count           = 0;
    group_first             = 0;
    mode                    = MODE_QUIET;
    loose                   = 0;
    leftover_allowed        = 0;
    leftover_any            = 0;
    leftover_quiet          = 0;
    leftovers_taken         = 0;
    assembling              = '0;
    beat_index              = 0;
    cycle                   = 0;
    last_beat_cycle         = 0;
    last_hold_cycle         = 0;
    records_seen            = 0;
    beats_seen              = 0;
    voxel_sum               = 0;
    label_overflow_records  = 0;
    record_overflow_records = 0;
    saturated_records       = 0;
    ready_mode              = READY_ALWAYS;
    ready_percent           = 100;
    burst_left              = 0;
    burst_longest           = 1;
    random_state            = 32'h8765_4321;
    errors                  = 0;
    first_error             = "";
    first_error_time        = 0.0;
    rec_tready              = 1;
  end

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error      = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) begin
      $display("ERROR %0t records: %s", $realtime, message);
    end
  endfunction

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

  function automatic void load(string file, int records_in_file);
    $readmemh(file, expected);
    count = records_in_file;
  endfunction

  // Records first to last - 1 of the file are due next, in group order.
  function automatic void expect_range(int first, int last, bit compare_loosely);
    mode          = MODE_CHECK;
    loose         = compare_loosely;
    range_first   = first;
    range_last    = last;
    matched_count = 0;
    group_first   = first;
    voxel_sum               = 0;
    label_overflow_records  = 0;
    record_overflow_records = 0;
    saturated_records       = 0;
    for (int i = 0; i < count; i++) begin
      matched[i] = 0;
    end
  endfunction

  function automatic void expect_records(bit compare_loosely);
    expect_range(0, count, compare_loosely);
  endfunction

  // The next check expects no record at all (a volume with no void).
  function automatic void expect_empty();
    expect_range(0, 0, 0);
  endfunction

  function automatic void expect_none();
    mode = MODE_QUIET;
  endfunction

  function automatic void ignore();
    mode = MODE_IGNORE;
  endfunction

  function automatic bit done();
    return (mode == MODE_CHECK) && !loose && (matched_count >= range_last - range_first) && (beat_index == 0);
  endfunction

  // The port is held not ready on purpose, so a stall is no hang.
  function automatic bit holding();
    return ready_mode == READY_HOLD || burst_left > 0;
  endfunction

  function automatic bit in_packet();
    return beat_index != 0;
  endfunction

  // Ready patterns: always, random with the given share of ready cycles,
  // random with occasional long holds of up to longest cycles, or held low.
  function automatic void set_ready(int pattern, int percent, int longest);
    ready_mode    = pattern;
    ready_percent = percent;
    burst_longest = (longest < 1) ? 1 : longest;
    burst_left    = 0;
  endfunction

  // ===========================================================================
  // Record comparison
  // ===========================================================================

  function automatic string words(logic [383:0] record);
    string text;
    text = "";
    for (int k = 0; k < 12; k++) begin
      text = {text, $sformatf(" %h", record[32 * k +: 32])};
    end
    return text;
  endfunction

  function automatic void compare_exact(logic [383:0] record);
    int   group;
    bit   found;
    int   later;

    while (group_first < range_last && matched[group_first]) begin
      group_first = group_first + 1;
    end
    if (group_first >= range_last) begin
      fail($sformatf("record %0d is beyond the %0d expected:%s", records_seen, range_last - range_first, words(record)));
      return;
    end

    group = int'(expected[group_first][399:384]);
    found = 0;
    for (int i = group_first; i < range_last && int'(expected[i][399:384]) == group; i++) begin
      if (!found && !matched[i] && expected[i][383:0] == record) begin
        matched[i]    = 1;
        matched_count = matched_count + 1;
        found         = 1;
      end
    end
    if (found) begin
      return;
    end

    later = -1;
    for (int i = group_first; i < range_last; i++) begin
      if (later < 0 && !matched[i] && expected[i][383:0] == record) begin
        later = i;
      end
    end
    if (later >= 0) begin
      fail($sformatf("record %0d belongs to slice end %0d, but slice end %0d still has records due",
                     records_seen, int'(expected[later][399:384]), group));
    end else begin
      fail($sformatf("record %0d matches no record due at slice end %0d\n  got     %s\n  first due%s",
                     records_seen, group, words(record), words(expected[group_first][383:0])));
    end
  endfunction

  // With records exhausted, a record without the record overflow flag still
  // holds one whole void of the list, in any group.
  function automatic void compare_whole_void(logic [383:0] record);
    for (int i = range_first; i < range_last; i++) begin
      if (!matched[i] && expected[i][383:0] == record) begin
        matched[i] = 1;
        return;
      end
    end
    fail($sformatf("record %0d has no overflow flag and matches no listed void:%s", records_seen, words(record)));
  endfunction

  function automatic void take_record(logic [383:0] record);
    records_seen = records_seen + 1;

    if (leftover_allowed) begin
      if (leftover_any) begin
        leftover_allowed = 0;
        leftovers_taken  = leftovers_taken + 1;
        return;
      end
      foreach (leftovers[i]) begin
        if (leftovers[i] == record) begin
          leftovers.delete(i);
          leftover_allowed = 0;
          leftovers_taken  = leftovers_taken + 1;
          return;
        end
      end
    end

    case (mode)
      MODE_QUIET: begin
        fail($sformatf("record where none is due:%s", words(record)));
      end
      MODE_CHECK: begin
        voxel_sum = voxel_sum + longint'(record[31:0]);
        if (record[352 + 24]) begin
          label_overflow_records = label_overflow_records + 1;
        end
        if (record[352 + 25]) begin
          record_overflow_records = record_overflow_records + 1;
        end
        if (record[352 + 26]) begin
          saturated_records = saturated_records + 1;
        end
        if (record[383:352 + 27] != '0) begin
          fail($sformatf("record word 11 bits 31:27 not zero:%s", words(record)));
        end
        if (!loose) begin
          compare_exact(record);
        end else if (!record[352 + 25]) begin
          compare_whole_void(record);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ===========================================================================
  // Sink
  // ===========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Both resets together clear the output stage, which may cut a record.
    if (!vrst_n && !prst_n) begin
      beat_index       = 0;
      leftover_allowed = 0;
    end else if (rec_tvalid && rec_tready) begin
      beats_seen      = beats_seen + 1;
      last_beat_cycle = cycle;
      assembling[64 * beat_index +: 64] = rec_tdata;
      if (rec_tlast && beat_index != 5) begin
        fail($sformatf("rec_tlast on beat %0d of a record", beat_index + 1));
        beat_index = 0;
      end else if (!rec_tlast && beat_index == 5) begin
        fail("no rec_tlast on the sixth beat of a record");
        beat_index = 0;
      end else if (beat_index == 5) begin
        beat_index = 0;
        take_record(assembling);
      end else begin
        beat_index = beat_index + 1;
      end
    end

    // The stage finishes what it held; once it has been idle a while after
    // the reset, nothing more of the old volume may come.
    if (leftover_allowed && vrst_n && beat_index == 0 && !rec_tvalid) begin
      leftover_quiet = leftover_quiet + 1;
      if (leftover_quiet >= 64) begin
        leftover_allowed = 0;
      end
    end else begin
      leftover_quiet = 0;
    end

    // A stall caused by holding the port ends no earlier than the hold.
    if (holding()) begin
      last_hold_cycle = cycle;
    end

    case (ready_mode)
      READY_ALWAYS: begin
        rec_tready <= 1;
      end
      READY_RANDOM: begin
        rec_tready <= (random_below(100) < ready_percent);
      end
      READY_BURSTY: begin
        if (burst_left > 0) begin
          burst_left = burst_left - 1;
          rec_tready <= 0;
        end else if (random_below(4000) == 0) begin
          burst_left = burst_longest / 4 + random_below(burst_longest - burst_longest / 4 + 1);
          rec_tready <= 0;
        end else begin
          rec_tready <= (random_below(100) < ready_percent);
        end
      end
      default: begin
        rec_tready <= 0;
      end
    endcase
  end

  // Records still due from the volume in progress may appear once, as the
  // record that the output stage holds; the rest are lost with the reset.
  always @(negedge vrst_n) begin
    leftovers.delete();
    leftover_any = (mode == MODE_IGNORE) || (mode == MODE_CHECK && loose);
    if (mode == MODE_CHECK) begin
      for (int i = range_first; i < range_last; i++) begin
        if (!matched[i]) begin
          leftovers.push_back(expected[i][383:0]);
        end
      end
    end
    leftover_allowed = (mode != MODE_QUIET) || leftover_allowed;
    leftover_quiet   = 0;
    mode             = MODE_QUIET;
  end

endmodule
