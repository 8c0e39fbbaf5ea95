-- Allocator pipeline, cycle by cycle

-- Size. The make file derives the deep size (one port, five escape
-- credits, DEEP true) from these lines.
const
  PORTS: 2;
  IVCS: 2;
  OVCS: 2;
  ESCAPE: 1;
  ADAPTIVE_ALLOTMENT: 2;
  ESCAPE_ALLOTMENT: 1;
  MAX_ALLOTMENT: 2;
  QUEUE: 3;
  RUN_LIMIT: 4;
  PENDING_LIMIT: 7;
  CHOICES: 4;
  STALL_CYCLES: 4;
  PROGRESS_CYCLES: 40;
  DEEP: false;
  SPLIT: false;

  -- Head stage size: the head registers and the adaptive read port of one
  -- port, in place of the allocator pipeline. LATE_FIX false gives the
  -- frozen rule for a late read-ahead.
  HEAD_STAGE: false;
  HEAD_VCS: 3;
  HEAD_STORE: 4;
  HEAD_WAIT: 6;
  LATE_FIX: true;

  -- Rule variants. False gives the first form of the rule, which fails.
  ROOM_FIX: true;
  TURN_FIX: true;
  PRIORITY_FIX: true;
  CLAIM_FIX: true;
  ESCAPE_PRIORITY_FIX: true;

type
  port_t: 0..PORTS - 1;
  ivc_t: 0..IVCS - 1;
  ovc_t: 0..OVCS - 1;
  ovc_or_none_t: 0..OVCS;
  port_or_none_t: 0..PORTS;
  seq_t: 0..3;
  credit_t: 0..MAX_ALLOTMENT;
  slot_t: 0..QUEUE - 1;
  count_t: 0..QUEUE;
  load_t: 0..QUEUE + 3;
  issued_t: 0..2;
  pending_t: 0..PENDING_LIMIT;
  run_t: 0..RUN_LIMIT;
  choice_t: 0..CHOICES - 1;
  kind_t: enum { SINGLE, HEAD, TAIL };

  request_t: record
    valid: boolean;
    ivc: ivc_t;
    kind: kind_t;
    seq: seq_t;
    escape: boolean;
    ignore: boolean;
  end;

  flit_t: record
    ivc: ivc_t;
    kind: kind_t;
    tag: boolean;
    ovc: ovc_t;
  end;

  -- One input VC. Its flits are always present, so the store is a window
  -- of the flit at the grant pointer and the flit behind it.
  input_t: record
    window: array [0..1] of kind_t;
    tag: boolean;
    issued: issued_t;
    seq: seq_t;
    ovc: ovc_t;
    escape: boolean;
    last: ovc_t;
  end;

  port_state_t: record
    request: request_t;
    previous: request_t;
    inputs: array [ivc_t] of input_t;
    turn: ivc_t;
    output_valid: boolean;
    output: flit_t;
    queue: array [slot_t] of flit_t;
    count: count_t;
    strobe_valid: boolean;
    strobe_ovc: ovc_t;
    claim: boolean;
  end;

  grant_t: record
    valid: boolean;
    ovc: ovc_t;
  end;

  allocator_t: record
    counter: array [ovc_t] of credit_t;
    owned: array [port_t] of array [ivc_t] of ovc_t;
    expected: array [port_t] of array [ivc_t] of seq_t;
    open: array [ovc_t] of boolean;
    owner: array [ovc_t] of port_t;
    pending: array [ovc_t] of pending_t;
    run: array [ovc_t] of run_t;
    claim: boolean;
    grant: array [port_t] of grant_t;
    priority: port_t;
    escape_priority: port_t;
    last_escape: port_or_none_t;
    credit_valid: boolean;
    credit_ovc: ovc_t;
  end;

  packet_t: record
    valid: boolean;
    port: port_t;
    ivc: ivc_t;
    tag: boolean;
  end;

  receiver_t: record
    tag: boolean;
    inside: boolean;
  end;

  downstream_t: record
    buffer: array [ovc_t] of credit_t;
    current: array [ovc_t] of packet_t;
    received: array [port_t] of array [ivc_t] of receiver_t;
  end;

  system_t: record
    ports: array [port_t] of port_state_t;
    allocator: allocator_t;
    downstream: downstream_t;
  end;

  hvc_t: 0..HEAD_VCS - 1;
  hvc_or_none_t: 0..HEAD_VCS;
  hcount_t: 0..HEAD_STORE + 1;
  hslot_t: -1..HEAD_STORE;

  -- One adaptive input VC of the head stage. Slots count from the VC's
  -- oldest ungranted flit.
  head_vc_t: record
    stored: 0..HEAD_STORE;
    issued: 0..3;
    ahead: boolean;
    valid: boolean;
    slot: hslot_t;
    fill_address: boolean;
    fill_data: boolean;
    late_address: boolean;
    late_data: boolean;
    late_second: boolean;
    waited: 0..HEAD_WAIT;
  end;

  hread_t: record
    valid: boolean;
    vc: hvc_t;
    slot: hslot_t;
  end;

  hrequest_t: record
    valid: boolean;
    vc: hvc_t;
    slot: hslot_t;
    ahead: boolean;
    ignore: boolean;
  end;

  head_stage_t: record
    vcs: array [hvc_t] of head_vc_t;
    address: hread_t;
    data: hread_t;
    request: hrequest_t;
    answer: hrequest_t;
  end;

var
  system: system_t;
  head: head_stage_t;

-- Credits of an output VC
function allotment(v: ovc_t): credit_t;
begin
  if v = ESCAPE then
    return ESCAPE_ALLOTMENT;
  end;
  return ADAPTIVE_ALLOTMENT;
end;

-- Traffic. Port 0 sends on both input VCs, the other ports only on the
-- adaptive ones. The escape input VC sends single-flit packets, the
-- adaptive ones packets of one or two flits. The split size has port 0 on
-- the escape input VC alone.
function has_traffic(p: port_t; i: ivc_t): boolean;
begin
  if SPLIT & p = 0 then
    return i = ESCAPE;
  end;
  return p = 0 | i != ESCAPE;
end;

function single_only(i: ivc_t): boolean;
begin
  return i = ESCAPE;
end;

-- Flit kinds
function is_head(kind: kind_t): boolean;
begin
  return kind != TAIL;
end;

function is_tail(kind: kind_t): boolean;
begin
  return kind != HEAD;
end;

function chosen(bits: choice_t; p: port_t): boolean;
begin
  return (bits >> p) % 2 = 1;
end;

-- Availability of an output VC to a port
function available(state: allocator_t; v: ovc_t; p: port_t): boolean;
begin
  if state.open[v] then
    return false;
  end;
  if state.pending[v] = 0 then
    return true;
  end;
  if v = ESCAPE & CLAIM_FIX then
    return state.owner[v] = p & !state.claim;
  end;
  if v = ESCAPE then
    return state.owner[v] = p;
  end;
  return state.owner[v] = p & state.run[v] < RUN_LIMIT;
end;

-- Output VC that a head of this class would get, OVCS if none
function head_vc(state: allocator_t; escape: boolean; p: port_t): ovc_or_none_t;
begin
  if escape then
    if available(state, ESCAPE, p) & state.counter[ESCAPE] != 0 then
      return ESCAPE;
    end;
    return OVCS;
  end;
  for v: ovc_t do
    if v != ESCAPE then
      if available(state, v, p) & state.counter[v] != 0 then
        return v;
      end;
    end;
  end;
  return OVCS;
end;

-- Class of the next head: escape for the escape input VC, and for a front
-- head whose stall timer expired
function head_class(input: input_t; i: ivc_t): boolean;
begin
  return i = ESCAPE | (input.issued = 0 & input.escape);
end;

-- Own-VC speculation: the output VC of the input VC's previous packet
-- while that packet's tail request is in flight, or granted and not yet
-- left. OVCS if none.
function own_vc(input: input_t): ovc_or_none_t;
begin
  if input.issued = 1 & input.window[0] = TAIL then
    return input.ovc;
  end;
  if input.issued = 0 & !isundefined(input.last) then
    return input.last;
  end;
  return OVCS;
end;

-- Claim of the escape VC: an escape-class front head without a request in
-- flight, to which the VC is not available, and which does not own it
function claims(input: input_t; i: ivc_t; state: allocator_t; p: port_t): boolean;
begin
  if input.issued != 0 | !is_head(input.window[0]) | !head_class(input, i) then
    return false;
  end;
  if own_vc(input) = ESCAPE then
    return false;
  end;
  return !available(state, ESCAPE, p);
end;
-- Selection: may input VC i present a request
function eligible(input: input_t; i: ivc_t; state: allocator_t; p: port_t): boolean;
var
  kind: kind_t;
  own: ovc_or_none_t;
  escape: boolean;
begin
  if input.issued >= 2 then
    error "third request of one input VC";
  end;
  kind := input.window[input.issued];
  if is_head(kind) then
    escape := head_class(input, i);
    if head_vc(state, escape, p) != OVCS then
      return true;
    end;
    own := own_vc(input);
    if own = OVCS then
      return false;
    end;
    return (own = ESCAPE) = escape & state.counter[own] != 0;
  end;
  if input.issued = 0 then
    return state.counter[input.ovc] != 0;
  end;
  -- head in flight, its output VC not known yet
  return true;
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.ivc;
  undefine request.kind;
  undefine request.seq;
  undefine request.escape;
  undefine request.ignore;
end;

-- Output side: arrival checks on a downstream VC
procedure deliver(var downstream: downstream_t; p: port_t; flit: flit_t);
var
  v: ovc_t;
begin
  v := flit.ovc;
  if downstream.buffer[v] = allotment(v) then
    error "flit arrives without a credit";
  end;
  downstream.buffer[v] := downstream.buffer[v] + 1;

  -- packets on the downstream VC
  if is_head(flit.kind) then
    if downstream.current[v].valid then
      error "two packets interleave on one downstream VC";
    end;
    if flit.kind = HEAD then
      downstream.current[v].valid := true;
      downstream.current[v].port := p;
      downstream.current[v].ivc := flit.ivc;
      downstream.current[v].tag := flit.tag;
    end;
  else
    if !downstream.current[v].valid then
      error "body flit on a downstream VC without a packet";
    end;
    if downstream.current[v].port != p | downstream.current[v].ivc != flit.ivc | downstream.current[v].tag != flit.tag then
      error "two packets interleave on one downstream VC";
    end;
    downstream.current[v].valid := false;
    undefine downstream.current[v].port;
    undefine downstream.current[v].ivc;
    undefine downstream.current[v].tag;
  end;

  -- flits of the input VC
  if downstream.received[p][flit.ivc].tag != flit.tag then
    error "flit lost or repeated";
  end;
  if is_head(flit.kind) = downstream.received[p][flit.ivc].inside then
    error "flit lost or repeated";
  end;
  if is_tail(flit.kind) then
    downstream.received[p][flit.ivc].tag := !flit.tag;
    downstream.received[p][flit.ivc].inside := false;
  else
    downstream.received[p][flit.ivc].inside := true;
  end;
end;

-- One clock cycle. Decisions use the state at the start of the cycle.
procedure cycle(var state: system_t; ready: choice_t; timeout: choice_t; length: choice_t; returned: ovc_or_none_t);
var
  before: allocator_t;
  port: port_state_t;
  request: request_t;
  input: input_t;
  flit: flit_t;
  arriving: boolean;
  arrival: flit_t;
  leaving: boolean;
  first: port_or_none_t;
  p: port_t;
  i: ivc_t;
  v: ovc_or_none_t;
  found: boolean;
  used: array [ovc_t] of boolean;
  load: load_t;
  count: count_t;
  in_flight: boolean;
  later: boolean;
  claimed: array [port_t] of boolean;
  escape_first: port_or_none_t;
  contender: boolean;
begin
  before := state.allocator;

  -- first adaptive head in the output's port order, and first escape head
  -- in the escape order. The first form considers one head of either class.
  first := PORTS;
  escape_first := PORTS;
  for k: port_t do
    p := (before.priority + k) % PORTS;
    request := state.ports[p].request;
    if first = PORTS & request.valid then
      if request.seq = before.expected[p][request.ivc] & is_head(request.kind) then
        if !ESCAPE_PRIORITY_FIX | !request.escape then
          first := p;
        end;
      end;
    end;
  end;
  if ESCAPE_PRIORITY_FIX then
    for k: port_t do
      p := (before.escape_priority + k) % PORTS;
      request := state.ports[p].request;
      if escape_first = PORTS & request.valid then
        if request.seq = before.expected[p][request.ivc] & is_head(request.kind) then
          if request.escape then
            escape_first := p;
          end;
        end;
      end;
    end;
  end;

  -- judge each port's request
  for q: port_t do
    request := state.ports[q].request;
    state.allocator.grant[q].valid := false;
    undefine state.allocator.grant[q].ovc;
    v := OVCS;
    if request.valid then
      if request.seq = before.expected[q][request.ivc] then
        if is_head(request.kind) then
          if q = first | q = escape_first then
            v := head_vc(before, request.escape, q);
          end;
        else
          if isundefined(before.owned[q][request.ivc]) then
            error "body request without an owned VC";
          end;
          v := before.owned[q][request.ivc];
          if !before.open[v] | before.owner[v] != q then
            error "body request on a VC that its port does not hold";
          end;
          if before.counter[v] = 0 then
            v := OVCS;
          end;
        end;
      end;
    end;

    -- a claim presented, or an escape head denied
    claimed[q] := state.ports[q].claim;
    if request.valid & v = OVCS then
      if request.seq = before.expected[q][request.ivc] & is_head(request.kind) & request.escape then
        claimed[q] := true;
      end;
    end;

    -- apply a grant
    if v != OVCS then
      state.allocator.grant[q].valid := true;
      state.allocator.grant[q].ovc := v;
      state.allocator.counter[v] := state.allocator.counter[v] - 1;
      state.allocator.expected[q][request.ivc] := (before.expected[q][request.ivc] + 1) % 4;
      if is_head(request.kind) then
        if before.pending[v] > 0 & v != ESCAPE then
          state.allocator.run[v] := state.allocator.run[v] + 1;
        end;
        if v = ESCAPE & before.claim & (before.open[v] | before.pending[v] != 0) then
          error "owner regains a claimed escape VC before it was idle";
        end;
        if v = ESCAPE & !before.open[v] & before.pending[v] = 0 then
          state.allocator.claim := false;

          -- the idle VC goes to its last holder only when no other escape head presents
          contender := false;
          for r: port_t do
            if r != q & state.ports[r].request.valid then
              if state.ports[r].request.seq = before.expected[r][state.ports[r].request.ivc] & is_head(state.ports[r].request.kind) then
                if state.ports[r].request.escape then
                  contender := true;
                end;
              end;
            end;
          end;
          if PRIORITY_FIX & contender & before.last_escape = q then
            error "idle escape VC goes back to its last holder";
          end;
        end;
        state.allocator.owner[v] := q;
        if v = ESCAPE then
          state.allocator.last_escape := q;
        end;
        if PRIORITY_FIX & ESCAPE_PRIORITY_FIX & v = ESCAPE then
          state.allocator.escape_priority := (q + 1) % PORTS;
        end;
        if PRIORITY_FIX & (v != ESCAPE | !ESCAPE_PRIORITY_FIX) then
          state.allocator.priority := (q + 1) % PORTS;
        end;
        if request.kind = HEAD then
          state.allocator.open[v] := true;
          state.allocator.owned[q][request.ivc] := v;
        end;
      end;
      if is_tail(request.kind) then
        state.allocator.open[v] := false;
        if state.allocator.pending[v] = PENDING_LIMIT then
          error "pending tails beyond their field";
        end;
        state.allocator.pending[v] := state.allocator.pending[v] + 1;
        undefine state.allocator.owned[q][request.ivc];
      end;
    end;
  end;

  -- claims by ports other than the owner at the end of the cycle
  for q: port_t do
    if CLAIM_FIX & claimed[q] then
      if isundefined(state.allocator.owner[ESCAPE]) then
        state.allocator.claim := true;
      elsif state.allocator.owner[ESCAPE] != q then
        state.allocator.claim := true;
      end;
    end;
  end;

  -- tail strobes
  for q: port_t do
    if state.ports[q].strobe_valid then
      v := state.ports[q].strobe_ovc;
      if state.allocator.pending[v] = 0 then
        error "tail strobe without a pending tail";
      end;
      state.allocator.pending[v] := state.allocator.pending[v] - 1;
    end;
  end;

  -- registered downstream credit
  if before.credit_valid then
    v := before.credit_ovc;
    if state.allocator.counter[v] = allotment(v) then
      error "credit return beyond the allotment";
    end;
    state.allocator.counter[v] := state.allocator.counter[v] + 1;
  end;

  -- idle output VCs. A claim bit has no effect while its VC is idle, since
  -- the next grant from idle sets it only from that cycle's claims.
  for w: ovc_t do
    if !state.allocator.open[w] & state.allocator.pending[w] = 0 then
      state.allocator.run[w] := 0;
      undefine state.allocator.owner[w];
      if w = ESCAPE then
        state.allocator.claim := false;
      end;
    end;
  end;
  if !PRIORITY_FIX then
    state.allocator.priority := (before.priority + 1) % PORTS;
    if ESCAPE_PRIORITY_FIX then
      state.allocator.escape_priority := (before.escape_priority + 1) % PORTS;
    end;
  end;

  -- output side returns one credit, at least a cycle after arrival
  if returned != OVCS then
    state.downstream.buffer[returned] := state.downstream.buffer[returned] - 1;
    state.allocator.credit_valid := true;
    state.allocator.credit_ovc := returned;
  else
    state.allocator.credit_valid := false;
    undefine state.allocator.credit_ovc;
  end;

  for w: ovc_t do
    used[w] := false;
  end;

  for q: port_t do
    port := state.ports[q];
    count := port.count;
    in_flight := port.request.valid;

    -- outcome of the previous request
    arriving := false;
    undefine arrival;
    request := port.previous;
    if request.valid then
      if request.ignore then
        if before.grant[q].valid then
          error "grant of a request behind a denial";
        end;
      else
        i := request.ivc;
        input := port.inputs[i];
        if input.issued = 0 | request.seq != input.seq | request.kind != input.window[0] then
          error "outcome does not match the oldest request";
        end;
        if before.grant[q].valid then
          arriving := true;
          arrival.ivc := i;
          arrival.kind := input.window[0];
          arrival.tag := input.tag;
          arrival.ovc := before.grant[q].ovc;
          if !is_head(input.window[0]) & input.ovc != before.grant[q].ovc then
            error "body granted on another VC than its head";
          end;
          if input.window[0] = HEAD then
            input.ovc := before.grant[q].ovc;
          end;
          if is_head(input.window[0]) then
            input.escape := false;
          end;
          if is_tail(input.window[0]) then
            undefine input.ovc;
            input.tag := !input.tag;
            input.last := before.grant[q].ovc;
          end;
          input.window[0] := input.window[1];
          if input.window[1] = HEAD then
            input.window[1] := TAIL;
          elsif chosen(length, q) then
            input.window[1] := HEAD;
          else
            input.window[1] := SINGLE;
          end;
          input.issued := input.issued - 1;
          input.seq := (input.seq + 1) % 4;
          if TURN_FIX then
            port.turn := (i + 1) % IVCS;
          end;
        else
          -- replay from the denied flit
          input.issued := 0;
          if port.request.valid then
            if port.request.ivc = i then
              port.request.ignore := true;
            end;
          end;
        end;
        port.inputs[i] := input;
      end;
    end;

    -- east link
    leaving := port.output_valid & chosen(ready, q);
    if leaving then
      flit := port.output;
      if used[flit.ovc] then
        error "two ports send on one output VC in one cycle";
      end;
      used[flit.ovc] := true;
      deliver(state.downstream, q, flit);
    end;
    port.strobe_valid := false;
    undefine port.strobe_ovc;
    if leaving then
      if is_tail(port.output.kind) then
        port.strobe_valid := true;
        port.strobe_ovc := port.output.ovc;
        later := false;
        for k: slot_t do
          if k < port.count then
            if port.queue[k].ivc = port.output.ivc & is_tail(port.queue[k].kind) then
              later := true;
            end;
          end;
        end;
        if arriving then
          if arrival.ivc = port.output.ivc & is_tail(arrival.kind) then
            later := true;
          end;
        end;
        if !later then
          undefine port.inputs[port.output.ivc].last;
        end;
      end;
    end;

    -- output register and grant queue
    if !port.output_valid | leaving then
      if port.count > 0 then
        port.output := port.queue[0];
        port.output_valid := true;
        for k: slot_t do
          if k < port.count - 1 then
            port.queue[k] := port.queue[k + 1];
          end;
        end;
        port.count := port.count - 1;
        undefine port.queue[port.count];
        if arriving then
          port.queue[port.count] := arrival;
          port.count := port.count + 1;
        end;
      elsif arriving then
        port.output := arrival;
        port.output_valid := true;
      else
        port.output_valid := false;
        undefine port.output;
      end;
    elsif arriving then
      if port.count = QUEUE then
        error "grant queue overflow";
      end;
      port.queue[port.count] := arrival;
      port.count := port.count + 1;
    end;

    -- stall timer expiry
    if chosen(timeout, q) then
      for j: ivc_t do
        if j != ESCAPE & has_traffic(q, j) then
          if is_head(port.inputs[j].window[0]) then
            port.inputs[j].escape := true;
          end;
        end;
      end;
    end;

    port.previous := port.request;

    -- claim of the escape VC, registered beside the request
    port.claim := false;
    if CLAIM_FIX then
      for j: ivc_t do
        if has_traffic(q, j) then
          if claims(port.inputs[j], j, before, q) then
            port.claim := true;
          end;
        end;
      end;
    end;

    -- room in the grant queue for this request and those in flight
    load := count + 1;
    if in_flight then
      load := load + 1;
    end;
    if ROOM_FIX & arriving then
      load := load + 1;
    end;

    -- next request, round robin over the eligible input VCs
    clear_request(port.request);
    if load <= QUEUE then
      found := false;
      for k: ivc_t do
        i := (port.turn + k) % IVCS;
        if !found & has_traffic(q, i) then
          if eligible(port.inputs[i], i, before, q) then
            found := true;
            input := port.inputs[i];
            port.request.valid := true;
            port.request.ivc := i;
            port.request.kind := input.window[input.issued];
            port.request.seq := (input.seq + input.issued) % 4;
            if is_head(port.request.kind) then
              port.request.escape := head_class(input, i);
            end;
            port.request.ignore := false;
            port.inputs[i].issued := input.issued + 1;
            if !TURN_FIX then
              port.turn := (i + 1) % IVCS;
            end;
          end;
        end;
      end;
    end;

    state.ports[q] := port;
  end;
end;

-- Rotate the sequence numbers of each input VC so that the grant pointer's
-- number is 0, and flip its packet tags so that the grant pointer's tag is
-- false. Both are compared only within one input VC (numbers modulo 4), so
-- this merges only states that behave alike.
procedure canonical(var state: system_t);
var
  base: seq_t;
begin
  for p: port_t do
    for i: ivc_t do
      base := state.ports[p].inputs[i].seq;
      state.allocator.expected[p][i] := (state.allocator.expected[p][i] + 4 - base) % 4;
      state.ports[p].inputs[i].seq := 0;
      if state.ports[p].request.valid then
        if state.ports[p].request.ivc = i then
          state.ports[p].request.seq := (state.ports[p].request.seq + 4 - base) % 4;
        end;
      end;
      if state.ports[p].previous.valid then
        if state.ports[p].previous.ivc = i then
          state.ports[p].previous.seq := (state.ports[p].previous.seq + 4 - base) % 4;
        end;
      end;

      if state.ports[p].inputs[i].tag then
        state.ports[p].inputs[i].tag := false;
        state.downstream.received[p][i].tag := !state.downstream.received[p][i].tag;
        if state.ports[p].output_valid then
          if state.ports[p].output.ivc = i then
            state.ports[p].output.tag := !state.ports[p].output.tag;
          end;
        end;
        for k: slot_t do
          if k < state.ports[p].count then
            if state.ports[p].queue[k].ivc = i then
              state.ports[p].queue[k].tag := !state.ports[p].queue[k].tag;
            end;
          end;
        end;
        for v: ovc_t do
          if state.downstream.current[v].valid then
            if state.downstream.current[v].port = p & state.downstream.current[v].ivc = i then
              state.downstream.current[v].tag := !state.downstream.current[v].tag;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Guards on the environment's choices
function timeout_possible(p: port_t): boolean;
begin
  for i: ivc_t do
    if i != ESCAPE & has_traffic(p, i) then
      if is_head(system.ports[p].inputs[i].window[0]) & !system.ports[p].inputs[i].escape then
        return true;
      end;
    end;
  end;
  return false;
end;

function length_possible(p: port_t): boolean;
var
  previous: request_t;
begin
  previous := system.ports[p].previous;
  if !previous.valid then
    return false;
  end;
  if previous.ignore | !system.allocator.grant[p].valid then
    return false;
  end;
  if single_only(previous.ivc) then
    return false;
  end;
  return system.ports[p].inputs[previous.ivc].window[1] != HEAD;
end;

function legal(ready: choice_t; timeout: choice_t; length: choice_t; returned: ovc_or_none_t): boolean;
begin
  if returned != OVCS then
    if system.downstream.buffer[returned] = 0 then
      return false;
    end;
  end;
  for p: port_t do
    if chosen(ready, p) & !system.ports[p].output_valid then
      return false;
    end;
    if chosen(timeout, p) & !timeout_possible(p) then
      return false;
    end;
    if chosen(length, p) & !length_possible(p) then
      return false;
    end;
  end;
  return true;
end;

-- Head stage of one port, cycle by cycle: the adaptive input VCs, their
-- head registers and the one read port of the adaptive bank. The selection,
-- the allocator's answers and the arrivals are the environment. Slots are
-- counted from each VC's oldest ungranted flit.
function head_available(h: head_stage_t; v: hvc_t; arrival: hvc_or_none_t): hcount_t;
begin
  if arrival = v then
    return h.vcs[v].stored + 1;
  end;
  return h.vcs[v].stored;
end;

function head_front_ready(x: head_vc_t): boolean;
begin
  return x.valid | x.fill_address | x.fill_data | x.late_address | x.late_data;
end;

function head_flit_ready(x: head_vc_t): boolean;
begin
  if x.issued = 0 then
    return head_front_ready(x);
  end;
  return x.ahead;
end;

-- Age a slot by the grant of its VC in this cycle
function head_age(slot: hslot_t; granted: boolean): hslot_t;
begin
  if granted then
    if slot = -1 then
      error "slot older than the oldest ungranted flit";
    end;
    return slot - 1;
  end;
  return slot;
end;

procedure head_cycle(var h: head_stage_t; arrival: hvc_or_none_t; pick: hvc_or_none_t; deny: boolean; fill_choice: hvc_t);
var
  before: head_stage_t;
  grant: array [hvc_t] of boolean;
  denied: array [hvc_t] of boolean;
  issue: array [hvc_t] of boolean;
  available: array [hvc_t] of hcount_t;
  needs_fill: array [hvc_t] of boolean;
  late_needed: array [hvc_t] of boolean;
  fill_vc: hvc_or_none_t;
  late_vc: hvc_or_none_t;
  ahead_read: boolean;
  read: hread_t;
  load: 0..3;
  answer: hrequest_t;
  x: head_vc_t;
begin
  before := h;

  -- outcome of the request in the grant flip-flops
  for v: hvc_t do
    grant[v] := false;
    denied[v] := false;
    issue[v] := pick = v;
    available[v] := head_available(before, v, arrival);
  end;
  answer := before.answer;
  if answer.valid & !answer.ignore then
    if deny then
      denied[answer.vc] := true;
    else
      grant[answer.vc] := true;
      if answer.slot != 0 then
        error "grant of a flit that is not the oldest";
      end;
    end;
  end;

  -- the selection presents only a ready flit, never in the cycle of its denial
  if pick != HEAD_VCS then
    if !head_flit_ready(before.vcs[pick]) | denied[pick] then
      error "request of a VC that is not ready";
    end;
    if before.vcs[pick].issued >= available[pick] then
      error "request of a flit not stored";
    end;
  end;

  -- read port: a fill first, then a late read-ahead, then the read-ahead
  for v: hvc_t do
    x := before.vcs[v];
    needs_fill[v] := !head_front_ready(x) & x.issued = 0 & available[v] != 0;
    if LATE_FIX then
      late_needed[v] := x.issued != 0 & x.issued - (grant[v] ? 1 : 0) != 2 & !x.ahead & !denied[v] & !issue[v] &
                        available[v] >= x.issued + 1;
    else
      late_needed[v] := x.issued - (grant[v] ? 1 : 0) = 1 & !x.ahead & !denied[v] & !issue[v] &
                        !x.late_address & !x.late_data & available[v] >= x.issued + 1;
    end;
  end;
  fill_vc := HEAD_VCS;
  if needs_fill[fill_choice] then
    fill_vc := fill_choice;
  else
    for v: hvc_t do
      if needs_fill[v] then
        fill_vc := v;
      end;
    end;
  end;
  late_vc := HEAD_VCS;
  if fill_vc = HEAD_VCS then
    for v: hvc_t do
      if late_needed[v] & late_vc = HEAD_VCS then
        late_vc := v;
      end;
    end;
  end;
  ahead_read := false;
  read.valid := false;
  undefine read.vc;
  undefine read.slot;
  if fill_vc != HEAD_VCS then
    read.valid := true;
    read.vc := fill_vc;
    read.slot := 0;
  elsif late_vc != HEAD_VCS then
    read.valid := true;
    read.vc := late_vc;
    read.slot := before.vcs[late_vc].issued;
  elsif pick != HEAD_VCS then
    if available[pick] >= before.vcs[pick].issued + 2 then
      ahead_read := true;
      read.valid := true;
      read.vc := pick;
      read.slot := before.vcs[pick].issued + 1;
    end;
  end;
  if read.valid then
    if read.slot >= available[read.vc] then
      error "read of a slot not written";
    end;
  end;

  -- head registers
  for v: hvc_t do
    x := before.vcs[v];
    load := (x.fill_data ? 1 : 0) + (x.late_data ? 1 : 0) + ((grant[v] & answer.ahead) ? 1 : 0);
    if load > 1 then
      error "two loads of one head register";
    end;
    if x.late_data & x.valid & !grant[v] then
      error "late read lands on an ungranted flit";
    end;
    if load = 1 & x.valid & !grant[v] then
      error "head register overwritten before its grant";
    end;
    if grant[v] & !x.valid then
      error "grant with an empty head register";
    end;
    if load = 1 then
      if !before.data.valid | before.data.vc != v then
        error "head register loaded without read data";
      end;
      h.vcs[v].valid := true;
      h.vcs[v].slot := head_age(before.data.slot, grant[v]);
      if h.vcs[v].slot != 0 then
        error "head register loaded with a flit that is not the oldest";
      end;
    elsif grant[v] then
      h.vcs[v].valid := false;
      undefine h.vcs[v].slot;
    end;

    -- pointers
    h.vcs[v].stored := available[v] - (grant[v] ? 1 : 0);
    if denied[v] then
      h.vcs[v].issued := 0;
    else
      h.vcs[v].issued := x.issued + (issue[v] ? 1 : 0) - (grant[v] ? 1 : 0);
    end;
    if issue[v] then
      h.vcs[v].ahead := ahead_read;
    elsif late_vc = v then
      h.vcs[v].ahead := true;
    end;
    h.vcs[v].fill_address := fill_vc = v;
    h.vcs[v].fill_data := x.fill_address;
    h.vcs[v].late_address := late_vc = v;
    h.vcs[v].late_data := x.late_address & !denied[v];
    h.vcs[v].late_second := (x.late_address | x.late_data) & late_vc = v;
  end;

  -- read pipeline
  h.data := before.address;
  if h.data.valid then
    h.data.slot := head_age(h.data.slot, grant[h.data.vc]);
  else
    undefine h.data;
    h.data.valid := false;
  end;
  h.address := read;
  if read.valid then
    h.address.slot := head_age(read.slot, grant[read.vc]);
  else
    undefine h.address;
    h.address.valid := false;
  end;

  -- request pipeline. A request behind a denial of its VC is ignored.
  h.answer := before.request;
  if h.answer.valid then
    h.answer.slot := head_age(h.answer.slot, grant[h.answer.vc]);
    if denied[h.answer.vc] then
      h.answer.ignore := true;
    end;
  else
    undefine h.answer;
    h.answer.valid := false;
  end;
  undefine h.request;
  h.request.valid := false;
  if pick != HEAD_VCS then
    h.request.valid := true;
    h.request.vc := pick;
    h.request.slot := h.vcs[pick].issued - 1;
    h.request.ahead := ahead_read;
    h.request.ignore := false;
  end;

  -- bounded wait for a stored flit
  for v: hvc_t do
    if h.vcs[v].stored > h.vcs[v].issued & !head_flit_ready(h.vcs[v]) then
      if h.vcs[v].waited = HEAD_WAIT then
        error "stored flit not ready within the bound";
      end;
      h.vcs[v].waited := h.vcs[v].waited + 1;
    else
      h.vcs[v].waited := 0;
    end;
  end;
end;

procedure head_reset(var h: head_stage_t);
begin
  for v: hvc_t do
    h.vcs[v].stored := 0;
    h.vcs[v].issued := 0;
    h.vcs[v].ahead := false;
    h.vcs[v].valid := false;
    undefine h.vcs[v].slot;
    h.vcs[v].fill_address := false;
    h.vcs[v].fill_data := false;
    h.vcs[v].late_address := false;
    h.vcs[v].late_data := false;
    h.vcs[v].late_second := false;
    h.vcs[v].waited := 0;
  end;
  undefine h.address;
  h.address.valid := false;
  undefine h.data;
  h.data.valid := false;
  undefine h.request;
  h.request.valid := false;
  undefine h.answer;
  h.answer.valid := false;
end;


startstate
begin
  for p: port_t do
    clear_request(system.ports[p].request);
    clear_request(system.ports[p].previous);
    for i: ivc_t do
      if !has_traffic(p, i) then
        undefine system.ports[p].inputs[i].window;
      elsif single_only(i) then
        system.ports[p].inputs[i].window[0] := SINGLE;
        system.ports[p].inputs[i].window[1] := SINGLE;
      else
        system.ports[p].inputs[i].window[0] := HEAD;
        system.ports[p].inputs[i].window[1] := TAIL;
      end;
      system.ports[p].inputs[i].tag := false;
      system.ports[p].inputs[i].issued := 0;
      system.ports[p].inputs[i].seq := 0;
      undefine system.ports[p].inputs[i].ovc;
      system.ports[p].inputs[i].escape := false;
      undefine system.ports[p].inputs[i].last;
      undefine system.allocator.owned[p][i];
      system.allocator.expected[p][i] := 0;
      system.downstream.received[p][i].tag := false;
      system.downstream.received[p][i].inside := false;
    end;
    system.ports[p].turn := 0;
    system.ports[p].output_valid := false;
    undefine system.ports[p].output;
    undefine system.ports[p].queue;
    system.ports[p].count := 0;
    system.ports[p].strobe_valid := false;
    undefine system.ports[p].strobe_ovc;
    system.ports[p].claim := false;
    system.allocator.grant[p].valid := false;
    undefine system.allocator.grant[p].ovc;
  end;
  for v: ovc_t do
    system.allocator.counter[v] := allotment(v);
    system.allocator.open[v] := false;
    undefine system.allocator.owner[v];
    system.allocator.pending[v] := 0;
    system.allocator.run[v] := 0;
    system.downstream.buffer[v] := 0;
    system.downstream.current[v].valid := false;
    undefine system.downstream.current[v].port;
    undefine system.downstream.current[v].ivc;
    undefine system.downstream.current[v].tag;
  end;
  system.allocator.priority := 0;
  system.allocator.escape_priority := 0;
  system.allocator.last_escape := PORTS;
  system.allocator.claim := false;
  system.allocator.credit_valid := false;
  undefine system.allocator.credit_ovc;
  head_reset(head);
end;

-- The environment chooses the east link's ready, stall timer expiry, the
-- length of each new packet and the output side's credit return. Every
-- input VC with traffic always holds flits.
ruleset ready: choice_t; timeout: choice_t; length: choice_t; returned: ovc_or_none_t do
  rule "cycle"
    !HEAD_STAGE & legal(ready, timeout, length, returned)
  ==>
  begin
    cycle(system, ready, timeout, length, returned);
    canonical(system);
  end;
end;

-- Credits of each output VC: counter, granted flits not yet left, flits
-- downstream and the registered return add up to the allotment
function credits_held(v: ovc_t): 0..31;
var
  total: 0..31;
begin
  total := system.allocator.counter[v] + system.downstream.buffer[v];
  if system.allocator.credit_valid then
    if system.allocator.credit_ovc = v then
      total := total + 1;
    end;
  end;
  for p: port_t do
    if system.allocator.grant[p].valid then
      if system.allocator.grant[p].ovc = v then
        total := total + 1;
      end;
    end;
    if system.ports[p].output_valid then
      if system.ports[p].output.ovc = v then
        total := total + 1;
      end;
    end;
    for k: slot_t do
      if k < system.ports[p].count then
        if system.ports[p].queue[k].ovc = v then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- Port p holds granted flits of output VC v that have not left
function holds(p: port_t; v: ovc_t): boolean;
begin
  if system.allocator.grant[p].valid then
    if system.allocator.grant[p].ovc = v then
      return true;
    end;
  end;
  if system.ports[p].output_valid then
    if system.ports[p].output.ovc = v then
      return true;
    end;
  end;
  for k: slot_t do
    if k < system.ports[p].count then
      if system.ports[p].queue[k].ovc = v then
        return true;
      end;
    end;
  end;
  return false;
end;

function grant_due(p: port_t; i: ivc_t): 0..1;
begin
  if system.ports[p].previous.valid then
    if !system.ports[p].previous.ignore & system.ports[p].previous.ivc = i & system.allocator.grant[p].valid then
      return 1;
    end;
  end;
  return 0;
end;

-- Progress: with ready held high, credits returned at once and stall
-- timers expiring after STALL_CYCLES, every input VC with traffic delivers
-- a tail within PROGRESS_CYCLES
function progress(): boolean;
var
  state: system_t;
  done: array [port_t] of array [ivc_t] of boolean;
  waited: array [port_t] of 0..STALL_CYCLES;
  seq: array [port_t] of seq_t;
  tag: array [port_t] of array [ivc_t] of boolean;
  timeout: choice_t;
  returned: ovc_or_none_t;
  all_done: boolean;
begin
  state := system;
  for p: port_t do
    waited[p] := 0;
    seq[p] := state.ports[p].inputs[0].seq;
    for i: ivc_t do
      done[p][i] := !has_traffic(p, i);
      tag[p][i] := state.downstream.received[p][i].tag;
    end;
  end;
  for step: 1..PROGRESS_CYCLES do
    -- stall timers of the adaptive input VC
    timeout := 0;
    for p: port_t do
      if has_traffic(p, 0) then
        if is_head(state.ports[p].inputs[0].window[0]) & !state.ports[p].inputs[0].escape & waited[p] = STALL_CYCLES then
          timeout := timeout + (1 << p);
        end;
      end;
    end;

    -- oldest credit first is not tracked, so alternate between the VCs
    returned := OVCS;
    for v: ovc_t do
      if state.downstream.buffer[(v + step) % OVCS] != 0 & returned = OVCS then
        returned := (v + step) % OVCS;
      end;
    end;

    cycle(state, CHOICES - 1, timeout, 0, returned);

    -- count cycles waited by each adaptive front head
    for p: port_t do
      if state.ports[p].inputs[0].seq != seq[p] then
        waited[p] := 0;
        seq[p] := state.ports[p].inputs[0].seq;
      elsif waited[p] < STALL_CYCLES then
        waited[p] := waited[p] + 1;
      end;
    end;

    all_done := true;
    for p: port_t do
      for i: ivc_t do
        if state.downstream.received[p][i].tag != tag[p][i] then
          done[p][i] := true;
        end;
        all_done := all_done & done[p][i];
      end;
    end;
    if all_done then
      return true;
    end;
  end;
  return false;
end;

invariant "credits conserved"
  forall v: ovc_t do
    credits_held(v) = allotment(v)
  end;

invariant "one port per output VC"
  forall v: ovc_t do
    forall p: port_t do
      forall q: port_t do
        p = q | !holds(p, v) | !holds(q, v)
      end
    end
  end;

invariant "open VC has its owner"
  forall v: ovc_t do
    !system.allocator.open[v] | (exists i: ivc_t do !isundefined(system.allocator.owned[system.allocator.owner[v]][i]) & system.allocator.owned[system.allocator.owner[v]][i] = v end)
  end;

invariant "sequence numbers in step"
  forall p: port_t do
    forall i: ivc_t do
      system.allocator.expected[p][i] = (system.ports[p].inputs[i].seq + grant_due(p, i)) % 4
    end
  end;

invariant "every input VC delivers a packet"
  HEAD_STAGE | progress();

-- Rules that the run must reach
cover "owner reuses its VC with a tail pending"
  DEEP | HEAD_STAGE | exists v: ovc_t do system.allocator.run[v] >= 1 end;

cover "request behind a denial"
  DEEP | HEAD_STAGE | exists p: port_t do system.ports[p].previous.valid & system.ports[p].previous.ignore end;

cover "escape head from an adaptive input VC"
  DEEP | HEAD_STAGE | exists p: port_t do
    system.ports[p].request.valid & system.ports[p].request.ivc != ESCAPE & system.ports[p].request.kind != TAIL & system.ports[p].request.escape
  end;

cover "head behind its own tail, on its own VC"
  DEEP | HEAD_STAGE | exists p: port_t do
    system.ports[p].request.valid & system.ports[p].request.kind != TAIL & system.ports[p].inputs[system.ports[p].request.ivc].issued = 2
  end;

cover "heads of both ports in one cycle"
  DEEP | HEAD_STAGE | forall p: port_t do system.ports[p].request.valid & system.ports[p].request.kind != TAIL end;

cover "escape and adaptive heads in one cycle"
  DEEP | HEAD_STAGE | exists p: port_t do exists q: port_t do
    p != q & system.ports[p].request.valid & system.ports[q].request.valid &
    system.ports[p].request.kind != TAIL & system.ports[q].request.kind != TAIL &
    system.ports[p].request.escape & !system.ports[q].request.escape
  end end;

cover "claimed escape VC while its owner has a tail pending"
  DEEP | HEAD_STAGE | !CLAIM_FIX | (system.allocator.claim & system.allocator.pending[ESCAPE] > 0);

cover "deep: four pending tails"
  !DEEP | HEAD_STAGE | exists v: ovc_t do system.allocator.pending[v] = 4 end;

cover "deep: run of four"
  !DEEP | HEAD_STAGE | exists v: ovc_t do system.allocator.run[v] = RUN_LIMIT end;

cover "deep: grant queue full"
  !DEEP | HEAD_STAGE | exists p: port_t do system.ports[p].count = QUEUE end;

-- The environment chooses an arriving flit, the VC that the selection
-- presents (a ready one, at most two requests of a VC in flight after the
-- answer of this cycle), the answer and the fill among waiting VCs.
function head_legal(h: head_stage_t; arrival: hvc_or_none_t; pick: hvc_or_none_t; deny: boolean): boolean;
begin
  if deny & !(h.answer.valid & !h.answer.ignore) then
    return false;
  end;
  if arrival != HEAD_VCS then
    if h.vcs[arrival].stored = HEAD_STORE then
      return false;
    end;
  end;
  if pick != HEAD_VCS then
    if !head_flit_ready(h.vcs[pick]) | h.vcs[pick].issued >= head_available(h, pick, arrival) then
      return false;
    end;
    if h.answer.valid & !h.answer.ignore & deny then
      if h.answer.vc = pick then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset arrival: hvc_or_none_t; pick: hvc_or_none_t; deny: boolean; fill_choice: hvc_t do
  rule "head stage cycle"
    HEAD_STAGE & head_legal(head, arrival, pick, deny)
  ==>
  begin
    head_cycle(head, arrival, pick, deny, fill_choice);
  end;
end;

cover "head stage: two late reads of one VC outstanding"
  !HEAD_STAGE | exists v: hvc_t do head.vcs[v].late_second end;

cover "head stage: read-ahead lost to a fill"
  !HEAD_STAGE | exists v: hvc_t do head.vcs[v].issued != 0 & !head.vcs[v].ahead end;
