#!/usr/bin/env python3
"""Changed logic between the base layout's netlist and a synthesized netlist of
the new RTL, found by cones from the registers, ports and macro pins, whose
names match in both.

Both netlists are simulated on the same random values of their sources. An
endpoint whose values differ has changed. Its cone in the new netlist is
walked back from the endpoint and stops at every net whose values equal
those of a net of the base, or their complement: the base already has that
logic. What remains is written as a small module for synthesis onto the
spare cells, with the base nets that it reads as inputs and the changed
endpoints as outputs."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import (VERILOG_OPERATORS, Logic, Netlist, equality_query, function_tree, prove_equal,  # noqa: E402
                           prove_many, read_liberty, tree_text)  # noqa: E402
import fnmatch  # noqa: E402


def def_statements(path, sections):
    """(section, words) of each statement in the named DEF sections."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            for word in words:
                if word == ";":
                    if statement:
                        yield section, statement
                    statement = []
                elif word.endswith(";"):
                    statement.append(word[:-1])
                    yield section, statement
                    statement = []
                else:
                    statement.append(word)


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    return 1000.0


def read_def_places(path):
    """Instance and pin places of a DEF, in microns."""
    places = {}
    units = def_units(path)
    for section, words in def_statements(path, ("COMPONENTS", "PINS")):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                places[("port" if section == "PINS" else "instance", name)] = (x, y)
                break
    return places


def buffer_cells(cells):
    return {name for name, cell in cells.items()
            if not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1
            and list(cell.outputs.values())[0] is not None
            and list(cell.outputs.values())[0].replace("(", "").replace(")", "").strip() == cell.inputs[0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="DEF of the base layout, for places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="NAME=VALUE input ports held in both")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoint patterns left out (scan outputs)")
    parser.add_argument("--changed", help="endpoints that an exact check found changed, one a line")
    parser.add_argument("--words", type=int, default=256, help="64 random vectors a word")
    parser.add_argument("--proof-seconds", type=float, default=0.5, help="time limit of each endpoint's proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = read_liberty(args.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in args.held)}
    base = Netlist(args.base)
    new = Netlist(args.new)
    sources = {}
    rng = np.random.default_rng(args.seed)
    base_logic = Logic(base, cells, args.words, sources, rng, held)
    new_logic = Logic(new, cells, args.words, sources, rng, held)

    # Endpoints in both
    base_ends = base_logic.endpoints()
    new_ends = new_logic.endpoints()
    only_base = sorted(set(base_ends) - set(new_ends))
    only_new = sorted(set(new_ends) - set(base_ends))
    # Scan ports and the spare cells' inputs exist in the base alone
    only_new_real = [key for key in only_new if not (key[0] == "pin" and key[2] in ("SE", "SI"))]
    if only_new_real:
        for key in only_new_real[:20]:
            print("endpoint only in the new netlist:", key)
        sys.exit("the new netlist has endpoints that the base lacks; a new register needs a spare flop")

    exact = []
    known = set()
    if args.changed:
        known = {line.split()[0] for line in Path(args.changed).read_text().splitlines()
                 if line.strip() and not line.startswith("#")}
    changed = []
    for key in sorted(set(base_ends) & set(new_ends), key=str):
        name = "/".join(key[1:])
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore):
            continue
        base_net = base_ends[key][0]
        new_net = new_ends[key][0]
        base_value = base_logic.value(base_net) if base_net else base_logic.zero
        new_value = new_logic.value(new_net) if new_net else new_logic.zero
        if not np.array_equal(base_value, new_value):
            differs = int(np.unpackbits((base_value ^ new_value).view(np.uint8)).sum())
            changed.append((key, differs))
        elif name in known:
            changed.append((key, 0))
        else:
            exact.append(key)

    # Endpoints that agree on every random vector are proved too, since a
    # change that shows on one address alone passes random values unseen
    # Both netlists are written once as definitions, and each endpoint is
    # then one assertion, with a time limit in place of a size limit
    definitions = []
    base_terms, new_terms = {}, {}
    queries = []
    for key in exact:
        base_net, new_net = base_ends[key][0], new_ends[key][0]
        if base_net is None or new_net is None:
            queries.append(None)
            continue
        base_term = base_logic.cone_terms(base_net, "a", math.inf, definitions, base_terms)
        new_term = new_logic.cone_terms(new_net, "b", math.inf, definitions, new_terms)
        queries.append(f"(assert (not (= {base_term} {new_term})))\n")
    symbols = set()
    for line in definitions:
        symbols.update(re.findall(r"\|[^|]*\|", line))
    symbols.update(re.findall(r"\|[^|]*\|", "".join(query for query in queries if query)))
    defined = {line.split()[1] for line in definitions}
    preamble = work / "endpoints.smt2"
    preamble.write_text("".join(f"(declare-const {symbol} Bool)\n" for symbol in sorted(symbols - defined))
                        + "\n".join(definitions) + "\n")
    asked = [query for query in queries if query is not None]
    answers = iter(prove_many(asked, jobs=args.jobs, timeout=args.proof_seconds, batch=300, preamble=str(preamble)))
    exact_counts = {"proved equal": 0, "changed": 0, "undecided": 0, "not compared": 0}
    undecided = []
    for key, query in zip(exact, queries):
        if query is None:
            exact_counts["not compared"] += 1
            undecided.append(key)
            continue
        answer = next(answers)
        if answer is True:
            exact_counts["proved equal"] += 1
        elif answer is False:
            exact_counts["changed"] += 1
            changed.append((key, 0))
        else:
            exact_counts["undecided"] += 1
            undecided.append(key)
    with open(work / "changes.txt", "w") as report:
        report.write(f"# endpoints compared: {len(set(base_ends) & set(new_ends))}, "
                     f"vectors: {64 * args.words}, only in the base: {len(only_base)}\n")
        report.write("# exact check of the others: "
                     + ", ".join(f"{what} {count}" for what, count in exact_counts.items()) + "\n")
        for key in undecided:
            report.write(f"# not proved, random vectors only: {'/'.join(key[1:])}\n")
        for key, differs in changed:
            how = f"{differs} of {64 * args.words} vectors differ" if differs else "found by the exact check only"
            report.write(f"{'/'.join(key[1:])}\t{how}\n")
    print(f"{len(changed)} changed endpoints of {len(set(base_ends) & set(new_ends))}; exact check: "
          + ", ".join(f"{what} {count}" for what, count in exact_counts.items()))
    for key, differs in changed:
        print(f"  {'/'.join(key[1:])}: {differs} vectors differ")
    if not changed:
        sys.exit("no endpoint changed: nothing to patch")

    # Base nets by value
    # Only nets that a signal cell drives, or input ports, can be read by the
    # patch; clock nets and the spares' own nets are left out.
    base_by_value = {}
    base_nets = [net for net in base_logic.driver] + [net for net in base.inputs]
    for net in base_nets:
        if net.startswith("clknet") or "spare" in net:
            continue
        driver = base_logic.driver.get(net)
        if driver and (driver[0].name.startswith("spare") or cells[driver[0].cell].clock_gate):
            continue
        value = base_logic.value(net)
        if not value.any() or not (~value).any():
            continue
        base_by_value.setdefault(value.tobytes(), []).append(net)

    places = read_def_places(args.base_def)
    buffers = buffer_cells(cells)

    def place_of_net(net):
        driver = base_logic.driver.get(net)
        if driver:
            return places.get(("instance", driver[0].name))
        return places.get(("port", net))

    def distance(a, b):
        if a is None or b is None:
            return math.inf
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Rewire points: back from each endpoint through the buffers that serve it
    # alone (port and hold buffers), so that they keep their job
    def rewire_point(key):
        net, instance, pin = base_ends[key]
        if instance is None:
            target = ("port", pin)
            place = places.get(("port", pin))
            loads = base_logic.loads.get(net, [])
            point = None
        else:
            target = (instance.name, pin)
            place = places.get(("instance", instance.name))
            point = (instance.name, pin)
        current = net
        while True:
            driver = base_logic.driver.get(current)
            if driver is None or driver[0].cell not in buffers:
                break
            loads = base_logic.loads.get(current, [])
            at_port = current in base.outputs
            if len(loads) + (1 if at_port else 0) != 1 and not (point is None and not loads):
                break
            buffer_instance = driver[0]
            input_pin = cells[buffer_instance.cell].inputs[0]
            point = (buffer_instance.name, input_pin)
            place = places.get(("instance", buffer_instance.name), place)
            current = base.net(buffer_instance.pins[input_pin])
        if point is None:
            sys.exit(f"endpoint {target} has no buffer to rewire")
        return point, current, place

    # Cones
    patch_inputs = {}        # base net -> port name
    patch_wires = {}         # new net -> wire name
    statements = []
    outputs = []
    visited = {}
    checks = {}
    endpoint_cones = []

    def patch_input(base_net):
        if base_net not in patch_inputs:
            patch_inputs[base_net] = f"base_{len(patch_inputs)}"
        return patch_inputs[base_net]

    for key, _ in changed:
        point, old_net, place = rewire_point(key)
        new_net = new_ends[key][0]

        def build(net):
            """Expression name of a new net in the patch module."""
            net = new.net(net)
            if net in visited:
                return visited[net]
            if net in ("const0", "const1"):
                visited[net] = "1'b0" if net == "const0" else "1'b1"
                return visited[net]
            value = new_logic.value(net)
            candidates = base_by_value.get(value.tobytes(), [])
            inverted = False
            if not candidates:
                candidates = base_by_value.get((~value).tobytes(), [])
                inverted = True
            candidates = [candidate for candidate in candidates if candidate != old_net]
            candidates.sort(key=lambda candidate: distance(place_of_net(candidate), place))
            for candidate in candidates[:4]:
                proof = prove_equal(new_logic, net, base_logic, candidate, inverted)
                checks[proof] = checks.get(proof, 0) + 1
                if proof:
                    name = patch_input(candidate)
                    visited[net] = f"~{name}" if inverted else name
                    return visited[net]
            driver = new_logic.driver.get(net)
            if driver is None:
                sys.exit(f"new net {net} has no match in the base and no driver")
            instance, pin = driver
            cell = cells[instance.cell]
            if cell.sequential or cell.outputs.get(pin) is None:
                sys.exit(f"new net {net} comes from {instance.name}, which the base lacks")
            wire = f"new_{len(patch_wires)}"
            patch_wires[net] = wire
            visited[net] = wire
            tree = function_tree(cell.outputs[pin])
            operands = {}
            for input_pin in cell.inputs:
                operands[input_pin] = build(instance.pins.get(input_pin, "const0"))
            expression = tree_text(tree, lambda input_pin: operands[input_pin],
                                   lambda value: "1'b1" if value else "1'b0", VERILOG_OPERATORS)
            statements.append(f"  assign {wire} = {expression};  // {instance.cell}")
            return wire

        expression = build(new_net)
        port = f"end_{len(outputs)}"
        outputs.append({"port": port, "endpoint": "/".join(key[1:]), "instance": point[0], "pin": point[1],
                        "old_net": old_net, "place": place})
        statements.append(f"  assign {port} = {expression};")
        endpoint_cones.append((port, old_net, expression))

    # The same change as a difference from the old logic
    # Each rewired pin takes its old net XOR the difference of the new and
    # the old cone, both taken down to registers, ports and macros. Where a
    # register is added to a read multiplexer, the two cones differ in a few
    # terms, and synthesis can reduce the difference to those once it
    # collapses the two cones over the same inputs.
    source_inputs = {}
    difference_wires = {}
    difference_statements = []

    def source_input(base_net):
        if base_net not in source_inputs:
            source_inputs[base_net] = f"source_{len(source_inputs)}"
        return source_inputs[base_net]

    def is_source(logic, net):
        driver = logic.driver.get(net)
        if driver is None:
            return True
        cell = cells[driver[0].cell]
        if cell.sequential or cell.outputs.get(driver[1]) is None:
            return True
        # A buffered copy of a port or register counts as that source, so
        # that the change reads the copy behind the port and hold buffers
        if logic is base_logic and driver[0].cell in buffers:
            return is_source(logic, base.net(driver[0].pins[cells[driver[0].cell].inputs[0]]))
        return False

    def build_down(logic, netlist, net, tag):
        net = netlist.net(net)
        if (tag, net) in difference_wires:
            return difference_wires[(tag, net)]
        if net in ("const0", "const1"):
            return "1'b0" if net == "const0" else "1'b1"
        if net in held:
            return "1'b1" if held[net] else "1'b0"
        if is_source(logic, net):
            if logic is base_logic:
                return source_input(net)
            value = logic.value(net)
            candidates = [candidate for candidate in base_by_value.get(value.tobytes(), [])
                          if is_source(base_logic, candidate) or candidate in source_inputs]
            if not candidates:
                sys.exit(f"source {net} of the new netlist has no twin in the base")
            # The copy that the old logic reads (behind its port and hold
            # buffers) first, else the last of a buffer chain
            return source_input(min(candidates, key=lambda candidate: (candidate not in source_inputs,
                                                                       -depth_of(candidate), candidate)))
        instance, pin = logic.driver[net]
        cell = cells[instance.cell]
        wire = f"{tag}_{len(difference_wires)}"
        difference_wires[(tag, net)] = wire
        tree = function_tree(cell.outputs[pin])
        operands = {input_pin: build_down(logic, netlist, instance.pins.get(input_pin, "const0"), tag)
                    for input_pin in cell.inputs}
        expression = tree_text(tree, lambda input_pin: operands[input_pin],
                               lambda value: "1'b1" if value else "1'b0", VERILOG_OPERATORS)
        difference_statements.append(f"  assign {wire} = {expression};  // {instance.cell}")
        return wire

    depth = {}

    def depth_of(net):
        """Buffers between a net and the source whose value it carries."""
        if net not in depth:
            driver = base_logic.driver.get(net)
            if driver is None or driver[0].cell not in buffers:
                depth[net] = 0
            else:
                depth[net] = 1 + depth_of(base.net(driver[0].pins[cells[driver[0].cell].inputs[0]]))
        return depth[net]

    old_expressions = {output["port"]: build_down(base_logic, base, output["old_net"], "old") for output in outputs}
    for output in outputs:
        key = next(key for key, _ in changed if "/".join(key[1:]) == output["endpoint"])
        new_expression = build_down(new_logic, new, new_ends[key][0], "new")
        old_expression = old_expressions[output["port"]]
        old_input = source_input(output["old_net"])
        difference_statements.append(
            f"  assign {output['port']} = {old_input} ^ ({new_expression} ^ {old_expression});")

    # Modules for synthesis onto the spares, as new logic and as a difference
    for file_name, inputs, body, wires in (
            ("patch_logic.v", patch_inputs, statements, list(patch_wires.values())),
            ("patch_difference.v", source_inputs, difference_statements, list(difference_wires.values()))):
        with open(work / file_name, "w") as module:
            module.write("// Written by scripts/eco_cone.py: the changed logic, from base nets to rewired pins\n")
            ports = list(inputs.values()) + [output["port"] for output in outputs]
            module.write(f"module eco_patch ({', '.join(ports)});\n")
            for name in inputs.values():
                module.write(f"  input {name};\n")
            for output in outputs:
                module.write(f"  output {output['port']};\n")
            for wire in wires:
                module.write(f"  wire {wire};\n")
            module.write("\n".join(body) + "\n")
            module.write("endmodule\n")
    connections = {
        "inputs": {name: {"net": net, "place": place_of_net(net)} for net, name in patch_inputs.items()},
        "difference_inputs": {name: {"net": net, "place": place_of_net(net)} for net, name in source_inputs.items()},
        "outputs": outputs,
    }
    (work / "patch_ports.json").write_text(json.dumps(connections, indent=1) + "\n")
    print(f"matches proved {checks.get(True, 0)}, refuted {checks.get(False, 0)}, undecided {checks.get(None, 0)}")
    print(f"patch logic: {len(patch_wires)} gates of the new netlist, {len(patch_inputs)} base nets read, "
          f"{len(outputs)} pins rewired")


if __name__ == "__main__":
    main()
