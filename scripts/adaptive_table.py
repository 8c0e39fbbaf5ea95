#!/usr/bin/env python3
"""Table of cell counts by adaptive VC count"""
import argparse
import pathlib
import re

PLANNED = 21000


def read_figures(count_path):
    figures = {}
    for line in pathlib.Path(count_path).read_text().splitlines():
        key, value = line.split()[:2]
        figures[key] = value
    results = pathlib.Path(count_path).with_name("results.rpt")
    text = results.read_text() if results.exists() else ""
    area = re.search(r"^area\s+([\d.]+)", text, re.M)
    slack = re.search(r"^worst slack\s+(-?[\d.]+)", text, re.M)
    figures["area"] = area.group(1) if area else "-"
    figures["slack"] = f"{float(slack.group(1)):.0f}" if slack else "-"
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("counts", nargs="+")
    parser.add_argument("--out", default="runs/adaptive_vcs.rst")
    args = parser.parse_args()

    # collect one row for each value, read from the folder name
    rows = []
    for path in args.counts:
        value = int(pathlib.Path(path).parent.name)
        figures = read_figures(path)
        rows.append((value, int(figures["cells"]), figures["flops"], figures["area"], figures["slack"]))
        print(f"adaptive_vcs {value}: {figures['cells']} cells, {figures['flops']} flops, area {figures['area']}")
    nearest = min(rows, key=lambda row: abs(row[1] - PLANNED))

    # write the table
    lines = [
        "Cell count by adaptive VC count",
        "===============================",
        "",
        "Each value was synthesized at full size from a copy of ``rtl/rip_pkg.sv`` with only",
        "``ADAPTIVE_VCS`` changed (``make adaptive_vcs``), with the same script, libraries and",
        "constraints as the partition's synthesis. Cells include the eight SRAM macros and the",
        "tie cells; they exclude scan, port buffers, the clock tree and repair. The slack is",
        "synthesis's own, with ideal clocks and wires by fan-out; where the clock is missed by",
        "far, synthesis relaxes its aim for the whole design, so those counts will move once",
        "the long paths are mended.",
        "",
        "=============  =======  ==========  ==========  ==========  ==========",
        "ADAPTIVE_VCS   cells    flip-flops  area (um2)  off 21,000  slack (ps)",
        "=============  =======  ==========  ==========  ==========  ==========",
    ]
    for value, cells, flops, area, slack in sorted(rows):
        off = f"{100.0 * (cells - PLANNED) / PLANNED:+.1f}%"
        lines.append(f"{value:<13}  {cells:<7}  {flops:<10}  {area:<10}  {off:<10}  {slack}")
    lines.append("=============  =======  ==========  ==========  ==========  ==========")
    lines += ["", f"The value nearest 21,000 cells per partition is {nearest[0]} ({nearest[1]} cells).", ""]
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"adaptive_vcs: wrote {args.out}")


if __name__ == "__main__":
    main()
