// ---------------------------------------------------------------------------
// voxel_input.sv : voxel threshold, frame repair and lane conversion
// ---------------------------------------------------------------------------

module voxel_input #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             vin_valid,
  output logic             vin_ready,
  input  logic [127:0]     vin_data,
  input  logic             vin_sov,
  input  logic             vin_eol,
  input  logic             vin_eos,
  input  logic             vin_eov,

  input  logic             cfg_ready,
  input  logic             cfg_enable,
  input  logic [15:0]      cfg_low,
  input  logic [15:0]      cfg_high,

  output logic             event_frame_error,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [LANES-1:0] out_bits,
  output logic             out_sov,
  output logic             out_eol,
  output logic             out_eos,
  output logic             out_eov
);

  localparam logic [4:0]  LINE_BEATS_LAST  = 5'd31;
  localparam logic [6:0]  SLICE_LINES_LAST = 7'd127;
  localparam logic [11:0] VOLUME_LAST      = 12'd4094;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACTIVE = 2'd1,
    PAD    = 2'd2
  } state_t;

  typedef struct packed {
    logic [7:0] start_mask;
    logic [7:0] volume_mask;
    logic       sov;
    logic       refused;
    logic       eol;
    logic       eos;
    logic       eov;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Configuration snapshot
  // ---------------------------------------------------------------------------

  // The snapshot and cfg_open are taken in the same cycle, so a volume start
  // always sees thresholds that belong to a committed configuration.
  logic        cfg_open;
  logic [15:0] snapshot_low;
  logic [15:0] snapshot_high;
  logic [15:0] volume_low;
  logic [15:0] volume_high;
  logic        accept;
  logic        start_taken;

  assign accept      = vin_valid & vin_ready;
  assign start_taken = accept & vin_sov & cfg_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cfg_open <= 1'b0;
    else
      cfg_open <= cfg_ready & cfg_enable;

  always_ff @(posedge clk) begin
    snapshot_low  <= cfg_low;
    snapshot_high <= cfg_high;
    if (start_taken) begin
      volume_low  <= snapshot_low;
      volume_high <= snapshot_high;
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold compare
  // ---------------------------------------------------------------------------

  // Each beat is compared against both sets, and the head takes the start
  // mask for a volume's first beat, so vin_sov stays off the compare path.
  beat_t beat_new;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_new.start_mask[i]  = vin_data[16*i +: 16] >= snapshot_low & vin_data[16*i +: 16] <= snapshot_high;
      beat_new.volume_mask[i] = vin_data[16*i +: 16] >= volume_low & vin_data[16*i +: 16] <= volume_high;
    end
    beat_new.sov     = vin_sov & cfg_open;
    beat_new.refused = vin_sov & !cfg_open;
    beat_new.eol     = vin_eol;
    beat_new.eos     = vin_eos;
    beat_new.eov     = vin_eov;
  end

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  beat_t      entry [2];
  beat_t      head;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       head_valid;
  logic       pop;

  assign head       = entry[0];
  assign head_valid = count != 2'd0;
  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else
      count <= count_next;

  // The markers feed the frame checks even while the buffer is empty, so they
  // are reset; the voxel masks are only used behind a valid head.
  logic [4:0] marker_new;
  logic [4:0] entry_marker [2];
  logic [7:0] entry_start  [2];
  logic [7:0] entry_volume [2];
  logic       load_first;
  logic       shift_first;
  logic       load_second;

  assign marker_new  = {beat_new.sov, beat_new.refused, beat_new.eol, beat_new.eos, beat_new.eov};
  assign load_first  = accept & ((count == 2'd0) | (count == 2'd1 & pop));
  assign shift_first = !load_first & pop;
  assign load_second = accept & count == 2'd1 & !pop;

  always_comb
    for (int e = 0; e < 2; e++) begin
      entry[e].start_mask  = entry_start[e];
      entry[e].volume_mask = entry_volume[e];
      {entry[e].sov, entry[e].refused, entry[e].eol, entry[e].eos, entry[e].eov} = entry_marker[e];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_marker[0] <= '0;
      entry_marker[1] <= '0;
    end else begin
      if (load_first)
        entry_marker[0] <= marker_new;
      else if (shift_first)
        entry_marker[0] <= entry_marker[1];
      if (load_second)
        entry_marker[1] <= marker_new;
    end

  always_ff @(posedge clk) begin
    if (load_first) begin
      entry_start[0]  <= beat_new.start_mask;
      entry_volume[0] <= beat_new.volume_mask;
    end else if (shift_first) begin
      entry_start[0]  <= entry_start[1];
      entry_volume[0] <= entry_volume[1];
    end
    if (load_second) begin
      entry_start[1]  <= beat_new.start_mask;
      entry_volume[1] <= beat_new.volume_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame checks
  // ---------------------------------------------------------------------------

  state_t      state;
  state_t      state_next;
  logic        silent;
  logic        fresh;
  logic        half;
  logic [4:0]  beat;
  logic [6:0]  line;
  logic [11:0] slice;
  logic        width_known;
  logic [4:0]  width_last;
  logic        height_known;
  logic [6:0]  height_last;

  logic        out_free;
  logic        first_part;
  logic        last_part;
  logic        start;
  logic        discard;
  logic        active;
  logic        sov_error;
  logic        marker_error;
  logic        eol_error;
  logic        eos_error;
  logic        early_error;
  logic        keep_head;
  logic        line_end;
  logic        slice_end;
  logic        late_line;
  logic        late_slice;
  logic        late_volume;
  logic        late_error;
  logic        data_line_end;
  logic        data_slice_end;
  logic        data_volume_end;
  logic        emit_data;
  logic        emit_pad;
  logic        emit;
  logic        emit_line_end;
  logic        emit_slice_end;
  logic        emit_volume_end;
  logic        head_error;

  assign out_free   = !out_valid | out_ready;
  assign first_part = !half;
  assign last_part  = (LANES == 8) | half;

  assign start   = state == IDLE & head_valid & head.sov;
  assign discard = state == IDLE & head_valid & !head.sov;
  assign active  = head_valid & (state == ACTIVE | start);

  // beats that are wrong in themselves are dropped
  assign sov_error    = head.refused | (head.sov & !start);
  assign marker_error = (head.eos & !head.eol) | (head.eov & !head.eos);
  assign eol_error    = head.eol & (width_known ? beat != width_last : beat == '0);
  assign eos_error    = head.eos & (height_known ? line != height_last : line < 7'd2);
  assign early_error  = active & first_part & (sov_error | marker_error | eol_error | eos_error);

  // A genuine sov inside a volume ends that volume and then starts the next.
  assign keep_head = head.sov & !start;

  // beats that are right but miss a marker close the volume here
  assign line_end    = width_known ? beat == width_last : head.eol | beat == LINE_BEATS_LAST;
  assign late_line   = line_end & !head.eol;
  assign slice_end   = line_end & (height_known ? line == height_last
                                                : head.eos | line == SLICE_LINES_LAST | (late_line & line >= 7'd2));
  assign late_slice  = slice_end & !head.eos;
  assign late_volume = slice_end & !head.eov & slice == VOLUME_LAST;
  assign late_error  = late_line | late_slice | late_volume;

  assign data_line_end   = line_end;
  assign data_slice_end  = slice_end;
  assign data_volume_end = slice_end & (head.eov | late_error);

  assign emit_data = active & !early_error & out_free;
  assign emit_pad  = state == PAD & out_free;
  assign emit      = emit_data | emit_pad;

  always_comb
    if (state == PAD) begin
      emit_line_end   = last_part & beat == width_last;
      emit_slice_end  = last_part & beat == width_last & line == height_last;
      emit_volume_end = last_part & beat == width_last & line == height_last;
    end else begin
      emit_line_end   = last_part & data_line_end;
      emit_slice_end  = last_part & data_slice_end;
      emit_volume_end = last_part & data_volume_end;
    end

  assign pop        = discard | (early_error & !keep_head) | (emit_data & last_part);
  assign head_error = early_error | (emit_data & last_part & late_error);

  always_comb begin
    state_next = state;
    if (start & emit_data)
      state_next = ACTIVE;
    if (early_error)
      state_next = PAD;
    else if (emit & emit_volume_end)
      state_next = IDLE;
    else if (emit_data & last_part & late_line)
      state_next = PAD;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      silent       <= 1'b1;
      fresh        <= 1'b1;
      half         <= 1'b0;
      beat         <= '0;
      line         <= '0;
      slice        <= '0;
      width_known  <= 1'b0;
      width_last   <= '0;
      height_known <= 1'b0;
      height_last  <= '0;
    end else begin
      state <= state_next;
      if (start & (emit_data | early_error))
        silent <= 1'b0;

      // sizes fixed by a repair: the smallest legal value not below the input
      if (early_error) begin
        if (!width_known) begin
          width_known <= 1'b1;
          width_last  <= (beat == '0) ? 5'd1 : beat;
        end
        if (!height_known) begin
          height_known <= 1'b1;
          height_last  <= (line < 7'd2) ? 7'd2 : line;
        end
      end

      if (emit) begin
        fresh <= 1'b0;
        half  <= !last_part;
        if (last_part) begin
          if (emit_line_end) begin
            beat <= '0;
            if (!width_known) begin
              width_known <= 1'b1;
              width_last  <= beat;
            end
            if (emit_slice_end) begin
              line  <= '0;
              slice <= slice + 1'b1;
              if (!height_known) begin
                height_known <= 1'b1;
                height_last  <= line;
              end
            end else begin
              line <= line + 1'b1;
              if (emit_data & late_line & !height_known) begin
                height_known <= 1'b1;
                height_last  <= 7'd2;
              end
            end
          end else begin
            beat <= beat + 1'b1;
          end
        end
        if (emit_volume_end) begin
          fresh        <= 1'b1;
          beat         <= '0;
          line         <= '0;
          slice        <= '0;
          width_known  <= 1'b0;
          height_known <= 1'b0;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Ready and frame error
  // ---------------------------------------------------------------------------

  // Between volumes a sov beat may only be taken with the configuration open.
  // While it is closed, a waiting beat without sov is still taken (and
  // dropped) by raising ready for one cycle after it has been seen.
  logic expect_sov;
  logic expect_sov_next;
  logic probe;

  assign expect_sov_next = accept ? vin_eov | ((expect_sov | head_error) & !(vin_sov & cfg_open))
                                  : expect_sov | head_error;
  assign probe           = vin_valid & !vin_sov & !accept;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expect_sov        <= 1'b1;
      vin_ready         <= 1'b0;
      event_frame_error <= 1'b0;
    end else begin
      expect_sov        <= expect_sov_next;
      vin_ready         <= count_next != 2'd2 & state_next != PAD
                         & (!expect_sov_next | (cfg_ready & cfg_enable) | probe);
      event_frame_error <= (discard & !silent) | head_error;
    end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [7:0]       head_mask;
  logic [LANES-1:0] data_bits;

  // only the first beat of a volume is emitted with sov set
  assign head_mask = head.sov ? head.start_mask : head.volume_mask;

  if (LANES == 8) begin : g_full
    assign data_bits = head_mask;
  end else begin : g_half
    assign data_bits = half ? head_mask[7:4] : head_mask[3:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= emit;

  always_ff @(posedge clk)
    if (emit)
      out_bits <= emit_pad ? '0 : data_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_sov <= 1'b0;
      out_eol <= 1'b0;
      out_eos <= 1'b0;
      out_eov <= 1'b0;
    end else if (emit) begin
      out_sov <= fresh;
      out_eol <= emit_line_end;
      out_eos <= emit_slice_end;
      out_eov <= emit_volume_end;
    end

endmodule
