#!/usr/bin/env python3
"""Cost of each class of cells: tables from the router's breakdown and the sign-off's power."""

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Hold margin of the flow's repair, in ps
HOLD_MARGIN_PS = 6.0

# Instance name prefixes of the flow's inserted cells, first match wins
NAME_CLASSES = [
    (r"^hold\d+$", "hold and delay cells"),
    (r"^(clkbuf|clkload|clkinv|sram_clock_buffer|partition_clock_buffer|tree_delay|root)", "clock tree"),
    (r"^(rebuffer|split|load_slew|max_length|max_cap|max_fanout|wire|repair)\w*\d+$", "setup and slew repair"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_enable_buffer", "scan enable buffers"),
]
CLASS_ORDER = ["scan registers", "other registers", "clock gates", "logic", "clock tree", "hold and delay cells",
               "setup and slew repair", "port buffers", "scan enable buffers", "tie cells", "taps"]
APART_ORDER = ["fill", "SRAMs", "partitions"]
POWER_ORDER = ["clock network", "registers", "combinational logic", "hold and delay cells", "ports",
               "SRAM clock pins", "SRAM other", "partitions"]


def fail(message):
    print(f"breakdown: FAIL, {message}")
    sys.exit(1)


def read_tsv(path, columns):
    """Rows of a tab-separated file whose header names these columns."""
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    if header[:len(columns)] != columns:
        fail(f"{path}: header {header}, expected {columns}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        rows.append(dict(zip(header, fields)))
    return rows


def cell_class(name, cell, kind):
    """Class of one instance from its name, master and kind."""
    if kind == "filler":
        return "fill"
    if kind == "tap":
        return "taps"
    if kind == "macro":
        return "SRAMs" if cell.startswith("fakeregfile") else "partitions"
    if cell.startswith("ICG"):
        return "clock gates"
    if kind == "sequential":
        return "scan registers" if cell.startswith("SDF") else "other registers"
    if cell.startswith("TIE"):
        return "tie cells"
    for pattern, label in NAME_CLASSES:
        if re.match(pattern, name.replace("\\", "")):
            return label
    return "logic"


def power_group(label):
    """Power group of a cell class."""
    return {
        "scan registers": "registers", "other registers": "registers",
        "clock gates": "clock network", "clock tree": "clock network",
        "hold and delay cells": "hold and delay cells", "port buffers": "ports",
        "SRAMs": "SRAM", "partitions": "partitions",
    }.get(label, "combinational logic")


def table(title, header, rows):
    """Print one table in reStructuredText grid-less simple form."""
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(rule)


def read_activity(path):
    """Pin and port activities of the workload: {name: (rate, duty)}."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_hold_before(paths):
    """Worst slack before repair of every endpoint over the reports: {endpoint: (slack, report)}."""
    pattern = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
    slack = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("min_delay/hold"):
            fail(f"{path}: not a hold report")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith(("min_delay/hold", "Endpoint", "---")) or \
                    line.strip().startswith("Required"):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            value = float(match.group(5))
            if match.group(1) not in slack or value < slack[match.group(1)][0]:
                slack[match.group(1)] = (value, Path(path).name.split(".")[0])
    return slack


def hold_group(key):
    """Cause of a hold chain from its key: end kind, end pin, end clock, start kind."""
    end_kind, end_pin, end_clock, start_kind = key.split(":")
    if end_kind == "sram":
        return "SRAM inputs"
    if end_kind == "partition":
        return "partition pins"
    if end_kind == "port":
        return "output ports"
    if end_kind == "none":
        return "no timed path"
    if end_pin == "SI":
        return f"scan links ({end_clock})" if start_kind == "register" else f"scan input ports ({end_clock})"
    if end_clock == "ring_clk":
        return "ring_clk functional"
    if start_kind in ("port", "port_buffer"):
        return f"input port to register ({end_clock})"
    if start_kind == "partition":
        return f"partition to register ({end_clock})"
    if start_kind == "sram":
        return f"SRAM to register ({end_clock})"
    return f"register D ({end_clock})"


def parse_paths(path):
    """Typical hold paths by key, each broken into its parts in ps."""
    sections = re.split(r"^breakdown path ", path.read_text(), flags=re.M)[1:]
    line_pattern = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+[\^v]?\s*(.*)$")
    parts = {}
    for section in sections:
        head, body = section.split("\n", 1)
        key, root, count = head.split()
        if "No paths found" in body:
            continue
        start = re.search(r"^Startpoint: (\S+)", body, re.M)
        end = re.search(r"^Endpoint: (\S+)", body, re.M)
        if not start or not end or "data arrival time" not in body or "slack" not in body:
            fail(f"{path}: unparsed path section {head}")
        launch, capture = body.split("data arrival time", 1)
        rows = []
        for line in launch.splitlines():
            match = line_pattern.match(line)
            if match and match.group(1) is not None:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(3)))
        arrival = float(re.search(r"(-?[\d.]+)\s+data arrival time", body).group(1))
        start_name = start.group(1)
        index = None
        for number, (_, _, text) in enumerate(rows):
            if text.startswith("input external delay") or text.startswith(start_name + "/"):
                index = number
                break
        if index is None or index + 1 >= len(rows):
            fail(f"{path}: no launch point in section {head}")
        if rows[index][2].startswith("input external delay"):
            launch_clock = rows[index - 1][1]
            clock_to_output = rows[index][0] + rows[index + 1][0]
            first_data = index + 2
        else:
            launch_clock = rows[index][1]
            clock_to_output = rows[index + 1][0]
            first_data = index + 2
        hold_delay = sum(d for d, _, text in rows[first_data:] if text.startswith("hold"))
        other_delay = arrival - launch_clock - clock_to_output - hold_delay

        def capture_value(label):
            match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+" + label, capture, re.M)
            return float(match.group(1)) if match else 0.0
        end_name = end.group(1)
        clock_line = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+" + re.escape(end_name) + r"/", capture, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", capture, re.M)
        if not slack:
            fail(f"{path}: no slack in section {head}")
        capture_clock = float(clock_line.group(2)) if clock_line else 0.0
        uncertainty = capture_value("clock uncertainty")
        pessimism = capture_value("clock reconvergence pessimism")
        hold_time = capture_value("library hold time")
        if not clock_line:
            # An output port or a partition pin: the capture edge stands in the external delay
            capture_clock = capture_value("clock network delay") + capture_value("clock source latency")
            hold_time = capture_value("output external delay") + hold_time
        parts[key] = {
            "root": root, "cells": int(count), "start": start_name, "end": end_name,
            "launch": launch_clock, "clock_to_output": clock_to_output, "logic": other_delay,
            "hold_cells": hold_delay, "capture": capture_clock,
            "hold_time": hold_time, "uncertainty": uncertainty, "pessimism": pessimism,
            "slack": float(slack.group(1)),
        }
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--hold-report", action="append", default=[])
    args = parser.parse_args()
    print(f"breakdown: {args.level}, tables from {args.out}")

    # Read the router's tables at both corners
    cell_columns = ["instance", "cell", "kind", "area_um2", "internal_w", "switching_w", "leakage_w"]
    fast_cells = read_tsv(args.out / "fast" / "cells.tsv", cell_columns)
    slow_cells = read_tsv(args.out / "slow" / "cells.tsv", cell_columns)
    totals = dict(line.split("\t") for line in (args.out / "slow" / "totals.tsv").read_text().splitlines())
    for key in ("activity_annotated", "activity_unmatched", "gated_register_clock_pins"):
        if key not in totals:
            fail(f"totals lack {key}")
    annotated = int(totals["activity_annotated"])
    unmatched = int(totals["activity_unmatched"])
    if annotated == 0 or unmatched > 0.05 * (annotated + unmatched):
        fail(f"activity annotated on {annotated} names, {unmatched} unmatched")

    # Count cells and area by class
    classes = {}
    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for row in fast_cells:
        label = cell_class(row["instance"], row["cell"], row["kind"])
        classes[row["instance"].replace("\\", "")] = label
        counts[label] += 1
        areas[label] += float(row["area_um2"])
        masters[label][row["cell"]] += 1
    placed = sum(counts[c] for c in CLASS_ORDER)
    placed_area = sum(areas[c] for c in CLASS_ORDER)
    rows = []
    for label in CLASS_ORDER + APART_ORDER:
        if label in APART_ORDER and not counts[label]:
            continue
        share = f"{100 * areas[label] / placed_area:.1f}" if label in CLASS_ORDER else "apart"
        rows.append([label, counts[label], f"{areas[label]:.1f}", share])
    rows.append(["placed cells", placed, f"{placed_area:.1f}", "100.0"])
    table(f"Cells and area by class ({args.level})", ["class", "cells", "area um2", "area %"], rows)
    ties = masters["tie cells"]
    print(f"\nhold cells by master: {dict(masters['hold and delay cells'])}")
    print(f"tie cells by master: {dict(ties)}")
    print(f"repair cells by master: {dict(masters['setup and slew repair'].most_common(6))}")

    # Group hold chains by cause
    hold_cells = read_tsv(args.out / "fast" / "hold_cells.tsv", ["instance", "cell", "root", "delay_ps"])
    chains = read_tsv(args.out / "fast" / "hold_chains.tsv",
                      ["root", "cells", "startpoint", "endpoint", "slack_ps", "key"])
    before = read_hold_before(args.hold_report) if args.hold_report else {}
    chain_of = {row["root"]: row for row in chains}
    group_of_root = {row["root"]: hold_group(row["key"]) for row in chains}
    delay_by_master = collections.defaultdict(list)
    groups = collections.defaultdict(lambda: {"cells": 0, "chains": 0, "masters": collections.Counter(),
                                              "delay": 0.0, "need": [], "keys": collections.Counter(),
                                              "area": 0.0})
    area_of = {row["instance"]: float(row["area_um2"]) for row in fast_cells}
    for row in hold_cells:
        group = groups[group_of_root[row["root"]]]
        group["cells"] += 1
        group["masters"][row["cell"]] += 1
        group["delay"] += float(row["delay_ps"])
        group["area"] += area_of[row["instance"]]
        delay_by_master[row["cell"]].append(float(row["delay_ps"]))
    for row in chains:
        group = groups[group_of_root[row["root"]]]
        group["chains"] += 1
        group["keys"][row["key"]] += int(row["cells"])
        end = row["endpoint"].split("|")
        endpoint = f"{end[3]}/{end[2]}".replace("\\", "")
        if endpoint in before:
            group["need"].append(HOLD_MARGIN_PS - before[endpoint][0])
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
        need = group["need"]
        need_text = f"{sum(need) / len(need):.1f} / {max(need):.1f}" if need else "-"
        rows.append([name, group["chains"], group["cells"], f"{group['area']:.1f}",
                     " ".join(f"{m.split('_')[0]} {n}" for m, n in group["masters"].most_common()),
                     f"{group['delay'] / max(group['chains'], 1):.1f}", f"{len(need)}", need_text])
    rows.append(["all", len(chains), len(hold_cells), f"{sum(g['area'] for g in groups.values()):.1f}", "", "", "", ""])
    table(f"Hold cells by cause ({args.level}, fast corner)",
          ["cause", "chains", "cells", "area um2", "masters", "delay per chain ps", "endpoints before repair",
           "needed ps mean / max"], rows)
    mean_delay = {m.split("_")[0]: sum(v) / len(v) for m, v in delay_by_master.items()}
    print("\nmean delay of a hold cell at the fast corner, ps: " +
          ", ".join(f"{m} {d:.1f}" for m, d in sorted(mean_delay.items())))

    # Break one typical path of each cause into its parts
    paths = parse_paths(args.out / "fast" / "hold_paths.rpt")
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
        key = group["keys"].most_common(1)[0][0]
        if key not in paths:
            rows.append([name, "-", "", "", "", "", "", "", "", ""])
            continue
        part = paths[key]
        rows.append([name, part["cells"], f"{part['launch']:.1f}", f"{part['clock_to_output']:.1f}",
                     f"{part['logic']:.1f}", f"{part['hold_cells']:.1f}", f"{part['capture']:.1f}",
                     f"{part['hold_time']:.1f}", f"{part['uncertainty']:.1f}", f"{part['slack']:.1f}"])
    table(f"Typical hold path of each cause ({args.level}, fast corner, extracted wires, ps)",
          ["cause", "hold cells", "launch clock", "clock to Q", "data", "hold cells delay", "capture clock",
           "hold time", "uncertainty", "slack"], rows)

    # Sum the sign-off's power at TT by group, the SRAMs split into clock pins and the rest
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    power_rows = read_tsv(args.signoff / "power" / "instances.tsv",
                          ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    clock_energy_pj = 1.345
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    sram_clock_w = 0.0
    sram_clock_saving_w = 0.0
    for row in power_rows:
        name = row["instance"].replace("\\", "")
        if name not in classes:
            fail(f"instance {name} of the sign-off's power is not in the database")
        group = power_group(classes[name])
        values = [float(row[c]) for c in ("internal_w", "switching_w", "leakage_w")]
        if group == "SRAM":
            plain = name.replace("\\", "")
            clock_w = 0.0
            for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
                rate = activity.get(f"{plain}.{pin}", (0.0, 0.0))[0]
                pin_w = clock_energy_pj * 1e-12 * rate
                clock_w += pin_w
                sram_clock_saving_w += pin_w * (1.0 - activity.get(f"{plain}.{enable}", (0.0, 1.0))[1])
            sram_clock_w += clock_w
            power["SRAM clock pins"][0] += clock_w
            power["SRAM other"][0] += values[0] - clock_w
            power["SRAM other"][1] += values[1]
            power["SRAM other"][2] += values[2]
        else:
            for index in range(3):
                power[group][index] += values[index]
    slow_leakage = collections.Counter()
    for row in slow_cells:
        group = power_group(classes[row["instance"].replace("\\", "")])
        if group == "SRAM":
            group = "SRAM other"
        slow_leakage[group] += float(row["leakage_w"])
    report = json.loads((args.signoff / "report.json").read_text())["figures"]
    total = sum(sum(v) for v in power.values())
    rows = []
    for group in POWER_ORDER:
        values = power.get(group, [0.0, 0.0, 0.0])
        if not any(values) and group == "partitions":
            continue
        rows.append([group, f"{values[0] * 1e3:.3f}", f"{values[1] * 1e3:.3f}", f"{values[2] * 1e3:.4f}",
                     f"{sum(values) * 1e3:.3f}", f"{100 * sum(values) / total:.1f}",
                     f"{slow_leakage[group] * 1e3:.4f}"])
    rows.append(["sum", f"{sum(v[0] for v in power.values()) * 1e3:.3f}",
                 f"{sum(v[1] for v in power.values()) * 1e3:.3f}",
                 f"{sum(v[2] for v in power.values()) * 1e3:.4f}", f"{total * 1e3:.3f}", "100.0",
                 f"{sum(slow_leakage.values()) * 1e3:.4f}"])
    table(f"Power by group ({args.level}, TT on the workload; last column leakage at SS, same activity, mW)",
          ["group", "internal", "switching", "leakage", "total", "%", "SS leakage"], rows)

    # Explain the gap to the sign-off's total
    limits = tomllib.loads(args.limits.read_text())
    declared = limits.get("power", {}).get("macro_mw", {})
    sram_counts = collections.Counter(row["cell"] for row in fast_cells if classes[row["instance"].replace("\\", "")] == "SRAMs")
    declared_mw = sum(declared.get(cell, 0.0) * count for cell, count in sram_counts.items())
    partition_count = counts["partitions"]
    partition_mw = 0.0
    note = [n for n in json.loads((args.signoff / "report.json").read_text())["checks"]["power"]["notes"]
            if "counts with" in n]
    if partition_count:
        match = re.search(r"([\d.]+) mW", note[0]) if note else None
        if not match:
            fail("the sign-off report gives no partition power")
        partition_mw = partition_count * float(match.group(1))
    gap = report["power_mw"] - total * 1e3
    print(f"\nsign-off total {report['power_mw']:.3f} mW, per-instance sum {total * 1e3:.3f} mW, gap {gap:.3f} mW;"
          f" declared SRAM power {declared_mw:.3f} mW ({dict(sram_counts)} at {declared}),"
          f" partitions {partition_count} x own run = {partition_mw:.3f} mW,"
          f" left {gap - declared_mw - partition_mw:.3f} mW")
    print(f"sign-off groups: clock {report['clock_power_mw']:.3f}, sequential {report['sequential_power_mw']:.3f},"
          f" combinational {report['combinational_power_mw']:.3f}, macro {report['macro_power_mw']:.3f} mW")

    # Clock gating: share of register clock pins behind a gate, and each gate's enable duty
    gates = read_tsv(args.out / "slow" / "clock_gates.tsv", ["gate", "registers", "enable_rate", "enable_duty"])
    registers = sum(int(v) for k, v in totals.items() if k.startswith("register_clock_pins_"))
    gated = int(totals["gated_register_clock_pins"])
    rows = [[g["gate"].replace("\\", ""), g["registers"], g["enable_duty"]] for g in gates]
    if rows:
        table(f"Clock gates ({args.level}, enable duty on the workload)", ["gate", "registers", "enable duty"], rows)
    weighted = sum(int(g["registers"]) * float(g["enable_duty"]) for g in gates if g["enable_duty"] != "-")
    print(f"\nregister clock pins {registers}, behind a gate {gated} ({100 * gated / max(registers, 1):.1f}%),"
          f" clocked share of the gated registers {weighted / max(gated, 1):.3f}")

    # Estimate what each class could give at best
    print("\nAt best:")
    scan_groups = [g for n, g in groups.items() if n.startswith("scan links")]
    scan_cells = sum(g["cells"] for g in scan_groups)
    scan_area = sum(g["area"] for g in scan_groups)
    hold_power = power.get("hold and delay cells", [0.0, 0.0, 0.0])
    hold_total = sum(g["cells"] for g in groups.values())
    print(f"  scan link hold cells: {scan_cells} cells, {scan_area:.1f} um2,"
          f" about {sum(hold_power) * 1e3 * scan_cells / max(hold_total, 1):.3f} mW at TT (share of the hold cells' power),"
          f" if each link's launch clock arrived no earlier than its capture clock")
    ring = [(n, g) for n, g in groups.items() if "ring_clk" in n]
    hb4 = mean_delay.get("HB4xp67")
    for name, group in ring:
        if group["need"] and hb4:
            best = sum(math.ceil(max(n, 0.0) / hb4) for n in group["need"])
            print(f"  {name}: {group['cells']} cells now; {best} HB4xp67 cells for the delay needed before repair"
                  f" ({len(group['need'])} endpoints, {hb4:.1f} ps a cell at the fast corner)")
    sram_total = sum(sram_counts.values())
    print(f"  tie cells: {counts['tie cells']} now, {sram_total} with one tie cell a SRAM,"
          f" {areas['tie cells'] * (1 - sram_total / max(counts['tie cells'], 1)):.2f} um2 back"
          if counts["tie cells"] else "  tie cells: none")
    print(f"  SRAM clock pins: {sram_clock_w * 1e3:.3f} mW now; gating rclk and wclk by ren_in and wen_in would save"
          f" {sram_clock_saving_w * 1e3:.3f} mW at the workload's enable duties")
    print("breakdown: tables done")


if __name__ == "__main__":
    main()
