#!/usr/bin/env python3
"""Top-level wrapper and shared constraints for comparing a timing model with the routed block."""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# Liberty reading
# Only the groups and simple attributes are kept; tables stay as text.

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\[\]!+\-*/$]+|[{}():;,]|\S')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def group_body():
        nonlocal position
        children, attributes = [], {}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return children, attributes
            name = token
            position += 1
            if position >= len(tokens):
                raise Unreadable(f"Liberty ends after '{name}'")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                depth, arguments = 1, []
                position += 1
                while position < len(tokens) and depth:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if not depth:
                            break
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    grand_children, group_attributes = group_body()
                    children.append((name, arguments, group_attributes, grand_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Unreadable(f"unexpected '{tokens[position]}' after '{name}' in Liberty")
        return children, attributes

    if tokens[:1] != ["library"]:
        raise Unreadable("no library group")
    children, _ = group_body()
    if not children or children[0][0] != "library":
        raise Unreadable("no library group")
    return children[0]


def model_ports(path, cell_name):
    """(name, direction, width or None, msb, lsb) for every port of the model's cell, in file order."""
    try:
        library = parse_liberty(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    _, _, _, groups = library
    types = {}
    for name, arguments, attributes, _ in groups:
        if name == "type" and arguments:
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in groups if group[0] == "cell" and group[1][:1] == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path} has {len(cells)} cells named {cell_name}")
    ports = []
    for name, arguments, attributes, children in cells[0][3]:
        if name == "pin":
            ports.append((arguments[0], attributes.get("direction"), None, None, None))
        elif name == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"bus {arguments[0]} has an unknown type {bus_type}")
            direction = attributes.get("direction") or next(
                (child[2].get("direction") for child in children if child[0] == "pin"), None)
            msb, lsb = types[bus_type]
            ports.append((arguments[0], direction, abs(msb - lsb) + 1, msb, lsb))
    for port in ports:
        if port[1] not in ("input", "output", "inout"):
            raise Unreadable(f"port {port[0]} of {cell_name} has no direction")
    if not ports:
        raise Unreadable(f"cell {cell_name} in {path} has no ports")
    return ports


def write_wrapper(model, cell_name, top_name, output):
    ports = model_ports(model, cell_name)
    lines = [f"// One instance of the {cell_name} timing model, ports named as the block's", f"module {top_name} ("]
    lines.append(",\n".join(f"  {name}" for name, *_ in ports))
    lines.append(");")
    for name, direction, width, msb, lsb in ports:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if width else ''}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in ports)
    lines += [f"  {cell_name} block (", connections, "  );", "endmodule", ""]
    Path(output).write_text("\n".join(lines))
    return len(ports)


# Shared constraints

REFERENCE = re.compile(r"^port reference (\S+): (\S+), early (-?[\d.]+) ps, late (-?[\d.]+) ps$")
PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
    r"(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(\S+)\}\]$")
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_false_path",
        "set_load", "set_case_analysis")
INNER_OBJECT = re.compile(r"get_(pins|cells|nets|lib_cells)\b")


def references(clock_report):
    found = {}
    for line in Path(clock_report).read_text().splitlines():
        match = REFERENCE.match(line)
        if match:
            clock, pin, early, late = match.groups()
            found[clock] = (pin, float(early), float(late))
    if not found:
        raise Unreadable(f"{clock_report} has no port reference line")
    return found


def sdc_commands(path):
    """Whole commands of an SDC file written by the tool, with comments and line continuations removed."""
    command = ""
    for line in Path(path).read_text().splitlines():
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            yield " ".join(command.split())
            command = ""
    if command:
        raise Unreadable(f"{path} ends inside a command")


def write_constraints(mode_sdc, clock_report, derates, output):
    """The mode's port budgets with each reference pin replaced by its arrival, which -reference_pin would
    have added: late arrival where the port's data is late (input -max, output -min), early otherwise."""
    reference = references(clock_report)
    kept, delays, dropped, derate_lines = [], [], 0, []
    for command in sdc_commands(mode_sdc):
        word = command.split()[0]
        if word == "current_design":
            continue
        if word == "set_driving_cell":
            dropped += 1
            continue
        if word == "set_timing_derate":
            derate_lines.append(command)
            continue
        if word in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(command)
            if not match:
                raise Unreadable(f"unread port delay in {mode_sdc}: {command}")
            kind, value, clock, side, pin, port = match.groups()
            value = float(value)
            if pin is not None:
                if clock not in reference:
                    raise Unreadable(f"no port reference for clock {clock} in {clock_report}")
                _, early, late = reference[clock]
                late_data = (kind == "set_input_delay") == (side == "max")
                arrival = late if late_data else early
                value = value + arrival if kind == "set_input_delay" else value - arrival
            delays.append(f"{kind} {value:.2f} -clock [get_clocks {{{clock}}}] -{side} -add_delay [get_ports {{{port}}}]")
            continue
        if word in KEPT:
            if INNER_OBJECT.search(command):
                raise Unreadable(f"{mode_sdc} names an object inside the block: {command}")
            kept.append(command)
            continue
        raise Unreadable(f"unread command in {mode_sdc}: {command}")
    if not delays:
        raise Unreadable(f"{mode_sdc} has no port delays")

    lines = [f"# Port budgets of {Path(mode_sdc).name}, counted from the port reference of {Path(clock_report).name}"]
    for clock, (pin, early, late) in sorted(reference.items()):
        lines.append(f"# {clock}: {pin}, early {early:.2f} ps, late {late:.2f} ps")
    lines += kept
    if derates == "design":
        # Instance and library cell derates name cells that only the flat block has
        for command in derate_lines:
            if not INNER_OBJECT.search(command):
                lines.append(command)
    lines += delays
    Path(output).write_text("\n".join(lines) + "\n")
    return len(delays), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="netlist with one instance of the model")
    wrapper.add_argument("model")
    wrapper.add_argument("--cell", default="vpu")
    wrapper.add_argument("--top", default="vpu_top")
    wrapper.add_argument("--output", required=True)
    constraints = commands.add_parser("constraints", help="port budgets against numbers instead of a pin")
    constraints.add_argument("mode_sdc")
    constraints.add_argument("clock_report")
    constraints.add_argument("--derates", choices=("none", "design"), default="none")
    constraints.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            count = write_wrapper(arguments.model, arguments.cell, arguments.top, arguments.output)
            print(f"{arguments.output}: {count} ports of {arguments.cell}")
        else:
            count, dropped = write_constraints(arguments.mode_sdc, arguments.clock_report, arguments.derates,
                                               arguments.output)
            print(f"{arguments.output}: {count} port delays, {dropped} driving cells left out")
    except (Unreadable, KeyError, ValueError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
