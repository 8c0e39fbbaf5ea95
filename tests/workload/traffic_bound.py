#!/usr/bin/env python3
"""Flits that an ideal port sends in the workload window."""
import sys
from collections import defaultdict, deque

from idle_causes import PORTS, find_offset, read_log

ESCAPE_VC = 3
ADAPTIVE_VCS = 3
WRITE_TO_EAST = 6

def free_vc(held_by, held_until, out, escape, t, vc):
    for ovc in ([ESCAPE_VC] if escape else range(ADAPTIVE_VCS)):
        until, last = held_until.get((out, ovc), (-1, None))
        if held_by.get((out, ovc)) is None and (until <= t or last == vc):
            return ovc
    return None

# The ideal port sends a flit as soon as it is 6 cycles past its store write (the specified
# pipeline from the write to the east pins), one flit a cycle, oldest first, each input VC in
# order. A packet keeps the output and class that the run granted it. A head waits while its
# output VC is held by another input VC's packet, until RELEASE cycles after that tail has left.
def ideal(records, first, last, release):
    queues = defaultdict(deque)
    packet_vcs = defaultdict(deque)
    held_until = {}
    held_by = {}
    sent = {}
    packet_number = defaultdict(int)

    # Packets in arrival order, with the output VC that the run granted each head
    for c in sorted(records):
        for vc, state in enumerate(records[c]["vc"]):
            if not state["write"]:
                continue
            head, tail = records[c]["write_head"], records[c]["write_tail"]
            if head:
                packet_number[vc] += 1
            queues[vc].append((c, head, tail, packet_number[vc]))
        for vc, out, ovc, head, tail in records[c]["grants"]:
            if head:
                packet_vcs[vc].append((out, ovc == ESCAPE_VC))

    # Send the oldest ready flit each cycle
    current = {}
    for t in range(min(records), last + 1):
        best = None
        for vc, queue in queues.items():
            if not queue:
                continue
            arrival, head, tail, number = queue[0]
            if arrival + WRITE_TO_EAST > t:
                continue
            if head:
                if not packet_vcs[vc]:
                    continue
                out, escape = packet_vcs[vc][0]
                if free_vc(held_by, held_until, out, escape, t, vc) is None:
                    continue
            if best is None or arrival < queues[best][0][0]:
                best = vc
        if best is None:
            continue
        arrival, head, tail, number = queues[best].popleft()
        if head:
            out, escape = packet_vcs[best].popleft()
            current[best] = (out, free_vc(held_by, held_until, out, escape, t, best))
            held_by[current[best]] = best
        if tail:
            key = current.pop(best, None)
            if key is not None:
                held_by[key] = None
                held_until[key] = (t + release, best)
        if first <= t <= last:
            sent[t] = best
    return len(sent)

def main(path, releases):
    cycles, window, _ = read_log(path)
    if len(window) != PORTS or not cycles:
        print("FAIL: no workload window or no monitor lines in", path)
        return 1
    offset = find_offset(cycles, window)
    if offset is None:
        print("FAIL: the monitor's transfers do not match the bench's counts")
        return 1
    print(f"{'port':>4} {'run':>6} " + " ".join(f"{'release ' + str(r):>10}" for r in releases))
    for p in range(PORTS):
        end, length, flits, _ = window[p]
        first, last = end - length + 1 + offset, end + offset
        counts = [ideal(cycles[p], first, last, r) for r in releases]
        print(f"{p:>4} {flits:>6} " + " ".join(f"{n:>10}" for n in counts))
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1], [int(r) for r in sys.argv[2:]] or [1]))
