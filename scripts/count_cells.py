#!/usr/bin/env python3
"""Cell count of a structural netlist"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path):
    cells = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def flavour(cell):
    for suffix, name in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out")
    args = parser.parse_args()

    # count instances by cell and by flavour
    cells = count(args.netlist)
    by_flavour = collections.Counter()
    for cell, number in cells.items():
        by_flavour[flavour(cell)] += number
    total = sum(cells.values())
    standard = total - by_flavour["macro"]
    flops = sum(n for c, n in cells.items() if c.startswith(("DFF", "SDF")))
    gates = sum(n for c, n in cells.items() if c.startswith("ICG"))

    # report
    lines = [f"netlist {args.netlist}", f"cells {total}", f"standard_cells {standard}",
             f"macros {by_flavour['macro']}", f"flops {flops}", f"clock_gates {gates}"]
    for name in ("LVT", "SLVT", "RVT"):
        share = 100.0 * by_flavour[name] / standard if standard else 0.0
        lines.append(f"{name} {by_flavour[name]} {share:.1f}%")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
