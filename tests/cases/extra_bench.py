#!/usr/bin/env python3
"""Extra bench for the sign-off command"""

import argparse
import json
import re
import sys
import tomllib


def fail(text):
    print(f"extra bench: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="bench whose module is renamed")
    parser.add_argument("--top", required=True, help="module name of the extra bench")
    parser.add_argument("--config", required=True, help="sign-off configuration that names the extra bench")
    parser.add_argument("--design", required=True, help="design description of the released bench's runs")
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()

    # Rename the bench's module
    try:
        text = open(args.bench).read()
    except OSError as error:
        fail(f"cannot read {args.bench} ({error})")
    pattern = re.compile(r"^module\s+rip_quad_tb\b", re.M)
    found = len(pattern.findall(text))
    if found != 1:
        fail(f"{args.bench} holds {found} modules rip_quad_tb, where one is renamed")
    text = pattern.sub(f"module {args.top}", text)
    print(f"extra bench: {args.bench} as module {args.top}")

    # Read the released runs and the configuration's extra bench
    try:
        released = json.load(open(args.design))["bench"]["plusargs"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no bench runs in {args.design} ({error})")
    try:
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config} ({error})")
    benches = [bench for bench in config.get("extra_bench", []) if bench.get("top") == args.top]
    if len(benches) != 1:
        fail(f"{args.config} names {len(benches)} extra benches with top {args.top}, where one is needed")
    listed = benches[0].get("plusargs", [])
    if not listed:
        fail(f"{args.config} lists no run for {args.top}")
    if not any(name.endswith(args.output.split("/", 1)[-1]) for name in benches[0].get("files", [])):
        fail(f"{args.config} does not read {args.output}")

    # Each run is one that the released description leaves out, of a test that the bench holds
    for run in listed:
        match = re.fullmatch(r"\+test=(\w+) \+seed=\d+", run)
        if not match:
            fail(f"cannot read the run '{run}'")
        if run in released:
            fail(f"{run} is a run of {args.design} already")
        if not re.search(rf'^\s*"{match.group(1)}":\s*test_\w+\(\);', text, re.M):
            fail(f"{args.bench} has no test {match.group(1)}")
        print(f"extra bench: run {run}")

    # Write the renamed bench
    header = f"// Extra bench, written by tests/cases/extra_bench.py from {args.bench}\n"
    with open(args.output, "w") as out:
        out.write(header + text)
    print(f"extra bench: wrote {args.output}, {len(listed)} runs")


if __name__ == "__main__":
    main()
