// Input port partition
module rip_port
  import rip_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PORT_CHAINS-1:0] scan_in,
  output logic [PORT_CHAINS-1:0] scan_out,

  // west link
  input  logic                  west_valid,
  input  logic [FLIT_W-1:0]     west_flit,
  output logic                  west_credit_valid,
  output logic [VC_W-1:0]       west_credit_vc,

  // east link
  output logic                  east_valid,
  output logic [FLIT_W-1:0]     east_flit,
  output logic [PORT_W-1:0]     east_port,
  input  logic                  east_ready,

  // route lookup
  output logic                  lookup_valid,
  output logic [DEST_W-1:0]     lookup_dest,
  input  logic                  lookup_turn,
  input  logic [ROUTE_W-1:0]    route_entry,

  // allocator request and grant
  output logic                  req_valid,
  output logic [VC_W-1:0]       req_vc,
  output logic                  req_head,
  output logic                  req_tail,
  output logic [SEQ_W-1:0]      req_seq,
  output logic [PORT_W-1:0]     req_port,
  output logic                  req_escape,
  input  logic                  grant_valid,
  input  logic [VC_W-1:0]       grant_vc,

  // tail strobe
  output logic                  tail_valid,
  output logic [PORT_W-1:0]     tail_port,
  output logic [VC_W-1:0]       tail_vc,

  // downstream state
  input  logic [LEVELS_W-1:0]   credit_level,
  input  logic [OUT_VCS-1:0]    vc_avail,

  // configuration
  input  logic [STALL_W-1:0]    cfg_stall_limit,
  input  logic [BIAS_W-1:0]     cfg_nonmin_bias
);

endmodule
