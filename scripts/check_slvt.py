#!/usr/bin/env python3
"""Share of standard cells in SLVT, by master name."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_common import Unreadable, read_layout, run_cases, standard_cells, verdict, without_spares

LIMIT = 0.32
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return run_cases(Path(__file__).name)
    if not args.def_path:
        parser.error("--def is required")

    try:
        design, sizes, blocks = read_layout(args.def_path)
    except Unreadable as error:
        return verdict("slvt_share", False, f"cannot read the layout: {error}")
    # Spares stand apart: they are RVT for leakage, and would dilute the share
    cells, spares = without_spares(standard_cells(design, blocks))
    flavors = Counter()
    unknown = []
    for name, master in cells.items():
        match = FLAVOR.search(master)
        if match:
            flavors[match.group(1)] += 1
        else:
            unknown.append(master)
    if unknown or not cells:
        return verdict("slvt_share", False, f"no threshold flavor in {', '.join(sorted(set(unknown))[:4]) or 'an empty layout'}")
    fast_spares = sorted(name for name, master in spares.items() if not master.endswith("_ASAP7_75t_R"))

    share = flavors["SL"] / len(cells)
    text = (f"{share:.1%} of {len(cells)} cells are SLVT ({flavors['L']} LVT, {flavors['R']} RVT; "
            f"taps, fillers and {len(spares)} spares not counted; target at most {LIMIT:.0%})")
    if fast_spares:
        text += f"; spares not in RVT: {', '.join(fast_spares[:4])}"
    return verdict("slvt_share", share <= LIMIT and not fast_spares, text)


if __name__ == "__main__":
    sys.exit(main())
