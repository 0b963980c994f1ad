#!/usr/bin/env python3
"""Routed signal wire length by layer, from the NETS section of a DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_lengths(path):
    lengths = defaultdict(float)
    units = None
    in_nets = False
    statement = []
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif in_nets and words[:2] == ["END", "NETS"]:
                break
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    measure("".join(statement), lengths)
                    statement = []
    if units is None or not in_nets:
        raise ValueError(f"{path} has no UNITS or no NETS section")
    return {layer: length / units for layer, length in lengths.items()}


def measure(statement, lengths):
    # Each wire starts at ROUTED or NEW with its layer, then points and vias
    for piece in re.split(r"\+\s*ROUTED\s+|\bNEW\s+", statement)[1:]:
        layer = piece.split()[0]
        previous = None
        for match in POINT.finditer(piece):
            x, y = match.group(1), match.group(2)
            if previous is not None:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = float(x), float(y)
            previous = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    args = parser.parse_args()
    tables = {}
    for path in args.defs:
        try:
            tables[path] = wire_lengths(path)
        except (OSError, ValueError) as error:
            print(f"wire by layer: {error}", file=sys.stderr)
            return 1
    layers = sorted({layer for table in tables.values() for layer in table}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    print("layer " + " ".join(f"{Path(path).parent.name:>12}" for path in args.defs))
    for layer in layers:
        print(f"{layer:5} " + " ".join(f"{tables[path].get(layer, 0.0):12.0f}" for path in args.defs))
    print("all   " + " ".join(f"{sum(tables[path].values()):12.0f}" for path in args.defs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
