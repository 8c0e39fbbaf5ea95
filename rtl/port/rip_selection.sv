// Adaptive selection and allocator requests
module rip_selection
  import rip_pkg::*;
#(
  localparam int FLAGS_W = DIMS + 2,
  localparam int ROUTE_ENTRY_W = CANDIDATES * CAND_W + PORT_W + 1,
  localparam int QUEUED_W = PORT_W + ROUTE_ENTRY_W,
  localparam int LOCAL_BIT = CANDIDATES * CAND_W + PORT_W,
  localparam int ESCAPE_LSB = CANDIDATES * CAND_W,
  localparam int SCORE_W = LEVEL_W + 1
) (
  input  logic                              clk,
  input  logic                              reset_n,

  // allocator request and grant
  output logic                              req_valid,
  output logic [VC_W-1:0]                   req_vc,
  output logic                              req_head,
  output logic                              req_tail,
  output logic [SEQ_W-1:0]                  req_seq,
  output logic [PORT_W-1:0]                 req_port,
  output logic                              req_escape,
  output logic                              req_claim,
  output logic [PORT_W-1:0]                 req_claim_port,
  output logic                              req_claim_escape,
  input  logic                              grant_valid,
  input  logic [VC_W-1:0]                   grant_vc,

  // downstream state and configuration
  input  logic [LEVELS_W-1:0]               credit_level,
  input  logic [OUT_VCS-1:0]                vc_avail,
  input  logic [STALL_W-1:0]                cfg_stall_limit,
  input  logic [BIAS_W-1:0]                 cfg_nonmin_bias,

  // input VC state
  input  logic [NUM_VCS-1:0]                flit_ready,
  input  logic [NUM_VCS-1:0][1:0]           issued,
  input  logic [NUM_VCS-1:0][FLAGS_W-1:0]   request_flags,
  input  logic [NUM_VCS-1:0]                stalled,
  input  logic [NUM_VCS-1:0]                route_present,
  input  logic [NUM_VCS-1:0][QUEUED_W-1:0]  route,
  input  logic [1:0]                        queue_count,
  input  logic [NUM_VCS-1:0]                tail_left,
  input  logic [NUM_VCS-1:0][VC_W-1:0]      packet_vc,
  input  logic [NUM_VCS-1:0][PORT_W-1:0]    packet_port,

  // request issued in this cycle
  output logic [NUM_VCS-1:0]                issue,
  input  logic                              issue_ahead,
  output logic [NUM_VCS-1:0]                route_issue,
  output logic [NUM_VCS-1:0]                route_release,
  output logic [NUM_VCS-1:0]                route_rewind,

  // outcome of the request presented in the last cycle
  output logic [NUM_VCS-1:0]                outcome_grant,
  output logic [NUM_VCS-1:0]                outcome_deny,
  output logic                              outcome_live,
  output logic [NUM_VCS-1:0]                outcome_vc,
  output logic                              outcome_ahead,
  output logic                              outcome_head,
  output logic                              outcome_tail,
  output logic [PORT_W-1:0]                 outcome_port,
  output logic [DIMS-1:0]                   outcome_mask
);

  // registered view of the downstream state
  logic [OUTPUTS-1:0][LEVEL_W-1:0]  best_level;
  logic [OUTPUTS-1:0]               escape_ready;
  logic [NUM_VCS-1:0][LEVEL_W-1:0]  packet_level;
  logic [NUM_VCS-1:0]               body_ready;
  logic [NUM_VCS-1:0][2:0]          tails_held;
  logic [NUM_VCS-1:0]               own_active;
  logic [NUM_VCS-1:0]               own_tail_flight;
  logic [OUTPUTS-1:0]               two_free;
  logic [OUTPUTS-1:0]               two_free_next;
  logic [OUTPUTS-1:0][2:0]          free_next;

  // own head requests whose output VC the registered view does not show as taken yet
  logic                             request_adaptive_head;
  logic                             outcome_adaptive_head;
  logic                             request_escape_head;
  logic                             outcome_escape_head;
  logic                             outcome_escape;
  logic                             request_two_free;
  logic                             outcome_two_free;

  // request in the request flip-flops
  logic [NUM_VCS-1:0]               request_vc;
  logic                             request_ahead;
  logic [DIMS-1:0]                  request_mask;

  // request presented in the last cycle
  logic                             last_valid;
  logic                             last_ignore;
  logic [NUM_VCS-1:0]               last_vc;
  logic [SEQ_W-1:0]                 last_seq;

  // per-VC choice
  logic [NUM_VCS-1:0]               head_ready;
  logic [NUM_VCS-1:0]               head_escape;
  logic [NUM_VCS-1:0][PORT_W-1:0]   head_port;
  logic [NUM_VCS-1:0][DIMS-1:0]     head_mask;
  logic [NUM_VCS-1:0]               eligible;
  logic [NUM_VCS-1:0]               sure;
  logic [NUM_VCS-1:0]               choice;
  logic [NUM_VCS-1:0][SEQ_W-1:0]    next_seq;
  logic                             granted;
  logic                             denied;
  logic                             room;
  logic [NUM_VCS-1:0]               after_last;
  logic [NUM_VCS-1:0]               after_granted;
  logic [NUM_VCS-1:0]               after_now;
  logic [NUM_VCS-1:0]               masked;
  logic [NUM_VCS-1:0]               pick;
  logic                             pick_any;
  logic [VC_W-1:0]                  pick_vc;
  logic                             pick_head;
  logic                             pick_tail;
  logic [SEQ_W-1:0]                 pick_seq;
  logic [PORT_W-1:0]                pick_port;
  logic                             pick_escape;
  logic [DIMS-1:0]                  pick_mask;
  logic [OUTPUTS-1:0][LEVEL_W-1:0]  best_next;
  logic [OUTPUTS-1:0]               escape_next;
  logic [NUM_VCS-1:0][LEVEL_W-1:0]  packet_level_next;
  logic [NUM_VCS-1:0][LEVEL_W-1:0]  packet_vc_level;
  logic [NUM_VCS-1:0][LEVEL_W-1:0]  grant_port_levels;
  logic [LEVEL_W-1:0]               grant_level;
  logic [NUM_VCS-1:0]               head_in_flight;
  logic [NUM_VCS-1:0]               request_head_vc;
  logic [NUM_VCS-1:0]               outcome_head_vc;

  // claims of escape VCs and of the adaptive VCs of an output
  logic [NUM_VCS-1:0]               claim_want;
  logic [NUM_VCS-1:0]               claim_escape;
  logic [NUM_VCS-1:0]               claim_flight;
  logic [NUM_VCS-1:0]               claim_urgent;
  logic [NUM_VCS-1:0]               claim_choice;
  logic [NUM_VCS-1:0][PORT_W-1:0]   claim_target;
  logic [NUM_VCS-1:0]               head_waiting;
  logic                             claim_escape_pick;
  logic [NUM_VCS-1:0]               claim_after;
  logic [NUM_VCS-1:0]               claim_masked;
  logic [NUM_VCS-1:0]               claim_pick;
  logic [PORT_W-1:0]                claim_port;
  logic [NUM_VCS-1:0]               claim_sent;
  logic [NUM_VCS-1:0]               claimed_first;
  logic [NUM_VCS-1:0]               marked_last;
  logic [NUM_VCS-1:0]               marked_now;
  logic [NUM_VCS-1:0]               marked_masked;
  logic [NUM_VCS-1:0]               marked_pick;
  logic [NUM_VCS-1:0]               plain_pick;
  logic                             request_marked;
  logic                             last_marked;

  // best adaptive level and escape readiness of every output
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      best_next[o] = '0;
      for (int w = 0; w < ESCAPE_VC; w++) begin
        if (vc_avail[o * NUM_VCS + w] && (credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W] > best_next[o])) begin
          best_next[o] = credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W];
        end
      end
      escape_next[o] = vc_avail[o * NUM_VCS + ESCAPE_VC] & (credit_level[(o * NUM_VCS + ESCAPE_VC) * LEVEL_W +: LEVEL_W] != '0);
    end
  end

  // Level of each packet's output VC, as it stands at the end of the cycle: a head granted in this
  // cycle gives its packet the output VC that grant_vc names on the output of its request. The
  // levels of the request's output are taken from its registered port, so grant_vc selects last.
  always_comb begin
    grant_port_levels = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (outcome_port == PORT_W'(o)) begin
        grant_port_levels = credit_level[o * NUM_VCS * LEVEL_W +: NUM_VCS * LEVEL_W];
      end
    end
    // grant_vc is VC_W bits wide; a value above the last VC reads level 0, in simulation as in gates
    grant_level = '0;
    for (int w = 0; w < NUM_VCS; w++) begin
      if (grant_vc == VC_W'(w)) begin
        grant_level = grant_port_levels[w];
      end
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      packet_vc_level[v] = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int w = 0; w < NUM_VCS; w++) begin
          if ((packet_port[v] == PORT_W'(o)) && (packet_vc[v] == VC_W'(w))) begin
            packet_vc_level[v] = credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W];
          end
        end
      end
      packet_level_next[v] = (granted && outcome_vc[v] && outcome_head) ? grant_level : packet_vc_level[v];
    end
  end

  always_ff @(posedge clk) begin
    best_level <= best_next;
    escape_ready <= escape_next;
    packet_level <= packet_level_next;
  end

  // outputs with at least two adaptive VCs available with a credit
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      free_next[o] = '0;
      for (int w = 0; w < ESCAPE_VC; w++) begin
        if (vc_avail[o * NUM_VCS + w] && (credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W] != '0)) begin
          free_next[o] = free_next[o] + 3'd1;
        end
      end
      two_free_next[o] = (free_next[o] >= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    two_free <= two_free_next;
  end

  // Each own head in the request flip-flops, and each one granted in this cycle, takes a VC of its
  // class and output that the registered view still shows as available.
  assign request_adaptive_head = req_valid & req_head & ~req_escape;
  assign outcome_adaptive_head = granted & outcome_head & ~outcome_escape;
  assign request_escape_head = req_valid & req_head & req_escape;
  assign outcome_escape_head = granted & outcome_head & outcome_escape;
  assign request_two_free = two_free[req_port];
  assign outcome_two_free = two_free[outcome_port];

  // outcome of the last request
  assign outcome_live = last_valid & ~last_ignore;
  assign granted = outcome_live & grant_valid;
  assign denied = outcome_live & ~grant_valid;
  assign outcome_vc = last_vc;
  assign outcome_grant = granted ? last_vc : '0;
  assign outcome_deny = denied ? last_vc : '0;
  assign route_release = outcome_head ? outcome_grant : '0;
  assign route_rewind = outcome_deny;

  // head choice of each input VC
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    logic                            own_escape;
    logic [LEVEL_W-1:0]              own_level;
    logic                            local_route;
    logic [PORT_W-1:0]               terminal;
    logic [PORT_W-1:0]               escape_port;
    logic [DIMS-1:0]                 flit_mask;
    logic [CANDIDATES-1:0]           allowed;
    logic [CANDIDATES-1:0]           ready;
    logic [CANDIDATES-1:0][PORT_W-1:0] output_port;
    logic [CANDIDATES-1:0]           minimal;
    logic [CANDIDATES-1:0][1:0]      dimension;
    logic [CANDIDATES-1:0][SCORE_W-1:0] score;
    logic [CANDIDATES-1:0][DIMS-1:0] candidate_mask;
    logic [SCORE_W-1:0]              win_score;
    logic [PORT_W-1:0]               win_port;
    logic [DIMS-1:0]                 win_mask;
    logic                            escape_class;
    logic [CANDIDATES-1:0]           sure_ready;
    logic                            head_sure;
    logic                            escape_hit_request;
    logic                            escape_hit_outcome;
    logic                            escape_view;
    logic                            escape_sure;
    logic                            escape_want;
    logic                            adaptive_want;
    logic                            wait_found;
    logic [PORT_W-1:0]               wait_port;
    logic                            outcome_adaptive;
    logic                            request_adaptive;

    assign local_route = route[v][LOCAL_BIT];
    assign terminal = route[v][ROUTE_ENTRY_W +: PORT_W];
    assign escape_port = local_route ? terminal : route[v][ESCAPE_LSB +: PORT_W];
    assign flit_mask = request_flags[v][2 +: DIMS];
    assign body_ready[v] = (packet_level[v] != '0);

    // granted tails of this VC that have not left the east link
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tails_held[v] <= '0;
      end else begin
        tails_held[v] <= tails_held[v] + 3'(outcome_grant[v] & outcome_tail) - 3'(tail_left[v]);
      end
    end

    // a head request of the VC in the request flip-flops or in its outcome cycle: its output VC is not known
    assign head_in_flight[v] = request_head_vc[v] | (outcome_head_vc[v] & ~last_ignore);

    // the previous packet is active until its tail leaves
    assign own_active[v] = (issued[v] != 2'd0) | (tails_held[v] != '0);

    // The previous packet's output VC counts as available only while its tail request is in flight and
    // that VC is known. From the cycle after the tail's grant, the registered view shows whether the owner
    // may reuse it.
    assign own_tail_flight[v] = ~head_in_flight[v] & (issued[v] != 2'd0);
    assign own_escape = own_tail_flight[v] & (packet_vc[v] == VC_W'(ESCAPE_VC)) & body_ready[v];
    assign own_level = (own_tail_flight[v] && (packet_vc[v] != VC_W'(ESCAPE_VC))) ? packet_level[v] : '0;

    // candidates; a local route has the terminal as its only candidate
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
      logic               valid;
      logic               nonminimal;
      logic               masked_out;
      logic [LEVEL_W-1:0] level;
      logic [LEVEL_W-1:0] view_level;
      logic               hit_request;
      logic               hit_outcome;
      logic               other_request;
      logic               other_outcome;
      logic               view_open;
      logic               sure_open;

      if (c == 0) begin : g_first
        assign output_port[c] = local_route ? terminal : route[v][c * CAND_W +: PORT_W];
        assign valid = local_route | route[v][c * CAND_W + 8];
      end else begin : g_other
        assign output_port[c] = route[v][c * CAND_W +: PORT_W];
        assign valid = ~local_route & route[v][c * CAND_W + 8];
      end

      assign nonminimal = ~local_route & route[v][c * CAND_W + 5];
      assign dimension[c] = route[v][c * CAND_W + 6 +: 2];
      assign minimal[c] = ~nonminimal;

      // a non-minimal hop in an unknown dimension is never allowed
      always_comb begin
        case (dimension[c])
          2'd0:    masked_out = flit_mask[0];
          2'd1:    masked_out = flit_mask[1];
          2'd2:    masked_out = flit_mask[2];
          default: masked_out = 1'b1;
        endcase
      end
      assign allowed[c] = valid & ~(nonminimal & masked_out);

      // adaptive VCs of the output left after the own head requests in flight; two of them leave too few
      assign hit_request = request_adaptive_head & (req_port == output_port[c]);
      assign hit_outcome = outcome_adaptive_head & (outcome_port == output_port[c]);
      assign other_request = hit_request & ~request_vc[v];
      assign other_outcome = hit_outcome & ~last_vc[v];
      assign view_open = (other_request & other_outcome) ? 1'b0 :
                         other_request ? request_two_free :
                         other_outcome ? outcome_two_free :
                         (best_level[output_port[c]] != '0);
      assign sure_open = (hit_request & hit_outcome) ? 1'b0 :
                         hit_request ? request_two_free :
                         hit_outcome ? outcome_two_free :
                         (best_level[output_port[c]] != '0);
      assign view_level = view_open ? best_level[output_port[c]] : '0;

      assign level = ((output_port[c] == packet_port[v]) && (own_level > view_level)) ? own_level : view_level;
      assign ready[c] = allowed[c] & (level != '0);
      assign sure_ready[c] = allowed[c] & sure_open;
      assign score[c] = SCORE_W'(level) + (minimal[c] ? SCORE_W'(cfg_nonmin_bias) : '0);
      assign candidate_mask[c] = (nonminimal && (dimension[c] < 2'(DIMS))) ? DIMS'(1) << dimension[c] : '0;
    end

    // highest score, the lowest candidate on a tie
    always_comb begin
      win_score = '0;
      win_port = output_port[0];
      win_mask = '0;
      for (int c = CANDIDATES - 1; c >= 0; c--) begin
        if (ready[c] && (score[c] >= win_score)) begin
          win_score = score[c];
          win_port = output_port[c];
          win_mask = candidate_mask[c];
        end
      end
    end

    // escape class for the escape input VC, a timed-out front head, or no allowed candidate
    if (v == ESCAPE_VC) begin : g_escape_vc
      assign escape_class = 1'b1;
    end else begin : g_adaptive_vc
      assign escape_class = (cfg_stall_limit == '0) | ((issued[v] == 2'd0) & stalled[v]) | ~(|allowed);
    end

    assign head_escape[v] = escape_class;

    // a waiting escape head that does not own the escape VC claims it
    assign escape_want = request_flags[v][0] & flit_ready[v] & route_present[v] & (issued[v] == 2'd0) & escape_class &
                         ~vc_avail[escape_port * NUM_VCS + ESCAPE_VC] &
                         ~(own_active[v] & (packet_vc[v] == VC_W'(ESCAPE_VC)) & (packet_port[v] == escape_port));

    // escape VC of the escape output left after the own escape head requests in flight
    assign escape_hit_request = request_escape_head & (req_port == escape_port);
    assign escape_hit_outcome = outcome_escape_head & (outcome_port == escape_port);
    assign escape_view = escape_ready[escape_port] & ~(escape_hit_request & ~request_vc[v]) & ~(escape_hit_outcome & ~last_vc[v]);
    assign escape_sure = escape_ready[escape_port] & ~escape_hit_request & ~escape_hit_outcome;

    assign head_ready[v] = escape_class ? (escape_view | (own_escape & (escape_port == packet_port[v]))) : (|ready);
    assign head_sure = escape_class ? escape_sure : (|sure_ready);
    assign head_port[v] = escape_class ? escape_port : win_port;
    assign head_mask[v] = escape_class ? '0 : win_mask;

    // output that a head claims while it is not eligible: its first allowed candidate's
    always_comb begin
      wait_found = 1'b0;
      wait_port = output_port[0];
      for (int c = CANDIDATES - 1; c >= 0; c--) begin
        if (allowed[c]) begin
          wait_found = 1'b1;
          wait_port = output_port[c];
        end
      end
    end

    // a head that was denied or has claimed while it waited, until it is granted
    if (v == ESCAPE_VC) begin : g_escape_waiting
      assign head_waiting[v] = 1'b0;
    end else begin : g_adaptive_waiting
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          head_waiting[v] <= 1'b0;
        end else if (outcome_head && outcome_grant[v]) begin
          head_waiting[v] <= 1'b0;
        end else if ((outcome_head && outcome_deny[v]) || (claim_pick[v] && !claim_flight[v])) begin
          head_waiting[v] <= 1'b1;
        end
      end
    end

    // An adaptive head claims the adaptive VCs of one output while its request is in flight, so that a
    // denial leaves no cycle without its claim, and while it waits after a denial or for a VC. The
    // allocator then keeps its place in that output's priority.
    assign outcome_adaptive = outcome_head_vc[v] & ~last_ignore & ~outcome_escape;
    assign request_adaptive = request_head_vc[v] & ~req_escape;
    assign claim_flight[v] = outcome_adaptive | request_adaptive;
    assign adaptive_want = room & (claim_flight[v] |
                                   (request_flags[v][0] & flit_ready[v] & route_present[v] & (issued[v] == 2'd0) &
                                    ~escape_class & ((head_waiting[v] & head_ready[v]) | (~head_ready[v] & wait_found))));

    assign claim_want[v] = escape_want | adaptive_want;

    // A waiting adaptive head's claim goes before the claim of a head that has only a request in flight,
    // so that the other input VCs' requests leave no cycle without it.
    assign claim_urgent[v] = adaptive_want & (head_waiting[v] | ~claim_flight[v] | (outcome_head & outcome_deny[v]));
    assign claim_escape[v] = escape_want;
    assign claim_target[v] = outcome_adaptive ? outcome_port :
                             request_adaptive ? req_port :
                             escape_class ? escape_port :
                             head_ready[v] ? win_port : wait_port;

    // the next flit of the VC can be requested; a VC denied in this cycle replays in the next
    always_comb begin
      if (request_flags[v][0]) begin
        eligible[v] = flit_ready[v] & ~outcome_deny[v] & route_present[v] & head_ready[v];
        sure[v] = flit_ready[v] & ~outcome_deny[v] & route_present[v] & head_sure;
      end else begin
        eligible[v] = flit_ready[v] & ~outcome_deny[v] & ((issued[v] != 2'd0) | body_ready[v]);
        sure[v] = eligible[v];
      end
    end

    // sequence number of the next request
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        next_seq[v] <= '0;
      end else if (outcome_deny[v]) begin
        next_seq[v] <= last_seq;
      end else if (issue[v]) begin
        next_seq[v] <= next_seq[v] + SEQ_W'(1);
      end
    end
  end

  // room in the grant queue for this request, the one in the request flip-flops and a grant arriving now
  assign room = ({1'b0, queue_count} + 3'(granted) + 3'(req_valid)) < 3'd3;

  // round robin over input VCs; the pointer moves past a VC only when it is granted
  assign after_granted[0] = 1'b0;

  for (genvar i = 1; i < NUM_VCS; i++) begin : g_after
    assign after_granted[i] = |last_vc[i-1:0];
  end

  assign after_now = granted ? after_granted : after_last;

  // A head that counts on an output VC not yet shown as available to the port goes only when no VC can
  // present a flit without it, because the allocator may deny it.
  assign choice = (|sure) ? sure : eligible;
  assign masked = choice & after_now;
  assign plain_pick = (|masked) ? (masked & (~masked + NUM_VCS'(1))) : (choice & (~choice + NUM_VCS'(1)));

  // A head whose claim was sent goes ahead of the round robin, once per wait. Marked VCs keep
  // their own pointer, which moves only on a marked grant, because the request pointer can
  // put the same marked VC first at every pass.
  assign claimed_first = eligible & claim_sent;
  assign marked_now = (granted & last_marked) ? after_granted : marked_last;
  assign marked_masked = claimed_first & marked_now;
  assign marked_pick = (|marked_masked) ? (marked_masked & (~marked_masked + NUM_VCS'(1))) : (claimed_first & (~claimed_first + NUM_VCS'(1)));

  assign pick = (|claimed_first) ? marked_pick : plain_pick;
  assign pick_any = room & (|eligible);
  assign issue = room ? pick : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '0;
      marked_last <= '0;
    end else begin
      after_last <= after_now;
      marked_last <= marked_now;
    end
  end

  // fields of the picked VC
  always_comb begin
    pick_vc = '0;
    pick_head = 1'b0;
    pick_tail = 1'b0;
    pick_seq = '0;
    pick_port = '0;
    pick_escape = 1'b0;
    pick_mask = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (pick[v]) begin
        pick_vc = VC_W'(v);
        pick_head = request_flags[v][0];
        pick_tail = request_flags[v][1];
        pick_seq = next_seq[v];
        pick_port = request_flags[v][0] ? head_port[v] : '0;
        pick_escape = request_flags[v][0] & head_escape[v];
        pick_mask = request_flags[v][0] ? head_mask[v] : '0;
      end
    end
  end

  assign route_issue = pick_head ? issue : '0;

  // One claim per cycle, round robin over the input VCs: escape claims first, as the only claims of the
  // escape bound, then those of waiting adaptive heads
  assign claim_choice = (|claim_escape) ? claim_escape : (|claim_urgent) ? claim_urgent : claim_want;
  assign claim_masked = claim_choice & claim_after;
  assign claim_pick = (|claim_masked) ? (claim_masked & (~claim_masked + NUM_VCS'(1))) : (claim_choice & (~claim_choice + NUM_VCS'(1)));

  always_comb begin
    claim_port = '0;
    claim_escape_pick = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (claim_pick[v]) begin
        claim_port = claim_target[v];
        claim_escape_pick = claim_escape[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_after <= '0;
      req_claim <= 1'b0;
      req_claim_port <= '0;
      req_claim_escape <= 1'b0;
    end else begin
      if (|claim_want) begin
        claim_after <= ~((claim_pick << 1) - NUM_VCS'(1));
      end
      req_claim <= |claim_want;
      req_claim_port <= claim_port;
      req_claim_escape <= claim_escape_pick;
    end
  end

  // Escape claim sent, until the VC issues; a claim sent in the cycle of an issue stays. An adaptive
  // claim marks nothing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_sent <= '0;
    end else begin
      claim_sent <= (claim_sent & ~issue) | (claim_pick & claim_escape);
    end
  end

  // request flip-flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      req_vc <= '0;
      req_head <= 1'b0;
      req_tail <= 1'b0;
      req_seq <= '0;
      req_port <= '0;
      req_escape <= 1'b0;
      request_vc <= '0;
      request_ahead <= 1'b0;
      request_mask <= '0;
      request_marked <= 1'b0;
      request_head_vc <= '0;
    end else begin
      req_valid <= pick_any;
      req_vc <= pick_vc;
      req_head <= pick_head;
      req_tail <= pick_tail;
      req_seq <= pick_seq;
      req_port <= pick_port;
      req_escape <= pick_escape;
      request_vc <= issue;
      request_ahead <= issue_ahead;
      request_mask <= pick_mask;
      request_marked <= |(issue & claim_sent);
      request_head_vc <= route_issue;
    end
  end

  // request presented in the last cycle; a denial makes the next request of its VC ignored
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      last_ignore <= 1'b0;
      last_vc <= '0;
      last_seq <= '0;
      outcome_ahead <= 1'b0;
      outcome_head <= 1'b0;
      outcome_tail <= 1'b0;
      outcome_port <= '0;
      outcome_escape <= 1'b0;
      outcome_mask <= '0;
      last_marked <= 1'b0;
      outcome_head_vc <= '0;
    end else begin
      last_valid <= req_valid;
      last_ignore <= denied & (|(request_vc & last_vc));
      last_vc <= request_vc;
      last_seq <= req_seq;
      outcome_ahead <= request_ahead;
      outcome_head <= req_head;
      outcome_tail <= req_tail;
      outcome_port <= req_port;
      outcome_escape <= req_escape;
      outcome_mask <= request_mask;
      last_marked <= request_marked;
      outcome_head_vc <= request_head_vc;
    end
  end

  // a request behind a denial is never granted
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(last_valid && last_ignore && grant_valid));

  // an eligible marked VC is never passed over by an unmarked one
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (room && (|claimed_first)) |-> (|(issue & claim_sent)));

  // the head request flags of each VC follow the request flip-flops
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) request_head_vc == ((req_valid && req_head) ? request_vc : '0));

  // a grant answers a request
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(grant_valid && !last_valid));

  // apart from a marked VC, a VC that is not sure never goes ahead of a sure one
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (room && !(|claimed_first) && (|sure)) |-> (|(issue & sure)));

endmodule
