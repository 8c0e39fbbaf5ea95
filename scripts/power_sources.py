#!/usr/bin/env python3
"""Bump sources for the sign-off configuration"""
import argparse
import re
import sys

PORT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def read_pins(path, nets):
    """Supply pin shapes by net from the PINS section of a DEF, in um"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    shapes = {net: [] for net in nets}
    for entry in section.split("\n    - ")[1:]:
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net.group(1) not in shapes:
            continue
        for layer, x0, y0, x1, y1, x, y in PORT.findall(entry):
            x, y = int(x), int(y)
            shapes[net.group(1)].append((layer, (x + (int(x0) + int(x1)) / 2) / units,
                                         (y + int(y0)) / units, (y + int(y1)) / units))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--spacing", type=float, default=6.0, help="points either side of a pad centre, um")
    args = parser.parse_args()

    # one point at each pad centre on its strap, and one either side along the strap
    shapes = read_pins(args.def_file, args.nets)
    lines = ["[power.sources]"]
    for net in args.nets:
        if not shapes[net]:
            sys.exit(f"power_sources: FAIL, no pin shapes of {net} in {args.def_file}")
        points = []
        for layer, x, y0, y1 in sorted(shapes[net], key=lambda shape: (shape[1], shape[2])):
            centre = (y0 + y1) / 2
            points += [f'["{layer}", {x:.3f}, {y:.1f}]' for y in (centre - args.spacing, centre, centre + args.spacing)]
        lines.append(f"{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
        print(f"# power_sources: {net}, {len(shapes[net])} pad pieces, {len(points)} points", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
