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
  logic [OUT_VCS-1:0][RUN_W-1:0]             run;

  // per output
  logic [OUTPUTS-1:0][OWNER_W-1:0]           first_port;

  // request decode
  logic [PORTS-1:0]                          sequence_ok;
  logic [PORTS-1:0]                          head_ok;
  logic [PORTS-1:0]                          body_ok;
  logic [PORTS-1:0][PORT_W-1:0]              body_output;
  logic [PORTS-1:0][VC_W-1:0]                body_vc;
  logic [PORTS-1:0][OUT_VCS-1:0]             body_select;
  logic [PORTS-1:0][OUT_VCS-1:0]             body_take;
  logic [PORTS-1:0]                          body_grant;

  // head arbitration
  logic [OUTPUTS-1:0][PORTS-1:0]             contend;
  logic [OUTPUTS-1:0][PORTS-1:0]             winner;
  logic [OUTPUTS-1:0][OWNER_W-1:0]           winner_port;
  logic [OUTPUTS-1:0]                        winner_tail;
  logic [PORTS-1:0]                          head_found;
  logic [PORTS-1:0][NUM_VCS-1:0]             head_pick;
  logic [PORTS-1:0]                          head_won;
  logic [OUTPUTS-1:0][NUM_VCS-1:0]           head_take;
  logic [OUTPUTS-1:0]                        head_granted;
  logic [PORTS-1:0]                          head_grant;
  logic [PORTS-1:0][VC_W-1:0]                head_vc;

  // output VC events
  logic [OUT_VCS-1:0]                        tail_take;
  logic [OUT_VCS-1:0]                        strobe;
  logic [PORTS-1:0]                          grant;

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

  // one head per output, first in the output's port order
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_arbiter
    for (genvar p = 0; p < PORTS; p++) begin : g_contend
      assign contend[o][p] = head_ok[p] & (req_port[p] == PORT_W'(o));
    end

    always_comb begin
      logic [OWNER_W-1:0] candidate;
      logic found;
      winner[o] = '0;
      winner_port[o] = '0;
      found = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        candidate = first_port[o] + OWNER_W'(k);
        if (contend[o][candidate] & ~found) begin
          winner[o][candidate] = 1'b1;
          winner_port[o] = candidate;
          found = 1'b1;
        end
      end
    end

    assign winner_tail[o] = |(winner[o] & req_tail);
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
      head_granted[o] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        head_take[o] = head_take[o] | (head_pick[p] & {NUM_VCS{winner[o][p]}});
        head_granted[o] = head_granted[o] | (head_found[p] & winner[o][p]);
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
        tail_take[o*NUM_VCS+v] = head_take[o][v] & winner_tail[o];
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
      logic                 run_below;
      logic                 run_below_after_head;
      logic                 idle_kept;
      logic                 free_next;
      logic                 reuse_next;
      logic [PORTS-1:0]     owner_is;
      logic [PORTS-1:0]     owner_next_is;
      logic                 open_next;
      logic [OWNER_W-1:0]   owner_next;
      logic [PENDING_W-1:0] pending_next;
      logic [RUN_W-1:0]     run_next;

      assign head_event = head_take[o][v];
      assign tail_event = tail_take[INDEX];

      // prepared from the start-of-cycle state and the tail strobe
      assign pending_zero = pending[INDEX] == '0;
      assign pending_zero_kept = strobe[INDEX] ? (pending[INDEX] == PENDING_W'(1)) : pending_zero;
      assign run_below = run[INDEX] < RUN_W'(RUN_LIMIT);
      assign run_below_after_head = pending_zero ? run_below : (run[INDEX] < RUN_W'(RUN_LIMIT - 1));
      assign idle_kept = ~open[INDEX] & pending_zero_kept;

      for (genvar p = 0; p < PORTS; p++) begin : g_owner
        assign owner_is[p] = owner[INDEX] == OWNER_W'(p);
        assign owner_next_is[p] = head_event ? winner[o][p] : owner_is[p];
      end

      // free: neither open nor pending; reuse: the owner may take it again
      assign free_next = ~head_event & ~tail_event & idle_kept;

      always_comb begin
        reuse_next = ~head_event & ~open[INDEX] & run_below;
        if (tail_event) begin
          reuse_next = head_event ? run_below_after_head : run_below;
        end
      end

      // a head opens the VC unless it is also the tail; a tail closes it
      assign open_next = ~tail_event & (open[INDEX] | head_event);
      assign owner_next = head_event ? winner_port[o] : owner[INDEX];

      // pending tails: one more per tail granted, one less per strobe
      always_comb begin
        pending_next = pending[INDEX];
        if (tail_event & ~strobe[INDEX]) begin
          pending_next = pending[INDEX] + PENDING_W'(1);
        end else if (~tail_event & strobe[INDEX]) begin
          pending_next = pending[INDEX] - PENDING_W'(1);
        end
      end

      // run of heads granted while a tail is pending, cleared when idle
      always_comb begin
        run_next = run[INDEX];
        if (head_event & ~pending_zero) begin
          run_next = run[INDEX] + RUN_W'(1);
        end else if (~head_event & ~tail_event & idle_kept) begin
          run_next = '0;
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          open[INDEX] <= 1'b0;
          owner[INDEX] <= '0;
          pending[INDEX] <= '0;
          run[INDEX] <= '0;
        end else begin
          open[INDEX] <= open_next;
          owner[INDEX] <= owner_next;
          pending[INDEX] <= pending_next;
          run[INDEX] <= run_next;
        end
      end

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

    // the port after a granted head goes first on this output
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_port[o] <= '0;
      end else if (head_granted[o]) begin
        first_port[o] <= winner_port[o] + OWNER_W'(1);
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
