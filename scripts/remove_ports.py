#!/usr/bin/env python3
"""Copy of a netlist with output ports turned into wires"""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        # drop the port from the header list
        text, header = re.subn(r"(\(\s*|,\s*)\\?%s\b\s*(?=[,)])" % re.escape(port), lambda m: m.group(1) if m.group(1).startswith("(") else "", text, count=1)
        # declare it as a wire
        text, declared = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
        if not header or not declared:
            sys.exit(f"remove_ports: {port} not found as an output of {source}")
        print(f"remove_ports: {port} is now a wire")
    text = re.sub(r"\(\s*,", "(", text, count=1)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
