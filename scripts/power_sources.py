#!/usr/bin/env python3
"""Writes sign-off's power sources: the SoC's bumps over the block, fed as points on the M9 straps under each pad."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Def, Unreadable, core_box, core_of, lef_files, lef_sizes  # noqa: E402

# Bumps of one rail stand on a 50 um grid; the other rail's grid is offset by
# half a pitch both ways, and the pattern is centred on the core.
PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"
# Points along a strap under a pad, as offsets from the pad's centre
POINTS_UM = (-6.0, -2.0, 2.0, 6.0)


def straps(design, net):
    """Centre x and y span of each vertical M9 stripe of the net, in um."""
    found = []
    for words in design.special_statements.get(net, []):
        for at, word in enumerate(words):
            if word not in ("ROUTED", "NEW") or words[at + 1:at + 2] != [LAYER]:
                continue
            width = float(words[at + 2])
            end = next((k for k in range(at + 1, len(words)) if words[k] == "NEW"), len(words))
            points = [words[k + 1:k + 3] for k in range(at, end) if words[k] == "("][:2]
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                found.append((design.um(float(x0)), design.um(min(float(y0), float(y1))), design.um(max(float(y0), float(y1))), design.um(width)))
    return found


def bumps(core, offset):
    x0, y0, x1, y1 = core
    count_x = int((x1 - x0 - PAD_UM) // PITCH_UM) + 1
    count_y = int((y1 - y0 - PAD_UM) // PITCH_UM) + 1
    first_x = (x0 + x1) / 2 - (count_x - 1) * PITCH_UM / 2 + offset
    first_y = (y0 + y1) / 2 - (count_y - 1) * PITCH_UM / 2 + offset
    centres = [(first_x + i * PITCH_UM, first_y + j * PITCH_UM) for i in range(count_x + 1) for j in range(count_y + 1)]
    half = PAD_UM / 2
    return [(x, y) for x, y in centres if x - half >= x0 and x + half <= x1 and y - half >= y0 and y + half <= y1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def", help="DEF with the power grid")
    parser.add_argument("--output", default="signoff/vpu.power.toml", help="TOML to include in signoff/vpu.toml")
    args = parser.parse_args()
    try:
        sizes, _ = lef_sizes(lef_files())
        design = Def(args.def_path)
        core = core_of(design, core_box(design), sizes)
    except Unreadable as error:
        print(f"power sources: {error}", file=sys.stderr)
        return 1

    rows, bare = {}, []
    for net, offset in (("VDD", 0.0), ("VSS", PITCH_UM / 2)):
        lines = straps(design, net)
        points = []
        for x, y in bumps(core, offset):
            under = [strap for strap in lines if abs(strap[0] - x) <= PAD_UM / 2 and strap[1] <= y - PAD_UM / 2 and strap[2] >= y + PAD_UM / 2]
            if not under:
                bare.append(f"{net} bump at ({x:.1f}, {y:.1f})")
            points += [[LAYER, round(strap[0], 3), round(y + step, 3)] for strap in under for step in POINTS_UM]
        if not points:
            bare.append(f"{net} has no bump over an {LAYER} strap")
        rows[net] = points
    if bare:
        print("power sources: no strap of the rail under " + "; ".join(bare[:6]), file=sys.stderr)
        return 1

    text = ["# The SoC's bumps over the block, written by scripts/power_sources.py", "[power]"]
    for net, points in rows.items():
        text.append(f"sources.{net} = [")
        text += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
        text.append("]")
    Path(args.output).write_text("\n".join(text) + "\n")
    print(f"power sources: {', '.join(f'{len(points)} points on {net}' for net, points in rows.items())} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
