#!/usr/bin/env python3
"""Idle cycles of the workload window by cause, from the idle monitor's lines."""
import re
import sys
from collections import Counter, defaultdict

LAG = 3
PORTS = 4

def read_log(path):
    """Monitor lines by port and bench cycle, the bench's window of each port, and its figure."""
    port_re = re.compile(r"^\[(\d+)\] port (\d): (\d+) flits in (\d+) cycles, ([\d.]+) Gb/s")
    lines = defaultdict(dict)
    window = {}
    figure = None
    with open(path) as log:
        for text in log:
            if text.startswith("IDLEMON"):
                fields = text.split()
                port = int(re.search(r"u_port(\d)", fields[1]).group(1))
                state = {"xfer": int(fields[4]), "issue": int(fields[5]), "room": int(fields[6]),
                         "write_head": fields[7][1] == "1", "write_tail": fields[7][2] == "1",
                         "vc": [], "grants": []}
                for item in fields[8:]:
                    if item.startswith("g:"):
                        _, vc, out, ovc, flags = item.split(":")
                        state["grants"].append((int(vc), int(out), int(ovc), flags[0] == "1", flags[1] == "1"))
                        continue
                    vc, write, available, bits = item.split(":")
                    state["vc"].append({
                        "write": write == "1", "available": int(available), "issued": int(bits[6]),
                        "head": bits[0] == "1", "flit_ready": bits[1] == "1", "route": bits[2] == "1",
                        "head_ready": bits[3] == "1", "escape": bits[4] == "1", "eligible": bits[5] == "1",
                        "deny": bits[7] == "1"})
                lines[port][int(fields[2])] = state
                continue
            match = port_re.match(text)
            if match:
                window[int(match.group(2))] = (int(match.group(1)), int(match.group(4)), int(match.group(3)), float(match.group(5)))
            if text.startswith("FIGURE min_port_gbps"):
                figure = float(text.split()[2])
    return lines, window, figure

def find_offset(lines, window):
    """Offset between the bench's cycle and the monitor's at which the transfer counts agree."""
    for trial in range(-3, 4):
        if all(sum(lines[p].get(c, {"xfer": 0})["xfer"] for c in range(end - length + 1 + trial, end + 1 + trial)) == flits
               for p, (end, length, flits, _) in window.items()):
            return trial
    return None

def main(path):
    lines, window, figure = read_log(path)
    if len(window) != PORTS or not lines:
        print("FAIL: no workload window or no monitor lines in", path)
        return 1
    offset = find_offset(lines, window)
    if offset is None:
        print("FAIL: the monitor's transfers do not match the bench's counts")
        return 1

    print(f"window check: monitor counts equal the bench's at offset {offset}")
    print(f"{'port':>4} {'flits':>6} {'Gb/s':>7} {'idle':>5}  causes (selection {LAG} cycles earlier)")
    for p in range(PORTS):
        end, length, flits, rate = window[p]
        causes = Counter()
        vc_causes = Counter()
        idle = 0
        for c in range(end - length + 1 + offset, end + 1 + offset):
            if lines[p][c]["xfer"]:
                continue
            idle += 1
            s = lines[p].get(c - LAG)
            if s is None:
                causes["no monitor line"] += 1
                continue
            reasons = []
            for v, vc in enumerate(s["vc"]):
                if vc["available"] <= vc["issued"]:
                    reason = "no flit"
                elif not vc["flit_ready"]:
                    reason = "flit stored, not in head register"
                elif vc["deny"]:
                    reason = "denied, replays"
                elif vc["head"] and vc["issued"] == 0 and not vc["route"]:
                    reason = "route entry in flight"
                elif vc["head"] and vc["issued"] == 0 and not vc["head_ready"] and vc["escape"]:
                    reason = "escape VC not free"
                elif vc["head"] and vc["issued"] == 0 and not vc["head_ready"]:
                    reason = "no candidate with credit"
                elif not vc["eligible"]:
                    reason = "body without credit"
                else:
                    reason = "eligible"
                reasons.append(reason)
                vc_causes[reason] += 1
            if s["issue"]:
                cause = "issued, not sent"
            elif not s["room"]:
                cause = "grant queue full"
            else:
                for name in ("flit stored, not in head register", "route entry in flight", "escape VC not free", "denied, replays",
                             "no candidate with credit", "body without credit", "no flit"):
                    if name in reasons:
                        cause = name
                        break
                else:
                    cause = "unexplained"
            causes[cause] += 1
        print(f"{p:>4} {flits:>6} {rate:>7.2f} {idle:>5}  " + ", ".join(f"{k} {n}" for k, n in sorted(causes.items())))
        print(f"{'':>26}VC-cycles: " + ", ".join(f"{k} {n}" for k, n in sorted(vc_causes.items()) if k not in ("no flit", "eligible")))

    # Count the stored flits outside a head register, and those written 3 or more cycles earlier
    outside = 0
    older = 0
    for p in range(PORTS):
        end, length, _, _ = window[p]
        for c in range(end - length + 1 + offset, end + 1 + offset):
            for v, vc in enumerate(lines[p][c]["vc"]):
                if vc["available"] > vc["issued"] and not vc["flit_ready"]:
                    outside += 1
                    if not any(lines[p].get(c - k, {"vc": [{"write": False}] * (v + 1)})["vc"][v]["write"] for k in range(3)):
                        older += 1
    print(f"stored flits outside a head register: {outside} VC-cycles, {older} of them written 3 or more cycles earlier")
    print(f"min_port_gbps {figure}")
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
