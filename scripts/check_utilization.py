#!/usr/bin/env python3
"""Utilization of the routed partition"""
import argparse
import math
import re
import sys
import tomllib

from check_common import CheckError, read_def, read_lef_sizes, verdict

# The specification's partition utilization: the core is sized so that the routed partition holds
# 53%. Both sides are faults: above it the partition is crowded, and below it the outline is larger
# than the design needs, so the tolerance is half a point either way.
UTILIZATION_TARGET_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5

# Fill is no cell of the design; taps count, as sign-off counts them
FILL = ("FILLER", "DECAP")


def placement_band(settings):
    """The band allowed at placement, from the level's settings"""
    try:
        text = open(settings).read()
    except OSError as error:
        raise CheckError(f"cannot read settings {settings}: {error}")
    match = re.search(r"^\s*set\s+utilization_band\s+\{\s*([0-9.]+)\s+([0-9.]+)\s*\}", text, re.M)
    if not match:
        raise CheckError(f"{settings}: no utilization_band")
    return float(match.group(1)), float(match.group(2))


def goal_window(config):
    """The window that a level's own [[goal]] on utilisation_pct sets, min or None and max"""
    try:
        with open(config, "rb") as text:
            goals = tomllib.load(text).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read goals {config}: {error}")
    found = [goal for goal in goals if goal.get("figure") == "utilisation_pct"]
    if len(found) != 1 or "max" not in found[0]:
        raise CheckError(f"{config}: needs exactly one [[goal]] on utilisation_pct with a max")
    return found[0].get("min"), float(found[0]["max"])


def measure(def_path, macros, sites):
    """Core box and the areas of standard cells, taps, SRAMs and fill in a DEF"""
    layout = read_def(def_path)
    if not layout["rows"]:
        raise CheckError(f"{def_path}: no ROW, so no core")

    # take the core as the box of the rows
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"no LEF size for site {row['site']}")
        width, height = sites[row["site"]]
        x0 = min(x0, row["x"])
        y0 = min(y0, row["y"])
        x1 = max(x1, row["x"] + (row["count_x"] - 1) * row["step_x"] + width)
        y1 = max(y1, row["y"] + (row["count_y"] - 1) * row["step_y"] + height)

    # add up standard cells, taps and SRAMs, fill aside
    area = {"standard": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    counts = {"standard": 0, "tap": 0, "macro": 0, "fill": 0}
    for component in layout["components"]:
        if component["master"] not in macros:
            raise CheckError(f"no LEF size for {component['master']} ({component['name']})")
        width, height, kind = macros[component["master"]]
        if component["master"].startswith(FILL):
            group = "fill"
        elif kind == "BLOCK":
            group = "macro"
        elif component["master"].startswith("TAPCELL"):
            group = "tap"
        else:
            group = "standard"
        area[group] += width * height
        counts[group] += 1
    used = area["standard"] + area["tap"] + area["macro"]
    return {"layout": layout, "box": (x0, y0, x1, y1), "core": (x1 - x0) * (y1 - y0),
            "site_width": sites[layout["rows"][0]["site"]][0], "area": area, "counts": counts, "used": used}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="routed")
    parser.add_argument("--settings", help="level settings with the band allowed at placement")
    parser.add_argument("--target", type=float, default=UTILIZATION_TARGET_PCT)
    parser.add_argument("--goals", help="a changed level's sign-off configuration, whose [[goal]] on "
                        "utilisation_pct replaces the routed window")
    parser.add_argument("--start", help="the frozen routed DEF that the change starts from")
    parser.add_argument("--derive", action="store_true", help="print the core width for the target")
    args = parser.parse_args()
    name = f"utilization ({args.stage}{', change' if args.goals else ''})"

    # read the layout
    start = None
    try:
        if args.stage == "placed":
            if not args.settings:
                raise CheckError("the placed stage needs --settings for its band")
            low, high = placement_band(args.settings)
        elif args.goals:
            # A change on a frozen outline adds cells to a core that the frozen run filled to the
            # target, so it is held to its own goal, and to no less than the partition it starts from
            if not args.start:
                raise CheckError("a change's window needs --start, the frozen routed DEF")
            low, high = goal_window(args.goals)
        else:
            low = args.target - UTILIZATION_TOLERANCE_PCT
            high = args.target + UTILIZATION_TOLERANCE_PCT
        macros, sites = read_lef_sizes(args.lef)
        measured = measure(args.def_path, macros, sites)
        if args.start:
            start = measure(args.start, macros, sites)
            if abs(start["core"] - measured["core"]) > 1e-3:
                raise CheckError(f"core {measured['core']:.1f} um2 differs from the frozen core {start['core']:.1f} um2")
            if low is None:
                low = 100.0 * start["used"] / start["core"]
    except CheckError as error:
        return verdict(name, [str(error)], "")
    layout = measured["layout"]
    x0, y0, x1, y1 = measured["box"]
    core = measured["core"]
    site_width = measured["site_width"]
    area = measured["area"]
    counts = measured["counts"]

    # report and judge
    used = measured["used"]
    utilization = 100.0 * used / core
    die_width = layout["die"][2] - layout["die"][0]
    die_height = layout["die"][3] - layout["die"][1]
    print(f"{name}: {args.def_path}: core {x1 - x0:.3f} x {y1 - y0:.3f} um = {core:.1f} um2 "
          f"(die {die_width:.3f} x {die_height:.3f} um)")
    print(f"{name}: {counts['standard']} standard cells {area['standard']:.1f} um2, {counts['tap']} taps "
          f"{area['tap']:.1f} um2, {counts['macro']} SRAMs {area['macro']:.1f} um2; {counts['fill']} fill cells "
          f"({area['fill']:.1f} um2) not counted")
    if start:
        print(f"{name}: frozen start {args.start}: {start['used']:.1f} um2, "
              f"{100.0 * start['used'] / start['core']:.2f}%; the change adds {used - start['used']:.1f} um2, "
              f"{100.0 * (used - start['used']) / core:.2f} points")
    print(f"{name}: {used:.1f} um2 over the core, {utilization:.2f}%, allowed {low:.2f} to {high:.2f}%")

    # derive the core width that holds the same area at the target, at the same height and margins
    if args.derive:
        sites_wide = round(used / (args.target / 100.0) / (y1 - y0) / site_width)
        core_width = sites_wide * site_width
        new_die = core_width + die_width - (x1 - x0)
        print(f"{name}: derived for {args.target:.1f}%: core {sites_wide} sites = {core_width:.3f} um wide, "
              f"{100.0 * used / (core_width * (y1 - y0)):.2f}%; die {new_die:.3f} x {die_height:.3f} um = "
              f"{new_die * die_height:.1f} um2, ratio {new_die / die_height:.2f}")

    faults = []
    if utilization > high:
        faults.append(f"{utilization:.2f}% over {high:.2f}%, the core is too small for its cells")
    if utilization < low:
        if start:
            faults.append(f"{utilization:.2f}% under {low:.2f}%, the changed partition holds less than its frozen start")
        else:
            faults.append(f"{utilization:.2f}% under {low:.2f}%, the outline is larger than the cells need")
    return verdict(name, faults, f"{utilization:.2f}%, within {low:.2f} to {high:.2f}%")


if __name__ == "__main__":
    sys.exit(main())
