-- Allocation and credit messages

-- Two ports with one input VC each, and one output with an adaptive VC
-- and the escape VC. Both ports reach the escape VC by stall timer expiry.
const
  PORTS: 2;
  IVCS: 1;
  OVCS: 2;
  ESCAPE: 1;
  ADAPTIVE_ALLOTMENT: 1;
  ESCAPE_ALLOTMENT: 1;
  MAX_ALLOTMENT: 1;
  IN_FLIGHT: 2;
  EGRESS: 4;
  RUN_LIMIT: 4;
  PENDING_LIMIT: 7;

type
  port_t: scalarset(PORTS);
  ivc_t: 0..IVCS - 1;
  ovc_t: 0..OVCS - 1;
  ovc_or_none_t: 0..OVCS;
  seq_t: 0..3;
  credit_t: 0..MAX_ALLOTMENT;
  flight_t: 0..IN_FLIGHT;
  flight_slot_t: 0..IN_FLIGHT - 1;
  egress_t: 0..EGRESS;
  egress_slot_t: 0..EGRESS - 1;
  strobe_t: 0..EGRESS;
  pending_t: 0..PENDING_LIMIT;
  run_t: 0..RUN_LIMIT;
  kind_t: enum { SINGLE, HEAD, TAIL };

  -- request message, kept by the port until its outcome arrives
  request_t: record
    ivc: ivc_t;
    kind: kind_t;
    seq: seq_t;
    escape: boolean;
    ignore: boolean;
  end;

  -- grant or denial message
  outcome_t: record
    grant: boolean;
    ovc: ovc_t;
  end;

  flit_t: record
    ivc: ivc_t;
    kind: kind_t;
    tag: boolean;
    ovc: ovc_t;
  end;

  input_t: record
    window: array [0..1] of kind_t;
    tag: boolean;
    issued: 0..2;
    seq: seq_t;
    ovc: ovc_t;
    escape: boolean;
  end;

  port_state_t: record
    inputs: array [ivc_t] of input_t;
    -- requests sent, oldest first, and the part of them that the allocator has judged
    sent: array [flight_slot_t] of request_t;
    sent_count: flight_t;
    outcomes: array [flight_slot_t] of outcome_t;
    outcome_count: flight_t;
    judged: flight_t;
    egress: array [egress_slot_t] of flit_t;
    egress_count: egress_t;
    strobes: array [egress_slot_t] of ovc_t;
    strobe_count: strobe_t;
    claim: boolean;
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
    escape_first: port_t;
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

var
  ports: array [port_t] of port_state_t;
  allocator: allocator_t;
  buffer: array [ovc_t] of credit_t;
  credits: array [ovc_t] of credit_t;
  current: array [ovc_t] of packet_t;
  received: array [port_t] of array [ivc_t] of receiver_t;

function allotment(v: ovc_t): credit_t;
begin
  if v = ESCAPE then
    return ESCAPE_ALLOTMENT;
  end;
  return ADAPTIVE_ALLOTMENT;
end;

function has_traffic(p: port_t; i: ivc_t): boolean;
begin
  return true;
end;

function is_head(kind: kind_t): boolean;
begin
  return kind != TAIL;
end;

function is_tail(kind: kind_t): boolean;
begin
  return kind != HEAD;
end;

function available(v: ovc_t; p: port_t): boolean;
begin
  if allocator.open[v] then
    return false;
  end;
  if allocator.pending[v] = 0 then
    return true;
  end;
  if v = ESCAPE then
    return allocator.owner[v] = p & !allocator.claim;
  end;
  return allocator.owner[v] = p & allocator.run[v] < RUN_LIMIT;
end;

-- A claim sets the claim bit when it comes from a port other than the owner
procedure claim_by(p: port_t);
begin
  if isundefined(allocator.owner[ESCAPE]) then
    allocator.claim := true;
  elsif allocator.owner[ESCAPE] != p then
    allocator.claim := true;
  end;
end;

-- Selection: a head needs an available VC of its class with a credit, a
-- body a credit of its packet's VC or its head still in flight. The view is
-- current when the request is sent, and the allocator judges it later.
function eligible(p: port_t; i: ivc_t): boolean;
var
  input: input_t;
  kind: kind_t;
begin
  input := ports[p].inputs[i];
  kind := input.window[input.issued];
  if is_head(kind) then
    if i = ESCAPE | (input.issued = 0 & input.escape) then
      return available(ESCAPE, p) & allocator.counter[ESCAPE] != 0;
    end;
    for w: ovc_t do
      if w != ESCAPE then
        if available(w, p) & allocator.counter[w] != 0 then
          return true;
        end;
      end;
    end;
    return false;
  end;
  if input.issued = 0 then
    return allocator.counter[input.ovc] != 0;
  end;
  return true;
end;

-- Port: send a request for the next flit of input VC i. Room: the egress
-- must hold every flit that may be granted.
ruleset p: port_t; i: ivc_t do
  rule "send request"
    has_traffic(p, i) &
    ports[p].sent_count < IN_FLIGHT &
    ports[p].egress_count + ports[p].sent_count + 1 <= EGRESS &
    ports[p].inputs[i].issued < 2 &
    eligible(p, i)
  ==>
  var
    input: input_t;
    request: request_t;
  begin
    input := ports[p].inputs[i];
    request.ivc := i;
    request.kind := input.window[input.issued];
    request.seq := (input.seq + input.issued) % 4;
    if is_head(request.kind) then
      request.escape := i = ESCAPE | (input.issued = 0 & input.escape);
    else
      undefine request.escape;
    end;
    request.ignore := false;
    ports[p].sent[ports[p].sent_count] := request;
    ports[p].sent_count := ports[p].sent_count + 1;
    ports[p].inputs[i].issued := input.issued + 1;
  end;
end;

-- Port: an escape-class front head to which the escape VC is not
-- available sends a claim
ruleset p: port_t; i: ivc_t do
  rule "send claim"
    has_traffic(p, i) & ESCAPE < OVCS & !ports[p].claim &
    ports[p].inputs[i].issued = 0 & is_head(ports[p].inputs[i].window[0]) &
    (i = ESCAPE | ports[p].inputs[i].escape) & !available(ESCAPE, p)
  ==>
  begin
    ports[p].claim := true;
  end;
end;

-- Allocator: claim
ruleset p: port_t do
  rule "allocator receives claim"
    ports[p].claim
  ==>
  begin
    ports[p].claim := false;
    claim_by(p);
  end;
end;

-- Port: stall timer of an adaptive front head expires
ruleset p: port_t; i: ivc_t do
  rule "stall timer expires"
    has_traffic(p, i) & ESCAPE < OVCS & i != ESCAPE &
    is_head(ports[p].inputs[i].window[0]) & !ports[p].inputs[i].escape
  ==>
  begin
    ports[p].inputs[i].escape := true;
  end;
end;

-- The oldest request of port p not yet judged is an escape head with the
-- expected number
function escape_head_waits(p: port_t): boolean;
var
  request: request_t;
begin
  if ports[p].judged >= ports[p].sent_count then
    return false;
  end;
  request := ports[p].sent[ports[p].judged];
  if !is_head(request.kind) | request.seq != allocator.expected[p][request.ivc] then
    return false;
  end;
  return request.escape;
end;

-- Escape heads of both ports that stand together are judged in the escape
-- priority, which only escape head grants move. Adaptive heads do not wait
-- for it.
function escape_turn(p: port_t): boolean;
begin
  if !escape_head_waits(p) | isundefined(allocator.escape_first) then
    return true;
  end;
  if allocator.escape_first = p then
    return true;
  end;
  return !(exists q: port_t do q != p & escape_head_waits(q) end);
end;

-- Allocator: judge the oldest request of port p not yet judged
ruleset p: port_t do
  rule "allocator receives request"
    ports[p].judged < ports[p].sent_count & escape_turn(p)
  ==>
  var
    request: request_t;
    v: ovc_or_none_t;
    outcome: outcome_t;
  begin
    request := ports[p].sent[ports[p].judged];
    v := OVCS;
    if request.seq = allocator.expected[p][request.ivc] then
      if is_head(request.kind) then
        if !isundefined(allocator.owned[p][request.ivc]) then
          error "head request inside an open packet";
        end;
        if request.escape then
          if available(ESCAPE, p) & allocator.counter[ESCAPE] != 0 then
            v := ESCAPE;
          end;
        else
          for w: ovc_t do
            if w != ESCAPE & v = OVCS then
              if available(w, p) & allocator.counter[w] != 0 then
                v := w;
              end;
            end;
          end;
        end;
      else
        if isundefined(allocator.owned[p][request.ivc]) then
          error "body request without an owned VC";
        end;
        v := allocator.owned[p][request.ivc];
        if allocator.counter[v] = 0 then
          v := OVCS;
        end;
      end;
    end;

    if v = OVCS then
      outcome.grant := false;
      undefine outcome.ovc;
      if request.seq = allocator.expected[p][request.ivc] & is_head(request.kind) then
        if request.escape then
          claim_by(p);
        end;
      end;
    else
      outcome.grant := true;
      outcome.ovc := v;
      allocator.counter[v] := allocator.counter[v] - 1;
      allocator.expected[p][request.ivc] := (allocator.expected[p][request.ivc] + 1) % 4;
      if is_head(request.kind) then
        if allocator.pending[v] > 0 & v != ESCAPE then
          allocator.run[v] := allocator.run[v] + 1;
        end;
        if v = ESCAPE & allocator.claim & (allocator.open[v] | allocator.pending[v] != 0) then
          error "owner regains a claimed escape VC before it was idle";
        end;
        if v = ESCAPE & !allocator.open[v] & allocator.pending[v] = 0 then
          allocator.claim := false;
        end;
        allocator.owner[v] := p;
        if v = ESCAPE then
          for q: port_t do
            if q != p then
              allocator.escape_first := q;
            end;
          end;
        end;
        if request.kind = HEAD then
          allocator.open[v] := true;
          allocator.owned[p][request.ivc] := v;
        end;
      end;
      if is_tail(request.kind) then
        allocator.open[v] := false;
        if allocator.pending[v] = PENDING_LIMIT then
          error "pending tails beyond their field";
        end;
        allocator.pending[v] := allocator.pending[v] + 1;
        undefine allocator.owned[p][request.ivc];
      end;
    end;
    ports[p].outcomes[ports[p].outcome_count] := outcome;
    ports[p].outcome_count := ports[p].outcome_count + 1;
    ports[p].judged := ports[p].judged + 1;
  end;
end;

-- Port: receive the outcome of its oldest request
ruleset p: port_t do
  rule "port receives outcome"
    ports[p].outcome_count > 0
  ==>
  var
    request: request_t;
    outcome: outcome_t;
    input: input_t;
    flit: flit_t;
    i: ivc_t;
  begin
    if ports[p].sent_count = 0 then
      error "outcome without a request";
    end;
    request := ports[p].sent[0];
    outcome := ports[p].outcomes[0];

    -- drop both from their queues
    for k: flight_slot_t do
      if k + 1 < ports[p].sent_count then
        ports[p].sent[k] := ports[p].sent[k + 1];
      end;
      if k + 1 < ports[p].outcome_count then
        ports[p].outcomes[k] := ports[p].outcomes[k + 1];
      end;
    end;
    ports[p].sent_count := ports[p].sent_count - 1;
    undefine ports[p].sent[ports[p].sent_count];
    ports[p].outcome_count := ports[p].outcome_count - 1;
    undefine ports[p].outcomes[ports[p].outcome_count];
    ports[p].judged := ports[p].judged - 1;

    i := request.ivc;
    if request.ignore then
      if outcome.grant then
        error "grant of a request behind a denial";
      end;
    else
      input := ports[p].inputs[i];
      if input.issued = 0 | request.seq != input.seq | request.kind != input.window[0] then
        error "outcome does not match the oldest request";
      end;
      if outcome.grant then
        if !is_head(input.window[0]) & input.ovc != outcome.ovc then
          error "body granted on another VC than its head";
        end;
        if ports[p].egress_count = EGRESS then
          error "grant without room in the egress";
        end;
        flit.ivc := i;
        flit.kind := input.window[0];
        flit.tag := input.tag;
        flit.ovc := outcome.ovc;
        ports[p].egress[ports[p].egress_count] := flit;
        ports[p].egress_count := ports[p].egress_count + 1;
        if input.window[0] = HEAD then
          input.ovc := outcome.ovc;
        end;
        if is_head(input.window[0]) then
          input.escape := false;
        end;
        if is_tail(input.window[0]) then
          undefine input.ovc;
          input.tag := !input.tag;
        end;
        -- packets of two flits and of one flit alternate
        input.window[0] := input.window[1];
        if input.window[1] = HEAD then
          input.window[1] := TAIL;
        elsif input.window[1] = TAIL then
          input.window[1] := SINGLE;
        else
          input.window[1] := HEAD;
        end;
        input.issued := input.issued - 1;

        -- rotate the numbers of this input VC so that the grant pointer's
        -- is 0 (numbers are compared only within one input VC, modulo 4)
        allocator.expected[p][i] := (allocator.expected[p][i] + 3) % 4;
        for k: flight_slot_t do
          if k < ports[p].sent_count then
            if ports[p].sent[k].ivc = i then
              ports[p].sent[k].seq := (ports[p].sent[k].seq + 3) % 4;
            end;
          end;
        end;
      else
        -- replay from the denied flit, and ignore the denials behind it
        input.issued := 0;
        for k: flight_slot_t do
          if k < ports[p].sent_count then
            if ports[p].sent[k].ivc = i then
              ports[p].sent[k].ignore := true;
            end;
          end;
        end;
      end;
      ports[p].inputs[i] := input;
    end;
  end;
end;

-- Egress: the oldest granted flit leaves on the east link
ruleset p: port_t do
  rule "flit leaves"
    ports[p].egress_count > 0 & ports[p].strobe_count = 0
  ==>
  var
    flit: flit_t;
    v: ovc_t;
  begin
    flit := ports[p].egress[0];
    for k: egress_slot_t do
      if k + 1 < ports[p].egress_count then
        ports[p].egress[k] := ports[p].egress[k + 1];
      end;
    end;
    ports[p].egress_count := ports[p].egress_count - 1;
    undefine ports[p].egress[ports[p].egress_count];
    v := flit.ovc;

    -- output side
    if buffer[v] = allotment(v) then
      error "flit arrives without a credit";
    end;
    buffer[v] := buffer[v] + 1;
    if is_head(flit.kind) then
      if current[v].valid then
        error "two packets interleave on one downstream VC";
      end;
      if flit.kind = HEAD then
        current[v].valid := true;
        current[v].port := p;
        current[v].ivc := flit.ivc;
        current[v].tag := flit.tag;
      end;
    else
      if !current[v].valid then
        error "body flit on a downstream VC without a packet";
      end;
      if current[v].port != p | current[v].ivc != flit.ivc | current[v].tag != flit.tag then
        error "two packets interleave on one downstream VC";
      end;
      current[v].valid := false;
      undefine current[v].port;
      undefine current[v].ivc;
      undefine current[v].tag;
    end;
    if received[p][flit.ivc].tag != flit.tag | is_head(flit.kind) = received[p][flit.ivc].inside then
      error "flit lost or repeated";
    end;
    if is_tail(flit.kind) then
      received[p][flit.ivc].tag := !flit.tag;
      received[p][flit.ivc].inside := false;
      ports[p].strobes[ports[p].strobe_count] := v;
      ports[p].strobe_count := ports[p].strobe_count + 1;
    else
      received[p][flit.ivc].inside := true;
    end;
  end;
end;

-- Allocator: tail strobe
ruleset p: port_t do
  rule "allocator receives tail strobe"
    ports[p].strobe_count > 0
  ==>
  var
    v: ovc_t;
  begin
    v := ports[p].strobes[0];
    for k: egress_slot_t do
      if k + 1 < ports[p].strobe_count then
        ports[p].strobes[k] := ports[p].strobes[k + 1];
      end;
    end;
    ports[p].strobe_count := ports[p].strobe_count - 1;
    undefine ports[p].strobes[ports[p].strobe_count];
    if allocator.pending[v] = 0 then
      error "tail strobe without a pending tail";
    end;
    if allocator.owner[v] != p then
      error "tail strobe from a port that does not hold the VC";
    end;
    allocator.pending[v] := allocator.pending[v] - 1;
    if !allocator.open[v] & allocator.pending[v] = 0 then
      allocator.run[v] := 0;
      undefine allocator.owner[v];
    end;
  end;
end;

-- Output side: a flit leaves its buffer and returns a credit
ruleset v: ovc_t do
  rule "output side returns credit"
    buffer[v] > 0
  ==>
  begin
    buffer[v] := buffer[v] - 1;
    credits[v] := credits[v] + 1;
  end;
end;

-- Allocator: credit return
ruleset v: ovc_t do
  rule "allocator receives credit"
    credits[v] > 0
  ==>
  begin
    credits[v] := credits[v] - 1;
    if allocator.counter[v] = allotment(v) then
      error "credit return beyond the allotment";
    end;
    allocator.counter[v] := allocator.counter[v] + 1;
  end;
end;

startstate
begin
  for p: port_t do
    for i: ivc_t do
      if !has_traffic(p, i) then
        undefine ports[p].inputs[i].window;
      elsif i = ESCAPE then
        ports[p].inputs[i].window[0] := SINGLE;
        ports[p].inputs[i].window[1] := SINGLE;
      else
        ports[p].inputs[i].window[0] := HEAD;
        ports[p].inputs[i].window[1] := TAIL;
      end;
      ports[p].inputs[i].tag := false;
      ports[p].inputs[i].issued := 0;
      ports[p].inputs[i].seq := 0;
      undefine ports[p].inputs[i].ovc;
      ports[p].inputs[i].escape := false;
      undefine allocator.owned[p][i];
      allocator.expected[p][i] := 0;
      received[p][i].tag := false;
      received[p][i].inside := false;
    end;
    undefine ports[p].sent;
    ports[p].sent_count := 0;
    undefine ports[p].outcomes;
    ports[p].outcome_count := 0;
    ports[p].judged := 0;
    undefine ports[p].egress;
    ports[p].egress_count := 0;
    undefine ports[p].strobes;
    ports[p].strobe_count := 0;
    ports[p].claim := false;
  end;
  allocator.claim := false;
  undefine allocator.escape_first;
  for v: ovc_t do
    allocator.counter[v] := allotment(v);
    allocator.open[v] := false;
    undefine allocator.owner[v];
    allocator.pending[v] := 0;
    allocator.run[v] := 0;
    buffer[v] := 0;
    credits[v] := 0;
    current[v].valid := false;
    undefine current[v].port;
    undefine current[v].ivc;
    undefine current[v].tag;
  end;
end;

-- Credits of each output VC: counter, flits granted and not yet left,
-- flits downstream and credits on their way back add up to the allotment
function credits_held(v: ovc_t): 0..31;
var
  total: 0..31;
begin
  total := allocator.counter[v] + buffer[v] + credits[v];
  for p: port_t do
    for k: flight_slot_t do
      if k < ports[p].outcome_count then
        if ports[p].outcomes[k].grant then
          if ports[p].outcomes[k].ovc = v then
            total := total + 1;
          end;
        end;
      end;
    end;
    for k: egress_slot_t do
      if k < ports[p].egress_count then
        if ports[p].egress[k].ovc = v then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function holds(p: port_t; v: ovc_t): boolean;
begin
  for k: flight_slot_t do
    if k < ports[p].outcome_count then
      if ports[p].outcomes[k].grant then
        if ports[p].outcomes[k].ovc = v then
          return true;
        end;
      end;
    end;
  end;
  for k: egress_slot_t do
    if k < ports[p].egress_count then
      if ports[p].egress[k].ovc = v then
        return true;
      end;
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

-- Every input VC can always deliver another whole packet
ruleset p: port_t; i: ivc_t do
  liveness "packet completes, even" !has_traffic(p, i) | received[p][i].tag = false;
  liveness "packet completes, odd" !has_traffic(p, i) | received[p][i].tag = true;
end;

-- Rules that the run must reach
cover "owner reuses its VC with a tail pending"
  exists v: ovc_t do allocator.run[v] >= 1 end;

cover "claimed escape VC with a tail pending"
  allocator.claim & allocator.pending[ESCAPE] > 0;

cover "credit returns before the tail strobe"
  exists v: ovc_t do allocator.pending[v] > 0 & !allocator.open[v] & allocator.counter[v] = allotment(v) end;

cover "request behind a denial"
  exists p: port_t do ports[p].sent_count >= 1 & ports[p].sent[0].ignore end;

cover "escape heads of both ports wait for the escape priority"
  forall p: port_t do escape_head_waits(p) end & !isundefined(allocator.escape_first);
