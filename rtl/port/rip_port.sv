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
  output logic                  req_claim,
  output logic [PORT_W-1:0]     req_claim_port,
  output logic                  req_claim_escape,
  input  logic                  grant_valid,
  input  logic [VC_W-1:0]       grant_vc,

  // tail strobe
  output logic                  tail_valid,
  output logic [PORT_W-1:0]     tail_port,
  output logic [VC_W-1:0]       tail_vc,

  // downstream state
  input  logic [LEVELS_W-1:0]   credit_level,
  input  logic [OUT_VCS-1:0]    vc_avail_n,

  // configuration
  input  logic [STALL_W-1:0]    cfg_stall_limit,
  input  logic [BIAS_W-1:0]     cfg_nonmin_bias
);

  localparam int ADDRESS_W = 7;
  localparam int ESCAPE_ADDRESS_W = 6;
  localparam int SLOT_W = 6;
  localparam int COUNT_W = 7;
  localparam int FLAGS_W = DIMS + 2;
  localparam int HEAD_W = DATA_W + FLAGS_W;
  localparam int QUEUED_W = 2 * PORT_W + CANDIDATES * CAND_W + 1;

  logic                             reset_n;
  logic [STALL_W-1:0]               stall_limit;
  logic [BIAS_W-1:0]                nonmin_bias;
  logic [OUT_VCS-1:0]               vc_avail;

  logic                             adaptive_write;
  logic                             escape_write;
  logic [ADDRESS_W-1:0]             write_address;
  logic [DATA_W-1:0]                write_data;
  logic [NUM_VCS-1:0]               write_vc;
  logic [SLOT_W-1:0]                write_slot;
  logic [FLAGS_W-1:0]               write_flags;
  logic [NUM_VCS-1:0][COUNT_W-1:0]  occupancy;
  logic [NUM_VCS-1:0]               push;
  logic [DEST_W-1:0]                push_dest;
  logic [PORT_W-1:0]                push_terminal;

  logic                             adaptive_read;
  logic [ADDRESS_W-1:0]             adaptive_read_address;
  logic [ESCAPE_VC-1:0]             adaptive_read_vc;
  logic [SLOT_W-1:0]                adaptive_read_slot;
  logic                             escape_read;
  logic [ESCAPE_ADDRESS_W-1:0]      escape_read_address;
  logic [DATA_W-1:0]                adaptive_data;
  logic [FLAGS_W-1:0]               adaptive_flags;
  logic [DATA_W-1:0]                escape_data;
  logic [FLAGS_W-1:0]               escape_flags;
  logic [NUM_VCS-1:0][SLOT_W-1:0]   request_slot;
  logic [NUM_VCS-1:0][FLAGS_W-1:0]  request_flags;

  logic [NUM_VCS-1:0]               route_issue;
  logic [NUM_VCS-1:0]               route_release;
  logic [NUM_VCS-1:0]               route_rewind;
  logic [NUM_VCS-1:0][1:0]          route_count;
  logic [NUM_VCS-1:0]               route_present;
  logic [NUM_VCS-1:0][QUEUED_W-1:0] route;

  logic [NUM_VCS-1:0]               issue;
  logic                             issue_ahead;
  logic [NUM_VCS-1:0][1:0]          issued;
  logic [NUM_VCS-1:0]               flit_ready;
  logic [NUM_VCS-1:0]               stalled;
  logic [NUM_VCS-1:0]               outcome_grant;
  logic [NUM_VCS-1:0]               outcome_deny;
  logic                             outcome_live;
  logic [NUM_VCS-1:0]               outcome_vc;
  logic                             outcome_ahead;
  logic                             outcome_head;
  logic                             outcome_tail;
  logic [PORT_W-1:0]                outcome_port;
  logic [DIMS-1:0]                  outcome_mask;

  logic [NUM_VCS-1:0][HEAD_W-1:0]   head_flit;
  logic [1:0]                       queue_count;
  logic [NUM_VCS-1:0]               tail_left;
  logic [NUM_VCS-1:0][VC_W-1:0]     packet_vc;
  logic [NUM_VCS-1:0][PORT_W-1:0]   packet_port;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the configuration once more here: it is static while traffic
  // runs, and taking it straight from the top put the top's fan-out wire in
  // front of the candidate scoring.
  always_ff @(posedge clk) begin
    stall_limit <= cfg_stall_limit;
    nonmin_bias <= cfg_nonmin_bias;
  end

  // The top drives the availability inverted, straight from its flip-flops' inverted outputs
  assign vc_avail = ~vc_avail_n;

  // scan is inserted after synthesis
  assign scan_out = '0;

  // ingress
  rip_ingress u_ingress (
    .clk               (clk),
    .reset_n           (reset_n),
    .west_valid        (west_valid),
    .west_flit         (west_flit),
    .west_credit_valid (west_credit_valid),
    .west_credit_vc    (west_credit_vc),
    .free              (outcome_grant),
    .adaptive_write    (adaptive_write),
    .escape_write      (escape_write),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_vc          (write_vc),
    .write_slot        (write_slot),
    .write_flags       (write_flags),
    .occupancy         (occupancy),
    .push              (push),
    .push_dest         (push_dest),
    .push_terminal     (push_terminal)
  );

  // route lookup and route queues
  rip_lookup u_lookup (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_dest     (push_dest),
    .push_terminal (push_terminal),
    .lookup_valid  (lookup_valid),
    .lookup_dest   (lookup_dest),
    .lookup_turn   (lookup_turn),
    .route_entry   (route_entry),
    .route_issue   (route_issue),
    .route_release (route_release),
    .route_rewind  (route_rewind),
    .route_count   (route_count),
    .route_present (route_present),
    .route         (route)
  );

  // flit store
  rip_flit_store u_flit_store (
    .clk                   (clk),
    .scan_en               (scan_en),
    .adaptive_write        (adaptive_write),
    .escape_write          (escape_write),
    .write_address         (write_address),
    .write_data            (write_data),
    .write_vc              (write_vc),
    .write_slot            (write_slot),
    .write_flags           (write_flags),
    .adaptive_read         (adaptive_read),
    .adaptive_read_address (adaptive_read_address),
    .adaptive_read_vc      (adaptive_read_vc),
    .adaptive_read_slot    (adaptive_read_slot),
    .adaptive_data         (adaptive_data),
    .adaptive_flags        (adaptive_flags),
    .escape_read           (escape_read),
    .escape_read_address   (escape_read_address),
    .escape_data           (escape_data),
    .escape_flags          (escape_flags),
    .request_slot          (request_slot),
    .request_flags         (request_flags)
  );

  // head stage
  rip_head_stage u_head_stage (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .write_vc              (write_vc),
    .occupancy             (occupancy),
    .issue                 (issue),
    .issue_ahead           (issue_ahead),
    .outcome_grant         (outcome_grant),
    .outcome_deny          (outcome_deny),
    .outcome_ahead         (outcome_ahead),
    .outcome_head          (outcome_head),
    .outcome_tail          (outcome_tail),
    .adaptive_read         (adaptive_read),
    .adaptive_read_address (adaptive_read_address),
    .adaptive_read_vc      (adaptive_read_vc),
    .adaptive_read_slot    (adaptive_read_slot),
    .escape_read           (escape_read),
    .escape_read_address   (escape_read_address),
    .adaptive_data         (adaptive_data),
    .adaptive_flags        (adaptive_flags),
    .escape_data           (escape_data),
    .escape_flags          (escape_flags),
    .request_slot          (request_slot),
    .issued                (issued),
    .flit_ready            (flit_ready),
    .stalled               (stalled),
    .route_count           (route_count),
    .cfg_stall_limit       (stall_limit),
    .head_flit             (head_flit)
  );

  // adaptive selection and allocator requests
  rip_selection u_selection (
    .clk             (clk),
    .reset_n         (reset_n),
    .req_valid       (req_valid),
    .req_vc          (req_vc),
    .req_head        (req_head),
    .req_tail        (req_tail),
    .req_seq         (req_seq),
    .req_port        (req_port),
    .req_escape      (req_escape),
    .req_claim       (req_claim),
    .req_claim_port  (req_claim_port),
    .req_claim_escape (req_claim_escape),
    .grant_valid     (grant_valid),
    .grant_vc        (grant_vc),
    .credit_level    (credit_level),
    .vc_avail        (vc_avail),
    .cfg_stall_limit (stall_limit),
    .cfg_nonmin_bias (nonmin_bias),
    .flit_ready      (flit_ready),
    .issued          (issued),
    .request_flags   (request_flags),
    .stalled         (stalled),
    .route_present   (route_present),
    .route           (route),
    .queue_count     (queue_count),
    .tail_left       (tail_left),
    .packet_vc       (packet_vc),
    .packet_port     (packet_port),
    .issue           (issue),
    .issue_ahead     (issue_ahead),
    .route_issue     (route_issue),
    .route_release   (route_release),
    .route_rewind    (route_rewind),
    .outcome_grant   (outcome_grant),
    .outcome_deny    (outcome_deny),
    .outcome_live    (outcome_live),
    .outcome_vc      (outcome_vc),
    .outcome_ahead   (outcome_ahead),
    .outcome_head    (outcome_head),
    .outcome_tail    (outcome_tail),
    .outcome_port    (outcome_port),
    .outcome_mask    (outcome_mask)
  );

  // egress
  rip_egress u_egress (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .outcome_live (outcome_live),
    .outcome_vc   (outcome_vc),
    .outcome_head (outcome_head),
    .outcome_port (outcome_port),
    .outcome_mask (outcome_mask),
    .head_flit    (head_flit),
    .east_valid   (east_valid),
    .east_flit    (east_flit),
    .east_port    (east_port),
    .east_ready   (east_ready),
    .tail_valid   (tail_valid),
    .tail_port    (tail_port),
    .tail_vc      (tail_vc),
    .queue_count  (queue_count),
    .tail_left    (tail_left),
    .packet_vc    (packet_vc),
    .packet_port  (packet_port)
  );

endmodule
