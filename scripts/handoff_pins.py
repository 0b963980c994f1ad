#!/usr/bin/env python3
"""Holds the abstract LEF's pins, and the timing models' ports, to the routed DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_prepare import Unreadable, model_ports  # noqa: E402

# Shapes agree within a tenth of the smallest pin width
TOLERANCE_UM = 0.005
EDGES = ("west", "east", "south", "north", "over")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def edge(self, width, height):
        """The die edge that the pin's shapes touch; 'over' for shapes inside the die, such as supply straps."""
        touched = set()
        for _, (x0, y0, x1, y1) in self.shapes:
            if x0 <= TOLERANCE_UM:
                touched.add("west")
            if x1 >= width - TOLERANCE_UM:
                touched.add("east")
            if y0 <= TOLERANCE_UM:
                touched.add("south")
            if y1 >= height - TOLERANCE_UM:
                touched.add("north")
        if not touched:
            return "over"
        if len(touched) > 1:
            return "+".join(sorted(touched))
        return touched.pop()

    def centre(self):
        boxes = [box for _, box in self.shapes]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)


# LEF abstract

def read_lef(path, macro_name):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    pins, size, inside, pin, layer, origin = {}, None, False, None, None, (0.0, 0.0)
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["MACRO", macro_name]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "END" and words[1:2] == [macro_name]:
            inside = False
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], Pin(words[1]))
        elif pin and words[0] == "END" and words[1:2] == [pin.name]:
            pin, layer = None, None
        elif pin and words[0] == "DIRECTION":
            pin.direction = words[1].lower()
        elif pin and words[0] == "USE":
            pin.use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer is None:
                raise Unreadable(f"{path}:{number}: RECT of {pin.name} without a layer")
            numbers = [float(word) for word in words[1:5]]
            pin.shapes.append((layer, (numbers[0] + origin[0], numbers[1] + origin[1],
                                       numbers[2] + origin[0], numbers[3] + origin[1])))
        elif pin and words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}:{number}: {words[0]} in pin {pin.name} is not read")
    if size is None:
        raise Unreadable(f"{path} has no MACRO {macro_name} with a SIZE")
    return size, pins


# Routed DEF, read up to the end of its PINS section

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed(box, x, y, orientation):
    turn = ORIENTATIONS[orientation]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def read_def(path):
    units, die, pins, text = None, None, {}, []
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: a DIEAREA that is not a rectangle")
                    die = numbers
                elif line.startswith("PINS"):
                    text = []
                    for line in stream:
                        if line.startswith("END PINS"):
                            break
                        text.append(line)
                    else:
                        raise Unreadable(f"{path}: no END PINS")
                    break
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not (units and die and text):
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or PINS")

    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unread pin statement '{statement.strip()[:60]}'")
        pin = pins.setdefault(words[1], Pin(words[1]))
        shapes, position, index = [], None, 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    pin.direction = words[index + 2].lower()
                elif key == "USE":
                    pin.use = words[index + 2]
                elif key == "PORT":
                    if shapes or position:
                        add_port(pin, shapes, position, units, die, path)
                    shapes, position = [], None
                elif key == "LAYER":
                    numbers = [int(value) for value in words[index + 3:index + 12]
                               if re.fullmatch(r"-?\d+", value)][:4]
                    shapes.append((words[index + 2], numbers))
                elif key in ("PLACED", "FIXED", "COVER"):
                    position = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                elif key in ("POLYGON", "VIA"):
                    raise Unreadable(f"{path}: {key} in pin {pin.name} is not read")
            index += 1
        add_port(pin, shapes, position, units, die, path)
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, pins


def add_port(pin, shapes, position, units, die, path):
    if not shapes or position is None:
        raise Unreadable(f"{path}: pin {pin.name} has a port without shapes or placement")
    x, y, orientation = position
    for layer, box in shapes:
        if len(box) != 4:
            raise Unreadable(f"{path}: pin {pin.name} has a shape that is not a rectangle")
        x0, y0, x1, y1 = placed(box, x, y, orientation)
        pin.shapes.append((layer, ((x0 - die[0]) / units, (y0 - die[1]) / units,
                                   (x1 - die[0]) / units, (y1 - die[1]) / units)))


# Comparison

def same_shapes(first, second):
    unmatched = list(second)
    for layer, box in first:
        for index, (other_layer, other_box) in enumerate(unmatched):
            if layer == other_layer and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, other_box)):
                del unmatched[index]
                break
        else:
            return False
    return not unmatched


def compare(lef_path, def_path, models, macro_name):
    (lef_width, lef_height), lef_pins = read_lef(lef_path, macro_name)
    def_width, def_height, def_pins = read_def(def_path)
    mismatches = []
    if abs(lef_width - def_width) > TOLERANCE_UM or abs(lef_height - def_height) > TOLERANCE_UM:
        mismatches.append(f"size: LEF {lef_width} x {lef_height} um, DEF {def_width} x {def_height} um")

    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            mismatches.append(f"{name}: only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef, routed = lef_pins[name], def_pins[name]
        if lef.direction != routed.direction or lef.use != routed.use:
            mismatches.append(f"{name}: LEF {lef.direction} {lef.use}, DEF {routed.direction} {routed.use}")
        if lef.layers() != routed.layers():
            mismatches.append(f"{name}: layers LEF {','.join(lef.layers())}, DEF {','.join(routed.layers())}")
        lef_edge, def_edge = lef.edge(lef_width, lef_height), routed.edge(def_width, def_height)
        if lef_edge != def_edge:
            mismatches.append(f"{name}: edge LEF {lef_edge}, DEF {def_edge}")
        lef_centre, def_centre = lef.centre(), routed.centre()
        if any(abs(a - b) > TOLERANCE_UM for a, b in zip(lef_centre, def_centre)):
            mismatches.append(f"{name}: at ({lef_centre[0]:.3f}, {lef_centre[1]:.3f}) in the LEF, "
                              f"({def_centre[0]:.3f}, {def_centre[1]:.3f}) in the DEF")
        elif not same_shapes(lef.shapes, routed.shapes):
            mismatches.append(f"{name}: {len(lef.shapes)} shapes in the LEF and {len(routed.shapes)} in the DEF "
                              "do not coincide")

    # Ports of each timing model against the DEF's signal pins
    signals = {name: pin.direction for name, pin in def_pins.items() if pin.use not in ("POWER", "GROUND")}
    for model in models:
        ports = {}
        for name, direction, width, msb, lsb in model_ports(model, macro_name):
            if width:
                step = 1 if msb <= lsb else -1
                for bit in range(msb, lsb + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        for name in sorted(set(ports) | set(signals)):
            if ports.get(name) != signals.get(name):
                mismatches.append(f"{name}: {Path(model).name} {ports.get(name, 'no port')}, "
                                  f"DEF {signals.get(name, 'no pin')}")

    counts = Counter()
    for pins, source, width, height in ((lef_pins, "lef", lef_width, lef_height),
                                        (def_pins, "def", def_width, def_height)):
        for pin in pins.values():
            counts[(pin.edge(width, height), ",".join(pin.layers()), source)] += 1
    return counts, mismatches, len(lef_pins), len(def_pins)


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(w) for value, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_report(path, lef_path, def_path, models, counts, mismatches, lef_count, def_count):
    keys = sorted({key[:2] for key in counts}, key=lambda key: (EDGES.index(key[0]) if key[0] in EDGES else 9, key[1]))
    rows = [(edge, layers, counts[(edge, layers, "lef")], counts[(edge, layers, "def")]) for edge, layers in keys]
    rows.append(("all", "", lef_count, def_count))
    lines = [f"Pins of {Path(lef_path).name} against {Path(def_path).name}"
             + (f" and the ports of {', '.join(Path(m).name for m in models)}" if models else ""),
             f"name, direction, layer, edge and shapes within {TOLERANCE_UM} um", ""]
    lines += table(rows, ("Edge", "Layer", "LEF pins", "DEF pins"))
    lines += ["", f"Mismatches: {len(mismatches)}"] + [f"- {text}" for text in mismatches]
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


# Bad inputs
# Copies of the abstract with one pin changed, each of which must fail.

def edit_pin(text, name, edit):
    """The LEF text with the first RECT, or the LAYER, of one pin changed."""
    lines = text.splitlines()
    start = lines.index(f"  PIN {name}")
    for index in range(start, len(lines)):
        words = lines[index].split()
        if edit[0] == "layer" and words[:1] == ["LAYER"]:
            lines[index] = lines[index].replace(words[1], edit[1])
            return "\n".join(lines) + "\n"
        if edit[0] == "move" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            dx, dy = edit[1]
            lines[index] = f"        RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
            return "\n".join(lines) + "\n"
    raise Unreadable(f"pin {name} has no shape to change")


def self_test(lef_path, def_path, work, macro_name):
    (width, height), pins = read_lef(lef_path, macro_name)
    west = sorted(name for name, pin in pins.items() if pin.edge(width, height) == "west" and pin.use == "SIGNAL")
    if not west:
        raise Unreadable(f"{lef_path} has no signal pin on the west edge")
    name = west[0]
    cases = (
        ("moved along its edge", ("move", (0.0, 0.5))),
        ("moved to the east edge", ("move", (width - 0.084, 0.0))),
        ("on another layer", ("layer", "M6")),
    )
    Path(work).mkdir(parents=True, exist_ok=True)
    text = Path(lef_path).read_text()
    failed = 0
    for number, (label, edit) in enumerate(cases, 1):
        bad = Path(work) / f"vpu_bad{number}.lef"
        bad.write_text(edit_pin(text, name, edit))
        _, mismatches, _, _ = compare(bad, def_path, [], macro_name)
        caught = any(text.startswith(f"{name}:") for text in mismatches)
        print(f"{'PASS' if caught else 'FAIL'}  bad LEF, {name} {label}: "
              + ("; ".join(mismatches) if mismatches else "no mismatch found"))
        failed += not caught
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--model", action="append", default=[], help="timing model whose ports must match")
    parser.add_argument("--macro", default="vpu")
    parser.add_argument("--output")
    parser.add_argument("--self-test", metavar="WORK", help="check that changed copies of the LEF fail, in WORK")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            return self_test(arguments.lef, arguments.def_path, arguments.self_test, arguments.macro)
        except (Unreadable, ValueError, IndexError) as error:
            print(f"FAIL  handoff pins     self-test could not run: {error}")
            return 1
    if not arguments.output:
        parser.error("--output is needed")
    try:
        counts, mismatches, lef_count, def_count = compare(arguments.lef, arguments.def_path, arguments.model,
                                                           arguments.macro)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  handoff pins     unreadable input: {error}")
        return 1
    lines = write_report(arguments.output, arguments.lef, arguments.def_path, arguments.model, counts, mismatches,
                         lef_count, def_count)
    print("\n".join(lines))
    if mismatches:
        print(f"FAIL  handoff pins     {len(mismatches)} mismatches, see {arguments.output}")
        return 1
    print(f"PASS  handoff pins     {lef_count} pins, LEF and DEF agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
