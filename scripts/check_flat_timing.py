#!/usr/bin/env python3
"""Flat timing checks across both levels"""
import argparse
import pathlib
import re
import sys
import tomllib

from check_common import verdict

# Port registers must sit within 30 ps of the mean clock arrival (the specification's
# port skew rule on ASAP7), here held across both levels
PORT_WINDOW_PS = 30.0

# Fields of each report line after its key; a trailing None takes the rest of the line
FIELDS = {
    "session": ["mode", "corner"],
    "netlist": ["level", "path"],
    "partitions": None,
    "parasitics": ["level", "path"],
    "constraints": ["path"],
    "clock": ["name", "period_ps", "limit_period_ps", "setup_ps", "hold_ps"],
    "annotation": ["unannotated", "partial", "counted"],
    "unannotated": ["pin"],
    "boundary_pins": ["count"],
    "slack": ["check", "wns_ps", "tns_ps", "failing"],
    "path": ["kind", "slack_ps", "start", "end", "start_clock", "end_clock", "levels"],
    "crossing_slack": ["check", "wns_ps", "tns_ps", "failing"],
    "arrival": ["clock", "level", "count", "mean_ps", "min_ps", "max_ps"],
    "partition_clock": ["clock", "level", "pin", "arrival_ps"],
    "port_registers": ["clock", "count", "mean_ps", "worst_ps"],
    "port_register": ["clock", "pin", "arrival_ps", "deviation_ps"],
    "end": [],
}


class Report:
    """One session's report, every line parsed or named as a fault"""

    def __init__(self, path, mode, corner):
        self.path = path
        self.faults = []
        self.lines = []
        if not path.is_file():
            self.faults.append(f"missing report {path}")
            return
        for number, text in enumerate(path.read_text().splitlines(), 1):
            parts = text.split("\t")
            key = parts[0]
            if key not in FIELDS:
                self.faults.append(f"{path.name}:{number}: unparsed line: {text}")
                continue
            names = FIELDS[key]
            if names is None:
                self.lines.append((key, parts[1:]))
                continue
            values = parts[1:]
            if key == "clock" and values[1:] == ["missing"]:
                self.lines.append((key, {"name": values[0], "missing": True}))
                continue
                continue
            if len(values) != len(names):
                self.faults.append(f"{path.name}:{number}: unparsed line: {text}")
                continue
            self.lines.append((key, dict(zip(names, values))))
        if not self.lines or self.lines[-1][0] != "end":
            self.faults.append(f"{path.name}: no end line, the session did not finish")
        sessions = self.all("session")
        if [(s["mode"], s["corner"]) for s in sessions] != [(mode, corner)]:
            self.faults.append(f"{path.name}: session line is not {mode} {corner}")

    def all(self, key):
        return [value for name, value in self.lines if name == key]

    def need(self, key):
        found = self.all(key)
        if not found:
            self.faults.append(f"{self.path.name}: no {key} section")
        return found


def number(text, report, what):
    """Read a figure, or note a fault and give None"""
    try:
        return float(text)
    except ValueError:
        report.faults.append(f"{report.path.name}: {what} is not a number: {text}")
        return None


def clock_limits(limits_path):
    """Clock limits by mode from the locked limits file: name, period, hold and setup uncertainty in ns"""
    data = tomllib.loads(pathlib.Path(limits_path).read_text())
    modes = {}
    for entry in data.get("timing", {}).get("clock", []):
        if any(c in entry["name"] for c in "*?["):
            raise SystemExit(f"flat limits: clock pattern {entry['name']} is not supported")
        hold, setup = entry["uncertainty_ns"]
        for mode in entry.get("modes", ["func", "shift"]):
            modes.setdefault(mode, []).append((entry["name"], entry["period_ns"], hold, setup))
    if not modes:
        raise SystemExit(f"flat limits: no [[timing.clock]] in {limits_path}")
    return modes


def write_limits(args):
    # write the limits of every mode as a Tcl dict for the timing session
    modes = clock_limits(args.limits)
    items = []
    for mode, clocks in sorted(modes.items()):
        flat = " ".join(f"{name} {period} {hold} {setup}" for name, period, hold, setup in clocks)
        items.append(f"{mode} {{{flat}}}")
    pathlib.Path(args.out).write_text(f"set limits [dict create {' '.join(items)}]\n")
    print(f"flat limits: {args.limits} -> {args.out} ({', '.join(sorted(modes))})")


def read_reports(args):
    # read every session's report
    reports = {}
    for mode in args.modes:
        for corner in args.corners:
            path = pathlib.Path(args.reports) / f"{mode}_{corner}.rpt"
            reports[(mode, corner)] = Report(path, mode, corner)
    return reports


def judge_timing(args):
    modes = clock_limits(args.limits)
    reports = read_reports(args)
    faults = []
    print("flat_timing: mode   corner  check  WNS (ps)    TNS (ps)  failing  crossing WNS  crossing TNS  crossing failing")
    for (mode, corner), report in reports.items():
        tag = f"{mode} {corner}"

        # check the inputs: both netlists, and parasitics for the top and every partition instance
        partitions = report.need("partitions")
        instances = partitions[0] if partitions else []
        if partitions and not instances:
            report.faults.append(f"{tag}: no partition instance")
        parasitics = {p["level"]: p["path"] for p in report.need("parasitics")}
        for level in ["top"] + list(instances):
            if parasitics.get(level, "none") == "none":
                report.faults.append(f"{tag}: no SPEF for {level}, its wires are not annotated")
        for line in report.need("annotation"):
            if line["counted"] != "0" or line["partial"] != "0":
                pins = ", ".join(p["pin"] for p in report.all("unannotated")[:5])
                report.faults.append(f"{tag}: {line['counted']} drivers of a load without parasitics, "
                                     f"{line['partial']} partly annotated ({line['unannotated']} without, ties and "
                                     f"drivers of no load included) {pins}")
        report.need("netlist")
        report.need("constraints")
        for line in report.need("boundary_pins"):
            if line["count"] == "0":
                report.faults.append(f"{tag}: no partition pin carries data, so no path crosses a partition edge")

        # hold each clock's period in the SDC to the limit's; the session took the uncertainty from the limits
        seen = {}
        for line in report.need("clock"):
            seen[line["name"]] = line
            if line.get("missing"):
                report.faults.append(f"{tag}: clock {line['name']} of the limits is not in the SDC")
                continue
            period = number(line["period_ps"], report, "period")
            limit = number(line["limit_period_ps"], report, "period limit")
            if period is not None and limit is not None and period > limit + 0.001:
                report.faults.append(f"{tag}: clock {line['name']} period {period} ps, limit {limit} ps")
        for name, *_ in modes.get(mode, []):
            if name not in seen:
                report.faults.append(f"{tag}: clock {name} of the limits was not applied")

        # judge setup and hold, and list the worst paths and those across a partition edge
        slacks = {line["check"]: line for line in report.need("slack")}
        crossing = {line["check"]: line for line in report.need("crossing_slack")}
        for check in ("setup", "hold"):
            if check not in slacks or check not in crossing:
                report.faults.append(f"{tag}: no {check} figures")
                continue
            line = slacks[check]
            cross = crossing[check]
            wns = number(line["wns_ps"], report, f"{check} WNS")
            print(f"flat_timing: {mode:6} {corner:6}  {check:5}  {line['wns_ps']:>8}  {line['tns_ps']:>10}  "
                  f"{line['failing']:>7}  {cross['wns_ps']:>12}  {cross['tns_ps']:>12}  {cross['failing']:>16}")
            if wns is not None and wns < 0:
                report.faults.append(f"{tag}: {check} WNS {wns:.2f} ps, TNS {line['tns_ps']} ps, "
                                     f"{line['failing']} endpoints failing, {cross['failing']} of them across a partition edge")
            paths = [p for p in report.all("path") if p["kind"] == check]
            crossing_paths = [p for p in report.all("path") if p["kind"] == f"crossing_{check}"]
            if not paths:
                report.faults.append(f"{tag}: no {check} paths listed")
            for path in paths[:3] + crossing_paths[:3]:
                print(f"flat_timing:   {tag} {path['kind']:14} {path['slack_ps']:>9} {path['start']} -> {path['end']} "
                      f"({path['start_clock']} to {path['end_clock']}, levels {path['levels']})")
        faults.extend(report.faults)
    sessions = ", ".join(f"{m} {c}" for m, c in reports)
    return verdict("flat_timing", faults, f"setup and hold met across both levels in {sessions}")


def judge_clocks(args):
    reports = read_reports(args)
    faults = []
    for (mode, corner), report in reports.items():
        tag = f"{mode} {corner}"
        partitions = report.need("partitions")
        instances = partitions[0] if partitions else []

        # report the arrival at the registers of each clock, by level
        arrivals = {}
        for line in report.need("arrival"):
            arrivals.setdefault(line["clock"], {})[line["level"]] = line
        for clock, levels in sorted(arrivals.items()):
            flat = levels.get("all")
            if not flat or flat["count"] == "0":
                report.faults.append(f"{tag}: clock {clock} reaches no register")
                continue
            low = number(flat["min_ps"], report, "arrival")
            high = number(flat["max_ps"], report, "arrival")
            top = levels.get("top")
            top_mean = number(top["mean_ps"], report, "arrival") if top and top["count"] != "0" else None
            print(f"flat_clocks: {tag} {clock}: {flat['count']} registers, arrival {flat['min_ps']} to "
                  f"{flat['max_ps']} ps, spread {high - low:.2f} ps, mean {flat['mean_ps']} ps")
            for level in ["top"] + list(instances):
                line = levels.get(level)
                if not line or line["count"] == "0":
                    if clock == "clk":
                        report.faults.append(f"{tag}: clk reaches no register in {level}")
                    continue
                mean = number(line["mean_ps"], report, "arrival")
                against = "" if level == "top" or top_mean is None else f", {mean - top_mean:+.2f} ps against the top's"
                pins = [p for p in report.all("partition_clock") if p["clock"] == clock and p["level"] == level]
                inside = "".join(f", {mean - float(p['arrival_ps']):.2f} ps inside from {p['pin']}" for p in pins)
                if level != "top" and not pins:
                    report.faults.append(f"{tag}: no {clock} pin found on {level}")
                print(f"flat_clocks:   {level:8} {line['count']:>6} registers, mean arrival {line['mean_ps']} ps "
                      f"(spread {line['min_ps']} to {line['max_ps']}){inside}{against}")

        # judge the port registers across the partition edges against the mean of their clock
        registers = report.need("port_registers")
        if not any(line["clock"] == "clk" and line["count"] != "0" for line in registers):
            report.faults.append(f"{tag}: no clk register found at a partition edge")
        for line in registers:
            if line["count"] == "0":
                continue
            worst = number(line["worst_ps"], report, "port skew")
            print(f"flat_clocks: {tag} {line['clock']}: {line['count']} port registers, worst {line['worst_ps']} ps "
                  f"from the mean {line['mean_ps']} ps, limit {PORT_WINDOW_PS} ps")
            if worst is not None and worst > PORT_WINDOW_PS:
                names = [f"{r['pin']} ({r['deviation_ps']} ps)" for r in report.all("port_register")
                         if r["clock"] == line["clock"] and abs(float(r["deviation_ps"])) > PORT_WINDOW_PS]
                report.faults.append(f"{tag}: {line['clock']} port register {line['worst_ps']} ps from the mean, "
                                     f"limit {PORT_WINDOW_PS} ps: {', '.join(names[:5])}")
        faults.extend(report.faults)
    return verdict("flat_clocks", faults, f"port registers within {PORT_WINDOW_PS} ps of the mean in every session")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    limits = commands.add_parser("limits")
    limits.add_argument("--limits", required=True)
    limits.add_argument("--out", required=True)
    for name in ("timing", "clocks"):
        command = commands.add_parser(name)
        command.add_argument("--reports", required=True)
        command.add_argument("--modes", nargs="+", default=["func", "shift"])
        command.add_argument("--corners", nargs="+", default=["slow", "fast"])
        if name == "timing":
            command.add_argument("--limits", required=True)
    args = parser.parse_args()

    # run the command
    if args.command == "limits":
        write_limits(args)
        return 0
    return {"timing": judge_timing, "clocks": judge_clocks}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
