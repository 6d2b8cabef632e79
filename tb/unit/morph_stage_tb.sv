// ---------------------------------------------------------------------------
// morph_stage_tb.sv : opening by two stages against a voxel model
// ---------------------------------------------------------------------------

module morph_stage_tb #(
  parameter int LANES = 8
);

  localparam int MAX_LINES = 4096;

  typedef struct packed {
    logic [LANES-1:0] bits;
    logic             sov;
    logic             eol;
    logic             eos;
    logic             eov;
  } transfer_t;

  typedef struct packed {
    logic [7:0] data;
    logic       eol;
    logic       eos;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial
    #1 rst_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Stages under test
  // ---------------------------------------------------------------------------

  logic             source_valid;
  logic             source_ready;
  transfer_t        source;
  logic             erode_valid;
  logic             erode_ready;
  transfer_t        erode;
  logic             dilate_valid;
  logic             dilate_ready;
  transfer_t        dilate;
  logic             mask_valid;
  logic [7:0]       mask_data;
  logic             mask_eol;
  logic             mask_eos;

  morph_stage #(.LANES(LANES), .OPERATION(0)) u_erode (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (source_valid),
    .in_ready  (source_ready),
    .in_bits   (source.bits),
    .in_sov    (source.sov),
    .in_eol    (source.eol),
    .in_eos    (source.eos),
    .in_eov    (source.eov),
    .out_valid (erode_valid),
    .out_ready (erode_ready),
    .out_bits  (erode.bits),
    .out_sov   (erode.sov),
    .out_eol   (erode.eol),
    .out_eos   (erode.eos),
    .out_eov   (erode.eov)
  );

  morph_stage #(.LANES(LANES), .OPERATION(1)) u_dilate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (erode_valid),
    .in_ready  (erode_ready),
    .in_bits   (erode.bits),
    .in_sov    (erode.sov),
    .in_eol    (erode.eol),
    .in_eos    (erode.eos),
    .in_eov    (erode.eov),
    .out_valid (dilate_valid),
    .out_ready (dilate_ready),
    .out_bits  (dilate.bits),
    .out_sov   (dilate.sov),
    .out_eol   (dilate.eol),
    .out_eos   (dilate.eos),
    .out_eov   (dilate.eov)
  );

  mask_output #(.LANES(LANES)) u_mask_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (dilate_valid),
    .in_ready   (dilate_ready),
    .in_bits    (dilate.bits),
    .in_eol     (dilate.eol),
    .in_eos     (dilate.eos),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .mask_eol   (mask_eol),
    .mask_eos   (mask_eos)
  );

  // ---------------------------------------------------------------------------
  // Voxel model
  // ---------------------------------------------------------------------------

  logic [255:0] volume [MAX_LINES];
  logic [255:0] eroded [MAX_LINES];
  logic [255:0] opened [MAX_LINES];

  transfer_t source_queue [$];
  transfer_t erode_queue [$];
  transfer_t dilate_queue [$];
  beat_t     mask_queue [$];

  int errors = 0;
  int cycle = 0;
  int last_width = 0;
  int last_height = 0;

  function automatic logic voxel(input int width, input int height, input int depth,
                                 input int x, input int y, input int z, input int which);
    if (x < 0 || y < 0 || z < 0 || x >= width || y >= height || z >= depth)
      return 1'b0;
    if (which == 0)
      return volume[z*height + y][x];
    return eroded[z*height + y][x];
  endfunction

  task automatic add_volume(input int width, input int height, input int depth, input int density);
    logic all_set;
    logic any_set;
    last_width = width;
    last_height = height;
    for (int z = 0; z < depth; z++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < 256; x++)
          volume[z*height + y][x] = (x < width) && (($urandom % 100) < density);

    // erosion, then dilation of the eroded mask, straight from the definition
    for (int z = 0; z < depth; z++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < 256; x++) begin
          all_set = 1'b1;
          for (int dz = -1; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++)
                all_set &= voxel(width, height, depth, x + dx, y + dy, z + dz, 0);
          eroded[z*height + y][x] = all_set & (x < width);
        end
    for (int z = 0; z < depth; z++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < 256; x++) begin
          any_set = 1'b0;
          for (int dz = -1; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++)
                any_set |= voxel(width, height, depth, x + dx, y + dy, z + dz, 1);
          opened[z*height + y][x] = any_set & (x < width);
        end

    for (int z = 0; z < depth; z++)
      for (int y = 0; y < height; y++)
        for (int k = 0; k < width / LANES; k++) begin
          transfer_t t;
          t.sov = (z == 0) && (y == 0) && (k == 0);
          t.eol = (k == width / LANES - 1);
          t.eos = t.eol && (y == height - 1);
          t.eov = t.eos && (z == depth - 1);
          t.bits = volume[z*height + y][k*LANES +: LANES];
          source_queue.push_back(t);
          t.bits = eroded[z*height + y][k*LANES +: LANES];
          erode_queue.push_back(t);
          t.bits = opened[z*height + y][k*LANES +: LANES];
          dilate_queue.push_back(t);
        end
    for (int z = 0; z < depth; z++)
      for (int y = 0; y < height; y++)
        for (int k = 0; k < width / 8; k++) begin
          beat_t b;
          b.data = opened[z*height + y][k*8 +: 8];
          b.eol = (k == width / 8 - 1);
          b.eos = b.eol && (y == height - 1);
          mask_queue.push_back(b);
        end
  endtask

  // ---------------------------------------------------------------------------
  // Source, sink and checkers
  // ---------------------------------------------------------------------------

  int source_gap = 0;
  int sink_stall = 0;
  int input_stalls = 0;
  int dilate_stalls = 0;
  int first_accept = -1;
  int last_accept = -1;
  int last_input_eov = -1;
  int erode_eov_cycle = -1;
  int dilate_eov_cycle = -1;
  int erode_previous_eov = -1;
  int dilate_previous_eov = -1;
  int erode_blocked = 0;
  int erode_blocked_at_input_eov = 0;
  int erode_blocked_at_previous_eov = 0;
  int erode_blocked_at_eov = 0;
  int erode_transfers = 0;
  int dilate_transfers = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // source: a valid transfer is held until it is taken
      if (source_valid && source_ready) begin
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        if (source.eov) begin
          last_input_eov = cycle;
          erode_blocked_at_input_eov = erode_blocked;
        end
        void'(source_queue.pop_front());
      end
      if (source_valid && !source_ready && first_accept >= 0)
        input_stalls++;
      if (!(source_valid && !source_ready)) begin
        if (source_queue.size() != 0 && ($urandom % 100) >= source_gap) begin
          source_valid <= 1'b1;
          source       <= source_queue[0];
        end else begin
          source_valid <= 1'b0;
        end
      end

      if (erode_valid && !erode_ready)
        erode_blocked++;
      if (erode_valid && !erode_ready && first_accept >= 0)
        dilate_stalls++;
      if (erode_valid && erode_ready) begin
        erode_transfers++;
        if (erode_queue.size() == 0) begin
          errors++;
          $display("%0d erode transfer with nothing expected", cycle);
        end else begin
          if (erode !== erode_queue[0]) begin
            errors++;
            if (errors < 10)
              $display("%0d erode %b expected %b", cycle, erode, erode_queue[0]);
          end
          void'(erode_queue.pop_front());
        end
        if (erode.eov) begin
          erode_previous_eov = erode_eov_cycle;
          erode_eov_cycle = cycle;
          erode_blocked_at_previous_eov = erode_blocked_at_eov;
          erode_blocked_at_eov = erode_blocked;
        end
      end

      if (dilate_valid && dilate_ready) begin
        dilate_transfers++;
        if (dilate_queue.size() == 0) begin
          errors++;
          $display("%0d dilate transfer with nothing expected", cycle);
        end else begin
          if (dilate !== dilate_queue[0]) begin
            errors++;
            if (errors < 10)
              $display("%0d dilate %b expected %b", cycle, dilate, dilate_queue[0]);
          end
          void'(dilate_queue.pop_front());
        end
        if (dilate.eov) begin
          dilate_previous_eov = dilate_eov_cycle;
          dilate_eov_cycle = cycle;
        end
      end
      dilate_ready <= ($urandom % 100) >= sink_stall;

      if (mask_valid) begin
        if (mask_queue.size() == 0) begin
          errors++;
          $display("%0d mask beat with nothing expected", cycle);
        end else begin
          if ({mask_data, mask_eol, mask_eos} !== mask_queue[0]) begin
            errors++;
            if (errors < 10)
              $display("%0d mask %b expected %b", cycle, {mask_data, mask_eol, mask_eos}, mask_queue[0]);
          end
          void'(mask_queue.pop_front());
        end
      end
    end
  end

  // mask beats never come closer than the lane count allows
  int last_mask_cycle = -10;

  always @(posedge clk)
    if (mask_valid) begin
      if (cycle - last_mask_cycle < 8 / LANES) begin
        errors++;
        $display("%0d mask beats too close", cycle);
      end
      last_mask_cycle = cycle;
    end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((source_queue.size() != 0 || dilate_queue.size() != 0 || mask_queue.size() != 0)
           && cycle - start < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (source_queue.size() != 0 || erode_queue.size() != 0 || dilate_queue.size() != 0
        || mask_queue.size() != 0) begin
      errors++;
      $display("%0d drain timed out: %0d %0d %0d %0d left", cycle, source_queue.size(),
               erode_queue.size(), dilate_queue.size(), mask_queue.size());
    end
  endtask

  task automatic reset_counters();
    input_stalls = 0;
    dilate_stalls = 0;
    first_accept = -1;
    last_accept = -1;
  endtask

  task automatic check_full_rate(input string name);
    $display("%s: %0d transfers in, %0d input stalls, %0d dilation input stalls", name,
             last_accept - first_accept + 1, input_stalls, dilate_stalls);
    if (input_stalls != 0 || dilate_stalls != 0) begin
      errors++;
      $display("%s: input stalled at full rate", name);
    end
  endtask

  // The last slice leaves each stage within about one slice period of its
  // input, or of the previous volume's last output, whichever is later, not
  // counting cycles in which the next stage held it back.
  task automatic check_flush(input string name);
    int bound;
    int erode_latency;
    int dilate_latency;
    bound = last_width * last_height / LANES + 2 * last_width / LANES + 16;
    if (last_input_eov > erode_previous_eov)
      erode_latency = erode_eov_cycle - last_input_eov - (erode_blocked_at_eov - erode_blocked_at_input_eov);
    else
      erode_latency = erode_eov_cycle - erode_previous_eov - (erode_blocked_at_eov - erode_blocked_at_previous_eov);
    dilate_latency = dilate_eov_cycle - ((erode_eov_cycle > dilate_previous_eov) ? erode_eov_cycle : dilate_previous_eov);
    $display("%s: last slice out of erosion %0d and dilation %0d cycles after its input (bound %0d each)",
             name, erode_latency, dilate_latency, bound);
    if (erode_latency > bound || dilate_latency > bound) begin
      errors++;
      $display("%s: flush too slow", name);
    end
  endtask

  int width_choice [] = '{16, 24, 32, 64, 72, 80, 128, 136, 200, 256};

  initial begin
    source_valid = 1'b0;
    source = '0;
    dilate_ready = 1'b1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // minimum sizes, one to three slices, each alone
    for (int depth = 1; depth <= 3; depth++) begin
      add_volume(16, 3, depth, 90);
      drain(20000);
      check_flush($sformatf("minimum 16x3x%0d", depth));
    end

    // minimum sizes back to back at full rate
    reset_counters();
    for (int depth = 1; depth <= 3; depth++)
      for (int i = 0; i < 2; i++)
        add_volume(16, 3, depth, 90);
    drain(20000);
    check_full_rate("minimum sizes back to back");

    // equal sizes back to back at full rate, with dense and sparse content
    for (int i = 0; i < width_choice.size(); i++) begin
      int width;
      int height;
      width = width_choice[i];
      height = 3 + ($urandom % 6);
      reset_counters();
      for (int v = 0; v < 3; v++)
        add_volume(width, height, 1 + ($urandom % 4), (v == 1) ? 97 : 80);
      drain(200000);
      check_full_rate($sformatf("%0dx%0d back to back", width, height));
    end

    // a lone volume after idle, and one of full size
    add_volume(64, 8, 4, 90);
    drain(100000);
    check_flush("lone 64x8x4");

    reset_counters();
    add_volume(256, 128, 3, 95);
    add_volume(256, 128, 2, 95);
    drain(400000);
    check_full_rate("256x128 back to back");
    check_flush("256x128x2 after 256x128x3");

    // different sizes back to back
    for (int v = 0; v < 12; v++)
      add_volume(width_choice[$urandom % width_choice.size()], 3 + ($urandom % 10), 1 + ($urandom % 4), 85);
    drain(400000);
    check_flush("different sizes");

    // random gaps and backpressure
    source_gap = 30;
    sink_stall = 40;
    for (int v = 0; v < 16; v++)
      add_volume(width_choice[$urandom % width_choice.size()], 3 + ($urandom % 8), 1 + ($urandom % 4), 88);
    add_volume(256, 128, 2, 93);
    drain(800000);

    // long stalls of the sink
    source_gap = 0;
    sink_stall = 97;
    for (int v = 0; v < 4; v++)
      add_volume(16 * (1 + $urandom % 4), 3 + ($urandom % 4), 1 + ($urandom % 3), 90);
    drain(800000);

    // reset in mid-traffic, then a fresh volume over stale slice memories
    source_gap = 0;
    sink_stall = 20;
    add_volume(128, 12, 3, 90);
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (source_ready || erode_valid || dilate_valid || erode_ready) begin
      errors++;
      $display("%0d ready or valid high just after reset asserted", cycle);
    end
    source_queue.delete();
    erode_queue.delete();
    dilate_queue.delete();
    mask_queue.delete();
    source_valid = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sink_stall = 0;
    reset_counters();
    for (int v = 0; v < 3; v++)
      add_volume(128, 12, 2, (v == 0) ? 0 : 90);
    drain(100000);
    check_full_rate("after reset");

    $display("morph_stage_tb LANES=%0d: %0d erosion and %0d dilation transfers checked, %0d errors",
             LANES, erode_transfers, dilate_transfers, errors);
    if (errors != 0)
      $fatal(1, "morph_stage_tb FAILED");
    $display("morph_stage_tb PASSED");
    $finish;
  end

endmodule
