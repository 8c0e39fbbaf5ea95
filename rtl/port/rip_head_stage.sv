// Head stage
module rip_head_stage
  import rip_pkg::*;
#(
  localparam int ADDRESS_W = 7,
  localparam int ESCAPE_ADDRESS_W = 6,
  localparam int SLOT_W = 6,
  localparam int COUNT_W = 7,
  localparam int FLAGS_W = DIMS + 2,
  localparam int HEAD_W = DATA_W + FLAGS_W
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // stored flits
  input  logic [NUM_VCS-1:0]                write_vc,
  input  logic [NUM_VCS-1:0][COUNT_W-1:0]   occupancy,

  // request issued in this cycle, and the outcome of the oldest request
  input  logic [NUM_VCS-1:0]                issue,
  output logic                              issue_ahead,
  input  logic [NUM_VCS-1:0]                outcome_grant,
  input  logic [NUM_VCS-1:0]                outcome_deny,
  input  logic                              outcome_ahead,
  input  logic                              outcome_head,
  input  logic                              outcome_tail,

  // flit store read
  output logic                              adaptive_read,
  output logic [ADDRESS_W-1:0]              adaptive_read_address,
  output logic [ESCAPE_VC-1:0]              adaptive_read_vc,
  output logic [SLOT_W-1:0]                 adaptive_read_slot,
  output logic                              escape_read,
  output logic [ESCAPE_ADDRESS_W-1:0]       escape_read_address,
  input  logic [DATA_W-1:0]                 adaptive_data,
  input  logic [FLAGS_W-1:0]                adaptive_flags,
  input  logic [DATA_W-1:0]                 escape_data,
  input  logic [FLAGS_W-1:0]                escape_flags,

  // state for the selection
  output logic [NUM_VCS-1:0][SLOT_W-1:0]    request_slot,
  output logic [NUM_VCS-1:0][1:0]           issued,
  output logic [NUM_VCS-1:0]                flit_ready,
  output logic [NUM_VCS-1:0]                stalled,
  input  logic [NUM_VCS-1:0][1:0]           route_count,
  input  logic [STALL_W-1:0]                cfg_stall_limit,

  // head registers
  output logic [NUM_VCS-1:0][HEAD_W-1:0]    head_flit
);

  logic [NUM_VCS-1:0][SLOT_W-1:0]    free_slot;
  logic [NUM_VCS-1:0][SLOT_W-1:0]    next_slot;
  logic [NUM_VCS-1:0]                ahead;
  logic [NUM_VCS-1:0]                head_valid;
  logic [NUM_VCS-1:0]                fill_address;
  logic [NUM_VCS-1:0]                fill_data;
  logic [NUM_VCS-1:0]                late_needed;
  logic [NUM_VCS-1:0]                late_issue;
  logic [NUM_VCS-1:0]                late_address;
  logic [NUM_VCS-1:0]                late_data;
  logic [NUM_VCS-1:0]                front_ready;
  logic [NUM_VCS-1:0]                readahead_possible;
  logic [NUM_VCS-1:0]                needs_fill;
  logic [NUM_VCS-1:0]                fill_issue;
  logic [NUM_VCS-1:0]                boundary;
  logic [NUM_VCS-1:0][ADDRESS_W-1:0] fill_read_address;
  logic [NUM_VCS-1:0][ADDRESS_W-1:0] ahead_read_address;
  logic [NUM_VCS-1:0][ADDRESS_W-1:0] late_read_address;
  logic [ESCAPE_VC-1:0]              fill_pick;
  logic                              fill_wins;
  logic [ESCAPE_VC-1:0]              late_pick;
  logic                              late_wins;
  logic                              adaptive_ahead;
  logic                              escape_ahead;
  logic [ADDRESS_W-1:0]              adaptive_address_next;
  logic [ESCAPE_VC-1:0]              adaptive_vc_next;
  logic [SLOT_W-1:0]                 adaptive_slot_next;

  // per-VC pointers and head register
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam int DEPTH = (v == ESCAPE_VC) ? ESCAPE_DEPTH : ADAPTIVE_DEPTH;
    localparam int BASE = (v == ESCAPE_VC) ? 0 : v * ADAPTIVE_DEPTH;

    logic [COUNT_W-1:0] available;
    logic               head_load;
    logic               head_clk;
    logic               head_enable;
    logic [HEAD_W-1:0]  head_value;
    logic [STALL_W-1:0] timer;
    logic               timer_count;
    logic               timer_clear;

    // flits stored from the oldest one on, including the one being written
    assign available = occupancy[v] + COUNT_W'(write_vc[v]);

    // the flit after the one being requested is stored
    assign readahead_possible[v] = (available >= (COUNT_W'(issued[v]) + COUNT_W'(2)));

    // head register holds, or is being filled with, the oldest flit
    assign front_ready[v] = head_valid[v] | fill_address[v] | fill_data[v] | late_address[v] | late_data[v];

    // the next flit is in the head register when its grant arrives
    assign flit_ready[v] = (issued[v] == 2'd0) ? front_ready[v] : ahead[v];

    assign needs_fill[v] = ~front_ready[v] & (issued[v] == 2'd0) & (available != '0);

    // A read-ahead that lost the read port is made up while its request is in flight, also in the
    // cycle of its grant. Its flit lands two cycles later, after that grant has emptied the head
    // register, so a second late read may start while the first one returns.
    if (v == ESCAPE_VC) begin : g_no_late
      assign late_needed[v] = 1'b0;
    end else begin : g_late
      assign late_needed[v] = (issued[v] != 2'd0) & ((issued[v] - 2'(outcome_grant[v])) != 2'd2) & ~ahead[v] &
                              ~outcome_deny[v] & ~issue[v] & (available >= (COUNT_W'(issued[v]) + COUNT_W'(1)));
    end

    assign next_slot[v] = (request_slot[v] == SLOT_W'(DEPTH - 1)) ? '0 : request_slot[v] + SLOT_W'(1);
    assign fill_read_address[v] = ADDRESS_W'(BASE) + ADDRESS_W'(free_slot[v]);
    assign ahead_read_address[v] = ADDRESS_W'(BASE) + ADDRESS_W'(next_slot[v]);
    assign late_read_address[v] = ADDRESS_W'(BASE) + ADDRESS_W'(request_slot[v]);

    // free and request pointers
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_slot[v] <= '0;
        request_slot[v] <= '0;
        issued[v] <= '0;
        ahead[v] <= 1'b0;
      end else begin
        if (outcome_grant[v]) begin
          if (free_slot[v] == SLOT_W'(DEPTH - 1)) begin
            free_slot[v] <= '0;
          end else begin
            free_slot[v] <= free_slot[v] + SLOT_W'(1);
          end
        end

        // a denial rewinds to the denied flit, which is the oldest
        if (outcome_deny[v]) begin
          request_slot[v] <= free_slot[v];
          issued[v] <= '0;
        end else begin
          if (issue[v]) begin
            request_slot[v] <= next_slot[v];
          end
          issued[v] <= issued[v] + 2'(issue[v]) - 2'(outcome_grant[v]);
        end

        if (issue[v]) begin
          ahead[v] <= issue_ahead;
        end else if (late_issue[v]) begin
          ahead[v] <= 1'b1;
        end
      end
    end

    // head register load from a fill or from a read-ahead on grant
    assign head_load = fill_data[v] | late_data[v] | (outcome_grant[v] & outcome_ahead);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[v] <= 1'b0;
        fill_address[v] <= 1'b0;
        fill_data[v] <= 1'b0;
        late_address[v] <= 1'b0;
        late_data[v] <= 1'b0;
      end else begin
        if (head_load) begin
          head_valid[v] <= 1'b1;
        end else if (outcome_grant[v]) begin
          head_valid[v] <= 1'b0;
        end
        fill_address[v] <= fill_issue[v];
        fill_data[v] <= fill_address[v];
        // a denial rewinds to the flit in the head register, so a late read is dropped
        late_address[v] <= late_issue[v];
        late_data[v] <= late_address[v] & ~outcome_deny[v];
      end
    end

    assign head_enable = head_load | ~reset_n;

    rip_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    if (v == ESCAPE_VC) begin : g_escape
      always_ff @(posedge head_clk) begin
        head_value <= {escape_flags, escape_data};
      end
    end else begin : g_adaptive
      always_ff @(posedge head_clk) begin
        head_value <= {adaptive_flags, adaptive_data};
      end
    end

    assign head_flit[v] = head_value;

    // packet boundary at the oldest flit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        boundary[v] <= 1'b1;
      end else if (outcome_grant[v]) begin
        boundary[v] <= outcome_tail;
      end
    end

    // stall timer of the head at the front
    assign timer_count = boundary[v] & (occupancy[v] != '0) & (route_count[v] != 2'd0) & (timer != '1);
    assign timer_clear = outcome_grant[v] & outcome_head;
    always_ff @(posedge clk) begin
      if (!reset_n || timer_clear) begin
        timer <= '0;
      end else if (timer_count) begin
        timer <= timer + STALL_W'(1);
      end
    end

    assign stalled[v] = (timer >= cfg_stall_limit);
  end

  // adaptive bank: a fill goes first, so that no VC waits behind another's stream
  rip_round_robin #(
    .WIDTH (ESCAPE_VC)
  ) u_fill_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (needs_fill[ESCAPE_VC-1:0]),
    .advance (1'b1),
    .grant   (fill_pick)
  );

  assign fill_wins = |needs_fill[ESCAPE_VC-1:0];
  assign fill_issue = {needs_fill[ESCAPE_VC], fill_pick};

  // late read-ahead after the fill, lowest VC first
  assign late_pick = late_needed[ESCAPE_VC-1:0] & (~late_needed[ESCAPE_VC-1:0] + ESCAPE_VC'(1));
  assign late_wins = (|late_needed[ESCAPE_VC-1:0]) & ~fill_wins;
  assign late_issue = {1'b0, late_wins ? late_pick : '0};

  // read-ahead of the flit after the one requested
  assign adaptive_ahead = (|(issue[ESCAPE_VC-1:0] & readahead_possible[ESCAPE_VC-1:0])) & ~fill_wins & ~late_wins;
  assign escape_ahead = issue[ESCAPE_VC] & readahead_possible[ESCAPE_VC];
  assign issue_ahead = adaptive_ahead | escape_ahead;

  always_comb begin
    adaptive_address_next = '0;
    adaptive_vc_next = '0;
    adaptive_slot_next = '0;
    for (int v = 0; v < ESCAPE_VC; v++) begin
      if (fill_wins ? fill_pick[v] : (late_wins ? late_pick[v] : issue[v])) begin
        adaptive_address_next = fill_wins ? fill_read_address[v] : (late_wins ? late_read_address[v] : ahead_read_address[v]);
        adaptive_vc_next[v] = 1'b1;
        adaptive_slot_next = fill_wins ? free_slot[v] : (late_wins ? request_slot[v] : next_slot[v]);
      end
    end
  end

  // read address registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      adaptive_read <= 1'b0;
      escape_read <= 1'b0;
    end else begin
      adaptive_read <= fill_wins | late_wins | adaptive_ahead;
      escape_read <= needs_fill[ESCAPE_VC] | escape_ahead;
    end
  end

  always_ff @(posedge clk) begin
    adaptive_read_address <= adaptive_address_next;
    adaptive_read_vc <= adaptive_vc_next;
    adaptive_read_slot <= adaptive_slot_next;
    escape_read_address <= needs_fill[ESCAPE_VC] ? free_slot[ESCAPE_VC] : next_slot[ESCAPE_VC];
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check
    // a late read never lands on an ungranted flit
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(late_data[v] && head_valid[v] && !outcome_grant[v]));

    // one source for each head register load
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0({fill_data[v], late_data[v], outcome_grant[v] & outcome_ahead}));
  end

endmodule
