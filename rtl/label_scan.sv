// ---------------------------------------------------------------------------
// label_scan.sv : run segmentation, provisional labels and find windows
// ---------------------------------------------------------------------------

module label_scan #(
  parameter  int LANES = 8,
  localparam int RUNS  = (LANES + 2) / 4 + 1,
  localparam int PORTS = RUNS + LANES,
  localparam int LINKS = RUNS * (RUNS - 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [LANES-1:0]      in_bits,
  input  logic                  in_sov,
  input  logic                  in_eol,
  input  logic                  in_eos,
  input  logic                  in_eov,

  output logic                  item_valid,
  input  logic                  item_ready,
  output logic [PORTS-1:0]      item_port_valid,
  output logic [PORTS*8-1:0]    item_port_label,
  output logic [RUNS*PORTS-1:0] item_member,
  output logic [LINKS-1:0]      item_link,
  output logic                  item_run_cont,
  output logic [RUNS-1:0]       item_run_new,
  output logic [RUNS*8-1:0]     item_run_label,
  output logic [RUNS-1:0]       item_run_alloc,
  output logic [RUNS-1:0]       item_run_end,
  output logic [RUNS*8-1:0]     item_run_x_first,
  output logic [RUNS*8-1:0]     item_run_x_last,
  output logic [RUNS*10-1:0]    item_run_shared,
  output logic [RUNS-1:0]       item_run_label_ovf,
  output logic [6:0]            item_y,
  output logic [11:0]           item_slice,
  output logic                  item_cont,
  output logic                  item_last,
  output logic                  item_eos,
  output logic                  item_eov
);

  localparam int SPAN       = LANES + 2;
  localparam int HEADS      = (LANES + 4) / 4;
  localparam int CUR_SLOTS  = HEADS + 1;
  localparam int PAIRS      = RUNS * (RUNS - 1) / 2;
  localparam int CRW        = $clog2(2 * RUNS);
  localparam int PREV_SLOTS = 3 * HEADS;
  localparam int STEPS      = 256 / LANES;
  localparam int XW         = $clog2(STEPS);
  localparam int LW         = $clog2(LANES);
  localparam int HALVES     = 8 / LANES;
  localparam int HW         = $clog2(HALVES);
  localparam int DEPTH      = (LANES == 8) ? 4 : 3;
  localparam int CREDITS    = DEPTH + 1;
  localparam int CW         = $clog2(CREDITS + 1);
  localparam int DW         = $clog2(DEPTH);

  typedef struct packed {
    logic [LANES-1:0] bits;
    logic             sov;
    logic             eol;
    logic             eos;
    logic             eov;
  } transfer_t;

  typedef enum logic [1:0] {
    RUN,
    FLUSH_WAIT,
    FLUSH
  } phase_t;

  // ---------------------------------------------------------------------------
  // Input buffer: one transfer of lookahead decides runs ending at the last lane
  // ---------------------------------------------------------------------------

  transfer_t  buffer [3];
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic       buffer_push;
  logic       buffer_pop;
  transfer_t  buffer_new;

  assign buffer_new        = '{bits: in_bits, sov: in_sov, eol: in_eol, eos: in_eos, eov: in_eov};
  assign buffer_push       = in_valid & in_ready;
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer_count <= '0;
      in_ready     <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      in_ready     <= buffer_count_next != 2'd3;
    end

  // The pop comes late in the cycle, so it selects between two prepared words.
  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++) begin
      automatic transfer_t kept  = buffer_push && i == int'(buffer_count) ? buffer_new : buffer[i];
      automatic transfer_t moved = buffer_push && i == int'(buffer_count) - 1 ? buffer_new
                                 : i < 2 ? buffer[i + 1] : buffer[i];
      buffer[i] <= buffer_pop ? moved : kept;
    end

  // ---------------------------------------------------------------------------
  // Row buffer interface
  // ---------------------------------------------------------------------------

  // The labels of a transfer reach their row slot one cycle after assignment,
  // from the pending register, so the assignment logic does not drive the
  // whole row buffer.
  logic                  pending_valid;
  logic [LANES-1:0][7:0] pending_labels;
  logic [XW-1:0]         pending_slot;
  logic [4:0]            read_word;
  logic [SPAN-1:0][7:0]  fetch_labels;
  logic                  above_last;

  // ---------------------------------------------------------------------------
  // Label assignment
  // ---------------------------------------------------------------------------

  phase_t              phase;
  logic [XW-1:0]       x_pos;
  logic [XW-1:0]       fetch_pos;
  logic                top_row;
  logic                left_edge;
  logic [6:0]          y_pos;
  logic [11:0]         slice_pos;
  logic [XW-1:0]       line_last;
  logic [6:0]          height_last;
  logic                cont_bit;
  logic [7:0]          cont_label;
  logic [7:0]          cont_first;
  logic                cont_ovf;
  logic [8:0]          next_label;
  logic                flush_second;
  logic                flush_final;
  logic [4:0]          flush_word;
  logic                flushed_eov;
  logic                reader_active;
  logic                reader_start;

  transfer_t           head;
  logic [XW-1:0]       x_here;
  logic [6:0]          y_here;
  logic [11:0]         slice_here;
  logic                la_ready;
  logic                la_go;
  logic [4:0]          la_word;
  int                  la_half;
  logic [7:0]          x0;
  logic [SPAN-1:0][7:0] above;
  logic [SPAN-1:0][7:0] above_next;
  logic [LANES-1:0]    seg_start;
  logic [RUNS-1:0][LANES-1:0] member;
  logic [RUNS-1:0]     seg_valid;
  logic [RUNS-1:0][LW-1:0] first_lane;
  logic [RUNS-1:0][LW-1:0] last_lane;
  logic [RUNS-1:0]     seg_cont;
  logic [RUNS-1:0]     seg_end;
  logic [RUNS-1:0][SPAN-1:0] in_window;
  logic [RUNS-1:0][SPAN-1:0] touch;
  logic [RUNS-1:0]     inherit;
  logic [RUNS-1:0][7:0] inherit_label;
  logic [RUNS-1:0]     seg_new;
  logic [RUNS-1:0][8:0] raw_label;
  logic [RUNS-1:0]     seg_ovf;
  logic [RUNS-1:0]     holder;
  logic [RUNS-1:0][7:0] seg_label;
  logic [RUNS-1:0]     entry_new;
  logic [RUNS-1:0]     port255;
  logic [PAIRS-1:0]    link255;
  logic [RUNS-1:0]     run_ovf;
  logic [RUNS-1:0][7:0] x_first;
  logic [RUNS-1:0][7:0] x_last;
  logic [LANES-1:0]    shared_above;
  logic [SPAN-1:0]     near;
  logic [LANES-1:0][7:0] lane_label;
  logic [3:0]          new_count;
  logic [RUNS:0][8:0]  label_step;
  logic [RUNS:0]       label_over;
  logic [RUNS:0]       label_holds;
  logic [RUNS:0][8:0]  label_after;
  logic                last_run_cont;
  logic [7:0]          last_run_label;
  logic [7:0]          last_run_first;
  logic                last_run_ovf;

  // The first transfer of a volume finds the position at the origin, as the
  // end of the volume before or a reset left it there.
  assign head       = buffer[0];
  assign x_here     = x_pos;
  assign y_here     = y_pos;
  assign slice_here = slice_pos;
  assign la_word    = 5'(x_here >> HW);
  assign la_half    = int'(x_here) % HALVES;
  assign x0         = {x_here, LW'(0)};
  assign la_ready = buffer_count != 2'd0 & (head.eol | buffer_count != 2'd1) & phase == RUN;

  // row above, positions x0-1 .. x0+LANES, fetched with the transfer before
  always_comb
    for (int p = 0; p < SPAN; p++) begin
      automatic logic [7:0] label = above_next[p];
      if (p == SPAN - 1 && above_last)
        label = pending_labels[0];
      if (top_row || (p == 0 && left_edge) || (p == SPAN - 1 && head.eol))
        label = '0;
      above[p] = label;
    end

  // ---------------------------------------------------------------------------
  // Row-above fetch address for the next transfer
  // ---------------------------------------------------------------------------

  logic [XW-1:0]        fetch_x;
  int                   fetch_half;

  // The next transfer follows this one in raster order, at the start of the
  // next row after a line end; a volume start after it has its row above
  // masked. Within a line the word comes from the registered next position,
  // which is zero from a slice end to the next transfer, as the flush word is
  // zero outside a flush, so the row buffers are addressed straight from flops.
  assign fetch_x    = head.eol ? '0 : fetch_pos;
  assign fetch_half = int'(fetch_pos) % HALVES;
  assign read_word  = 5'(fetch_pos >> HW) | flush_word;

  // runs of the transfer
  always_comb begin
    automatic int count = 0;
    for (int i = 0; i < LANES; i++)
      seg_start[i] = head.bits[i] & (i == 0 || !head.bits[i - 1]);
    member = '0;
    for (int i = 0; i < LANES; i++) begin
      count += int'(seg_start[i]);
      for (int s = 0; s < RUNS; s++)
        member[s][i] = head.bits[i] & count == s + 1;
    end
    for (int s = 0; s < RUNS; s++) begin
      seg_valid[s]  = member[s] != '0;
      first_lane[s] = '0;
      last_lane[s]  = '0;
      for (int i = LANES - 1; i >= 0; i--)
        if (member[s][i])
          first_lane[s] = LW'(i);
      for (int i = 0; i < LANES; i++)
        if (member[s][i])
          last_lane[s] = LW'(i);
      seg_cont[s] = s == 0 & member[0][0] & cont_bit & !left_edge;
      seg_end[s]  = !member[s][LANES-1] | head.eol | !buffer[1].bits[0];
      for (int p = 0; p < SPAN; p++) begin
        in_window[s][p] = 1'b0;
        for (int i = p - 2; i <= p; i++)
          if (i >= 0 && i < LANES)
            in_window[s][p] = in_window[s][p] | member[s][i];
        touch[s][p] = in_window[s][p] & above[p] != '0;
      end
    end
  end

  // new labels by their rank among the new runs of the transfer
  always_comb
    for (int k = 0; k <= RUNS; k++) begin
      label_step[k]  = next_label + 9'(k);
      label_over[k]  = label_step[k] > 9'd255;
      label_holds[k] = label_step[k] == 9'd255;
      label_after[k] = label_step[k] > 9'd256 ? 9'd256 : label_step[k];
    end

  // Continuing runs keep their label, others take the leftmost label above in
  // their window, the rest take new labels; the 256th request joins label 255.
  always_comb begin
    automatic int rank = 0;
    for (int s = 0; s < RUNS; s++) begin
      inherit[s]       = !seg_cont[s] & touch[s] != '0;
      inherit_label[s] = '0;
      for (int p = SPAN - 1; p >= 0; p--)
        if (touch[s][p])
          inherit_label[s] = above[p];
      seg_new[s]   = seg_valid[s] & !seg_cont[s] & !inherit[s];
      raw_label[s] = label_step[rank];
      seg_ovf[s]   = seg_new[s] & label_over[rank];
      holder[s]    = seg_new[s] & label_holds[rank];
      rank += int'(seg_new[s]);
      entry_new[s] = seg_new[s] & !seg_ovf[s];
      if (seg_cont[s])
        seg_label[s] = cont_label;
      else if (inherit[s])
        seg_label[s] = inherit_label[s];
      else if (seg_ovf[s])
        seg_label[s] = 8'd255;
      else
        seg_label[s] = raw_label[s][7:0];
      run_ovf[s] = seg_cont[s] ? cont_ovf : seg_ovf[s];
      x_first[s] = seg_cont[s] ? cont_first : x0 + 8'(first_lane[s]);
      x_last[s]  = x0 + 8'(last_lane[s]);
    end
    new_count = 4'(rank);
    for (int s = 0; s < RUNS; s++) begin
      port255[s] = seg_ovf[s];
      for (int t = 0; t < s; t++) begin
        link255[s * (s - 1) / 2 + t] = seg_ovf[s] & holder[t];
        if (holder[t])
          port255[s] = 1'b0;
      end
    end
  end

  always_comb begin
    lane_label     = '0;
    last_run_cont  = 1'b0;
    last_run_label = '0;
    last_run_first = '0;
    last_run_ovf   = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < RUNS; s++)
        if (member[s][i])
          lane_label[i] = seg_label[s];
      shared_above[i] = head.bits[i] & above[i + 1] != '0;
    end
    for (int s = 0; s < RUNS; s++)
      if (member[s][LANES-1]) begin
        last_run_cont  = !head.eol;
        last_run_label = seg_label[s];
        last_run_first = x_first[s];
        last_run_ovf   = run_ovf[s];
      end
  end

  // window positions within one column of a void lane
  always_comb
    for (int p = 0; p < SPAN; p++) begin
      near[p] = 1'b0;
      for (int i = p - 2; i <= p; i++)
        if (i >= 0 && i < LANES)
          near[p] = near[p] | head.bits[i];
    end

  // ---------------------------------------------------------------------------
  // Label assignment register
  // ---------------------------------------------------------------------------

  logic                       la_valid;
  logic [SPAN-1:0]            la_near;
  logic [RUNS-1:0][LANES-1:0] la_member;
  logic [RUNS-1:0]            la_cont;
  logic [RUNS-1:0]            la_end;
  logic [RUNS-1:0]            la_new;
  logic [RUNS-1:0][7:0]       la_label;
  logic [RUNS-1:0]            la_port255;
  logic [PAIRS-1:0]           la_link255;
  logic [RUNS-1:0]            la_ovf;
  logic [RUNS-1:0][7:0]       la_x_first;
  logic [RUNS-1:0][7:0]       la_x_last;
  logic [SPAN-1:0][7:0]       la_above;
  logic [LANES-1:0]           la_shared_above;
  logic [6:0]                 la_y;
  logic [11:0]                la_slice;
  logic                       la_half_last;
  logic                       la_left;
  logic [2:0]                 la_row_live;
  logic                       la_first_slice;
  logic                       la_eol;
  logic                       la_eos;
  logic                       la_eov;
  logic                       wf_go;

  assign la_go      = la_ready & (!la_valid | wf_go);
  assign buffer_pop = la_go;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      la_valid <= 1'b0;
    else if (la_go)
      la_valid <= 1'b1;
    else if (wf_go)
      la_valid <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= la_go;

  logic la_clk;

  clock_gate u_la_gate (
    .clk         (clk),
    .enable      (la_go),
    .test_enable (scan_en),
    .gated_clk   (la_clk)
  );

  always_ff @(posedge la_clk) begin
    la_near         <= near;
    la_member       <= member;
    la_cont         <= seg_cont;
    la_end          <= seg_end;
    la_new          <= entry_new;
    la_label        <= seg_label;
    la_port255      <= port255;
    la_link255      <= link255;
    la_ovf          <= run_ovf;
    la_x_first      <= x_first;
    la_x_last       <= x_last;
    la_above        <= above;
    la_shared_above <= shared_above;
    la_y            <= y_here;
    la_slice        <= slice_here;
    la_half_last    <= la_half == HALVES - 1;
    la_left         <= !left_edge;
    la_row_live[0]  <= slice_here != '0 & y_here != '0;
    la_row_live[1]  <= slice_here != '0;
    la_row_live[2]  <= slice_here != '0 & y_here != height_last;
    la_first_slice  <= slice_here == '0;
    la_eol          <= head.eol;
    la_eos          <= head.eos;
    la_eov          <= head.eov;
    pending_labels  <= lane_label;
    pending_slot    <= x_here;
    above_next      <= fetch_labels;
  end

  // position, learned frame size, continuation and label counter
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x_pos        <= '0;
      fetch_pos    <= '0;
      top_row      <= 1'b1;
      left_edge    <= 1'b1;
      y_pos        <= '0;
      slice_pos    <= '0;
      line_last    <= '0;
      height_last  <= '0;
      cont_bit     <= 1'b0;
      cont_label   <= '0;
      cont_first   <= '0;
      cont_ovf     <= 1'b0;
      next_label   <= 9'd1;
      phase        <= RUN;
      flush_second <= 1'b0;
      flush_word   <= '0;
      flushed_eov  <= 1'b0;
    end else begin
      if (la_go) begin
        x_pos     <= head.eol ? '0 : x_here + 1'b1;
        fetch_pos <= head.eos ? '0 : head.eol ? XW'(1) : x_here + XW'(2);
        top_row   <= head.eos | (top_row & !head.eol);
        left_edge <= head.eol;
        y_pos     <= head.eos ? '0 : head.eol ? y_here + 1'b1 : y_here;
        slice_pos <= head.eov ? '0 : head.eos ? slice_here + 1'b1 : slice_here;
        if (head.eol && slice_here == '0 && y_here == '0)
          line_last <= x_here;
        if (head.eos && slice_here == '0)
          height_last <= y_here;
        if (head.eos) begin
          phase       <= FLUSH_WAIT;
          flushed_eov <= head.eov;
        end
        cont_bit   <= last_run_cont;
        cont_label <= last_run_label;
        cont_first <= last_run_first;
        cont_ovf   <= last_run_ovf;
        if (head.eos)
          next_label <= 9'd1;
        else
          next_label <= label_after[new_count];
      end
      case (phase)
        FLUSH_WAIT:
          if (!reader_active) begin
            phase        <= FLUSH;
            flush_second <= 1'b0;
            flush_word   <= '0;
          end
        FLUSH:
          if (flush_word == 5'(line_last >> HW)) begin
            flush_word <= '0;
            if (flush_final)
              phase <= RUN;
            flush_second <= 1'b1;
          end else begin
            flush_word <= flush_word + 1'b1;
          end
        default: ;
      endcase
    end

  // Eight lanes leave two rows to flush at a slice end, four lanes one.
  assign flush_final  = flush_second | LANES == 4;
  assign reader_start = phase == FLUSH & flush_final & flush_word == 5'(line_last >> HW) & !flushed_eov;

  // ---------------------------------------------------------------------------
  // Label banks
  // ---------------------------------------------------------------------------

  logic        write_request;
  logic [6:0]  write_row;
  logic [4:0]  write_word;
  logic [63:0] write_data;

  logic [6:0]        reader_y;
  logic [4:0]        reader_word;
  logic [CW-1:0]     outstanding;
  logic [2:0]        read_row_valid;
  logic [2:0][6:0]   read_row;
  logic              read_issue;
  logic              read_conflict;
  logic              fifo_pop;
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [8:0]        bank_address [8];
  logic [63:0]       bank_data;
  logic [63:0]       bank_read [8];

  always_comb begin
    read_row[0]       = reader_y - 7'd1;
    read_row[1]       = reader_y;
    read_row[2]       = reader_y + 7'd1;
    read_row_valid[0] = reader_y != '0;
    read_row_valid[1] = 1'b1;
    read_row_valid[2] = reader_y != height_last;
    read_conflict     = 1'b0;
    for (int j = 0; j < 3; j++)
      if (read_row_valid[j] && write_request && read_row[j][2:0] == write_row[2:0])
        read_conflict = 1'b1;
    read_issue = reader_active & (outstanding < CW'(CREDITS) | fifo_pop);
  end

  // ---------------------------------------------------------------------------
  // Row buffers of the current slice and bank writes
  // ---------------------------------------------------------------------------

  if (LANES == 8) begin : g_two_rows
    // Three banks are read in every cycle, so current row y goes to the banks
    // during row y+2, after current row y+1 has read previous row y for the
    // last time. Rows alternate between the two buffers by the parity of y.
    logic [LANES-1:0][7:0] row_slot [2][STEPS];
    logic [7:0]            row_word [2][32][8];
    logic [7:0]            port_word   [2][8];
    logic [7:0]            port_before [2];
    logic [7:0]            port_after  [2];
    logic [STEPS-1:0]      row_write [2];
    logic                  pending_row;
    logic                  fetch_row;
    logic [63:0]           write_next;
    logic [63:0]           write_held;
    logic [6:0]            flush_row;

    always_comb
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < 32; w++)
          for (int k = 0; k < 8; k++)
            row_word[b][w][k] = row_slot[b][w * HALVES + k / LANES][k % LANES];

    always_comb
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 8; k++)
          port_word[b][k] = row_word[b][read_word][k];
        port_before[b] = row_word[b][read_word - 5'd1][7];
        port_after[b]  = row_word[b][read_word + 5'd1][0];
      end

    always_comb
      for (int b = 0; b < 2; b++)
        for (int x = 0; x < STEPS; x++)
          row_write[b][x] = pending_valid & pending_row == b[0] & pending_slot == XW'(x);

    for (genvar b = 0; b < 2; b++) begin : g_row
      for (genvar x = 0; x < STEPS; x++) begin : g_slot
        logic slot_clk;

        clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (row_write[b][x]),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        logic [LANES-1:0][7:0] labels;

        always_ff @(posedge slot_clk)
          labels <= pending_labels;

        assign row_slot[b][x] = labels;
      end
    end

    // row above, corrected by the transfer before in the pending register
    assign fetch_row = head.eol ? y_here[0] : !y_here[0];

    always_comb
      for (int p = 0; p < SPAN; p++) begin
        automatic int index = fetch_half * LANES + p - 1;
        automatic int lane  = (p + LANES - 1) % LANES;
        automatic logic [XW-1:0] slot = fetch_x + XW'((p + LANES - 1) / LANES) - 1'b1;
        automatic logic [7:0] label;
        if (head.eol)
          label = p == 0 ? 8'd0 : row_word[y_here[0]][(p - 1) / 8][(p - 1) % 8];
        else if (index < 0)
          label = port_before[!y_here[0]];
        else if (index > 7)
          label = port_after[!y_here[0]];
        else
          label = port_word[!y_here[0]][index[2:0]];
        if (pending_row == fetch_row && pending_slot == slot)
          label = pending_labels[lane];
        fetch_labels[p] = label;
      end

    // Row y-2 of the next transfer's word, for its bank write; its slots are
    // overwritten only after that transfer.
    always_comb
      for (int k = 0; k < 8; k++)
        write_next[k * 8 +: 8] = head.eol ? row_word[!y_here[0]][0][k] : port_word[y_here[0]][k];

    // A line of two transfers takes its second transfer's labels at use, as
    // the row-above read runs before they are assigned.
    always_ff @(posedge la_clk) begin
      pending_row <= y_here[0];
      above_last  <= head.eol & x_here == XW'(1);
      write_held  <= write_next;
    end

    // bank write of row y-2, and of the last two rows at the slice end
    assign flush_row = flush_second ? height_last : height_last - 7'd1;

    always_comb begin
      write_request = 1'b0;
      write_row     = y_here - 7'd2;
      write_word    = la_word;
      write_data    = write_held;
      if (phase == FLUSH) begin
        write_request = 1'b1;
        write_row     = flush_row;
        write_word    = flush_word;
        for (int k = 0; k < 8; k++)
          write_data[k * 8 +: 8] = port_word[flush_row[0]][k];
      end else if (la_go && y_here >= 7'd2) begin
        write_request = 1'b1;
      end
    end
  end else begin : g_one_row
    // A bank is read in at most every second cycle, so current row y goes to
    // the banks during row y+1 and one row of labels is kept. The first
    // transfer of word w of row y+1 reads word w of row y for the second one,
    // and the retire register takes that word before the new labels overwrite
    // it. The word is written in the next cycle.
    logic [LANES-1:0][7:0] row_slot [STEPS];
    logic [7:0]            row_word [32][8];
    logic [7:0]            port_word [8];
    logic [7:0]            port_before;
    logic [7:0]            port_after;
    logic [STEPS-1:0]      row_write;
    logic                  retire_take;
    logic                  retire_valid;
    logic [63:0]           retire_data;
    logic [6:0]            retire_row;
    logic [4:0]            retire_word;
    logic                  retire_clk;

    always_comb
      for (int w = 0; w < 32; w++)
        for (int k = 0; k < 8; k++)
          row_word[w][k] = row_slot[w * HALVES + k / LANES][k % LANES];

    always_comb begin
      for (int k = 0; k < 8; k++)
        port_word[k] = row_word[read_word][k];
      port_before = row_word[read_word - 5'd1][7];
      port_after  = row_word[read_word + 5'd1][0];
    end

    always_comb
      for (int x = 0; x < STEPS; x++)
        row_write[x] = pending_valid & pending_slot == XW'(x);

    for (genvar x = 0; x < STEPS; x++) begin : g_slot
      logic slot_clk;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (row_write[x]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [LANES-1:0][7:0] labels;

      always_ff @(posedge slot_clk)
        labels <= pending_labels;

      assign row_slot[x] = labels;
    end

    // A line has at least four transfers, so the pending register never holds
    // a slot that the next transfer reads.
    always_comb
      for (int p = 0; p < SPAN; p++) begin
        automatic int index = fetch_half * LANES + p - 1;
        if (head.eol)
          fetch_labels[p] = p == 0 ? 8'd0 : row_word[0][(p - 1) % 8];
        else if (index < 0)
          fetch_labels[p] = port_before;
        else if (index > 7)
          fetch_labels[p] = port_after;
        else
          fetch_labels[p] = port_word[index[2:0]];
      end

    assign above_last = 1'b0;

    // Reads are issued with the pop of a word, when the window stage takes a
    // second half, so the write goes one cycle after the copy, when that stage
    // can take only a first half, and never meets a read. The last read of
    // word w of previous row y, for word w of row y+1, was needed by the
    // window before the copy, and for the first word of a line it was issued
    // at the latest with the pop of the line's last word.
    assign retire_take = la_go & la_half == 0 & y_here != '0;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        retire_valid <= 1'b0;
      else
        retire_valid <= retire_take;

    clock_gate u_retire_gate (
      .clk         (clk),
      .enable      (retire_take),
      .test_enable (scan_en),
      .gated_clk   (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      for (int k = 0; k < 8; k++)
        retire_data[k * 8 +: 8] <= port_word[k];
      retire_row  <= y_here - 7'd1;
      retire_word <= la_word;
    end

    // bank write of row y-1, and of the last row at the slice end
    always_comb begin
      write_request = retire_valid;
      write_row     = retire_row;
      write_word    = retire_word;
      write_data    = retire_data;
      if (phase == FLUSH) begin
        write_request = 1'b1;
        write_row     = height_last;
        write_word    = flush_word;
        for (int k = 0; k < 8; k++)
          write_data[k * 8 +: 8] = port_word[k];
      end
    end

    retire_order: assert property (@(posedge clk) disable iff (!rst_n)
                                   retire_valid |-> !reader_active || reader_y > retire_row + 7'd1
                                                    || reader_y == retire_row + 7'd1 && reader_word > retire_word);
    retire_alone: assert property (@(posedge clk) disable iff (!rst_n) !(retire_valid && phase == FLUSH));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_y      <= '0;
      reader_word   <= '0;
      outstanding   <= '0;
      bank_enable   <= '0;
      bank_write    <= '0;
    end else begin
      outstanding <= outstanding + CW'(read_issue) - CW'(fifo_pop);
      if (reader_start) begin
        reader_active <= 1'b1;
        reader_y      <= '0;
        reader_word   <= '0;
      end else if (read_issue) begin
        if (reader_word == 5'(line_last >> HW)) begin
          reader_word <= '0;
          reader_y    <= reader_y + 1'b1;
          if (reader_y == height_last)
            reader_active <= 1'b0;
        end else begin
          reader_word <= reader_word + 1'b1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        automatic logic write_here = write_request & write_row[2:0] == 3'(i);
        automatic logic read_here  = 1'b0;
        for (int j = 0; j < 3; j++)
          if (read_issue && read_row_valid[j] && read_row[j][2:0] == 3'(i))
            read_here = 1'b1;
        bank_enable[i] <= write_here | read_here;
        bank_write[i]  <= write_here;
      end
    end

  always_ff @(posedge clk) begin
    bank_data <= write_data;
    for (int i = 0; i < 8; i++) begin
      bank_address[i] <= {read_row[0][6:3], reader_word};
      for (int j = 0; j < 3; j++)
        if (read_row[j][2:0] == 3'(i))
          bank_address[i] <= {read_row[j][6:3], reader_word};
      if (write_request && write_row[2:0] == 3'(i))
        bank_address[i] <= {write_row[6:3], write_word};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bank
    sram_sp_512x64 u_bank_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[i]),
      .write      (bank_write[i]),
      .address    (bank_address[i]),
      .write_data (bank_data),
      .read_data  (bank_read[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank read return
  // ---------------------------------------------------------------------------

  // A read presented in cycle t is held by the bank wrapper from t+2 until the
  // next read of that bank, so the return holds a word there while the queue is
  // full; the credit limit keeps the next read of the bank away meanwhile.
  logic              a_valid;
  logic [2:0][2:0]   a_bank;
  logic              b_valid;
  logic [2:0][7:0]   b_select;
  logic              c_valid;
  logic [2:0][7:0]   c_select;
  logic              c_move;
  logic [DW:0]       fifo_count;
  logic [2:0][63:0]  return_data;
  logic [2:0][7:0]   prev_before;

  always_comb begin
    c_move = c_valid & (fifo_count != (DW+1)'(DEPTH) | fifo_pop);
    for (int j = 0; j < 3; j++) begin
      return_data[j] = '0;
      for (int i = 0; i < 8; i++)
        return_data[j] = return_data[j] | (bank_read[i] & {64{c_select[j][i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid    <= 1'b0;
      b_valid    <= 1'b0;
      c_valid    <= 1'b0;
      fifo_count <= '0;
    end else begin
      a_valid    <= read_issue;
      b_valid    <= a_valid;
      c_valid    <= b_valid | (c_valid & !c_move);
      fifo_count <= fifo_count + (DW+1)'(c_move) - (DW+1)'(fifo_pop);
    end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      a_bank[j] <= read_row[j][2:0];
      for (int i = 0; i < 8; i++)
        b_select[j][i] <= a_bank[j] == 3'(i);
    end
    if (!c_valid || c_move)
      c_select <= b_select;
  end

  // The oldest word waits in the front register and the others queue behind
  // it, so that the window is formed from flops. After the first half of a word
  // the register moves on by the transfer's labels, so each window reads the
  // same positions of it.
  localparam int BODY = DEPTH - 1;
  localparam int BW   = $clog2(BODY);

  logic [2:0][63:0]  front;
  logic              front_load;
  logic              front_step;
  logic [2:0][63:0]  front_next;
  logic [BW-1:0]     body_head;
  logic [BW-1:0]     body_tail;
  logic              body_push;
  logic [2:0][63:0]  body_data [BODY];
  logic [2:0][63:0]  body_first;

  // Queue reads name each entry, as a body of three leaves an index unused.
  always_comb begin
    body_first = body_data[0];
    for (int k = 1; k < BODY; k++)
      if (body_head == BW'(k))
        body_first = body_data[k];
    body_tail  = BW'((int'(body_head) + int'(fifo_count) - 1) % BODY);
    front_load = front_step | fifo_count == '0;
    if (!la_half_last)
      for (int k = 0; k < 3; k++)
        front_next[k] = front[k] >> (LANES * 8);
    else if (fifo_count > (DW+1)'(1))
      front_next = body_first;
    else
      front_next = return_data;
    if (fifo_count == '0)
      front_next = return_data;
    body_push  = c_move & fifo_count != '0 & !(fifo_pop & fifo_count == (DW+1)'(1));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      body_head <= '0;
    else if (fifo_pop && fifo_count > (DW+1)'(1))
      body_head <= BW'((int'(body_head) + 1) % BODY);

  logic front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk)
    front <= front_next;

  for (genvar k = 0; k < BODY; k++) begin : g_fifo
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (body_push & body_tail == BW'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [2:0][63:0] words;

    always_ff @(posedge entry_clk)
      words <= return_data;

    assign body_data[k] = words;
  end

  // ---------------------------------------------------------------------------
  // Window formation
  // ---------------------------------------------------------------------------

  logic [2:0][SPAN-1:0][7:0]   prev_window;
  logic [SPAN-1:0]             need_above;
  logic [2:0][SPAN-1:0]        need_prev;
  logic                        window_ok;
  logic                        need_next;
  logic                        cp_done;
  logic                        cp_free;
  logic                        wf_valid;
  logic [9:0]                  shared_acc;
  logic [RUNS-1:0][9:0]        run_shared;
  logic [9:0]                  last_shared;
  logic [CUR_SLOTS-1:0]        cur_valid;
  logic [CUR_SLOTS-1:0][7:0]   cur_label;
  logic [CUR_SLOTS-1:0][RUNS-1:0] cur_touch;
  logic [PREV_SLOTS-1:0]       prev_valid;
  logic [PREV_SLOTS-1:0][7:0]  prev_label;
  logic [PREV_SLOTS-1:0][RUNS-1:0] prev_touch;
  logic [CUR_SLOTS-1:0]        cur_first;
  logic [CUR_SLOTS-1:0][RUNS-1:0] cur_owned;
  logic [PREV_SLOTS-1:0]       prev_first;
  logic [PREV_SLOTS-1:0][RUNS-1:0] prev_owned;
  logic                        two_items_next;

  assign need_next = la_half_last & !la_eol;
  assign window_ok = la_first_slice
                   | (fifo_count != '0 & (!need_next | fifo_count > (DW+1)'(1)));
  assign wf_go     = la_valid & window_ok & (!wf_valid | cp_free);
  assign front_step = wf_go & !la_first_slice;
  assign fifo_pop   = front_step & la_half_last;

  logic [2:0][7:0][7:0] front_label;

  assign front_label = front;

  // previous slice, rows y-1, y, y+1 at positions x0-1 .. x0+LANES; the
  // frame edges and the first slice clear the need for a label, not the label
  always_comb
    for (int k = 0; k < 3; k++) begin
      prev_window[k][0] = prev_before[k];
      for (int p = 1; p <= LANES; p++)
        prev_window[k][p] = front_label[k][p - 1];
      prev_window[k][SPAN - 1] = la_half_last ? body_first[k][7:0] : front_label[k][LANES % 8];
    end

  always_comb
    for (int p = 0; p < SPAN; p++) begin
      need_above[p] = la_near[p] & la_above[p] != '0;
      for (int k = 0; k < 3; k++)
        need_prev[k][p] = la_near[p] & prev_window[k][p] != '0 & la_row_live[k]
                        & (p != 0 || la_left) & (p != SPAN - 1 || !la_eol);
    end

  // A head is the first needed position of a run of equal nonzero labels. A
  // run that the void lanes of the block meet twice still takes one head.
  function automatic logic [SPAN-1:0] run_heads(input logic [SPAN-1:0]      need,
                                                input logic [SPAN-1:0][7:0] labels);
    logic [SPAN-1:0] same;
    for (int p = 0; p < SPAN; p++)
      same[p] = p > 0 && labels[p] == labels[p - 1];
    for (int p = 0; p < SPAN; p++) begin
      automatic logic met = 1'b0;
      for (int q = 0; q < p; q++) begin
        automatic logic joined = need[q];
        for (int i = q + 1; i <= p; i++)
          joined = joined & same[i];
        met = met | joined;
      end
      run_heads[p] = need[p] & !met;
    end
  endfunction

  function automatic int heads_in(input logic [SPAN-1:0]      need,
                                  input logic [SPAN-1:0][7:0] labels);
    return $countones(run_heads(need, labels));
  endfunction

  // Each row of the window holds at most HEADS runs of the opened mask; a slot
  // covers one of them and records which runs of this transfer touch it. The
  // head counts are formed as parallel terms rather than a running count.
  function automatic void row_slots(input  logic [SPAN-1:0]      need,
                                    input  logic [SPAN-1:0][7:0] labels,
                                    input  logic [RUNS-1:0][LANES-1:0] runs,
                                    output logic [HEADS-1:0]     valid,
                                    output logic [HEADS-1:0][7:0] label,
                                    output logic [HEADS-1:0][RUNS-1:0] touched);
    logic [SPAN-1:0]            head;
    logic [HEADS+1:0][SPAN-1:0] reached;
    logic [HEADS:0][SPAN-1:0]   reached_before;
    head = run_heads(need, labels);

    // reached[j][p]: at least j heads at positions 0 to p. The last slot
    // takes every position from its head on.
    reached = '0;
    for (int p = 0; p < SPAN; p++)
      reached[0][p] = 1'b1;
    for (int j = 1; j <= HEADS; j++)
      for (int p = 0; p < SPAN; p++) begin
        reached[j][p] = 1'b0;
        for (int r = 0; r <= p; r++)
          if (j == 1)
            reached[j][p] = reached[j][p] | head[r];
          else if (r > 0)
            reached[j][p] = reached[j][p] | head[r] & reached[j - 1][r - 1];
      end
    for (int j = 0; j <= HEADS; j++)
      for (int p = 0; p < SPAN; p++)
        reached_before[j][p] = p > 0 ? reached[j][p - 1] : j == 0;

    // The first and the last slot take their labels from the first and the
    // last needed position, which needs no head count, as every position of
    // a run holds its label.
    valid   = '0;
    label   = '0;
    touched = '0;
    for (int j = 0; j < HEADS; j++) begin
      valid[j] = reached[j + 1][SPAN - 1];
      for (int p = 0; p < SPAN; p++) begin
        if (j == 0 && need[p] && !reached_before[1][p])
          label[j] = label[j] | labels[p];
        else if (j > 0 && j == HEADS - 1 && need[p] && (need >> (p + 1)) == '0)
          label[j] = label[j] | labels[p];
        else if (j > 0 && j < HEADS - 1 && head[p] && reached_before[j][p] && !reached_before[j + 1][p])
          label[j] = label[j] | labels[p];
        if (need[p] && reached[j + 1][p] && !reached[j + 2][p])
          for (int s = 0; s < RUNS; s++)
            for (int i = p - 2; i <= p; i++)
              if (i >= 0 && i < LANES && runs[s][i])
                touched[j][s] = 1'b1;
      end
    end
  endfunction

  always_comb begin
    automatic logic [HEADS-1:0]           valid;
    automatic logic [HEADS-1:0][7:0]      label;
    automatic logic [HEADS-1:0][RUNS-1:0] touched;
    row_slots(need_above, la_above, la_member, valid, label, touched);
    cur_valid = '0;
    cur_label = '0;
    cur_touch = '0;
    for (int j = 0; j < HEADS; j++) begin
      cur_valid[j] = valid[j];
      cur_label[j] = label[j];
      cur_touch[j] = touched[j];
    end
    cur_valid[HEADS] = la_port255 != '0;
    cur_label[HEADS] = 8'd255;
    cur_touch[HEADS] = la_port255;
    for (int k = 0; k < 3; k++) begin
      row_slots(need_prev[k], prev_window[k], la_member, valid, label, touched);
      for (int j = 0; j < HEADS; j++) begin
        prev_valid[k * HEADS + j] = valid[j];
        prev_label[k * HEADS + j] = label[j];
        prev_touch[k * HEADS + j] = touched[j];
      end
    end
  end

  // Slots with equal labels share the port of the first one. The window stage
  // compares the labels, so that the compaction stage and its stall decision
  // start from flops.
  always_comb begin
    for (int k = 0; k < CUR_SLOTS; k++) begin
      cur_first[k] = cur_valid[k];
      cur_owned[k] = cur_touch[k] & {RUNS{cur_valid[k]}};
      for (int j = 0; j < k; j++)
        if (cur_valid[j] && cur_label[j] == cur_label[k])
          cur_first[k] = 1'b0;
      for (int j = k + 1; j < CUR_SLOTS; j++)
        if (cur_valid[j] && cur_label[j] == cur_label[k])
          cur_owned[k] = cur_owned[k] | cur_touch[j];
    end
    for (int k = 0; k < PREV_SLOTS; k++) begin
      prev_first[k] = prev_valid[k];
      prev_owned[k] = prev_touch[k] & {RUNS{prev_valid[k]}};
      for (int j = 0; j < k; j++)
        if (prev_valid[j] && prev_label[j] == prev_label[k])
          prev_first[k] = 1'b0;
      for (int j = k + 1; j < PREV_SLOTS; j++)
        if (prev_valid[j] && prev_label[j] == prev_label[k])
          prev_owned[k] = prev_owned[k] | prev_touch[j];
    end
    two_items_next = $countones(cur_first) > RUNS | $countones(prev_first) > LANES;
  end

  // shared faces with the row above and the previous slice
  always_comb begin
    last_shared = '0;
    for (int s = 0; s < RUNS; s++) begin
      automatic int count = 0;
      for (int i = 0; i < LANES; i++)
        if (la_member[s][i])
          count += int'(la_shared_above[i]) + int'(need_prev[1][i + 1]);
      run_shared[s] = (la_cont[s] ? shared_acc : 10'd0) + 10'(count);
      if (la_member[s][LANES-1])
        last_shared = run_shared[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shared_acc <= '0;
    else if (wf_go)
      shared_acc <= last_shared;

  always_ff @(posedge clk)
    if (front_step)
      for (int k = 0; k < 3; k++)
        prev_before[k] <= front[k][LANES * 8 - 1 -: 8];

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------

  logic [CUR_SLOTS-1:0]            wf_cur_first;
  logic [CUR_SLOTS-1:0][7:0]       wf_cur_label;
  logic [CUR_SLOTS-1:0][RUNS-1:0]  wf_cur_owned;
  logic [PREV_SLOTS-1:0]           wf_prev_first;
  logic [PREV_SLOTS-1:0][7:0]      wf_prev_label;
  logic [PREV_SLOTS-1:0][RUNS-1:0] wf_prev_owned;
  logic [RUNS-1:0]                 wf_new;
  logic [RUNS-1:0][7:0]            wf_label;
  logic [PAIRS-1:0]                wf_link255;
  logic                            wf_cont;
  logic [RUNS-1:0]                 wf_end;
  logic [RUNS-1:0][7:0]            wf_x_first;
  logic [RUNS-1:0][7:0]            wf_x_last;
  logic [RUNS-1:0][9:0]            wf_shared;
  logic [RUNS-1:0]                 wf_ovf;
  logic                            wf_two_items;
  logic [6:0]                      wf_y;
  logic [11:0]                     wf_slice;
  logic                            wf_eos;
  logic                            wf_eov;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      wf_valid <= 1'b0;
    else if (wf_go)
      wf_valid <= 1'b1;
    else if (cp_done)
      wf_valid <= 1'b0;

  logic wf_clk;

  clock_gate u_wf_gate (
    .clk         (clk),
    .enable      (wf_go),
    .test_enable (scan_en),
    .gated_clk   (wf_clk)
  );

  always_ff @(posedge wf_clk) begin
    wf_cur_first  <= cur_first;
    wf_cur_label  <= cur_label;
    wf_cur_owned  <= cur_owned;
    wf_prev_first <= prev_first;
    wf_prev_label <= prev_label;
    wf_prev_owned <= prev_owned;
    wf_two_items  <= two_items_next;
    wf_new        <= la_new;
    wf_label      <= la_label;
    wf_link255    <= la_link255;
    wf_cont       <= la_cont[0];
    for (int s = 0; s < RUNS; s++)
      wf_end[s] <= la_member[s] != '0 & la_end[s];
    wf_x_first    <= la_x_first;
    wf_x_last     <= la_x_last;
    wf_shared     <= run_shared;
    wf_ovf        <= la_ovf;
    wf_y          <= la_y;
    wf_slice      <= la_slice;
    wf_eos        <= la_eos;
    wf_eov        <= la_eov;
  end

  // ---------------------------------------------------------------------------
  // Compaction: distinct labels to find ports
  // ---------------------------------------------------------------------------

  logic                               sub;
  logic [CUR_SLOTS-1:0][CRW-1:0]      cur_rank;
  logic [PREV_SLOTS-1:0][LW+1:0]      prev_rank;
  logic [LW+1:0]                      prev_distinct;
  logic                               two_items;
  logic [RUNS-1:0]                    prev_any;
  logic [RUNS-1:0][PORTS-1:0]         port_member;
  logic [PORTS-1:0]                   port_valid;
  logic [PORTS-1:0][7:0]              port_label;
  logic [LINKS-1:0]                   run_link;

  // port of each distinct label by its rank
  always_comb begin
    for (int k = 0; k < CUR_SLOTS; k++)
      cur_rank[k] = CRW'($countones(wf_cur_first & CUR_SLOTS'((1 << k) - 1)));
    for (int k = 0; k < PREV_SLOTS; k++)
      prev_rank[k] = (LW+2)'($countones(wf_prev_first & PREV_SLOTS'((1 << k) - 1)));
    prev_distinct = (LW+2)'($countones(wf_prev_first));
  end

  // A window with more distinct labels than ports takes a second item, and
  // the union stage carries each run's group minimum across. The current
  // table needs it only when label 255 joins a full row above.
  assign two_items = wf_two_items;

  always_comb begin
    port_valid  = '0;
    port_label  = '0;
    port_member = '0;
    prev_any    = '0;
    for (int k = 0; k < CUR_SLOTS; k++)
      if (wf_cur_first[k])
        for (int q = 0; q < RUNS; q++)
          if (cur_rank[k] == CRW'(int'(sub) * RUNS + q)) begin
            port_valid[q] = 1'b1;
            port_label[q] = wf_cur_label[k];
            for (int s = 0; s < RUNS; s++)
              port_member[s][q] = wf_cur_owned[k][s];
          end
    for (int k = 0; k < PREV_SLOTS; k++) begin
      if (wf_prev_first[k])
        prev_any = prev_any | wf_prev_owned[k];
      if (wf_prev_first[k])
        for (int q = 0; q < LANES; q++)
          if (prev_rank[k] == (LW+2)'(int'(sub) * LANES + q)) begin
            port_valid[RUNS + q] = 1'b1;
            port_label[RUNS + q] = wf_prev_label[k];
            for (int s = 0; s < RUNS; s++)
              port_member[s][RUNS + q] = wf_prev_owned[k][s];
          end
    end
  end

  // links by label 255 in both directions, run r against every other run
  always_comb
    for (int r = 0; r < RUNS; r++)
      for (int j = 0; j < RUNS - 1; j++) begin
        automatic int s    = j < r ? j : j + 1;
        automatic int high = r > s ? r : s;
        automatic int low  = r > s ? s : r;
        run_link[r * (RUNS - 1) + j] = wf_link255[high * (high - 1) / 2 + low];
      end

  assign item_last = !two_items | sub;
  assign item_cont = sub;
  assign cp_done   = item_valid & item_ready & item_last;
  assign cp_free   = item_ready & (sub | !two_items);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sub <= 1'b0;
    else if (item_valid && item_ready)
      sub <= !item_last;

  // ---------------------------------------------------------------------------
  // Bounds of the opened mask
  // ---------------------------------------------------------------------------

  // Every void voxel of the opened mask lies in a 3x3x3 cube of void voxels, so
  // runs are at least three voxels long; the slots and ports are sized for it.
  // A write never meets a read in a bank. At eight lanes row y-2 is written
  // while row y is labeled, when every read of row y-1 has been issued, and
  // the credit limit keeps the reads fewer than six rows ahead. At four lanes
  // a row write comes in a cycle without a pop, and reads come only with pops
  // once the first credits of a slice are spent, during its first row.
  logic [CUR_SLOTS-1:0]  cur_overflow;
  logic [2:0]            prev_overflow;
  int                    run_count;

  always_comb begin
    run_count = $countones(seg_start);
    cur_overflow = '0;
    prev_overflow = '0;
    if (heads_in(need_above, la_above) > HEADS)
      cur_overflow[0] = 1'b1;
    for (int k = 0; k < 3; k++)
      if (heads_in(need_prev[k], prev_window[k]) > HEADS)
        prev_overflow[k] = 1'b1;
  end

  runs_fit:  assert property (@(posedge clk) disable iff (!rst_n) la_go |-> run_count <= RUNS);
  slots_fit: assert property (@(posedge clk) disable iff (!rst_n)
                              wf_go |-> cur_overflow == '0 && prev_overflow == '0);
  ports_fit: assert property (@(posedge clk) disable iff (!rst_n)
                              wf_valid |-> $countones(wf_cur_first) <= 2 * RUNS
                                           && prev_distinct <= (LW+2)'(2 * LANES));
  origin:    assert property (@(posedge clk) disable iff (!rst_n)
                              la_go && head.sov |-> x_pos == '0 && y_pos == '0 && slice_pos == '0);
  bank_free: assert property (@(posedge clk) disable iff (!rst_n) !(read_issue && read_conflict));

  always_comb begin
    item_valid         = wf_valid;
    item_port_valid    = port_valid;
    item_port_label    = port_label;
    item_member        = port_member;
    item_link          = run_link;
    item_run_cont      = wf_cont & !sub;
    item_run_new       = wf_new & {RUNS{item_last}};
    item_run_label     = wf_label;
    item_run_alloc     = wf_new & ~prev_any & {RUNS{item_last}};
    item_run_end       = wf_end & {RUNS{item_last}};
    item_run_x_first   = wf_x_first;
    item_run_x_last    = wf_x_last;
    item_run_shared    = wf_shared;
    item_run_label_ovf = wf_ovf;
    item_y             = wf_y;
    item_slice         = wf_slice;
    item_eos           = wf_eos & item_last;
    item_eov           = wf_eov & item_last;
  end

endmodule
