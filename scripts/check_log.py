#!/usr/bin/env python3
"""Judge the log of scripts/check_stage.tcl"""
import re
import sys

FAULTS = [
    (re.compile(r"\[WARNING STA-\d+\] .* not found\."), "constraint names nothing"),
    (re.compile(r"\[WARNING STA-\d+\] .* does nothing"), "constraint does nothing"),
    (re.compile(r"^Warning: There (are|is) \d+ unconstrained endpoints?"), "unconstrained endpoints"),
    (re.compile(r"^Warning: There (are|is) \d+ input ports? missing set_input_delay"), "input without delay"),
    (re.compile(r"^Warning: There (are|is) \d+ output ports? missing set_output_delay"), "output without delay"),
    (re.compile(r"^CHECK FAIL "), "stage check"),
    (re.compile(r"\[ERROR "), "tool error"),
]


def main():
    path = sys.argv[1]
    lines = open(path, errors="replace").read().splitlines()
    found = []
    for line in lines:
        for pattern, kind in FAULTS:
            if pattern.search(line):
                found.append(f"{kind}: {line.strip()}")
    if not any(line.strip() == "CHECK DONE" for line in lines):
        found.append("the check did not finish")
    for item in found:
        print(f"check_stage: FAIL {item}")
    if found:
        sys.exit(1)
    print(f"check_stage: PASS ({path})")


if __name__ == "__main__":
    main()
