// ---------------------------------------------------------------------------
// apb_master.sv : APB transfers with wait-state timeout
// ---------------------------------------------------------------------------

module apb_master (
  input  logic        pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // ===========================================================================
  // State
  // ===========================================================================

  // Edges are numbered on the falling edge, so the number is stable at the
  // rising edge that every process of the bench samples.
  longint  edge_count;
  longint  setup_edge;
  longint  completion_edge;
  int      timeout_cycles;
  bit      busy;

  int      errors;
  string   first_error;
  realtime first_error_time;

  initial begin
    edge_count       = 0;
    setup_edge       = 0;
    completion_edge  = 0;
    timeout_cycles   = 64;
    busy             = 0;
    errors           = 0;
    first_error      = "";
    first_error_time = 0.0;
    apb_psel         = 0;
    apb_penable      = 0;
    apb_pwrite       = 0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
  end

  always @(negedge pclk) begin
    edge_count = edge_count + 1;
  end

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors == 1) begin
      first_error      = message;
      first_error_time = $realtime;
    end
    if (errors <= 10) begin
      $display("ERROR %0t apb: %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Transfers
  // ===========================================================================

  // The setup phase starts at the first rising edge after the call.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waited;

    // Transfers from parallel bench processes take turns.
    while (busy) begin
      @(posedge pclk);
    end
    busy = 1;

    @(posedge pclk);
    setup_edge = edge_count;
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;

    @(posedge pclk);
    apb_penable <= 1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waited = waited + 1;
      if (waited > timeout_cycles) begin
        fail($sformatf("transfer to %h took more than %0d wait states", address, timeout_cycles));
        break;
      end
    end

    read_data       = apb_prdata;
    error           = apb_pslverr;
    completion_edge = edge_count;
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_pwrite  <= 0;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    transfer(1, address, data, ignored, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, 32'h0, data, error);
  endtask

endmodule
