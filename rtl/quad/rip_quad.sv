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

  localparam int REQUEST_W = RING_W - NODE_W;
  localparam int REQUEST_ADDRESS_W = 3;
  localparam int RESPONSE_ADDRESS_W = 2;

  // resets
  logic                              core_reset_n;
  logic [PORTS-1:0]                  port_reset_n;
  logic                              core_fifo_reset_n;
  logic                              agent_reset_n;
  logic                              ring_reset_n;

  // port links, gathered per port
  logic [PORTS-1:0]                  west_valid;
  logic [PORTS-1:0][FLIT_W-1:0]      west_flit;
  logic [PORTS-1:0]                  west_credit_valid;
  logic [PORTS-1:0][VC_W-1:0]        west_credit_vc;
  logic [PORTS-1:0]                  east_valid;
  logic [PORTS-1:0][FLIT_W-1:0]      east_flit;
  logic [PORTS-1:0][PORT_W-1:0]      east_port;
  logic [PORTS-1:0]                  east_ready;

  // route lookup
  logic [PORTS-1:0]                  lookup_valid;
  logic [PORTS-1:0][DEST_W-1:0]      lookup_dest;
  logic [PORTS-1:0]                  lookup_turn;
  logic [1:0][ROUTE_W-1:0]           table_data;

  // allocator requests and grants
  logic [PORTS-1:0]                  req_valid;
  logic [PORTS-1:0][VC_W-1:0]        req_vc;
  logic [PORTS-1:0]                  req_head;
  logic [PORTS-1:0]                  req_tail;
  logic [PORTS-1:0][SEQ_W-1:0]       req_seq;
  logic [PORTS-1:0][PORT_W-1:0]      req_port;
  logic [PORTS-1:0]                  req_escape;
  logic [PORTS-1:0]                  req_claim;
  logic [PORTS-1:0][PORT_W-1:0]      req_claim_port;
  logic [PORTS-1:0]                  req_claim_escape;
  logic [PORTS-1:0]                  grant_valid;
  logic [PORTS-1:0][VC_W-1:0]        grant_vc;
  logic [PORTS-1:0]                  tail_valid;
  logic [PORTS-1:0][PORT_W-1:0]      tail_port;
  logic [PORTS-1:0][VC_W-1:0]        tail_vc;

  // downstream state
  logic [1:0][LEVELS_W-1:0]          credit_level;
  logic [OUT_VCS-1:0]                credit_nonzero;
  logic [OUT_VCS-1:0]                credit_take;
  logic [PORTS-1:0][OUT_VCS-1:0]     vc_avail;
  logic [PORTS-1:0][OUT_VCS-1:0]     vc_avail_n;

  // configuration
  logic [STALL_W-1:0]                stall_limit;
  logic [BIAS_W-1:0]                 nonmin_bias;
  logic                              config_write;
  logic [6:0]                        config_address;
  logic [63:0]                       config_write_data;
  logic [63:0]                       config_read_data;

  // ring crossing
  logic                              ring_request_full;
  logic                              ring_request_valid;
  logic [REQUEST_W-1:0]              ring_request_data;
  logic                              request_valid;
  logic [REQUEST_W-1:0]              request_data;
  logic                              request_pop;
  logic                              response_valid;
  logic [RING_W-1:0]                 response_data;
  logic                              response_full;
  logic                              ring_response_valid;
  logic [RING_W-1:0]                 ring_response_data;
  logic                              ring_response_pop;

  // route table access from the ring
  logic [1:0]                        table_read_next;
  logic [1:0]                        table_read;
  logic [DEST_W-1:0]                 table_read_address;
  logic                              table_write;
  logic [DEST_W-1:0]                 table_write_address;
  logic [ROUTE_W-1:0]                table_write_data;

  // resets
  rip_reset_control u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_reset_n      (core_reset_n),
    .port_reset_n      (port_reset_n),
    .core_fifo_reset_n (core_fifo_reset_n),
    .agent_reset_n     (agent_reset_n),
    .ring_reset_n      (ring_reset_n)
  );

  // gather port pins
  assign west_valid = {west3_valid, west2_valid, west1_valid, west0_valid};
  assign west_flit = {west3_flit, west2_flit, west1_flit, west0_flit};
  assign east_ready = {east3_ready, east2_ready, east1_ready, east0_ready};
  assign west0_credit_valid = west_credit_valid[0];
  assign west1_credit_valid = west_credit_valid[1];
  assign west2_credit_valid = west_credit_valid[2];
  assign west3_credit_valid = west_credit_valid[3];
  assign west0_credit_vc = west_credit_vc[0];
  assign west1_credit_vc = west_credit_vc[1];
  assign west2_credit_vc = west_credit_vc[2];
  assign west3_credit_vc = west_credit_vc[3];
  assign east0_valid = east_valid[0];
  assign east1_valid = east_valid[1];
  assign east2_valid = east_valid[2];
  assign east3_valid = east_valid[3];
  assign east0_flit = east_flit[0];
  assign east1_flit = east_flit[1];
  assign east2_flit = east_flit[2];
  assign east3_flit = east_flit[3];
  assign east0_port = east_port[0];
  assign east1_port = east_port[1];
  assign east2_port = east_port[2];
  assign east3_port = east_port[3];

  // top chains 16 to 18 are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:PORTS*PORT_CHAINS] = '0;

  // port partitions
  rip_port u_port0 (
    .clk               (clk),
    .rst_n             (port_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .west_valid        (west_valid[0]),
    .west_flit         (west_flit[0]),
    .west_credit_valid (west_credit_valid[0]),
    .west_credit_vc    (west_credit_vc[0]),
    .east_valid        (east_valid[0]),
    .east_flit         (east_flit[0]),
    .east_port         (east_port[0]),
    .east_ready        (east_ready[0]),
    .lookup_valid      (lookup_valid[0]),
    .lookup_dest       (lookup_dest[0]),
    .lookup_turn       (lookup_turn[0]),
    .route_entry       (table_data[0]),
    .req_valid         (req_valid[0]),
    .req_vc            (req_vc[0]),
    .req_head          (req_head[0]),
    .req_tail          (req_tail[0]),
    .req_seq           (req_seq[0]),
    .req_port          (req_port[0]),
    .req_escape        (req_escape[0]),
    .req_claim         (req_claim[0]),
    .req_claim_port    (req_claim_port[0]),
    .req_claim_escape  (req_claim_escape[0]),
    .grant_valid       (grant_valid[0]),
    .grant_vc          (grant_vc[0]),
    .tail_valid        (tail_valid[0]),
    .tail_port         (tail_port[0]),
    .tail_vc           (tail_vc[0]),
    .credit_level      (credit_level[0]),
    .vc_avail_n        (vc_avail_n[0]),
    .cfg_stall_limit   (stall_limit),
    .cfg_nonmin_bias   (nonmin_bias)
  );

  rip_port u_port1 (
    .clk               (clk),
    .rst_n             (port_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .west_valid        (west_valid[1]),
    .west_flit         (west_flit[1]),
    .west_credit_valid (west_credit_valid[1]),
    .west_credit_vc    (west_credit_vc[1]),
    .east_valid        (east_valid[1]),
    .east_flit         (east_flit[1]),
    .east_port         (east_port[1]),
    .east_ready        (east_ready[1]),
    .lookup_valid      (lookup_valid[1]),
    .lookup_dest       (lookup_dest[1]),
    .lookup_turn       (lookup_turn[1]),
    .route_entry       (table_data[0]),
    .req_valid         (req_valid[1]),
    .req_vc            (req_vc[1]),
    .req_head          (req_head[1]),
    .req_tail          (req_tail[1]),
    .req_seq           (req_seq[1]),
    .req_port          (req_port[1]),
    .req_escape        (req_escape[1]),
    .req_claim         (req_claim[1]),
    .req_claim_port    (req_claim_port[1]),
    .req_claim_escape  (req_claim_escape[1]),
    .grant_valid       (grant_valid[1]),
    .grant_vc          (grant_vc[1]),
    .tail_valid        (tail_valid[1]),
    .tail_port         (tail_port[1]),
    .tail_vc           (tail_vc[1]),
    .credit_level      (credit_level[0]),
    .vc_avail_n        (vc_avail_n[1]),
    .cfg_stall_limit   (stall_limit),
    .cfg_nonmin_bias   (nonmin_bias)
  );

  rip_port u_port2 (
    .clk               (clk),
    .rst_n             (port_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .west_valid        (west_valid[2]),
    .west_flit         (west_flit[2]),
    .west_credit_valid (west_credit_valid[2]),
    .west_credit_vc    (west_credit_vc[2]),
    .east_valid        (east_valid[2]),
    .east_flit         (east_flit[2]),
    .east_port         (east_port[2]),
    .east_ready        (east_ready[2]),
    .lookup_valid      (lookup_valid[2]),
    .lookup_dest       (lookup_dest[2]),
    .lookup_turn       (lookup_turn[2]),
    .route_entry       (table_data[1]),
    .req_valid         (req_valid[2]),
    .req_vc            (req_vc[2]),
    .req_head          (req_head[2]),
    .req_tail          (req_tail[2]),
    .req_seq           (req_seq[2]),
    .req_port          (req_port[2]),
    .req_escape        (req_escape[2]),
    .req_claim         (req_claim[2]),
    .req_claim_port    (req_claim_port[2]),
    .req_claim_escape  (req_claim_escape[2]),
    .grant_valid       (grant_valid[2]),
    .grant_vc          (grant_vc[2]),
    .tail_valid        (tail_valid[2]),
    .tail_port         (tail_port[2]),
    .tail_vc           (tail_vc[2]),
    .credit_level      (credit_level[1]),
    .vc_avail_n        (vc_avail_n[2]),
    .cfg_stall_limit   (stall_limit),
    .cfg_nonmin_bias   (nonmin_bias)
  );

  rip_port u_port3 (
    .clk               (clk),
    .rst_n             (port_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .west_valid        (west_valid[3]),
    .west_flit         (west_flit[3]),
    .west_credit_valid (west_credit_valid[3]),
    .west_credit_vc    (west_credit_vc[3]),
    .east_valid        (east_valid[3]),
    .east_flit         (east_flit[3]),
    .east_port         (east_port[3]),
    .east_ready        (east_ready[3]),
    .lookup_valid      (lookup_valid[3]),
    .lookup_dest       (lookup_dest[3]),
    .lookup_turn       (lookup_turn[3]),
    .route_entry       (table_data[1]),
    .req_valid         (req_valid[3]),
    .req_vc            (req_vc[3]),
    .req_head          (req_head[3]),
    .req_tail          (req_tail[3]),
    .req_seq           (req_seq[3]),
    .req_port          (req_port[3]),
    .req_escape        (req_escape[3]),
    .req_claim         (req_claim[3]),
    .req_claim_port    (req_claim_port[3]),
    .req_claim_escape  (req_claim_escape[3]),
    .grant_valid       (grant_valid[3]),
    .grant_vc          (grant_vc[3]),
    .tail_valid        (tail_valid[3]),
    .tail_port         (tail_port[3]),
    .tail_vc           (tail_vc[3]),
    .credit_level      (credit_level[1]),
    .vc_avail_n        (vc_avail_n[3]),
    .cfg_stall_limit   (stall_limit),
    .cfg_nonmin_bias   (nonmin_bias)
  );

  // route tables
  rip_route_tables u_route_tables (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_dest        (lookup_dest),
    .lookup_turn        (lookup_turn),
    .read_data          (table_data),
    .ring_read_next     (table_read_next),
    .ring_read          (table_read),
    .ring_read_address  (table_read_address),
    .ring_write         (table_write),
    .ring_write_address (table_write_address),
    .ring_write_data    (table_write_data)
  );

  // downstream credits
  rip_credit_counters u_credit_counters (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .east_credit_valid (east_credit_valid),
    .east_credit_vc    (east_credit_vc),
    .credit_take       (credit_take),
    .credit_level      (credit_level),
    .credit_nonzero    (credit_nonzero)
  );

  // availability goes to the partitions inverted
  assign vc_avail_n = ~vc_avail;

  // VC allocator
  rip_vc_allocator u_vc_allocator (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .req_valid      (req_valid),
    .req_vc         (req_vc),
    .req_head       (req_head),
    .req_tail       (req_tail),
    .req_seq        (req_seq),
    .req_port       (req_port),
    .req_escape     (req_escape),
    .req_claim      (req_claim),
    .req_claim_port (req_claim_port),
    .req_claim_escape (req_claim_escape),
    .tail_valid     (tail_valid),
    .tail_port      (tail_port),
    .tail_vc        (tail_vc),
    .credit_nonzero (credit_nonzero),
    .credit_take    (credit_take),
    .grant_valid    (grant_valid),
    .grant_vc       (grant_vc),
    .vc_avail       (vc_avail)
  );

  // ring node
  rip_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_full   (ring_request_full),
    .request_valid  (ring_request_valid),
    .request_data   (ring_request_data),
    .response_valid (ring_response_valid),
    .response_data  (ring_response_data),
    .response_pop   (ring_response_pop)
  );

  // requests from ring to core; the node takes a request only while this FIFO has room
  rip_async_fifo #(
    .WIDTH     (REQUEST_W),
    .ADDRESS_W (REQUEST_ADDRESS_W)
  ) u_request_fifo (
    .scan_en       (scan_en),
    .write_clk     (ring_clk),
    .write_reset_n (ring_reset_n),
    .write_valid   (ring_request_valid),
    .write_data    (ring_request_data),
    .write_full    (ring_request_full),
    .read_clk      (clk),
    .read_reset_n  (core_fifo_reset_n),
    .read_pop      (request_pop),
    .read_valid    (request_valid),
    .read_data     (request_data)
  );

  // read responses from core to ring
  rip_async_fifo #(
    .WIDTH     (RING_W),
    .ADDRESS_W (RESPONSE_ADDRESS_W)
  ) u_response_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_reset_n (core_fifo_reset_n),
    .write_valid   (response_valid),
    .write_data    (response_data),
    .write_full    (response_full),
    .read_clk      (ring_clk),
    .read_reset_n  (ring_reset_n),
    .read_pop      (ring_response_pop),
    .read_valid    (ring_response_valid),
    .read_data     (ring_response_data)
  );

  // ring request execution
  rip_ring_agent u_ring_agent (
    .clk                 (clk),
    .reset_n             (agent_reset_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_data        (request_data),
    .request_pop         (request_pop),
    .response_full       (response_full),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .table_read_next     (table_read_next),
    .table_read          (table_read),
    .table_read_address  (table_read_address),
    .table_read_data_a   (table_data[0]),
    .table_read_data_b   (table_data[1]),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_write_data   (config_write_data),
    .config_read_data    (config_read_data)
  );

  // configuration registers
  rip_config u_config (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .write_valid (config_write),
    .address     (config_address),
    .write_data  (config_write_data),
    .read_data   (config_read_data),
    .stall_limit (stall_limit),
    .nonmin_bias (nonmin_bias)
  );

endmodule
