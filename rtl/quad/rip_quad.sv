// Input-port quad
module rip_quad
  import rip_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // port 0
  input  logic                  west0_valid,
  input  logic [FLIT_W-1:0]     west0_flit,
  output logic                  west0_credit_valid,
  output logic [VC_W-1:0]       west0_credit_vc,
  output logic                  east0_valid,
  output logic [FLIT_W-1:0]     east0_flit,
  output logic [PORT_W-1:0]     east0_port,
  input  logic                  east0_ready,

  // port 1
  input  logic                  west1_valid,
  input  logic [FLIT_W-1:0]     west1_flit,
  output logic                  west1_credit_valid,
  output logic [VC_W-1:0]       west1_credit_vc,
  output logic                  east1_valid,
  output logic [FLIT_W-1:0]     east1_flit,
  output logic [PORT_W-1:0]     east1_port,
  input  logic                  east1_ready,

  // port 2
  input  logic                  west2_valid,
  input  logic [FLIT_W-1:0]     west2_flit,
  output logic                  west2_credit_valid,
  output logic [VC_W-1:0]       west2_credit_vc,
  output logic                  east2_valid,
  output logic [FLIT_W-1:0]     east2_flit,
  output logic [PORT_W-1:0]     east2_port,
  input  logic                  east2_ready,

  // port 3
  input  logic                  west3_valid,
  input  logic [FLIT_W-1:0]     west3_flit,
  output logic                  west3_credit_valid,
  output logic [VC_W-1:0]       west3_credit_vc,
  output logic                  east3_valid,
  output logic [FLIT_W-1:0]     east3_flit,
  output logic [PORT_W-1:0]     east3_port,
  input  logic                  east3_ready,

  // downstream credits
  input  logic [OUTPUTS-1:0]     east_credit_valid,
  input  logic [OUTPUTS*VC_W-1:0] east_credit_vc,

  // ring
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  input  logic [NODE_W-1:0]     ring_node_id,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data
);

endmodule
