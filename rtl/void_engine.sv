// ---------------------------------------------------------------------------
// void_engine.sv : streaming 3D void-labeling and morphology engine
// ---------------------------------------------------------------------------

module void_engine #(
  parameter int LANES = 4
) (
  input  logic         vclk,
  input  logic         vrst_n,
  input  logic         pclk,
  input  logic         prst_n,

  input  logic         vin_valid,
  input  logic [127:0] vin_data,
  input  logic         vin_sov,
  input  logic         vin_eol,
  input  logic         vin_eos,
  input  logic         vin_eov,
  output logic         vin_ready,

  output logic         mask_valid,
  output logic [7:0]   mask_data,
  output logic         mask_eol,
  output logic         mask_eos,

  output logic         rec_tvalid,
  output logic [63:0]  rec_tdata,
  output logic         rec_tlast,
  input  logic         rec_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int RUNS  = (LANES + 2) / 4 + 1;
  localparam int PORTS = RUNS + LANES;
  localparam int LINKS = RUNS * (RUNS - 1);

  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic vclk_rst_n;
  logic pclk_rst_n;
  logic accum_rst_n;
  logic output_rst_n;
  logic both_in_reset_n;

  reset_sync u_vclk_reset (
    .clk        (vclk),
    .rst_n      (vrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (vclk_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (prst_n),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // The record output stage takes record_valid and record_data through a vclk
  // reset alone, so the accumulator that drives them is cleared at a vclk
  // edge, two or three edges after the rest of the domain.
  reset_sync_clocked u_accum_reset (
    .clk        (vclk),
    .rst_n      (vclk_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (accum_rst_n)
  );

  // The record output stage is cleared only while both pins are low, so that a
  // vclk reset alone lets it finish the record it holds.
  assign both_in_reset_n = vrst_n | prst_n;

  reset_sync u_output_reset (
    .clk        (vclk),
    .rst_n      (both_in_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (output_rst_n)
  );

  // ===========================================================================
  // Configuration and events
  // ===========================================================================

  logic        cfg_ready;
  logic        cfg_enable;
  logic [15:0] cfg_low;
  logic [15:0] cfg_high;
  logic        event_frame_error;
  logic        event_label_overflow;
  logic        event_record_overflow;
  logic        event_volume_done;

  reg_file #(
    .LANES (LANES)
  ) u_regs (
    .pclk                  (pclk),
    .prst_n                (pclk_rst_n),
    .vclk                  (vclk),
    .vrst_n                (vclk_rst_n),
    .test_mode             (test_mode),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr[11:2]),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .irq                   (irq),
    .cfg_ready             (cfg_ready),
    .cfg_enable            (cfg_enable),
    .cfg_low               (cfg_low),
    .cfg_high              (cfg_high),
    .event_label_overflow  (event_label_overflow),
    .event_record_overflow (event_record_overflow),
    .event_frame_error     (event_frame_error),
    .event_volume_done     (event_volume_done)
  );

  // ===========================================================================
  // Input and opening
  // ===========================================================================

  logic             input_valid;
  logic             input_ready;
  logic [LANES-1:0] input_bits;
  logic             input_sov;
  logic             input_eol;
  logic             input_eos;
  logic             input_eov;

  logic             erode_valid;
  logic             erode_ready;
  logic [LANES-1:0] erode_bits;
  logic             erode_sov;
  logic             erode_eol;
  logic             erode_eos;
  logic             erode_eov;

  logic             dilate_valid;
  logic             dilate_ready;
  logic [LANES-1:0] dilate_bits;
  logic             dilate_sov;
  logic             dilate_eol;
  logic             dilate_eos;
  logic             dilate_eov;

  voxel_input #(
    .LANES (LANES)
  ) u_input (
    .clk               (vclk),
    .rst_n             (vclk_rst_n),
    .vin_valid         (vin_valid),
    .vin_ready         (vin_ready),
    .vin_data          (vin_data),
    .vin_sov           (vin_sov),
    .vin_eol           (vin_eol),
    .vin_eos           (vin_eos),
    .vin_eov           (vin_eov),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .cfg_low           (cfg_low),
    .cfg_high          (cfg_high),
    .event_frame_error (event_frame_error),
    .out_valid         (input_valid),
    .out_ready         (input_ready),
    .out_bits          (input_bits),
    .out_sov           (input_sov),
    .out_eol           (input_eol),
    .out_eos           (input_eos),
    .out_eov           (input_eov)
  );

  morph_stage #(
    .LANES     (LANES),
    .OPERATION (0)
  ) u_erode (
    .clk       (vclk),
    .rst_n     (vclk_rst_n),
    .scan_en   (scan_en),
    .in_valid  (input_valid),
    .in_ready  (input_ready),
    .in_bits   (input_bits),
    .in_sov    (input_sov),
    .in_eol    (input_eol),
    .in_eos    (input_eos),
    .in_eov    (input_eov),
    .out_valid (erode_valid),
    .out_ready (erode_ready),
    .out_bits  (erode_bits),
    .out_sov   (erode_sov),
    .out_eol   (erode_eol),
    .out_eos   (erode_eos),
    .out_eov   (erode_eov)
  );

  morph_stage #(
    .LANES     (LANES),
    .OPERATION (1)
  ) u_dilate (
    .clk       (vclk),
    .rst_n     (vclk_rst_n),
    .scan_en   (scan_en),
    .in_valid  (erode_valid),
    .in_ready  (erode_ready),
    .in_bits   (erode_bits),
    .in_sov    (erode_sov),
    .in_eol    (erode_eol),
    .in_eos    (erode_eos),
    .in_eov    (erode_eov),
    .out_valid (dilate_valid),
    .out_ready (dilate_ready),
    .out_bits  (dilate_bits),
    .out_sov   (dilate_sov),
    .out_eol   (dilate_eol),
    .out_eos   (dilate_eos),
    .out_eov   (dilate_eov)
  );

  mask_output #(
    .LANES (LANES)
  ) u_mask_out (
    .clk        (vclk),
    .rst_n      (vclk_rst_n),
    .in_valid   (dilate_valid),
    .in_ready   (dilate_ready),
    .in_bits    (dilate_bits),
    .in_eol     (dilate_eol),
    .in_eos     (dilate_eos),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .mask_eol   (mask_eol),
    .mask_eos   (mask_eos)
  );

  // ===========================================================================
  // Labeler
  // ===========================================================================

  logic                  item_valid;
  logic                  item_ready;
  logic [PORTS-1:0]      item_port_valid;
  logic [PORTS*8-1:0]    item_port_label;
  logic [RUNS*PORTS-1:0] item_member;
  logic [LINKS-1:0]      item_link;
  logic                  item_run_cont;
  logic [RUNS-1:0]       item_run_new;
  logic [RUNS*8-1:0]     item_run_label;
  logic [RUNS-1:0]       item_run_alloc;
  logic [RUNS-1:0]       item_run_end;
  logic [RUNS*8-1:0]     item_run_x_first;
  logic [RUNS*8-1:0]     item_run_x_last;
  logic [RUNS*10-1:0]    item_run_shared;
  logic [RUNS-1:0]       item_run_label_ovf;
  logic [6:0]            item_y;
  logic [11:0]           item_slice;
  logic                  item_cont;
  logic                  item_last;
  logic                  item_eos;
  logic                  item_eov;

  label_scan #(
    .LANES (LANES)
  ) u_label (
    .clk                (vclk),
    .rst_n              (vclk_rst_n),
    .scan_en            (scan_en),
    .in_valid           (dilate_valid),
    .in_ready           (dilate_ready),
    .in_bits            (dilate_bits),
    .in_sov             (dilate_sov),
    .in_eol             (dilate_eol),
    .in_eos             (dilate_eos),
    .in_eov             (dilate_eov),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_port_valid    (item_port_valid),
    .item_port_label    (item_port_label),
    .item_member        (item_member),
    .item_link          (item_link),
    .item_run_cont      (item_run_cont),
    .item_run_new       (item_run_new),
    .item_run_label     (item_run_label),
    .item_run_alloc     (item_run_alloc),
    .item_run_end       (item_run_end),
    .item_run_x_first   (item_run_x_first),
    .item_run_x_last    (item_run_x_last),
    .item_run_shared    (item_run_shared),
    .item_run_label_ovf (item_run_label_ovf),
    .item_y             (item_y),
    .item_slice         (item_slice),
    .item_cont          (item_cont),
    .item_last          (item_last),
    .item_eos           (item_eos),
    .item_eov           (item_eov)
  );

  logic        run_valid;
  logic        run_ready;
  logic [7:0]  run_id;
  logic [11:0] run_slice;
  logic [6:0]  run_y;
  logic [7:0]  run_x_first;
  logic [7:0]  run_x_last;
  logic [9:0]  run_shared;
  logic        run_label_ovf;
  logic        run_record_ovf;

  logic        alloc_valid;
  logic [7:0]  alloc_id;
  logic        alloc_wait;
  logic        alloc_take;

  logic        slice_done;
  logic        slice_last;
  logic        resolve_start;
  logic        resolve_done;
  logic [1:0]  merge_valid;
  logic [15:0] merge_lost;
  logic [15:0] merge_survivor;
  logic [6:0]  merge_room;
  logic        merge_drain;
  logic        closed_valid;
  logic        closed_ready;
  logic [7:0]  closed_id;

  union_find #(
    .LANES (LANES)
  ) u_union (
    .clk                   (vclk),
    .rst_n                 (vclk_rst_n),
    .scan_en               (scan_en),
    .item_valid            (item_valid),
    .item_ready            (item_ready),
    .item_port_valid       (item_port_valid),
    .item_port_label       (item_port_label),
    .item_member           (item_member),
    .item_link             (item_link),
    .item_run_cont         (item_run_cont),
    .item_run_new          (item_run_new),
    .item_run_label        (item_run_label),
    .item_run_alloc        (item_run_alloc),
    .item_run_end          (item_run_end),
    .item_run_x_first      (item_run_x_first),
    .item_run_x_last       (item_run_x_last),
    .item_run_shared       (item_run_shared),
    .item_run_label_ovf    (item_run_label_ovf),
    .item_y                (item_y),
    .item_slice            (item_slice),
    .item_cont             (item_cont),
    .item_last             (item_last),
    .item_eos              (item_eos),
    .item_eov              (item_eov),
    .run_valid             (run_valid),
    .run_ready             (run_ready),
    .run_id                (run_id),
    .run_slice             (run_slice),
    .run_y                 (run_y),
    .run_x_first           (run_x_first),
    .run_x_last            (run_x_last),
    .run_shared            (run_shared),
    .run_label_ovf         (run_label_ovf),
    .run_record_ovf        (run_record_ovf),
    .alloc_valid           (alloc_valid),
    .alloc_id              (alloc_id),
    .alloc_wait            (alloc_wait),
    .alloc_take            (alloc_take),
    .slice_done            (slice_done),
    .slice_last            (slice_last),
    .resolve_start         (resolve_start),
    .resolve_done          (resolve_done),
    .merge_valid           (merge_valid),
    .merge_lost            (merge_lost),
    .merge_survivor        (merge_survivor),
    .merge_room            (merge_room),
    .merge_drain           (merge_drain),
    .closed_valid          (closed_valid),
    .closed_ready          (closed_ready),
    .closed_id             (closed_id),
    .event_label_overflow  (event_label_overflow),
    .event_record_overflow (event_record_overflow)
  );

  // ===========================================================================
  // Records
  // ===========================================================================

  logic         merge_cmd_valid;
  logic         merge_cmd_ready;
  logic [7:0]   merge_cmd_lost;
  logic [7:0]   merge_cmd_surv;
  logic         emit_valid;
  logic         emit_ready;
  logic [7:0]   emit_id;
  logic         record_valid;
  logic [383:0] record_data;
  logic         accum_idle;

  feature_accum u_accum (
    .clk             (vclk),
    .rst_n           (accum_rst_n),
    .scan_en         (scan_en),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_id          (run_id),
    .run_slice       (run_slice),
    .run_y           (run_y),
    .run_x_first     (run_x_first),
    .run_x_last      (run_x_last),
    .run_shared      (run_shared),
    .run_label_ovf   (run_label_ovf),
    .run_record_ovf  (run_record_ovf),
    .merge_cmd_valid (merge_cmd_valid),
    .merge_cmd_ready (merge_cmd_ready),
    .merge_cmd_lost  (merge_cmd_lost),
    .merge_cmd_surv  (merge_cmd_surv),
    .emit_valid      (emit_valid),
    .emit_ready      (emit_ready),
    .emit_id         (emit_id),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .accum_idle      (accum_idle)
  );

  slice_resolver u_resolve (
    .clk               (vclk),
    .rst_n             (vclk_rst_n),
    .out_rst_n         (output_rst_n),
    .scan_en           (scan_en),
    .slice_done        (slice_done),
    .slice_last        (slice_last),
    .resolve_start     (resolve_start),
    .resolve_done      (resolve_done),
    .merge_valid       (merge_valid),
    .merge_lost        (merge_lost),
    .merge_survivor    (merge_survivor),
    .merge_room        (merge_room),
    .merge_drain       (merge_drain),
    .closed_valid      (closed_valid),
    .closed_ready      (closed_ready),
    .closed_id         (closed_id),
    .alloc_valid       (alloc_valid),
    .alloc_id          (alloc_id),
    .alloc_wait        (alloc_wait),
    .alloc_take        (alloc_take),
    .merge_cmd_valid   (merge_cmd_valid),
    .merge_cmd_ready   (merge_cmd_ready),
    .merge_cmd_lost    (merge_cmd_lost),
    .merge_cmd_surv    (merge_cmd_surv),
    .emit_valid        (emit_valid),
    .emit_ready        (emit_ready),
    .emit_id           (emit_id),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .accum_idle        (accum_idle),
    .event_volume_done (event_volume_done),
    .rec_tvalid        (rec_tvalid),
    .rec_tdata         (rec_tdata),
    .rec_tlast         (rec_tlast),
    .rec_tready        (rec_tready)
  );

endmodule
