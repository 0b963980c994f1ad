#!/usr/bin/env python3
"""Port timing of each timing model at the top against the routed block, by port group and corner."""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 5.0

# Port groups, by name; the clocks stand outside, since the slack through a
# clock port is the block's worst internal path, which no model holds.
# The names are written as reStructuredText literals, so that the tables can
# go into the integration notes as they are.
GROUPS = (
    ("``pix_*``", re.compile(r"^pix_")),
    ("``res_*``", re.compile(r"^res_")),
    ("``ahb_*``, ``irq``, ``hresetn``", re.compile(r"^(ahb_|irq$|hresetn$)")),
    ("``scan_*``", re.compile(r"^scan_")),
    ("``rst_n``", re.compile(r"^rst_n$")),
)
CLOCK_PORTS = ("clk", "hclk")

# Quantity: (heading, direction, column of the port line, worst is min or max)
QUANTITIES = {
    "input setup": ("input", 0, min),
    "input hold": ("input", 1, min),
    "output setup": ("output", 0, min),
    "output hold": ("output", 1, min),
    "clock to output, min": ("output", 2, min),
    "clock to output, max": ("output", 3, max),
}
# rst_n has a setup bound only: its hold is a false path.
GROUP_QUANTITIES = {"``rst_n``": ("input setup",)}

# Differences over the tolerance that are understood, each with the range of
# model minus block that it covers, in ps
# The derates' share is 5 % of the data path and of the capture clock's
# insertion. An AHB input has 1.4 ns of path and hclk about 100 ps of
# insertion, so 75 ps; the core clock's ports keep the 40 ps that release
# 1.0 was held to, below 5 % of their 489 ps of path and 350 ps of insertion.
EXPLANATIONS = (
    {"variant": "no_derate", "group": "``ahb_*``, ``irq``, ``hresetn``", "quantity": "input setup|input hold",
     "range": (-75.0, 0.0),
     "text": "the model keeps its input checks with the block's 5 % derates, which this variant leaves off the "
             "block, and an AHB input path may take 1.4 ns"},
    {"variant": "no_derate", "group": "*", "quantity": "input setup|input hold", "range": (-40.0, 0.0),
     "text": "the model keeps its input checks with the block's 5 % derates, which this variant leaves off the "
             "block; its output arcs carry none and follow the SDC's derates like the block"},
    # Release 1.3: ahb_hrdata[10]'s second clock-to-output arc has load
    # points at 0.78, 5.76, 46 and 92 fF, and the straight line between the
    # first two reads 5.1 ps above the block at the 4.78 fF of the top.
    {"variant": "*", "group": "``ahb_*``, ``irq``, ``hresetn``", "quantity": "clock to output, max",
     "range": (0.0, 6.5),
     "text": "the model writer chooses each arc's load points, and an AHB output arc read between two far-apart "
             "points comes out late, so the model is pessimistic"},
    {"variant": "*", "group": "``ahb_*``, ``irq``, ``hresetn``", "quantity": "output setup",
     "range": (-6.5, 0.0),
     "text": "the same arc's output setup, pessimistic by as much"},
)

SESSION = re.compile(r"^session (top|flat) (\w+) (\S+)$")
INPUT = re.compile(r"^port (\S+) input (\S+) (\S+)$")
OUTPUT = re.compile(r"^port (\S+) output (\S+) (\S+) (\S+) (\S+)$")
END = re.compile(r"^end (\d+) ports$")
REFERENCE = re.compile(r"^# (\w+): (\S+), early (-?[\d.]+) ps, late (-?[\d.]+) ps$")
VALUE = re.compile(r"^(none|-?\d+(\.\d+)?)$")


class Unreadable(Exception):
    pass


def read_report(path, side, corner):
    """{port: (direction, [values])}; every line must be read."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or not SESSION.match(lines[0]):
        raise Unreadable(f"{path}: no session line")
    found_side, found_corner, _ = SESSION.match(lines[0]).groups()
    if (found_side, found_corner) != (side, corner):
        raise Unreadable(f"{path}: holds {found_side} at {found_corner}, not {side} at {corner}")
    ports, ended = {}, False
    for number, line in enumerate(lines[1:], 2):
        match = INPUT.match(line) or OUTPUT.match(line)
        if match and not ended:
            name, *values = match.groups()
            if not all(VALUE.match(value) for value in values):
                raise Unreadable(f"{path}:{number}: unread value in '{line}'")
            ports[name] = ("input" if len(values) == 2 else "output",
                           [None if value == "none" else float(value) for value in values])
            continue
        match = END.match(line)
        if match and not ended:
            if int(match.group(1)) != len(ports):
                raise Unreadable(f"{path}: ends after {match.group(1)} ports but holds {len(ports)}")
            ended = True
            continue
        raise Unreadable(f"{path}:{number}: unread line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: cut short, no end line")
    return ports


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return None


def worst(ports, names, quantity):
    direction, column, pick = QUANTITIES[quantity]
    values = [(ports[name][1][column], name) for name in names
              if ports[name][0] == direction and ports[name][1][column] is not None]
    if not values:
        return None, None
    return pick(values, key=lambda item: item[0])


def explanation(variant, group, quantity, difference):
    for number, entry in enumerate(EXPLANATIONS, 1):
        if entry["variant"] not in ("*", variant) or entry["group"] not in ("*", group):
            continue
        if quantity not in entry["quantity"].split("|"):
            continue
        low, high = entry["range"]
        if low <= difference <= high:
            return number
    return None


def compare(top, flat, variant):
    """Rows of (group, quantity, model, block, difference, note) and a list of faults."""
    faults, rows = [], []
    if set(top) != set(flat):
        faults.append(f"ports differ: model only {sorted(set(top) - set(flat))[:5]}, "
                      f"block only {sorted(set(flat) - set(top))[:5]}")
    members = {group: [] for group, _ in GROUPS}
    for name in sorted(set(top) & set(flat)):
        if top[name][0] != flat[name][0]:
            faults.append(f"{name}: {top[name][0]} in the model, {flat[name][0]} in the block")
            continue
        group = group_of(name)
        if group:
            members[group].append(name)
        elif name not in CLOCK_PORTS:
            faults.append(f"{name}: in no port group")

    for group, _ in GROUPS:
        if not members[group]:
            faults.append(f"group {group}: no ports")
            continue
        for quantity in GROUP_QUANTITIES.get(group, tuple(QUANTITIES)):
            model, model_port = worst(top, members[group], quantity)
            block, block_port = worst(flat, members[group], quantity)
            if model is None or block is None:
                faults.append(f"group {group}, {quantity}: no timed port in the "
                              f"{'model' if model is None else 'block'}")
                rows.append((group, quantity, model, block, None, "missing"))
                continue
            difference = model - block
            note = ""
            if abs(difference) > TOLERANCE_PS:
                number = explanation(variant, group, quantity, difference)
                if number is None:
                    faults.append(f"group {group}, {quantity}: model {model:.1f} ps, block {block:.1f} ps, "
                                  f"{difference:+.1f} ps unexplained")
                    note = "unexplained"
                else:
                    note = f"note {number}"
            rows.append((group, quantity, model, block, difference, note))

    # Each port alone, so that a worst value cannot hide a port that moved
    largest = (0.0, "", "")
    for group in members:
        for name in members[group]:
            direction = top[name][0]
            for quantity, (kind, column, _) in QUANTITIES.items():
                if kind != direction or quantity not in GROUP_QUANTITIES.get(group, tuple(QUANTITIES)):
                    continue
                model, block = top[name][1][column], flat[name][1][column]
                if (model is None) != (block is None):
                    faults.append(f"{name}, {quantity}: timed only in the {'block' if model is None else 'model'}")
                    continue
                if model is None:
                    continue
                difference = model - block
                if abs(difference) > abs(largest[0]):
                    largest = (difference, name, quantity)
                if abs(difference) > TOLERANCE_PS and explanation(variant, group, quantity, difference) is None:
                    faults.append(f"{name}, {quantity}: model {model:.1f} ps, block {block:.1f} ps unexplained")
    return rows, faults, largest


def number(value):
    return "-" if value is None else f"{value:.1f}"


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(w) for value, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def run(work, corners, variants):
    """The report's lines and the faults found."""
    lines = ["Port timing of the timing models at the top against the routed block, in ps",
             f"Both sides of a corner read one SDC; differences are model minus block, "
             f"tolerance {TOLERANCE_PS:.0f} ps.",
             "Port delays count from the port reference of the corner's clock report, the register nearest the",
             "mean clock arrival: input -max and output -min delays from its late arrival, the others from its early.",
             ""]
    faults, summary = [], []

    # Port reference of each corner, as the shared SDC states it
    references = []
    for corner in corners:
        path = Path(work) / corner / f"ports_{variants[0]}.sdc"
        found = [REFERENCE.match(line) for line in path.read_text().splitlines()] if path.is_file() else []
        found = [match.groups() for match in found if match]
        if not found:
            faults.append(f"{corner}: no port reference in {path}")
        references += [(corner, clock, f"``{pin}``", early, late) for clock, pin, early, late in found]
    if references:
        lines += table(references, ("Corner", "Clock", "Reference register", "Early", "Late")) + [""]
    for variant in variants:
        for corner in corners:
            folder = Path(work) / corner
            try:
                top = read_report(folder / f"top_{variant}.txt", "top", corner)
                flat = read_report(folder / f"flat_{variant}.txt", "flat", corner)
            except Unreadable as error:
                faults.append(f"{variant} {corner}: {error}")
                continue
            rows, found, largest = compare(top, flat, variant)
            faults += [f"{variant} {corner}: {text}" for text in found]
            lines += [f"{corner} corner, {variant}", ""]
            lines += table([(group, quantity, number(model), number(block),
                             "-" if difference is None else f"{difference:+.1f}", note)
                            for group, quantity, model, block, difference, note in rows],
                           ("Group", "Quantity", "Model", "Block", "Difference", "Note"))
            lines += ["", f"Largest difference of one port: {largest[0]:+.2f} ps ({largest[1]}, {largest[2]})", ""]
            summary.append((variant, corner, rows))

    # One table of every corner in the first variant
    main_rows = [(corner, rows) for variant, corner, rows in summary if variant == variants[0]]
    if main_rows:
        by_corner = {corner: {(row[0], row[1]): row for row in rows} for corner, rows in main_rows}
        combined = []
        for key in [(row[0], row[1]) for row in main_rows[0][1]]:
            cells = [f"{number(by_corner[corner][key][2])} / {number(by_corner[corner][key][3])}"
                     if key in by_corner[corner] else "-" for corner, _ in main_rows]
            differences = [abs(by_corner[corner][key][4]) for corner, _ in main_rows
                           if key in by_corner[corner] and by_corner[corner][key][4] is not None]
            combined.append((key[0], key[1], *cells, number(max(differences, default=None))))
        lines += [f"All corners, {variants[0]}: model / block", ""]
        lines += table(combined, ("Group", "Quantity", *[corner for corner, _ in main_rows], "Largest difference"))
        lines.append("")

    lines += ["Notes", ""]
    for index, entry in enumerate(EXPLANATIONS, 1):
        low, high = entry["range"]
        lines.append(f"- Note {index}: {entry['text']} (covers {low:+.0f} to {high:+.0f} ps).")
    lines += ["", f"Faults: {len(faults)}"] + [f"- {text}" for text in faults]
    return lines, faults


# Bad inputs
# Copies of one corner's reports, each broken in one way, must fail.

def self_test(work, corner, variant, bad_work):
    def cut_short(lines):
        return lines[:-1]

    def unread_line(lines):
        return lines[:3] + ["port pix_valid input 154.02"] + lines[3:]

    def no_scan_group(lines):
        kept = [line for line in lines if not line.startswith("port scan_")]
        count = sum(line.startswith("port ") for line in kept)
        return kept[:-1] + [f"end {count} ports"]

    # Release 1.0's models read rst_n optimistic by the synchronizer's clock arrival
    def reset_with_latency(lines):
        shifted = []
        for line in lines:
            match = re.match(r"^port rst_n input (\S+) (\S+)$", line)
            if match:
                line = f"port rst_n input {float(match.group(1)) + 220.78:.2f} {match.group(2)}"
            shifted.append(line)
        return shifted

    cases = (("report cut short", cut_short, "top", "cut short"),
             ("line that no rule reads", unread_line, "top", "unread line"),
             ("scan_ group missing", no_scan_group, "both", "group ``scan_*``: no ports"),
             ("rst_n with the clock latency", reset_with_latency, "top", "group ``rst_n``, input setup"))
    failed = 0
    for number, (label, breaking, sides, expected) in enumerate(cases, 1):
        folder = Path(bad_work) / f"case{number}" / corner
        folder.mkdir(parents=True, exist_ok=True)
        shared = Path(work) / corner / f"ports_{variant}.sdc"
        (folder / shared.name).write_text(shared.read_text())
        for side in ("top", "flat"):
            lines = (Path(work) / corner / f"{side}_{variant}.txt").read_text().splitlines()
            if sides in (side, "both"):
                lines = breaking(lines)
            (folder / f"{side}_{variant}.txt").write_text("\n".join(lines) + "\n")
        _, faults = run(folder.parent, [corner], [variant])
        caught = any(expected in fault for fault in faults)
        print(f"{'PASS' if caught else 'FAIL'}  bad report, {label}: " + ("; ".join(faults[:2]) or "no fault found"))
        failed += not caught
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder with CORNER/top_VARIANT.txt and flat_VARIANT.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--output")
    parser.add_argument("--self-test", metavar="WORK", help="check that broken copies of the first corner's reports "
                        "fail, in WORK")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.work, arguments.corners[0], arguments.variants[0], arguments.self_test)
    if not arguments.output:
        parser.error("--output is needed")

    lines, faults = run(arguments.work, arguments.corners, arguments.variants)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"FAIL  handoff timing   {len(faults)} faults, see {arguments.output}")
        return 1
    print(f"PASS  handoff timing   {len(arguments.corners)} corners, every difference within {TOLERANCE_PS:.0f} ps "
          "or explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
