#!/usr/bin/env python3
"""Core and die size of a layout from the synthesized netlist's cell report, at 52% utilization."""

import argparse
import gzip
import math
import re
import tomllib
from pathlib import Path

UTILIZATION = 0.52
# Core height in 2.16 um steps (eight rows, and a multiple of the M5 pitch),
# width in 1.728 um steps (sites, M3 to M7 pitches)
HEIGHT_STEP = 2.16
WIDTH_STEP = 1.728
MARGIN = 2.16


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def outline_goals(path):
    """Die area and aspect goals of a locked limits file, as (min, max) pairs."""
    goals = {}
    for goal in tomllib.loads(Path(path).read_text()).get("goal", []):
        if goal.get("figure") in ("die_area_um2", "die_aspect"):
            goals[goal["figure"]] = (goal.get("min", 0.0), goal.get("max", math.inf))
    if set(goals) != {"die_area_um2", "die_aspect"}:
        raise SystemExit(f"{path} gives no die_area_um2 and die_aspect goals")
    return goals


def fitted_steps(used, aspect, goals):
    """Width and height steps whose die meets the goals, nearest the utilization."""
    ideal = math.sqrt(used / UTILIZATION / aspect)
    best = None
    for rows in range(int(ideal / HEIGHT_STEP) - 4, int(ideal / HEIGHT_STEP) + 6):
        height = rows * HEIGHT_STEP
        columns = round(used / UTILIZATION / height / WIDTH_STEP)
        for width in ((columns + k) * WIDTH_STEP for k in range(-3, 4)):
            die_width, die_height = width + 2 * MARGIN, height + 2 * MARGIN
            area_low, area_high = goals["die_area_um2"]
            aspect_low, aspect_high = goals["die_aspect"]
            if not (area_low <= die_width * die_height <= area_high and aspect_low <= die_width / die_height <= aspect_high):
                continue
            distance = abs(used / (width * height) - UTILIZATION)
            if best is None or distance < best[0]:
                best = (distance, width, height)
    if best is None:
        raise SystemExit(f"no core steps near {aspect:g}:1 meet the die goals {goals}")
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="flat cell report of synthesis (count, area, cell)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the scan flops")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--output", required=True, help="make include to write")
    parser.add_argument("--aspect", type=float, default=4.0, help="core width over height")
    parser.add_argument("--limits", help="locked limits whose die goals the steps must meet")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    macro_sizes = lef_sizes(args.lef)

    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    scan_growth = 0.0
    for line in Path(args.cells).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\w+|fake\w+)\s*$", line)
        if not match:
            continue
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if cell in macro_sizes:
            macro_area += count * macro_sizes[cell]
            continue
        cell_area += area
        # Each plain flop becomes its scan twin after the floorplan
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if flop:
            flops += count
            twin = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            scan_growth += count * (areas[twin] - areas[cell])
    if macro_area == 0.0:
        raise SystemExit("no macros found in " + args.cells)

    scan_area = cell_area + scan_growth
    used = scan_area + macro_area
    core_area = used / UTILIZATION
    if args.limits:
        width, height = fitted_steps(used, args.aspect, outline_goals(args.limits))
    else:
        height = round(math.sqrt(core_area / args.aspect) / HEIGHT_STEP) * HEIGHT_STEP
        width = math.ceil(core_area / height / WIDTH_STEP) * WIDTH_STEP
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    text = (
        f"# cells {cell_area:.1f} um2, with scan {scan_area:.1f} um2 ({flops} flops), "
        f"macros {macro_area:.1f} um2; "
        f"core {width:.3f} x {height:.3f} um, {used / (width * height):.1%} used; "
        f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2, {die_width / die_height:.2f}:1\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}\n"
    )
    Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
