// ---------------------------------------------------------------------------
// mask_output.sv : opened mask onto the east port
// ---------------------------------------------------------------------------

module mask_output #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_ready,
  input  logic [LANES-1:0] in_bits,
  input  logic             in_eol,
  input  logic             in_eos,

  output logic             mask_valid,
  output logic [7:0]       mask_data,
  output logic             mask_eol,
  output logic             mask_eos
);

  logic transfer;

  assign transfer = in_valid & in_ready;

  if (LANES == 8) begin : g_full

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        mask_valid <= 1'b0;
        mask_data  <= '0;
        mask_eol   <= 1'b0;
        mask_eos   <= 1'b0;
      end else begin
        mask_valid <= transfer;
        if (transfer) begin
          mask_data <= in_bits;
          mask_eol  <= in_eol;
          mask_eos  <= in_eos;
        end
      end

  end else begin : g_half

    // Lines hold a multiple of eight voxels, so transfers pair up within a line.
    logic       second;
    logic [3:0] low_bits;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        second     <= 1'b0;
        low_bits   <= '0;
        mask_valid <= 1'b0;
        mask_data  <= '0;
        mask_eol   <= 1'b0;
        mask_eos   <= 1'b0;
      end else begin
        mask_valid <= transfer & second;
        if (transfer) begin
          second <= !second;
          if (!second)
            low_bits <= in_bits;
          else begin
            mask_data <= {in_bits, low_bits};
            mask_eol  <= in_eol;
            mask_eos  <= in_eos;
          end
        end
      end

  end

endmodule
