// ---------------------------------------------------------------------------
// morph_stage.sv : separable 3x3x3 erosion or dilation
// ---------------------------------------------------------------------------

module morph_stage #(
  parameter int LANES     = 8,
  parameter int OPERATION = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [LANES-1:0] in_bits,
  input  logic             in_sov,
  input  logic             in_eol,
  input  logic             in_eos,
  input  logic             in_eov,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [LANES-1:0] out_bits,
  output logic             out_sov,
  output logic             out_eol,
  output logic             out_eos,
  output logic             out_eov
);

  localparam int STEPS      = 256 / LANES;
  localparam int XW         = $clog2(STEPS);
  localparam int WORD_LANES = 64 / LANES;
  localparam int LW         = $clog2(WORD_LANES);
  localparam int OUT_DEPTH  = 5;

  typedef struct packed {
    logic [LANES-1:0] bits;
    logic             sov;
    logic             eol;
    logic             eos;
    logic             eov;
  } transfer_t;

  typedef struct packed {
    logic             bank;
    logic [8:0]       address;
    logic [63:0]      data;
  } write_t;

  typedef struct packed {
    logic [LANES-1:0] bits;
    logic [LW-1:0]    lane;
    logic             older_bank;
    logic             older_valid;
    logic             sov;
    logic             eol;
    logic             eos;
    logic             eov;
  } step_t;

  // Erosion keeps a voxel when all three are set, dilation when any is.
  function automatic logic [LANES-1:0] combine(input logic [LANES-1:0] a,
                                               input logic [LANES-1:0] b,
                                               input logic [LANES-1:0] c);
    if (OPERATION == 0)
      return a & b & c;
    else
      return a | b | c;
  endfunction

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  transfer_t   skid_entry [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  transfer_t   skid_new;

  assign skid_new  = '{bits: in_bits, sov: in_sov, eol: in_eol, eos: in_eos, eov: in_eov};
  assign skid_push = in_valid & in_ready;

  always_comb
    skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skid_count <= '0;
      in_ready   <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      in_ready   <= skid_count_next != 2'd2;
    end

  always_ff @(posedge clk) begin
    if (skid_push & ((skid_count == 2'd0) | (skid_count == 2'd1 & skid_pop)))
      skid_entry[0] <= skid_new;
    else if (skid_pop)
      skid_entry[0] <= skid_entry[1];
    if (skid_push & skid_count == 2'd1 & !skid_pop)
      skid_entry[1] <= skid_new;
  end

  // ---------------------------------------------------------------------------
  // X pass
  // ---------------------------------------------------------------------------

  transfer_t        x_hold;
  logic             x_full;
  logic             x_left;
  logic             x_right;
  logic             x_out_valid;
  logic [LANES-1:0] x_out_bits;
  logic             x_take;

  assign x_out_valid = x_full & (x_hold.eol | skid_count != 2'd0);
  assign x_right     = !x_hold.eol & skid_entry[0].bits[0];
  assign skid_pop    = (skid_count != 2'd0) & (!x_full | x_take);

  // neighbours from the previous and the next transfer of the line
  assign x_out_bits = combine({x_hold.bits[LANES-2:0], x_left}, x_hold.bits, {x_right, x_hold.bits[LANES-1:1]});

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x_full <= 1'b0;
      x_left <= 1'b0;
    end else begin
      if (skid_pop)
        x_full <= 1'b1;
      else if (x_take)
        x_full <= 1'b0;
      if (x_take)
        x_left <= !x_hold.eol & x_hold.bits[LANES-1];
    end

  always_ff @(posedge clk)
    if (skid_pop)
      x_hold <= skid_entry[0];

  // ---------------------------------------------------------------------------
  // Y pass: two rows in flops, last row flushed under the next slice's row 0
  // ---------------------------------------------------------------------------

  logic             y_bank;
  logic [1:0]       y_row;
  logic [XW-1:0]    y_pos;
  logic             y_first_slice;
  logic             flush_y_active;
  logic [XW-1:0]    flush_y_pos;
  logic [XW-1:0]    flush_y_last;
  logic             flush_y_bank;
  logic             flush_y_eov;

  logic             y_room;
  logic             flush_y_step;
  logic             y_lock_step;
  logic             y_write_only;
  logic             y_push;
  logic             y_read_bank;
  logic [XW-1:0]    y_read_pos;
  logic [LANES-1:0] y_older;
  logic [LANES-1:0] y_newer;
  logic             y_older_valid;
  logic [LANES-1:0] y_current;
  transfer_t        y_out;

  logic [LANES-1:0] row_data [2][STEPS];

  assign flush_y_step = flush_y_active & y_room;
  assign y_lock_step  = x_out_valid & y_row != 2'd0 & !flush_y_active & y_room;
  assign y_write_only = x_out_valid & y_row == 2'd0
                      & (!flush_y_active | y_pos < flush_y_pos | (y_pos == flush_y_pos & flush_y_step));
  assign x_take       = y_lock_step | y_write_only;
  assign y_push       = flush_y_step | y_lock_step;

  // row reads
  assign y_read_bank   = flush_y_active ? !flush_y_bank : y_bank;
  assign y_read_pos    = flush_y_active ? flush_y_pos : y_pos;
  assign y_older       = row_data[y_read_bank][y_read_pos];
  assign y_newer       = row_data[!y_read_bank][y_read_pos];
  assign y_older_valid = flush_y_active | y_row == 2'd2;
  assign y_current     = flush_y_active ? '0 : x_out_bits;

  always_comb begin
    y_out.bits = combine(y_older & {LANES{y_older_valid}}, y_newer, y_current);
    if (flush_y_active) begin
      y_out.sov = 1'b0;
      y_out.eol = flush_y_pos == flush_y_last;
      y_out.eos = flush_y_pos == flush_y_last;
      y_out.eov = flush_y_pos == flush_y_last & flush_y_eov;
    end else begin
      y_out.sov = y_first_slice & y_row == 2'd1 & y_pos == '0;
      y_out.eol = x_hold.eol;
      y_out.eos = 1'b0;
      y_out.eov = 1'b0;
    end
  end

  // row writes, one clock gate per group of lanes
  for (genvar b = 0; b < 2; b++) begin : g_row
    for (genvar k = 0; k < STEPS; k++) begin : g_group
      logic             group_enable;
      logic             group_clk;
      logic [LANES-1:0] group_bits;

      assign group_enable = x_take & y_bank == 1'(b) & y_pos == XW'(k);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk)
        group_bits <= x_out_bits;

      assign row_data[b][k] = group_bits;
    end
  end

  // row position and flush control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      y_bank         <= 1'b0;
      y_row          <= '0;
      y_pos          <= '0;
      y_first_slice  <= 1'b0;
      flush_y_active <= 1'b0;
      flush_y_pos    <= '0;
      flush_y_last   <= '0;
      flush_y_bank   <= 1'b0;
      flush_y_eov    <= 1'b0;
    end else begin
      if (flush_y_step) begin
        if (flush_y_pos == flush_y_last)
          flush_y_active <= 1'b0;
        flush_y_pos <= flush_y_pos + 1'b1;
      end

      if (x_take) begin
        if (x_hold.sov)
          y_first_slice <= 1'b1;
        if (x_hold.eol) begin
          y_pos  <= '0;
          y_bank <= !y_bank;
          if (x_hold.eos)
            y_row <= '0;
          else if (y_row != 2'd2)
            y_row <= y_row + 1'b1;
        end else begin
          y_pos <= y_pos + 1'b1;
        end
        if (x_hold.eos) begin
          y_first_slice  <= 1'b0;
          flush_y_active <= 1'b1;
          flush_y_pos    <= '0;
          flush_y_last   <= y_pos;
          flush_y_bank   <= y_bank;
          flush_y_eov    <= x_hold.eov;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Row-pass output buffer
  // ---------------------------------------------------------------------------

  transfer_t        row_entry  [2];
  logic [LANES-1:0] row_lanes  [2];
  logic [3:0]       row_marker [2];
  logic [1:0]       row_count;
  logic [1:0]       row_count_next;
  logic             row_pop;
  logic             row_load_first;
  logic             row_shift_first;
  logic             row_load_second;

  always_comb
    row_count_next = row_count + 2'(y_push) - 2'(row_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_count <= '0;
      y_room    <= 1'b0;
    end else begin
      row_count <= row_count_next;
      y_room    <= row_count_next != 2'd2;
    end

  assign row_load_first  = y_push & ((row_count == 2'd0) | (row_count == 2'd1 & row_pop));
  assign row_shift_first = !row_load_first & row_pop;
  assign row_load_second = y_push & row_count == 2'd1 & !row_pop;

  // The head's markers steer the z pass even while the buffer is empty, so
  // they are reset.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_marker[0] <= '0;
      row_marker[1] <= '0;
    end else begin
      if (row_load_first)
        row_marker[0] <= {y_out.sov, y_out.eol, y_out.eos, y_out.eov};
      else if (row_shift_first)
        row_marker[0] <= row_marker[1];
      if (row_load_second)
        row_marker[1] <= {y_out.sov, y_out.eol, y_out.eos, y_out.eov};
    end

  always_ff @(posedge clk) begin
    if (row_load_first)
      row_lanes[0] <= y_out.bits;
    else if (row_shift_first)
      row_lanes[0] <= row_lanes[1];
    if (row_load_second)
      row_lanes[1] <= y_out.bits;
  end

  always_comb
    for (int e = 0; e < 2; e++) begin
      row_entry[e].bits = row_lanes[e];
      {row_entry[e].sov, row_entry[e].eol, row_entry[e].eos, row_entry[e].eov} = row_marker[e];
    end

  // ---------------------------------------------------------------------------
  // Z pass: two slices in macros, last slice flushed under the next volume
  // ---------------------------------------------------------------------------

  transfer_t        z_head;
  logic             z_head_valid;
  logic [1:0]       z_head_slice;
  logic [8:0]       z_head_word;
  logic [LW-1:0]    z_head_lane;
  logic             z_head_word_end;

  logic [XW-1:0]    z_pos;
  logic [6:0]       z_line;
  logic [1:0]       z_slice;
  logic             z_bank;

  logic             flush_z_active;
  logic [XW-1:0]    flush_z_pos;
  logic [6:0]       flush_z_line;
  logic [XW-1:0]    flush_z_last_pos;
  logic [6:0]       flush_z_last_line;
  logic             flush_z_bank;
  logic             flush_z_older_valid;
  logic             flush_z_single;
  logic [8:0]       flush_z_word;
  logic             flush_z_word_start;
  logic             flush_z_end;

  logic [2:0]       out_count;
  logic [2:0]       occupancy;
  logic [2:0]       occupancy_next;
  logic             out_pop;
  logic             credit;
  logic             flush_z_step;
  logic             z_lock_step;
  logic             z_write_only;
  logic             z_behind;
  logic             z_take;
  logic             z_read;
  logic [8:0]       z_read_word;
  step_t            z_step;
  logic             z_step_valid;

  logic [1:0]       write_count;
  write_t           write_entry [2];
  logic             write_push;
  logic             write_pop;
  logic             write_room;
  write_t           write_new;
  logic [63:0]      word_bits;

  assign z_head       = row_entry[0];
  assign z_head_valid = row_count != 2'd0;
  assign row_pop      = z_take;

  // A sov transfer restarts the slice count of the incoming volume.
  assign z_head_slice    = z_head.sov ? 2'd0 : z_slice;
  assign z_head_word     = {z_line, z_pos[XW-1 -: 2]};
  assign z_head_lane     = z_pos[LW-1:0];
  assign z_head_word_end = z_head.eol | z_head_lane == LW'(WORD_LANES - 1);

  assign flush_z_word       = {flush_z_line, flush_z_pos[XW-1 -: 2]};
  assign flush_z_word_start = flush_z_pos[LW-1:0] == '0;
  assign flush_z_end        = flush_z_pos == flush_z_last_pos & flush_z_line == flush_z_last_line;

  // Output space is reserved for every step in flight, so the read
  // pipeline below never stalls and read data is used as it arrives. The
  // space is judged from registers alone, which keeps the downstream ready
  // out of the step decision and costs one more output entry.
  assign out_pop        = out_valid & out_ready;
  assign occupancy_next = occupancy + 3'(z_step_valid) - 3'(out_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      occupancy <= '0;
      credit    <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      credit    <= occupancy_next < 3'(OUT_DEPTH);
    end

  assign write_room   = write_count != 2'd2;
  assign flush_z_step = flush_z_active & credit;
  assign z_lock_step  = z_head_valid & z_head_slice != 2'd0 & !flush_z_active & credit
                      & (write_room | !z_head_word_end);

  // Slice 0 of the next volume is written behind the flush of the last
  // slice, only into words that the flush has already read.
  assign z_behind     = z_head_word < flush_z_word
                      | (z_head_word == flush_z_word & (!flush_z_word_start | flush_z_step));
  assign z_write_only = z_head_valid & z_head_slice == 2'd0 & (write_room | !z_head_word_end)
                      & (!flush_z_active | (z_behind & (!z_head.eov | (flush_z_step & flush_z_end))));
  assign z_take       = z_lock_step | z_write_only;

  assign z_step_valid = flush_z_step | z_lock_step;
  assign z_read       = (flush_z_step & flush_z_word_start) | (z_lock_step & z_head_lane == '0);
  assign z_read_word  = flush_z_active ? flush_z_word : z_head_word;

  always_comb
    if (flush_z_active) begin
      z_step.bits        = '0;
      z_step.lane        = flush_z_pos[LW-1:0];
      z_step.older_bank  = !flush_z_bank;
      z_step.older_valid = flush_z_older_valid;
      z_step.sov         = flush_z_single & flush_z_pos == '0 & flush_z_line == '0;
      z_step.eol         = flush_z_pos == flush_z_last_pos;
      z_step.eos         = flush_z_end;
      z_step.eov         = flush_z_end;
    end else begin
      z_step.bits        = z_head.bits;
      z_step.lane        = z_head_lane;
      z_step.older_bank  = z_bank;
      z_step.older_valid = z_head_slice == 2'd2;
      z_step.sov         = z_head_slice == 2'd1 & z_pos == '0 & z_line == '0;
      z_step.eol         = z_head.eol;
      z_step.eos         = z_head.eos;
      z_step.eov         = 1'b0;
    end

  // incoming position and flush control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      z_pos               <= '0;
      z_line              <= '0;
      z_slice             <= '0;
      z_bank              <= 1'b0;
      flush_z_active      <= 1'b0;
      flush_z_pos         <= '0;
      flush_z_line        <= '0;
      flush_z_last_pos    <= '0;
      flush_z_last_line   <= '0;
      flush_z_bank        <= 1'b0;
      flush_z_older_valid <= 1'b0;
      flush_z_single      <= 1'b0;
    end else begin
      if (flush_z_step) begin
        if (flush_z_pos == flush_z_last_pos) begin
          flush_z_pos  <= '0;
          flush_z_line <= flush_z_line + 1'b1;
        end else begin
          flush_z_pos <= flush_z_pos + 1'b1;
        end
        if (flush_z_end)
          flush_z_active <= 1'b0;
      end

      if (z_take) begin
        z_slice <= z_head_slice;
        if (z_head.eol) begin
          z_pos  <= '0;
          z_line <= z_line + 1'b1;
        end else begin
          z_pos <= z_pos + 1'b1;
        end
        if (z_head.eos) begin
          z_line  <= '0;
          z_bank  <= !z_bank;
          z_slice <= (z_head_slice == 2'd2) ? 2'd2 : z_head_slice + 1'b1;
        end
        if (z_head.eov) begin
          flush_z_active      <= 1'b1;
          flush_z_pos         <= '0;
          flush_z_line        <= '0;
          flush_z_last_pos    <= z_pos;
          flush_z_last_line   <= z_line;
          flush_z_bank        <= z_bank;
          flush_z_older_valid <= z_head_slice != 2'd0;
          flush_z_single      <= z_head_slice == 2'd0;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Word assembly and write queue
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < WORD_LANES; g++) begin : g_assembly
    logic             group_enable;
    logic             group_clk;
    logic [LANES-1:0] group_bits;

    assign group_enable = z_take & z_head_lane == LW'(g);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk)
      group_bits <= z_head.bits;

    assign word_bits[g*LANES +: LANES] = (z_head_lane == LW'(g)) ? z_head.bits : group_bits;
  end

  // Two entries addressed by pointers, so the late step decision only
  // reaches the entry clock gates and not a shift across the entries.
  logic   write_head;
  logic   write_tail;
  write_t write_first;

  assign write_push  = z_take & z_head_word_end;
  assign write_pop   = !z_read & write_count != 2'd0;
  assign write_new   = '{bank: z_bank, address: z_head_word, data: word_bits};
  assign write_tail  = write_head ^ (write_count == 2'd1);
  assign write_first = write_entry[write_head];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_count <= '0;
      write_head  <= 1'b0;
    end else begin
      write_count <= write_count + 2'(write_push) - 2'(write_pop);
      if (write_pop)
        write_head <= !write_head;
    end

  for (genvar e = 0; e < 2; e++) begin : g_write_entry
    logic   entry_enable;
    logic   entry_clk;
    write_t entry_bits;

    assign entry_enable = write_push & write_tail == 1'(e);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_bits <= write_new;

    assign write_entry[e] = entry_bits;
  end

  // ---------------------------------------------------------------------------
  // Slice memories
  // ---------------------------------------------------------------------------

  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [8:0]  memory_address [2];
  logic [63:0] memory_data;
  logic [63:0] memory_read [2];
  logic        data_clk;

  // Commands are registered so that the macro pins see flop outputs only.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        memory_enable[m] <= z_read | (write_pop & write_first.bank == 1'(m));
        memory_write[m]  <= !z_read;
      end
    end

  always_ff @(posedge clk)
    for (int m = 0; m < 2; m++)
      if (z_read | (write_pop & write_first.bank == 1'(m)))
        memory_address[m] <= z_read ? z_read_word : write_first.address;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    memory_data <= write_first.data;

  sram_sp_512x64 u_slice_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_data),
    .read_data  (memory_read[0])
  );

  sram_sp_512x64 u_slice_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_data),
    .read_data  (memory_read[1])
  );

  // ---------------------------------------------------------------------------
  // Read pipeline, fixed three cycles to the read data
  // ---------------------------------------------------------------------------

  step_t            pipe_step [3];
  logic [2:0]       pipe_valid;
  step_t            last_step;
  logic [63:0]      older_word;
  logic [63:0]      newer_word;
  logic [LANES-1:0] older_lanes;
  logic [LANES-1:0] newer_lanes;
  transfer_t        z_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[1:0], z_step_valid};

  always_ff @(posedge clk) begin
    pipe_step[0] <= z_step;
    pipe_step[1] <= pipe_step[0];
    pipe_step[2] <= pipe_step[1];
  end

  assign last_step   = pipe_step[2];
  assign older_word  = last_step.older_bank ? memory_read[1] : memory_read[0];
  assign newer_word  = last_step.older_bank ? memory_read[0] : memory_read[1];
  assign older_lanes = older_word[last_step.lane*LANES +: LANES];
  assign newer_lanes = newer_word[last_step.lane*LANES +: LANES];

  always_comb begin
    z_out.bits = combine(older_lanes & {LANES{last_step.older_valid}}, newer_lanes, last_step.bits);
    z_out.sov  = last_step.sov;
    z_out.eol  = last_step.eol;
    z_out.eos  = last_step.eos;
    z_out.eov  = last_step.eov;
  end

  // ---------------------------------------------------------------------------
  // Output buffer, head entry drives the port
  // ---------------------------------------------------------------------------

  transfer_t        out_entry  [OUT_DEPTH];
  logic [LANES-1:0] out_lanes  [OUT_DEPTH];
  logic [3:0]       out_marker [OUT_DEPTH];
  logic [2:0]       out_count_next;
  logic [2:0]       out_slot;

  assign out_count_next = out_count + 3'(pipe_valid[2]) - 3'(out_pop);
  assign out_slot       = out_count - 3'(out_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_valid <= out_count_next != '0;
    end

  // Markers are reset because entries past the count shift into the head,
  // which drives the port markers while out_valid is 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < OUT_DEPTH; i++)
        out_marker[i] <= '0;
    end else begin
      for (int i = 0; i < OUT_DEPTH; i++)
        if (pipe_valid[2] & out_slot == 3'(i))
          out_marker[i] <= {z_out.sov, z_out.eol, z_out.eos, z_out.eov};
        else if (out_pop & i < OUT_DEPTH - 1)
          out_marker[i] <= out_marker[(i + 1) % OUT_DEPTH];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < OUT_DEPTH; i++)
      if (pipe_valid[2] & out_slot == 3'(i))
        out_lanes[i] <= z_out.bits;
      else if (out_pop & i < OUT_DEPTH - 1)
        out_lanes[i] <= out_lanes[(i + 1) % OUT_DEPTH];

  always_comb
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_entry[i].bits = out_lanes[i];
      {out_entry[i].sov, out_entry[i].eol, out_entry[i].eos, out_entry[i].eov} = out_marker[i];
    end

  assign out_bits = out_entry[0].bits;
  assign out_sov  = out_entry[0].sov;
  assign out_eol  = out_entry[0].eol;
  assign out_eos  = out_entry[0].eos;
  assign out_eov  = out_entry[0].eov;

endmodule
