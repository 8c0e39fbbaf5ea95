// Configuration registers
module rip_config
  import rip_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  // ring access
  input  logic               write_valid,
  input  logic [6:0]         address,
  input  logic [63:0]        write_data,
  output logic [63:0]        read_data,

  // register outputs
  output logic [STALL_W-1:0] stall_limit,
  output logic [BIAS_W-1:0]  nonmin_bias
);

  localparam logic [6:0] STALL_LIMIT_ADDRESS = 7'd0;
  localparam logic [6:0] NONMIN_BIAS_ADDRESS = 7'd1;
  localparam logic [6:0] QUAD_ID_ADDRESS = 7'd2;
  localparam logic [STALL_W-1:0] STALL_LIMIT_RESET = 8'd64;
  localparam logic [BIAS_W-1:0] NONMIN_BIAS_RESET = 2'd1;
  localparam logic [7:0] QUAD_ID = 8'(ADAPTIVE_VCS);

  // registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_limit <= STALL_LIMIT_RESET;
      nonmin_bias <= NONMIN_BIAS_RESET;
    end else if (write_valid) begin
      if (address == STALL_LIMIT_ADDRESS) begin
        stall_limit <= write_data[STALL_W-1:0];
      end
      if (address == NONMIN_BIAS_ADDRESS) begin
        nonmin_bias <= write_data[BIAS_W-1:0];
      end
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (address)
      STALL_LIMIT_ADDRESS: read_data[STALL_W-1:0] = stall_limit;
      NONMIN_BIAS_ADDRESS: read_data[BIAS_W-1:0] = nonmin_bias;
      QUAD_ID_ADDRESS: read_data[7:0] = QUAD_ID;
      default: read_data = '0;
    endcase
  end

endmodule
