#!/usr/bin/env python3
"""Table of cell counts by adaptive VC count"""
import argparse
import datetime
import hashlib
import pathlib
import re
import sys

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


def current_sum(name):
    """Sum of a source as the count rule takes it: the package without its ADAPTIVE_VCS line"""
    text = pathlib.Path(name).read_bytes()
    if name == "rtl/rip_pkg.sv":
        text = b"".join(line for line in text.splitlines(keepends=True) if b"int ADAPTIVE_VCS = " not in line)
    return hashlib.sha256(text).hexdigest()


def read_sources(count_path):
    """The sources recorded beside a count, as (sum, name) pairs"""
    stamp = pathlib.Path(count_path).with_name("rtl.sha256")
    if not stamp.exists():
        sys.exit(f"adaptive_vcs: FAIL, {stamp} is missing, so the RTL of this count is unknown")
    pairs = []
    for line in stamp.read_text().splitlines():
        digest, name = line.split(maxsplit=1)
        pairs.append((digest, name.lstrip("*")))
    return sorted(pairs, key=lambda pair: pair[1])


def describe_sources(pairs):
    """Check the recorded sources against the files now, and name them by date and digest"""
    changed = [name for digest, name in pairs if not pathlib.Path(name).exists() or current_sum(name) != digest]
    if changed:
        sys.exit(f"adaptive_vcs: FAIL, the counts are older than the RTL: {' '.join(changed)} changed since")
    newest = max(pathlib.Path(name).stat().st_mtime for digest, name in pairs if name != "rtl/rip_pkg.sv")
    newest_names = sorted(name for digest, name in pairs
                          if name != "rtl/rip_pkg.sv" and pathlib.Path(name).stat().st_mtime > newest - 60)
    stamp = datetime.datetime.fromtimestamp(newest, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    digest = hashlib.sha256("".join(f"{d} {n}\n" for d, n in pairs).encode()).hexdigest()[:12]
    return stamp, [pathlib.Path(name).name for name in newest_names], digest, len(pairs)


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

    # name the RTL, which must be the same for every value and unchanged since
    sources = [read_sources(path) for path in args.counts]
    if any(pairs != sources[0] for pairs in sources):
        sys.exit("adaptive_vcs: FAIL, the counts were made from different RTL")
    stamp, newest_names, digest, files = describe_sources(sources[0])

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
        f"The counts were made from the RTL as last changed on {stamp} ({', '.join(newest_names)}),",
        f"{files} source files with the sum {digest} (``rtl.sha256`` beside each count, in",
        "``build/rip_port/adaptive_vcs/``). The table is written only while every source still has that sum.",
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
