// ---------------------------------------------------------------------------
// label_write_tb.sv : label bank write schedule at four lanes
// ---------------------------------------------------------------------------

module label_write_tb;

  localparam int LANES = 4;

  typedef struct {
    int width;
    int height;
    bit first;
    bit voxels [128][256];
  } slice_s;

  // ===========================================================================
  // Clock, reset, labeler
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic             in_valid;
  logic             in_ready;
  logic [LANES-1:0] in_bits;
  logic             in_sov;
  logic             in_eol;
  logic             in_eos;
  logic             in_eov;
  logic             item_valid;
  logic             item_ready;
  logic [6:0]       item_y;
  logic             item_last;
  logic             item_eos;
  logic             item_eov;

  label_scan #(.LANES(LANES)) u_label (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_bits    (in_bits),
    .in_sov     (in_sov),
    .in_eol     (in_eol),
    .in_eos     (in_eos),
    .in_eov     (in_eov),
    .item_valid (item_valid),
    .item_ready (item_ready),
    .item_y     (item_y),
    .item_last  (item_last),
    .item_eos   (item_eos),
    .item_eov   (item_eov)
  );

  // ===========================================================================
  // Errors
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // ===========================================================================
  // Input and item sides
  // ===========================================================================

  typedef struct packed {
    logic [LANES-1:0] bits;
    logic             sov;
    logic             eol;
    logic             eos;
    logic             eov;
  } transfer_t;

  transfer_t transfers [$];
  int        input_gap = 10;
  int        item_gap = 15;
  int        slice_end_hold = 0;

  always @(negedge clk) begin
    in_valid <= rst_n && transfers.size() > 0 && $urandom_range(99) >= input_gap;
    if (transfers.size() > 0) begin
      in_bits <= transfers[0].bits;
      in_sov  <= transfers[0].sov;
      in_eol  <= transfers[0].eol;
      in_eos  <= transfers[0].eos;
      in_eov  <= transfers[0].eov;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(transfers.pop_front());
    end
  end

  // The union-find holds its input through each slice end, and in bursts
  // within a row when burst_percent is set.
  int hold = 0;
  int burst_percent = 0;

  always @(negedge clk) begin
    if (hold > 0) begin
      hold--;
    end else if ($urandom_range(999) < 10 * burst_percent) begin
      hold = $urandom_range(3, 40);
    end
    item_ready <= rst_n && hold == 0 && $urandom_range(99) >= item_gap;
  end

  always @(posedge clk) begin
    if (item_valid && item_ready && item_eos) begin
      hold = (slice_end_hold > 0) ? slice_end_hold + $urandom_range(20) : 0;
    end
  end

  // ===========================================================================
  // Label and window stages
  // ===========================================================================

  // Each transfer is placed by its slice, row and first column as it enters,
  // and followed through the label stage and the window stage, which take
  // transfers in order.
  typedef struct {
    int slice;
    int y;
    int x0;
  } place_t;

  place_t entered [$];
  place_t labeled [$];
  int     enter_slice = 0;
  int     enter_y = 0;
  int     enter_x = 0;
  int     cycle = 0;
  int     slice_labeled = -1;

  // Step 1 of word w of row y is the labeling of the first transfer of word
  // w of row y+1. The write is issued in the next cycle and reaches the bank
  // pins one cycle later, as a read does.
  int     write_due [int];
  bit     read_allowed = 1'b0;
  int     unpaced_reads = 0;
  int     steps = 0;

  function automatic int word_key(int slice, int y, int w);
    return (slice * 128 + y) * 32 + w;
  endfunction

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      entered.push_back('{enter_slice, enter_y, enter_x});
      enter_x += LANES;
      if (in_eol) begin
        enter_x = 0;
        enter_y++;
      end
      if (in_eos) begin
        enter_y = 0;
        enter_slice++;
      end
    end
  end

  // ===========================================================================
  // Bank accesses
  // ===========================================================================

  slice_s slices [$];
  int     write_slice = 0;
  int     write_row = -1;
  bit     word_written [32];
  int     row_labels [256];
  int     writes = 0;
  int     schedule_misses = 0;
  int     reads = 0;
  int     rows_checked = 0;

  // A row is complete when the writes move on to the next row.
  function automatic void close_row();
    slice_s current;
    current = slices[write_slice];
    for (int w = 0; w < current.width / 8; w++) begin
      if (!word_written[w]) begin
        fail($sformatf("slice %0d row %0d: word %0d never written", write_slice, write_row, w));
      end
    end
    for (int x = 1; x < current.width; x++) begin
      if (current.voxels[write_row][x] && current.voxels[write_row][x - 1] && row_labels[x] != row_labels[x - 1]) begin
        fail($sformatf("slice %0d row %0d: one run written with labels %0d and %0d at x %0d",
                       write_slice, write_row, row_labels[x - 1], row_labels[x], x));
      end
    end
    rows_checked++;
  endfunction

  function automatic void bank_write(int bank, int address, logic [63:0] data);
    int     y;
    int     w;
    slice_s current;
    y = (address >> 5) * 8 + bank;
    w = address & 31;
    writes++;
    if (write_slice >= slices.size()) begin
      fail($sformatf("bank write of row %0d word %0d after the last slice", y, w));
      return;
    end
    if (y != write_row) begin
      int expected_row;
      if (write_row >= 0) begin
        close_row();
      end
      if (write_row < 0) begin
        expected_row = 0;
      end else if (write_row == slices[write_slice].height - 1) begin
        expected_row = 0;
        write_slice++;
        if (write_slice >= slices.size()) begin
          fail($sformatf("bank write of row %0d word %0d after the last slice", y, w));
          return;
        end
      end else begin
        expected_row = write_row + 1;
      end
      if (y != expected_row) begin
        fail($sformatf("slice %0d: row %0d written after row %0d, row %0d expected", write_slice, y, write_row,
                       expected_row));
      end
      write_row = y;
      foreach (word_written[i]) begin
        word_written[i] = 1'b0;
      end
    end
    current = slices[write_slice];
    if (w >= current.width / 8) begin
      fail($sformatf("slice %0d row %0d: word %0d written beyond the width %0d", write_slice, y, w, current.width));
      return;
    end
    if (word_written[w]) begin
      fail($sformatf("slice %0d row %0d: word %0d written twice", write_slice, y, w));
    end
    word_written[w] = 1'b1;

    // Word w of row y reaches the bank two cycles after its step 1, and row
    // H-1 only once the slice's last transfer has been labeled.
    if (y < current.height - 1) begin
      int key;
      key = word_key(write_slice, y, w);
      if (!write_due.exists(key)) begin
        schedule_misses++;
        if (schedule_misses <= 3) begin
          $display("slice %0d row %0d word %0d written without its step 1", write_slice, y, w);
        end
      end else begin
        if (write_due[key] != cycle) begin
          schedule_misses++;
          if (schedule_misses <= 3) begin
            $display("slice %0d row %0d word %0d written in cycle %0d, step 1 gives cycle %0d", write_slice, y, w,
                     cycle, write_due[key]);
          end
        end
        write_due.delete(key);
      end
    end else if (slice_labeled < write_slice) begin
      schedule_misses++;
      if (schedule_misses <= 3) begin
        $display("slice %0d: last row word %0d written before the slice's last transfer was labeled", write_slice,
                 w);
      end
    end

    if (slice_written()) begin
      unpaced_reads = 0;
    end

    for (int i = 0; i < 8; i++) begin
      int label;
      label             = int'(data[8*i +: 8]);
      row_labels[8*w+i] = label;
      if (current.voxels[y][8*w+i] != (label != 0)) begin
        fail($sformatf("slice %0d row %0d x %0d: label %0d written for a voxel that is %s", write_slice, y,
                       8 * w + i, label, current.voxels[y][8*w+i] ? "void" : "empty"));
      end
    end
  endfunction

  // Current row y is written while the windows of rows y+1 and y+2 run, so
  // no read of a written word of that row may follow while its writes last,
  // and no row above it is read again in the slice. The next slice reads
  // only once every word of the slice has been written, and the first slice
  // of a volume reads nothing.
  function automatic bit slice_written();
    slice_s current;
    current = slices[write_slice];
    if (write_row != current.height - 1) begin
      return 1'b0;
    end
    for (int w = 0; w < current.width / 8; w++) begin
      if (!word_written[w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void bank_read(int bank, int address);
    int     y;
    int     w;
    slice_s current;
    y = (address >> 5) * 8 + bank;
    w = address & 31;
    reads++;
    if (write_row < 0 || write_slice >= slices.size()) begin
      return;
    end
    current = slices[write_slice];
    if (slice_written()) begin
      if (write_slice + 1 < slices.size() && slices[write_slice + 1].first) begin
        fail($sformatf("slice %0d, the first of its volume: bank read of row %0d word %0d", write_slice + 1, y, w));
      end else if (y > 3) begin
        fail($sformatf("slice %0d: row %0d word %0d read before the slice's first write", write_slice + 1, y, w));
      end
      return;
    end
    if (current.first) begin
      fail($sformatf("slice %0d, the first of its volume: bank read of row %0d word %0d", write_slice, y, w));
    end else if (write_row == current.height - 1) begin
      fail($sformatf("slice %0d: row %0d word %0d read during the slice-end writes", write_slice, y, w));
    end else if (y == write_row && word_written[w]) begin
      fail($sformatf("slice %0d: row %0d word %0d read after its write in the same row", write_slice, y, w));
    end else if (y < write_row) begin
      fail($sformatf("slice %0d: row %0d word %0d read while row %0d is written", write_slice, y, w, write_row));
    end
  endfunction

  // Bank pins
  logic [7:0]  pin_enable;
  logic [7:0]  pin_write;
  logic [8:0]  pin_address [8];
  logic [63:0] pin_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_pins
    assign pin_enable[b]  = u_label.g_bank[b].u_bank_ram.enable;
    assign pin_write[b]   = u_label.g_bank[b].u_bank_ram.write;
    assign pin_address[b] = u_label.g_bank[b].u_bank_ram.address;
    assign pin_data[b]    = u_label.g_bank[b].u_bank_ram.write_data;
  end

  // One block per clock edge, so that the stages, the bank pins and the
  // cycle count are taken in a fixed order. The stages are watched inside
  // the labeler (la_go, wf_go), as the ports do not show them.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      bit read_here;
      bit write_here;
      read_here  = (pin_enable & ~pin_write) != '0;
      write_here = (pin_enable & pin_write) != '0;

      // A write never meets a read.
      if (read_here && write_here) begin
        schedule_misses++;
        if (schedule_misses <= 3) begin
          $display("cycle %0d: bank write and bank read in one cycle", cycle);
        end
      end

      // Reads follow a cycle in which the window stage took the second half
      // of a word. Only the first four read cycles of a slice, before its
      // first write, go without one.
      if (read_here && !read_allowed) begin
        unpaced_reads++;
        if (unpaced_reads > 4 || !(write_row >= 0 && write_slice < slices.size() && slice_written())) begin
          schedule_misses++;
          if (schedule_misses <= 3) begin
            $display("cycle %0d: bank read without a second half taken by the window stage", cycle);
          end
        end
      end

      for (int b = 0; b < 8; b++) begin
        if (pin_enable[b]) begin
          if (pin_write[b]) begin
            bank_write(b, int'(pin_address[b]), pin_data[b]);
          end else begin
            bank_read(b, int'(pin_address[b]));
          end
        end
      end

      read_allowed = 1'b0;
      if (u_label.wf_go) begin
        place_t place;
        place = labeled.pop_front();
        read_allowed = place.x0 % 8 == 4;
      end
      if (u_label.la_go) begin
        place_t place;
        place = entered.pop_front();
        labeled.push_back(place);
        if (place.x0 % 8 == 0 && place.y > 0) begin
          write_due[word_key(place.slice, place.y - 1, place.x0 / 8)] = cycle + 2;
          steps++;
        end
        if (place.y == slices[place.slice].height - 1 && place.x0 == slices[place.slice].width - LANES) begin
          slice_labeled = place.slice;
        end
      end
    end
  end

  // ===========================================================================
  // Volumes
  // ===========================================================================

  // Every void voxel lies in a 3x3x3 cube of void voxels, as in the opened
  // mask, so that the windows stay within the labeler's bounds.
  task automatic volume(int width, int height, int depth, int boxes);
    slice_s volume_slices [$];
    for (int z = 0; z < depth; z++) begin
      slice_s current;
      current.width  = width;
      current.height = height;
      current.first  = (z == 0);
      for (int y = 0; y < 128; y++) begin
        for (int x = 0; x < 256; x++) begin
          current.voxels[y][x] = 1'b0;
        end
      end
      volume_slices.push_back(current);
    end
    for (int k = 0; k < boxes; k++) begin
      int size_x;
      int size_y;
      int size_z;
      int x0;
      int y0;
      int z0;
      size_x = $urandom_range(3, (width < 24) ? width / 2 : 12);
      size_y = $urandom_range(3, (height < 8) ? 3 : 6);
      size_z = $urandom_range(3, depth);
      x0     = $urandom_range(width - size_x);
      y0     = $urandom_range(height - size_y);
      z0     = $urandom_range(depth - size_z);
      for (int z = z0; z < z0 + size_z; z++) begin
        for (int y = y0; y < y0 + size_y; y++) begin
          for (int x = x0; x < x0 + size_x; x++) begin
            volume_slices[z].voxels[y][x] = 1'b1;
          end
        end
      end
    end
    foreach (volume_slices[z]) begin
      slices.push_back(volume_slices[z]);
      for (int y = 0; y < height; y++) begin
        for (int x0 = 0; x0 < width; x0 += LANES) begin
          transfer_t transfer;
          for (int i = 0; i < LANES; i++) begin
            transfer.bits[i] = volume_slices[z].voxels[y][x0+i];
          end
          transfer.sov = (z == 0 && y == 0 && x0 == 0);
          transfer.eol = (x0 == width - LANES);
          transfer.eos = transfer.eol && y == height - 1;
          transfer.eov = transfer.eos && z == depth - 1;
          transfers.push_back(transfer);
        end
      end
    end
  endtask

  task automatic wait_done();
    int guard;
    guard = 0;
    while ((transfers.size() > 0 || hold > 0 || item_valid) && guard < 2000000) begin
      @(posedge clk);
      guard++;
    end
    repeat (400) @(posedge clk);
    if (guard >= 2000000) begin
      fail("the labeler stopped");
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    in_valid   = 1'b0;
    item_ready = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // full throughput, then stalls on both sides, then long slice ends
    $display("widths 16, 24 and 256 without stalls");
    input_gap      = 0;
    item_gap       = 0;
    slice_end_hold = 30;
    volume(16, 8, 4, 6);
    volume(24, 6, 3, 5);
    volume(256, 10, 4, 30);
    wait_done();

    $display("widths 16, 24 and 256 with stalls");
    input_gap      = 25;
    item_gap       = 30;
    slice_end_hold = 60;
    volume(16, 3, 3, 2);
    volume(24, 9, 5, 8);
    volume(256, 12, 3, 40);
    volume(16, 16, 4, 10);
    wait_done();

    $display("long slice ends, back to back volumes");
    input_gap      = 5;
    item_gap       = 10;
    slice_end_hold = 200;
    volume(24, 4, 3, 3);
    volume(256, 6, 3, 20);
    volume(16, 5, 4, 4);
    wait_done();

    $display("bursts of stalls within rows");
    input_gap      = 15;
    item_gap       = 5;
    slice_end_hold = 40;
    burst_percent  = 3;
    volume(16, 10, 3, 6);
    volume(24, 7, 4, 6);
    volume(256, 8, 3, 25);
    wait_done();

    $display("short slices back to back and slice ends without a hold");
    input_gap      = 0;
    item_gap       = 0;
    slice_end_hold = 0;
    burst_percent  = 0;
    volume(16, 3, 6, 4);
    volume(16, 4, 6, 4);
    volume(256, 9, 3, 25);
    volume(16, 3, 4, 3);
    wait_done();

    // the last row of the last slice is written at its slice end
    if (write_row >= 0) begin
      close_row();
    end
    if (schedule_misses > 0) begin
      fail($sformatf("%0d bank accesses off the schedule, %0d writes", schedule_misses, writes));
    end
    if (write_due.num() != 0) begin
      fail($sformatf("%0d words of step 1 never written", write_due.num()));
    end
    if (write_slice != slices.size() - 1 || write_row != slices[slices.size() - 1].height - 1) begin
      fail($sformatf("writes ended at slice %0d row %0d, %0d slices were sent", write_slice, write_row,
                     slices.size()));
    end
    $display("label banks: %0d slices, %0d rows checked, %0d writes, %0d reads", slices.size(), rows_checked,
             writes, reads);
    $display("label banks: %0d row words written at step 1 plus two cycles", steps);
    if (errors == 0) begin
      $display("PASS label_write_tb");
    end else begin
      $display("FAIL label_write_tb: %0d errors", errors);
      $error("label write bench failed");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL label_write_tb: time-out");
    $error("label write bench timed out");
    $finish;
  end

endmodule
