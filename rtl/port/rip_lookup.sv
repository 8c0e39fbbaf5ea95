// Route lookup and route queues
module rip_lookup
  import rip_pkg::*;
#(
  localparam int PENDING_W = PORT_W + DEST_W,
  localparam int ENTRY_W = CANDIDATES * CAND_W + PORT_W + 1,
  localparam int QUEUED_W = PORT_W + ENTRY_W
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // heads from the ingress
  input  logic [NUM_VCS-1:0]                push,
  input  logic [DEST_W-1:0]                 push_dest,
  input  logic [PORT_W-1:0]                 push_terminal,

  // route table
  output logic                              lookup_valid,
  output logic [DEST_W-1:0]                 lookup_dest,
  input  logic                              lookup_turn,
  input  logic [ROUTE_W-1:0]                route_entry,

  // route queues
  input  logic [NUM_VCS-1:0]                route_issue,
  input  logic [NUM_VCS-1:0]                route_release,
  input  logic [NUM_VCS-1:0]                route_rewind,
  output logic [NUM_VCS-1:0][1:0]           route_count,
  output logic [NUM_VCS-1:0]                route_present,
  output logic [NUM_VCS-1:0][QUEUED_W-1:0]  route
);

  logic [NUM_VCS-1:0]                pending_empty;
  logic [NUM_VCS-1:0][PENDING_W-1:0] pending_front;
  logic [NUM_VCS-1:0][PENDING_W-1:0] candidate;
  logic [NUM_VCS-1:0]                has_pending;
  logic [NUM_VCS-1:0]                room;
  logic [NUM_VCS-1:0]                request;
  logic [NUM_VCS-1:0]                pick;
  logic [NUM_VCS-1:0]                pending_push;
  logic [NUM_VCS-1:0]                pending_pop;
  logic                              load_free;
  logic                              load;
  logic [PENDING_W-1:0]              chosen;
  logic                              taken;

  logic [NUM_VCS-1:0]                lookup_vc;
  logic [PORT_W-1:0]                 lookup_terminal;
  logic                              table_valid;
  logic [NUM_VCS-1:0]                table_vc;
  logic [PORT_W-1:0]                 table_terminal;
  logic                              stage_valid;
  logic [NUM_VCS-1:0]                stage_vc;
  logic [PORT_W-1:0]                 stage_terminal;
  logic [ENTRY_W-1:0]                stage_entry;

  // oldest pending head of each VC, or the head on the west pins
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam int DEPTH = (v == ESCAPE_VC) ? ESCAPE_DEPTH : ADAPTIVE_DEPTH;

    logic [1:0] in_flight;

    rip_pending_queue #(
      .DEPTH (DEPTH),
      .WIDTH (PENDING_W)
    ) u_pending (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (pending_push[v]),
      .push_data ({push_terminal, push_dest}),
      .pop       (pending_pop[v]),
      .empty     (pending_empty[v]),
      .front     (pending_front[v])
    );

    assign has_pending[v] = ~pending_empty[v] | push[v];
    assign candidate[v] = pending_empty[v] ? {push_terminal, push_dest} : pending_front[v];

    // room in the route queue for this lookup and those in flight, the input stage counted in the queue
    assign in_flight = 2'(lookup_valid & lookup_vc[v]) + 2'(table_valid & table_vc[v]);
    assign room[v] = (3'(route_count[v]) + 3'(in_flight)) < 3'd3;
    assign request[v] = has_pending[v] & room[v];

    // every head is queued; one that meets an empty queue leaves it in the same cycle
    assign pending_push[v] = push[v];
    assign pending_pop[v] = load & pick[v];

    // route queue
    rip_route_queue #(
      .WIDTH (QUEUED_W)
    ) u_route_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .write         (stage_valid & stage_vc[v]),
      .write_data    ({stage_terminal, stage_entry}),
      .issue         (route_issue[v]),
      .release_front (route_release[v]),
      .rewind        (route_rewind[v]),
      .visible_count (route_count[v]),
      .route_present (route_present[v]),
      .route         (route[v])
    );
  end

  // lookup request register is free or taken in this cycle
  assign taken = lookup_valid & lookup_turn;
  assign load_free = ~lookup_valid | lookup_turn;
  assign load = load_free & (|request);

  rip_round_robin #(
    .WIDTH (NUM_VCS)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .advance (load_free),
    .grant   (pick)
  );

  always_comb begin
    chosen = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (pick[v]) begin
        chosen = candidate[v];
      end
    end
  end

  // lookup request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_vc <= '0;
      lookup_dest <= '0;
      lookup_terminal <= '0;
    end else if (load_free) begin
      lookup_valid <= |request;
      lookup_vc <= pick;
      lookup_dest <= chosen[DEST_W-1:0];
      lookup_terminal <= chosen[DEST_W +: PORT_W];
    end
  end

  // table read in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    table_vc <= lookup_vc;
    table_terminal <= lookup_terminal;
  end

  // route queue input stage, sampled every cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_vc <= table_vc;
    stage_terminal <= table_terminal;
    stage_entry <= route_entry[ENTRY_W-1:0];
  end

  // Count the table turns that a waiting VC sees after its first waiting cycle. The counters feed
  // only the assertions, so synthesis removes them.
  localparam int WAITED_W = $clog2(NUM_VCS);

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_bound
    logic                was_waiting;
    logic [WAITED_W-1:0] turns_waited;
    logic                served;

    assign served = load & pick[v];

    always_ff @(posedge clk) begin
      if (!reset_n || !request[v] || served) begin
        was_waiting <= 1'b0;
        turns_waited <= '0;
      end else begin
        was_waiting <= 1'b1;
        turns_waited <= turns_waited + WAITED_W'(was_waiting & lookup_turn);
      end
    end

    // a waiting VC keeps waiting until it is loaded
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (request[v] && !served) |=> request[v]);

    // loaded by the NUM_VCS-th turn after it starts to wait
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(was_waiting && request[v] && !served && lookup_turn && (turns_waited == WAITED_W'(NUM_VCS - 1))));
  end

endmodule
