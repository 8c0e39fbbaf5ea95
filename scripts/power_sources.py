#!/usr/bin/env python3
"""Bump sources for the sign-off configuration"""
import argparse
import re
import sys

PORT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
BLOCK = re.compile(r"^\[power\.sources\]\n(?:.*\n)*?(?=^\[|\Z)", re.MULTILINE)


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


def sources_block(def_file, nets, step):
    """The [power.sources] table: points along each pad piece, one a step, so that they cover it"""
    shapes = read_pins(def_file, nets)
    lines = ["[power.sources]"]
    for net in nets:
        if not shapes[net]:
            sys.exit(f"power_sources: FAIL, no pin shapes of {net} in {def_file}")
        points = []
        for layer, x, y0, y1 in sorted(shapes[net], key=lambda shape: (shape[1], shape[2])):
            # Spread the points evenly over the piece, which is cut short where the strap ends at the die's edge
            count = max(1, round((y1 - y0) / step))
            pitch = (y1 - y0) / count
            points += [f'["{layer}", {x:.3f}, {y0 + pitch * (index + 0.5):.3f}]' for index in range(count)]
        lines.append(f"{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
        print(f"power_sources: {net}, {len(shapes[net])} pad pieces, {len(points)} points", file=sys.stderr)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--step", type=float, default=1.6, help="distance between points along a pad piece, um")
    parser.add_argument("--config", help="sign-off configuration whose [power.sources] table is written or checked")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's table differs")
    args = parser.parse_args()

    block = sources_block(args.def_file, args.nets, args.step)
    if not args.config:
        print(block, end="")
        return

    # Replace or compare the table in the configuration
    text = open(args.config).read()
    found = BLOCK.search(text)
    if not found:
        sys.exit(f"power_sources: FAIL, no [power.sources] table in {args.config}")
    if args.check:
        if found.group(0).rstrip("\n") != block.rstrip("\n"):
            sys.exit(f"power_sources: FAIL, the table in {args.config} does not match the bumps of {args.def_file}; run make power_sources")
        print(f"power_sources: PASS, {args.config} matches {args.def_file}")
        return
    ending = "\n" if found.end() < len(text) else ""
    open(args.config, "w").write(text[:found.start()] + block + ending + text[found.end():])
    print(f"power_sources: wrote the table of {args.config}")


if __name__ == "__main__":
    main()
