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
    timer = model.StallTimer()
    for _ in range(300):
        timer.tick(waiting=True)
    assert timer.count == model.STALL_MAX and timer.expired()
    timer.granted()
    assert timer.count == 0
    eco = model.StallTimer(eco=True)
    eco.tick(waiting=True, no_credit=False)
    assert eco.count == 0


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
    allocator.cycle({0: Request(vc=4, head=True, tail=True, seq=0, output=3, escape=True)})
    assert not allocator.available(3, ESCAPE_VC, 1)
    assert allocator.available(3, ESCAPE_VC, 0)
    allocator.cycle({}, strobes=[(3, ESCAPE_VC)])
    assert allocator.available(3, ESCAPE_VC, 1)


def test_owner_reuse_up_to_a_run_of_four():
    allocator = model.Allocator()
    for number in range(5):
        request = Request(vc=4, head=True, tail=True, seq=number % 4, output=3, escape=True)
        assert allocator.cycle({0: request})[0] == ESCAPE_VC
    assert allocator.state[3][ESCAPE_VC].run == 4
    assert allocator.state[3][ESCAPE_VC].pending == 5
    assert not allocator.available(3, ESCAPE_VC, 0)
    for _ in range(5):
        allocator.cycle({}, strobes=[(3, ESCAPE_VC)])
    assert allocator.state[3][ESCAPE_VC].run == 0
    assert allocator.available(3, ESCAPE_VC, 1)


def test_credit_return_counts_in_the_next_cycle():
    allocator = model.Allocator(allotment=1)
    allocator.cycle({0: Request(vc=4, head=True, tail=True, seq=0, output=3, escape=True)})
    allocator.cycle({}, credits=[(3, ESCAPE_VC)])
    assert allocator.counter[3][ESCAPE_VC] == 0
    request = Request(vc=4, head=True, tail=True, seq=1, output=3, escape=True)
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
    """VC 0 holds a timed-out head, VC 4 streams single-flit packets; both
    want the one escape credit, which returns once a period."""
    selection = model.InputRoundRobin(rule=rule)
    eligible = [True, False, False, False, True]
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
                requests[port] = Request(vc=4, head=True, tail=True, seq=sequence[port], output=3, escape=True)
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


# Derivation

def test_round_trip_and_rate():
    result = model.derive(allotment=16, delay=4)
    assert result["round_trip_cycles"] == 10
    assert result["rate_gbps"] == pytest.approx(230.4)
    assert result["simulated_minimum_allotment"] == 8
    assert model.stream_rate(4, 4) < 0.5


# Run limit on a stream of short packets from one input VC

def test_owner_stream_pauses_after_a_run_of_four():
    granted = model.owner_stream(packet_flits=2, cycles=60)
    assert granted[:10] == list(range(1, 11))
    assert granted[10] == 15
    assert len([cycle for cycle in granted if 15 <= cycle < 29]) == 10
