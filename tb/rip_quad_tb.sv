// Falkenberg-RIP quad testbench
module rip_quad_tb;
  import rip_pkg::*;
  import rip_tb_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int DESTS = 128;
  localparam int TRAFFIC_DESTS = 96;
  localparam int LAND_MARGIN = 400;
  localparam int MAX_ERRORS = 20;
  // outputs swept at once by the level sweep
  localparam int SWEPT = OUTPUTS / 2;
  // cycles from a tail on the east pins to a waiting head of another port on its output VC:
  // strobe, allocator, availability, selection, request, grant, output register
  localparam int HANDOVER_CYCLES = 6;
  // escape claim: the owner's two-flit packets, those delivered before the claimants' heads are sent, the
  // west-to-east bound of a claimant head that arrives into empty queues (3L + 24 for packets of L flits), and
  // the packets of a claimant's port on its adaptive VCs
  localparam int CLAIM_LENGTH = 2;
  localparam int CLAIM_STREAM = 40;
  localparam int CLAIM_OWNER_AHEAD = 7;
  localparam int CLAIM_BOUND = 3 * CLAIM_LENGTH + 24;
  // marked order: the escape heads that a claimant's port queues on its escape VC beside a waiting head of an
  // adaptive VC, whose bound as the port's second waiting input VC is four passes of L + 5 cycles beyond the first
  // one's, plus the lookup wait behind its port's other VCs
  localparam int MARKED_STREAM = 16;
  localparam int MARKED_BOUND = CLAIM_BOUND + 4 * (CLAIM_LENGTH + 5) + 2 * NUM_VCS;
  localparam int CLAIM_BUSY_LENGTH = 200;
  // lookup order: single-flit packets of the stream and its pending heads before the others arrive
  localparam int LOOKUP_STREAM = 120;
  localparam int LOOKUP_BACKLOG = 12;
  localparam int LOOKUP_ROUNDS = 48;
  // a head waits for its lookup from the cycle after the west pins, is loaded within 2 * NUM_VCS cycles, its
  // lookup is taken at the next turn 2 cycles later and it is on the east pins 5 cycles after that; the
  // stream's request may go once ahead of it
  localparam int LOOKUP_WAIT_LIMIT = 1 + 2 * NUM_VCS + 2 + 5 + 1;

  // packet states
  localparam int QUEUED = 0;
  localparam int SENDING = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // ready patterns
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_TAIL_HOLD = 3;

  // ring request kinds
  localparam int KIND_PASS = 6;

  // clocks
  real core_period;
  real ring_offset;
  logic clk;
  logic ring_clk;

  // design inputs
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [PORTS-1:0] west_valid;
  logic [FLIT_W-1:0] west_flit [PORTS];
  logic [PORTS-1:0] east_ready;
  logic [OUTPUTS-1:0] east_credit_valid;
  logic [OUTPUTS*VC_W-1:0] east_credit_vc;
  logic ring_in_valid;
  logic [RING_W-1:0] ring_in_data;
  logic [NODE_W-1:0] ring_node_id;

  // design outputs
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [PORTS-1:0] west_credit_valid;
  wire [VC_W-1:0] west_credit_vc [PORTS];
  wire [PORTS-1:0] east_valid;
  wire [FLIT_W-1:0] east_flit [PORTS];
  wire [PORT_W-1:0] east_port [PORTS];
  wire ring_out_valid;
  wire [RING_W-1:0] ring_out_data;

  rip_quad dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .west0_valid        (west_valid[0]),
    .west0_flit         (west_flit[0]),
    .west0_credit_valid (west_credit_valid[0]),
    .west0_credit_vc    (west_credit_vc[0]),
    .east0_valid        (east_valid[0]),
    .east0_flit         (east_flit[0]),
    .east0_port         (east_port[0]),
    .east0_ready        (east_ready[0]),
    .west1_valid        (west_valid[1]),
    .west1_flit         (west_flit[1]),
    .west1_credit_valid (west_credit_valid[1]),
    .west1_credit_vc    (west_credit_vc[1]),
    .east1_valid        (east_valid[1]),
    .east1_flit         (east_flit[1]),
    .east1_port         (east_port[1]),
    .east1_ready        (east_ready[1]),
    .west2_valid        (west_valid[2]),
    .west2_flit         (west_flit[2]),
    .west2_credit_valid (west_credit_valid[2]),
    .west2_credit_vc    (west_credit_vc[2]),
    .east2_valid        (east_valid[2]),
    .east2_flit         (east_flit[2]),
    .east2_port         (east_port[2]),
    .east2_ready        (east_ready[2]),
    .west3_valid        (west_valid[3]),
    .west3_flit         (west_flit[3]),
    .west3_credit_valid (west_credit_valid[3]),
    .west3_credit_vc    (west_credit_vc[3]),
    .east3_valid        (east_valid[3]),
    .east3_flit         (east_flit[3]),
    .east3_port         (east_port[3]),
    .east3_ready        (east_ready[3]),
    .east_credit_valid  (east_credit_valid),
    .east_credit_vc     (east_credit_vc),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_node_id       (ring_node_id),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  // run control
  string test_name;
  int seed;
  int errors;
  logic [31:0] random_state;
  longint watchdog_cycles;

  // core reset tracking
  longint cycle;
  logic rst_sampled;
  longint core_low_edge;
  longint core_high_edge;
  longint first_low_edge;
  int link_skew [PORTS];
  int down_skew;

  // packets
  typedef struct {
    int port;
    int vc;
    int dest;
    int terminal;
    int length;
    logic [DIMS-1:0] mask;
    int state;
    int next_west;
    int next_east;
    longint head_west;
    longint head_east;
    longint tail_east;
    int out_port;
    int out_vc;
    logic [DIMS-1:0] out_mask;
    bit exact;
  } packet_t;

  packet_t packets [$];
  logic [31:0] id_base;
  int packets_open;
  longint east_transfers [PORTS];
  int max_head_latency;
  int exact_bias;

  // upstream link partners
  // packets waiting to be sent, one circular list per port and VC
  localparam int LINK_QUEUE_DEPTH = 1024;
  int link_queue [PORTS][NUM_VCS][LINK_QUEUE_DEPTH];
  int link_queue_head [PORTS][NUM_VCS];
  int link_queue_size [PORTS][NUM_VCS];
  int link_current [PORTS][NUM_VCS];
  int link_credit [PORTS][NUM_VCS];
  longint link_received [PORTS][NUM_VCS];
  longint link_sent [PORTS][NUM_VCS];
  longint link_release_edge [PORTS];
  longint link_first_credit [PORTS];
  longint link_last_credit [PORTS];
  int link_initial_index [PORTS];
  int link_rr [PORTS];
  bit link_whole [PORTS];
  int link_idle_pct [PORTS];
  bit link_hold [PORTS];
  // idle link cycles after each head of a longer packet, and the cycles still to wait
  int link_gap [PORTS];
  int link_pause [PORTS];
  bit garbage_west;
  bit garbage_credit;
  bit random_inputs;
  bit suspended;

  // downstream output side
  int down_count [OUTPUTS][NUM_VCS];
  int down_owed [OUTPUTS][NUM_VCS];
  int down_owed_total [OUTPUTS];
  int down_held [OUTPUTS];
  int down_delay [OUTPUTS][RETURN_DELAY - 1];
  longint down_received [OUTPUTS][NUM_VCS];
  longint down_returned [OUTPUTS][NUM_VCS];
  int down_drain_rr [OUTPUTS];
  int down_credit_rr [OUTPUTS];
  // credits of a paced output return only in cycles that are multiples of its period
  int down_pace [OUTPUTS];
  // flits accepted on one watched output VC, in order
  localparam int WATCH_DEPTH = 512;
  int watch_output;
  int watch_vc;
  int watch_count;
  int watch_port [WATCH_DEPTH];
  int watch_packet [WATCH_DEPTH];
  longint watch_cycle [WATCH_DEPTH];
  bit drain_enable [OUTPUTS];
  // output VCs whose flits the next switch holds
  bit drain_block [OUTPUTS][NUM_VCS];
  longint down_release_edge;
  int vc_open [OUTPUTS][NUM_VCS];
  longint vc_last_accept [OUTPUTS][NUM_VCS];
  int ready_mode [PORTS];
  int ready_pct [PORTS];
  int tail_hold_cycles;
  int tail_hold_count [PORTS];
  // packets of one port back to back on one adaptive output VC: the run limit allows five
  localparam int RUN_PACKETS = 5;
  localparam int RUN_SWEEP = 13;
  int run_out [PORTS];
  int run_vc [PORTS];
  longint run_tail [PORTS];
  int run_length [PORTS];
  // escape VCs follow the claim rule instead: a waiting escape head of another port stops the owner's reuse.
  // A head that arrives into empty queues claims 6 or 7 cycles after the west pins; the slack covers the
  // lookup turns of the port's other VCs and the round robin of its claims.
  localparam int CLAIM_ARRIVAL = 7;
  localparam int CLAIM_SLACK = 14;
  // a head this many cycles after its port's previous tail on the same output VC was granted before that
  // tail's strobe made the VC idle
  localparam int REUSE_CYCLES = 3;
  // flits that the egress holds: output register and three queue entries
  localparam int EGRESS_FLITS = 4;
  int escape_order [PORTS][$];
  int escape_before [PORTS];
  int escape_turns [PORTS][PORTS];
  int escape_last_port [OUTPUTS];
  longint escape_last_tail [OUTPUTS];
  longint escape_possession [OUTPUTS];
  longint east_history [PORTS][EGRESS_FLITS];
  int east_history_count [PORTS];
  // last head of a port's adaptive input VCs that left on an escape VC
  longint escape_other_until [PORTS];
  longint east_stall_last [PORTS];
  longint east_empty_last [PORTS];
  logic [PORTS-1:0] east_stalled;
  logic [FLIT_W-1:0] east_stalled_flit [PORTS];
  logic [PORT_W-1:0] east_stalled_port [PORTS];

  // route table and configuration model
  logic [ROUTE_W-1:0] route_table [DESTS];
  logic [ROUTE_W-1:0] route_alternative [DESTS];
  bit route_uncertain [DESTS];
  // entries that random ring inputs may have written
  bit garbage_written [DESTS];
  // versions of each entry and the cycle each was sent
  localparam int HISTORY_DEPTH = 16;
  logic [ROUTE_W-1:0] route_history [DESTS][HISTORY_DEPTH];
  longint route_history_start [DESTS][HISTORY_DEPTH];
  int route_history_size [DESTS];
  logic [63:0] config_value [3];
  logic [63:0] config_alternative [3];
  bit config_uncertain [3];

  // ring master
  typedef struct {
    logic [RING_W-1:0] slot;
    int kind;
    int address;
    int copy;
    bit maybe_lost;
    bit certain_lost;
  } ring_request_t;

  typedef struct {
    logic [RING_W-1:0] slot;
    bit maybe_lost;
    longint due;
  } ring_pass_t;

  typedef struct {
    int kind;
    int address;
    int copy;
    bit maybe_lost;
    logic [63:0] value;
    logic [63:0] alternative;
    bit uncertain;
  } ring_response_t;

  ring_request_t ring_queue [$];
  ring_pass_t ring_pass_expected [$];
  ring_response_t ring_response_expected [$];
  int master_node;
  int quad_node;
  int ring_pass_pct;
  bit ring_loss_possible;
  bit ring_loss_certain;
  bit ring_garbage;
  longint ring_cycle;
  logic ring_sampled;
  longint ring_low_edge;
  longint ring_high_edge;
  longint ring_first_low_edge;
  longint ring_last_slot_time_cycle;
  int ring_responses;

  // clocks from the run's period
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    core_period = CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", core_period));
    ring_offset = 0.37;
    if ($value$plusargs("seed=%d", seed)) begin
      ring_offset = 0.1 + real'(seed % 37) * 0.1;
    end
    fork
      forever begin
        #(core_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_offset);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  // random numbers, reproducible from the seed
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [FLIT_W-1:0] random_flit();
    logic [31:0] word;
    word = random_word();
    return {word[7:0], {4{word ^ 32'h6C8E9CF5}}, {4{word}}};
  endfunction

  // failures
  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  function automatic void fail_now(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // waiting packets of the upstream partners
  function automatic void link_push(int port, int vc, int index);
    if (link_queue_size[port][vc] == LINK_QUEUE_DEPTH) begin
      fail_now("testbench: link queue overflow");
      return;
    end
    link_queue[port][vc][(link_queue_head[port][vc] + link_queue_size[port][vc]) % LINK_QUEUE_DEPTH] = index;
    link_queue_size[port][vc]++;
  endfunction

  function automatic int link_pop(int port, int vc);
    int index;
    index = link_queue[port][vc][link_queue_head[port][vc]];
    link_queue_head[port][vc] = (link_queue_head[port][vc] + 1) % LINK_QUEUE_DEPTH;
    link_queue_size[port][vc]--;
    return index;
  endfunction

  // route entry versions, oldest dropped when full
  function automatic void history_push(int dest, logic [ROUTE_W-1:0] entry);
    if (route_history_size[dest] == HISTORY_DEPTH) begin
      for (int k = 0; k < HISTORY_DEPTH - 1; k++) begin
        route_history[dest][k] = route_history[dest][k + 1];
        route_history_start[dest][k] = route_history_start[dest][k + 1];
      end
      route_history_size[dest]--;
    end
    route_history[dest][route_history_size[dest]] = entry;
    route_history_start[dest][route_history_size[dest]] = cycle;
    route_history_size[dest]++;
  endfunction

  // packets
  function automatic int add_packet(int port, int vc, int dest, int length, logic [DIMS-1:0] mask, int terminal);
    packet_t packet;
    packet.port = port;
    packet.vc = vc;
    packet.dest = dest;
    packet.terminal = terminal;
    packet.length = length;
    packet.mask = mask;
    packet.state = QUEUED;
    packet.next_west = 0;
    packet.next_east = 0;
    packet.head_west = NEVER;
    packet.head_east = NEVER;
    packet.tail_east = NEVER;
    packet.out_port = -1;
    packet.out_vc = -1;
    packet.out_mask = '0;
    packet.exact = 1'b0;
    packets.push_back(packet);
    packets_open++;
    if (vc == ESCAPE_VC) begin
      escape_order[port].push_back(packets.size() - 1);
    end
    link_push(port, vc, packets.size() - 1);
    return packets.size() - 1;
  endfunction

  function automatic logic [FLIT_W-1:0] packet_flit(int index, int flit_index);
    logic [FLIT_W-1:0] flit;
    flit[DATA_W-1:0] = flit_payload(id_base + 32'(index), flit_index, packets[index].dest, packets[index].terminal);
    flit[VC_LSB +: VC_W] = VC_W'(packets[index].vc);
    flit[HEAD_BIT] = (flit_index == 0);
    flit[TAIL_BIT] = (flit_index == packets[index].length - 1);
    flit[MASK_LSB +: DIMS] = packets[index].mask;
    return flit;
  endfunction

  // destination of a port's own output group, so that ports never share an output
  function automatic int home_dest(int port);
    return 4 * random_below(TRAFFIC_DESTS / 4) + port;
  endfunction

  function automatic int home_terminal(int dest);
    return 8 * (dest % 4) + random_below(8);
  endfunction

  function automatic int random_packet(int port, int vc, int min_length, int max_length);
    int dest;
    dest = home_dest(port);
    return add_packet(port, vc, dest, random_range(min_length, max_length), DIMS'(random_below(8)), home_terminal(dest));
  endfunction

  // route entries
  function automatic logic [ROUTE_W-1:0] single_route(int out);
    logic [ROUTE_W-1:0] entry;
    entry = '0;
    entry[0 +: CAND_W] = candidate_field(out, 1'b0, 0);
    entry[36 +: PORT_W] = PORT_W'(out);
    return entry;
  endfunction

  function automatic logic [ROUTE_W-1:0] random_route(int group);
    logic [ROUTE_W-1:0] entry;
    int outs [4];
    int count;
    int minimal_out;
    bit any_minimal;
    entry = '0;
    count = random_range(1, 4);
    for (int c = 0; c < 4; c++) begin
      bit taken;
      do begin
        outs[c] = 8 * group + random_below(8);
        taken = 1'b0;
        for (int k = 0; k < c; k++) begin
          if (outs[k] == outs[c]) begin
            taken = 1'b1;
          end
        end
      end while (taken);
    end
    any_minimal = 1'b0;
    minimal_out = outs[3];
    for (int c = 0; c < 4; c++) begin
      bit nonminimal;
      int slot;
      slot = (count == 4) ? c : random_below(4);
      if (c < count && entry[CAND_W*slot + 8] == 1'b0) begin
        nonminimal = (random_below(3) == 0);
        entry[CAND_W*slot +: CAND_W] = candidate_field(outs[c], nonminimal, random_below(DIMS));
        if (!nonminimal && !any_minimal) begin
          any_minimal = 1'b1;
          minimal_out = outs[c];
        end
      end
    end
    entry[36 +: PORT_W] = PORT_W'(minimal_out);
    if (random_below(12) == 0) begin
      entry[41] = 1'b1;
    end
    return entry;
  endfunction

  function automatic void generate_tables();
    for (int d = 0; d < DESTS; d++) begin
      route_table[d] = random_route(d % 4);
      route_alternative[d] = route_table[d];
      route_uncertain[d] = 1'b0;
      route_history_size[d] = 0;
      garbage_written[d] = 1'b0;
    end
  endfunction

  // judgement of one route entry against a packet's head
  function automatic string judge_entry(logic [ROUTE_W-1:0] entry, int index, int out, int vc, logic [DIMS-1:0] mask_out);
    bit any_allowed;
    string problem;
    if (vc > ESCAPE_VC) begin
      return $sformatf("VC field %0d is out of range", vc);
    end
    if (local_entry(entry)) begin
      if (out != packets[index].terminal) begin
        return $sformatf("local packet left on output %0d, its terminal is %0d", out, packets[index].terminal);
      end
      if (packets[index].vc == ESCAPE_VC && vc != ESCAPE_VC) begin
        return "packet that arrived on the escape VC left on an adaptive VC";
      end
      if (mask_out != packets[index].mask) begin
        return "misroute mask changed on a local route";
      end
      return "";
    end
    if (packets[index].vc == ESCAPE_VC || vc == ESCAPE_VC) begin
      if (vc != ESCAPE_VC) begin
        return "packet that arrived on the escape VC left on an adaptive VC";
      end
      if (out != escape_output(entry)) begin
        return $sformatf("escape class left on output %0d, the escape output is %0d", out, escape_output(entry));
      end
      if (mask_out != packets[index].mask) begin
        return "misroute mask changed on the escape route";
      end
      return "";
    end
    any_allowed = 1'b0;
    problem = $sformatf("output %0d is no allowed candidate", out);
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidate_allowed(entry, c, packets[index].mask)) begin
        logic [DIMS-1:0] expected_mask;
        any_allowed = 1'b1;
        if (candidate_output(entry, c) == out) begin
          expected_mask = packets[index].mask;
          if (candidate_nonminimal(entry, c)) begin
            expected_mask[candidate_dimension(entry, c)] = 1'b1;
          end
          if (mask_out == expected_mask) begin
            return "";
          end
          problem = $sformatf("misroute mask %b, expected %b", mask_out, expected_mask);
        end
      end
    end
    if (!any_allowed) begin
      return "no candidate is allowed, so the escape class was due";
    end
    return problem;
  endfunction

  // choice with every output VC idle and full of credits
  function automatic void quiet_choice(logic [ROUTE_W-1:0] entry, int index, output int out, output int vc);
    int best_score;
    if (local_entry(entry)) begin
      out = packets[index].terminal;
      vc = (packets[index].vc == ESCAPE_VC) ? ESCAPE_VC : 0;
      return;
    end
    out = escape_output(entry);
    vc = ESCAPE_VC;
    if (packets[index].vc == ESCAPE_VC) begin
      return;
    end
    best_score = -1;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidate_allowed(entry, c, packets[index].mask)) begin
        int score;
        score = 3 + (candidate_nonminimal(entry, c) ? 0 : exact_bias);
        if (score > best_score) begin
          best_score = score;
          out = candidate_output(entry, c);
          vc = 0;
        end
      end
    end
  endfunction

  function automatic string judge_route(int index, int out, int vc, logic [DIMS-1:0] mask_out);
    int dest;
    string problem;
    dest = packets[index].dest;
    problem = $sformatf("destination %0d has no route entry loaded before the head arrived", dest);
    for (int k = 0; k < route_history_size[dest]; k++) begin
      longint start;
      longint finish;
      start = route_history_start[dest][k];
      finish = (k + 1 < route_history_size[dest]) ? route_history_start[dest][k + 1] + LAND_MARGIN : NEVER;
      if (start <= cycle && finish >= packets[index].head_west) begin
        string verdict;
        verdict = judge_entry(route_history[dest][k], index, out, vc, mask_out);
        if (verdict == "" && packets[index].exact) begin
          int expected_out;
          int expected_vc;
          quiet_choice(route_history[dest][k], index, expected_out, expected_vc);
          if (expected_out != out || expected_vc != vc) begin
            verdict = $sformatf("with every VC idle the choice is output %0d VC %0d, not output %0d VC %0d",
                                expected_out, expected_vc, out, vc);
          end
        end
        if (verdict == "") begin
          return "";
        end
        problem = verdict;
      end
    end
    return problem;
  endfunction

  // escape output of a packet that arrived on the escape VC, or -1 while table writes leave it open
  function automatic int claim_output(int index);
    int dest;
    int found;
    dest = packets[index].dest;
    found = -1;
    if (route_uncertain[dest] || garbage_written[dest]) begin
      return -1;
    end
    for (int k = 0; k < route_history_size[dest]; k++) begin
      longint finish;
      int out;
      finish = (k + 1 < route_history_size[dest]) ? route_history_start[dest][k + 1] + LAND_MARGIN : NEVER;
      if (route_history_start[dest][k] <= cycle && finish >= packets[index].head_west) begin
        out = local_entry(route_history[dest][k]) ? packets[index].terminal : escape_output(route_history[dest][k]);
        if (found >= 0 && found != out) begin
          return -1;
        end
        found = out;
      end
    end
    return found;
  endfunction

  // the claimant of a port has had its turn
  function automatic void escape_turns_clear(int port);
    for (int q = 0; q < PORTS; q++) begin
      escape_turns[port][q] = 0;
    end
  endfunction

  // oldest packet of a port's escape VC whose head has not left, once that head is in the port
  function automatic int escape_front(int port);
    while (escape_order[port].size() > 0 && (packets[escape_order[port][0]].state == LOST ||
                                             packets[escape_order[port][0]].head_east != NEVER)) begin
      escape_before[port] = (packets[escape_order[port][0]].state == LOST) ? -1 : escape_order[port][0];
      void'(escape_order[port].pop_front());
      escape_turns_clear(port);
    end
    if (escape_order[port].size() == 0 || packets[escape_order[port][0]].head_west == NEVER) begin
      return -1;
    end
    return escape_order[port][0];
  endfunction

  // latest cycle by which a waiting escape head has claimed its escape VC, NEVER while a packet is ahead of it
  function automatic longint claim_deadline(int port, int index);
    longint ready;
    ready = packets[index].head_west + CLAIM_ARRIVAL;
    if (escape_before[port] >= 0) begin
      if (packets[escape_before[port]].tail_east == NEVER) begin
        return NEVER;
      end
      if (packets[escape_before[port]].tail_east > ready) begin
        ready = packets[escape_before[port]].tail_east;
      end
    end
    return ready + CLAIM_SLACK;
  endfunction

  // a head on the escape VC of an output: an owner whose VC another port has claimed does not reuse it, and
  // each other port takes it at most once before the claimant (Claims of escape VCs)
  function automatic void escape_claim_check(int port, int index, int out, longint earliest);
    bit reuse;
    bit fresh;
    reuse = (escape_last_port[out] == port && cycle <= escape_last_tail[out] + REUSE_CYCLES);
    fresh = (escape_last_port[out] != port || earliest >= escape_last_tail[out] + 2);
    if (!reuse) begin
      escape_possession[out] = cycle;
    end
    for (int c = 0; c < PORTS; c++) begin
      int claimant;
      longint deadline;
      if (c == port) begin
        continue;
      end
      claimant = escape_front(c);
      if (claimant < 0 || claim_output(claimant) != out) begin
        continue;
      end
      deadline = claim_deadline(c, claimant);
      if (deadline == NEVER || earliest <= deadline) begin
        continue;
      end
      // the slack after the start of the possession covers a claim sent again after a grant from idle
      if (reuse && earliest > escape_possession[out] + CLAIM_SLACK) begin
        fail_now($sformatf("east%0d: packet %0d reused the escape VC of output %0d, granted after cycle %0d, while packet %0d of west%0d has claimed it since cycle %0d at the latest",
                           port, index, out, earliest, claimant, c, deadline));
      end
      // the order of passes assumes that the claimant's port requests in every pass and has no other
      // escape-class head, which takes the request slot ahead of it (Claims of escape VCs)
      if (fresh && east_stall_last[c] < deadline - CLAIM_SLACK && escape_other_until[c] < deadline - CLAIM_SLACK) begin
        escape_turns[c][port]++;
        if (escape_turns[c][port] > 1 && !adaptive_waiting(c)) begin
          fail_now($sformatf("east%0d: packet %0d took the escape VC of output %0d again while packet %0d of west%0d waited for it since cycle %0d",
                             port, index, out, claimant, c, deadline));
        end
      end
    end
    // the port's own claimant, if any, has its turn
    escape_turns_clear(port);
    if (packets[index].vc != ESCAPE_VC && cycle > escape_other_until[port]) begin
      escape_other_until[port] = cycle;
    end
  endfunction

  // whether an adaptive input VC of a port holds a head that has not left, which may be in the escape class
  function automatic bit adaptive_waiting(int port);
    for (int i = packets.size() - 1; i >= 0; i--) begin
      if (packets[i].port == port && packets[i].vc != ESCAPE_VC && packets[i].head_west != NEVER &&
          packets[i].head_east == NEVER && packets[i].state != LOST) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // earliest grant of the flit now on a port's east pins: the egress holds at most four flits, and it was
  // empty in the last cycle without a flit on the pins (one cycle more allowed for the queue's hand-over)
  function automatic longint grant_earliest(int port);
    longint earliest;
    earliest = (east_history_count[port] < EGRESS_FLITS) ? -1 : east_history[port][east_history_count[port] % EGRESS_FLITS] - 1;
    if (east_empty_last[port] - 2 > earliest) begin
      earliest = east_empty_last[port] - 2;
    end
    east_history[port][east_history_count[port] % EGRESS_FLITS] = cycle;
    east_history_count[port]++;
    return earliest;
  endfunction

  // flit accepted from an east link
  function automatic void east_arrival(int port, logic [FLIT_W-1:0] flit, int out);
    logic [31:0] id;
    int index;
    int flit_index;
    int vc;
    logic [DIMS-1:0] mask_out;
    logic [FLIT_W-1:0] expected;
    longint earliest;
    id = flit[ID_LSB +: 32];
    index = int'(id - id_base);
    flit_index = int'(flit[INDEX_LSB +: 16]);
    vc = int'(flit[VC_LSB +: VC_W]);
    mask_out = flit[MASK_LSB +: DIMS];
    east_transfers[port]++;
    earliest = grant_earliest(port);
    if (id - id_base >= 32'(packets.size())) begin
      fail_now($sformatf("east%0d: flit of no packet sent (id %h)", port, id));
      return;
    end
    if (packets[index].port != port) begin
      fail_now($sformatf("east%0d: flit of packet %0d that entered on west%0d", port, index, packets[index].port));
      return;
    end
    if (packets[index].state == LOST) begin
      fail_now($sformatf("east%0d: flit %0d of packet %0d, which a core reset discarded", port, flit_index, index));
      return;
    end
    if (packets[index].state == DONE || flit_index != packets[index].next_east) begin
      fail_now($sformatf("east%0d: packet %0d flit %0d arrived, expected flit %0d (order or duplicate)",
                         port, index, flit_index, packets[index].next_east));
      return;
    end
    if (flit_index >= packets[index].next_west) begin
      fail_now($sformatf("east%0d: packet %0d flit %0d left before it was sent", port, index, flit_index));
      return;
    end
    expected = packet_flit(index, flit_index);
    if (flit[DATA_W-1:0] != expected[DATA_W-1:0]) begin
      fail_now($sformatf("east%0d: packet %0d flit %0d data differs", port, index, flit_index));
    end
    if (flit[HEAD_BIT] != expected[HEAD_BIT] || flit[TAIL_BIT] != expected[TAIL_BIT]) begin
      fail_now($sformatf("east%0d: packet %0d flit %0d head/tail %b%b, expected %b%b", port, index, flit_index,
                         flit[HEAD_BIT], flit[TAIL_BIT], expected[HEAD_BIT], expected[TAIL_BIT]));
    end
    if (flit_index == 0) begin
      string verdict;
      verdict = judge_route(index, out, vc, mask_out);
      if (verdict != "") begin
        fail_now($sformatf("east%0d: packet %0d (dest %0d, vc %0d, mask %b): %s", port, index,
                           packets[index].dest, packets[index].vc, packets[index].mask, verdict));
      end
      packets[index].out_port = out;
      packets[index].out_vc = vc;
      packets[index].out_mask = mask_out;
      packets[index].head_east = cycle;
      if (vc == ESCAPE_VC && out < OUTPUTS) begin
        escape_claim_check(port, index, out, earliest);
      end
      // adaptive VCs: a head right behind the previous tail on the same output VC was granted while that
      // tail was pending, and the run limit allows five such packets in a row
      if (out == run_out[port] && vc == run_vc[port] && vc < ESCAPE_VC && cycle == run_tail[port] + 1) begin
        run_length[port]++;
        if (run_length[port] > RUN_PACKETS) begin
          fail_now($sformatf("east%0d: %0d packets in a row on output %0d VC %0d, the run limit allows %0d", port,
                             run_length[port], out, vc, RUN_PACKETS));
        end
      end else begin
        run_length[port] = 1;
      end
      run_out[port] = out;
      run_vc[port] = vc;
      if (int'(cycle - packets[index].head_west) > max_head_latency) begin
        max_head_latency = int'(cycle - packets[index].head_west);
      end
    end else if (out != packets[index].out_port || vc != packets[index].out_vc || mask_out != packets[index].out_mask) begin
      fail_now($sformatf("east%0d: packet %0d flit %0d on output %0d VC %0d mask %b, its head took output %0d VC %0d mask %b",
                         port, index, flit_index, out, vc, mask_out, packets[index].out_port, packets[index].out_vc,
                         packets[index].out_mask));
    end
    if (vc <= ESCAPE_VC) begin
      // per-VC packet order at the output-side buffer
      if (vc_last_accept[out][vc] == cycle) begin
        fail_now($sformatf("output %0d VC %0d took two flits in one cycle", out, vc));
      end
      vc_last_accept[out][vc] = cycle;
      if (flit[HEAD_BIT]) begin
        if (vc_open[out][vc] >= 0) begin
          fail_now($sformatf("output %0d VC %0d: head of packet %0d (west%0d) interleaves packet %0d (west%0d)",
                             out, vc, index, port, vc_open[out][vc], packets[vc_open[out][vc]].port));
        end
        vc_open[out][vc] = flit[TAIL_BIT] ? -1 : index;
      end else begin
        if (vc_open[out][vc] != index) begin
          fail_now($sformatf("output %0d VC %0d: flit %0d of packet %0d while packet %0d is open",
                             out, vc, flit_index, index, vc_open[out][vc]));
        end
        if (flit[TAIL_BIT]) begin
          vc_open[out][vc] = -1;
        end
      end
      // acceptance order on the watched output VC
      if (out == watch_output && vc == watch_vc && watch_count < WATCH_DEPTH) begin
        watch_port[watch_count] = port;
        watch_packet[watch_count] = index;
        watch_cycle[watch_count] = cycle;
        watch_count++;
      end
      // credit conservation on the east link
      down_received[out][vc]++;
      down_count[out][vc]++;
      down_held[out]++;
      assert (down_received[out][vc] <= down_returned[out][vc])
        else fail_now($sformatf("output %0d VC %0d: flit %0d arrived with %0d credits returned", out, vc,
                                down_received[out][vc], down_returned[out][vc]));
      assert (down_count[out][vc] <= ALLOTMENT)
        else fail_now($sformatf("output %0d VC %0d: buffer holds %0d flits", out, vc, down_count[out][vc]));
    end
    packets[index].next_east++;
    if (flit[TAIL_BIT]) begin
      run_tail[port] = cycle;
      if (vc == ESCAPE_VC && out < OUTPUTS) begin
        escape_last_port[out] = port;
        escape_last_tail[out] = cycle;
      end
    end
    if (packets[index].next_east == packets[index].length) begin
      packets[index].state = DONE;
      packets[index].tail_east = cycle;
      packets_open--;
    end
  endfunction

  // link partners and the downstream model enter reset with the quad
  function automatic void partners_reset();
    for (int p = 0; p < PORTS; p++) begin
      link_release_edge[p] = NEVER;
      link_first_credit[p] = NEVER;
      link_last_credit[p] = NEVER;
      link_initial_index[p] = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        link_credit[p][v] = 0;
        link_received[p][v] = 0;
        link_sent[p][v] = 0;
        if (link_current[p][v] >= 0) begin
          link_current[p][v] = -1;
        end
      end
    end
    down_release_edge = NEVER;
    for (int p = 0; p < PORTS; p++) begin
      escape_before[p] = -1;
      escape_turns_clear(p);
      east_history_count[p] = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      escape_last_port[o] = -1;
      escape_last_tail[o] = -1;
      escape_possession[o] = -1;
      for (int v = 0; v < NUM_VCS; v++) begin
        down_count[o][v] = 0;
        down_owed[o][v] = 0;
        down_received[o][v] = 0;
        down_returned[o][v] = 0;
        vc_open[o][v] = -1;
      end
      down_owed_total[o] = 0;
      down_held[o] = 0;
      for (int k = 0; k < RETURN_DELAY - 1; k++) begin
        down_delay[o][k] = -1;
      end
    end
    for (int i = 0; i < packets.size(); i++) begin
      if (packets[i].state == SENDING) begin
        packets[i].state = LOST;
        packets_open--;
      end
    end
  endfunction

  // whether a value driven now is sampled while the quad is in reset
  function automatic bit in_reset_window(int after_low, int after_high);
    if (core_low_edge == NEVER || cycle < core_low_edge + LOW_PORT_RELEASE_EDGES + after_low) begin
      return 1'b0;
    end
    return core_high_edge < core_low_edge || cycle <= core_high_edge + after_high;
  endfunction

  // core clock: reset tracking, link partners, downstream model and scoreboard
  always @(posedge clk) begin
    bit quiet_window;
    int credit_vc_number;
    int drained;
    int due;
    int drain_vc;
    int return_vc;
    int return_choice;
    logic [31:0] bits;
    int chosen;
    int mid_packet;
    int send_vc;
    int index;
    logic [FLIT_W-1:0] flit;
    cycle++;

    // reset edges
    if (rst_n === 1'b0 && rst_sampled !== 1'b0) begin
      core_low_edge = cycle;
      if (first_low_edge == NEVER) begin
        first_low_edge = cycle;
      end
      partners_reset();
      for (int i = 0; i < ring_response_expected.size(); i++) begin
        ring_response_expected[i].maybe_lost = 1'b1;
      end
    end
    if (rst_n === 1'b1 && rst_sampled === 1'b0) begin
      core_high_edge = cycle;
      for (int p = 0; p < PORTS; p++) begin
        link_release_edge[p] = cycle + PORT_RELEASE_EDGES + link_skew[p];
      end
      down_release_edge = cycle + PORT_RELEASE_EDGES + down_skew;
    end
    rst_sampled = rst_n;

    // outputs held while the ports are in reset
    quiet_window = (core_low_edge != NEVER && cycle >= core_low_edge + LOW_PORT_RELEASE_EDGES &&
                    (core_high_edge < core_low_edge || cycle <= core_high_edge + PORT_RELEASE_EDGES));
    if (first_low_edge != NEVER && cycle >= first_low_edge + LOW_PORT_RELEASE_EDGES && !suspended) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(east_valid[p]) || $isunknown(west_credit_valid[p])) begin
          fail_now($sformatf("port %0d: east_valid or west_credit_valid is unknown", p));
        end else begin
          if (east_valid[p] && ($isunknown(east_port[p]) || $isunknown(east_flit[p]))) begin
            fail_now($sformatf("east%0d: port or flit unknown while valid", p));
          end
          if (west_credit_valid[p] && $isunknown(west_credit_vc[p])) begin
            fail_now($sformatf("west%0d: credit VC unknown while valid", p));
          end
        end
        if (quiet_window && (east_valid[p] !== 1'b0 || west_credit_valid[p] !== 1'b0)) begin
          fail_now($sformatf("port %0d: east_valid %b, west_credit_valid %b while the port is in reset",
                             p, east_valid[p], west_credit_valid[p]));
        end
      end
    end

    // credits from the quad to the upstream partners
    for (int p = 0; p < PORTS; p++) begin
      if (cycle >= link_release_edge[p] && west_credit_valid[p] === 1'b1) begin
        credit_vc_number = int'(west_credit_vc[p]);
        if (credit_vc_number > ESCAPE_VC) begin
          fail_now($sformatf("west%0d: credit for VC %0d", p, credit_vc_number));
        end else begin
          if (link_first_credit[p] == NEVER) begin
            link_first_credit[p] = cycle;
            if (cycle != core_high_edge + FIRST_CREDIT_EDGES) begin
              fail_now($sformatf("west%0d: first credit at edge %0d after rst_n was sampled high, expected %0d",
                                 p, cycle - core_high_edge, FIRST_CREDIT_EDGES));
            end
          end
          // initial return: every VC owes, so one credit a cycle in VC order
          if (link_initial_index[p] < NUM_VCS * ADAPTIVE_DEPTH) begin
            if (cycle != link_first_credit[p] + link_initial_index[p] ||
                credit_vc_number != link_initial_index[p] % NUM_VCS) begin
              fail_now($sformatf("west%0d: initial credit %0d for VC %0d at edge %0d after the first, expected VC %0d at edge %0d",
                                 p, link_initial_index[p], credit_vc_number, cycle - link_first_credit[p],
                                 link_initial_index[p] % NUM_VCS, link_initial_index[p]));
            end
            link_initial_index[p]++;
          end
          link_last_credit[p] = cycle;
          link_credit[p][credit_vc_number]++;
          link_received[p][credit_vc_number]++;
          assert (link_received[p][credit_vc_number] <= link_sent[p][credit_vc_number] + vc_depth(credit_vc_number))
            else fail_now($sformatf("west%0d VC %0d: %0d credits returned for %0d flits and a buffer of %0d",
                                    p, credit_vc_number, link_received[p][credit_vc_number], link_sent[p][credit_vc_number], vc_depth(credit_vc_number)));
        end
      end
    end

    // flits taken from the east links
    for (int p = 0; p < PORTS; p++) begin
      if (cycle >= down_release_edge && !quiet_window) begin
        if (east_stalled[p] && (east_valid[p] !== 1'b1 || east_flit[p] !== east_stalled_flit[p] ||
                                east_port[p] !== east_stalled_port[p])) begin
          fail_now($sformatf("east%0d: valid, flit or port changed while ready was low", p));
        end
        east_stalled[p] = (east_valid[p] === 1'b1 && east_ready[p] === 1'b0);
        if (east_stalled[p]) begin
          east_stall_last[p] = cycle;
        end
        east_stalled_flit[p] = east_flit[p];
        east_stalled_port[p] = east_port[p];
        if (east_valid[p] === 1'b1 && east_ready[p] === 1'b1) begin
          east_arrival(p, east_flit[p], int'(east_port[p]));
        end
        if (east_valid[p] !== 1'b1) begin
          east_empty_last[p] = cycle;
        end
      end else begin
        east_stalled[p] = 1'b0;
      end
    end

    // downstream credits as the quad samples them
    if (cycle >= down_release_edge) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (east_credit_valid[o]) begin
          down_returned[o][int'(east_credit_vc[VC_W*o +: VC_W])]++;
        end
      end
    end

    // output-side buffers drain and return credits
    if (cycle >= down_release_edge) begin
      if (cycle == down_release_edge + 15) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            down_owed[o][v] += ALLOTMENT;
          end
          down_owed_total[o] += NUM_VCS * ALLOTMENT;
        end
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        drained = -1;
        if (drain_enable[o] && down_held[o] > 0) begin
          drain_vc = down_drain_rr[o];
          for (int k = 0; k < NUM_VCS; k++) begin
            drain_vc = (drain_vc == NUM_VCS - 1) ? 0 : drain_vc + 1;
            if (drained < 0 && down_count[o][drain_vc] > 0 && !drain_block[o][drain_vc]) begin
              drained = drain_vc;
            end
          end
          if (drained >= 0) begin
            down_count[o][drained]--;
            down_held[o]--;
            down_drain_rr[o] = drained;
          end
        end
        due = down_delay[o][0];
        for (int k = 0; k < RETURN_DELAY - 2; k++) begin
          down_delay[o][k] = down_delay[o][k + 1];
        end
        down_delay[o][RETURN_DELAY - 2] = drained;
        if (due >= 0) begin
          down_owed[o][due]++;
          down_owed_total[o]++;
        end
        east_credit_valid[o] <= 1'b0;
        east_credit_vc[VC_W*o +: VC_W] <= VC_W'(o + cycle);
        if (down_owed_total[o] > 0 && (down_pace[o] == 0 || cycle % down_pace[o] == 0)) begin
          return_vc = down_credit_rr[o];
          return_choice = -1;
          for (int k = 0; k < NUM_VCS; k++) begin
            return_vc = (return_vc == NUM_VCS - 1) ? 0 : return_vc + 1;
            if (return_choice < 0 && down_owed[o][return_vc] > 0) begin
              return_choice = return_vc;
            end
          end
          down_owed[o][return_choice]--;
          down_owed_total[o]--;
          down_credit_rr[o] = return_choice;
          east_credit_valid[o] <= 1'b1;
          east_credit_vc[VC_W*o +: VC_W] <= VC_W'(return_choice);
        end
      end
    end else begin
      bits = random_word();
      for (int o = 0; o < OUTPUTS; o++) begin
        east_credit_valid[o] <= (random_inputs || garbage_credit && in_reset_window(0, 0)) ? bits[o] : 1'b0;
        east_credit_vc[VC_W*o +: VC_W] <= VC_W'(bits >> (o % 8));
      end
    end

    // ready patterns
    for (int p = 0; p < PORTS; p++) begin
      case (ready_mode[p])
        READY_ON: east_ready[p] <= 1'b1;
        READY_RANDOM: east_ready[p] <= (random_below(100) < ready_pct[p]);
        READY_OFF: east_ready[p] <= 1'b0;
        default: begin
          if (east_valid[p] === 1'b1 && east_ready[p] === 1'b1) begin
            east_ready[p] <= 1'b0;
            tail_hold_count[p] = 0;
          end else if (east_valid[p] === 1'b1 && east_flit[p][TAIL_BIT] === 1'b1 && tail_hold_count[p] < tail_hold_cycles) begin
            east_ready[p] <= 1'b0;
            tail_hold_count[p]++;
          end else begin
            east_ready[p] <= (east_valid[p] === 1'b1);
          end
        end
      endcase
      if (cycle < down_release_edge && ready_mode[p] != READY_OFF) begin
        east_ready[p] <= random_word() % 2;
      end
    end

    // upstream partners send flits with credits
    for (int p = 0; p < PORTS; p++) begin
      west_valid[p] <= 1'b0;
      west_flit[p] <= random_flit();
      if (cycle >= link_release_edge[p]) begin
        chosen = -1;
        mid_packet = -1;
        for (int v = 0; v < NUM_VCS; v++) begin
          if (link_current[p][v] >= 0 && packets[link_current[p][v]].next_west > 0) begin
            mid_packet = v;
          end
        end
        if (link_pause[p] > 0) begin
          link_pause[p]--;
        end
        if (!link_hold[p] && random_below(100) >= link_idle_pct[p] && link_pause[p] == 0) begin
          for (int k = 1; k <= NUM_VCS; k++) begin
            send_vc = (link_rr[p] + k >= NUM_VCS) ? link_rr[p] + k - NUM_VCS : link_rr[p] + k;
            if (chosen < 0 && link_credit[p][send_vc] > 0 && (link_current[p][send_vc] >= 0 || link_queue_size[p][send_vc] > 0) &&
                (!link_whole[p] || mid_packet < 0 || mid_packet == send_vc)) begin
              chosen = send_vc;
            end
          end
        end
        if (chosen >= 0) begin
          if (link_current[p][chosen] < 0) begin
            link_current[p][chosen] = link_pop(p, chosen);
          end
          index = link_current[p][chosen];
          if (packets[index].next_west == 0) begin
            packets[index].head_west = cycle + 1;
            packets[index].state = SENDING;
          end
          west_valid[p] <= 1'b1;
          west_flit[p] <= packet_flit(index, packets[index].next_west);
          packets[index].next_west++;
          if (packets[index].next_west == packets[index].length) begin
            link_current[p][chosen] = -1;
          end
          link_credit[p][chosen]--;
          link_sent[p][chosen]++;
          link_rr[p] = chosen;
          if (packets[index].next_west == 1 && packets[index].length > 1) begin
            link_pause[p] = link_gap[p];
          end
        end
      end else if (random_inputs || garbage_west && in_reset_window(1, PORT_RELEASE_EDGES - 2)) begin
        // traffic that a port in reset must ignore
        flit = random_flit();
        flit[ID_LSB +: 32] = id_base - 32'd1 - 32'(random_below(1000));
        west_valid[p] <= 1'b1;
        west_flit[p] <= flit;
      end
    end

    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ring model update when a request goes out
  function automatic void ring_request_sent(ring_request_t request);
    bit lost;
    bit maybe;
    lost = request.certain_lost || ring_loss_certain;
    maybe = request.maybe_lost || ring_loss_possible;
    case (request.kind)
      OP_TABLE_WRITE: begin
        if (!lost) begin
          if (maybe) begin
            route_alternative[request.address] = route_uncertain[request.address] ? route_alternative[request.address]
                                                                                  : route_table[request.address];
            route_uncertain[request.address] = 1'b1;
          end else begin
            route_uncertain[request.address] = 1'b0;
            history_push(request.address, request.slot[63:0]);
          end
          route_table[request.address] = request.slot[63:0];
        end
      end
      OP_CONFIG_WRITE: begin
        if (!lost && request.address <= CFG_NONMIN_BIAS) begin
          logic [63:0] value;
          value = (request.address == CFG_STALL_LIMIT) ? {56'd0, request.slot[7:0]} : {62'd0, request.slot[1:0]};
          if (maybe) begin
            config_alternative[request.address] = config_uncertain[request.address] ? config_alternative[request.address]
                                                                                     : config_value[request.address];
            config_uncertain[request.address] = 1'b1;
          end else begin
            config_uncertain[request.address] = 1'b0;
          end
          config_value[request.address] = value;
        end
      end
      OP_TABLE_READ, OP_CONFIG_READ: begin
        ring_response_t response;
        response.kind = request.kind;
        response.address = request.address;
        response.copy = request.copy;
        response.maybe_lost = maybe || lost;
        // a read sees the writes sent before it
        if (request.kind == OP_TABLE_READ) begin
          response.value = route_table[request.address];
          response.alternative = route_alternative[request.address];
          response.uncertain = route_uncertain[request.address];
        end else if (request.address <= CFG_NONMIN_BIAS) begin
          response.value = config_value[request.address];
          response.alternative = config_alternative[request.address];
          response.uncertain = config_uncertain[request.address];
        end else begin
          response.value = (request.address == CFG_QUAD_ID) ? 64'(ADAPTIVE_VCS) : '0;
          response.alternative = response.value;
          response.uncertain = 1'b0;
        end
        ring_response_expected.push_back(response);
      end
      default: begin
        ring_pass_t pass;
        pass.slot = request.slot;
        pass.maybe_lost = maybe || lost;
        pass.due = ring_cycle + 3;
        ring_pass_expected.push_back(pass);
      end
    endcase
  endfunction

  // whether a read response carries an acceptable value
  function automatic bit response_fits(ring_response_t response, logic [RING_W-1:0] slot);
    logic [63:0] data;
    data = slot[63:0];
    if (int'(slot[72:66]) != response.address || int'(slot[65]) != response.copy) begin
      return 1'b0;
    end
    return data == response.value || (response.uncertain && data == response.alternative);
  endfunction

  function automatic void response_resolves(ring_response_t response, logic [63:0] data);
    if (!response.uncertain) begin
      return;
    end
    if (response.kind == OP_TABLE_READ) begin
      if (route_uncertain[response.address] && route_table[response.address] == response.value) begin
        route_table[response.address] = data;
        route_uncertain[response.address] = 1'b0;
      end
    end else if (response.address <= CFG_NONMIN_BIAS && config_uncertain[response.address] &&
                 config_value[response.address] == response.value) begin
      config_value[response.address] = data;
      config_uncertain[response.address] = 1'b0;
    end
  endfunction

  function automatic void ring_slot_out(logic [RING_W-1:0] slot);
    if (int'(slot[79:76]) == master_node && int'(slot[75:73]) == OP_RESPONSE) begin
      bit matched;
      matched = 1'b0;
      ring_responses++;
      while (!matched && ring_response_expected.size() > 0) begin
        if (response_fits(ring_response_expected[0], slot)) begin
          response_resolves(ring_response_expected[0], slot[63:0]);
          void'(ring_response_expected.pop_front());
          matched = 1'b1;
        end else if (ring_response_expected[0].maybe_lost) begin
          void'(ring_response_expected.pop_front());
        end else begin
          fail_now($sformatf("ring: response %h to %s %0d (copy %0d) does not match the model (%h)", slot,
                             ring_response_expected[0].kind == OP_TABLE_READ ? "table read" : "configuration read",
                             ring_response_expected[0].address, ring_response_expected[0].copy,
                             ring_response_expected[0].value));
          void'(ring_response_expected.pop_front());
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail_now($sformatf("ring: response %h with no read outstanding", slot));
      end
    end else begin
      bit matched;
      matched = 1'b0;
      while (!matched && ring_pass_expected.size() > 0) begin
        if (ring_pass_expected[0].slot == slot) begin
          matched = 1'b1;
          if (ring_pass_expected[0].due != ring_cycle && !ring_pass_expected[0].maybe_lost) begin
            fail_now($sformatf("ring: passing slot %h came out at ring edge %0d, expected %0d", slot, ring_cycle,
                               ring_pass_expected[0].due));
          end
        end else if (!ring_pass_expected[0].maybe_lost) begin
          fail_now($sformatf("ring: slot %h went out, expected the passing slot %h", slot, ring_pass_expected[0].slot));
          matched = 1'b1;
        end
        void'(ring_pass_expected.pop_front());
      end
      if (!matched) begin
        fail_now($sformatf("ring: slot %h went out, which was not passing through", slot));
      end
    end
  endfunction

  function automatic int count_reads();
    int count;
    count = 0;
    for (int i = 0; i < ring_response_expected.size(); i++) begin
      count += ring_response_expected[i].maybe_lost ? 0 : 1;
    end
    return count;
  endfunction

  // ring clock: ring master
  always @(posedge ring_clk) begin
    bit out_of_reset;
    logic [RING_W-1:0] noise;
    bit noise_valid;
    ring_cycle++;
    if (ring_rst_n === 1'b0 && ring_sampled !== 1'b0) begin
      ring_low_edge = ring_cycle;
      if (ring_first_low_edge == NEVER) begin
        ring_first_low_edge = ring_cycle;
      end
      for (int i = 0; i < ring_pass_expected.size(); i++) begin
        ring_pass_expected[i].maybe_lost = 1'b1;
      end
      for (int i = 0; i < ring_response_expected.size(); i++) begin
        ring_response_expected[i].maybe_lost = 1'b1;
      end
    end
    if (ring_rst_n === 1'b1 && ring_sampled === 1'b0) begin
      ring_high_edge = ring_cycle;
    end
    ring_sampled = ring_rst_n;
    out_of_reset = (ring_high_edge != NEVER && ring_high_edge > ring_low_edge && ring_cycle > ring_high_edge + 2);

    // ring output
    if (ring_first_low_edge != NEVER && ring_cycle >= ring_first_low_edge + 3 && !suspended) begin
      if ($isunknown(ring_out_valid)) begin
        fail_now("ring_out_valid is unknown");
      end else if (!out_of_reset && ring_cycle >= ring_low_edge + 3 && ring_out_valid !== 1'b0) begin
        fail_now("ring_out_valid is high while the ring node is in reset");
      end else if (out_of_reset && !ring_out_valid && ring_out_data !== '0) begin
        fail_now("ring_out_data is not 0 in an empty slot");
      end else if (out_of_reset && ring_out_valid) begin
        if ($isunknown(ring_out_data)) begin
          fail_now("ring_out_data is unknown while valid");
        end else begin
          ring_slot_out(ring_out_data);
        end
      end
    end

    // ring input
    ring_in_valid <= 1'b0;
    noise = {random_word()[15:0], random_word(), random_word()};
    ring_in_data <= noise;
    if (ring_garbage) begin
      noise_valid = random_word() % 2;
      // half of the random slots are requests to this quad
      if (random_word() % 2) begin
        noise[79:76] = NODE_W'(quad_node);
        noise[75:73] = 3'(OP_TABLE_WRITE + random_below(4));
      end
      ring_in_data <= noise;
      ring_in_valid <= noise_valid;
      // a random table write to this quad may land while both domains run
      if (noise_valid && int'(noise[79:76]) == quad_node && int'(noise[75:73]) == OP_TABLE_WRITE) begin
        garbage_written[int'(noise[72:66])] = 1'b1;
      end
    end else if (ring_queue.size() > 0 && (ring_queue[0].kind != OP_TABLE_READ && ring_queue[0].kind != OP_CONFIG_READ ||
                                           count_reads() < 4)) begin
      ring_request_t request;
      request = ring_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= request.slot;
      ring_request_sent(request);
      ring_last_slot_time_cycle = cycle;
    end else if (random_below(100) < ring_pass_pct) begin
      ring_request_t request;
      int target;
      do begin
        target = random_below(16);
      end while (target == quad_node || target == master_node);
      request.slot = {4'(target), random_word()[11:0], random_word(), random_word()};
      request.kind = KIND_PASS;
      request.address = 0;
      request.copy = 0;
      request.maybe_lost = 1'b0;
      request.certain_lost = 1'b0;
      ring_in_valid <= 1'b1;
      ring_in_data <= request.slot;
      ring_request_sent(request);
    end
  end

  // ring requests
  function automatic void ring_push(int kind, int address, int copy, logic [63:0] data, bit maybe_lost, bit certain_lost);
    ring_request_t request;
    request.slot = ring_slot(quad_node, kind, address, copy, data);
    request.kind = kind;
    request.address = address;
    request.copy = copy;
    request.maybe_lost = maybe_lost;
    request.certain_lost = certain_lost;
    ring_queue.push_back(request);
  endfunction

  function automatic void table_write(int dest, logic [ROUTE_W-1:0] entry);
    ring_push(OP_TABLE_WRITE, dest, 0, entry, 1'b0, 1'b0);
  endfunction

  function automatic void table_read(int dest, int copy);
    ring_push(OP_TABLE_READ, dest, copy, 64'(master_node), 1'b0, 1'b0);
  endfunction

  function automatic void config_write(int address, logic [63:0] value);
    ring_push(OP_CONFIG_WRITE, address, 0, value, 1'b0, 1'b0);
  endfunction

  function automatic void config_read(int address);
    ring_push(OP_CONFIG_READ, address, 0, 64'(master_node), 1'b0, 1'b0);
  endfunction

  task automatic ring_wait_idle(int limit_cycles, string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while ((ring_queue.size() > 0 || count_reads() > 0) && cycle < deadline) begin
      @(posedge clk);
    end
    if (ring_queue.size() > 0 || count_reads() > 0) begin
      fail($sformatf("ring: %s not finished, %0d requests unsent, %0d reads unanswered", what, ring_queue.size(), count_reads()));
    end
    repeat (40) @(posedge clk);
  endtask

  // ring slots that a reset may have dropped are forgotten once the ring is idle again
  task automatic ring_settle();
    repeat (24) @(posedge ring_clk);
    for (int i = ring_response_expected.size() - 1; i >= 0; i--) begin
      if (ring_response_expected[i].maybe_lost) begin
        ring_response_expected.delete(i);
      end
    end
    for (int i = ring_pass_expected.size() - 1; i >= 0; i--) begin
      if (ring_pass_expected[i].maybe_lost) begin
        ring_pass_expected.delete(i);
      end
    end
  endtask

  task automatic load_tables();
    $display("[%0d] loading both route tables over the ring", cycle);
    for (int d = 0; d < DESTS; d++) begin
      table_write(d, route_table[d]);
    end
    config_read(CFG_STALL_LIMIT);
    config_read(CFG_NONMIN_BIAS);
    config_read(CFG_QUAD_ID);
    table_read(DESTS - 1, 0);
    table_read(DESTS - 1, 1);
    ring_wait_idle(4000, "table load");
  endtask

  task automatic full_readback(string when);
    $display("[%0d] reading back both table copies (%s)", cycle, when);
    for (int d = 0; d < DESTS; d++) begin
      table_read(d, 0);
      table_read(d, 1);
    end
    for (int a = 0; a < 4; a++) begin
      config_read(a);
    end
    ring_wait_idle(20000, "table read-back");
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit links_empty();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_queue_size[p][v] > 0 || link_current[p][v] >= 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit_cycles, string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while ((packets_open > 0 || !links_empty()) && cycle < deadline) begin
      @(posedge clk);
    end
    if (packets_open > 0 || !links_empty()) begin
      int shown;
      shown = 0;
      fail($sformatf("%s: %0d packets not delivered after %0d cycles", what, packets_open, limit_cycles));
      for (int i = 0; i < packets.size() && shown < 8; i++) begin
        if (packets[i].state == QUEUED || packets[i].state == SENDING) begin
          $display("  packet %0d: west%0d VC %0d dest %0d length %0d, sent %0d, delivered %0d", i, packets[i].port,
                   packets[i].vc, packets[i].dest, packets[i].length, packets[i].next_west, packets[i].next_east);
          shown++;
        end
      end
    end
  endtask

  // partners hold the whole allotment once traffic is over
  task automatic check_credits_home(string when);
    repeat (120) @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_credit[p][v] != vc_depth(v)) begin
          fail($sformatf("%s: west%0d partner holds %0d credits for VC %0d, expected %0d", when, p, link_credit[p][v], v,
                         vc_depth(v)));
        end
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (down_returned[o][v] - down_received[o][v] != ALLOTMENT) begin
          fail($sformatf("%s: output %0d VC %0d returned %0d credits for %0d flits", when, o, v, down_returned[o][v],
                         down_received[o][v]));
        end
      end
    end
  endtask

  // resets
  task automatic power_on_reset(int core_cycles, int ring_cycles);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(ring_cycles * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
      begin
        #(core_cycles * core_period);
        rst_n = 1'b1;
      end
    join
    // judge the design's assertions once both resets have acted
    $asserton(0, dut);
  endtask

  task automatic wait_link_ready();
    while (!(core_high_edge != NEVER && core_high_edge > core_low_edge)) begin
      @(posedge clk);
    end
    while (cycle < core_high_edge + FIRST_CREDIT_EDGES + ADAPTIVE_VCS * ADAPTIVE_DEPTH + ESCAPE_DEPTH + 20 ||
           cycle < down_release_edge + 20 + ALLOTMENT * NUM_VCS) begin
      @(posedge clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (link_first_credit[p] == NEVER) begin
        fail($sformatf("west%0d: no credit returned after reset", p));
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_sent[p][v] > 0) begin
          fail($sformatf("west%0d: partner sent during credit initialization", p));
        end else if (link_received[p][v] != vc_depth(v)) begin
          fail($sformatf("west%0d: partner released %0d cycles after the quad received %0d credits for VC %0d, expected %0d",
                         p, link_skew[p], link_received[p][v], v, vc_depth(v)));
        end
      end
    end
  endtask

  task automatic start_run(int core_cycles, int ring_cycles);
    power_on_reset(core_cycles, ring_cycles);
    $display("[%0d] resets released", cycle);
    wait_link_ready();
    $display("[%0d] link credits initialized", cycle);
    load_tables();
  endtask

  // configuration registers as a core reset leaves them
  function automatic void config_defaults();
    config_value[CFG_STALL_LIMIT] = STALL_LIMIT_RESET;
    config_value[CFG_NONMIN_BIAS] = NONMIN_BIAS_RESET;
    config_uncertain[CFG_STALL_LIMIT] = 1'b0;
    config_uncertain[CFG_NONMIN_BIAS] = 1'b0;
  endfunction

  // core reset in mid-run, with an access in the first cycle after it
  task automatic core_reset(int length_cycles, bit access_after);
    real phase;
    phase = real'(random_below(1000)) / 1000.0 * core_period;
    for (int p = 0; p < PORTS; p++) begin
      link_skew[p] = (p == 0) ? 0 : (p == 1) ? RELEASE_SKEW : random_below(RELEASE_SKEW + 1);
    end
    down_skew = random_below(RELEASE_SKEW + 1);
    @(posedge clk);
    #(phase);
    $display("[%0d] core reset for %0d cycles, partner skews %0d %0d %0d %0d, downstream %0d", cycle, length_cycles,
             link_skew[0], link_skew[1], link_skew[2], link_skew[3], down_skew);
    for (int p = 0; p < PORTS; p++) begin
      link_hold[p] = 1'b1;
    end
    rst_n = 1'b0;
    config_defaults();
    garbage_west = access_after;
    garbage_credit = access_after;
    ring_loss_possible = 1'b1;
    #(length_cycles * core_period);
    rst_n = 1'b1;
    if (access_after) begin
      // requests in the first ring cycle after the reset ends
      @(posedge ring_clk);
      ring_push(OP_TABLE_WRITE, DESTS - 2, 0, random_route(2), 1'b1, 1'b0);
      ring_push(OP_CONFIG_WRITE, CFG_STALL_LIMIT, 0, 64'(random_range(20, 200)), 1'b1, 1'b0);
    end
    repeat (8) @(posedge ring_clk);
    ring_loss_possible = 1'b0;
    while (!(core_high_edge > core_low_edge && cycle > core_high_edge + PORT_RELEASE_EDGES + 2)) begin
      @(posedge clk);
    end
    garbage_west = 1'b0;
    garbage_credit = 1'b0;
    wait_link_ready();
    for (int p = 0; p < PORTS; p++) begin
      link_hold[p] = 1'b0;
    end
    ring_settle();
  endtask

  // traffic helpers
  task automatic stream_home(int per_port, int min_length, int max_length);
    for (int n = 0; n < per_port; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(random_packet(p, random_below(ADAPTIVE_VCS), min_length, max_length));
      end
    end
  endtask

  function automatic longint west_flits(int port);
    longint total;
    total = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      total += link_sent[port][v];
    end
    return total;
  endfunction

  function automatic real port_gbps(longint flits, longint cycles);
    return real'(flits) * real'(DATA_W) / (real'(cycles) * core_period);
  endfunction

  // count the cycles in a window of a port's east link without a transfer
  task automatic measure_gaps(int port, int window, output int gaps);
    gaps = 0;
    for (int k = 0; k < window; k++) begin
      longint earlier;
      earlier = east_transfers[port];
      @(posedge clk);
      #0.01;
      if (east_transfers[port] == earlier) begin
        gaps++;
      end
    end
  endtask

  // whether every adaptive VC of an output took a flit since the counts were noted
  function automatic bit all_taken(int out, longint noted [ADAPTIVE_VCS]);
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      if (down_received[out][v] <= noted[v]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // run 1: all four ports streaming
  task automatic test_workload();
    longint start_flits [PORTS];
    longint start_west [PORTS];
    longint start_cycle;
    real lowest;
    int window;
    window = 2048;
    start_run(40, 12);
    $display("[%0d] workload: packets of 2 to 8 flits on every port", cycle);
    for (int p = 0; p < PORTS; p++) begin
      link_whole[p] = 1'b0;
    end
    ring_pass_pct = 30;
    stream_home(520, 2, 8);
    while (!(east_transfers[0] > 300 && east_transfers[1] > 300 && east_transfers[2] > 300 && east_transfers[3] > 300)) begin
      @(posedge clk);
    end
    @(posedge clk);
    #0.01;
    start_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      start_flits[p] = east_transfers[p];
      start_west[p] = west_flits(p);
    end
    wait_cycles(window);
    #0.01;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = port_gbps(east_transfers[p] - start_flits[p], cycle - start_cycle);
      $display("[%0d] port %0d: %0d flits in %0d cycles, %0.2f Gb/s, %0d flits sent on west%0d", cycle, p,
               east_transfers[p] - start_flits[p], cycle - start_cycle, rate, west_flits(p) - start_west[p], p);
      if (rate < lowest) begin
        lowest = rate;
      end
      if (link_queue_size[p][0] + link_queue_size[p][1] + link_queue_size[p][2] + link_queue_size[p][3] == 0) begin
        fail($sformatf("workload: port %0d ran out of packets inside the window", p));
      end
    end
    $display("FIGURE min_port_gbps %0.2f", lowest);
    ring_pass_pct = 0;
    wait_quiet(20000, "workload");
    check_credits_home("after the workload");
  endtask

  // route with a non-minimal first and a minimal second candidate: the bias decides between them
  function automatic logic [ROUTE_W-1:0] bias_route(int port);
    logic [ROUTE_W-1:0] entry;
    entry = '0;
    entry[0 +: CAND_W] = candidate_field(8 * port + 1, 1'b1, port % DIMS);
    entry[CAND_W +: CAND_W] = candidate_field(8 * port + 2, 1'b0, 0);
    entry[36 +: PORT_W] = PORT_W'(8 * port + 2);
    return entry;
  endfunction

  // the quad holds the whole allotment of every output VC, and spends no credit it does not hold
  task automatic credit_audit();
    int group;
    longint noted [OUTPUTS][NUM_VCS];
    longint deadline;
    bit complete;
    $display("[%0d] credit audit: short packets, streams, then one allotment per output VC with the drains off", cycle);
    for (int o = 0; o < OUTPUTS; o++) begin
      route_table[TRAFFIC_DESTS + o] = single_route(o);
      table_write(TRAFFIC_DESTS + o, route_table[TRAFFIC_DESTS + o]);
    end
    ring_wait_idle(1000, "audit routes");
    // single-flit packets and streams from every port on every output
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        void'(add_packet((o + k) % PORTS, k, TRAFFIC_DESTS + o, 1, 3'b000, 0));
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        void'(add_packet((o + k + 1) % PORTS, k, TRAFFIC_DESTS + o, 24, 3'b000, 0));
      end
    end
    // single-flit packets beside streams, so that they take the higher adaptive VCs
    for (int o = 0; o < OUTPUTS; o++) begin
      void'(add_packet((o + 1) % PORTS, 0, TRAFFIC_DESTS + o, 12, 3'b000, 0));
      void'(add_packet((o + 2) % PORTS, 1, TRAFFIC_DESTS + o, 12, 3'b000, 0));
      for (int n = 0; n < 3; n++) begin
        void'(add_packet((o + 3) % PORTS, 2, TRAFFIC_DESTS + o, 1, 3'b000, 0));
      end
    end
    wait_quiet(6000, "audit streams");
    wait_cycles(40);
    // with the drains off, each output VC takes one packet of a whole allotment
    for (int o = 0; o < OUTPUTS; o++) begin
      drain_enable[o] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        noted[o][v] = down_received[o][v];
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < NUM_VCS; k++) begin
        void'(add_packet((o + k + 2) % PORTS, k, TRAFFIC_DESTS + o, ALLOTMENT, 3'b000, 0));
      end
    end
    deadline = cycle + 3000;
    complete = 1'b0;
    while (!complete && cycle < deadline) begin
      @(posedge clk);
      complete = 1'b1;
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (down_received[o][v] != noted[o][v] + ALLOTMENT) begin
            complete = 1'b0;
          end
        end
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (down_received[o][v] != noted[o][v] + ALLOTMENT) begin
          fail($sformatf("credit audit: output %0d VC %0d took %0d flits with the drain off, expected its allotment of %0d",
                         o, v, down_received[o][v] - noted[o][v], ALLOTMENT));
        end
      end
    end
    // every counter is now 0: a probe on each output must wait for the drain
    for (group = 0; group < OUTPUTS / PORTS; group++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(add_packet(p, 0, TRAFFIC_DESTS + PORTS * group + p, 1, 3'b000, 0));
        void'(add_packet(p, ESCAPE_VC, TRAFFIC_DESTS + PORTS * group + p, 1, 3'b000, 0));
      end
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++) begin
        drain_enable[PORTS * group + p] = 1'b1;
      end
    end
    wait_quiet(4000, "credit audit");
  endtask

  // bodies that arrive well after their granted head, on every input VC, in the escape class
  task automatic late_bodies();
    logic [ROUTE_W-1:0] entry;
    $display("[%0d] escape-class packets whose body arrives 12 cycles after the head", cycle);
    // destination 84: no candidate is allowed under mask 001, so heads take the escape VC of output 13
    entry = '0;
    entry[0 +: CAND_W] = candidate_field(9, 1'b1, 0);
    entry[36 +: PORT_W] = 5'd13;
    route_table[84] = entry;
    table_write(84, entry);
    ring_wait_idle(400, "route entry");
    for (int p = 0; p < PORTS; p++) begin
      link_gap[p] = 12;
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(add_packet(p, v, 84, 2, 3'b001, 0));
        wait_quiet(400, "late bodies");
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      link_gap[p] = 0;
    end
  endtask

  // every slot of every pending-head queue carries a local head
  task automatic local_sweep();
    $display("[%0d] local routes through every pending-head slot", cycle);
    for (int d = TRAFFIC_DESTS; d < DESTS; d++) begin
      route_table[d] = '0;
      route_table[d][36 +: PORT_W] = PORT_W'(d % OUTPUTS);
      route_table[d][41] = 1'b1;
      table_write(d, route_table[d]);
    end
    ring_wait_idle(1000, "local routes");
    // twice, the second time with idle link cycles, so that entries wait for their lookups for varied times
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        link_idle_pct[p] = 30 * round;
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int n = 0; n < vc_depth(v) + 2; n++) begin
          for (int p = 0; p < PORTS; p++) begin
            void'(add_packet(p, v, TRAFFIC_DESTS + random_below(DESTS - TRAFFIC_DESTS), 1, 3'b000, random_below(OUTPUTS)));
          end
        end
      end
      wait_quiet(6000, "local sweep");
    end
    for (int p = 0; p < PORTS; p++) begin
      link_idle_pct[p] = 0;
    end
  endtask

  // wait until an output VC has taken a number of flits
  task automatic wait_received(int out, int vc, longint noted, int count, int limit_cycles, string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (down_received[out][vc] < noted + count && cycle < deadline) begin
      @(posedge clk);
    end
    if (down_received[out][vc] != noted + count) begin
      fail($sformatf("%s: output %0d VC %0d took %0d flits, expected %0d", what, out, vc, down_received[out][vc] - noted,
                     count));
    end
  endtask

  // wait until the whole allotment of an output VC is back in the quad
  task automatic wait_credits_back(int out, int vc, int limit_cycles, string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (down_returned[out][vc] - down_received[out][vc] != ALLOTMENT && cycle < deadline) begin
      @(posedge clk);
    end
    if (down_returned[out][vc] - down_received[out][vc] != ALLOTMENT) begin
      fail($sformatf("%s: output %0d VC %0d holds %0d of its %0d credits", what, out, vc,
                     down_returned[out][vc] - down_received[out][vc], ALLOTMENT));
    end
  endtask

  // route with a non-minimal first candidate on output out + 1 and a minimal second on out
  function automatic logic [ROUTE_W-1:0] level_route(int out);
    logic [ROUTE_W-1:0] entry;
    entry = '0;
    entry[0 +: CAND_W] = candidate_field((out + 1) % OUTPUTS, 1'b1, 0);
    entry[CAND_W +: CAND_W] = candidate_field(out, 1'b0, 1);
    entry[36 +: PORT_W] = PORT_W'(out);
    return entry;
  endfunction

  // port 0 scores every adaptive VC of every output alone: level 3 plus the bias beats a non-minimal level 3
  task automatic level_sweep();
    int outs [SWEPT];
    longint noted [SWEPT][ADAPTIVE_VCS];
    int probes [SWEPT];
    int spent;
    bit pending;
    longint deadline;
    $display("[%0d] level sweep: port 0 chooses by the level of each adaptive VC of every output alone", cycle);
    config_write(CFG_NONMIN_BIAS, 1);
    // destination 95 routes the fillers to their terminal, 96 to 127 hold one level route per output
    route_table[95] = '0;
    route_table[95][41] = 1'b1;
    table_write(95, route_table[95]);
    for (int o = 0; o < OUTPUTS; o++) begin
      route_table[96 + o] = level_route(o);
      table_write(96 + o, route_table[96 + o]);
    end
    ring_wait_idle(2000, "level routes");
    // even outputs first, then odd ones, so that the non-minimal candidate is never swept at the same time
    for (int step = 0; step < 2; step++) begin
      for (int k = 0; k < SWEPT; k++) begin
        outs[k] = 2 * k + step;
      end

      // spend every adaptive credit of the swept outputs: one allotment from each of ports 1 to 3
      for (int k = 0; k < SWEPT; k++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          drain_block[outs[k]][v] = 1'b1;
          noted[k][v] = down_received[outs[k]][v];
        end
        for (int q = 1; q < PORTS; q++) begin
          void'(add_packet(q, k % ADAPTIVE_VCS, 95, ALLOTMENT, 3'b000, outs[k]));
        end
      end
      for (int k = 0; k < SWEPT; k++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          wait_received(outs[k], v, noted[k][v], ALLOTMENT, 2000, "level sweep");
        end
      end

      for (int w = 0; w < ADAPTIVE_VCS; w++) begin
        // give back the credits of VC w alone
        for (int k = 0; k < SWEPT; k++) begin
          drain_block[outs[k]][w] = 1'b0;
        end
        for (int k = 0; k < SWEPT; k++) begin
          wait_credits_back(outs[k], w, 300, "level sweep");
        end
        // let the counters and their registered levels take the last returns
        wait_cycles(6);
        for (int k = 0; k < SWEPT; k++) begin
          drain_block[outs[k]][w] = 1'b1;
          noted[k][w] = down_received[outs[k]][w];
          probes[k] = add_packet(0, k % ADAPTIVE_VCS, 96 + outs[k], 1, 3'b000, 0);
        end
        deadline = cycle + 600;
        do begin
          @(posedge clk);
          pending = 1'b0;
          for (int k = 0; k < SWEPT; k++) begin
            pending |= (packets[probes[k]].state != DONE);
          end
        end while (pending && cycle < deadline);
        for (int k = 0; k < SWEPT; k++) begin
          if (packets[probes[k]].state != DONE) begin
            fail($sformatf("level sweep: west0 head to output %0d or %0d not delivered", outs[k], (outs[k] + 1) % OUTPUTS));
          end else if (packets[probes[k]].out_port != outs[k] || packets[probes[k]].out_vc != w) begin
            fail($sformatf("level sweep: west0 head left on output %0d VC %0d, expected output %0d VC %0d (level 3 on VC %0d alone, minimal)",
                           packets[probes[k]].out_port, packets[probes[k]].out_vc, outs[k], w, w));
          end
        end
        // spend the rest of VC w again
        for (int k = 0; k < SWEPT; k++) begin
          spent = int'(down_received[outs[k]][w] - noted[k][w]);
          if (spent < ALLOTMENT) begin
            void'(add_packet(1 + k % (PORTS - 1), k % ADAPTIVE_VCS, 95, ALLOTMENT - spent, 3'b000, outs[k]));
          end
        end
        for (int k = 0; k < SWEPT; k++) begin
          wait_received(outs[k], w, noted[k][w], ALLOTMENT, 1000, "level sweep");
        end
      end

      // give every credit back
      for (int k = 0; k < SWEPT; k++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          drain_block[outs[k]][v] = 1'b0;
        end
      end
      for (int k = 0; k < SWEPT; k++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          wait_credits_back(outs[k], v, 300, "level sweep");
        end
      end
      wait_cycles(6);
    end
    wait_quiet(2000, "level sweep");
  endtask

  // run 2: single packets into empty queues
  task automatic test_latency();
    int index;
    int timed_latency;
    int port;
    start_run(40, 12);
    exact_bias = NONMIN_BIAS_RESET;
    for (int p = 0; p < PORTS; p++) begin
      route_table[88 + p] = single_route(8 * p + 7);
      table_write(88 + p, route_table[88 + p]);
      route_table[92 + p] = bias_route(p);
      table_write(92 + p, route_table[92 + p]);
    end
    ring_wait_idle(400, "route entries");
    // only the new entries are current from here
    wait_cycles(LAND_MARGIN);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        config_write(CFG_NONMIN_BIAS, 0);
        config_read(CFG_NONMIN_BIAS);
        ring_wait_idle(400, "bias change");
        exact_bias = 0;
      end
      // each port chooses between a non-minimal and a minimal candidate by the bias; not timed
      timed_latency = max_head_latency;
      for (int p = 0; p < PORTS; p++) begin
        index = add_packet(p, p % ADAPTIVE_VCS, 92 + p, 2, 3'b000, 0);
        packets[index].exact = 1'b1;
      end
      wait_quiet(200, "bias choice");
      if (round == 0) begin
        // a head behind a stalled packet of its VC has not waited at the front, so it takes an adaptive VC
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          for (int p = 0; p < PORTS; p++) begin
            drain_enable[8 * p + 7] = 1'b0;
            void'(add_packet(p, v, 88 + p, 2 * ALLOTMENT, 3'b000, 0));
            index = add_packet(p, v, 92 + p, 1, 3'b000, 0);
            packets[index].exact = 1'b1;
          end
          wait_cycles(STALL_LIMIT_RESET + 60);
          for (int p = 0; p < PORTS; p++) begin
            drain_enable[8 * p + 7] = 1'b1;
          end
          wait_quiet(600, "head behind a stalled packet");
        end
      end
      max_head_latency = timed_latency;
      for (int n = 0; n < 2 * PORTS * NUM_VCS; n++) begin
        int dest;
        int vc;
        port = n % PORTS;
        vc = (n / PORTS) % NUM_VCS;
        dest = home_dest(port);
        index = add_packet(port, vc, dest, random_range(1, 3), DIMS'(random_below(8)), home_terminal(dest));
        packets[index].exact = 1'b1;
        wait_quiet(200, "latency");
        wait_cycles(30 + random_below(2));
        if (packets[index].state == DONE) begin
          $display("[%0d] west%0d VC %0d dest %0d: head latency %0d cycles, output %0d VC %0d", cycle, port, vc, dest,
                   packets[index].head_east - packets[index].head_west, packets[index].out_port, packets[index].out_vc);
        end
      end
    end
    $display("FIGURE head_latency_cycles %0d", max_head_latency);
    if (max_head_latency > HEAD_LATENCY_LIMIT) begin
      fail($sformatf("head latency %0d cycles exceeds %0d", max_head_latency, HEAD_LATENCY_LIMIT));
    end
    credit_audit();
    late_bodies();
    local_sweep();
    level_sweep();
    check_credits_home("after the latency run");
  endtask

  // east transfers missing on each port over a window
  task automatic count_gaps(int window, inout int gaps [PORTS]);
    longint earlier [PORTS];
    repeat (window) begin
      for (int p = 0; p < PORTS; p++) begin
        earlier[p] = east_transfers[p];
      end
      @(posedge clk);
      #0.01;
      for (int p = 0; p < PORTS; p++) begin
        if (east_transfers[p] == earlier[p]) begin
          gaps[p]++;
        end
      end
    end
  endtask

  // wait until each packet has left a number of flits on the east link
  task automatic wait_flowing(int indices [PORTS], int flits, int limit_cycles, string what);
    longint deadline;
    bit flowing;
    deadline = cycle + limit_cycles;
    do begin
      @(posedge clk);
      flowing = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        flowing &= (packets[indices[p]].next_east >= flits);
      end
    end while (!flowing && cycle < deadline);
    if (!flowing) begin
      fail($sformatf("%s: a stream did not start", what));
    end
  endtask

  // a body with no credit of its output VC is not requested, so another VC of its port streams alone
  task automatic waiting_body();
    int waiting [PORTS];
    int stream [PORTS];
    longint noted [PORTS];
    int gaps [PORTS];
    int held_vc;
    for (int p = 0; p < PORTS; p++) begin
      route_table[112 + p] = single_route(8 * p + 4);
      table_write(112 + p, route_table[112 + p]);
      route_table[116 + p] = single_route(8 * p + 5);
      table_write(116 + p, route_table[116 + p]);
      link_whole[p] = 1'b0;
    end
    ring_wait_idle(400, "route entries");
    for (int round = 0; round < 2; round++) begin
      // an adaptive packet waits on output VC 0, an escape packet on the escape VC
      held_vc = (round == 0) ? 0 : ESCAPE_VC;
      $display("[%0d] a packet waits for credits of output VC %0d while another VC of its port streams", cycle, held_vc);
      for (int p = 0; p < PORTS; p++) begin
        drain_enable[8 * p + 4] = 1'b0;
        noted[p] = down_received[8 * p + 4][held_vc];
        waiting[p] = add_packet(p, (round == 0) ? random_below(ADAPTIVE_VCS) : ESCAPE_VC, 112 + p, ALLOTMENT + 8, 3'b000, 0);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_received(8 * p + 4, held_vc, noted[p], ALLOTMENT, 400, "waiting body");
      end
      for (int p = 0; p < PORTS; p++) begin
        stream[p] = add_packet(p, (packets[waiting[p]].vc + 1) % ADAPTIVE_VCS, 116 + p, 240, 3'b000, 0);
        gaps[p] = 0;
      end
      wait_flowing(stream, 40, 400, "waiting body");
      count_gaps(120, gaps);
      for (int p = 0; p < PORTS; p++) begin
        $display("[%0d] east%0d: %0d gaps in 120 cycles beside a body waiting on output VC %0d", cycle, p, gaps[p], held_vc);
        if (packets[waiting[p]].next_east != ALLOTMENT) begin
          fail($sformatf("west%0d: the waiting packet left %0d flits on an allotment of %0d", p,
                         packets[waiting[p]].next_east, ALLOTMENT));
        end
        if (gaps[p] != 0) begin
          fail($sformatf("east%0d: %0d gaps in 120 cycles of a stream beside a body with no credit", p, gaps[p]));
        end
        drain_enable[8 * p + 4] = 1'b1;
      end
      wait_quiet(2000, "waiting body");
      for (int p = 0; p < PORTS; p++) begin
        wait_credits_back(8 * p + 4, held_vc, 300, "waiting body");
      end
    end
  endtask

  // a head read into an empty head register costs a stream of its port at most one cycle
  task automatic fills_beside_stream();
    int stream [PORTS];
    int heads [PORTS][2];
    longint noted [PORTS][ADAPTIVE_VCS];
    int gaps [PORTS];
    config_write(CFG_STALL_LIMIT, 255);
    for (int p = 0; p < PORTS; p++) begin
      route_table[120 + p] = single_route(8 * p + 6);
      table_write(120 + p, route_table[120 + p]);
    end
    ring_wait_idle(400, "route entries");
    for (int streamed = 0; streamed < ADAPTIVE_VCS; streamed++) begin
      $display("[%0d] VC %0d streams while heads of the other adaptive VCs are read and wait", cycle, streamed);
      // the heads wait for output 8p + 6, whose adaptive credits are spent
      for (int p = 0; p < PORTS; p++) begin
        drain_enable[8 * p + 6] = 1'b0;
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          noted[p][v] = down_received[8 * p + 6][v];
          void'(add_packet(p, v, 120 + p, ALLOTMENT, 3'b000, 0));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          wait_received(8 * p + 6, v, noted[p][v], ALLOTMENT, 400, "blocked output");
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        stream[p] = add_packet(p, streamed, 116 + p, 240, 3'b000, 0);
        gaps[p] = 0;
      end
      wait_flowing(stream, 40, 400, "heads beside a stream");
      count_gaps(20, gaps);
      for (int n = 0; n < 2; n++) begin
        for (int p = 0; p < PORTS; p++) begin
          heads[p][n] = add_packet(p, (streamed + 1 + n) % ADAPTIVE_VCS, 120 + p, 1, 3'b000, 0);
        end
        count_gaps(50, gaps);
      end
      for (int p = 0; p < PORTS; p++) begin
        $display("[%0d] east%0d: %0d gaps in 120 cycles of VC %0d with two heads read beside it", cycle, p, gaps[p], streamed);
        if (packets[heads[p][0]].next_east != 0 || packets[heads[p][1]].next_east != 0) begin
          fail($sformatf("west%0d: a head left before its output had credits, so the case was not exercised", p));
        end
        if (gaps[p] > 2) begin
          fail($sformatf("east%0d: %0d gaps in 120 cycles of a stream on VC %0d beside two heads that were read and wait, at most 2 expected",
                         p, gaps[p], streamed));
        end
        drain_enable[8 * p + 6] = 1'b1;
      end
      wait_quiet(2000, "heads beside a stream");
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          wait_credits_back(8 * p + 6, v, 300, "heads beside a stream");
        end
      end
    end
    config_write(CFG_STALL_LIMIT, STALL_LIMIT_RESET);
    ring_wait_idle(400, "stall limit");
  endtask

  // run 3: one long packet alone on one VC
  task automatic test_long_packet();
    int index;
    int gaps;
    int length;
    length = 400;
    start_run(40, 12);
    route_table[110] = single_route(21);
    table_write(110, route_table[110]);
    ring_wait_idle(400, "route entry");
    index = add_packet(2, 1 + random_below(ADAPTIVE_VCS - 1), 110, length, 3'b000, 0);
    while (!(packets[index].next_east >= 40)) begin
      @(posedge clk);
    end
    measure_gaps(2, length - 80, gaps);
    $display("[%0d] long packet: %0d gaps in %0d cycles", cycle, gaps, length - 80);
    $display("FIGURE long_packet_gbps %0.2f", port_gbps(length - 80 - gaps, length - 80));
    if (gaps != 0) begin
      fail($sformatf("one packet alone on one VC did not stream at one flit per cycle (%0d gaps)", gaps));
    end
    wait_quiet(2000, "long packet");
    waiting_body();
    fills_beside_stream();
    check_credits_home("after the long packet");
  endtask

  // run 4: queued packets on one VC each checked against its own route, then a backlog
  task automatic test_same_vc();
    int gaps;
    int slow;
    int first;
    int run;
    start_run(40, 12);
    // every port aims several packets on VC 0 at one output, each followed by packets to other outputs
    for (int p = 0; p < PORTS; p++) begin
      route_table[100 + p] = single_route(8 * p + 1);
      table_write(100 + p, route_table[100 + p]);
      route_table[104 + p] = single_route(8 * p + 2);
      table_write(104 + p, route_table[104 + p]);
    end
    route_table[108] = single_route(30);
    table_write(108, route_table[108]);
    ring_wait_idle(400, "route entries");
    $display("[%0d] back-to-back packets on VC 0, the first heads contending for output 30", cycle);
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(add_packet(p, 0, 108, random_range(1, 4), DIMS'(random_below(8)), 0));
        void'(add_packet(p, 0, 100 + p, random_range(1, 3), DIMS'(random_below(8)), 0));
        void'(add_packet(p, 0, 104 + p, random_range(1, 3), DIMS'(random_below(8)), 0));
        void'(add_packet(p, 0, home_dest(p), random_range(1, 3), 3'b000, 8 * p));
      end
      wait_quiet(3000, "contending heads");
      wait_cycles(random_below(4));
    end

    $display("[%0d] backlog: east0 not ready deadline VC 0 holds 16 two-flit packets", cycle);
    ready_mode[0] = READY_OFF;
    for (int n = 0; n < 80; n++) begin
      void'(random_packet(0, 0, 2, 2));
    end
    while (!(link_credit[0][0] == 0 && link_sent[0][0] > 0)) begin
      @(posedge clk);
    end
    begin
      longint last;
      last = link_last_credit[0];
      wait_cycles(40);
      while (link_last_credit[0] != last || link_credit[0][0] != 0) begin
        last = link_last_credit[0];
        wait_cycles(40);
      end
    end
    ready_mode[0] = READY_ON;
    wait_cycles(10);
    measure_gaps(0, 64, gaps);
    $display("[%0d] backlog drain: %0d gaps in 64 cycles", cycle, gaps);
    if (gaps != 0) begin
      fail($sformatf("after the backlog east0 did not return to one flit per cycle (%0d gaps in 64 cycles)", gaps));
    end
    wait_quiet(4000, "backlog");

    // short packets of port 0 back to back on output 29 while port 1 holds its VC 0
    $display("[%0d] two-flit packets back to back on output 29 beside a slow packet on its VC 0", cycle);
    route_table[109] = single_route(29);
    table_write(109, route_table[109]);
    ring_wait_idle(400, "route entry");
    link_idle_pct[1] = 60;
    slow = add_packet(1, 0, 109, 120, 3'b000, 0);
    while (packets[slow].head_east == NEVER) begin
      @(posedge clk);
    end
    link_whole[0] = 1'b1;
    first = packets.size();
    for (int n = 0; n < 16; n++) begin
      void'(add_packet(0, 1, 109, 2, 3'b000, 0));
    end
    wait_quiet(4000, "short packets beside a slow packet");
    link_idle_pct[1] = 0;
    // VC 1 is the lowest VC port 0 can take: each run on it ends after exactly five packets
    run = 1;
    for (int i = first + 1; i < first + 16; i++) begin
      if (packets[i].out_vc == packets[i - 1].out_vc) begin
        run++;
      end else begin
        if (packets[i - 1].out_vc == 1 && run != RUN_PACKETS) begin
          fail($sformatf("west0: %0d packets in a row on output 29 VC 1, the run limit gives %0d", run, RUN_PACKETS));
        end
        run = 1;
      end
    end
    run_sweep();
    own_vc_choice();
    check_credits_home("after the backlog");
  endtask

  // The previous packet of an input VC makes its output VC count as available only while that packet is active
  // (Adaptive selection). West0 VC 1 streams on the one adaptive VC of output 20 left to it, its route's
  // candidate 1, so each head goes right behind the tail before it. Later, west0 VC 0 has left on output 21,
  // whose adaptive VCs other ports then hold with credits, and its next head takes candidate 1 (output 22).
  task automatic own_vc_choice();
    int holders [ADAPTIVE_VCS];
    longint noted [ADAPTIVE_VCS];
    int first;
    int head;
    route_table[110] = single_route(20);
    table_write(110, route_table[110]);
    route_table[111] = '0;
    route_table[111][CAND_W +: CAND_W] = candidate_field(20, 1'b0, 1);
    route_table[111][36 +: PORT_W] = 5'd20;
    table_write(111, route_table[111]);
    route_table[112] = single_route(21);
    table_write(112, route_table[112]);
    route_table[113] = '0;
    route_table[113][0 +: CAND_W] = candidate_field(21, 1'b0, 0);
    route_table[113][CAND_W +: CAND_W] = candidate_field(22, 1'b0, 1);
    route_table[113][36 +: PORT_W] = 5'd22;
    table_write(113, route_table[113]);
    ring_wait_idle(400, "route entries");

    $display("[%0d] west0 VC 1: three-flit packets on output 20, candidate 1, while west1 and west2 hold two of its adaptive VCs",
             cycle);
    for (int p = 1; p <= 2; p++) begin
      link_idle_pct[p] = 60;
      holders[p] = add_packet(p, 0, 110, 120, 3'b000, 0);
      while (packets[holders[p]].head_east == NEVER) begin
        @(posedge clk);
      end
    end
    first = packets.size();
    for (int n = 0; n < RUN_PACKETS; n++) begin
      void'(add_packet(0, 1, 111, 3, 3'b000, 0));
    end
    while (packets[first + RUN_PACKETS - 1].state != DONE) begin
      @(posedge clk);
    end
    $display("[%0d] west0 VC 1: %0d packets on output 20 VC %0d in %0d cycles from the first head to the last tail", cycle,
             RUN_PACKETS, packets[first].out_vc, packets[first + RUN_PACKETS - 1].tail_east - packets[first].head_east + 1);
    // one head may take the longer table turn
    if (packets[holders[1]].tail_east < packets[first + RUN_PACKETS - 1].tail_east ||
        packets[holders[2]].tail_east < packets[first + RUN_PACKETS - 1].tail_east) begin
      fail("own VC: the held adaptive VCs of output 20 were freed before west0's packets left, so the case was not exercised");
    end else if (packets[first + RUN_PACKETS - 1].tail_east - packets[first].head_east + 1 > 3 * RUN_PACKETS + 1) begin
      fail($sformatf("west0 VC 1: %0d three-flit packets on the one adaptive VC of output 20 left to it took %0d cycles, expected at most %0d",
                     RUN_PACKETS, packets[first + RUN_PACKETS - 1].tail_east - packets[first].head_east + 1,
                     3 * RUN_PACKETS + 1));
    end
    wait_quiet(4000, "own VC stream");
    for (int p = 1; p <= 2; p++) begin
      link_idle_pct[p] = 0;
    end

    // two rounds, because each round moves VC 0's count of tails twice
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] west0 VC 0: a head after a packet on output 21, whose adaptive VCs west1 to west3 then hold with credits",
               cycle);
      head = add_packet(0, 0, 112, 2, 3'b000, 0);
      while (packets[head].state != DONE) begin
        @(posedge clk);
      end
      wait_cycles(20);
      // the holders stop sending after their heads, so their VCs stay open while their credits come back
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        noted[v] = down_received[21][v];
        holders[v] = add_packet(v + 1, 0, 112, 40, 3'b000, 0);
      end
      while (!all_taken(21, noted)) begin
        @(posedge clk);
      end
      for (int p = 1; p < PORTS; p++) begin
        link_hold[p] = 1'b1;
      end
      wait_cycles(40);
      head = add_packet(0, 0, 113, 2, 3'b000, 0);
      while (packets[head].state != DONE && cycle < packets[head].head_west + 400) begin
        @(posedge clk);
      end
      if (packets[head].state != DONE) begin
        fail("west0 VC 0: head beside the held VCs of output 21 not delivered");
      end else begin
        $display("[%0d] west0 VC 0: head left on output %0d VC %0d after %0d cycles", cycle, packets[head].out_port,
                 packets[head].out_vc, packets[head].head_east - packets[head].head_west);
        if (packets[head].out_port != 22 || packets[head].out_vc == ESCAPE_VC ||
            packets[head].head_east - packets[head].head_west > HEAD_LATENCY_LIMIT) begin
          fail($sformatf("west0 VC 0: head left on output %0d VC %0d after %0d cycles, expected an adaptive VC of output 22 within %0d while output 21 has no VC available to it",
                         packets[head].out_port, packets[head].out_vc, packets[head].head_east - packets[head].head_west,
                         HEAD_LATENCY_LIMIT));
        end
      end
      for (int p = 1; p < PORTS; p++) begin
        link_hold[p] = 1'b0;
      end
      wait_quiet(4000, "own VC choice");
    end
  endtask

  // one port alone on each output sends two-flit packets back to back, and each head takes the lowest adaptive
  // VC available at its grant: VC 0 for five packets, VC 1 for the sixth and seventh while the fifth tail's
  // strobe is on its way, VC 0 again from idle for five more, then VC 1
  task automatic run_sweep();
    int sweep [OUTPUTS][$];
    int expected [RUN_SWEEP];
    $display("[%0d] runs of five two-flit packets on the adaptive VCs of every output", cycle);
    for (int o = 0; o < OUTPUTS; o++) begin
      route_table[TRAFFIC_DESTS + o] = single_route(o);
      table_write(TRAFFIC_DESTS + o, route_table[TRAFFIC_DESTS + o]);
    end
    ring_wait_idle(1000, "sweep routes");
    for (int group = 0; group < OUTPUTS / PORTS; group++) begin
      for (int p = 0; p < PORTS; p++) begin
        int input_vc;
        input_vc = random_below(ADAPTIVE_VCS);
        for (int n = 0; n < RUN_SWEEP; n++) begin
          sweep[PORTS * group + p].push_back(add_packet(p, input_vc, TRAFFIC_DESTS + PORTS * group + p, 2, 3'b000, 0));
        end
      end
      wait_quiet(1000, "run sweep");
    end
    expected = '{0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 1};
    for (int o = 0; o < OUTPUTS; o++) begin
      foreach (sweep[o][n]) begin
        if (packets[sweep[o][n]].out_vc != expected[n]) begin
          fail($sformatf("west%0d alone on output %0d: packet %0d of %0d took VC %0d, expected VC %0d (runs of at most %0d, lowest available VC)",
                         packets[sweep[o][n]].port, o, n + 1, sweep[o].size(), packets[sweep[o][n]].out_vc, expected[n],
                         RUN_PACKETS));
          break;
        end
      end
    end
  endtask

  // run 5: contention for one output
  task automatic test_contention();
    longint owner_counts [ADAPTIVE_VCS];
    int gaps;
    int waiting;
    start_run(40, 12);
    route_table[100] = single_route(5);
    route_table[101] = single_route(9);
    route_table[102] = single_route(17);
    route_table[103] = single_route(25);
    route_table[103][36 +: PORT_W] = 5'd26;
    for (int d = 100; d < 104; d++) begin
      table_write(d, route_table[d]);
    end
    ring_wait_idle(400, "route entries");

    $display("[%0d] two ports on output 5, escape packets on port 0", cycle);
    for (int n = 0; n < 30; n++) begin
      void'(add_packet(0, random_below(ADAPTIVE_VCS), 100, random_range(1, 5), DIMS'(random_below(8)), 0));
      void'(add_packet(0, ESCAPE_VC, 100, random_range(1, 3), DIMS'(random_below(8)), 0));
      void'(add_packet(1, random_below(ADAPTIVE_VCS), 100, random_range(1, 5), DIMS'(random_below(8)), 0));
    end
    wait_quiet(6000, "two ports on one output");

    $display("[%0d] sixteen packets at once to output 9", cycle);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        void'(add_packet(p, v, 101, random_range(3, 6), DIMS'(random_below(8)), 0));
      end
    end
    wait_quiet(6000, "more packets than VCs");

    $display("[%0d] port 0 streams on VC 0 while its VC 1 head waits for output 25", cycle);
    config_write(CFG_STALL_LIMIT, 255);
    ring_wait_idle(400, "stall limit");
    // interleave the owners' packets so that all three own output 25 for the whole case
    link_whole[1] = 1'b0;
    link_whole[2] = 1'b0;
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      owner_counts[v] = down_received[25][v];
      void'(add_packet(1 + v % 2, v / 2, 103, 160, 3'b000, 0));
    end
    while (!all_taken(25, owner_counts)) begin
      @(posedge clk);
    end
    link_whole[0] = 1'b0;
    waiting = add_packet(0, 1, 103, 4, 3'b000, 0);
    void'(add_packet(0, 0, 102, 300, 3'b000, 0));
    while (packets[waiting].head_west == NEVER) begin
      @(posedge clk);
    end
    wait_cycles(40);
    measure_gaps(0, 120, gaps);
    $display("[%0d] port 0 VC 0: %0d gaps in 120 cycles, VC 1 head delivered: %0d", cycle, gaps,
             packets[waiting].next_east > 0);
    if (packets[waiting].next_east > 0) begin
      fail("the VC 1 head did not wait, so the case was not exercised");
    end
    if (gaps != 0) begin
      fail($sformatf("port 0 VC 0 lost rate while VC 1 waited (%0d gaps in 120 cycles)", gaps));
    end
    wait_quiet(8000, "streaming beside a waiting head");

    route_table[104] = single_route(20);
    table_write(104, route_table[104]);
    ring_wait_idle(400, "route entry");
    escape_priority(2, 104, 20);
    escape_priority(PORTS, 104, 20);
    lookup_order();
    check_credits_home("after contention");
  endtask

  // port 0: heads of three VCs wait for their lookups while a lower VC sends single-flit packets
  task automatic lookup_order();
    int stream [$];
    int waiter [NUM_VCS - 1];
    int expected_vc;
    int backlog;
    int latency;
    int later;
    longint last_waiter;
    longint first_waiter;
    longint deadline;
    bit pending;
    for (int k = 0; k < NUM_VCS; k++) begin
      route_table[105 + k] = single_route(14 + k);
      table_write(105 + k, route_table[105 + k]);
    end
    ring_wait_idle(400, "route entries");
    // each stream twice, with the three heads arriving in even and in odd cycles against the port's lookup turns
    for (int round = 0; round < 2 * ESCAPE_VC; round++) begin
      int streamed;
      streamed = round / 2;
      $display("[%0d] west0 VC %0d sends single-flit packets back to back, then heads of the other VCs arrive", cycle,
               streamed);
      stream.delete();
      for (int n = 0; n < LOOKUP_STREAM; n++) begin
        stream.push_back(add_packet(0, streamed, 105 + streamed, 1, 3'b000, 0));
      end
      // one lookup every other cycle against one head a cycle, so the stream's heads pile up
      do begin
        @(posedge clk);
        backlog = 0;
        foreach (stream[n]) begin
          backlog += (packets[stream[n]].next_west > 0 && packets[stream[n]].state != DONE) ? 1 : 0;
        end
      end while (backlog < LOOKUP_BACKLOG);
      if (cycle % 2 != round % 2) begin
        @(posedge clk);
      end
      // the link sends the three heads in the cycles after a stream flit, in VC order from the stream's VC
      for (int k = 0; k < NUM_VCS - 1; k++) begin
        waiter[k] = add_packet(0, (streamed + 1 + k) % NUM_VCS, 105 + (streamed + 1 + k) % NUM_VCS, 1, 3'b000, 0);
      end
      deadline = cycle + 2000;
      do begin
        @(posedge clk);
        pending = 1'b0;
        for (int k = 0; k < NUM_VCS - 1; k++) begin
          pending |= (packets[waiter[k]].state != DONE);
        end
      end while (pending && cycle < deadline);
      last_waiter = 0;
      first_waiter = NEVER;
      for (int k = 0; k < NUM_VCS - 1; k++) begin
        if (packets[waiter[k]].state != DONE) begin
          fail($sformatf("lookup order: west0 VC %0d head not delivered", packets[waiter[k]].vc));
        end else begin
          latency = int'(packets[waiter[k]].head_east - packets[waiter[k]].head_west);
          $display("[%0d] west0 VC %0d head: west pins at %0d, east pins at %0d, %0d cycles", cycle, packets[waiter[k]].vc,
                   packets[waiter[k]].head_west, packets[waiter[k]].head_east, latency);
          if (latency > LOOKUP_WAIT_LIMIT) begin
            fail($sformatf("lookup order: west0 VC %0d head took %0d cycles from the west pins to the east pins beside a stream on VC %0d, the bound is %0d",
                           packets[waiter[k]].vc, latency, streamed, LOOKUP_WAIT_LIMIT));
          end
          if (packets[waiter[k]].head_east > last_waiter) begin
            last_waiter = packets[waiter[k]].head_east;
          end
          if (packets[waiter[k]].head_east < first_waiter) begin
            first_waiter = packets[waiter[k]].head_east;
          end
        end
      end
      // the heads leave in round-robin order from the VC after the stream's
      for (int k = 0; k < NUM_VCS - 1; k++) begin
        later = 0;
        for (int m = 0; m < NUM_VCS - 1; m++) begin
          if (m != k && packets[waiter[m]].head_east < packets[waiter[k]].head_east) begin
            later++;
          end
        end
        expected_vc = (streamed + 1 + k) % NUM_VCS;
        if (later != k) begin
          fail($sformatf("lookup order: west0 VC %0d head left in place %0d of three, expected place %0d (order from VC %0d after a lookup of VC %0d)",
                         expected_vc, later + 1, k + 1, (streamed + 1) % NUM_VCS, streamed));
        end
      end
      // the three heads are loaded at three turns in a row, so no head of the stream leaves between them
      foreach (stream[n]) begin
        if (packets[stream[n]].head_east > first_waiter && packets[stream[n]].head_east < last_waiter) begin
          fail($sformatf("lookup order: a head of the stream on west0 VC %0d left at cycle %0d, between the waiting heads (cycles %0d to %0d)",
                         streamed, packets[stream[n]].head_east, first_waiter, last_waiter));
          break;
        end
      end
      if (packets[stream[LOOKUP_STREAM - 1]].head_east != NEVER && packets[stream[LOOKUP_STREAM - 1]].head_east < last_waiter) begin
        fail($sformatf("lookup order: the stream on west0 VC %0d ended before the waiting heads left, so the case was not exercised",
                       streamed));
      end
      wait_quiet(2000, "lookup order");
    end

    // every VC of west0 keeps heads waiting for lookups, so the lookups and the heads on the east pins go round
    // the VCs in order, one VC after the other
    $display("[%0d] west0 sends single-flit packets on all four VCs, more heads than lookups", cycle);
    stream.delete();
    for (int n = 0; n < LOOKUP_ROUNDS; n++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        stream.push_back(add_packet(0, v, 105 + v, 1, 3'b000, 0));
      end
    end
    do begin
      @(posedge clk);
      backlog = 0;
      foreach (stream[n]) begin
        backlog += (packets[stream[n]].next_west > 0 && packets[stream[n]].state != DONE) ? 1 : 0;
      end
    end while (backlog < LOOKUP_BACKLOG * NUM_VCS / 2);
    deadline = cycle;
    wait_quiet(4000, "lookup order on all VCs");
    last_waiter = 0;
    foreach (stream[n]) begin
      if (packets[stream[n]].head_west > last_waiter) begin
        last_waiter = packets[stream[n]].head_west;
      end
    end
    stream.sort() with (packets[item].head_east);
    later = 0;
    expected_vc = -1;
    foreach (stream[n]) begin
      if (packets[stream[n]].head_east > deadline && packets[stream[n]].head_east < last_waiter) begin
        if (expected_vc >= 0 && packets[stream[n]].vc != expected_vc && later < 4) begin
          fail($sformatf("lookup order: with every VC waiting, a head of west0 VC %0d left at cycle %0d after one of VC %0d, expected VC %0d",
                         packets[stream[n]].vc, packets[stream[n]].head_east, packets[stream[n - 1]].vc, expected_vc));
          later++;
        end
        expected_vc = (packets[stream[n]].vc + 1) % NUM_VCS;
      end
    end
    $display("[%0d] west0 heads left in round-robin order of their VCs from cycle %0d to %0d", cycle, deadline, last_waiter);
  endtask

  // escape-class packets of several ports on one output whose credits return every 16 cycles
  task automatic escape_priority(int contenders, int dest, int out);
    int left [PORTS];
    // grants to other ports since each port's last grant
    int served [PORTS];
    int total;
    longint deadline;
    $display("[%0d] %0d ports send escape packets to output %0d, one credit every 16 cycles", cycle, contenders, out);
    empty_escape_counter(3, dest, out);
    watch_output = out;
    watch_vc = ESCAPE_VC;
    watch_count = 0;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      left[p] = 0;
      served[p] = 0;
    end
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < contenders; p++) begin
        void'(add_packet(p, ESCAPE_VC, dest, 1, DIMS'(random_below(8)), 0));
        left[p]++;
        total++;
      end
    end
    wait_cycles(60);
    down_pace[out] = 16;
    drain_enable[out] = 1'b1;
    deadline = cycle + 3000;
    while (watch_count < total && cycle < deadline) begin
      @(posedge clk);
    end
    // the output's port priority moves to the next port after each head grant
    for (int k = 0; k < watch_count; k++) begin
      int p;
      p = watch_port[k];
      left[p]--;
      for (int q = 0; q < contenders; q++) begin
        if (q == p) begin
          served[q] = 0;
        end else if (left[q] > 0) begin
          served[q]++;
          if (served[q] == contenders) begin
            fail($sformatf("west%0d: waiting escape packet passed over by %0d grants on output %0d (cycle %0d)", q,
                           contenders, out, watch_cycle[k]));
          end
        end
      end
    end
    $display("[%0d] %0d grants on output %0d VC %0d in port order", cycle, watch_count, out, ESCAPE_VC);
    watch_output = -1;
    down_pace[out] = 0;
    wait_quiet(4000, "escape packets of several ports");
  endtask

  // run 6: a tail held at east0 while another port wants the same output
  task automatic test_tail_hold();
    start_run(40, 12);
    route_table[100] = single_route(12);
    table_write(100, route_table[100]);
    ring_wait_idle(400, "route entry");
    tail_hold_cycles = 30;
    ready_mode[0] = READY_TAIL_HOLD;
    $display("[%0d] east0 holds each tail for %0d cycles, port 1 targets the same output", cycle, tail_hold_cycles);
    for (int round = 0; round < 12; round++) begin
      void'(add_packet(0, random_below(ADAPTIVE_VCS), 100, random_range(2, 4), DIMS'(random_below(8)), 0));
      void'(add_packet(0, random_below(ADAPTIVE_VCS), 100, random_range(1, 3), DIMS'(random_below(8)), 0));
      for (int n = 0; n < 6; n++) begin
        void'(add_packet(1, random_below(ADAPTIVE_VCS), 100, random_range(1, 3), DIMS'(random_below(8)), 0));
      end
      wait_quiet(4000, "held tail");
    end
    ready_mode[0] = READY_ON;
    handover();
    check_credits_home("after held tails");
  endtask

  // an output VC passes to a waiting head of another port a fixed time after the owner's tail leaves
  task automatic handover();
    int outs [2];
    int owner [2];
    int waiter [2];
    longint noted [2][ADAPTIVE_VCS];
    int input_vc;
    longint deadline;
    bit pending;
    outs[0] = 6;
    outs[1] = 25;
    for (int k = 0; k < 2; k++) begin
      route_table[108 + k] = single_route(outs[k]);
      table_write(108 + k, route_table[108 + k]);
    end
    ring_wait_idle(400, "route entries");
    ready_mode[0] = READY_TAIL_HOLD;
    ready_mode[2] = READY_TAIL_HOLD;
    for (int w = 0; w < NUM_VCS; w++) begin
      $display("[%0d] outputs %0d and %0d VC %0d: ports 1 and 3 wait while ports 0 and 2 hold a tail", cycle, outs[0],
               outs[1], w);
      // leave credits on adaptive VC w alone: the other pair's waiting port spends all, VC w gets them back
      if (w < ESCAPE_VC) begin
        for (int k = 0; k < 2; k++) begin
          for (int u = 0; u < ADAPTIVE_VCS; u++) begin
            drain_block[outs[k]][u] = 1'b1;
            noted[k][u] = down_received[outs[k]][u];
            void'(add_packet(3 - 2 * k, u, 108 + k, ALLOTMENT, 3'b000, 0));
          end
        end
        for (int k = 0; k < 2; k++) begin
          for (int u = 0; u < ADAPTIVE_VCS; u++) begin
            wait_received(outs[k], u, noted[k][u], ALLOTMENT, 600, "handover");
          end
          drain_block[outs[k]][w] = 1'b0;
        end
        for (int k = 0; k < 2; k++) begin
          wait_credits_back(outs[k], w, 300, "handover");
        end
        wait_cycles(6);
      end

      // the owner's tail is held on its east link while the other port's head waits for the same VC
      input_vc = (w == ESCAPE_VC) ? ESCAPE_VC : random_below(ADAPTIVE_VCS);
      for (int k = 0; k < 2; k++) begin
        owner[k] = add_packet(2 * k, input_vc, 108 + k, 2, 3'b000, 0);
      end
      while (packets[owner[0]].head_east == NEVER || packets[owner[1]].head_east == NEVER) begin
        @(posedge clk);
      end
      for (int k = 0; k < 2; k++) begin
        waiter[k] = add_packet(2 * k + 1, input_vc, 108 + k, 1, 3'b000, 0);
      end
      deadline = cycle + 400;
      do begin
        @(posedge clk);
        pending = 1'b0;
        for (int k = 0; k < 2; k++) begin
          pending |= (packets[waiter[k]].state != DONE);
        end
      end while (pending && cycle < deadline);
      for (int k = 0; k < 2; k++) begin
        if (packets[waiter[k]].state != DONE || packets[owner[k]].state != DONE) begin
          fail($sformatf("handover on output %0d VC %0d: packets not delivered", outs[k], w));
        end else begin
          $display("[%0d] west%0d head on output %0d VC %0d %0d cycles after the tail of west%0d", cycle, 2 * k + 1,
                   packets[waiter[k]].out_port, packets[waiter[k]].out_vc,
                   packets[waiter[k]].head_east - packets[owner[k]].tail_east, 2 * k);
          if (packets[owner[k]].out_vc != w || packets[waiter[k]].out_vc != w) begin
            fail($sformatf("handover on output %0d: VCs %0d and %0d taken, expected VC %0d for both", outs[k],
                           packets[owner[k]].out_vc, packets[waiter[k]].out_vc, w));
          end else if (packets[waiter[k]].head_east - packets[owner[k]].tail_east != HANDOVER_CYCLES) begin
            fail($sformatf("handover on output %0d VC %0d: west%0d head left %0d cycles after the tail of west%0d, expected %0d",
                           outs[k], w, 2 * k + 1, packets[waiter[k]].head_east - packets[owner[k]].tail_east, 2 * k,
                           HANDOVER_CYCLES));
          end
        end
      end

      // give the spent credits back
      for (int k = 0; k < 2; k++) begin
        for (int u = 0; u < ADAPTIVE_VCS; u++) begin
          drain_block[outs[k]][u] = 1'b0;
        end
      end
      for (int k = 0; k < 2; k++) begin
        for (int u = 0; u < ADAPTIVE_VCS; u++) begin
          wait_credits_back(outs[k], u, 300, "handover");
        end
      end
      wait_quiet(1000, "handover");
    end
    ready_mode[0] = READY_ON;
    ready_mode[2] = READY_ON;
  endtask

  // empty the escape VC counter of an output: drain off, a full allotment of single-flit packets
  task automatic empty_escape_counter(int port, int dest, int out);
    longint noted;
    drain_enable[out] = 1'b0;
    noted = down_received[out][ESCAPE_VC];
    for (int n = 0; n < ALLOTMENT; n++) begin
      void'(add_packet(port, ESCAPE_VC, dest, 1, 3'b000, 0));
    end
    while (down_received[out][ESCAPE_VC] < noted + ALLOTMENT) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  // timed-out heads of two input VCs beside their port's escape stream, escape credits returned one at a time
  task automatic escape_turn();
    longint taken_3 [ADAPTIVE_VCS];
    longint taken_4 [ADAPTIVE_VCS];
    int left [NUM_VCS];
    // grants to other input VCs since each VC's last grant
    int served [NUM_VCS];
    longint deadline;
    $display("[%0d] port 0: timed-out heads on VC 0 and 1 and an escape stream on output 6, one escape credit every 12 cycles",
             cycle);
    config_write(CFG_STALL_LIMIT, 8);
    ring_wait_idle(400, "stall limit");
    drain_enable[3] = 1'b0;
    drain_enable[4] = 1'b0;
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      taken_3[v] = down_received[3][v];
      taken_4[v] = down_received[4][v];
    end
    for (int p = 1; p <= 2; p++) begin
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        void'(add_packet(p, v, 101, 24, 3'b000, 0));
      end
    end
    while (!all_taken(3, taken_3) || !all_taken(4, taken_4)) begin
      @(posedge clk);
    end
    empty_escape_counter(3, 100, 6);
    watch_output = 6;
    watch_vc = ESCAPE_VC;
    watch_count = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      left[v] = 0;
      served[v] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (v != 2) begin
          void'(add_packet(0, v, 100, 1, 3'b000, 0));
          left[v]++;
        end
      end
    end
    wait_cycles(60);
    down_pace[6] = 12;
    drain_enable[6] = 1'b1;
    deadline = cycle + 3000;
    while (watch_count < 24 && cycle < deadline) begin
      @(posedge clk);
    end
    // round robin over the three waiting input VCs: none is passed over by three grants
    for (int k = 0; k < watch_count; k++) begin
      int v;
      v = packets[watch_packet[k]].vc;
      left[v]--;
      for (int u = 0; u < NUM_VCS; u++) begin
        if (u == v) begin
          served[u] = 0;
        end else if (left[u] > 0) begin
          served[u]++;
          if (served[u] == 3) begin
            fail($sformatf("port 0 VC %0d: waiting escape-class head passed over by three grants on output 6 (cycle %0d)",
                           u, watch_cycle[k]));
          end
        end
      end
    end
    $display("[%0d] %0d grants on output 6 VC %0d in turn", cycle, watch_count, ESCAPE_VC);
    watch_output = -1;
    down_pace[6] = 0;
    drain_enable[3] = 1'b1;
    drain_enable[4] = 1'b1;
    wait_quiet(4000, "timed-out heads beside an escape stream");
  endtask

  // West1's VC 2 streams to output 14, then west3 streams on the escape VC of output 13 until its owner runs ahead
  task automatic start_marked_contention(output int busy, output int owner_last);
    int owner_stream [$];
    busy = add_packet(1, ADAPTIVE_VCS - 1, 109, CLAIM_BUSY_LENGTH, 3'b000, 0);
    while (packets[busy].next_east < 8) begin
      @(posedge clk);
    end
    for (int n = 0; n < CLAIM_STREAM; n++) begin
      owner_stream.push_back(add_packet(3, ESCAPE_VC, 102, CLAIM_LENGTH, 3'b000, 0));
    end
    while (packets[owner_stream[CLAIM_OWNER_AHEAD]].state != DONE) begin
      @(posedge clk);
    end
    owner_last = owner_stream[CLAIM_STREAM - 1];
  endtask

  // Two marked input VCs of west1 wait for the escape VC of output 13 that west3 streams on: its escape VC with a
  // stream of escape heads, each of which claims, and a head of VC 0 in the escape class. VC 2 streams adaptive
  // packets to output 14 between west1's passes, which leaves the request pointer on the escape VC, so only the
  // marked VCs' own pointer serves VC 0 within its bound (Requests, Claims of escape VCs).
  task automatic marked_order();
    int owner_last;
    int queued [$];
    int busy;
    int waiting;
    int latency;
    longint deadline;
    bit whole [PORTS];
    whole = link_whole;
    $display("[%0d] west1: a head of VC 0 and a stream on the escape VC both wait for the escape VC of output 13, west3 streams on it, VC 2 streams to output 14",
             cycle);
    link_whole[1] = 1'b0;
    start_marked_contention(busy, owner_last);
    for (int n = 0; n < MARKED_STREAM; n++) begin
      queued.push_back(add_packet(1, ESCAPE_VC, 102, CLAIM_LENGTH, 3'b000, 0));
    end
    // the escape VC's heads claim first; destination 110 has no candidate for mask 001
    while (packets[queued[1]].head_west == NEVER) begin
      @(posedge clk);
    end
    waiting = add_packet(1, 0, 110, CLAIM_LENGTH, 3'b001, 0);
    deadline = cycle + 2000;
    while (packets[waiting].state != DONE && cycle < deadline) begin
      @(posedge clk);
    end
    if (packets[waiting].state != DONE) begin
      fail("marked order: west1 VC 0 head not delivered beside the escape stream of its own port");
    end else begin
      latency = int'(packets[waiting].head_east - packets[waiting].head_west);
      $display("[%0d] west1 VC 0 escape head: west pins at %0d, east pins at %0d on output %0d VC %0d, %0d cycles", cycle,
               packets[waiting].head_west, packets[waiting].head_east, packets[waiting].out_port,
               packets[waiting].out_vc, latency);
      if (latency > MARKED_BOUND) begin
        fail($sformatf("marked order: west1 VC 0 head took %0d cycles from the west pins to the east pins beside marked escape heads of its port, the bound is %0d",
                       latency, MARKED_BOUND));
      end else if (packets[queued[MARKED_STREAM - 1]].head_east < packets[waiting].head_east ||
          packets[owner_last].head_east < packets[waiting].head_east ||
          packets[busy].tail_east < packets[waiting].head_east) begin
        fail("marked order: a stream ended before west1 VC 0 left, so the case was not exercised");
      end
    end
    wait_quiet(4000, "marked order");

    // both marked VCs stream: each marked grant moves the marked pointer past its VC, so west1's heads on the
    // escape VC alternate between VC 0 and the escape VC while both streams have heads waiting
    $display("[%0d] west1: streams on VC 0 and on the escape VC both wait for the escape VC of output 13, west3 streams on it, VC 2 streams to output 14",
             cycle);
    start_marked_contention(busy, owner_last);
    queued.delete();
    for (int n = 0; n < MARKED_STREAM; n++) begin
      queued.push_back(add_packet(1, ESCAPE_VC, 102, CLAIM_LENGTH, 3'b000, 0));
      queued.push_back(add_packet(1, 0, 110, CLAIM_LENGTH, 3'b001, 0));
    end
    wait_quiet(4000, "marked streams");
    begin
      int order [$];
      longint contended;
      int passed;
      int counted [2];
      // heads in east order while west3 still streams: a head that follows one of its own VC passed over the
      // other marked VC if that VC's front head was on the west pins before the first and left after the second
      order = queued;
      order.sort() with (packets[item].head_east);
      contended = packets[owner_last].head_east;
      passed = 0;
      counted[0] = 0;
      counted[1] = 0;
      foreach (order[n]) begin
        if (packets[order[n]].head_east <= contended) begin
          counted[(packets[order[n]].vc == 0) ? 0 : 1]++;
        end
        if (n > 0 && packets[order[n]].head_east <= contended && packets[order[n]].vc == packets[order[n - 1]].vc) begin
          bit skipped;
          skipped = 1'b0;
          foreach (queued[k]) begin
            if (packets[queued[k]].vc != packets[order[n]].vc &&
                packets[queued[k]].head_west < packets[order[n - 1]].head_east &&
                packets[queued[k]].head_east > packets[order[n]].head_east) begin
              skipped = 1'b1;
            end
          end
          passed += skipped;
        end
      end
      $display("[%0d] west1 marked streams: %0d heads of VC 0 and %0d of the escape VC while west3 streamed, a marked VC passed over %0d times",
               cycle, counted[0], counted[1], passed);
      if (counted[0] < MARKED_STREAM / 2 || counted[1] < MARKED_STREAM / 2) begin
        fail("marked order: west3's stream ended before west1's streams had taken turns, so the case was not exercised");
      end
      if (passed > 0) begin
        fail($sformatf("marked order: west1 sent a head of one marked VC right after another of the same VC %0d times while the other marked VC waited",
                       passed));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      link_whole[p] = whole[p];
    end
  endtask

  // a stream of three-flit escape-class packets on each adaptive VC of west2: each head follows its predecessor's
  // tail on the escape VC of output 13 before the availability bits show that VC again; one head may take the
  // longer table turn
  task automatic escape_class_streams();
    int first;
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      first = packets.size();
      for (int n = 0; n < 12; n++) begin
        void'(add_packet(2, v, 110, 3, 3'b001, 0));
      end
      wait_quiet(2000, "escape-class stream");
      $display("[%0d] west2 VC %0d: 12 three-flit escape-class packets in %0d cycles from the first head to the last tail",
               cycle, v, packets[first + 11].tail_east - packets[first].head_east + 1);
      if (packets[first].out_vc != ESCAPE_VC || packets[first].out_port != 13) begin
        fail($sformatf("west2 VC %0d: escape-class packet left on output %0d VC %0d, expected the escape VC of output 13", v,
                       packets[first].out_port, packets[first].out_vc));
      end else if (packets[first + 11].tail_east - packets[first].head_east + 1 > 12 * 3 + 1) begin
        fail($sformatf("west2 VC %0d alone on the escape VC of output 13: 12 three-flit packets took %0d cycles, expected at most %0d",
                       v, packets[first + 11].tail_east - packets[first].head_east + 1, 12 * 3 + 1));
      end
    end
  endtask

  // run 7: heads stall into the escape VC

  task automatic test_escape();
    longint taken_3 [ADAPTIVE_VCS];
    longint taken_4 [ADAPTIVE_VCS];
    int victims [4];
    int gaps;
    int limit;
    int first;
    int length;
    start_run(40, 12);
    // destination 100: minimal outputs 3 and 4, escape output 6
    route_table[100] = '0;
    route_table[100][0 +: CAND_W] = candidate_field(3, 1'b0, 0);
    route_table[100][CAND_W +: CAND_W] = candidate_field(4, 1'b0, 1);
    route_table[100][36 +: PORT_W] = 5'd6;
    route_table[101] = route_table[100];
    route_table[102] = single_route(13);
    table_write(100, route_table[100]);
    table_write(101, route_table[101]);
    table_write(102, route_table[102]);
    ring_wait_idle(400, "route entries");
    for (int round = 0; round < 2; round++) begin
      limit = (round == 0) ? STALL_LIMIT_RESET : random_range(12, 40);
      if (round == 1) begin
        config_write(CFG_STALL_LIMIT, limit);
        ring_wait_idle(400, "stall limit");
      end
      $display("[%0d] outputs 3 and 4 blocked, stall limit %0d", cycle, limit);
      drain_enable[3] = 1'b0;
      drain_enable[4] = 1'b0;
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        taken_3[v] = down_received[3][v];
        taken_4[v] = down_received[4][v];
      end
      for (int p = 1; p <= 2; p++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          void'(add_packet(p, v, 101, 24, 3'b000, 0));
        end
      end
      while (!all_taken(3, taken_3) || !all_taken(4, taken_4)) begin
        @(posedge clk);
      end
      wait_cycles(20);
      for (int n = 0; n < 4; n++) begin
        victims[n] = add_packet(n == 3 ? 3 : 0, n % ADAPTIVE_VCS, 100, random_range(1, 4), DIMS'(random_below(8)), 0);
      end
      while (!(packets[victims[0]].tail_east != NEVER && packets[victims[1]].tail_east != NEVER &&
            packets[victims[2]].tail_east != NEVER && packets[victims[3]].tail_east != NEVER)) begin
        @(posedge clk);
      end
      for (int n = 0; n < 4; n++) begin
        longint waited;
        waited = packets[victims[n]].head_east - packets[victims[n]].head_west;
        $display("[%0d] blocked packet %0d left on output %0d VC %0d after %0d cycles", cycle, victims[n],
                 packets[victims[n]].out_port, packets[victims[n]].out_vc, waited);
        if (packets[victims[n]].out_vc != ESCAPE_VC || packets[victims[n]].out_port != 6) begin
          fail($sformatf("blocked packet %0d did not move to the escape VC of output 6", victims[n]));
        end
        if (waited < limit || waited > limit + 4 * HEAD_LATENCY_LIMIT) begin
          fail($sformatf("blocked packet %0d waited %0d cycles with a stall limit of %0d", victims[n], waited, limit));
        end
      end
      drain_enable[3] = 1'b1;
      drain_enable[4] = 1'b1;
      wait_quiet(4000, "escape");
    end

    $display("[%0d] two-flit packets back to back on the escape VC", cycle);
    for (int n = 0; n < 60; n++) begin
      void'(add_packet(3, ESCAPE_VC, 102, 2, DIMS'(random_below(8)), 0));
    end
    while (!(east_transfers[3] > 0 && packets[packets.size() - 60].next_east > 0)) begin
      @(posedge clk);
    end
    first = packets.size() - 60;
    wait_cycles(24);
    measure_gaps(3, 64, gaps);
    $display("[%0d] escape VC stream: %0d gaps in 64 cycles", cycle, gaps);
    $display("FIGURE escape_short_gbps %0.2f", port_gbps(64 - gaps, 64));
    wait_quiet(4000, "escape stream");
    // the first run of five packets on the idle output VC goes back to back
    if (packets[first + 4].tail_east - packets[first].head_east != 9) begin
      fail($sformatf("the first five two-flit escape packets took %0d cycles, expected 10",
                     packets[first + 4].tail_east - packets[first].head_east + 1));
    end
    // with no claim the owner's reuse of the escape VC has no limit, so all 60 packets go back to back
    $display("[%0d] escape VC stream: 60 two-flit packets in %0d cycles from the first head to the last tail", cycle,
             packets[first + 59].tail_east - packets[first].head_east + 1);
    if (packets[first + 59].tail_east - packets[first].head_east != 119) begin
      fail($sformatf("one port alone on the escape VC of output 13: 60 two-flit packets took %0d cycles, expected 120",
                     packets[first + 59].tail_east - packets[first].head_east + 1));
    end
    // packets of 3 to 5 flits follow each other on the escape VC too, each head while its predecessor's tail
    // is in flight; their heads arrive in even and odd cycles, so one head may take the longer table turn
    first = packets.size();
    length = 0;
    for (int n = 0; n < 30; n++) begin
      void'(add_packet(3, ESCAPE_VC, 102, 3 + n % 3, 3'b000, 0));
      length += 3 + n % 3;
    end
    wait_quiet(4000, "escape stream of longer packets");
    $display("[%0d] escape VC stream: 30 packets of 3 to 5 flits, %0d flits in %0d cycles from the first head to the last tail",
             cycle, length, packets[first + 29].tail_east - packets[first].head_east + 1);
    if (packets[first + 29].tail_east - packets[first].head_east + 1 > length + 1) begin
      fail($sformatf("one port alone on the escape VC of output 13: 30 packets of %0d flits in all took %0d cycles",
                     length, packets[first + 29].tail_east - packets[first].head_east + 1));
    end
    escape_turn();
    config_write(CFG_STALL_LIMIT, STALL_LIMIT_RESET);
    ring_wait_idle(400, "stall limit");
    timer_at_front();
    // destination 109 routes the claimant's own adaptive streams to output 14, destination 110 has only a
    // non-minimal candidate in dimension 0 and the escape output 13
    route_table[109] = single_route(14);
    table_write(109, route_table[109]);
    route_table[110] = '0;
    route_table[110][0 +: CAND_W] = candidate_field(9, 1'b1, 0);
    route_table[110][36 +: PORT_W] = 5'd13;
    table_write(110, route_table[110]);
    ring_wait_idle(400, "route entries");
    escape_claim(3, 4'b0001, -1, -1, ESCAPE_VC);
    escape_claim(0, 4'b1110, -1, -1, ESCAPE_VC);
    escape_claim(3, 4'b0111, -1, -1, ESCAPE_VC);
    escape_claim(0, 4'b0100, 3, -1, ESCAPE_VC);
    escape_claim(3, 4'b0010, -1, 1, ESCAPE_VC);
    marked_order();
    escape_class_streams();
    escape_claim(1, 4'b1001, -1, -1, ADAPTIVE_VCS - 1);
    check_credits_home("after escape");
  endtask

  // escape heads of other ports claim the escape VC of output 13 while one port streams two-flit packets on it;
  // another port may stream adaptive packets to output 13, and a claimant's port may stream on its adaptive VCs
  task automatic escape_claim(int owner, logic [PORTS-1:0] claimants, int adaptive_port, int busy_port, int claimant_vc);
    int stream [$];
    int beside [$];
    int claim [PORTS];
    int latency;
    longint last_claim;
    longint deadline;
    bit pending;
    bit whole [PORTS];
    whole = link_whole;
    $display("[%0d] west%0d streams two-flit packets on the escape VC of output 13, claimants %b on VC %0d wait for it%s%s",
             cycle, owner, claimants, claimant_vc,
             (adaptive_port >= 0) ? $sformatf(", west%0d streams adaptive packets to output 13", adaptive_port) : "",
             (busy_port >= 0) ? $sformatf(", west%0d streams on its adaptive VCs to output 14", busy_port) : "");
    stream.delete();
    beside.delete();
    if (busy_port >= 0) begin
      link_whole[busy_port] = 1'b0;
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        beside.push_back(add_packet(busy_port, v, 109, CLAIM_BUSY_LENGTH, 3'b000, 0));
      end
      while (packets[beside[ADAPTIVE_VCS - 1]].next_east < 8) begin
        @(posedge clk);
      end
    end
    if (adaptive_port >= 0) begin
      link_whole[adaptive_port] = 1'b0;
      for (int n = 0; n < CLAIM_STREAM; n++) begin
        for (int v = 0; v < ADAPTIVE_VCS; v++) begin
          beside.push_back(add_packet(adaptive_port, v, 102, CLAIM_LENGTH, 3'b000, 0));
        end
      end
    end
    for (int n = 0; n < CLAIM_STREAM; n++) begin
      stream.push_back(add_packet(owner, ESCAPE_VC, 102, CLAIM_LENGTH, 3'b000, 0));
    end
    // the owner reuses the VC with its tails pending
    while (packets[stream[CLAIM_OWNER_AHEAD]].state != DONE) begin
      @(posedge clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      claim[p] = -1;
      if (claimants[p]) begin
        // destination 110 has no candidate for mask 001, so a head of an adaptive VC is in the escape class
        claim[p] = (claimant_vc == ESCAPE_VC) ? add_packet(p, ESCAPE_VC, 102, CLAIM_LENGTH, 3'b000, 0)
                                              : add_packet(p, claimant_vc, 110, CLAIM_LENGTH, 3'b001, 0);
      end
    end
    deadline = cycle + 2000;
    do begin
      @(posedge clk);
      pending = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        pending |= (claim[p] >= 0 && packets[claim[p]].state != DONE);
      end
    end while (pending && cycle < deadline);
    last_claim = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (claim[p] >= 0) begin
        if (packets[claim[p]].state != DONE) begin
          fail($sformatf("escape claim: west%0d packet not delivered beside the stream of west%0d", p, owner));
        end else begin
          latency = int'(packets[claim[p]].head_east - packets[claim[p]].head_west);
          $display("[%0d] west%0d escape head: west pins at %0d, east pins at %0d on output %0d VC %0d, %0d cycles", cycle, p,
                   packets[claim[p]].head_west, packets[claim[p]].head_east, packets[claim[p]].out_port,
                   packets[claim[p]].out_vc, latency);
          if (latency > CLAIM_BOUND) begin
            fail($sformatf("escape claim: west%0d head took %0d cycles from the west pins to the east pins while west%0d streamed on its escape VC, the bound is %0d",
                           p, latency, owner, CLAIM_BOUND));
          end
          if (packets[claim[p]].head_east > last_claim) begin
            last_claim = packets[claim[p]].head_east;
          end
        end
      end
    end
    if (packets[stream[CLAIM_STREAM - 1]].head_east != NEVER && packets[stream[CLAIM_STREAM - 1]].head_east < last_claim) begin
      fail($sformatf("escape claim: the stream of west%0d ended before the claimants left, so the case was not exercised",
                     owner));
    end
    if (beside.size() > 0) begin
      pending = 1'b0;
      foreach (beside[n]) begin
        pending |= (packets[beside[n]].tail_east > last_claim);
      end
      if (!pending) begin
        fail("escape claim: the adaptive streams ended before the claimants left, so the case was not exercised");
      end
    end
    wait_quiet(4000, "escape claim");
    for (int p = 0; p < PORTS; p++) begin
      link_whole[p] = whole[p];
    end
  endtask

  // a head queued behind a stalled packet of its VC starts its stall timer only at the front
  task automatic timer_at_front();
    int first [PORTS];
    int second [PORTS];
    longint noted [PORTS][ADAPTIVE_VCS];
    longint released;
    longint deadline;
    bit pending;
    for (int p = 0; p < PORTS; p++) begin
      route_table[112 + p] = single_route(8 * p + 5);
      table_write(112 + p, route_table[112 + p]);
      route_table[116 + p] = single_route(8 * p + 7);
      table_write(116 + p, route_table[116 + p]);
    end
    ring_wait_idle(400, "route entries");
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      $display("[%0d] VC %0d: a head waits behind a packet stalled for %0d cycles, then at the front", cycle, v,
               STALL_LIMIT_RESET + 60);
      // spend the adaptive credits of output 8p + 7 from the port's other VCs
      for (int p = 0; p < PORTS; p++) begin
        for (int u = 0; u < ADAPTIVE_VCS; u++) begin
          drain_block[8 * p + 7][u] = 1'b1;
          noted[p][u] = down_received[8 * p + 7][u];
          void'(add_packet(p, (v + 1 + u % 2) % ADAPTIVE_VCS, 116 + p, ALLOTMENT, 3'b000, 0));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int u = 0; u < ADAPTIVE_VCS; u++) begin
          wait_received(8 * p + 7, u, noted[p][u], ALLOTMENT, 600, "timer at the front");
        end
      end

      // the first packet stops after its allotment on output 8p + 5, the second waits behind it
      for (int p = 0; p < PORTS; p++) begin
        drain_enable[8 * p + 5] = 1'b0;
        first[p] = add_packet(p, v, 112 + p, 2 * ALLOTMENT, 3'b000, 0);
        second[p] = add_packet(p, v, 116 + p, 1, 3'b000, 0);
      end
      wait_cycles(STALL_LIMIT_RESET + 60);
      for (int p = 0; p < PORTS; p++) begin
        drain_enable[8 * p + 5] = 1'b1;
      end
      // the second head reaches the front and waits there for credits, fewer cycles than the stall limit
      wait_cycles(40);
      released = cycle;
      for (int p = 0; p < PORTS; p++) begin
        for (int u = 0; u < ADAPTIVE_VCS; u++) begin
          drain_block[8 * p + 7][u] = 1'b0;
        end
      end
      deadline = cycle + 400;
      do begin
        @(posedge clk);
        pending = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          pending |= (packets[second[p]].state != DONE);
        end
      end while (pending && cycle < deadline);
      for (int p = 0; p < PORTS; p++) begin
        if (packets[second[p]].state != DONE) begin
          fail($sformatf("west%0d VC %0d: head behind a stalled packet not delivered", p, v));
        end else begin
          $display("[%0d] west%0d VC %0d: head left on output %0d VC %0d, %0d cycles after the first packet's tail", cycle,
                   p, v, packets[second[p]].out_port, packets[second[p]].out_vc,
                   packets[second[p]].head_east - packets[first[p]].tail_east);
          if (packets[first[p]].tail_east >= released) begin
            fail($sformatf("west%0d VC %0d: the stalled packet ended after its follower's output got credits", p, v));
          end
          if (packets[second[p]].head_east <= released) begin
            fail($sformatf("west%0d VC %0d: the head left before its output had credits, so it never waited at the front",
                           p, v));
          end
          if (packets[second[p]].out_vc == ESCAPE_VC) begin
            fail($sformatf("west%0d VC %0d: head moved to the escape VC after waiting %0d cycles at the front, below the stall limit of %0d",
                           p, v, packets[second[p]].head_east - packets[first[p]].tail_east, STALL_LIMIT_RESET));
          end
        end
      end
      wait_quiet(2000, "timer at the front");
      for (int p = 0; p < PORTS; p++) begin
        wait_credits_back(8 * p + 5, 0, 300, "timer at the front");
        for (int u = 0; u < ADAPTIVE_VCS; u++) begin
          wait_credits_back(8 * p + 7, u, 300, "timer at the front");
        end
      end
    end
  endtask

  // credits returned to one port's upstream partner
  function automatic longint west_credits(int port);
    longint total;
    total = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      total += link_received[port][v];
    end
    return total;
  endfunction

  // with ready low from the first head, a port takes 4 grants: output register and 3 queue entries
  task automatic egress_room(int port, int dest, bit mixed);
    longint noted;
    int last;
    int granted;
    ready_mode[port] = READY_OFF;
    wait_cycles(4);
    noted = west_credits(port);
    if (mixed) begin
      // a two-flit packet, then single-flit packets of the escape input VC
      last = add_packet(port, random_below(ADAPTIVE_VCS), dest, 2, 3'b000, 0);
      for (int n = 0; n < 6; n++) begin
        last = add_packet(port, ESCAPE_VC, dest, 1, 3'b000, 0);
      end
    end else begin
      last = add_packet(port, random_below(ADAPTIVE_VCS), dest, 12, 3'b000, 0);
    end
    while (packets[last].next_west < packets[last].length) begin
      @(posedge clk);
    end
    wait_cycles(60);
    granted = int'(west_credits(port) - noted);
    $display("[%0d] east%0d not ready: %0d flits granted (%s)", cycle, port, granted,
             mixed ? "two input VCs" : "one long packet");
    if (granted != 4) begin
      fail($sformatf("east%0d not ready: %0d flits granted, expected 4 (output register and three queue entries)",
                     port, granted));
    end
    ready_mode[port] = READY_ON;
    wait_quiet(2000, "grant queue room");
  endtask

  // run 8: two ports on one output, each ready half the time
  task automatic test_backpressure();
    start_run(40, 12);
    route_table[100] = single_route(7);
    table_write(100, route_table[100]);
    route_table[101] = single_route(11);
    table_write(101, route_table[101]);
    ring_wait_idle(400, "route entries");
    $display("[%0d] grant queue room with each east link not ready", cycle);
    for (int p = 0; p < PORTS; p++) begin
      egress_room(p, 101, 1'b0);
      egress_room(p, 101, 1'b1);
    end
    $display("[%0d] ports 0 and 1 on output 7, each ready half the time", cycle);
    for (int p = 0; p < 2; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_pct[p] = 50;
    end
    for (int n = 0; n < 150; n++) begin
      void'(add_packet(0, random_below(ADAPTIVE_VCS), 100, random_range(1, 6), DIMS'(random_below(8)), 0));
      void'(add_packet(1, random_below(ADAPTIVE_VCS), 100, random_range(1, 6), DIMS'(random_below(8)), 0));
      if (n % 3 == 0) begin
        void'(random_packet(2, random_below(ADAPTIVE_VCS), 1, 6));
      end
    end
    wait_quiet(20000, "back-pressure");
    ready_mode[0] = READY_ON;
    ready_mode[1] = READY_ON;
    check_credits_home("after back-pressure");
  endtask

  // run 9: ring traffic during packet traffic
  task automatic test_ring();
    start_run(40, 12);
    ring_pass_pct = 40;
    stream_home(200, 1, 6);
    $display("[%0d] table and configuration writes during traffic", cycle);
    for (int n = 0; n < 120; n++) begin
      int choice;
      choice = random_below(10);
      if (choice < 5) begin
        int dest;
        dest = random_below(DESTS);
        route_table[dest] = random_route(dest % 4);
        table_write(dest, route_table[dest]);
      end else if (choice < 7) begin
        table_read(random_below(DESTS), random_below(2));
      end else if (choice == 7) begin
        int address;
        address = random_below(4);
        config_write(address, {random_word(), random_word()});
      end else begin
        config_read(random_below(5));
      end
      wait_cycles(random_range(1, 12));
    end
    wait_quiet(20000, "ring traffic");
    ring_pass_pct = 0;
    full_readback("after traffic");
    check_credits_home("after ring traffic");
  endtask

  // run 10: core reset alone in mid-traffic
  task automatic test_core_reset();
    start_run(40, 12);
    for (int round = 0; round < 2; round++) begin
      ring_pass_pct = 30;
      stream_home(80, 1, 6);
      config_write(CFG_STALL_LIMIT, 100 + round);
      config_write(CFG_NONMIN_BIAS, 2);
      ring_wait_idle(400, "configuration");
      wait_cycles(random_range(60, 200));
      core_reset(CORE_RESET_CYCLES, 1'b1);
      $display("[%0d] ports out of reset, credits counted", cycle);
      config_read(CFG_STALL_LIMIT);
      config_read(CFG_NONMIN_BIAS);
      table_read(DESTS - 2, 0);
      table_read(DESTS - 2, 1);
      ring_wait_idle(800, "reads after reset");
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          while (link_queue_size[p][v] > 0) begin
            int index;
            index = link_pop(p, v);
            packets[index].state = LOST;
            packets_open--;
          end
        end
      end
      ring_pass_pct = 0;
      stream_home(40, 1, 6);
      wait_quiet(8000, "after core reset");
      check_credits_home("after core reset");
    end
  endtask

  // run 11: ring reset alone, swept over a table write crossing into the core
  task automatic test_ring_reset();
    int steps;
    start_run(40, 12);
    stream_home(150, 1, 6);
    steps = 30;
    for (int step = 0; step < steps; step++) begin
      int dest;
      real offset;
      dest = TRAFFIC_DESTS + step % (DESTS - TRAFFIC_DESTS);
      offset = -6.0 + real'(step) * 0.9 + real'(random_below(100)) / 200.0;
      ring_pass_pct = 50;
      @(negedge ring_clk);
      ring_push(OP_TABLE_WRITE, dest, 0, random_route(dest % 4), 1'b1, 1'b0);
      // the slot is sampled on the second rising edge from here
      #(RING_PERIOD_NS * 1.5 + 6.0 + offset);
      ring_loss_possible = 1'b1;
      ring_rst_n = 1'b0;
      #(RING_RESET_CYCLES * RING_PERIOD_NS);
      ring_rst_n = 1'b1;
      if (step % 3 == 0) begin
        ring_push(OP_CONFIG_WRITE, CFG_NONMIN_BIAS, 0, 64'(random_below(4)), 1'b1, 1'b0);
      end
      repeat (3) @(posedge ring_clk);
      ring_loss_possible = 1'b0;
      ring_pass_pct = 0;
      ring_settle();
      table_read(dest, 0);
      table_read(dest, 1);
      config_read(CFG_STALL_LIMIT);
      ring_wait_idle(800, $sformatf("reads after ring reset %0d", step));
    end

    $display("[%0d] table write in the middle of a ring reset", cycle);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_push(OP_TABLE_WRITE, DESTS - 1, 0, random_route(3), 1'b0, 1'b1);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_settle();
    full_readback("after ring resets");
    wait_quiet(20000, "traffic beside ring resets");
    check_credits_home("after ring resets");
  endtask

  // run 12: both resets together, from power-up and from a busy state
  task automatic test_both_resets();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        link_skew[p] = random_below(RELEASE_SKEW + 1);
        link_hold[p] = 1'b1;
      end
      down_skew = random_below(RELEASE_SKEW + 1);
      if (round == 0) begin
        // power-up: both resets low from time 0 with random inputs; an unreset quad is not judged
        $display("[%0d] both resets from power-up at their minimum lengths, random inputs", cycle);
        ring_loss_possible = 1'b1;
        garbage_west = 1'b1;
        garbage_credit = 1'b1;
        ring_garbage = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end else begin
        real phase;
        int busy;
        busy = random_range(40, 300);
        $display("[%0d] random inputs for %0d cycles", cycle, busy);
        // nothing is judged while the inputs are random; ring writes among them may land
        suspended = 1'b1;
        partners_reset();
        ring_response_expected.delete();
        ring_pass_expected.delete();
        random_inputs = 1'b1;
        ring_garbage = 1'b1;
        wait_cycles(busy);
        phase = real'(random_below(1000)) / 1000.0 * core_period;
        #(phase);
        $display("[%0d] both resets at their minimum lengths", cycle);
        ring_loss_possible = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        config_defaults();
        ring_garbage = 1'b0;
        random_inputs = 1'b0;
        suspended = 1'b0;
      end
      fork
        begin
          #(RING_RESET_CYCLES * RING_PERIOD_NS);
          ring_rst_n = 1'b1;
          ring_garbage = 1'b0;
        end
        begin
          #(CORE_RESET_CYCLES * core_period);
          rst_n = 1'b1;
        end
      join
      repeat (6) @(posedge ring_clk);
      ring_loss_possible = 1'b0;
      while (!(core_high_edge > core_low_edge && cycle > core_high_edge + PORT_RELEASE_EDGES + 2)) begin
        @(posedge clk);
      end
      garbage_west = 1'b0;
      garbage_credit = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          while (link_queue_size[p][v] > 0) begin
            int index;
            index = link_pop(p, v);
            packets[index].state = LOST;
            packets_open--;
          end
        end
      end
      wait_link_ready();
      for (int p = 0; p < PORTS; p++) begin
        link_hold[p] = 1'b0;
      end
      ring_settle();
      if (round == 0) begin
        load_tables();
      end else begin
        // write again the entries that ring writes of the random phase may have changed
        int rewritten;
        rewritten = 0;
        for (int d = 0; d < DESTS; d++) begin
          if (garbage_written[d]) begin
            table_write(d, route_table[d]);
            rewritten++;
          end
        end
        $display("[%0d] %0d entries written again after the random phase", cycle, rewritten);
        config_read(CFG_STALL_LIMIT);
        config_read(CFG_NONMIN_BIAS);
        ring_wait_idle(1000, "configuration after reset");
      end
      for (int d = 0; d < DESTS; d++) begin
        garbage_written[d] = 1'b0;
      end
      ring_pass_pct = 30;
      stream_home(60, 1, 6);
      wait_cycles(random_range(50, 150));
      ring_pass_pct = 0;
      config_write(CFG_STALL_LIMIT, random_range(30, 200));
      if (round == 1) begin
        wait_quiet(8000, "after both resets");
        full_readback("after both resets");
      end else begin
        ring_wait_idle(400, "configuration");
      end
    end
    check_credits_home("after both resets");
  endtask

  // ring requests around a core reset alone: table writes sampled while the core logic is in reset and just
  // after its release, each of which must come back on the ring unchanged or be executed exactly once
  localparam int RESET_DURING = 4;
  localparam int RESET_AFTER = 8;
  localparam int RESET_WRITES = RESET_DURING + RESET_AFTER;
  localparam int RESET_ROUNDS = 6;
  localparam int RESET_DEST = TRAFFIC_DESTS;
  logic [RING_W-1:0] reset_slot [RESET_WRITES];
  bit reset_watch;
  bit reset_back [RESET_WRITES];
  logic [63:0] reset_read [RESET_WRITES][2];
  int reset_reads [RESET_WRITES][2];

  // ring pins: watched writes that come back, and read responses for their entries
  always @(posedge ring_clk) begin
    int entry;
    if (reset_watch && ring_out_valid === 1'b1 && !$isunknown(ring_out_data)) begin
      for (int k = 0; k < RESET_WRITES; k++) begin
        if (ring_out_data == reset_slot[k]) begin
          reset_back[k] = 1'b1;
        end
      end
      entry = int'(ring_out_data[72:66]) - RESET_DEST;
      if (int'(ring_out_data[79:76]) == master_node && int'(ring_out_data[75:73]) == OP_RESPONSE &&
          entry >= 0 && entry < RESET_WRITES) begin
        reset_read[entry][int'(ring_out_data[65])] = ring_out_data[63:0];
        reset_reads[entry][int'(ring_out_data[65])]++;
      end
    end
  end

  // send a watched write: the bench's ring model expects the slot back at any time or never
  function automatic void reset_write_send(int k);
    ring_request_t request;
    request.slot = reset_slot[k];
    request.kind = KIND_PASS;
    request.address = RESET_DEST + k;
    request.copy = 0;
    request.maybe_lost = 1'b1;
    request.certain_lost = 1'b0;
    ring_queue.push_back(request);
  endfunction

  // read both copies of every watched entry and judge it against the old and the written value
  task automatic reset_write_judge(int round, string when [RESET_WRITES], logic [63:0] old_value [RESET_WRITES],
                                   logic [63:0] new_value [RESET_WRITES], output bit executed [RESET_WRITES],
                                   inout int lost [2], inout int twice);
    int round_lost [2];
    round_lost[0] = 0;
    round_lost[1] = 0;
    for (int k = 0; k < RESET_WRITES; k++) begin
      // the bench's response check takes either value; this task judges
      route_table[RESET_DEST + k] = new_value[k];
      route_alternative[RESET_DEST + k] = old_value[k];
      route_uncertain[RESET_DEST + k] = 1'b1;
      reset_reads[k][0] = 0;
      reset_reads[k][1] = 0;
      table_read(RESET_DEST + k, 0);
      table_read(RESET_DEST + k, 1);
    end
    ring_wait_idle(2000, "read-back after the core reset");
    for (int k = 0; k < RESET_WRITES; k++) begin
      bit unchanged;
      string path;
      string outcome;
      executed[k] = 1'b0;
      if (reset_reads[k][0] != 1 || reset_reads[k][1] != 1) begin
        fail_now($sformatf("ring core reset round %0d: entry %0d got %0d and %0d read responses from copies A and B, expected one each",
                           round, RESET_DEST + k, reset_reads[k][0], reset_reads[k][1]));
        continue;
      end
      executed[k] = (reset_read[k][0] == new_value[k] && reset_read[k][1] == new_value[k]);
      unchanged = (reset_read[k][0] == old_value[k] && reset_read[k][1] == old_value[k]);
      path = "taken off the ring";
      if (reset_back[k]) begin
        path = "came back on the ring";
      end
      outcome = "copies hold another value";
      if (executed[k]) begin
        outcome = "executed";
      end else if (unchanged) begin
        outcome = "not executed";
      end
      if (!reset_back[k] && unchanged) begin
        outcome = "not executed, LOST";
      end
      $display("[%0d] round %0d write %0d (entry %0d, sampled %s): %s, %s", cycle, round, k, RESET_DEST + k, when[k],
               path, outcome);
      if (!executed[k] && !unchanged) begin
        fail_now($sformatf("ring core reset round %0d: entry %0d reads %h (A) and %h (B), neither the old value %h nor the write %h sampled %s",
                           round, RESET_DEST + k, reset_read[k][0], reset_read[k][1], old_value[k], new_value[k], when[k]));
      end else if (reset_back[k] && executed[k]) begin
        twice++;
        fail_now($sformatf("ring core reset round %0d: the write to entry %0d sampled %s came back on the ring and was also executed",
                           round, RESET_DEST + k, when[k]));
      end else if (!reset_back[k] && unchanged) begin
        if (k < RESET_DURING) begin
          round_lost[0]++;
        end else begin
          round_lost[1]++;
        end
      end
      // the model follows what the copies hold
      route_table[RESET_DEST + k] = executed[k] ? new_value[k] : old_value[k];
      route_uncertain[RESET_DEST + k] = 1'b0;
    end
    lost[0] += round_lost[0];
    lost[1] += round_lost[1];
    if (round_lost[0] + round_lost[1] > 0) begin
      fail_now($sformatf("ring core reset round %0d: %0d of %0d writes sampled while rst_n was low and %0d of %0d sampled after its release were taken off the ring and never executed",
                         round, round_lost[0], RESET_DURING, round_lost[1], RESET_AFTER));
    end
  endtask

  // one core reset alone: four writes sampled in the reset, eight from the first ring edge after its release
  task automatic reset_write_round(int round, inout int lost [2], inout int twice, inout int back);
    logic [63:0] old_value [RESET_WRITES];
    logic [63:0] new_value [RESET_WRITES];
    bit executed [RESET_WRITES];
    string when [RESET_WRITES];
    realtime sampled [RESET_WRITES];
    realtime fall_time;
    realtime rise_time;
    bit pushed;
    int retried;
    for (int k = 0; k < RESET_WRITES; k++) begin
      old_value[k] = route_table[RESET_DEST + k];
      do begin
        new_value[k] = random_route((RESET_DEST + k) % 4);
      end while (new_value[k] == old_value[k]);
      reset_slot[k] = ring_slot(quad_node, OP_TABLE_WRITE, RESET_DEST + k, 0, new_value[k]);
      reset_back[k] = 1'b0;
    end
    reset_watch = 1'b1;

    // core reset alone at a random phase of both clocks
    @(posedge clk);
    #(real'(random_below(1000)) / 1000.0 * RING_PERIOD_NS);
    for (int p = 0; p < PORTS; p++) begin
      link_hold[p] = 1'b1;
    end
    rst_n = 1'b0;
    fall_time = $realtime;
    rise_time = fall_time + real'(CORE_RESET_CYCLES) * core_period;
    config_defaults();

    // a slot queued at a falling ring edge goes out at the next rising edge and is sampled one edge later
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int k = 0; k < RESET_DURING; k++) begin
      reset_write_send(k);
      sampled[k] = $realtime + RING_PERIOD_NS * (1.5 + real'(k));
    end
    pushed = 1'b0;
    while (!pushed) begin
      @(negedge ring_clk);
      if ($realtime + RING_PERIOD_NS / 2.0 < rise_time && $realtime + RING_PERIOD_NS * 1.5 > rise_time) begin
        for (int k = RESET_DURING; k < RESET_WRITES; k++) begin
          reset_write_send(k);
          sampled[k] = $realtime + RING_PERIOD_NS * (1.5 + real'(k - RESET_DURING));
        end
        pushed = 1'b1;
      end
    end
    #(rise_time - $realtime);
    rst_n = 1'b1;
    for (int k = 0; k < RESET_WRITES; k++) begin
      if (sampled[k] < rise_time) begin
        when[k] = $sformatf("%0.1f ns before rst_n rose", rise_time - sampled[k]);
      end else begin
        when[k] = $sformatf("%0.1f ns after rst_n rose", sampled[k] - rise_time);
      end
    end
    $display("[%0d] round %0d: rst_n low for %0d cycles, writes sampled from %0.1f ns after its fall, the first after the release %s",
             cycle, round, CORE_RESET_CYCLES, sampled[0] - fall_time, when[RESET_DURING]);
    repeat (RESET_AFTER + 4) @(posedge ring_clk);

    // both domains out of reset, links initialized
    while (!(core_high_edge > core_low_edge && cycle > core_high_edge + PORT_RELEASE_EDGES + 2)) begin
      @(posedge clk);
    end
    wait_link_ready();
    for (int p = 0; p < PORTS; p++) begin
      link_hold[p] = 1'b0;
    end
    ring_settle();
    reset_write_judge(round, when, old_value, new_value, executed, lost, twice);

    // the ring master sends a write again that came back, and it is then executed
    retried = 0;
    for (int k = 0; k < RESET_WRITES; k++) begin
      if (reset_back[k]) begin
        back++;
        retried++;
        table_write(RESET_DEST + k, new_value[k]);
        table_read(RESET_DEST + k, 0);
        table_read(RESET_DEST + k, 1);
      end
    end
    if (retried > 0) begin
      ring_wait_idle(2000, "writes sent again");
    end
    reset_watch = 1'b0;
  endtask

  task automatic test_ring_core_reset();
    int lost [2];
    int twice;
    int back;
    start_run(40, 12);
    lost[0] = 0;
    lost[1] = 0;
    twice = 0;
    back = 0;
    reset_watch = 1'b0;
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      reset_write_round(round, lost, twice, back);
    end
    $display("[%0d] ring core reset: %0d of %0d writes sampled in the reset and %0d of %0d after it lost, %0d came back, %0d executed although they came back",
             cycle, lost[0], RESET_ROUNDS * RESET_DURING, lost[1], RESET_ROUNDS * RESET_AFTER, back, twice);
    $display("FIGURE ring_reset_writes_lost %0d", lost[0] + lost[1]);
    if (lost[0] + lost[1] + twice > 0) begin
      fail($sformatf("ring core reset: %0d of %0d table writes sampled while rst_n was low and %0d of %0d sampled after its release were taken off the ring and never executed, %0d executed although they came back",
                     lost[0], RESET_ROUNDS * RESET_DURING, lost[1], RESET_ROUNDS * RESET_AFTER, twice));
    end
    full_readback("after the core resets");
    check_credits_home("after the core resets");
  endtask

  // spend credits of every adaptive VC of an output with its drain held: one packet on each VC from the ports
  // other than skip_port, sent at once so that each takes another VC
  task automatic spend_output(int out, int dest, int flits, int skip_port, string what);
    longint noted [ADAPTIVE_VCS];
    int senders [3];
    int n;
    n = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p != skip_port && n < 3) begin
        senders[n] = p;
        link_whole[p] = 1'b0;
        n++;
      end
    end
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      drain_block[out][v] = 1'b1;
      noted[v] = down_received[out][v];
    end
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      void'(add_packet(senders[v % 3], v, dest, flits, 3'b000, 0));
    end
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      wait_received(out, v, noted[v], flits, 800, what);
    end
  endtask

  // give back every adaptive credit of the outputs
  task automatic restore_outputs(int first, int second, string what);
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      drain_block[first][v] = 1'b0;
      drain_block[second][v] = 1'b0;
    end
    wait_quiet(2000, what);
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      wait_credits_back(first, v, 400, what);
      wait_credits_back(second, v, 400, what);
    end
    wait_cycles(10);
  endtask

  // a head right behind a single-flit packet of its input VC is scored on the allocator's state that its
  // registered view reflects (Adaptive selection)
  task automatic test_stale_score();
    int previous;
    int single;
    int head;
    int holders [3];
    longint noted [ADAPTIVE_VCS];
    longint deadline;
    int gap;
    int parity;
    int failed_a;
    int failed_b;
    int n;
    start_run(40, 12);
    config_write(CFG_NONMIN_BIAS, 3);
    // destination 100: output 2 alone; 101: output 27 alone; 102: output 20 alone
    route_table[100] = single_route(2);
    route_table[101] = single_route(27);
    route_table[102] = single_route(20);
    // destination 103: minimal candidates on output 2 (candidate 0) and output 27 (candidate 1)
    route_table[103] = '0;
    route_table[103][0 +: CAND_W] = candidate_field(2, 1'b0, 0);
    route_table[103][CAND_W +: CAND_W] = candidate_field(27, 1'b0, 1);
    route_table[103][36 +: PORT_W] = 5'd2;
    // destination 104: minimal candidates on output 27 (candidate 0) and output 2 (candidate 1)
    route_table[104] = '0;
    route_table[104][0 +: CAND_W] = candidate_field(27, 1'b0, 0);
    route_table[104][CAND_W +: CAND_W] = candidate_field(2, 1'b0, 1);
    route_table[104][36 +: PORT_W] = 5'd27;
    for (int d = 100; d <= 104; d++) begin
      table_write(d, route_table[d]);
    end
    ring_wait_idle(400, "route entries");

    // case A: every adaptive VC of output 27 holds 4 credits (level 2), and output 2 has no credit. West0 VC 0
    // sends a packet to output 20, then a single-flit packet P to output 2, which waits. Exactly 3 credits of
    // output VC (2, 0) come back, so P is granted (2, 0) and leaves 2 there, while the other adaptive VCs of
    // output 2 stay at 0. A head H with minimal candidates 2 and 27 follows P at an offset from the credit
    // return, so that its first request falls in each cycle around P's grant. Whatever H's view, output 2 shows
    // at most level 1 and output 27 level 2, so 27 scores 5 against at most 4.
    failed_a = 0;
    for (int trial = 0; trial < 24; trial++) begin
      longint held;
      longint returned_at;
      gap = trial / 2;
      parity = trial % 2;
      spend_output(2, 100, ALLOTMENT, 0, "stale score A, output 2");
      spend_output(27, 101, ALLOTMENT - 4, 0, "stale score A, output 27");
      previous = add_packet(0, 0, 102, 1, 3'b000, 0);
      while (packets[previous].state != DONE) begin
        @(posedge clk);
      end
      wait_cycles(20);
      single = add_packet(0, 0, 100, 1, 3'b000, 0);
      while (packets[single].head_west == NEVER) begin
        @(posedge clk);
      end
      wait_cycles(20);
      @(posedge clk);
      #0.01;
      while (cycle % 2 != parity) begin
        @(posedge clk);
        #0.01;
      end
      returned_at = cycle;
      held = down_count[2][0];
      fork
        begin
          // the model drains exactly 3 flits of (2, 0), one per cycle, and returns their credits
          drain_block[2][0] = 1'b0;
          while (down_count[2][0] > held - 3) begin
            @(posedge clk);
            #0.01;
          end
          drain_block[2][0] = 1'b1;
        end
        begin
          repeat (gap) begin
            @(posedge clk);
          end
          #0.01;
          head = add_packet(0, 0, 103, 2, 3'b000, 0);
        end
      join
      deadline = cycle + 400;
      while ((packets[single].state != DONE || packets[head].state != DONE) && cycle < deadline) begin
        @(posedge clk);
      end
      if (packets[single].state != DONE || packets[head].state != DONE) begin
        fail($sformatf("stale score A trial %0d: west0 packets not delivered", trial));
      end else begin
        $display("[%0d] stale score A trial %0d: credits back from cycle %0d, P on output %0d VC %0d at cycle %0d, H (west pins at %0d) on output %0d VC %0d at cycle %0d",
                 cycle, trial, returned_at, packets[single].out_port, packets[single].out_vc, packets[single].head_east,
                 packets[head].head_west, packets[head].out_port, packets[head].out_vc, packets[head].head_east);
        if (packets[single].out_port != 2 || packets[single].out_vc != 0 || packets[single].head_east < returned_at) begin
          fail($sformatf("stale score A trial %0d: P left on output %0d VC %0d at cycle %0d, so the case was not exercised",
                         trial, packets[single].out_port, packets[single].out_vc, packets[single].head_east));
        end else if (packets[head].out_port != 27 || packets[head].out_vc == ESCAPE_VC) begin
          failed_a++;
          fail($sformatf("stale score A trial %0d: H left on output %0d VC %0d, %0d cycles after P, expected an adaptive VC of output 27 (level 2, score 5, against at most level 1 and score 4 on output 2)",
                         trial, packets[head].out_port, packets[head].out_vc,
                         packets[head].head_east - packets[single].head_east));
        end
      end
      restore_outputs(2, 27, "stale score A");
    end

    // case B: west1 VC 1 sends a two-flit packet on output 27, then ports 0, 2 and 3 hold every adaptive VC of
    // output 27 while every adaptive VC of output 2 is at level 0. A single-flit packet P to output 2 and a head
    // H with minimal candidates 27 and 2 wait on west1 VC 1. When credits of output 2 come back, P is granted,
    // and H has no VC of output 27 available, so it requests output 2 right behind P and is granted at once.
    failed_b = 0;
    for (int trial = 0; trial < 2; trial++) begin
      previous = add_packet(1, 1, 101, 2, 3'b000, 0);
      while (packets[previous].state != DONE) begin
        @(posedge clk);
      end
      wait_cycles(20);
      spend_output(2, 100, ALLOTMENT, 1, "stale score B, output 2");
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        noted[v] = down_received[27][v];
      end
      n = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (p != 1) begin
          link_idle_pct[p] = 60;
          holders[n] = add_packet(p, 0, 101, 160, 3'b000, 0);
          n++;
        end
      end
      while (!all_taken(27, noted)) begin
        @(posedge clk);
      end
      wait_cycles(4 + trial);
      single = add_packet(1, 1, 100, 1, 3'b000, 0);
      head = add_packet(1, 1, 104, 2, 3'b000, 0);
      while (packets[head].head_west == NEVER) begin
        @(posedge clk);
      end
      wait_cycles(24);
      if (packets[single].head_east != NEVER) begin
        fail($sformatf("stale score B trial %0d: P left before output 2 had credits, so the case was not exercised", trial));
      end
      drain_block[2][0] = 1'b0;
      deadline = cycle + 400;
      while ((packets[single].state != DONE || packets[head].state != DONE) && cycle < deadline) begin
        @(posedge clk);
      end
      if (packets[single].state != DONE || packets[head].state != DONE) begin
        fail($sformatf("stale score B trial %0d: west1 packets not delivered", trial));
      end else begin
        $display("[%0d] stale score B trial %0d: P on output %0d VC %0d at cycle %0d, H on output %0d VC %0d at cycle %0d",
                 cycle, trial, packets[single].out_port, packets[single].out_vc, packets[single].head_east,
                 packets[head].out_port, packets[head].out_vc, packets[head].head_east);
        if (packets[single].out_port != 2) begin
          fail($sformatf("stale score B trial %0d: P left on output %0d, so the case was not exercised", trial,
                         packets[single].out_port));
        end else if (packets[holders[0]].tail_east < packets[head].head_east ||
                     packets[holders[1]].tail_east < packets[head].head_east ||
                     packets[holders[2]].tail_east < packets[head].head_east) begin
          fail($sformatf("stale score B trial %0d: a holder of output 27 ended before H left, so the case was not exercised",
                         trial));
        end else if (packets[head].out_port != 2 || packets[head].out_vc == ESCAPE_VC ||
                     packets[head].head_east > packets[single].head_east + 2) begin
          failed_b++;
          fail($sformatf("stale score B trial %0d: H left on output %0d VC %0d %0d cycles after P, expected an adaptive VC of output 2 within 2 cycles (no adaptive VC of output 27 is available to west1, so H requests output 2 right behind P)",
                         trial, packets[head].out_port, packets[head].out_vc,
                         packets[head].head_east - packets[single].head_east));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        link_idle_pct[p] = 0;
      end
      restore_outputs(2, 27, "stale score B");
    end
    $display("[%0d] stale score: %0d of 24 heads of case A and %0d of 2 of case B misrouted or late", cycle, failed_a, failed_b);
    $display("FIGURE stale_score_failures %0d", failed_a + failed_b);
    config_write(CFG_NONMIN_BIAS, NONMIN_BIAS_RESET);
    ring_wait_idle(400, "bias");
    check_credits_home("after stale score");
  endtask

  // short packets from several input VCs of one port to one output after a backlog: one flit per cycle
  localparam int SHORT_PACKETS = 240;
  localparam int SHORT_READY_LOW = 200;
  localparam int SHORT_OUTPUT = 12;
  localparam real SHORT_LIMIT_GBPS = 230.0;

  task automatic test_short_stream();
    int allotment [NUM_VCS];
    int order [PORTS];
    longint deadline;
    longint start_cycle;
    longint start_flits;
    real rate;
    real lowest;
    bit complete;
    start_run(40, 12);
    route_table[100] = single_route(SHORT_OUTPUT);
    table_write(100, route_table[100]);
    ring_wait_idle(400, "route entry");

    // allotments of 60 to 100 on every VC of the output: the model returns the credits beyond its own
    for (int v = 0; v < NUM_VCS; v++) begin
      allotment[v] = random_range(60, 100);
      down_owed[SHORT_OUTPUT][v] += allotment[v] - ALLOTMENT;
      down_owed_total[SHORT_OUTPUT] += allotment[v] - ALLOTMENT;
    end
    $display("[%0d] output %0d allotments %0d %0d %0d %0d", cycle, SHORT_OUTPUT, allotment[0], allotment[1], allotment[2],
             allotment[3]);
    deadline = cycle + 1000;
    do begin
      @(posedge clk);
      complete = 1'b1;
      for (int v = 0; v < NUM_VCS; v++) begin
        complete &= (down_returned[SHORT_OUTPUT][v] - down_received[SHORT_OUTPUT][v] == allotment[v]);
      end
    end while (!complete && cycle < deadline);
    if (!complete) begin
      fail("short stream: the extra allotment did not come back");
    end
    wait_cycles(10);

    // port 1 first, as the case was found, then the others, each alone
    order = '{1, 0, 2, 3};
    lowest = 1.0e9;
    foreach (order[k]) begin
      int port;
      port = order[k];
      $display("[%0d] west%0d: %0d packets of 2 to 7 flits on random adaptive VCs to output %0d, east%0d not ready for %0d cycles",
               cycle, port, SHORT_PACKETS, SHORT_OUTPUT, port, SHORT_READY_LOW);
      ready_mode[port] = READY_OFF;
      for (int n = 0; n < SHORT_PACKETS; n++) begin
        void'(add_packet(port, random_below(ADAPTIVE_VCS), 100, random_range(2, 7), 3'b000, 0));
      end
      wait_cycles(SHORT_READY_LOW);
      ready_mode[port] = READY_ON;
      // the window starts once ready is high and ends when the upstream has sent its last flit, so the port
      // holds a backlog of several packets throughout
      wait_cycles(8);
      @(posedge clk);
      #0.01;
      start_cycle = cycle;
      start_flits = east_transfers[port];
      while (!links_empty()) begin
        @(posedge clk);
      end
      #0.01;
      rate = port_gbps(east_transfers[port] - start_flits, cycle - start_cycle);
      $display("[%0d] east%0d: %0d flits in %0d cycles, %0.2f Gb/s", cycle, port, east_transfers[port] - start_flits,
               cycle - start_cycle, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
      if (rate < SHORT_LIMIT_GBPS) begin
        fail($sformatf("short stream: east%0d moved %0d flits in %0d cycles after the backlog (%0.2f Gb/s), below %0.1f Gb/s",
                       port, east_transfers[port] - start_flits, cycle - start_cycle, rate, SHORT_LIMIT_GBPS));
      end
      wait_quiet(4000, "short stream");
    end
    $display("FIGURE short_stream_gbps %0.2f", lowest);

    // every credit is home, the larger allotment on the stream's output
    wait_cycles(120);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (link_credit[p][v] != vc_depth(v)) begin
          fail($sformatf("after the short stream: west%0d partner holds %0d credits for VC %0d, expected %0d", p,
                         link_credit[p][v], v, vc_depth(v)));
        end
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (down_returned[o][v] - down_received[o][v] != ((o == SHORT_OUTPUT) ? allotment[v] : ALLOTMENT)) begin
          fail($sformatf("after the short stream: output %0d VC %0d returned %0d credits for %0d flits", o, v,
                         down_returned[o][v], down_received[o][v]));
        end
      end
    end
  endtask

  // Two heads of one port on the last two adaptive VCs of an output (Adaptive selection). The selection's
  // view counts the adaptive VCs of each output that are available with a level above 0, so while one head's
  // request is in flight, the other head still scores the output on the VC that is left.
  localparam int LAST_OUTPUT = 21;
  localparam int LAST_OTHER = 22;
  localparam int LAST_TRIALS = 8;

  task automatic test_last_two_vcs();
    longint noted [ADAPTIVE_VCS];
    int spent [ADAPTIVE_VCS];
    int heads [2];
    int holders [2];
    int failed;
    longint deadline;
    start_run(40, 12);
    config_write(CFG_NONMIN_BIAS, 3);
    // destination 105: the output alone; 106: the output minimal (candidate 0), another non-minimal (candidate 1)
    route_table[105] = single_route(LAST_OUTPUT);
    route_table[106] = '0;
    route_table[106][0 +: CAND_W] = candidate_field(LAST_OUTPUT, 1'b0, 0);
    route_table[106][CAND_W +: CAND_W] = candidate_field(LAST_OTHER, 1'b1, 0);
    route_table[106][36 +: PORT_W] = PORT_W'(LAST_OUTPUT);
    table_write(105, route_table[105]);
    table_write(106, route_table[106]);
    ring_wait_idle(400, "route entries");

    // With the output's drain held, a 16-flit packet spends adaptive VC 0 to level 0 (the allocator gives a
    // head the lowest usable VC), and two 12-flit packets sent at once leave VCs 1 and 2 at 4 credits
    // (level 2). West0 then sends two single-flit heads, on VC 0 and, 0 to 3 cycles later, on VC 1, each with
    // the output as minimal candidate 0 (level 2 and bias 3, score 5) and a non-minimal candidate 1 at level 3
    // (score 3). Whichever head is scored first takes one of the two VCs, and one is left for the other,
    // whether or not the first head's request is in flight when the other is scored. Both heads must leave
    // on an adaptive VC of the output.
    failed = 0;
    for (int trial = 0; trial < LAST_TRIALS; trial++) begin
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        drain_block[LAST_OUTPUT][v] = 1'b1;
        noted[v] = down_received[LAST_OUTPUT][v];
      end
      void'(add_packet(1, 0, 105, ALLOTMENT, 3'b000, 0));
      wait_received(LAST_OUTPUT, 0, noted[0], ALLOTMENT, 800, "last two VCs, VC 0 spent");
      holders[0] = add_packet(2, 0, 105, ALLOTMENT - 4, 3'b000, 0);
      holders[1] = add_packet(3, 0, 105, ALLOTMENT - 4, 3'b000, 0);
      while (packets[holders[0]].state != DONE || packets[holders[1]].state != DONE) begin
        @(posedge clk);
      end
      wait_cycles(10);
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        spent[v] = int'(down_received[LAST_OUTPUT][v] - noted[v]);
      end
      if (spent[0] != ALLOTMENT || spent[1] != ALLOTMENT - 4 || spent[2] != ALLOTMENT - 4) begin
        fail($sformatf("last two VCs trial %0d: output %0d VCs 0 to 2 took %0d, %0d and %0d flits, so the case was not exercised",
                       trial, LAST_OUTPUT, spent[0], spent[1], spent[2]));
      end
      heads[0] = add_packet(0, 0, 106, 1, 3'b000, 0);
      wait_cycles(trial % 4);
      heads[1] = add_packet(0, 1, 106, 1, 3'b000, 0);
      deadline = cycle + 400;
      while ((packets[heads[0]].state != DONE || packets[heads[1]].state != DONE) && cycle < deadline) begin
        @(posedge clk);
      end
      if (packets[heads[0]].state != DONE || packets[heads[1]].state != DONE) begin
        failed++;
        fail($sformatf("last two VCs trial %0d: west0 heads not delivered", trial));
      end else begin
        $display("[%0d] last two VCs trial %0d: VC 0 head (west pins at %0d) on output %0d VC %0d at cycle %0d, VC 1 head (west pins at %0d) on output %0d VC %0d at cycle %0d",
                 cycle, trial, packets[heads[0]].head_west, packets[heads[0]].out_port, packets[heads[0]].out_vc,
                 packets[heads[0]].head_east, packets[heads[1]].head_west, packets[heads[1]].out_port,
                 packets[heads[1]].out_vc, packets[heads[1]].head_east);
        if (packets[heads[0]].out_port != LAST_OUTPUT || packets[heads[0]].out_vc == ESCAPE_VC ||
            packets[heads[1]].out_port != LAST_OUTPUT || packets[heads[1]].out_vc == ESCAPE_VC) begin
          failed++;
          fail($sformatf("last two VCs trial %0d: the heads on west0 VCs 0 and 1 left on output %0d VC %0d and output %0d VC %0d, %0d cycles apart, expected adaptive VCs of output %0d (two available with level 2, score 5 against 3)",
                         trial, packets[heads[0]].out_port, packets[heads[0]].out_vc, packets[heads[1]].out_port,
                         packets[heads[1]].out_vc, packets[heads[1]].head_east - packets[heads[0]].head_east,
                         LAST_OUTPUT));
        end
      end
      restore_outputs(LAST_OUTPUT, LAST_OTHER, "last two VCs");
    end
    $display("[%0d] last two VCs: %0d of %0d trials misrouted", cycle, failed, LAST_TRIALS);
    $display("FIGURE last_two_vcs_failures %0d", failed);
    config_write(CFG_NONMIN_BIAS, NONMIN_BIAS_RESET);
    ring_wait_idle(400, "bias");
    check_credits_home("after the last two VCs");
  endtask

  // Body flits of the adaptive bank that arrive while the flit before them is in flight (Head stage). A body
  // of a VC alone is written in the cycle after it is on the west pins (w + 1), and its read starts in that
  // cycle: as a late read-ahead while the request of the flit before it is in flight, up to and including
  // the cycle of that request's grant, or as a fill of the empty head register after it. The head register
  // takes it two cycles later either way, so it is on the east pins in w + 5 as in empty queues, or in the
  // cycle after the flit before it, whichever is later. The escape bank has no late read, so its VC is left
  // out.
  localparam int LATE_OUTPUT = 14;
  localparam int LATE_BODY_CYCLES = 5;
  localparam int LATE_GAPS = 12;

  task automatic test_late_body();
    int index;
    int failed;
    int empty_latency;
    longint body_west;
    longint expected;
    start_run(40, 12);
    route_table[107] = single_route(LATE_OUTPUT);
    table_write(107, route_table[107]);
    ring_wait_idle(400, "route entry");
    failed = 0;
    // every adaptive VC alone on west0, idle link cycles after the head from 1 to LATE_GAPS, twice
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      for (int gap = 1; gap <= LATE_GAPS; gap++) begin
        for (int turn = 0; turn < 2; turn++) begin
          link_gap[0] = gap;
          wait_cycles(turn);
          index = add_packet(0, v, 107, 2, 3'b000, 0);
          wait_quiet(400, "late body");
          link_gap[0] = 0;
          wait_cycles(10);
          if (packets[index].state != DONE) begin
            failed++;
            fail($sformatf("late body VC %0d gap %0d: packet not delivered", v, gap));
            continue;
          end
          // the link sends the body gap cycles after the head
          body_west = packets[index].head_west + gap;
          expected = body_west + LATE_BODY_CYCLES;
          if (packets[index].head_east + 1 > expected) begin
            expected = packets[index].head_east + 1;
          end
          // with the head gone, the body is read by a fill: the case's reference
          if (gap == LATE_GAPS) begin
            empty_latency = int'(packets[index].tail_east - body_west);
            if (empty_latency != LATE_BODY_CYCLES) begin
              fail($sformatf("late body VC %0d: a body after its head has left took %0d cycles, so the case's reference of %0d does not hold",
                             v, empty_latency, LATE_BODY_CYCLES));
            end
          end
          if (packets[index].tail_east > expected) begin
            failed++;
            fail($sformatf("late body VC %0d gap %0d: head on the west pins in cycle %0d and the east pins in %0d, body on the west pins in %0d and the east pins in %0d, expected by %0d",
                           v, gap, packets[index].head_west, packets[index].head_east, body_west,
                           packets[index].tail_east, expected));
          end
        end
      end
    end
    $display("[%0d] late body: %0d of %0d bodies late", cycle, failed, ADAPTIVE_VCS * LATE_GAPS * 2);
    $display("FIGURE late_body_failures %0d", failed);
    check_credits_home("after the late bodies");
  endtask

  // Runs of one port on one adaptive output VC (VC allocator). The other adaptive VCs of the output are spent
  // with the drain held, so a stream of two-flit packets from one input VC has one output VC left. The owner
  // reuses it while its run count is below 4, so five packets leave in a row, and the sixth waits until the VC
  // is idle, which clears the count. Twelve packets therefore leave in runs of 5, 5 and 2.
  localparam int ORDER_DEST = TRAFFIC_DESTS;
  localparam int ORDER_STREAM = 12;
  localparam int ORDER_HOLDER_LENGTH = 24;

  // run lengths of a stream on one output VC: a head more than REUSE_CYCLES after the tail before it waited
  // for the VC to be idle
  function automatic string stream_runs(int stream [$], int out, int vc, output bit wrong_vc);
    string text;
    int length;
    text = "";
    length = 0;
    wrong_vc = 1'b0;
    foreach (stream[n]) begin
      if (packets[stream[n]].out_port != out || packets[stream[n]].out_vc != vc) begin
        wrong_vc = 1'b1;
      end
      if (n > 0 && packets[stream[n]].head_east > packets[stream[n - 1]].tail_east + REUSE_CYCLES) begin
        text = {text, $sformatf("%0d ", length)};
        length = 0;
      end
      length++;
    end
    return {text, $sformatf("%0d", length)};
  endfunction

  // expected run lengths of a stream of ORDER_STREAM packets
  function automatic string expected_runs();
    string text;
    int left;
    text = "";
    left = ORDER_STREAM;
    while (left > RUN_PACKETS) begin
      text = {text, $sformatf("%0d ", RUN_PACKETS)};
      left -= RUN_PACKETS;
    end
    return {text, $sformatf("%0d", left)};
  endfunction

  // one adaptive VC of four outputs, one output for each port
  task automatic run_round(int vc, int group, inout int failed);
    int out [PORTS];
    int input_vc [PORTS];
    longint noted [PORTS][ADAPTIVE_VCS];
    int stream [PORTS][$];
    longint deadline;
    bit done;
    for (int p = 0; p < PORTS; p++) begin
      out[p] = PORTS * group + p;
    end

    // spend every adaptive VC: three packets of a full allotment in a row take VCs 0, 1 and 2
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < ADAPTIVE_VCS; w++) begin
        drain_block[out[p]][w] = 1'b1;
        noted[p][w] = down_received[out[p]][w];
      end
      for (int w = 0; w < ADAPTIVE_VCS; w++) begin
        void'(add_packet(p, 0, ORDER_DEST + out[p], ALLOTMENT, 3'b000, 0));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < ADAPTIVE_VCS; w++) begin
        wait_received(out[p], w, noted[p][w], ALLOTMENT, 800, $sformatf("allocator runs, output %0d spent", out[p]));
      end
    end

    // give back the credits of the VC under test alone
    for (int p = 0; p < PORTS; p++) begin
      drain_block[out[p]][vc] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_credits_back(out[p], vc, 400, $sformatf("allocator runs, output %0d VC %0d", out[p], vc));
    end

    // stream two-flit packets from one input VC of each port
    for (int p = 0; p < PORTS; p++) begin
      input_vc[p] = random_below(ADAPTIVE_VCS);
      for (int n = 0; n < ORDER_STREAM; n++) begin
        stream[p].push_back(add_packet(p, input_vc[p], ORDER_DEST + out[p], 2, 3'b000, 0));
      end
    end
    deadline = cycle + 1000;
    do begin
      @(posedge clk);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        foreach (stream[p][n]) begin
          done &= (packets[stream[p][n]].state == DONE);
        end
      end
    end while (!done && cycle < deadline);

    for (int p = 0; p < PORTS; p++) begin
      string runs;
      bit wrong_vc;
      if (!done) begin
        failed++;
        fail($sformatf("allocator runs: west%0d stream to output %0d VC %0d not delivered", p, out[p], vc));
        continue;
      end
      runs = stream_runs(stream[p], out[p], vc, wrong_vc);
      $display("[%0d] output %0d VC %0d: west%0d VC %0d sent %0d packets in runs of %s", cycle, out[p], vc, p,
               input_vc[p], ORDER_STREAM, runs);
      if (wrong_vc) begin
        fail($sformatf("allocator runs: west%0d packets to output %0d left on another VC than %0d, the only one with credits, so the case was not exercised",
                       p, out[p], vc));
      end else if (runs != expected_runs()) begin
        failed++;
        fail($sformatf("allocator runs: west%0d sent %0d two-flit packets on output %0d VC %0d in runs of %s, expected %s (reuse while the run count is below 4, cleared when the VC is idle)",
                       p, ORDER_STREAM, out[p], vc, runs, expected_runs()));
      end
    end

    // give back every credit
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < ADAPTIVE_VCS; w++) begin
        drain_block[out[p]][w] = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < ADAPTIVE_VCS; w++) begin
        wait_credits_back(out[p], w, 400, $sformatf("allocator runs, output %0d", out[p]));
      end
    end
  endtask

  // Three ports wait for the escape VC of an output that a fourth port holds. Each takes it once, in the
  // output's escape priority, which starts at the port after the holder. The holder alternates between ports
  // 2 and 3, so that the first turn differs from that of a priority left at port 0 or 1.
  task automatic escape_passes(int out, inout int failed);
    int holder;
    int held;
    int waiter [PORTS - 1];
    longint deadline;
    bit ordered;
    holder = 2 + out % 2;
    held = add_packet(holder, ESCAPE_VC, ORDER_DEST + out, ORDER_HOLDER_LENGTH, 3'b000, 0);
    deadline = cycle + 400;
    while (packets[held].head_east == NEVER && cycle < deadline) begin
      @(posedge clk);
    end
    for (int k = 0; k < PORTS - 1; k++) begin
      waiter[k] = add_packet((holder + 1 + k) % PORTS, ESCAPE_VC, ORDER_DEST + out, 2, 3'b000, 0);
    end
    wait_quiet(1000, $sformatf("escape passes on output %0d", out));
    if (packets[held].state != DONE) begin
      failed++;
      return;
    end
    ordered = 1'b1;
    for (int k = 0; k < PORTS - 1; k++) begin
      if (packets[waiter[k]].state != DONE) begin
        failed++;
        return;
      end
      if (packets[waiter[k]].head_west + CLAIM_ARRIVAL >= packets[held].tail_east) begin
        fail($sformatf("escape passes on output %0d: the head of west%0d arrived in cycle %0d, too late before the holder's tail in cycle %0d, so the case was not exercised",
                       out, packets[waiter[k]].port, packets[waiter[k]].head_west, packets[held].tail_east));
      end
      if (k > 0 && packets[waiter[k]].head_east <= packets[waiter[k - 1]].head_east) begin
        ordered = 1'b0;
      end
    end
    $display("[%0d] output %0d escape VC: west%0d held it until cycle %0d, then west%0d, west%0d and west%0d in cycles %0d, %0d and %0d",
             cycle, out, holder, packets[held].tail_east, packets[waiter[0]].port, packets[waiter[1]].port,
             packets[waiter[2]].port, packets[waiter[0]].head_east, packets[waiter[1]].head_east,
             packets[waiter[2]].head_east);
    if (!ordered) begin
      failed++;
      fail($sformatf("escape passes on output %0d: after west%0d, the heads of west%0d, west%0d and west%0d left in cycles %0d, %0d and %0d, expected in that port order (escape priority from the port after the holder)",
                     out, holder, packets[waiter[0]].port, packets[waiter[1]].port, packets[waiter[2]].port,
                     packets[waiter[0]].head_east, packets[waiter[1]].head_east, packets[waiter[2]].head_east));
    end
  endtask

  task automatic test_allocator_order();
    int run_failed;
    int pass_failed;
    start_run(40, 12);
    for (int o = 0; o < OUTPUTS; o++) begin
      route_table[ORDER_DEST + o] = single_route(o);
      table_write(ORDER_DEST + o, route_table[ORDER_DEST + o]);
    end
    ring_wait_idle(1000, "route entries");

    run_failed = 0;
    for (int vc = 0; vc < ADAPTIVE_VCS; vc++) begin
      $display("[%0d] runs on adaptive VC %0d of every output, the other adaptive VCs without credits", cycle, vc);
      for (int group = 0; group < OUTPUTS / PORTS; group++) begin
        run_round(vc, group, run_failed);
      end
    end
    $display("[%0d] allocator runs: %0d of %0d streams failed", cycle, run_failed, OUTPUTS * ADAPTIVE_VCS);

    pass_failed = 0;
    $display("[%0d] three ports wait for the escape VC of every output while a fourth holds it", cycle);
    for (int o = 0; o < OUTPUTS; o++) begin
      escape_passes(o, pass_failed);
    end
    $display("[%0d] escape passes: %0d of %0d outputs out of order", cycle, pass_failed, OUTPUTS);
    $display("FIGURE allocator_order_failures %0d", run_failed + pass_failed);
    check_credits_home("after the allocator order");
  endtask

  // Heads of one port scored beside the port's own head request (Adaptive selection). The port holds its east
  // link low behind a filler packet, so that a single-flit head A on input VC u and a head B on input VC v both
  // wait with their route entries. Once the link is ready, the round robin takes A first, and B is scored in
  // the cycle in which A's request stands in the request flip-flops. B has a minimal candidate on output x
  // and a non-minimal one on output y, both with every credit, so B must leave on output x. A's output either
  // is x, whose three VCs leave one for B, or has one adaptive VC left, which A takes. That closes A's output
  // for B, so B leaves on x when A's output is another one, and on y when it is x.
  localparam int VIEW_SINGLE = TRAFFIC_DESTS;
  localparam int VIEW_PAIR = TRAFFIC_DESTS - OUTPUTS;
  localparam int VIEW_FILLER_LENGTH = 8;
  localparam int VIEW_WAIT = 16;
  localparam int VIEW_X = 9;
  localparam int VIEW_Y = 20;
  localparam int VIEW_FILLER_OUTPUT = 30;
  // same-output part: in round r, port k takes x = r + 8k, its other candidate x + 4 and its filler x + 2, so
  // the twelve outputs of a round differ
  localparam int VIEW_PAIR_STEP = 4;
  localparam int VIEW_FILLER_STEP = 2;

  // route entry with a minimal candidate 0 on x and a non-minimal candidate 1 on y
  function automatic logic [ROUTE_W-1:0] pair_route(int x, int y);
    logic [ROUTE_W-1:0] entry;
    entry = '0;
    entry[0 +: CAND_W] = candidate_field(x, 1'b0, 0);
    entry[CAND_W +: CAND_W] = candidate_field(y, 1'b1, 1);
    entry[36 +: PORT_W] = PORT_W'(x);
    return entry;
  endfunction

  // input VCs u and v and the filler's VC f: the round-robin pointer after f puts u first and v second
  function automatic void view_vcs(int rotation, output int u, output int v, output int f);
    u = rotation % ADAPTIVE_VCS;
    v = (u + 1) % ADAPTIVE_VCS;
    f = (u + ADAPTIVE_VCS - 1) % ADAPTIVE_VCS;
  endfunction

  task automatic view_round(int count, int port [PORTS], int rotation [PORTS], int a_out [PORTS], int pair_dest [PORTS],
                            int x_out [PORTS], int filler_out [PORTS], string what, inout int failed);
    int filler [PORTS];
    int a [PORTS];
    int b [PORTS];
    int u;
    int v;
    int f;
    longint deadline;
    longint released;
    bit sent;

    // fill the egress while the east link is not ready
    for (int k = 0; k < count; k++) begin
      view_vcs(rotation[k], u, v, f);
      ready_mode[port[k]] = READY_OFF;
      filler[k] = add_packet(port[k], f, VIEW_SINGLE + filler_out[k], VIEW_FILLER_LENGTH, 3'b000, 0);
    end
    deadline = cycle + 400;
    do begin
      @(posedge clk);
      sent = 1'b1;
      for (int k = 0; k < count; k++) begin
        sent &= (packets[filler[k]].next_west == VIEW_FILLER_LENGTH);
      end
    end while (!sent && cycle < deadline);
    wait_cycles(8);

    // both heads wait with their route entries
    for (int k = 0; k < count; k++) begin
      view_vcs(rotation[k], u, v, f);
      a[k] = add_packet(port[k], u, VIEW_SINGLE + a_out[k], 1, 3'b000, 0);
      b[k] = add_packet(port[k], v, pair_dest[k], 2, 3'b000, 0);
    end
    deadline = cycle + 400;
    do begin
      @(posedge clk);
      sent = 1'b1;
      for (int k = 0; k < count; k++) begin
        sent &= (packets[a[k]].head_west != NEVER && packets[b[k]].head_west != NEVER);
      end
    end while (!sent && cycle < deadline);
    wait_cycles(VIEW_WAIT);
    released = cycle;
    for (int k = 0; k < count; k++) begin
      ready_mode[port[k]] = READY_ON;
    end
    wait_quiet(1000, what);

    for (int k = 0; k < count; k++) begin
      view_vcs(rotation[k], u, v, f);
      if (packets[a[k]].state != DONE || packets[b[k]].state != DONE) begin
        failed++;
        continue;
      end
      $display("[%0d] %s: west%0d VC %0d head A on output %0d VC %0d at cycle %0d, VC %0d head B on output %0d VC %0d at cycle %0d",
               cycle, what, port[k], u, packets[a[k]].out_port, packets[a[k]].out_vc, packets[a[k]].head_east, v,
               packets[b[k]].out_port, packets[b[k]].out_vc, packets[b[k]].head_east);
      if (packets[a[k]].out_port != a_out[k] || packets[a[k]].out_vc == ESCAPE_VC ||
          packets[b[k]].head_west + VIEW_WAIT / 2 > released || packets[a[k]].head_east >= packets[b[k]].head_east) begin
        fail($sformatf("%s: west%0d heads A and B did not wait, or A did not leave first on an adaptive VC of output %0d, so the case was not exercised",
                       what, port[k], a_out[k]));
      end else if (packets[b[k]].out_port != x_out[k] || packets[b[k]].out_vc == ESCAPE_VC) begin
        failed++;
        fail($sformatf("%s: west%0d VC %0d head B left on output %0d VC %0d, expected an adaptive VC of output %0d while A's request to output %0d stood in the request flip-flops",
                       what, port[k], v, packets[b[k]].out_port, packets[b[k]].out_vc, x_out[k], a_out[k]));
      end
    end
  endtask

  task automatic test_selection_views();
    int port [PORTS];
    int rotation [PORTS];
    int a_out [PORTS];
    int pair_dest [PORTS];
    int x_out [PORTS];
    int filler_out [PORTS];
    longint noted [2];
    int failed_shared;
    int failed_last;
    int z;
    int helper;
    start_run(40, 12);
    for (int o = 0; o < OUTPUTS; o++) begin
      route_table[VIEW_SINGLE + o] = single_route(o);
      table_write(VIEW_SINGLE + o, route_table[VIEW_SINGLE + o]);
      route_table[VIEW_PAIR + o] = pair_route(o, (o + VIEW_PAIR_STEP) % OUTPUTS);
      table_write(VIEW_PAIR + o, route_table[VIEW_PAIR + o]);
    end
    ring_wait_idle(1000, "route entries");

    // A and B on the same output x, with every VC free: four ports at once, each on its own outputs, until
    // every port has had every output
    $display("[%0d] heads A and B of one port on the same output, for every output and port", cycle);
    failed_shared = 0;
    for (int round = 0; round < OUTPUTS; round++) begin
      for (int k = 0; k < PORTS; k++) begin
        port[k] = k;
        rotation[k] = round + k;
        x_out[k] = (round + k * OUTPUTS / PORTS) % OUTPUTS;
        a_out[k] = x_out[k];
        pair_dest[k] = VIEW_PAIR + x_out[k];
        filler_out[k] = (x_out[k] + VIEW_FILLER_STEP) % OUTPUTS;
      end
      view_round(PORTS, port, rotation, a_out, pair_dest, x_out, filler_out, $sformatf("same output, round %0d", round),
                 failed_shared);
    end

    // A on output z with one adaptive VC left, B on x = z with one bit changed: one port at a time, every port
    // with every pair of input VCs
    $display("[%0d] head A on an output with one VC left, head B on outputs one bit apart", cycle);
    route_table[VIEW_PAIR - 1] = pair_route(VIEW_X, VIEW_Y);
    table_write(VIEW_PAIR - 1, route_table[VIEW_PAIR - 1]);
    for (int bit_index = 0; bit_index < PORT_W; bit_index++) begin
      route_table[VIEW_PAIR - 2 - bit_index] = pair_route(VIEW_X ^ (1 << bit_index), VIEW_Y);
      table_write(VIEW_PAIR - 2 - bit_index, route_table[VIEW_PAIR - 2 - bit_index]);
    end
    ring_wait_idle(400, "route entry");
    failed_last = 0;
    for (int bit_index = 0; bit_index < PORT_W; bit_index++) begin
      z = VIEW_X ^ (1 << bit_index);

      // spend adaptive VCs 0 and 1 of output z with the drain held
      helper = bit_index % PORTS;
      for (int w = 0; w < 2; w++) begin
        drain_block[z][w] = 1'b1;
        noted[w] = down_received[z][w];
      end
      void'(add_packet(helper, 0, VIEW_SINGLE + z, ALLOTMENT, 3'b000, 0));
      void'(add_packet(helper, 0, VIEW_SINGLE + z, ALLOTMENT, 3'b000, 0));
      for (int w = 0; w < 2; w++) begin
        wait_received(z, w, noted[w], ALLOTMENT, 800, $sformatf("selection views, output %0d spent", z));
      end

      // then B with its minimal candidate on z itself, whose last VC A takes, so B leaves on y
      for (int trial = 0; trial < PORTS * (ADAPTIVE_VCS + 1); trial++) begin
        port[0] = trial % PORTS;
        rotation[0] = trial / PORTS;
        a_out[0] = z;
        pair_dest[0] = (trial < PORTS * ADAPTIVE_VCS) ? VIEW_PAIR - 1 : VIEW_PAIR - 2 - bit_index;
        x_out[0] = (trial < PORTS * ADAPTIVE_VCS) ? VIEW_X : VIEW_Y;
        filler_out[0] = VIEW_FILLER_OUTPUT;
        view_round(1, port, rotation, a_out, pair_dest, x_out, filler_out,
                   $sformatf("one VC left on output %0d, trial %0d", z, trial), failed_last);
      end

      for (int w = 0; w < 2; w++) begin
        drain_block[z][w] = 1'b0;
      end
      for (int w = 0; w < 2; w++) begin
        wait_credits_back(z, w, 400, "selection views");
      end
    end
    $display("[%0d] selection views: %0d of %0d heads B misrouted beside A on the same output, %0d of %0d beside A on an output with one VC left",
             cycle, failed_shared, OUTPUTS * PORTS, failed_last, PORT_W * PORTS * (ADAPTIVE_VCS + 1));
    $display("FIGURE selection_view_failures %0d", failed_shared + failed_last);
    check_credits_home("after the selection views");
  endtask

  // run control
  initial begin
    // from a random start, nothing is judged before the power-on reset has acted; the design's
    // assertions relate registers of both levels, which only that reset brings into step
    $assertoff(0, dut);
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    watchdog_cycles = 60000;
    rst_sampled = 1'b1;
    ring_sampled = 1'b1;
    core_low_edge = NEVER;
    core_high_edge = NEVER;
    first_low_edge = NEVER;
    ring_low_edge = NEVER;
    ring_high_edge = NEVER;
    ring_first_low_edge = NEVER;
    ring_last_slot_time_cycle = 0;
    id_base = random_word();
    packets_open = 0;
    max_head_latency = 0;
    exact_bias = NONMIN_BIAS_RESET;
    down_skew = 0;
    down_release_edge = NEVER;
    tail_hold_cycles = 0;
    watch_output = -1;
    watch_vc = -1;
    watch_count = 0;
    garbage_west = 1'b0;
    garbage_credit = 1'b0;
    random_inputs = 1'b0;
    suspended = 1'b0;
    ring_garbage = 1'b0;
    ring_pass_pct = 0;
    ring_loss_possible = 1'b0;
    ring_loss_certain = 1'b0;
    ring_responses = 0;
    master_node = random_below(16);
    do begin
      quad_node = random_below(16);
    end while (quad_node == master_node);
    for (int p = 0; p < PORTS; p++) begin
      link_skew[p] = 0;
      link_release_edge[p] = NEVER;
      link_first_credit[p] = NEVER;
      link_last_credit[p] = NEVER;
      link_initial_index[p] = 0;
      link_rr[p] = 0;
      link_whole[p] = random_below(2);
      link_idle_pct[p] = 0;
      link_hold[p] = 1'b0;
      link_gap[p] = 0;
      link_pause[p] = 0;
      run_out[p] = -1;
      run_vc[p] = -1;
      run_tail[p] = -1;
      run_length[p] = 0;
      escape_before[p] = -1;
      escape_other_until[p] = -1;
      east_history_count[p] = 0;
      east_stall_last[p] = -1;
      east_empty_last[p] = -1;
      east_transfers[p] = 0;
      ready_mode[p] = READY_ON;
      ready_pct[p] = 100;
      tail_hold_count[p] = 0;
      east_stalled[p] = 1'b0;
      east_stalled_flit[p] = '0;
      east_stalled_port[p] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        link_current[p][v] = -1;
        link_credit[p][v] = 0;
        link_received[p][v] = 0;
        link_sent[p][v] = 0;
        link_queue_head[p][v] = 0;
        link_queue_size[p][v] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      escape_turns_clear(p);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      escape_last_port[o] = -1;
      escape_last_tail[o] = -1;
      escape_possession[o] = -1;
      drain_enable[o] = 1'b1;
      down_pace[o] = 0;
      down_drain_rr[o] = 0;
      down_credit_rr[o] = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        down_count[o][v] = 0;
        down_owed[o][v] = 0;
        down_received[o][v] = 0;
        down_returned[o][v] = 0;
        vc_open[o][v] = -1;
        vc_last_accept[o][v] = -1;
        drain_block[o][v] = 1'b0;
      end
      down_owed_total[o] = 0;
      down_held[o] = 0;
      for (int k = 0; k < RETURN_DELAY - 1; k++) begin
        down_delay[o][k] = -1;
      end
    end
    config_value[CFG_STALL_LIMIT] = STALL_LIMIT_RESET;
    config_value[CFG_NONMIN_BIAS] = NONMIN_BIAS_RESET;
    config_value[CFG_QUAD_ID] = 64'(ADAPTIVE_VCS);
    for (int a = 0; a < 3; a++) begin
      config_alternative[a] = config_value[a];
      config_uncertain[a] = 1'b0;
    end
    generate_tables();

    // inputs before any reset
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    west_valid = '0;
    east_ready = '0;
    east_credit_valid = '0;
    east_credit_vc = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_node_id = NODE_W'(quad_node);
    for (int p = 0; p < PORTS; p++) begin
      west_flit[p] = '0;
    end

    $display("rip_quad_tb: test %s, seed %0d, ring node %0d, master node %0d", test_name, seed, quad_node, master_node);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "long_packet": test_long_packet();
      "same_vc": test_same_vc();
      "contention": test_contention();
      "tail_hold": test_tail_hold();
      "escape": test_escape();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ring_core_reset": test_ring_core_reset();
      "stale_score": test_stale_score();
      "short_stream": test_short_stream();
      "last_two_vcs": test_last_two_vcs();
      "late_body": test_late_body();
      "allocator_order": test_allocator_order();
      "selection_views": test_selection_views();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // final checks
    wait_quiet(2000, "end of run");
    ring_wait_idle(2000, "end of run");
    for (int i = 0; i < ring_pass_expected.size(); i++) begin
      if (!ring_pass_expected[i].maybe_lost) begin
        fail($sformatf("ring: passing slot %h never came out", ring_pass_expected[i].slot));
        break;
      end
    end
    $display("[%0d] %0d packets, %0d ring responses, %0d errors", cycle, packets.size(), ring_responses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
