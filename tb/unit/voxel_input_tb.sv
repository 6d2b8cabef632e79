// ---------------------------------------------------------------------------
// voxel_input_tb.sv : thresholds, frame repair and ready rules
// ---------------------------------------------------------------------------

module voxel_input_tb #(
  parameter int LANES = 8
);

  typedef struct packed {
    logic [127:0] data;
    logic         sov;
    logic         eol;
    logic         eos;
    logic         eov;
  } beat_t;

  typedef struct packed {
    logic [LANES-1:0] bits;
    logic             sov;
    logic             eol;
    logic             eos;
    logic             eov;
  } transfer_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial
    #1 rst_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic        vin_valid;
  logic        vin_ready;
  beat_t       vin;
  logic        cfg_ready;
  logic        cfg_enable;
  logic [15:0] cfg_low;
  logic [15:0] cfg_high;
  logic        event_frame_error;
  logic        out_valid;
  logic        out_ready;
  transfer_t   out;

  voxel_input #(.LANES(LANES)) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .vin_valid         (vin_valid),
    .vin_ready         (vin_ready),
    .vin_data          (vin.data),
    .vin_sov           (vin.sov),
    .vin_eol           (vin.eol),
    .vin_eos           (vin.eos),
    .vin_eov           (vin.eov),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .cfg_low           (cfg_low),
    .cfg_high          (cfg_high),
    .event_frame_error (event_frame_error),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_bits          (out.bits),
    .out_sov           (out.sov),
    .out_eol           (out.eol),
    .out_eos           (out.eos),
    .out_eov           (out.eov)
  );

  // ---------------------------------------------------------------------------
  // Frame model, written from the rules for malformed frames
  // ---------------------------------------------------------------------------

  transfer_t  expected [$];
  transfer_t  observed [$];
  logic [7:0] line_masks [$];
  bit         model_in_volume = 0;
  bit         model_silent = 1;
  bit         model_first = 1;
  int         model_width = 0;
  int         model_height = 0;
  int         model_line = 0;
  int         model_slice = 0;
  int         model_errors = 0;
  logic [15:0] model_low;
  logic [15:0] model_high;

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  task automatic emit_beat(input logic [7:0] mask, input bit line_end, input bit slice_end, input bit volume_end);
    transfer_t t;
    if (LANES == 8) begin
      t = '{bits: LANES'(mask), sov: model_first, eol: line_end, eos: slice_end, eov: volume_end};
      expected.push_back(t);
    end else begin
      t = '{bits: LANES'(mask[3:0]), sov: model_first, eol: 1'b0, eos: 1'b0, eov: 1'b0};
      expected.push_back(t);
      t = '{bits: LANES'(mask[7:4]), sov: 1'b0, eol: line_end, eos: slice_end, eov: volume_end};
      expected.push_back(t);
    end
    model_first = 0;
  endtask

  task automatic emit_line(input bit slice_end, input bit volume_end);
    for (int i = 0; i < line_masks.size(); i++)
      emit_beat(line_masks[i], i == line_masks.size() - 1, slice_end && i == line_masks.size() - 1,
                volume_end && i == line_masks.size() - 1);
    line_masks.delete();
  endtask

  // background up to the end of the current slice, which ends the volume
  task automatic pad_from_line();
    while (model_line < model_height) begin
      while (line_masks.size() < model_width)
        line_masks.push_back(8'h00);
      emit_line(model_line == model_height - 1, model_line == model_height - 1);
      model_line++;
    end
    model_in_volume = 0;
  endtask

  task automatic repair();
    model_errors++;
    if (model_width == 0)
      model_width = larger(2, line_masks.size() + 1);
    if (model_height == 0)
      model_height = larger(3, model_line + 1);
    pad_from_line();
  endtask

  task automatic model_beat(input beat_t b, input logic [7:0] mask, input bit refused);
    bit started;
    int length;
    int lines;
    bit line_done;
    bit slice_done;
    bit late_line;
    bit late_slice;
    bit too_deep;
    bit volume_end;

    started = 0;
    if (!model_in_volume) begin
      if (b.sov && !refused) begin
        model_in_volume = 1;
        model_silent = 0;
        model_first = 1;
        model_width = 0;
        model_height = 0;
        model_line = 0;
        model_slice = 0;
        line_masks.delete();
        started = 1;
      end else begin
        if (!model_silent)
          model_errors++;
        return;
      end
    end

    if (refused || (b.sov && !started)) begin
      repair();
      if (b.sov && !refused)
        model_beat(b, mask, 0);
      return;
    end
    if ((b.eos && !b.eol) || (b.eov && !b.eos)) begin
      repair();
      return;
    end
    length = line_masks.size() + 1;
    if (b.eol && (model_width != 0 ? length != model_width : length < 2)) begin
      repair();
      return;
    end
    if (b.eos && (model_height != 0 ? model_line + 1 != model_height : model_line + 1 < 3)) begin
      repair();
      return;
    end

    line_masks.push_back(mask);
    line_done = b.eol || (model_width != 0 ? length == model_width : length == 32);
    if (!line_done)
      return;
    late_line = !b.eol;
    if (model_width == 0)
      model_width = length;
    lines = model_line + 1;
    slice_done = b.eos || (model_height != 0 ? lines == model_height
                                             : lines == 128 || (late_line && lines >= 3));
    if (!slice_done) begin
      emit_line(0, 0);
      model_line++;
      if (late_line) begin
        model_errors++;
        if (model_height == 0)
          model_height = 3;
        pad_from_line();
      end
      return;
    end
    late_slice = !b.eos;
    too_deep = (model_slice + 1 == 4095) && !b.eov;
    if (model_height == 0)
      model_height = lines;
    volume_end = b.eov || late_line || late_slice || too_deep;
    if (late_line || late_slice || too_deep)
      model_errors++;
    emit_line(1, volume_end);
    if (volume_end)
      model_in_volume = 0;
    else begin
      model_slice++;
      model_line = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Source, sink and checkers
  // ---------------------------------------------------------------------------

  beat_t source_queue [$];
  int    source_gap = 0;
  int    sink_stall = 0;
  int    errors = 0;
  int    cycle = 0;
  int    events = 0;
  int    accepted = 0;
  int    checked = 0;
  int    input_stalls = 0;
  int    gap_period = 0;
  int    last_accept = 0;
  bit    cfg_open_before = 0;
  logic [15:0] low_before;
  logic [15:0] high_before;
  logic [15:0] volume_low;
  logic [15:0] volume_high;

  function automatic logic [7:0] threshold(input logic [127:0] data, input logic [15:0] low, input logic [15:0] high);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++)
      mask[i] = data[16*i +: 16] >= low && data[16*i +: 16] <= high;
    return mask;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (vin_valid && vin_ready) begin
        logic [15:0] low;
        logic [15:0] high;
        bit          refused;
        accepted++;
        last_accept = cycle;
        refused = vin.sov && !cfg_open_before;
        if (vin.sov && !model_in_volume && !cfg_open_before) begin
          errors++;
          $display("%0d sov taken between volumes while the configuration was closed", cycle);
        end
        low = vin.sov ? low_before : volume_low;
        high = vin.sov ? high_before : volume_high;
        if (vin.sov && !refused) begin
          volume_low = low_before;
          volume_high = high_before;
        end
        model_beat(vin, threshold(vin.data, low, high), refused);
        void'(source_queue.pop_front());
      end
      if (vin_valid && !vin_ready)
        input_stalls++;
      if (!(vin_valid && !vin_ready)) begin
        if (source_queue.size() != 0 && ($urandom % 100) >= source_gap
            && !(gap_period != 0 && cycle % gap_period < 4)) begin
          vin_valid <= 1'b1;
          vin       <= source_queue[0];
        end else begin
          vin_valid <= 1'b0;
        end
      end

      if (out_valid && out_ready)
        observed.push_back(out);
      while (observed.size() != 0 && expected.size() != 0) begin
        checked++;
        if (observed[0] !== expected[0]) begin
          errors++;
          if (errors < 12)
            $display("%0d transfer %b expected %b", cycle, observed[0], expected[0]);
        end
        void'(observed.pop_front());
        void'(expected.pop_front());
      end
      out_ready <= ($urandom % 100) >= sink_stall;
      if (event_frame_error)
        events++;
    end
    cfg_open_before = cfg_ready && cfg_enable;
    low_before = cfg_low;
    high_before = cfg_high;
  end

  // ready and valid are low from the first edge in reset
  always @(posedge clk)
    if (!rst_n && (vin_ready || out_valid)) begin
      errors++;
      $display("%0d ready or valid high in reset", cycle);
    end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] random_data();
    logic [127:0] data;
    for (int i = 0; i < 8; i++)
      data[16*i +: 16] = 16'($urandom % 5000);
    return data;
  endfunction

  // One beat list per line length, slice height and depth, with the
  // markers that a well-formed volume has.
  task automatic add_volume(input int width, input int height, input int depth);
    beat_t b;
    for (int z = 0; z < depth; z++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          b.data = random_data();
          b.sov = (x == 0) && (y == 0) && (z == 0);
          b.eol = (x == width - 1);
          b.eos = b.eol && (y == height - 1);
          b.eov = b.eos && (z == depth - 1);
          source_queue.push_back(b);
        end
  endtask

  task automatic add_beat(input bit sov, input bit eol, input bit eos, input bit eov);
    beat_t b;
    b.data = random_data();
    b.sov = sov;
    b.eol = eol;
    b.eos = eos;
    b.eov = eov;
    source_queue.push_back(b);
  endtask

  task automatic add_line(input int width, input bit first, input bit eos, input bit eov);
    for (int x = 0; x < width; x++)
      add_beat(first && x == 0, x == width - 1, eos && x == width - 1, eov && x == width - 1);
  endtask

  task automatic drain();
    int start;
    start = cycle;
    while ((source_queue.size() != 0 || expected.size() != 0 || observed.size() != 0 || vin_valid)
           && cycle - start < 200000)
      @(posedge clk);
    repeat (10) @(posedge clk);
    if (source_queue.size() != 0 || expected.size() != 0 || observed.size() != 0) begin
      errors++;
      $display("%0d drain timed out: %0d beats, %0d expected and %0d observed transfers left", cycle,
               source_queue.size(), expected.size(), observed.size());
    end
  endtask

  // every malformed case raises the event, every clean one does not
  task automatic expect_events(input string name);
    drain();
    if ((events != 0) != (model_errors != 0)) begin
      errors++;
      $display("%s: %0d frame error events, model has %0d errors", name, events, model_errors);
    end
    events = 0;
    model_errors = 0;
  endtask

  task automatic reconfigure(input logic [15:0] low, input logic [15:0] high);
    cfg_ready <= 1'b0;
    repeat (3) @(posedge clk);
    cfg_low <= low;
    cfg_high <= high;
    repeat (3) @(posedge clk);
    cfg_ready <= 1'b1;
  endtask

  initial begin
    vin_valid = 1'b0;
    vin = '0;
    out_ready = 1'b1;
    cfg_ready = 1'b0;
    cfg_enable = 1'b0;
    cfg_low = 16'd1000;
    cfg_high = 16'd2500;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // beats before the first volume and while the block is not enabled are
    // dropped silently, and the first volume waits for the configuration
    add_line(4, 0, 0, 0);
    add_volume(2, 3, 1);
    repeat (40) @(posedge clk);
    if (source_queue.size() != 6) begin
      errors++;
      $display("volume started or beats held before the configuration was open: %0d left", source_queue.size());
    end
    cfg_ready <= 1'b1;
    repeat (20) @(posedge clk);
    if (source_queue.size() != 6) begin
      errors++;
      $display("volume started while not enabled");
    end
    cfg_enable <= 1'b1;
    expect_events("before the first volume");

    // clean volumes of every size class, with gaps and backpressure
    for (int pass = 0; pass < 3; pass++) begin
      source_gap = (pass == 0) ? 0 : 25;
      sink_stall = (pass == 0) ? 0 : 30;
      add_volume(2, 3, 1);
      add_volume(32, 3, 2);
      add_volume(5, 128, 1);
      for (int v = 0; v < 10; v++)
        add_volume(2 + $urandom % 31, 3 + $urandom % 12, 1 + $urandom % 4);
      expect_events($sformatf("clean volumes, pass %0d", pass));
    end

    // thresholds change between volumes but never inside one
    add_volume(8, 6, 3);
    fork
      begin
        repeat (20) @(posedge clk);
        reconfigure(16'd0, 16'd400);
      end
    join_none
    add_volume(8, 6, 3);
    expect_events("reconfiguration during a volume");
    reconfigure(16'd3000, 16'd1000);
    add_volume(4, 4, 1);
    reconfigure(16'd1200, 16'd4000);
    add_volume(4, 4, 1);
    expect_events("reconfiguration between volumes");

    // malformed frames, each followed by a clean volume
    add_line(3, 1, 0, 0);
    add_beat(1, 0, 0, 0);
    add_line(2, 0, 0, 0);
    add_line(3, 0, 0, 0);
    add_line(3, 0, 1, 1);
    expect_events("sov inside the first line");

    add_line(4, 1, 0, 0);
    add_line(4, 0, 0, 0);
    add_line(4, 0, 1, 0);
    add_line(2, 0, 0, 0);
    add_volume(4, 3, 1);
    expect_events("sov at the start of a line in the second slice");

    add_line(4, 1, 0, 0);
    add_beat(0, 0, 1, 0);
    add_volume(3, 3, 1);
    expect_events("eos without eol");

    add_line(4, 1, 0, 0);
    add_line(4, 0, 0, 0);
    add_beat(0, 0, 0, 0);
    add_beat(0, 0, 0, 0);
    add_beat(0, 0, 0, 0);
    add_beat(0, 1, 0, 1);
    add_volume(3, 3, 1);
    expect_events("eov without eos");

    add_line(6, 1, 0, 0);
    add_line(4, 0, 0, 0);
    add_line(6, 0, 1, 1);
    add_volume(3, 3, 2);
    expect_events("short line");

    add_line(6, 1, 0, 0);
    add_line(6, 0, 0, 0);
    add_beat(0, 0, 0, 0);
    add_line(7, 0, 1, 1);
    add_volume(3, 3, 1);
    expect_events("long line");

    add_beat(1, 1, 0, 0);
    add_line(4, 0, 0, 0);
    add_volume(2, 3, 1);
    expect_events("first line of one beat");

    add_line(33, 1, 0, 0);
    add_line(33, 0, 1, 1);
    add_volume(2, 4, 1);
    expect_events("first line of 33 beats");

    add_line(32, 1, 0, 0);
    add_line(32, 0, 1, 1);
    add_volume(2, 4, 1);
    expect_events("first slice of two lines");

    add_line(2, 1, 0, 0);
    for (int y = 1; y < 129; y++)
      add_line(2, 0, y == 128, y == 128);
    add_volume(2, 3, 1);
    expect_events("first slice of 129 lines");

    add_line(2, 1, 0, 0);
    for (int y = 1; y < 5; y++)
      add_line(2, 0, y == 4, 0);
    for (int y = 0; y < 3; y++)
      add_line(2, 0, y == 2, 0);
    add_line(2, 0, 0, 0);
    add_line(2, 0, 0, 0);
    add_line(2, 0, 0, 0);
    add_line(2, 0, 1, 1);
    add_volume(2, 3, 1);
    expect_events("short and long slices");

    add_line(3, 0, 0, 0);
    add_volume(2, 3, 1);
    add_line(3, 0, 0, 0);
    add_volume(2, 3, 1);
    expect_events("beats between volumes");

    // a sov inside a volume while the configuration is closed is dropped
    add_line(4, 1, 0, 0);
    add_line(4, 0, 0, 0);
    fork
      begin
        wait (source_queue.size() <= 20);
        cfg_ready <= 1'b0;
        repeat (30) @(posedge clk);
        cfg_ready <= 1'b1;
      end
    join_none
    add_line(4, 1, 0, 0);
    add_line(4, 0, 0, 0);
    add_line(4, 0, 1, 1);
    add_volume(2, 3, 1);
    expect_events("sov inside a volume while closed");

    // more than 4095 slices
    add_line(2, 1, 0, 0);
    add_line(2, 0, 0, 0);
    add_line(2, 0, 1, 0);
    for (int z = 1; z < 4096; z++) begin
      add_line(2, 0, 0, 0);
      add_line(2, 0, 0, 0);
      add_line(2, 0, 1, z == 4095);
    end
    add_volume(2, 3, 1);
    expect_events("4096 slices");

    add_line(2, 1, 0, 0);
    add_line(2, 0, 0, 0);
    add_line(2, 0, 1, 0);
    for (int z = 1; z < 4095; z++) begin
      add_line(2, 0, 0, 0);
      add_line(2, 0, 0, 0);
      add_line(2, 0, 1, z == 4094);
    end
    expect_events("4095 slices");

    // random malformed streams
    source_gap = 20;
    sink_stall = 20;
    for (int v = 0; v < 300; v++) begin
      int kind;
      kind = $urandom % 4;
      if (kind == 0)
        add_volume(2 + $urandom % 6, 3 + $urandom % 4, 1 + $urandom % 3);
      else
        for (int i = 0; i < 4 + $urandom % 30; i++)
          add_beat(($urandom % 20) == 0, ($urandom % 4) == 0, ($urandom % 8) == 0, ($urandom % 30) == 0);
    end
    add_volume(2, 3, 1);
    drain();
    events = 0;
    model_errors = 0;

    // full rate: one beat per cycle at eight lanes, one per two at four
    source_gap = 0;
    sink_stall = 0;
    input_stalls = 0;
    accepted = 0;
    for (int v = 0; v < 4; v++)
      add_volume(32, 8, 2);
    begin
      int start;
      start = cycle;
      drain();
      $display("full rate: %0d beats, %0d stall cycles", accepted, input_stalls);
      if (input_stalls > ((LANES == 8) ? 1 : accepted + 2) || ((LANES == 4) && input_stalls < accepted - 2)) begin
        errors++;
        $display("input rate wrong for %0d lanes", LANES);
      end
    end
    expect_events("full rate");

    // The configuration is taken at the volume start, so closing it inside a
    // volume changes no input cycle. The source idles in bursts, which lets
    // the skid buffer take two beats in a row.
    begin
      int open_cycles;
      int open_stalls;
      int closed_cycles;
      int closed_stalls;
      gap_period = 9;
      for (int pass = 0; pass < 2; pass++) begin
        int start;
        while (cycle % gap_period != gap_period - 1)
          @(posedge clk);
        start = cycle;
        input_stalls = 0;
        add_volume(24, 6, 3);
        if (pass == 1) begin
          wait (source_queue.size() < 24 * 6 * 3 - 2);
          cfg_enable <= 1'b0;
        end
        drain();
        cfg_enable <= 1'b1;
        if (pass == 0) begin
          open_cycles = last_accept - start;
          open_stalls = input_stalls;
        end else begin
          closed_cycles = last_accept - start;
          closed_stalls = input_stalls;
        end
        repeat (5) @(posedge clk);
      end
      gap_period = 0;
      $display("volume with the configuration open: %0d cycles, %0d stalls; closed after its start: %0d cycles, %0d stalls",
               open_cycles, open_stalls, closed_cycles, closed_stalls);
      if (open_cycles != closed_cycles || open_stalls != closed_stalls) begin
        errors++;
        $display("input timing depends on the configuration inside a volume");
      end
    end
    expect_events("configuration closed inside a volume");

    // reset in mid-traffic: the volume is lost and beats up to the next sov
    // are dropped without an event
    source_gap = 10;
    sink_stall = 10;
    add_volume(6, 5, 3);
    add_volume(4, 3, 1);
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (vin_ready || out_valid) begin
      errors++;
      $display("ready or valid high just after reset asserted");
    end
    repeat (3) @(posedge clk);
    expected.delete();
    observed.delete();
    line_masks.delete();
    model_in_volume = 0;
    model_silent = 1;
    cfg_ready <= 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    cfg_ready <= 1'b1;
    expect_events("reset in mid-traffic");

    $display("voxel_input_tb LANES=%0d: %0d beats in, %0d transfers checked, %0d errors", LANES, accepted, checked, errors);
    if (errors != 0)
      $fatal(1, "voxel_input_tb FAILED");
    $display("voxel_input_tb PASSED");
    $finish;
  end

endmodule
