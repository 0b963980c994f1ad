#!/usr/bin/env python3
"""Utilization of the floorplan: standard cells, taps and macros over the core area."""

import argparse
import sys
from pathlib import Path

from check_common import Unreadable, area_of, core_box, core_of, read_layout, run_cases, verdict

TARGET = 0.52
# The outline is sized from synthesis with the scan flops at 52%; the taps and
# tie cells that the floorplan adds should move it by about a point.
TOLERANCE = 0.02


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="DEF of the floorplan step")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return run_cases(Path(__file__).name)
    if not args.def_path:
        parser.error("--def is required")

    try:
        design, sizes, blocks = read_layout(args.def_path)
        core = core_of(design, core_box(design), sizes)
    except Unreadable as error:
        return verdict("utilization", False, f"cannot read the layout: {error}")
    masters = [component["master"] for component in design.components.values()]
    macro_area = area_of((m for m in masters if m in blocks), sizes)
    cell_area = area_of((m for m in masters if m not in blocks), sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = (cell_area + macro_area) / core_area
    return verdict("utilization", abs(share - TARGET) <= TOLERANCE,
                   f"{share:.1%} of {core_area:.0f} um2 of core: {cell_area:.0f} um2 of cells and taps, "
                   f"{macro_area:.0f} um2 of macros (target {TARGET:.0%} within {TOLERANCE * 100:.0f} points)")


if __name__ == "__main__":
    sys.exit(main())
