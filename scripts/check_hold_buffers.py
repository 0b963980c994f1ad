#!/usr/bin/env python3
"""Hold buffer area as a share of the standard cell area of a layout."""

import argparse
import re
import sys
from pathlib import Path

from check_common import Unreadable, area_of, read_layout, run_cases, standard_cells, verdict, without_spares

LIMIT = 0.10

# Hold repair names each cell it inserts holdN (RSZ-0032 in the stage logs
# counts them). Delay cells serve nothing but hold, so we count them under any
# name, since a hand fix at a macro input may name its own.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d\w*_ASAP7_75t_(L|SL|R)$")
LOG_COUNT = re.compile(r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers")


def logged_count(log_dir):
    total, seen = 0, False
    for log in sorted(Path(log_dir).glob("*.log")):
        for match in LOG_COUNT.finditer(log.read_text(errors="replace")):
            total += int(match.group(1))
            seen = True
    return total if seen else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--logs", help="the flow's log folder, for the repair's own count")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return run_cases(Path(__file__).name)
    if not args.def_path:
        parser.error("--def is required")

    try:
        design, sizes, blocks = read_layout(args.def_path)
    except Unreadable as error:
        return verdict("hold_buffers", False, f"cannot read the layout: {error}")
    # The share is of the function's cells, spares aside
    cells, spares = without_spares(standard_cells(design, blocks))
    if not cells:
        return verdict("hold_buffers", False, "the layout has no standard cells")

    named = {name for name in cells if HOLD_NAME.match(name)}
    delay = {name for name, master in cells.items() if DELAY_CELL.match(master)} - named
    hold_area = area_of((cells[name] for name in named | delay), sizes)
    total_area = area_of(cells.values(), sizes)
    share = hold_area / total_area

    text = (f"{share:.1%} of {total_area:.0f} um2 of cells: {len(named)} holdN cells and "
            f"{len(delay)} other delay cells, {hold_area:.1f} um2 (target under {LIMIT:.0%}; "
            f"{len(spares)} spares, {area_of(spares.values(), sizes):.1f} um2, not counted)")
    if args.logs:
        count = logged_count(args.logs)
        text += "; the logs report no hold repair" if count is None else f"; the logs report {count} inserted"
    return verdict("hold_buffers", share < LIMIT, text)


if __name__ == "__main__":
    sys.exit(main())
