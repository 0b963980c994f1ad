#!/usr/bin/env python3
"""Clock arrival at each port group's registers against the clock's mean, from a sign-off run's sink lines."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import Unreadable, read_layout  # noqa: E402

GROUPS = (("pix_", "north"), ("res_", "south"), ("ahb_", "west"))
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")


def port_registers(design):
    """Registers that a port's cone reaches through logic alone, by port prefix."""
    pins_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    loads = defaultdict(list)
    drivers = {}
    for inst, pins in pins_of.items():
        for pin, net in pins.items():
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = inst
            else:
                loads[net].append(inst)
    master = {name: component["master"] for name, component in design.components.items()}
    found = defaultdict(set)
    for net, connections in design.nets.items():
        for inst, port in connections:
            group = next((prefix for prefix, _ in GROUPS if port.replace("\\", "").startswith(prefix)), None)
            if inst != "PIN" or group is None:
                continue
            # Forward from an input through loads, back from an output through drivers
            forward = net not in drivers
            seen, frontier = set(), [net]
            while frontier:
                current = frontier.pop()
                cells = loads[current] if forward else ([drivers[current]] if current in drivers else [])
                for cell in cells:
                    if cell in seen or cell not in master:
                        continue
                    seen.add(cell)
                    if REGISTER.match(master[cell]) or master[cell].startswith("fake"):
                        found[group].add(cell.replace("\\", ""))
                        continue
                    for pin, next_net in pins_of[cell].items():
                        if (pin in OUTPUT_PINS) == forward and next_net not in ("VDD", "VSS"):
                            frontier.append(next_net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    try:
        design, _, _ = read_layout(args.def_path)
    except Unreadable as error:
        print(f"port group arrivals: {error}", file=sys.stderr)
        return 1
    groups = port_registers(design)
    if not all(groups.get(prefix) for prefix, _ in GROUPS):
        print("port group arrivals: a port group reaches no register", file=sys.stderr)
        return 1
    print("corner  group  registers  arrival (ps)        mean of clk (ps)  farthest from the mean (ps)")
    for corner in ("SS", "TT", "FF"):
        path = args.signoff / "timing" / args.mode / corner / "sta.tsv"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            print(f"port group arrivals: {error}", file=sys.stderr)
            return 1
        arrival = {}
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "sink" and fields[1] == "clk":
                arrival[fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1000.0
        if not arrival:
            print(f"port group arrivals: {path} has no clk sink lines", file=sys.stderr)
            return 1
        mean = sum(arrival.values()) / len(arrival)
        for prefix, edge in GROUPS[:2]:
            times = [arrival[name] for name in groups[prefix] if name in arrival]
            if not times:
                print(f"port group arrivals: no arrival for the {prefix} registers at {corner}", file=sys.stderr)
                return 1
            far = max(times, key=lambda value: abs(value - mean))
            print(f"{corner:6}  {prefix:5}  {len(times):9d}  {min(times):6.1f} to {max(times):6.1f}  {mean:16.1f}  {far - mean:+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
