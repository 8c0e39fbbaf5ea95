#!/usr/bin/env python3
"""Clock tree slew of each level"""
import argparse
import pathlib
import re
import sys

from check_common import verdict

SLEW_LINE = re.compile(r"^\s*set_max_transition\b(?P<rest>.*)$")
LIMIT = re.compile(r"\s*(?:-(?:rise|fall)\s+)*([0-9.]+)\s+\[(get_clocks|all_clocks)\s*\{?([^\]\}]*)")

# Fields of each report line after its key; None takes the rest of the line
FIELDS = {
    "session": ["mode", "corner"],
    "layout": ["path"],
    "parasitics": ["path"],
    "constraints": ["path"],
    "annotation": ["unannotated"],
    "missing": ["clock"],
    "clock": ["name", "pins", "limit_ps", "worst_ps", "over", "worst_pin"],
    "kinds": None,
    "worst": ["clock", "slew_ps", "kind", "pin"],
    "margin": ["clock", "over", "below_5", "below_10", "below_20", "rest"],
    "kind_worst": ["clock", "kind", "pins", "worst_ps"],
    "registers": ["count", "unreached"],
    "unreached": ["pin"],
    "end": [],
}


def sdc_limits(path):
    """Clock path slew limits that one SDC sets, as {clock pattern: ps}"""
    limits = {}
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = SLEW_LINE.match(text.split("#")[0])
        if not match or "-clock_path" not in match.group("rest"):
            continue
        value = LIMIT.match(match.group("rest").replace("-clock_path", " "))
        if not value:
            raise SystemExit(f"clock_slew: FAIL cannot read the limit in {path}:{number}: {text.strip()}")
        names = value.group(3).split() if value.group(2) == "get_clocks" else ["*"]
        for name in names:
            limits[name] = min(float(value.group(1)), limits.get(name, float("inf")))
    return limits


def print_limits(args):
    # print each clock pattern with its limit for the sessions; an override replaces every value
    limits = sdc_limits(args.sdc)
    if not limits:
        print(f"clock_slew: FAIL no set_max_transition -clock_path in {args.sdc}, so no limit to check",
              file=sys.stderr)
        return 1
    if args.override:
        limits = {pattern: float(args.override) for pattern in limits}
    print(" ".join(f"{pattern} {ps}" for pattern, ps in sorted(limits.items())))
    return 0


def read_report(path):
    """Lines of one session's report, and the faults found in reading it"""
    faults = []
    lines = []
    if not path.is_file():
        return lines, [f"missing report {path}, the session did not run"]
    for number, text in enumerate(path.read_text().splitlines(), 1):
        parts = text.split("\t")
        names = FIELDS.get(parts[0], "unknown")
        if names == "unknown" or (names is not None and len(parts) - 1 != len(names)):
            faults.append(f"{path.name}:{number}: unparsed line: {text}")
            continue
        lines.append((parts[0], parts[1:] if names is None else dict(zip(names, parts[1:]))))
    if not any(key == "end" for key, _ in lines):
        faults.append(f"{path.name}: no end line, the session did not finish")
    return lines, faults


def judge(args):
    faults = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                tag = f"{level} {mode} {corner}"
                lines, read_faults = read_report(pathlib.Path(args.reports) / f"{level}_{mode}_{corner}.rpt")
                faults.extend(f"{tag}: {fault}" for fault in read_faults)
                clocks = [values for key, values in lines if key == "clock"]
                for key, values in lines:
                    if key == "missing":
                        faults.append(f"{tag}: the SDC limits clock {values['clock']}, which the session lacks")
                    if key == "registers" and values["unreached"] != "0":
                        faults.append(f"{tag}: {values['unreached']} of {values['count']} register clock pins "
                                      f"on no clock tree")
                if not clocks and not read_faults:
                    faults.append(f"{tag}: no clock measured")
                for clock in clocks:
                    print(f"clock_slew: {tag} {clock['name']}: {clock['pins']} tree pins, worst "
                          f"{clock['worst_ps']} ps at {clock['worst_pin']}, limit {clock['limit_ps']} ps, "
                          f"{clock['over']} over")
                    for key, values in lines:
                        if key == "margin" and values["clock"] == clock["name"]:
                            print(f"clock_slew: {tag} {clock['name']}: pins by margin to the limit: "
                                  f"{values['over']} over, {values['below_5']} within 5 ps, "
                                  f"{values['below_10']} within 5 to 10 ps, {values['below_20']} within 10 to 20 ps, "
                                  f"{values['rest']} with 20 ps or more")
                        if key == "kind_worst" and values["clock"] == clock["name"]:
                            print(f"clock_slew: {tag} {clock['name']}: {values['pins']} {values['kind']} pins, "
                                  f"worst {values['worst_ps']} ps")
                    if not any(key == "margin" and values["clock"] == clock["name"] for key, values in lines):
                        faults.append(f"{tag}: no margin line for the {clock['name']} tree")
                    if clock["over"] != "0":
                        worst = [values for key, values in lines
                                 if key == "worst" and values["clock"] == clock["name"]
                                 and float(values["slew_ps"]) > float(clock["limit_ps"])]
                        listed = ", ".join(f"{values['pin']} ({values['kind']}, {values['slew_ps']} ps)"
                                           for values in worst[:3])
                        faults.append(f"{tag}: {clock['over']} pins of the {clock['name']} tree over "
                                      f"{clock['limit_ps']} ps: {listed}")
    return verdict("clock_slew", faults, "every clock tree pin within the SDC's limit, at every level, mode and corner")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    limits = commands.add_parser("limits")
    limits.add_argument("--sdc", required=True)
    limits.add_argument("--override", default="", help="limit in ps in place of the SDC's, to test the check")
    judged = commands.add_parser("judge")
    judged.add_argument("--reports", required=True)
    judged.add_argument("--levels", nargs="+", required=True)
    judged.add_argument("--modes", nargs="+", required=True)
    judged.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    return print_limits(args) if args.command == "limits" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
