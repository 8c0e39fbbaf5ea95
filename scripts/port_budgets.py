#!/usr/bin/env python3
"""Port budgets of a partition from its constraints of each mode"""
import argparse
import collections
import csv
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(min|max)\b(.*)"
                   r"\[get_ports\s+\{(\S+)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{(\S+)\}\]")
BUDGET_COMMANDS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                   "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis")


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, the partition's constraints of each mode")
    parser.add_argument("--out", required=True, help="folder for the budget SDC of each mode and the table")
    parser.add_argument("--name", default="rip_port")
    args = parser.parse_args()

    rows = []
    for entry in args.sdc:
        mode, path = entry.split("=", 1)
        budget = []
        groups = collections.OrderedDict()
        with open(path) as sdc:
            for line in sdc:
                line = line.strip()
                if line.startswith(BUDGET_COMMANDS):
                    budget.append(line)
                match = DELAY.match(line)
                if not match:
                    continue
                direction, value, clock, bound, middle, port = match.groups()
                reference = REFERENCE.search(middle)
                key = (direction, bus_name(port), clock, "clock tree" if reference else "clock port")
                group = groups.setdefault(key, {"bits": set(), "min": [], "max": []})
                group["bits"].add(port)
                group[bound].append(float(value) / 1000.0)

        # write the budget lines of the mode: clocks, port delays, loads and drivers
        budget_path = f"{args.out}/{args.name}_budget_{mode}.sdc"
        with open(budget_path, "w") as out:
            out.write(f"# {args.name} port budgets, mode {mode}, times in ps\n")
            out.writelines(line + "\n" for line in budget)
        print(f"budgets: {budget_path}, {len(budget)} lines")

        # one table row for each bus, direction and clock: its bounds in ns
        for (direction, port, clock, reference), group in groups.items():
            low = min(group["min"]) if group["min"] else None
            high = max(group["max"]) if group["max"] else None
            spread = (group["max"] and min(group["max"]) != high) or (group["min"] and max(group["min"]) != low)
            rows.append([mode, port, direction, len(group["bits"]), clock, reference,
                         "" if low is None else f"{low:.3f}", "" if high is None else f"{high:.3f}",
                         "differs by bit" if spread else ""])
    if not rows:
        sys.exit("budgets: no port delay found")

    # write the table
    table_path = f"{args.out}/{args.name}_budgets.csv"
    with open(table_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["mode", "port", "direction", "bits", "clock", "relative to", "min_ns", "max_ns", "note"])
        writer.writerows(rows)
    print(f"budgets: {table_path}, {len(rows)} rows")


if __name__ == "__main__":
    main()
