#!/usr/bin/env python3
"""Figures of two release runs side by side, before and after the late change, from each run's
sign-off reports and own-check logs, as an RST table. A figure that cannot be read fails the
script: nothing is left blank or taken as zero."""
import argparse
import json
import pathlib
import re
import sys

# Sign-off output folders of each level, frozen and changed, under a build root
SIGNOFF = {"frozen": ("signoff/signoff_rip_port", "signoff/signoff_rip_quad"),
           "changed": ("signoff/rip_port_eco", "signoff/rip_quad_eco")}
OWN = {"frozen": "own_checks", "changed": "own_checks_eco"}
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))


def fail(text):
    sys.exit(f"compare_release: FAIL {text}")


def figures(root, folder):
    path = root / folder / "report.json"
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the figures of {path}: {error}")


def figure(values, name, path):
    if name not in values or values[name] is None:
        fail(f"no figure {name} in {path}")
    return values[name]


def log_text(root, own, name):
    path = root / own / "logs" / f"{name}.log"
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def flat_figures(root, own):
    text = log_text(root, own, "flat_timing")
    setup, hold = [], []
    for mode, corner, check, wns in re.findall(r"^flat_timing: (\w+)\s+(\w+)\s+(setup|hold)\s+(-?[\d.]+)", text, re.M):
        (setup if check == "setup" else hold).append(float(wns))
    if len(setup) != 4 or len(hold) != 4:
        fail(f"flat timing of {root / own} gives {len(setup)} setup and {len(hold)} hold sessions, not 4 each")
    clocks = [float(v) for v in re.findall(r"port registers, worst ([\d.]+) ps from the mean",
                                            log_text(root, own, "flat_clocks"))]
    if len(clocks) != 4:
        fail(f"flat clocks of {root / own} gives {len(clocks)} sessions, not 4")
    return min(setup), min(hold), max(clocks)


def slew(root, own, level, mode, corner):
    path = root / own / "clock_slew" / f"{level}_{mode}_{corner}.rpt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    worst = [float(line.split("\t")[4]) for line in lines if line.startswith("clock\t")]
    if not worst or not any(line == "end" for line in lines):
        fail(f"no complete clock slew report in {path}")
    return max(worst)


def utilization(root, own):
    text = log_text(root, own, "utilization")
    found = dict(re.findall(r"^utilization \((placed|routed)(?:, change)?\): [\d.]+ um2 over the core, ([\d.]+)%", text, re.M))
    if set(found) != {"placed", "routed"}:
        fail(f"no placed and routed utilization in {root / own}")
    return float(found["placed"]), float(found["routed"])


def run_column(root, state):
    port_path, quad_path = (root / folder for folder in SIGNOFF[state])
    port, quad = figures(root, SIGNOFF[state][0]), figures(root, SIGNOFF[state][1])
    own = OWN[state]
    get = lambda values, name, path: figure(values, name, path)
    cells_port = get(port, "placed_cells", port_path)
    cells_quad = get(quad, "placed_cells", quad_path)
    flat_setup, flat_hold, flat_clocks = flat_figures(root, own)
    placed, routed = utilization(root, own)
    rows = {
        "Routed cells, level": f"{cells_port:,} / {cells_quad:,}",
        "Routed cells, quad": f"{4 * cells_port + cells_quad:,}",
        "Cell area (um2)": f"{get(port, 'cell_area_um2', port_path):,.0f} / {get(quad, 'cell_area_um2', quad_path):,.0f}",
        "Setup, sign-off (ps)": f"{get(port, 'setup_slack_ns', port_path) * 1000:+.1f} / "
                                f"{get(quad, 'setup_slack_ns', quad_path) * 1000:+.1f}",
        "Hold, sign-off (ps)": f"{get(port, 'hold_slack_ns', port_path) * 1000:+.1f} / "
                               f"{get(quad, 'hold_slack_ns', quad_path) * 1000:+.1f}",
        "Flat setup / hold, worst of modes and corners (ps)": f"{flat_setup:+.2f} / {flat_hold:+.2f}",
        "Flat port clocks (ps)": f"{flat_clocks:.2f}",
    }
    for mode in MODES:
        for corner, name in CORNERS:
            rows[f"Clock slew, {name} {mode} (ps)"] = (f"{slew(root, own, 'rip_port', mode, corner):.2f} / "
                                                      f"{slew(root, own, 'rip_quad', mode, corner):.2f}")
    rows["Utilization, placed / routed"] = f"{placed:.2f}% / {routed:.2f}%"
    rows["Power, workload, TT (mW)"] = (f"{get(port, 'power_mw', port_path):.2f} / "
                                        f"{get(quad, 'power_mw', quad_path):.2f}")
    rows["Die area (um2)"] = f"{get(port, 'die_area_um2', port_path):,.0f} / {get(quad, 'die_area_um2', quad_path):,.0f}"
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "BUILD"), required=True,
                        help="a run's name and its build root; give two or more")
    args = parser.parse_args()
    columns = []
    for name, build in args.run:
        root = pathlib.Path(build)
        for state, suffix in (("frozen", ""), ("changed", "E")):
            columns.append((f"{name}{suffix}, port / quad", run_column(root, state)))
    header = ["Figure"] + [title for title, _ in columns]
    table = [header] + [[row] + [values[row] for _, values in columns] for row in columns[0][1]]
    widths = [max(len(line[i]) for line in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
