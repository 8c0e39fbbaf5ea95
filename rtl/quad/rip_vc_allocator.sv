// VC allocator
module rip_vc_allocator
  import rip_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // request flip-flops of the partitions
  input  logic [PORTS-1:0]              req_valid,
  input  logic [PORTS-1:0][VC_W-1:0]    req_vc,
  input  logic [PORTS-1:0]              req_head,
  input  logic [PORTS-1:0]              req_tail,
  input  logic [PORTS-1:0][SEQ_W-1:0]   req_seq,
  input  logic [PORTS-1:0][PORT_W-1:0]  req_port,
  input  logic [PORTS-1:0]              req_escape,
  input  logic [PORTS-1:0]              req_claim,
  input  logic [PORTS-1:0][PORT_W-1:0]  req_claim_port,
  input  logic [PORTS-1:0]              req_claim_escape,

  // tail strobes
  input  logic [PORTS-1:0]              tail_valid,
  input  logic [PORTS-1:0][PORT_W-1:0]  tail_port,
  input  logic [PORTS-1:0][VC_W-1:0]    tail_vc,

  // credit counters
  input  logic [OUT_VCS-1:0]            credit_nonzero,
  output logic [OUT_VCS-1:0]            credit_take,

  // grant flip-flops and availability
  output logic [PORTS-1:0]              grant_valid,
  output logic [PORTS-1:0][VC_W-1:0]    grant_vc,
  output logic [PORTS-1:0][OUT_VCS-1:0] vc_avail
);

  localparam int OWNER_W = 2;
  localparam int PENDING_W = 3;
  localparam int RUN_W = 3;
  localparam int RUN_LIMIT = 4;

  // per port and input VC
  logic [PORTS-1:0][NUM_VCS-1:0][SEQ_W-1:0]  expected;
  logic [PORTS-1:0][NUM_VCS-1:0][PORT_W-1:0] owned_output;
  logic [PORTS-1:0][NUM_VCS-1:0][VC_W-1:0]   owned_vc;

  // per output VC
  logic [OUT_VCS-1:0]                        open;
  logic [OUT_VCS-1:0][OWNER_W-1:0]           owner;
  logic [OUT_VCS-1:0][PENDING_W-1:0]         pending;

  // per output
  logic [OUTPUTS-1:0][OWNER_W-1:0]           first_port;
  logic [OUTPUTS-1:0][OWNER_W-1:0]           escape_first;
  logic [OUTPUTS-1:0]                        claim;

  // request decode
  logic [PORTS-1:0]                          sequence_ok;
  logic [PORTS-1:0]                          head_ok;
  logic [PORTS-1:0]                          body_ok;
  logic [PORTS-1:0][PORT_W-1:0]              body_output;
  logic [PORTS-1:0][VC_W-1:0]                body_vc;
  logic [PORTS-1:0][OUT_VCS-1:0]             body_select;
  logic [PORTS-1:0][OUT_VCS-1:0]             body_take;
  logic [PORTS-1:0]                          body_grant;

  // head arbitration, one arbiter per class and output
  logic [OUTPUTS-1:0][PORTS-1:0]             contend;
  logic [OUTPUTS-1:0][PORTS-1:0]             claim_hit;
  logic [OUTPUTS-1:0][PORTS-1:0]             adaptive_present;
  logic [OUTPUTS-1:0][PORTS-1:0]             adaptive_first;
  logic [PORTS-1:0]                          adaptive_request;
  logic [PORTS-1:0]                          adaptive_claiming;
  logic [PORTS-1:0]                          escape_claiming;
  logic [OUTPUTS-1:0][PORTS-1:0]             escape_contend;
  logic [OUTPUTS-1:0][PORTS-1:0]             adaptive_contend;
  logic [OUTPUTS-1:0][PORTS-1:0]             escape_winner;
  logic [OUTPUTS-1:0][PORTS-1:0]             adaptive_winner;
  logic [OUTPUTS-1:0][PORTS-1:0]             winner;
  logic [OUTPUTS-1:0][OWNER_W-1:0]           escape_winner_port;
  logic [OUTPUTS-1:0][OWNER_W-1:0]           adaptive_winner_port;
  logic [OUTPUTS-1:0]                        escape_winner_tail;
  logic [OUTPUTS-1:0]                        adaptive_winner_tail;
  logic [PORTS-1:0]                          head_found;
  logic [PORTS-1:0][NUM_VCS-1:0]             head_pick;
  logic [PORTS-1:0]                          head_won;
  logic [OUTPUTS-1:0][NUM_VCS-1:0]           head_take;
  logic [OUTPUTS-1:0]                        escape_granted;
  logic [OUTPUTS-1:0]                        adaptive_granted;
  logic [PORTS-1:0]                          head_grant;
  logic [PORTS-1:0][VC_W-1:0]                head_vc;

  // output VC events
  logic [OUT_VCS-1:0]                        tail_take;
  logic [OUT_VCS-1:0]                        strobe;
  logic [PORTS-1:0]                          grant;

  // first requesting port at or after the first port, in port order
  function automatic logic [PORTS-1:0] first_request(input logic [PORTS-1:0] request, input logic [OWNER_W-1:0] first);
    logic [OWNER_W-1:0] candidate;
    first_request = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      candidate = first + OWNER_W'(k);
      if (request[candidate]) begin
        first_request = '0;
        first_request[candidate] = 1'b1;
      end
    end
  endfunction

  // port number of a one-hot winner
  function automatic logic [OWNER_W-1:0] winner_number(input logic [PORTS-1:0] one_hot);
    winner_number = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (one_hot[p]) begin
        winner_number = OWNER_W'(p);
      end
    end
  endfunction

  // request decode per port
  for (genvar p = 0; p < PORTS; p++) begin : g_request
    logic [SEQ_W-1:0] expected_select;

    always_comb begin
      expected_select = '0;
      body_output[p] = '0;
      body_vc[p] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (req_vc[p] == VC_W'(v)) begin
          expected_select = expected[p][v];
          body_output[p] = owned_output[p][v];
          body_vc[p] = owned_vc[p][v];
        end
      end
    end

    assign sequence_ok[p] = expected_select == req_seq[p];
    assign head_ok[p] = req_valid[p] & req_head[p] & sequence_ok[p];
    assign body_ok[p] = req_valid[p] & ~req_head[p] & sequence_ok[p];

    // a body takes a credit of the output VC its packet owns
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
        assign body_select[p][o*NUM_VCS+v] = (body_output[p] == PORT_W'(o)) & (body_vc[p] == VC_W'(v));
      end
    end

    assign body_take[p] = body_select[p] & credit_nonzero & {OUT_VCS{body_ok[p]}};
    assign body_grant[p] = |body_take[p];
  end

  // claims by class
  assign adaptive_request = head_ok & ~req_escape;
  assign adaptive_claiming = req_claim & ~req_claim_escape;
  assign escape_claiming = req_claim & req_claim_escape;

  // one escape head and one adaptive head per output
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_arbiter
    for (genvar p = 0; p < PORTS; p++) begin : g_contend
      assign contend[o][p] = head_ok[p] & (req_port[p] == PORT_W'(o));
      assign escape_contend[o][p] = contend[o][p] & req_escape[p];
      assign adaptive_contend[o][p] = contend[o][p] & ~req_escape[p];
      assign claim_hit[o][p] = req_claim_port[p] == PORT_W'(o);
      assign adaptive_present[o][p] = (adaptive_request[p] & (req_port[p] == PORT_W'(o))) | (adaptive_claiming[p] & claim_hit[o][p]);
    end

    // Escape heads by the escape priority, adaptive heads by the port priority. A port that claims
    // the output's adaptive VCs keeps its place without a request: when it comes first, no head is
    // granted, so neither an owner's reuse nor a head that comes earlier passes its waiting head.
    assign escape_winner[o] = first_request(escape_contend[o], escape_first[o]);
    assign escape_winner_port[o] = winner_number(escape_winner[o]);
    assign adaptive_first[o] = first_request(adaptive_present[o], first_port[o]);
    assign adaptive_winner[o] = adaptive_first[o] & adaptive_contend[o];
    assign adaptive_winner_port[o] = winner_number(adaptive_winner[o]);

    assign winner[o] = escape_winner[o] | adaptive_winner[o];
    assign escape_winner_tail[o] = |(escape_winner[o] & req_tail);
    assign adaptive_winner_tail[o] = |(adaptive_winner[o] & req_tail);
  end

  // output VC that each port's head would get on its output, from the
  // start-of-cycle state
  for (genvar p = 0; p < PORTS; p++) begin : g_pick
    logic [NUM_VCS-1:0]      port_avail;
    logic [NUM_VCS-1:0]      port_credit;
    logic [NUM_VCS-1:0]      usable;
    logic [ADAPTIVE_VCS-1:0] lowest;

    assign port_avail = vc_avail[p][req_port[p]*NUM_VCS+:NUM_VCS];
    assign port_credit = credit_nonzero[req_port[p]*NUM_VCS+:NUM_VCS];
    assign usable = port_avail & port_credit;

    // lowest usable adaptive VC
    always_comb begin
      lowest = '0;
      for (int v = ADAPTIVE_VCS - 1; v >= 0; v--) begin
        if (usable[v]) begin
          lowest = '0;
          lowest[v] = 1'b1;
        end
      end
    end

    assign head_pick[p] = req_escape[p] ? {usable[ESCAPE_VC], {ADAPTIVE_VCS{1'b0}}} : {1'b0, lowest};
    assign head_found[p] = |head_pick[p];

    always_comb begin
      head_vc[p] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (head_pick[p][v]) begin
          head_vc[p] = VC_W'(v);
        end
      end
    end

    always_comb begin
      head_won[p] = 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        head_won[p] = head_won[p] | winner[o][p];
      end
    end

    assign head_grant[p] = head_won[p] & head_found[p];
    assign grant[p] = head_grant[p] | body_grant[p];
  end

  // head grants by output
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_head_output
    always_comb begin
      head_take[o] = '0;
      escape_granted[o] = 1'b0;
      adaptive_granted[o] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        head_take[o] = head_take[o] | (head_pick[p] & {NUM_VCS{winner[o][p]}});
        escape_granted[o] = escape_granted[o] | (head_found[p] & escape_winner[o][p]);
        adaptive_granted[o] = adaptive_granted[o] | (head_found[p] & adaptive_winner[o][p]);
      end
    end
  end

  // credits taken, tails granted and tail strobes per output VC
  always_comb begin
    credit_take = '0;
    tail_take = '0;
    strobe = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        credit_take[o*NUM_VCS+v] = head_take[o][v];
        tail_take[o*NUM_VCS+v] = head_take[o][v] & ((v == ESCAPE_VC) ? escape_winner_tail[o] : adaptive_winner_tail[o]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      credit_take = credit_take | body_take[p];
      tail_take = tail_take | (body_take[p] & {OUT_VCS{req_tail[p]}});
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (tail_valid[p] & (tail_port[p] == PORT_W'(o)) & (tail_vc[p] == VC_W'(v))) begin
            strobe[o*NUM_VCS+v] = 1'b1;
          end
        end
      end
    end
  end

  // output VC state
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_state_output
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_state_vc
      localparam int INDEX = o * NUM_VCS + v;
      logic                 head_event;
      logic                 tail_event;
      logic                 pending_zero;
      logic                 pending_zero_kept;
      logic                 idle_kept;
      logic                 free_next;
      logic                 reuse_next;
      logic [PORTS-1:0]     owner_is;
      logic [PORTS-1:0]     owner_next_is;
      logic                 open_next;
      logic [OWNER_W-1:0]   owner_next;
      logic [PENDING_W-1:0] pending_next;
      logic [PORTS-1:0]     class_winner;
      logic [OWNER_W-1:0]   class_winner_port;

      // winner of this VC's class
      if (v == ESCAPE_VC) begin : g_escape_winner
        assign class_winner = escape_winner[o];
        assign class_winner_port = escape_winner_port[o];
      end else begin : g_adaptive_winner
        assign class_winner = adaptive_winner[o];
        assign class_winner_port = adaptive_winner_port[o];
      end

      assign head_event = head_take[o][v];
      assign tail_event = tail_take[INDEX];

      // prepared from the start-of-cycle state and the tail strobe
      assign pending_zero = pending[INDEX] == '0;
      assign pending_zero_kept = strobe[INDEX] ? (pending[INDEX] == PENDING_W'(1)) : pending_zero;
      assign idle_kept = ~open[INDEX] & pending_zero_kept;

      for (genvar p = 0; p < PORTS; p++) begin : g_owner
        assign owner_is[p] = owner[INDEX] == OWNER_W'(p);
        assign owner_next_is[p] = head_event ? class_winner[p] : owner_is[p];
      end

      // free: neither open nor pending
      assign free_next = ~head_event & ~tail_event & idle_kept;

      // a head opens the VC unless it is also the tail; a tail closes it
      assign open_next = ~tail_event & (open[INDEX] | head_event);
      assign owner_next = head_event ? class_winner_port : owner[INDEX];

      // pending tails: one more per tail granted, one less per strobe
      always_comb begin
        pending_next = pending[INDEX];
        if (tail_event & ~strobe[INDEX]) begin
          pending_next = pending[INDEX] + PENDING_W'(1);
        end else if (~tail_event & strobe[INDEX]) begin
          pending_next = pending[INDEX] - PENDING_W'(1);
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          open[INDEX] <= 1'b0;
          owner[INDEX] <= '0;
          pending[INDEX] <= '0;
        end else begin
          open[INDEX] <= open_next;
          owner[INDEX] <= owner_next;
          pending[INDEX] <= pending_next;
        end
      end

      if (v == ESCAPE_VC) begin : g_escape
        logic             from_idle;
        logic [PORTS-1:0] claimant;
        logic             claim_next;

        // a claim, or an escape head denied on this output, from a port that is not the owner
        for (genvar p = 0; p < PORTS; p++) begin : g_claimant
          assign claimant[p] = ((escape_claiming[p] & claim_hit[o][p]) | (escape_contend[o][p] & ~head_grant[p])) &
                               ~owner_next_is[p];
        end

        // a grant from idle ends the claim unless another port claims in the same cycle
        assign from_idle = head_event & ~open[INDEX] & pending_zero;
        assign claim_next = (claim[o] & ~from_idle) | (|claimant);

        // the owner reuses the VC until another port claims it
        assign reuse_next = ~open_next & ~claim_next;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            claim[o] <= 1'b0;
          end else begin
            claim[o] <= claim_next;
          end
        end

        // an owner never regains a claimed VC before it has been idle
        assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(head_event && claim[o] && !(!open[INDEX] && pending_zero)));

        // a claimed idle VC never goes back to its last owner while another port's escape head presents
        assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(from_idle && claim[o] && |(escape_winner[o] & owner_is) && |(escape_contend[o] & ~owner_is)));
      end else begin : g_adaptive
        logic [RUN_W-1:0] run;
        logic             run_below;
        logic             run_below_after_head;
        logic [RUN_W-1:0] run_next;

        assign run_below = run < RUN_W'(RUN_LIMIT);
        assign run_below_after_head = pending_zero ? run_below : (run < RUN_W'(RUN_LIMIT - 1));

        // the owner reuses the VC for a run of heads
        always_comb begin
          reuse_next = ~head_event & ~open[INDEX] & run_below;
          if (tail_event) begin
            reuse_next = head_event ? run_below_after_head : run_below;
          end
        end

        // run of heads granted while a tail is pending, cleared when idle
        always_comb begin
          run_next = run;
          if (head_event & ~pending_zero) begin
            run_next = run + RUN_W'(1);
          end else if (~head_event & ~tail_event & idle_kept) begin
            run_next = '0;
          end
        end

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            run <= '0;
          end else begin
            run <= run_next;
          end
        end
      end

      // pending tails fit their count
      assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(tail_event && !strobe[INDEX] && (pending[INDEX] == '1)));

      // availability in the next cycle
      for (genvar p = 0; p < PORTS; p++) begin : g_avail
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            vc_avail[p][INDEX] <= 1'b1;
          end else begin
            vc_avail[p][INDEX] <= free_next | (reuse_next & owner_next_is[p]);
          end
        end
      end
    end

    // the port after a granted adaptive head goes first for adaptive heads
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_port[o] <= '0;
      end else if (adaptive_granted[o]) begin
        first_port[o] <= adaptive_winner_port[o] + OWNER_W'(1);
      end
    end

    // the port after a granted escape head goes first for escape heads
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        escape_first[o] <= '0;
      end else if (escape_granted[o]) begin
        escape_first[o] <= escape_winner_port[o] + OWNER_W'(1);
      end
    end
  end

  // per port and input VC state
  for (genvar p = 0; p < PORTS; p++) begin : g_state_port
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_state_vc
      logic selected;

      assign selected = req_vc[p] == VC_W'(v);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          expected[p][v] <= '0;
          owned_output[p][v] <= '0;
          owned_vc[p][v] <= '0;
        end else begin
          if (grant[p] & selected) begin
            expected[p][v] <= expected[p][v] + SEQ_W'(1);
          end
          if (head_grant[p] & selected) begin
            owned_output[p][v] <= req_port[p];
            owned_vc[p][v] <= head_vc[p];
          end
        end
      end
    end

    // grant flip-flops
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        grant_valid[p] <= 1'b0;
        grant_vc[p] <= '0;
      end else begin
        grant_valid[p] <= grant[p];
        grant_vc[p] <= req_head[p] ? head_vc[p] : body_vc[p];
      end
    end
  end

endmodule
