#!/usr/bin/env python3
"""Holds a new abstract LEF of the block to a released one: macro header and pins equal, obstructions reported."""

import argparse
import re
import subprocess
import sys
from collections import Counter
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CASES, ROOT, Unreadable, run_cases, verdict  # noqa: E402

# Database grid, 0.001 um
GRID = 1000
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"]+|"')
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS"}
STATEMENT_WORDS = {"LAYER", "RECT", "POLYGON", "DIRECTION", "USE", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"}
HEADER_WORDS = ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY")
UNIT_WORDS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES_LISTED = 3


def counted(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


def um(value):
    return f"{value / GRID:.3f}"


def shape_text(layer, shape):
    kind, numbers = shape
    if kind == "RECT":
        return f"{layer} RECT {' '.join(um(n) for n in numbers)}"
    return f"{layer} POLYGON {' '.join(f'{um(x)} {um(y)}' for x, y in numbers)}"


def area(shape):
    kind, numbers = shape
    if kind == "RECT":
        return (numbers[2] - numbers[0]) * (numbers[3] - numbers[1])
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(numbers, numbers[1:] + numbers[:1]))
    return abs(twice) / 2


def rectangle(x0, y0, x1, y1):
    return ("RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def polygon(points):
    """One form per outline: starting at the lowest point, in the direction of the smaller neighbour."""
    points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) < 3:
        return None
    xs, ys = {x for x, _ in points}, {y for _, y in points}
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2 and all(
            a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1])):
        return rectangle(min(xs), min(ys), max(xs), max(ys))
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = forward[:1] + forward[1:][::-1]
    return ("POLYGON", tuple(min(forward, backward)))


# LEF reading

class Reader:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in TOKEN.finditer(line):
                word = match.group()
                if word.startswith("#"):
                    break
                if word == '"':
                    raise Unreadable(f"{path}:{number}: a quote that is not closed")
                self.words.append((word, number))
        self.index = 0
        self.off_grid = 0

    def fail(self, text):
        number = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise Unreadable(f"{self.path}:{number}: {text}")

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self, inside):
        if self.index >= len(self.words):
            self.index = len(self.words)
            self.fail(f"the file ends inside {inside}")
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self, inside):
        start = self.index
        words = []
        while True:
            word = self.take(inside)
            if word == ";":
                return words
            if word in BLOCK_WORDS or words and word in STATEMENT_WORDS:
                self.index = start
                self.fail(f"no ';' after '{' '.join(words)}' in {inside}")
            words.append(word)

    def coordinate(self, word, inside):
        try:
            value = Decimal(word)
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            self.fail(f"'{word}' in {inside} is not a coordinate")
        scaled = value * GRID
        rounded = int(scaled.to_integral_value(rounding=ROUND_HALF_UP))
        self.off_grid += rounded != scaled
        return rounded


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self):
        return set().union(*self.ports)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.library = {}
        self.name = None
        self.header = {}
        self.pins = {}
        self.obstructions = []
        self.off_grid = 0


def read_geometry(reader, inside):
    """LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    shapes, layer = [], None
    while True:
        word = reader.peek()
        if word == "END":
            reader.take(inside)
            return shapes
        if word == "LAYER":
            words = reader.statement(inside)
            if len(words) != 2:
                reader.fail(f"LAYER options in {inside} are not read: '{' '.join(words)}'")
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            words = reader.statement(inside)
            if layer is None:
                reader.fail(f"{word} in {inside} before any LAYER")
            if words[1:2] in (["MASK"], ["ITERATE"]) or "DO" in words:
                reader.fail(f"{word} options in {inside} are not read: '{' '.join(words)}'")
            numbers = [reader.coordinate(number, inside) for number in words[1:]]
            if word == "RECT":
                if len(numbers) != 4:
                    reader.fail(f"RECT in {inside} with {len(numbers)} coordinates")
                shape = rectangle(*numbers)
            else:
                shape = polygon(list(zip(numbers[::2], numbers[1::2]))) if len(numbers) % 2 == 0 else None
                if shape is None:
                    reader.fail(f"POLYGON in {inside} that is not a closed outline")
            shapes.append((layer, shape))
        elif word is None:
            reader.take(inside)
        else:
            reader.fail(f"unread statement '{word}' in {inside}")


def read_pin(reader, abstract):
    reader.take("PIN")
    name = reader.take("PIN")
    inside = f"PIN {name}"
    if name in abstract.pins:
        reader.fail(f"a second {inside}")
    pin = Pin(name)
    while True:
        word = reader.peek()
        if word == "END":
            reader.take(inside)
            closing = reader.take(inside)
            if closing != name:
                reader.fail(f"{inside} closes with END {closing}")
            break
        if word == "PORT":
            reader.take(inside)
            shapes = read_geometry(reader, f"a PORT of {inside}")
            if not shapes:
                reader.fail(f"a PORT of {inside} without shapes")
            pin.ports.append(frozenset(shapes))
        elif word == "DIRECTION":
            words = reader.statement(inside)
            if tuple(words[1:]) not in DIRECTIONS:
                reader.fail(f"DIRECTION of {inside} is not read: '{' '.join(words)}'")
            if pin.direction:
                reader.fail(f"a second DIRECTION in {inside}")
            pin.direction = " ".join(words[1:])
        elif word == "USE":
            words = reader.statement(inside)
            if len(words) != 2 or words[1] not in USES:
                reader.fail(f"USE of {inside} is not read: '{' '.join(words)}'")
            pin.use = words[1]
        elif word == "PIN":
            reader.fail(f"{inside} has no END {name} before the next PIN")
        elif word is None:
            reader.take(inside)
        else:
            reader.fail(f"unread statement '{word}' in {inside}")
    if not pin.ports:
        reader.fail(f"{inside} has no PORT")
    abstract.pins[name] = pin


def read_header(reader, abstract, inside):
    word = reader.peek()
    words = reader.statement(inside)
    if word in abstract.header:
        reader.fail(f"a second {word} in {inside}")
    values = words[1:]
    if word == "SIZE":
        if len(values) != 3 or values[1] != "BY":
            reader.fail(f"SIZE of {inside} is not read: '{' '.join(words)}'")
        size = (reader.coordinate(values[0], inside), reader.coordinate(values[2], inside))
        abstract.header[word] = (size, f"{um(size[0])} x {um(size[1])} um")
    elif word == "ORIGIN":
        if len(values) != 2:
            reader.fail(f"ORIGIN of {inside} is not read: '{' '.join(words)}'")
        origin = tuple(reader.coordinate(value, inside) for value in values)
        abstract.header[word] = (origin, f"{um(origin[0])} {um(origin[1])}")
    elif word == "SYMMETRY":
        if not values or not set(values) <= {"X", "Y", "R90"}:
            reader.fail(f"SYMMETRY of {inside} is not read: '{' '.join(words)}'")
        abstract.header[word] = (frozenset(values), " ".join(sorted(set(values))))
    elif word == "FOREIGN":
        if len(values) not in (1, 3, 4):
            reader.fail(f"FOREIGN of {inside} is not read: '{' '.join(words)}'")
        offset = tuple(reader.coordinate(value, inside) for value in values[1:3]) or (0, 0)
        orientation = values[3] if len(values) == 4 else "N"
        abstract.header[word] = ((values[0], offset, orientation),
                                 f"{values[0]} at {um(offset[0])} {um(offset[1])} {orientation}")
    elif word == "CLASS":
        if not values:
            reader.fail(f"CLASS of {inside} is empty")
        abstract.header[word] = (tuple(values), " ".join(values))


def read_macro(reader, abstract):
    reader.take("MACRO")
    name = reader.take("MACRO")
    if abstract.name is not None:
        reader.fail(f"a second macro, {name}, after {abstract.name}; the abstract must hold one")
    abstract.name = name
    inside = f"MACRO {name}"
    while True:
        word = reader.peek()
        if word == "END":
            reader.take(inside)
            closing = reader.take(inside)
            if closing != name:
                reader.fail(f"{inside} closes with END {closing}")
            break
        if word == "PIN":
            read_pin(reader, abstract)
        elif word == "OBS":
            reader.take(inside)
            abstract.obstructions += read_geometry(reader, f"OBS of {inside}")
        elif word in HEADER_WORDS:
            read_header(reader, abstract, inside)
        elif word is None:
            reader.take(inside)
        else:
            reader.fail(f"unread statement '{word}' in {inside}")
    if "SIZE" not in abstract.header:
        reader.fail(f"{inside} has no SIZE")

    # LEF defaults of an unwritten header
    abstract.header.setdefault("ORIGIN", ((0, 0), f"{um(0)} {um(0)}"))
    abstract.header.setdefault("SYMMETRY", (frozenset(), "none"))
    abstract.header.setdefault("CLASS", ((), "none"))
    abstract.header.setdefault("FOREIGN", (None, "none"))


def read_units(reader, abstract):
    reader.take("UNITS")
    while True:
        word = reader.peek()
        if word == "END":
            reader.take("UNITS")
            if reader.take("UNITS") != "UNITS":
                reader.fail("UNITS closes with another END")
            return
        words = reader.statement("UNITS")
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            abstract.library["DATABASE MICRONS"] = words[2]
        elif not words or words[0] not in UNIT_WORDS:
            reader.fail(f"unread statement '{' '.join(words)}' in UNITS")


def read_abstract(path):
    reader = Reader(path)
    abstract = Abstract(path)
    while reader.peek() is not None:
        word = reader.peek()
        if word == "MACRO":
            read_macro(reader, abstract)
        elif word == "UNITS":
            read_units(reader, abstract)
        elif word == "END":
            reader.take("the library")
            if reader.take("the library") != "LIBRARY":
                reader.fail("an END outside the macro")
            if reader.peek() is not None:
                reader.fail("statements after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            words = reader.statement("the library")
            abstract.library[word] = " ".join(words[1:])
        else:
            reader.fail(f"unread statement '{word}' outside the macro")
    if abstract.name is None:
        raise Unreadable(f"{path} has no MACRO")
    abstract.off_grid = reader.off_grid
    return abstract


# Comparison

def compare(baseline, new):
    mismatches = []
    if baseline.name != new.name:
        mismatches.append(f"MACRO: baseline {baseline.name}, new {new.name}")
    for word in HEADER_WORDS:
        (before, before_text), (after, after_text) = baseline.header[word], new.header[word]
        if before != after:
            mismatches.append(f"{word}: baseline {before_text}, new {after_text}")
    for word in ("DATABASE MICRONS", "BUSBITCHARS", "DIVIDERCHAR"):
        before, after = baseline.library.get(word, "unset"), new.library.get(word, "unset")
        if before != after:
            mismatches.append(f"{word}: baseline {before}, new {after}")

    for name in sorted(set(baseline.pins) | set(new.pins)):
        if name not in new.pins or name not in baseline.pins:
            mismatches.append(f"pin {name}: only in the {'baseline' if name in baseline.pins else 'new view'}")
            continue
        before, after = baseline.pins[name], new.pins[name]
        if (before.direction, before.use) != (after.direction, after.use):
            mismatches.append(f"pin {name}: baseline DIRECTION {before.direction} USE {before.use}, "
                              f"new DIRECTION {after.direction} USE {after.use}")
        removed = sorted(before.shapes() - after.shapes())
        added = sorted(after.shapes() - before.shapes())
        for shapes, side in ((removed, "baseline"), (added, "new view")):
            if shapes:
                listed = "; ".join(shape_text(*shape) for shape in shapes[:SHAPES_LISTED])
                more = f" and {len(shapes) - SHAPES_LISTED} more" if len(shapes) > SHAPES_LISTED else ""
                mismatches.append(f"pin {name}: only in the {side}: {listed}{more}")
        if not removed and not added and Counter(before.ports) != Counter(after.ports):
            mismatches.append(f"pin {name}: the same shapes in {counted(len(before.ports), 'port')} in the "
                              f"baseline and {len(after.ports)} in the new view")
    return mismatches


def obstruction_rows(baseline, new):
    layers = list(dict.fromkeys(layer for layer, _ in baseline.obstructions + new.obstructions))
    rows, changed = [], []
    for layer in layers:
        before = Counter(shape for name, shape in baseline.obstructions if name == layer)
        after = Counter(shape for name, shape in new.obstructions if name == layer)
        removed, added = sum((before - after).values()), sum((after - before).values())
        rows.append((layer, sum(before.values()), sum(after.values()), removed, added,
                     f"{sum(area(s) * n for s, n in before.items()) / GRID ** 2:.3f}",
                     f"{sum(area(s) * n for s, n in after.items()) / GRID ** 2:.3f}"))
        if removed or added:
            changed.append(layer)
    return rows, changed


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(w) for value, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(baseline, new, mismatches):
    uses = Counter(pin.use for pin in new.pins.values())
    before_shapes = sum(len(pin.shapes()) for pin in baseline.pins.values())
    after_shapes = sum(len(pin.shapes()) for pin in new.pins.values())
    header = ", ".join(f"{word} {new.header[word][1]}" for word in HEADER_WORDS)
    lines = [f"Abstract {new.path}",
             f"against  {baseline.path}",
             "",
             f"Macro {new.name}: {header}",
             f"Pins: {len(baseline.pins)} in the baseline, {len(new.pins)} in the new view "
             f"({', '.join(f'{count} {use.lower()}' for use, count in sorted(uses.items()))})",
             f"Pin shapes compared on the {1 / GRID} um grid: {before_shapes} in the baseline, {after_shapes} in the "
             f"new view",
             f"Coordinates rounded to the grid: {baseline.off_grid} in the baseline, {new.off_grid} in the new view",
             ""]

    # Obstructions may change between releases; we only show how
    rows, changed = obstruction_rows(baseline, new)
    lines.append("Obstructions by layer (areas are sums of shapes in um2, overlaps counted twice)")
    if rows:
        lines += table(rows, ("Layer", "Before", "After", "Removed", "Added", "Area before", "Area after"))
    else:
        lines.append("no obstructions in either view")
    lines.append(f"Obstructions differ on {counted(len(changed), 'layer')}: {', '.join(changed)}" if changed
                 else "Obstructions are the same")
    lines += ["", f"Mismatches of the header and pins: {len(mismatches)}"] + [f"- {text}" for text in mismatches]
    return lines, len(changed)


# Self-test
# The cut-down abstract must pass against itself and against a copy that
# differs only in obstructions, order and sub-grid digits; a missing file and
# every bad input must fail.

def self_test():
    base = CASES / "lef_base.lef"
    runs = ((base, base, True, "PASS", "the cut-down abstract against itself"),
            (base, CASES / "lef_same_pins.lef", True, "differ on 3 layers", "obstructions, order and digits changed"),
            (base, CASES / "lef_absent.lef", False, "cannot read", "a missing file"))
    good = 0
    for first, second, passes, expected, about in runs:
        run = subprocess.run([sys.executable, __file__, "--baseline", str(first), "--new", str(second)],
                             capture_output=True, text=True, cwd=ROOT)
        right = (run.returncode == 0) == passes and expected in run.stdout
        outcome = f"{'passed' if passes else 'failed'} as it should" if right else "gave the wrong verdict"
        print(f"{'PASS' if right else 'FAIL'}  {second.name}: compare_lef.py {outcome} ({about})")
        if not right:
            print(run.stdout + run.stderr)
        good += right
    return run_cases(Path(__file__).name) or (0 if good == len(runs) else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baseline", help="abstract LEF of the earlier release")
    parser.add_argument("--new", help="abstract LEF to hand off")
    parser.add_argument("--output", help="report file, written also when the check fails")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.baseline or not args.new:
        parser.error("--baseline and --new are required")

    try:
        baseline, new = read_abstract(args.baseline), read_abstract(args.new)
    except Unreadable as error:
        lines, passed, text = [], False, f"cannot read the abstracts: {error}"
    else:
        mismatches = compare(baseline, new)
        lines, changed = report(baseline, new, mismatches)
        passed = not mismatches
        if passed:
            text = (f"{len(new.pins)} pins and the header of {new.name} agree; "
                    f"obstructions differ on {counted(changed, 'layer')}")
        else:
            text = f"{counted(len(mismatches), 'mismatch', 'mismatches')} of the header and pins"
    if lines:
        print("\n".join(lines))
    status = verdict("lef_compare", passed, text)
    if args.output:
        try:
            closing = f"{'PASS' if passed else 'FAIL'}  {'lef_compare':<18} {text}"
            Path(args.output).write_text("\n".join(lines + [closing]) + "\n")
        except OSError as error:
            return verdict("lef_compare", False, f"cannot write {args.output}: {error}")
    return status


if __name__ == "__main__":
    sys.exit(main())
