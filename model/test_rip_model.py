# Reference model tests

import pytest

import rip_model as model
from rip_model import ESCAPE_VC, Request


def levels_with(values):
    levels = [[0] * model.NUM_VCS for _ in range(model.OUTPUTS)]
    available = [[False] * model.NUM_VCS for _ in range(model.OUTPUTS)]
    for (output, vc), level in values.items():
        levels[output][vc] = level
        available[output][vc] = True
    return levels, available


def entry(*candidates, escape_output=9, local=False):
    filled = list(candidates) + [model.Candidate(0, False, 0, False)] * (model.CANDIDATES - len(candidates))
    return model.RouteEntry(tuple(filled), escape_output, local)


# Formats

def test_route_entry_round_trip():
    original = entry(model.Candidate(3, False, 1, True), model.Candidate(17, True, 2, True), escape_output=21, local=True)
    word = model.encode_route_entry(original)
    assert word >> 42 == 0
    assert model.decode_route_entry(word) == original


def test_route_entry_bits():
    decoded = model.decode_route_entry((1 << 8) | (1 << 5) | (2 << 6) | 5 | (30 << 36))
    assert decoded.candidates[0] == model.Candidate(5, True, 2, True)
    assert decoded.escape_output == 30
    assert not decoded.local


def test_flit_round_trip():
    flit = model.Flit(data=(13 << 7) | 99, vc=ESCAPE_VC, head=True, tail=False, mask=0b101)
    value = model.encode_flit(flit)
    assert model.decode_flit(value) == flit
    assert flit.destination == 99
    assert flit.terminal == 13


def test_credit_levels():
    assert [model.credit_level(count) for count in (0, 1, 3, 4, 15, 16, 127)] == [0, 1, 1, 2, 2, 3, 3]


def test_sizes_follow_the_specification():
    assert (model.ADAPTIVE_VCS, model.NUM_VCS, ESCAPE_VC) == (3, 4, 3)
    # top bits of credit_level (256) and vc_avail (128)
    levels = model.unpack_levels(3 << 254)
    assert levels[model.OUTPUTS - 1][ESCAPE_VC] == 3
    assert sum(map(sum, levels)) == 3
    available = model.unpack_available(1 << 127)
    assert available[model.OUTPUTS - 1][ESCAPE_VC]
    assert sum(map(sum, available)) == 1


# Adaptive selection

def test_minimal_bias_wins_a_tie_of_levels():
    route = entry(model.Candidate(1, True, 0, True), model.Candidate(2, False, 1, True))
    levels, available = levels_with({(1, 0): 3, (2, 1): 3})
    choice = model.choose_route(route, 0, levels, available)
    assert choice.output == 2 and choice.candidate == 1 and not choice.escape


def test_nonminimal_wins_with_more_credit():
    route = entry(model.Candidate(1, True, 0, True), model.Candidate(2, False, 1, True))
    levels, available = levels_with({(1, 0): 3, (2, 1): 1})
    choice = model.choose_route(route, 0, levels, available)
    assert choice.output == 1 and choice.nonminimal
    assert model.update_mask(0, choice) == 0b001


def test_equal_scores_go_to_the_lowest_candidate():
    route = entry(model.Candidate(4, False, 0, True), model.Candidate(5, False, 1, True))
    levels, available = levels_with({(4, 2): 2, (5, 0): 2})
    assert model.choose_route(route, 0, levels, available).candidate == 0


def test_unavailable_vc_does_not_count():
    route = entry(model.Candidate(4, False, 0, True))
    levels, available = levels_with({(4, 0): 3})
    available[4][0] = False
    assert model.choose_route(route, 0, levels, available) is None


def test_mask_blocks_second_nonminimal_hop():
    route = entry(model.Candidate(1, True, 2, True))
    levels, available = levels_with({(1, 0): 3, (9, ESCAPE_VC): 1})
    assert model.has_escape_class(route, 0b100)
    choice = model.choose_route(route, 0b100, levels, available)
    assert choice == model.Choice(output=9, escape=True)


def test_escape_class_needs_escape_vc_with_credit():
    route = entry(model.Candidate(1, False, 0, True), escape_output=9)
    levels, available = levels_with({(9, ESCAPE_VC): 0})
    assert model.choose_route(route, 0, levels, available, escape=True) is None
    levels[9][ESCAPE_VC] = 2
    assert model.choose_route(route, 0, levels, available, escape=True).output == 9


def test_local_route_uses_the_terminal():
    route = entry(escape_output=9, local=True)
    levels, available = levels_with({(13, 1): 1, (13, ESCAPE_VC): 1})
    assert model.choose_route(route, 0, levels, available, terminal=13) == model.Choice(13, False, 0)
    assert model.choose_route(route, 0, levels, available, escape=True, terminal=13) == model.Choice(13, True)


def test_body_with_head_in_flight_is_eligible():
    levels, _ = levels_with({})
    assert model.body_eligible(levels, 3, 0, head_in_flight=True)
    assert not model.body_eligible(levels, 3, 0)


def test_stall_timer():
    timer = model.StallTimer(rule="frozen")
    for _ in range(300):
        timer.tick(waiting=True, no_credit=False, in_flight=True)
    assert timer.count == model.STALL_MAX and timer.expired()
    timer.granted()
    assert timer.count == 0


def test_stall_rule_switch():
    assert model.STALL_RULE in ("frozen", "eco")
    assert model.StallTimer().rule == model.STALL_RULE
    with pytest.raises(ValueError):
        model.StallTimer(rule="literal")


def test_eco_timer_counts_only_without_credit():
    timer = model.StallTimer(rule="eco")
    timer.tick(waiting=True, no_credit=False)
    timer.tick(waiting=True, no_credit=True, in_flight=True)
    timer.tick(waiting=False, no_credit=True)
    assert timer.count == 0
    for _ in range(5):
        timer.tick(waiting=True, no_credit=True)
    timer.tick(waiting=True, no_credit=False)
    timer.tick(waiting=True, no_credit=True)
    assert timer.count == 6 and not timer.expired(7) and timer.expired(6)


def test_eco_timer_clears_on_an_escape_grant():
    timer = model.StallTimer(rule="eco")
    for _ in range(10):
        timer.tick(waiting=True)
    assert timer.expired(8)
    timer.granted()
    assert timer.count == 0 and not timer.expired(8)


def test_lacks_credit_ignores_availability_and_disallowed_candidates():
    route = entry(model.Candidate(4, False, 0, True), model.Candidate(5, True, 1, True))
    levels, available = levels_with({(4, 1): 2, (5, 0): 3, (4, ESCAPE_VC): 3})
    available[4][1] = False
    assert not model.lacks_credit(route, 0, levels)
    levels[4][1] = 0
    assert not model.lacks_credit(route, 0, levels)
    assert model.lacks_credit(route, 0b010, levels)
    local = entry(escape_output=9, local=True)
    assert model.lacks_credit(local, 0, levels, terminal=13)
    assert not model.lacks_credit(local, 0, levels, terminal=5)


def test_eco_rule_never_moves_a_head_with_credit_whose_vcs_others_take():
    """Second reading of the claim rule against the late change: a head whose
    only candidate keeps its credits, while other ports take each adaptive VC
    of that output in the cycle it goes idle, never sees a VC free in its
    view. The frozen timer moves it to the escape VC after the limit; the eco
    timer never counts, so the wait has no bound (review table, open)."""
    route = entry(model.Candidate(4, False, 0, True))
    levels, available = levels_with({(4, vc): 2 for vc in range(model.ADAPTIVE_VCS)})
    for vc in range(model.ADAPTIVE_VCS):
        available[4][vc] = False
    available[9][ESCAPE_VC] = True
    levels[9][ESCAPE_VC] = 3
    horizon = 10000
    waited = {}
    for rule in ("frozen", "eco"):
        timer = model.StallTimer(rule=rule)
        cycle = 0
        while cycle < horizon:
            escape = timer.expired(8)
            choice = model.choose_route(route, 0, levels, available, escape=escape)
            if choice is not None:
                break
            timer.tick(waiting=True, no_credit=model.lacks_credit(route, 0, levels))
            cycle += 1
        waited[rule] = (cycle, choice)
    assert waited["frozen"] == (8, model.Choice(output=9, escape=True))
    assert waited["eco"] == (horizon, None)


def test_eco_expiry_cycle():
    # levels 0 from cycle 60 with a limit of 8 give the escape request in cycle 70
    assert model.escape_request_cycle(60, limit=8, rule="eco") == 70
    assert model.escape_request_cycle(0, limit=8, rule="eco") == 10
    assert model.escape_request_cycle(60, limit=8, rule="frozen") == 9


# Allocator

def test_sequence_mismatch_is_denied():
    allocator = model.Allocator()
    grants = allocator.cycle({0: Request(vc=0, head=True, tail=False, seq=1, output=3)})
    assert grants[0] is None
    grants = allocator.cycle({0: Request(vc=0, head=True, tail=False, seq=0, output=3)})
    assert grants[0] == 0
    assert allocator.expected[0][0] == 1


def test_adaptive_head_gets_lowest_available_vc():
    allocator = model.Allocator()
    allocator.cycle({1: Request(vc=0, head=True, tail=False, seq=0, output=3)})
    request = Request(vc=1, head=True, tail=False, seq=0, output=3)
    assert model.expected_output_vc(allocator, 0, request) == 1
    assert allocator.cycle({0: request})[0] == 1


def test_one_head_per_output():
    allocator = model.Allocator()
    grants = allocator.cycle({
        0: Request(vc=0, head=True, tail=False, seq=0, output=3),
        1: Request(vc=0, head=True, tail=False, seq=0, output=3),
    })
    assert grants == {0: 0, 1: None}


def test_body_needs_a_credit():
    allocator = model.Allocator(allotment=1)
    allocator.cycle({0: Request(vc=0, head=True, tail=False, seq=0, output=3)})
    assert allocator.cycle({0: Request(vc=0, head=False, tail=True, seq=1)})[0] is None
    allocator.cycle({}, credits=[(3, 0)])
    allocator.cycle({})
    assert allocator.cycle({0: Request(vc=0, head=False, tail=True, seq=1)})[0] == 0


def test_vc_idle_only_after_tail_strobe():
    allocator = model.Allocator()
    allocator.cycle({0: Request(vc=ESCAPE_VC, head=True, tail=True, seq=0, output=3, escape=True)})
    assert not allocator.available(3, ESCAPE_VC, 1)
    assert allocator.available(3, ESCAPE_VC, 0)
    allocator.cycle({}, strobes=[(3, ESCAPE_VC)])
    assert allocator.available(3, ESCAPE_VC, 1)


def test_adaptive_reuse_up_to_a_run_of_four():
    allocator = model.Allocator()
    for number in range(5):
        request = Request(vc=0, head=True, tail=True, seq=number % 4, output=3)
        assert allocator.cycle({0: request})[0] == 0
    assert allocator.state[3][0].run == 4
    assert allocator.state[3][0].pending == 5
    assert not allocator.available(3, 0, 0)
    request = Request(vc=0, head=True, tail=True, seq=1, output=3)
    assert allocator.cycle({0: request})[0] == 1
    for _ in range(5):
        allocator.cycle({}, strobes=[(3, 0)])
    assert allocator.state[3][0].run == 0
    assert allocator.available(3, 0, 1)


def single_escape(seq, output=3):
    return Request(vc=ESCAPE_VC, head=True, tail=True, seq=seq % 4, output=output, escape=True)


def test_escape_reuse_without_claim_has_no_run_limit():
    allocator = model.Allocator()
    for number in range(12):
        strobes = [(3, ESCAPE_VC)] if number >= 3 else []
        assert allocator.cycle({0: single_escape(number)}, strobes=strobes)[0] == ESCAPE_VC
    assert allocator.state[3][ESCAPE_VC].run == 0
    assert allocator.state[3][ESCAPE_VC].pending == 3
    assert allocator.available(3, ESCAPE_VC, 0)
    assert not allocator.available(3, ESCAPE_VC, 1)


def test_claim_ends_reuse_until_idle():
    allocator = model.Allocator()
    assert allocator.cycle({0: single_escape(0)})[0] == ESCAPE_VC
    # the owner's head in the claim's cycle is judged without the claim
    assert allocator.cycle({0: single_escape(1)}, claims={1: 3})[0] == ESCAPE_VC
    assert allocator.state[3][ESCAPE_VC].claim
    assert not allocator.available(3, ESCAPE_VC, 0)
    assert allocator.cycle({0: single_escape(2)}, strobes=[(3, ESCAPE_VC)])[0] is None
    allocator.cycle({}, strobes=[(3, ESCAPE_VC)])
    assert allocator.available(3, ESCAPE_VC, 0) and allocator.available(3, ESCAPE_VC, 1)
    # the former owner comes last in the output's priority
    grants = allocator.cycle({0: single_escape(2), 1: single_escape(0)})
    assert grants == {0: None, 1: ESCAPE_VC}
    # port 0's escape head was denied, so the claim stays for it
    assert allocator.state[3][ESCAPE_VC].claim
    assert not allocator.available(3, ESCAPE_VC, 1)


def test_claim_clears_at_a_grant_from_idle_without_contender():
    allocator = model.Allocator()
    allocator.cycle({0: single_escape(0)}, claims={1: 3})
    assert allocator.state[3][ESCAPE_VC].claim
    allocator.cycle({}, strobes=[(3, ESCAPE_VC)])
    assert allocator.cycle({1: single_escape(0)})[1] == ESCAPE_VC
    assert not allocator.state[3][ESCAPE_VC].claim
    assert allocator.available(3, ESCAPE_VC, 1)


def test_adaptive_claim_keeps_its_place():
    # port 0 holds output 3's first adaptive VC; port 1 comes first and waits on it by its claim
    allocator = model.Allocator()
    assert allocator.cycle({0: Request(vc=0, head=True, tail=False, seq=0, output=3)})[0] == 0
    assert allocator.first[3] == 1
    # without the claim port 2's head takes the next adaptive VC; with it, port 1's place holds
    grants = allocator.cycle({2: Request(vc=1, head=True, tail=False, seq=0, output=3)}, adaptive_claims={1: 3})
    assert grants == {2: None}
    assert allocator.first[3] == 1
    grants = allocator.cycle({2: Request(vc=1, head=True, tail=False, seq=0, output=3)}, adaptive_claims={1: 4})
    assert grants == {2: 1}
    assert allocator.first[3] == 3


def test_owner_claim_is_ignored():
    allocator = model.Allocator()
    allocator.cycle({0: single_escape(0)}, claims={0: 3})
    assert not allocator.state[3][ESCAPE_VC].claim
    assert allocator.available(3, ESCAPE_VC, 0)


def test_credit_return_counts_in_the_next_cycle():
    allocator = model.Allocator(allotment=1)
    allocator.cycle({0: Request(vc=ESCAPE_VC, head=True, tail=True, seq=0, output=3, escape=True)})
    allocator.cycle({}, credits=[(3, ESCAPE_VC)])
    assert allocator.counter[3][ESCAPE_VC] == 0
    request = Request(vc=ESCAPE_VC, head=True, tail=True, seq=1, output=3, escape=True)
    assert allocator.cycle({0: request})[0] is None
    assert allocator.counter[3][ESCAPE_VC] == 1


# Counterexample 1: grant queue room

def hold_ready_low(rule, cycles=12):
    """One port streams with every request granted and east ready low."""
    egress = model.Egress()
    in_flops = False
    previous = False
    for _ in range(cycles):
        queue_count = len(egress.queue)
        arriving = {"tail": False} if previous else None
        egress.cycle(arriving, ready=False)
        new = model.may_request(queue_count, arriving is not None, in_flops, rule)
        previous, in_flops = in_flops, new
    return egress


def test_counterexample_grant_queue_first_rule_overflows():
    with pytest.raises(OverflowError):
        hold_ready_low("first")


def test_counterexample_grant_queue_fixed_rule_holds_four():
    egress = hold_ready_low("fixed")
    assert egress.output is not None and len(egress.queue) == model.QUEUE


def test_fixed_room_rule_keeps_streaming():
    assert model.may_request(0, True, True, "fixed")


# Counterexample 2: input VC round robin

def escape_credit_periods(rule, periods=6):
    """VC 0 holds a timed-out head, the escape input VC streams single-flit
    packets; both want the one escape credit, which returns once a period."""
    selection = model.InputRoundRobin(rule=rule)
    eligible = [vc in (0, ESCAPE_VC) for vc in range(model.NUM_VCS)]
    granted = []
    for _ in range(periods):
        first = selection.choose(eligible)
        selection.granted(first)
        granted.append(first)
        # next cycle: the stale level still shows the credit; denied
        selection.choose(eligible)
    return granted


def test_counterexample_round_robin_on_request_starves():
    # whichever VC takes the first credit takes every credit
    assert len(set(escape_credit_periods("first"))) == 1


def test_counterexample_round_robin_on_grant_alternates():
    assert escape_credit_periods("fixed") == [0, ESCAPE_VC] * 3


# Counterexample 3: allocator priority

def escape_contention(priority, period=6, rounds=6):
    allocator = model.Allocator(allotment=1, priority=priority)
    sequence = [0, 0]
    winners = []
    cycle = 0
    strobe_at = credit_at = None
    while len(winners) < rounds:
        requests = {}
        if cycle % period == 0:
            for port in (0, 1):
                requests[port] = Request(vc=ESCAPE_VC, head=True, tail=True, seq=sequence[port], output=3, escape=True)
        strobes = [(3, ESCAPE_VC)] if cycle == strobe_at else []
        credits = [(3, ESCAPE_VC)] if cycle == credit_at else []
        grants = allocator.cycle(requests, strobes, credits)
        for port, vc in grants.items():
            if vc is not None:
                winners.append(port)
                sequence[port] = (sequence[port] + 1) % 4
                strobe_at = cycle + 3
                credit_at = cycle + 3
        cycle += 1
    return winners


def test_counterexample_priority_rotating_every_cycle_starves():
    assert escape_contention("cycle") == [0] * 6


def test_counterexample_priority_per_output_alternates():
    assert escape_contention("output") == [0, 1, 0, 1, 0, 1]


# Escape priority, and its first form with one priority for both classes

def claim_starvation(priority, rounds=4):
    """Port 0 sends single-flit escape packets to output 3, port 2 waits for
    that escape VC, and port 3 sends two-flit adaptive packets to output 3.
    Each round of 7 cycles: ports 0 and 2 present escape heads; port 0's
    tail leaves and its strobe stands 3 cycles after its grant; port 2
    presents again on its stale view 2 cycles after its denial; port 3
    presents its adaptive head from that cycle on until it is granted, then
    its tail. Returns the ports granted the escape VC."""
    allocator = model.Allocator(priority=priority)
    escape_winners = []
    adaptive_head = None
    strobe_at = {}
    for cycle in range(7 * rounds):
        offset = cycle % 7
        requests = {}
        if offset == 0:
            for port in (0, 2):
                requests[port] = single_escape(allocator.expected[port][ESCAPE_VC])
        if offset == 2:
            requests[2] = single_escape(allocator.expected[2][ESCAPE_VC])
        if offset >= 2 and adaptive_head is None:
            requests[3] = Request(vc=0, head=True, tail=False, seq=allocator.expected[3][0], output=3)
        elif adaptive_head is not None and adaptive_head == cycle - 1:
            requests[3] = Request(vc=0, head=False, tail=True, seq=allocator.expected[3][0])
        grants = allocator.cycle(requests, strobe_at.pop(cycle, []))
        for port, vc in grants.items():
            if vc == ESCAPE_VC:
                escape_winners.append(port)
                strobe_at.setdefault(cycle + 3, []).append((3, ESCAPE_VC))
            elif vc is not None and port == 3:
                if requests[3].head:
                    adaptive_head = cycle
                else:
                    adaptive_head = None
                    strobe_at.setdefault(cycle + 3, []).append((3, vc))
        if offset == 6:
            adaptive_head = None
    return escape_winners


def test_counterexample_one_priority_for_both_classes_starves_the_claimant():
    # every adaptive grant puts port 0 first again, so port 2 never wins
    assert claim_starvation("shared") == [0] * 4


def test_escape_priority_serves_the_claimant():
    assert claim_starvation("output")[:2] == [0, 2]


def test_adaptive_grant_leaves_the_escape_priority():
    allocator = model.Allocator()
    allocator.cycle({1: single_escape(0)})
    assert allocator.escape_first[3] == 2
    allocator.cycle({0: Request(vc=0, head=True, tail=True, seq=0, output=3)})
    assert allocator.first[3] == 1
    assert allocator.escape_first[3] == 2


def test_escape_and_adaptive_heads_of_one_output_in_one_cycle():
    allocator = model.Allocator()
    grants = allocator.cycle({
        0: Request(vc=0, head=True, tail=False, seq=0, output=3),
        1: single_escape(0),
        2: Request(vc=1, head=True, tail=False, seq=0, output=3),
    })
    assert grants == {0: 0, 1: ESCAPE_VC, 2: None}


def test_claimed_vc_goes_ahead_of_the_round_robin_once():
    selection = model.InputRoundRobin()
    eligible = [vc in (0, 2) for vc in range(model.NUM_VCS)]
    selection.claim_sent(2)
    assert selection.choose(eligible) == 2
    assert selection.choose(eligible) == 0


def marked_order_turns(marked_rule, turns=8):
    """Input VC 0 holds a timed-out head and the escape input VC receives a
    stream of escape heads, both waiting for one escape VC and both marked
    by their claims. Input VC 1 streams adaptive packets between the passes,
    which leaves the request pointer on VC 2, so that the escape input VC
    comes before VC 0 from there. The port wins every fourth pass. Returns
    the turn of the port at which VC 0 is granted, or None."""
    selection = model.InputRoundRobin(marked_rule=marked_rule)
    waiting, stream = 0, 1
    for n in range(4 * turns):
        selection.claim_sent(ESCAPE_VC)
        selection.claim_sent(waiting)
        heads = [vc in (waiting, stream, ESCAPE_VC) for vc in range(selection.count)]

        # e + 4: the VC shows available; e + 5: stale view, denied
        first = selection.choose(heads)
        second = selection.choose(heads)
        if n % 4 == 3:
            selection.granted(first)
            if first == waiting:
                return n // 4
        else:
            selection.denied(first)
        selection.denied(second)

        # adaptive stream granted while the escape VC is taken
        only_stream = [vc == stream for vc in range(selection.count)]
        selection.granted(selection.choose(only_stream))
    return None


def test_counterexample_marked_order_from_the_request_pointer_starves():
    assert marked_order_turns("shared") is None


def test_marked_order_serves_the_waiting_vc_at_the_next_turn():
    # the k-th waiting input VC of a port is served at its port's k-th turn
    assert marked_order_turns("own") == 0


def test_marked_pointer_moves_only_on_a_marked_grant():
    selection = model.InputRoundRobin()
    eligible = [vc in (0, 1, ESCAPE_VC) for vc in range(model.NUM_VCS)]
    selection.claim_sent(1)
    selection.claim_sent(ESCAPE_VC)
    assert selection.choose(eligible) == 1
    selection.denied(1)
    selection.claim_sent(1)
    assert selection.choose(eligible) == 1
    selection.granted(1)
    selection.claim_sent(1)
    assert selection.choose(eligible) == ESCAPE_VC
    selection.granted(ESCAPE_VC)
    assert selection.choose(eligible) == 1


# Derivation

def test_round_trip_and_rate():
    result = model.derive(allotment=16, delay=4)
    assert result["round_trip_cycles"] == 10
    assert result["rate_gbps"] == pytest.approx(230.4)
    assert result["simulated_minimum_allotment"] == 8
    assert model.stream_rate(4, 4) < 0.5


# A stream of short packets from one input VC on an escape VC

def test_owner_stream_on_the_escape_vc_never_pauses():
    granted = model.owner_stream(packet_flits=2, cycles=80)
    assert granted == list(range(1, 79))


def test_owner_stream_stops_at_a_claim_until_idle():
    # claim while the tail granted in cycle 20 is in flight: the head of
    # cycle 21 waits until that tail's strobe has made the VC idle
    granted = model.owner_stream(packet_flits=2, cycles=60, claims={20: 1})
    assert granted[:20] == list(range(1, 21))
    assert granted[20] == 25
    assert granted[20:] == list(range(25, 59))


# Route lookup order

def single_flit_stream(cycles=120):
    """VC 0 sends single-flit packets back to back, one head a cycle, and
    VC 1's head arrives in cycle 2, when VC 0 has a head pending."""
    arrivals = {cycle: 0 for cycle in range(cycles)}
    arrivals[2] = 1
    turns = {cycle for cycle in range(cycles) if cycle % 2 == 1}
    return arrivals, turns


def test_counterexample_fixed_lookup_order_starves():
    arrivals, turns = single_flit_stream()
    loaded, pending = model.lookup_waits(arrivals, turns, 120, rule="fixed")
    assert pending[1] == [2]
    assert all(vc == 0 for vc, _, _ in loaded)


def test_lookup_round_robin_serves_the_waiting_vc():
    arrivals, turns = single_flit_stream()
    loaded, pending = model.lookup_waits(arrivals, turns, 120)
    assert pending[1] == []
    vc, arrival, cycle = next(item for item in loaded if item[0] == 1)
    assert (arrival, cycle) == (2, 3)
    heads = [vc for vc, _, _ in loaded]
    assert heads[:4] == [0, 0, 1, 0]


def test_lookup_first_waiting_vc_after_the_last_loaded():
    order = model.LookupOrder(count=4)
    assert order.choose([True, True, True, True]) == 0
    assert order.choose([True, True, False, True]) == 1
    assert order.choose([True, False, False, True]) == 3
    assert order.choose([True, True, True, True]) == 0
    assert order.choose([False, False, False, False]) is None
    assert order.choose([False, False, True, False]) == 2


@pytest.mark.parametrize("seed", range(20))
def test_lookup_bound_in_turns(seed):
    import random
    generator = random.Random(seed)
    cycles = 400
    # heads on random VCs at up to one a cycle, turns every other cycle with some lost to ring reads
    arrivals = {cycle: generator.randrange(model.NUM_VCS) for cycle in range(cycles) if generator.random() < 0.7}
    turns = {cycle for cycle in range(cycles) if cycle % 2 == 1 and generator.random() < 0.8}
    loaded, _ = model.lookup_waits(arrivals, turns, cycles)
    waits = model.lookup_turns_waited(loaded, turns)
    assert max(waits) <= model.NUM_VCS
    # at most NUM_VCS - 1 loads of other VCs while a VC waits
    previous = {}
    for index, (vc, arrival, cycle) in enumerate(loaded):
        start = max(arrival, previous.get(vc, -1) + 1)
        others = [item for item in loaded[:index] if item[2] >= start and item[0] != vc]
        assert len(others) <= model.NUM_VCS - 1
        previous[vc] = cycle
    fixed_loaded, _ = model.lookup_waits(arrivals, turns, cycles, rule="fixed")
    assert max(model.lookup_turns_waited(fixed_loaded, turns)) >= max(waits)


# Head stage read port

def test_late_read_starts_in_the_grant_cycle():
    # one request in flight and granted now, its next flit stored, no read-ahead
    assert model.late_read_needed(issued=1, granted=True, ahead=False, denied=False, issuing=False, available=2)
    assert not model.late_read_needed(issued=1, granted=True, ahead=False, denied=False, issuing=False, available=2,
                                      rule="frozen")


def test_second_late_read_while_the_first_returns():
    # the first late read has not landed, a new request lost its read-ahead
    assert model.late_read_needed(issued=1, granted=False, ahead=False, denied=False, issuing=False, available=2,
                                  late_busy=True)
    assert not model.late_read_needed(issued=1, granted=False, ahead=False, denied=False, issuing=False, available=2,
                                      late_busy=True, rule="frozen")


@pytest.mark.parametrize("rule", ["frozen", "grant_cycle"])
def test_no_late_read_that_could_land_on_an_ungranted_flit(rule):
    # two requests in flight after this cycle, a denial, a request now, or no stored flit
    assert not model.late_read_needed(2, False, False, False, False, 4, rule=rule)
    assert not model.late_read_needed(1, False, False, True, False, 4, rule=rule)
    assert not model.late_read_needed(1, False, False, False, True, 4, rule=rule)
    assert not model.late_read_needed(1, False, False, False, False, 1, rule=rule)
    assert not model.late_read_needed(0, False, False, False, False, 4, rule=rule)


def test_read_port_order():
    assert model.read_port_winner([2], [0], 1) == ("fill", 2)
    assert model.read_port_winner([], [1, 2], 0) == ("late", 1)
    assert model.read_port_winner([], [], 0) == ("ahead", 0)
    assert model.read_port_winner([], [], None) is None


def test_own_head_in_flight_takes_the_last_adaptive_vc():
    levels = [[3] * model.NUM_VCS for _ in range(model.OUTPUTS)]
    available = [[False] * model.NUM_VCS for _ in range(model.OUTPUTS)]
    available[12][1] = True
    assert model.free_after_own_heads(levels, available, 12, 0)
    assert not model.free_after_own_heads(levels, available, 12, 1)
    available[12][2] = True
    assert model.free_after_own_heads(levels, available, 12, 1)
    assert not model.free_after_own_heads(levels, available, 12, 2)
    available[12][0] = True
    assert not model.free_after_own_heads(levels, available, 12, 2)
    levels[12][2] = 0
    levels[12][0] = 0
    assert not model.free_after_own_heads(levels, available, 12, 1)


def test_sure_input_vc_goes_before_one_that_needs_the_exception():
    selection = model.InputRoundRobin()
    eligible = [vc in (0, 1) for vc in range(model.NUM_VCS)]
    sure = [vc == 1 for vc in range(model.NUM_VCS)]
    assert selection.choose(eligible, sure) == 1
    # nothing sure: the exception's head goes
    assert selection.choose(eligible, [False] * model.NUM_VCS) == 0
    # a marked VC still goes first
    selection.claim_sent(0)
    assert selection.choose(eligible, sure) == 0
