# Falkenberg-RIP reference model

import argparse
import dataclasses

# Sizes
ADAPTIVE_VCS = 3
NUM_VCS = ADAPTIVE_VCS + 1
ESCAPE_VC = ADAPTIVE_VCS
PORTS = 4
OUTPUTS = 32
DIMENSIONS = 3
CANDIDATES = 4
CREDIT_MAX = 127
QUEUE = 3
RUN_LIMIT = 4
PENDING_MAX = 7
SEQUENCE_MODULO = 4
STALL_MAX = 255

# Configuration reset values
STALL_LIMIT = 64
NONMIN_BIAS = 1

# Stall timer rule: "frozen", or "eco" for the late change, which the ECO patch sets
STALL_RULE = "frozen"

# Flit fields
DATA_BITS = 256
VC_LSB = 256
HEAD_BIT = 259
TAIL_BIT = 260
MASK_LSB = 261
LINK_GBPS = 256 * 0.9


@dataclasses.dataclass(frozen=True)
class Flit:
    data: int
    vc: int
    head: bool
    tail: bool
    mask: int

    @property
    def destination(self):
        return self.data & 0x7F

    @property
    def terminal(self):
        return (self.data >> 7) & 0x1F


def decode_flit(value):
    return Flit(
        data=value & ((1 << DATA_BITS) - 1),
        vc=(value >> VC_LSB) & 0x7,
        head=bool((value >> HEAD_BIT) & 1),
        tail=bool((value >> TAIL_BIT) & 1),
        mask=(value >> MASK_LSB) & 0x7,
    )


def encode_flit(flit):
    value = flit.data & ((1 << DATA_BITS) - 1)
    value |= (flit.vc & 0x7) << VC_LSB
    value |= int(flit.head) << HEAD_BIT
    value |= int(flit.tail) << TAIL_BIT
    value |= (flit.mask & 0x7) << MASK_LSB
    return value


# Route entry

@dataclasses.dataclass(frozen=True)
class Candidate:
    output: int
    nonminimal: bool
    dimension: int
    valid: bool


@dataclasses.dataclass(frozen=True)
class RouteEntry:
    candidates: tuple
    escape_output: int
    local: bool


def decode_route_entry(word):
    candidates = []
    for number in range(CANDIDATES):
        field = (word >> (9 * number)) & 0x1FF
        candidates.append(Candidate(
            output=field & 0x1F,
            nonminimal=bool((field >> 5) & 1),
            dimension=(field >> 6) & 0x3,
            valid=bool((field >> 8) & 1),
        ))
    return RouteEntry(
        candidates=tuple(candidates),
        escape_output=(word >> 36) & 0x1F,
        local=bool((word >> 41) & 1),
    )


def encode_route_entry(entry):
    word = 0
    for number, candidate in enumerate(entry.candidates):
        field = candidate.output & 0x1F
        field |= int(candidate.nonminimal) << 5
        field |= (candidate.dimension & 0x3) << 6
        field |= int(candidate.valid) << 8
        word |= field << (9 * number)
    word |= (entry.escape_output & 0x1F) << 36
    word |= int(entry.local) << 41
    return word


# Credit levels

def credit_level(count):
    if count == 0:
        return 0
    if count <= 3:
        return 1
    if count <= 15:
        return 2
    return 3


def unpack_levels(bits):
    return [[(bits >> (2 * (output * NUM_VCS + vc))) & 0x3 for vc in range(NUM_VCS)] for output in range(OUTPUTS)]


def unpack_available(bits):
    return [[bool((bits >> (output * NUM_VCS + vc)) & 1) for vc in range(NUM_VCS)] for output in range(OUTPUTS)]


# Adaptive selection

@dataclasses.dataclass(frozen=True)
class Choice:
    output: int
    escape: bool
    candidate: int = -1
    nonminimal: bool = False
    dimension: int = 0


def allowed(candidate, mask):
    if not candidate.valid:
        return False
    return not candidate.nonminimal or not (mask >> candidate.dimension) & 1


def best_level(levels, available, output):
    best = 0
    for vc in range(ADAPTIVE_VCS):
        if available[output][vc]:
            best = max(best, levels[output][vc])
    return best


def escape_eligible(levels, available, output):
    return available[output][ESCAPE_VC] and levels[output][ESCAPE_VC] != 0


def choose_route(entry, mask, levels, available, escape=False, terminal=0, bias=NONMIN_BIAS):
    """Request for a head this cycle, or None while it must wait.

    escape is set for a head on the escape input VC or whose stall timer
    expired.
    """
    if entry.local:
        if escape:
            if escape_eligible(levels, available, terminal):
                return Choice(output=terminal, escape=True)
            return None
        if best_level(levels, available, terminal) == 0:
            return None
        return Choice(output=terminal, escape=False, candidate=0)

    candidates = [number for number, candidate in enumerate(entry.candidates) if allowed(candidate, mask)]
    if escape or not candidates:
        if escape_eligible(levels, available, entry.escape_output):
            return Choice(output=entry.escape_output, escape=True)
        return None

    best_score = 0
    best_candidate = None
    for number in candidates:
        candidate = entry.candidates[number]
        level = best_level(levels, available, candidate.output)
        if level == 0:
            continue
        score = level + (0 if candidate.nonminimal else bias)
        if score > best_score:
            best_score = score
            best_candidate = number
    if best_candidate is None:
        return None
    candidate = entry.candidates[best_candidate]
    return Choice(
        output=candidate.output,
        escape=False,
        candidate=best_candidate,
        nonminimal=candidate.nonminimal,
        dimension=candidate.dimension,
    )


def has_escape_class(entry, mask):
    """A head whose entry has no allowed candidate uses the escape class."""
    if entry.local:
        return False
    return not any(allowed(candidate, mask) for candidate in entry.candidates)


def update_mask(mask, choice):
    if choice.nonminimal and not choice.escape:
        return mask | (1 << choice.dimension)
    return mask


def body_eligible(levels, output, vc, head_in_flight=False):
    """A body with its head still in flight has no known output VC yet."""
    if head_in_flight:
        return True
    return levels[output][vc] != 0


def lacks_credit(entry, mask, levels, terminal=0):
    """Every allowed candidate output has level 0 on all its adaptive VCs,
    whatever their availability. Vacuously true without an allowed candidate."""
    if entry.local:
        outputs = [terminal]
    else:
        outputs = [candidate.output for candidate in entry.candidates if allowed(candidate, mask)]
    return all(levels[output][vc] == 0 for output in outputs for vc in range(ADAPTIVE_VCS))


class StallTimer:
    """Stall timer of one input VC. The frozen rule counts every cycle in
    which the front head waits. The eco rule counts only those in which the
    head lacks a credit and has no request in flight. Both clear on every
    grant of the head, adaptive or escape."""

    def __init__(self, rule=None):
        self.rule = STALL_RULE if rule is None else rule
        if self.rule not in ("frozen", "eco"):
            raise ValueError(f"unknown stall rule {self.rule}")
        self.count = 0

    def expired(self, limit=STALL_LIMIT):
        return self.count >= limit

    def tick(self, waiting, no_credit=True, in_flight=False):
        if not waiting:
            return
        if self.rule == "eco" and (in_flight or not no_credit):
            return
        self.count = min(self.count + 1, STALL_MAX)

    def granted(self):
        self.count = 0


def escape_request_cycle(levels_zero_from, limit=STALL_LIMIT, rule=None):
    """First cycle in which a head that waits at the front, with no request
    in flight and a credit level above 0 before levels_zero_from, has its
    escape request on the request pins. The timer counts cycle t on the
    levels of cycle t - 1, and the request follows the selection cycle."""
    timer = StallTimer(rule)
    cycle = 0
    while not timer.expired(limit):
        timer.tick(waiting=True, no_credit=cycle - 1 >= levels_zero_from)
        cycle += 1
    return cycle + 1


# Port side

def may_request(queue_count, grant_arriving, request_in_flight, rule="fixed"):
    """Room in the grant queue for a new request and those in flight.

    rule "first", the first form of the rule, leaves out the grant that
    arrives in this cycle, which lets the queue overflow.
    """
    load = queue_count + 1 + int(request_in_flight)
    if rule == "fixed":
        load += int(grant_arriving)
    return load <= QUEUE


class InputRoundRobin:
    """Round robin over a port's eligible input VCs. rule "fixed" moves past
    a VC only when its grant arrives; "first" moves on every request.

    An input VC whose claim of an escape VC was sent goes ahead of the round
    robin the next time it is eligible, once per wait: claim_sent(vc) marks
    it, and its next request clears the mark. Several marked VCs go in the
    order of their own pointer, which moves past a marked VC when the
    request that it presented as marked is granted. marked_rule "shared"
    orders them from the request pointer instead, which can starve one.
    Call granted(vc) or denied(vc) for each request, in request order.
    While any eligible VC is sure (it needs neither the exception nor a VC
    that an own head request in flight takes), the round robin takes only
    sure VCs.
    """

    def __init__(self, count=NUM_VCS, rule="fixed", marked_rule="own"):
        self.count = count
        self.rule = rule
        self.marked_rule = marked_rule
        self.pointer = 0
        self.marked_pointer = 0
        self.claimed = [False] * count
        self.in_flight = []

    def claim_sent(self, vc):
        self.claimed[vc] = True

    def choose(self, eligible, sure=None):
        first = [eligible[vc] and self.claimed[vc] for vc in range(self.count)]
        start = self.marked_pointer if self.marked_rule == "own" else self.pointer
        plain = eligible
        if sure is not None and any(eligible[vc] and sure[vc] for vc in range(self.count)):
            plain = [eligible[vc] and sure[vc] for vc in range(self.count)]
        for candidates, pointer in ((first, start), (plain, self.pointer)):
            for step in range(self.count):
                vc = (pointer + step) % self.count
                if candidates[vc]:
                    if self.rule == "first":
                        self.pointer = (vc + 1) % self.count
                    self.in_flight.append((vc, self.claimed[vc]))
                    self.claimed[vc] = False
                    return vc
        return None

    def answer(self, vc):
        for index, (request_vc, marked) in enumerate(self.in_flight):
            if request_vc == vc:
                del self.in_flight[index]
                return marked
        return False

    def granted(self, vc):
        marked = self.answer(vc)
        if self.rule == "fixed":
            self.pointer = (vc + 1) % self.count
        if marked:
            self.marked_pointer = (vc + 1) % self.count

    def denied(self, vc):
        self.answer(vc)


def adaptive_vcs_free(levels, available, output):
    return sum(1 for vc in range(ADAPTIVE_VCS) if available[output][vc] and levels[output][vc] != 0)


def free_after_own_heads(levels, available, output, taken):
    """The registered view keeps an adaptive VC of the output for a head once
    each of the port's own adaptive head requests in flight to it (taken, at
    most 2) has taken one. The view counts up to two free VCs, so two own
    heads in flight close the output."""
    return taken < 2 and min(adaptive_vcs_free(levels, available, output), 2) > taken


class LookupOrder:
    """Route lookup order of one port. In a cycle in which the lookup
    register is empty or its lookup is taken, it is loaded with the oldest
    pending head of the first waiting VC from the VC after the last one
    loaded (VC 0 after reset). A VC waits while it has a pending head and
    room in its route queue. rule "fixed" always starts at VC 0."""

    def __init__(self, count=NUM_VCS, rule="round_robin"):
        self.count = count
        self.rule = rule
        self.last = count - 1

    def choose(self, waiting):
        start = 0 if self.rule == "fixed" else (self.last + 1) % self.count
        for step in range(self.count):
            vc = (start + step) % self.count
            if waiting[vc]:
                self.last = vc
                return vc
        return None


def lookup_waits(arrivals, turns, cycles, rule="round_robin", count=NUM_VCS):
    """Lookup loads of one port, cycle by cycle.

    arrivals maps a cycle to the VC of a head that becomes pending in it,
    and turns is the set of cycles with lookup_turn high. Route queues always
    have room. Returns (vc, arrival cycle, load cycle) for every head loaded,
    and the arrival cycles of the heads still pending at the end.
    """
    order = LookupOrder(count, rule)
    pending = [[] for _ in range(count)]
    register = None
    loaded = []
    for cycle in range(cycles):
        if cycle in arrivals:
            pending[arrivals[cycle]].append(cycle)
        if register is None or cycle in turns:
            register = None
            vc = order.choose([bool(queue) for queue in pending])
            if vc is not None:
                loaded.append((vc, pending[vc].pop(0), cycle))
                register = vc
    return loaded, pending


def lookup_turns_waited(loaded, turns):
    """Turns after the first cycle in which a VC waits for a load, up to
    and including the cycle of the load. A VC starts to wait when its head
    arrives, or in the cycle after its previous load."""
    previous = {}
    waits = []
    for vc, arrival, cycle in loaded:
        start = max(arrival, previous.get(vc, -1) + 1)
        waits.append(sum(1 for turn in turns if start < turn <= cycle))
        previous[vc] = cycle
    return waits


def late_read_needed(issued, granted, ahead, denied, issuing, available, late_busy=False, rule="grant_cycle"):
    """A late read-ahead of one adaptive VC is wanted in this cycle.

    issued counts the VC's requests in flight at the start of the cycle,
    granted and denied are the outcome of its oldest one in this cycle,
    issuing is a new request of the VC, available counts its stored flits
    from the oldest one on, and late_busy is an earlier late read that has
    not landed. rule "frozen" waits for the cycle after the grant and for
    the earlier late read; "grant_cycle" starts in the grant cycle, also
    while an earlier late read returns."""
    if ahead or denied or issuing or available < issued + 1:
        return False
    if rule == "frozen":
        return issued - int(granted) == 1 and not late_busy
    return issued != 0 and issued - int(granted) != 2


def read_port_winner(fills, lates, ahead_wanted, order=("fill", "late", "ahead")):
    """Read of the adaptive bank in one cycle: (kind, vc) or None. fills
    lists the VCs that want a fill in the fill round robin's order, lates
    those that want a late read-ahead, lowest first, and ahead_wanted is
    the VC whose request is issued now with its next flit stored, or None."""
    for kind in order:
        if kind == "fill" and fills:
            return ("fill", fills[0])
        if kind == "late" and lates:
            return ("late", lates[0])
        if kind == "ahead" and ahead_wanted is not None:
            return ("ahead", ahead_wanted)
    return None


class Egress:
    """Output register and grant queue of one port."""

    def __init__(self):
        self.output = None
        self.queue = []

    def cycle(self, arriving, ready):
        """One cycle. Returns (flit leaving, tail strobe for the next cycle)."""
        leaving = self.output if self.output is not None and ready else None
        if self.output is None or leaving is not None:
            if self.queue:
                self.output = self.queue.pop(0)
                if arriving is not None:
                    self.queue.append(arriving)
            else:
                self.output = arriving
        elif arriving is not None:
            if len(self.queue) == QUEUE:
                raise OverflowError("grant queue overflow")
            self.queue.append(arriving)
        strobe = leaving is not None and leaving.get("tail", False)
        return leaving, strobe


# Allocator

@dataclasses.dataclass(frozen=True)
class Request:
    vc: int
    head: bool
    tail: bool
    seq: int
    output: int = 0
    escape: bool = False


@dataclasses.dataclass
class OutputVc:
    open: bool = False
    owner: int = -1
    pending: int = 0
    run: int = 0
    claim: bool = False


class Allocator:
    """VC allocator, credit counters and levels of one quad.

    Decisions in a cycle use the state at its start, and every update takes
    effect at its end. priority "output" is the fixed rule: each output
    considers its first escape head in an escape priority and its first
    adaptive head in an adaptive priority, and each priority moves to the
    port after the last head of its class granted there. "shared" is the
    first form of that rule, one head per output in one priority that every
    head grant moves, and "cycle" rotates one global order every cycle.
    Adaptive VCs end the owner's reuse after RUN_LIMIT heads, and an escape
    VC when another port claims it.
    """

    def __init__(self, allotment=16, priority="output"):
        self.priority_rule = priority
        self.counter = [[allotment] * NUM_VCS for _ in range(OUTPUTS)]
        self.allotment = allotment
        self.state = [[OutputVc() for _ in range(NUM_VCS)] for _ in range(OUTPUTS)]
        self.owned = [[None] * NUM_VCS for _ in range(PORTS)]
        self.expected = [[0] * NUM_VCS for _ in range(PORTS)]
        self.first = [0] * OUTPUTS
        self.escape_first = [0] * OUTPUTS
        self.rotation = 0
        self.credit_register = []

    def level(self, output, vc):
        return credit_level(self.counter[output][vc])

    def available(self, output, vc, port):
        state = self.state[output][vc]
        if state.open:
            return False
        if state.pending == 0:
            return True
        if vc == ESCAPE_VC:
            return state.owner == port and not state.claim
        return state.owner == port and state.run < RUN_LIMIT

    def levels(self):
        return [[self.level(output, vc) for vc in range(NUM_VCS)] for output in range(OUTPUTS)]

    def availability(self, port):
        return [[self.available(output, vc, port) for vc in range(NUM_VCS)] for output in range(OUTPUTS)]

    def head_vc(self, port, output, escape):
        """Output VC that a head would get now, or None."""
        if escape:
            vcs = [ESCAPE_VC]
        else:
            vcs = range(ADAPTIVE_VCS)
        for vc in vcs:
            if self.available(output, vc, port) and self.counter[output][vc] != 0:
                return vc
        return None

    def priority_order(self, output, escape=False):
        if self.priority_rule == "output":
            start = self.escape_first[output] if escape else self.first[output]
        elif self.priority_rule == "shared":
            start = self.first[output]
        else:
            start = self.rotation
        return [(start + step) % PORTS for step in range(PORTS)]

    def arbiter(self, request):
        """The arbiter that judges a head: one per output and class under
        the fixed rule, one per output otherwise."""
        if self.priority_rule == "output":
            return (request.output, request.escape)
        return (request.output, None)

    def cycle(self, requests, strobes=(), credits=(), claims=None, adaptive_claims=None):
        """One cycle. requests: {port: Request}; strobes: [(output, vc)];
        credits: [(output, vc)] from east_credit in this cycle; claims:
        {port: output} of escape VCs from req_claim; adaptive_claims: {port:
        output} of the adaptive VCs of an output from req_claim. Returns
        {port: granted output VC or None}."""
        grants = {}
        updates = []

        # One head per arbiter, first in its priority order. Under the fixed
        # rule an adaptive claim keeps its port's place: when the claimant
        # comes first, no adaptive head of that output is granted.
        considered = {}
        heads = {port: request for port, request in requests.items()
                 if request.head and request.seq == self.expected[port][request.vc]}
        for key in {self.arbiter(request) for request in heads.values()}:
            output, escape = key
            for port in self.priority_order(output, bool(escape)):
                if port in heads and self.arbiter(heads[port]) == key:
                    considered[key] = port
                    break
                if self.priority_rule == "output" and not escape and (adaptive_claims or {}).get(port) == output:
                    considered[key] = port
                    break

        for port, request in requests.items():
            vc = None
            if request.seq == self.expected[port][request.vc]:
                if request.head:
                    if considered.get(self.arbiter(request)) == port:
                        vc = self.head_vc(port, request.output, request.escape)
                    output = request.output
                else:
                    if self.owned[port][request.vc] is None:
                        raise ValueError("body request without an owned VC")
                    output, vc = self.owned[port][request.vc]
                    if self.counter[output][vc] == 0:
                        vc = None
            grants[port] = vc
            if vc is not None:
                updates.append((port, request, output, vc))

        # claims of escape VCs: req_claim, and escape heads denied
        claimants = {}
        for port, output in (claims or {}).items():
            claimants.setdefault(output, set()).add(port)
        for port, request in requests.items():
            if request.head and request.escape and grants[port] is None and \
                    request.seq == self.expected[port][request.vc]:
                claimants.setdefault(request.output, set()).add(port)

        # end of cycle
        pending_before = [[state.pending for state in row] for row in self.state]
        idle_before = [[not state.open and state.pending == 0 for state in row] for row in self.state]
        for port, request, output, vc in updates:
            state = self.state[output][vc]
            self.counter[output][vc] -= 1
            self.expected[port][request.vc] = (self.expected[port][request.vc] + 1) % SEQUENCE_MODULO
            if request.head:
                if pending_before[output][vc] > 0 and vc != ESCAPE_VC:
                    state.run += 1
                if vc == ESCAPE_VC and idle_before[output][vc]:
                    state.claim = False
                state.owner = port
                if self.priority_rule == "output" and vc == ESCAPE_VC:
                    self.escape_first[output] = (port + 1) % PORTS
                elif self.priority_rule in ("output", "shared"):
                    self.first[output] = (port + 1) % PORTS
                if not request.tail:
                    state.open = True
                    self.owned[port][request.vc] = (output, vc)
            if request.tail:
                state.open = False
                state.pending += 1
                if state.pending > PENDING_MAX:
                    raise OverflowError("pending tails beyond their field")
                self.owned[port][request.vc] = None
        for output, vc in strobes:
            state = self.state[output][vc]
            if state.pending == 0:
                raise ValueError("tail strobe without a pending tail")
            state.pending -= 1
        for output, ports in claimants.items():
            state = self.state[output][ESCAPE_VC]
            if any(port != state.owner for port in ports):
                state.claim = True
        for output, vc in self.credit_register:
            if self.counter[output][vc] == CREDIT_MAX:
                raise OverflowError("credit counter overflow")
            self.counter[output][vc] += 1
        self.credit_register = list(credits)
        for row in self.state:
            for state in row:
                if not state.open and state.pending == 0:
                    state.run = 0
                    state.owner = -1
        self.rotation = (self.rotation + 1) % PORTS
        return grants


def expected_output_vc(allocator, port, request):
    """Output VC that the allocator grants to this request now, or None."""
    if request.seq != allocator.expected[port][request.vc]:
        return None
    if request.head:
        return allocator.head_vc(port, request.output, request.escape)
    output, vc = allocator.owned[port][request.vc]
    return vc if allocator.counter[output][vc] != 0 else None


# Derivation of the credit round trip

def round_trip(delay):
    """Round trip as the specification derives it: to the east pins (2),
    output side (delay), counter register and update (2), selection and
    request flip-flops (2)."""
    return 2 + delay + 2 + 2


def stream_rate(allotment, delay, cycles=400):
    """Flits per cycle of one packet alone on one VC, cycle by cycle.

    A flit granted in cycle g is accepted on the east pins in g + 2, its
    credit is on east_credit in g + 2 + delay, is registered, and is added to
    the counter at the end of g + 3 + delay. The port requests while the
    level that it sees is not 0 and keeps up to two requests in flight.
    """
    counter = allotment
    returns = {}
    request = False
    behind_denial = False
    granted = 0
    start = cycles // 4
    for cycle in range(cycles):
        # allocator judges the request in the flip-flops; the one behind a
        # denial carries the wrong sequence number
        grant = request and counter != 0 and not behind_denial
        behind_denial = request and not grant and not behind_denial
        level_seen = counter
        if grant:
            counter -= 1
            returns[cycle + 3 + delay] = returns.get(cycle + 3 + delay, 0) + 1
            if cycle >= start:
                granted += 1
        counter += returns.pop(cycle, 0)
        # selection for the next cycle sees this cycle's level
        request = level_seen != 0
    return granted / (cycles - start)


def minimum_allotment(delay):
    allotment = 1
    while stream_rate(allotment, delay) < 1.0:
        allotment += 1
    return allotment


def streaming_counter(allotment, delay):
    """Lowest counter value while one packet streams at one flit a cycle."""
    return allotment - (delay + 3)


def derive(allotment=16, delay=4):
    trip = round_trip(delay)
    rate_spec = min(1.0, allotment / trip)
    rate_cycle = stream_rate(allotment, delay)
    lowest = streaming_counter(allotment, delay)
    return {
        "delay": delay,
        "allotment": allotment,
        "round_trip_cycles": trip,
        "rate_flits_per_cycle": rate_spec,
        "rate_gbps": rate_spec * LINK_GBPS,
        "simulated_rate_flits_per_cycle": rate_cycle,
        "simulated_rate_gbps": rate_cycle * LINK_GBPS,
        "simulated_minimum_allotment": minimum_allotment(delay),
        "lowest_counter_while_streaming": lowest,
        "lowest_level_while_streaming": credit_level(max(lowest, 0)),
    }


def owner_stream(packet_flits=2, cycles=100, claims=None):
    """Grant cycles of back-to-back packets from one input VC on the escape
    VC of one output, ready high and credits plenty. The port requests every
    cycle (own-VC speculation for heads), replays a denied flit two cycles
    later and ignores the request behind a denial. A tail leaves two cycles
    after its grant and its strobe follows one cycle later. claims: {cycle:
    port} of another port's req_claim for that VC."""
    allocator = Allocator(allotment=CREDIT_MAX)
    granted_pointer = 0
    issue = 0
    in_flops = None
    previous = None
    strobes = {}
    granted = []
    for cycle in range(cycles):
        requests = {}
        if in_flops is not None:
            index, ignore = in_flops
            position = index % packet_flits
            requests[0] = Request(vc=ESCAPE_VC, head=position == 0, tail=position == packet_flits - 1,
                                  seq=index % SEQUENCE_MODULO, output=0, escape=True)
        claim = {(claims or {})[cycle]: 0} if cycle in (claims or {}) else None
        outcome = allocator.cycle(requests, strobes.pop(cycle, []), claims=claim).get(0)

        # outcome of the request judged in the previous cycle
        ignore_current = False
        if previous is not None:
            index, ignore, result = previous
            if not ignore:
                if result is not None:
                    granted_pointer = index + 1
                    granted.append(cycle - 1)
                    if index % packet_flits == packet_flits - 1:
                        strobes.setdefault(cycle + 2, []).append((0, ESCAPE_VC))
                else:
                    issue = granted_pointer
                    ignore_current = in_flops is not None
        previous = None
        if in_flops is not None:
            previous = (in_flops[0], in_flops[1] or ignore_current, outcome)
        in_flops = (issue, False)
        issue += 1
    return granted


def main():
    parser = argparse.ArgumentParser(description="Falkenberg-RIP reference model")
    parser.add_argument("--derive", action="store_true", help="print the credit round trip and the stream rate")
    parser.add_argument("--allotment", type=int, default=16)
    parser.add_argument("--delay", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.derive:
        parser.print_help()
        return
    result = derive(arguments.allotment, arguments.delay)
    print(f"output-side credit delay D           {result['delay']} cycles")
    print(f"allotment per output VC              {result['allotment']} credits")
    print(f"credit round trip D + 6              {result['round_trip_cycles']} cycles")
    print(f"one packet alone on one VC           {result['rate_flits_per_cycle']:.3f} flits/cycle, "
          f"{result['rate_gbps']:.1f} Gb/s")
    print(f"same, cycle by cycle                 {result['simulated_rate_flits_per_cycle']:.3f} flits/cycle, "
          f"{result['simulated_rate_gbps']:.1f} Gb/s")
    print(f"smallest allotment for 1 flit/cycle  {result['simulated_minimum_allotment']} credits (cycle by cycle)")
    print(f"lowest counter while streaming       {result['lowest_counter_while_streaming']} "
          f"(level {result['lowest_level_while_streaming']})")


if __name__ == "__main__":
    main()
