#!/usr/bin/env python3
"""Spare cells for the metal-only change.

liberty: a Liberty file with only the masters of the base layout's spares,
for synthesis of the changed logic onto them.

assign: gives each cell of the synthesized changed logic the nearest free
spare of its master, and writes the patch as instance and connection
changes for flow/eco.tcl."""

import argparse
import fnmatch
import gzip
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cone import def_statements, read_def_places  # noqa: E402
from netlist_logic import Netlist, read_liberty  # noqa: E402


def def_components(path, pattern):
    """Spare instances of a DEF: name -> master."""
    return {words[1]: words[2] for _, words in def_statements(path, ("COMPONENTS",))
            if words[0] == "-" and fnmatch.fnmatchcase(words[1], pattern)}


def cell_groups(text):
    """Text of each cell group of a Liberty file, and the header before them."""
    groups = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M)]
    header = text[:starts[0].start()] if starts else text
    for match in starts:
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        groups[match.group(1)] = text[match.start():index + 1]
    return header, groups


def write_liberty(args):
    masters = sorted(set(def_components(args.def_file, args.pattern).values()))
    if not masters:
        sys.exit(f"{args.def_file}: no instance matches {args.pattern}")
    header = None
    found = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        file_header, groups = cell_groups(text)
        for master in masters:
            if master in groups and master not in found:
                found[master] = groups[master]
                if header is None:
                    header = file_header
    missing = [master for master in masters if master not in found]
    if missing:
        sys.exit(f"no Liberty cell for the spares' masters {', '.join(missing)}")
    header = re.sub(r"library\s*\(\s*[^)]*\)", "library (eco_spares)", header, count=1)
    Path(args.output).write_text(
        "/* Written by scripts/eco_spares.py: the masters of the base layout's spare cells */\n"
        + header + "\n".join(found[master] for master in masters) + "\n}\n")
    print(f"{len(masters)} spare masters: {' '.join(masters)}")


def tcl_word(name):
    """A name as one Tcl word, in braces where it holds $, brackets or the like."""
    return "{" + name + "}" if re.search(r"[$\[\]\\;\"{} ]", name) else name


def write_patch(args):
    spares = def_components(args.def_file, args.pattern)
    places = read_def_places(args.def_file)
    base = Netlist(args.base)
    mapped = Netlist(args.mapped)
    ports = json.loads(Path(args.ports).read_text())
    cells = read_liberty(args.liberty)

    # Free spares: every input on a tie net, no output connected
    used_pins = {}
    for instance in base.instances.values():
        for pin, net in instance.pins.items():
            used_pins.setdefault(base.net(net), []).append((instance.name, pin))
    free = {}
    for name, master in spares.items():
        instance = base.instances.get(name)
        if instance is None:
            sys.exit(f"spare {name} is in the DEF but not in the netlist")
        cell = cells[master]
        outputs_open = all(len(used_pins.get(base.net(instance.pins[pin]), [])) <= 1
                           for pin in cell.outputs if pin in instance.pins)
        if outputs_open:
            free.setdefault(master, []).append(name)

    # Fixed places: the base nets read and the rewired pins
    inputs = {}
    for name, entry in list(ports["difference_inputs"].items()):
        inputs[name] = entry
    outputs = {output["port"]: output for output in ports["outputs"]}
    fixed = {}
    for name, entry in inputs.items():
        if entry["place"]:
            fixed[name] = tuple(entry["place"])
    for name, output in outputs.items():
        if output["place"]:
            fixed[name] = tuple(output["place"])

    # Places of the new cells: the mean of what each one connects to, refined
    gates = list(mapped.instances.values())
    for gate in gates:
        if gate.cell not in free:
            sys.exit(f"the changed logic uses {gate.cell}, which no spare has")
    net_pins = {}
    for gate in gates:
        for pin, net in gate.pins.items():
            net_pins.setdefault(mapped.net(net), []).append(gate.name)
    place = {}
    for _ in range(20):
        for gate in gates:
            points = []
            for net in gate.pins.values():
                net = mapped.net(net)
                if net in fixed:
                    points.append(fixed[net])
                for other in net_pins.get(net, []):
                    if other != gate.name and other in place:
                        points.append(place[other])
            if points:
                place[gate.name] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))

    # Nearest free spare of each master, the best-placed cells first
    assignment = {}
    order = sorted(gates, key=lambda gate: -sum(1 for net in gate.pins.values() if mapped.net(net) in fixed))
    for gate in order:
        target = place.get(gate.name)
        candidates = free[gate.cell]
        if not candidates:
            sys.exit(f"no free spare of {gate.cell} is left")
        best = min(candidates, key=lambda spare: math.inf if target is None else
                   abs(places[("instance", spare)][0] - target[0]) + abs(places[("instance", spare)][1] - target[1]))
        candidates.remove(best)
        assignment[gate.name] = best

    # Nets of the patch: base nets by name, new ones numbered
    net_names = {}
    for name, entry in inputs.items():
        net_names[name] = entry["net"]
    new_nets = []
    for gate in gates:
        cell = cells[gate.cell]
        for pin, net in gate.pins.items():
            net = mapped.net(net)
            if pin in cell.outputs and net not in net_names:
                net_names[net] = f"eco_net_{len(new_nets)}"
                new_nets.append(net_names[net])
    for port, output in outputs.items():
        net = mapped.net(port)
        if net not in net_names:
            if net in ("const0", "const1"):
                sys.exit(f"{output['endpoint']} is constant in the changed logic")
            sys.exit(f"{output['endpoint']}: no cell drives {port}")

    lines = [
        "# Metal-only change of the base layout: connections to spare cells",
        f"# Generated by scripts/eco_spares.py from {args.mapped_label} and the base layout.",
        "# Edit neither this file nor its generator's output: make eco-patch writes it again",
        "# and fails if it differs.",
        "",
        "# Rewired pins",
    ]
    for port, output in outputs.items():
        lines.append(f"#   {output['endpoint']}: {output['instance']}/{output['pin']}, "
                     f"before on {output['old_net']}")
    counts = {}
    for gate in gates:
        counts[gate.cell] = counts.get(gate.cell, 0) + 1
    lines.append(f"# Spares used: {len(gates)} (" + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
                 + f"), new nets: {len(new_nets)}")
    lines.append("")
    lines.append("# New nets")
    lines.extend(f"eco_net {name}" for name in new_nets)
    for gate in sorted(gates, key=lambda gate: assignment[gate.name]):
        spare = assignment[gate.name]
        x, y = places[("instance", spare)]
        lines.append("")
        lines.append(f"# {spare} ({gate.cell}) at ({x:.2f}, {y:.2f})")
        for pin in sorted(gate.pins):
            lines.append(f"eco_connect {spare} {pin} {tcl_word(net_names[mapped.net(gate.pins[pin])])}")
    lines.append("")
    lines.append("# Rewired pins")
    for port, output in outputs.items():
        lines.append(f"eco_connect {tcl_word(output['instance'])} {output['pin']} {tcl_word(net_names[mapped.net(port)])}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(gates)} spares used, {len(new_nets)} new nets, {len(outputs)} pins rewired")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--pattern", default="spare_*")
    liberty.add_argument("--liberty", nargs="+", required=True)
    liberty.add_argument("--output", required=True)
    assign = commands.add_parser("assign")
    assign.add_argument("--def", dest="def_file", required=True)
    assign.add_argument("--pattern", default="spare_*")
    assign.add_argument("--base", required=True, help="netlist of the base layout")
    assign.add_argument("--mapped", required=True, help="changed logic, synthesized onto the spares")
    assign.add_argument("--mapped-label", default="the changed logic")
    assign.add_argument("--ports", required=True, help="patch_ports.json of eco_cone.py")
    assign.add_argument("--liberty", nargs="+", required=True)
    assign.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "liberty":
        write_liberty(args)
    else:
        write_patch(args)


if __name__ == "__main__":
    main()
