// ---------------------------------------------------------------------------
// accum_terms.sv : run sums and merge re-basing for the accumulator
// ---------------------------------------------------------------------------

module accum_terms (
  input  logic         clk,
  input  logic         scan_en,

  // Run end issued in stage 0
  input  logic         run_at_0,
  input  logic [7:0]   run_x_first,
  input  logic [7:0]   run_x_last,
  input  logic [6:0]   run_y,
  input  logic [9:0]   run_shared,

  // Occupancy of the later stages
  input  logic         run_at_1,
  input  logic         run_at_2,
  input  logic         run_at_3,
  input  logic         merge_at_3,
  input  logic         run_at_4,
  input  logic         merge_at_4,
  input  logic         run_at_5,
  input  logic         merge_at_5,
  input  logic         busy_at_5,

  // z of a run or re-basing distance of a merge, from stage 2
  input  logic [11:0]  scale_at_3,

  // The record to re-base, as it passes the write stage and the history
  input  logic [26:0]  loaded_count_3,
  input  logic [31:0]  loaded_x_3,
  input  logic [31:0]  loaded_y_3,
  input  logic [31:0]  loaded_z_3,
  input  logic [26:0]  loaded_count_4,
  input  logic [31:0]  loaded_z_4,
  input  logic [31:0]  loaded_zz_4,
  input  logic [31:0]  loaded_xz_4,
  input  logic [31:0]  loaded_yz_4,
  input  logic [31:0]  loaded_count_5,
  input  logic [31:0]  loaded_faces_5,
  input  logic [31:0]  loaded_x_5,
  input  logic [31:0]  loaded_y_5,
  input  logic [31:0]  loaded_xx_5,
  input  logic [31:0]  loaded_yy_5,
  input  logic [31:0]  loaded_xy_5,
  input  logic         loaded_saturated,

  output logic [351:0] contribution,
  output logic         contribution_saturated
);

  localparam int COUNT  = 0;
  localparam int FACES  = 1;
  localparam int SUM_X  = 2;
  localparam int SUM_Y  = 3;
  localparam int SUM_Z  = 4;
  localparam int SUM_XX = 5;
  localparam int SUM_YY = 6;
  localparam int SUM_ZZ = 7;
  localparam int SUM_XY = 8;
  localparam int SUM_XZ = 9;
  localparam int SUM_YZ = 10;

  // Sums above 2^32 - 1 hold 2^32 - 1 and report it.
  function automatic logic [32:0] clamp(input logic [51:0] value);
    if (value[51:32] != '0) begin
      return {1'b1, 32'hFFFF_FFFF};
    end
    return {1'b0, value[31:0]};
  endfunction

  // ===========================================================================
  // Stage 0: run shape
  // ===========================================================================

  // A run covers x = a .. a+m with n = m+1 voxels. Its sums over x use the
  // closed forms
  //   sum x   = n a + T,            T = m(m+1)/2
  //   sum x^2 = n a^2 + 2 a T + Q,  Q = m(m+1)(2m+1)/6 = T(2m+1)/3
  logic [7:0]  span;
  logic [8:0]  count;
  logic [16:0] span_product;

  logic        clk_1;
  logic [8:0]  count_1;
  logic [7:0]  span_1;
  logic [7:0]  first_1;
  logic [6:0]  y_1;
  logic [10:0] faces_1;
  logic [15:0] triangle_1;
  logic [14:0] count_first_1;
  logic [15:0] first_square_1;
  logic [13:0] y_square_1;
  logic [15:0] count_y_1;

  assign span         = run_x_last - run_x_first;
  assign count        = {1'b0, span} + 9'd1;
  assign span_product = span * count;

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (run_at_0),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  always_ff @(posedge clk_1) begin
    count_1        <= count;
    span_1         <= span;
    first_1        <= run_x_first;
    y_1            <= run_y;
    faces_1        <= {count, 2'b10} - {run_shared, 1'b0};
    triangle_1     <= 16'(span_product >> 1);
    count_first_1  <= count * run_x_first;
    first_square_1 <= run_x_first * run_x_first;
    y_square_1     <= run_y * run_y;
    count_y_1      <= count * run_y;
  end

  // ===========================================================================
  // Stage 1: first products
  // ===========================================================================

  logic        clk_2;
  logic [8:0]  count_2;
  logic [6:0]  y_2;
  logic [10:0] faces_2;
  logic [15:0] sum_x_2;
  logic [15:0] sum_y_2;
  logic [22:0] cube_2;
  logic [22:0] count_first_square_2;
  logic [22:0] first_triangle_2;
  logic [22:0] sum_yy_2;

  clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (run_at_1),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  always_ff @(posedge clk_2) begin
    count_2              <= count_1;
    y_2                  <= y_1;
    faces_2              <= faces_1;
    sum_x_2              <= 16'(count_first_1) + triangle_1;
    sum_y_2              <= count_y_1;
    cube_2               <= triangle_1 * {span_1, 1'b1};
    count_first_square_2 <= count_1 * first_square_1;
    first_triangle_2     <= first_1 * triangle_1 * 2'd2;
    sum_yy_2             <= count_1 * y_square_1;
  end

  // ===========================================================================
  // Stage 2: division by three and the xy sum
  // ===========================================================================

  // T(2m+1) is a multiple of three and the quotient is below 2^23, so the
  // quotient is its product with the inverse of three modulo 2^23.
  localparam logic [22:0] INVERSE_OF_THREE = 23'h2A_AAAB;

  logic        clk_3;
  logic [8:0]  count_3;
  logic [10:0] faces_3;
  logic [15:0] sum_x_3;
  logic [15:0] sum_y_3;
  logic [22:0] sum_yy_3;
  logic [22:0] sum_xy_3;
  logic [22:0] quotient_3;
  logic [22:0] sum_xx_part_3;

  clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (run_at_2),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  logic [22:0] quotient;

  assign quotient = cube_2 * INVERSE_OF_THREE;

  always_ff @(posedge clk_3) begin
    count_3       <= count_2;
    faces_3       <= faces_2;
    sum_x_3       <= sum_x_2;
    sum_y_3       <= sum_y_2;
    sum_yy_3      <= sum_yy_2;
    sum_xy_3      <= y_2 * sum_x_2;
    quotient_3    <= quotient;
    sum_xx_part_3 <= count_first_square_2 + first_triangle_2;
  end

  // ===========================================================================
  // Stage 3: products by z or by the re-basing distance
  // ===========================================================================

  // A run multiplies its sums by z, a merge multiplies the first moments of
  // the record it re-bases by the distance e between the first slices.
  logic [26:0] factor_count;
  logic [31:0] factor_x;
  logic [31:0] factor_y;

  logic        clk_4;
  logic [8:0]  count_4;
  logic [10:0] faces_4;
  logic [15:0] sum_x_4;
  logic [15:0] sum_y_4;
  logic [22:0] sum_yy_4;
  logic [22:0] sum_xy_4;
  logic [22:0] sum_xx_4;
  logic [38:0] scaled_count_4;
  logic [43:0] scaled_x_4;
  logic [43:0] scaled_y_4;
  logic [43:0] scaled_z_4;
  logic [23:0] scale_square_4;

  assign factor_count = run_at_3 ? {18'd0, count_3} : loaded_count_3;
  assign factor_x     = run_at_3 ? {16'd0, sum_x_3} : loaded_x_3;
  assign factor_y     = run_at_3 ? {16'd0, sum_y_3} : loaded_y_3;

  clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (run_at_3 | merge_at_3),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  always_ff @(posedge clk_4) begin
    count_4        <= count_3;
    faces_4        <= faces_3;
    sum_x_4        <= sum_x_3;
    sum_y_4        <= sum_y_3;
    sum_yy_4       <= sum_yy_3;
    sum_xy_4       <= sum_xy_3;
    sum_xx_4       <= sum_xx_part_3 + quotient_3;
    scaled_count_4 <= factor_count * scale_at_3;
    scaled_x_4     <= factor_x * scale_at_3;
    scaled_y_4     <= factor_y * scale_at_3;
    scaled_z_4     <= loaded_z_3 * scale_at_3;
    scale_square_4 <= scale_at_3 * scale_at_3;
  end

  // ===========================================================================
  // Stage 4: n times the squared scale, z moments
  // ===========================================================================

  // n e^2 is split on the halves of e^2 so that each product stays the size
  // of the stage 3 products.
  logic [26:0] square_factor;
  logic [31:0] base_z;
  logic [31:0] base_zz;
  logic [31:0] base_xz;
  logic [31:0] base_yz;
  logic [44:0] base_zz_scaled;

  logic        clk_5;
  logic [8:0]  count_5;
  logic [10:0] faces_5;
  logic [15:0] sum_x_5;
  logic [15:0] sum_y_5;
  logic [22:0] sum_yy_5;
  logic [22:0] sum_xy_5;
  logic [22:0] sum_xx_5;
  logic [38:0] square_low_5;
  logic [38:0] square_high_5;
  logic [39:0] sum_z_5;
  logic [44:0] sum_xz_5;
  logic [44:0] sum_yz_5;
  logic [45:0] sum_zz_part_5;

  assign square_factor = run_at_4 ? {18'd0, count_4} : loaded_count_4;
  assign base_z        = run_at_4 ? 32'd0 : loaded_z_4;
  assign base_zz       = run_at_4 ? 32'd0 : loaded_zz_4;
  assign base_xz       = run_at_4 ? 32'd0 : loaded_xz_4;
  assign base_yz       = run_at_4 ? 32'd0 : loaded_yz_4;

  // 2 e sum z belongs to a merge only
  assign base_zz_scaled = run_at_4 ? 45'd0 : {scaled_z_4, 1'b0};

  clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (run_at_4 | merge_at_4),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  always_ff @(posedge clk_5) begin
    count_5       <= count_4;
    faces_5       <= faces_4;
    sum_x_5       <= sum_x_4;
    sum_y_5       <= sum_y_4;
    sum_yy_5      <= sum_yy_4;
    sum_xy_5      <= sum_xy_4;
    sum_xx_5      <= sum_xx_4;
    square_low_5  <= square_factor * scale_square_4[11:0];
    square_high_5 <= square_factor * scale_square_4[23:12];
    sum_z_5       <= 40'(base_z) + 40'(scaled_count_4);
    sum_xz_5      <= 45'(base_xz) + 45'(scaled_x_4);
    sum_yz_5      <= 45'(base_yz) + 45'(scaled_y_4);
    sum_zz_part_5 <= 46'(base_zz) + 46'(base_zz_scaled);
  end

  // ===========================================================================
  // Stage 5: contribution
  // ===========================================================================

  logic [51:0]  sum_zz;
  logic [32:0]  clamped_z;
  logic [32:0]  clamped_zz;
  logic [32:0]  clamped_xz;
  logic [32:0]  clamped_yz;
  logic [351:0] run_words;
  logic [351:0] merge_words;
  logic         clk_6;

  assign sum_zz     = 52'(sum_zz_part_5) + 52'(square_low_5) + {1'b0, square_high_5, 12'd0};
  assign clamped_z  = clamp(52'(sum_z_5));
  assign clamped_zz = clamp(sum_zz);
  assign clamped_xz = clamp(52'(sum_xz_5));
  assign clamped_yz = clamp(52'(sum_yz_5));

  always_comb begin
    run_words                     = '0;
    run_words[32*COUNT  +: 32]    = 32'(count_5);
    run_words[32*FACES  +: 32]    = 32'(faces_5);
    run_words[32*SUM_X  +: 32]    = 32'(sum_x_5);
    run_words[32*SUM_Y  +: 32]    = 32'(sum_y_5);
    run_words[32*SUM_Z  +: 32]    = clamped_z[31:0];
    run_words[32*SUM_XX +: 32]    = 32'(sum_xx_5);
    run_words[32*SUM_YY +: 32]    = 32'(sum_yy_5);
    run_words[32*SUM_ZZ +: 32]    = clamped_zz[31:0];
    run_words[32*SUM_XY +: 32]    = 32'(sum_xy_5);
    run_words[32*SUM_XZ +: 32]    = clamped_xz[31:0];
    run_words[32*SUM_YZ +: 32]    = clamped_yz[31:0];
    merge_words                   = '0;
    merge_words[32*COUNT  +: 32]  = loaded_count_5;
    merge_words[32*FACES  +: 32]  = loaded_faces_5;
    merge_words[32*SUM_X  +: 32]  = loaded_x_5;
    merge_words[32*SUM_Y  +: 32]  = loaded_y_5;
    merge_words[32*SUM_XX +: 32]  = loaded_xx_5;
    merge_words[32*SUM_YY +: 32]  = loaded_yy_5;
    merge_words[32*SUM_XY +: 32]  = loaded_xy_5;
    merge_words[32*SUM_Z  +: 32]  = clamped_z[31:0];
    merge_words[32*SUM_ZZ +: 32]  = clamped_zz[31:0];
    merge_words[32*SUM_XZ +: 32]  = clamped_xz[31:0];
    merge_words[32*SUM_YZ +: 32]  = clamped_yz[31:0];
  end

  clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (busy_at_5),
    .test_enable (scan_en),
    .gated_clk   (clk_6)
  );

  // Reads and loads pass through with no contribution.
  always_ff @(posedge clk_6) begin
    if (run_at_5) begin
      contribution           <= run_words;
      contribution_saturated <= 1'b0;
    end else if (merge_at_5) begin
      contribution           <= merge_words;
      contribution_saturated <= loaded_saturated | clamped_z[32] | clamped_zz[32] | clamped_xz[32] | clamped_yz[32];
    end else begin
      contribution           <= '0;
      contribution_saturated <= 1'b0;
    end
  end

endmodule
