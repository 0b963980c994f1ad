#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from layout_plan import Plan, PlanError, plan_path, zone_holding  # noqa: E402

# Targets of the specification's floorplan and scan plan. The aspect, the
# macros' edges, the chains and the spare clusters come from the layout's plan.
UTILIZATION = 0.52
# Taps, ties and port buffers come on top of the synthesized cells that sized
# the outline, so a placed design may read a few points either way.
UTILIZATION_TOLERANCE = 0.04
# A macro counts as flush when it lies within one row of the core's edge
FLUSH_UM = 0.27
# A blockage within this distance of a macro counts as its keep-out
KEEPOUT_REACH_UM = 1.5
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"S", "FS"}
# Orientation of a macro by its edge and the side that its pins face
ORIENT_OF = {("north", "west"): "N", ("north", "east"): "FN", ("south", "west"): "FS", ("south", "east"): "S"}
RESET_SYNCHRONIZER_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
# Spare cells for metal-only changes; their flops stay off the chains
SPARE = re.compile(r"^spare_[A-Z]\d+_[a-z]+\d+$")
# Port buffers, repair buffers and clock inverters can sit on a chain net
REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")


class Unreadable(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# LEF sizes

def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if len(words) > 1 and (words[0] == "MACRO" or words[0] == "SITE" and macro is None and len(words) == 2):
                macro = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
    return sizes, blocks


# DEF reading

class Def:
    def __init__(self, path):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = defaultdict(list)
        self.special_statements = defaultdict(list)
        self.nets = {}
        self.sections = set()
        self._read(text)

    def _read(self, text):
        statements, current, tokens = [], [], iter(text.replace(";", " ; ").split())
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "END" and not current:
                statements.append(["END", next(tokens, "")])
            else:
                current.append(token)
        if current:
            statements.append(current)
        at = 0
        while at < len(statements):
            words = statements[at]
            at += 1
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                self.units = float(words[3])
            elif head == "DIEAREA":
                points = self._points(words)
                self.die = self._box(points)
            elif head == "ROW":
                self.rows.append(words)
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS"):
                body = []
                while at < len(statements) and statements[at][:2] != ["END", head]:
                    if statements[at][:1] == ["END"] and len(statements[at]) > 1 and statements[at][1] in (
                            "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "DESIGN"):
                        break
                    body.append(statements[at])
                    at += 1
                if at >= len(statements) or statements[at][:2] != ["END", head]:
                    raise Unreadable(f"section {head} has no END {head}")
                at += 1
                self.sections.add(head)
                getattr(self, "_" + head.lower())(body)
        if self.units is None or self.die is None:
            raise Unreadable("no UNITS or DIEAREA")
        if not self.rows:
            raise Unreadable("no ROW statements, so the core is unknown")

    @staticmethod
    def _points(words):
        numbers = []
        for at, word in enumerate(words):
            if word == "(":
                pair = words[at + 1:at + 3]
                if len(pair) != 2:
                    raise Unreadable(f"bad point in {' '.join(words[:6])}")
                numbers.append(pair)
        return numbers

    @staticmethod
    def _box(points):
        xs = [float(x) for x, _ in points if x != "*"]
        ys = [float(y) for _, y in points if y != "*"]
        return (min(xs), min(ys), max(xs), max(ys))

    def um(self, value):
        return value / self.units

    def _components(self, body):
        for words in body:
            if words[:1] != ["-"] or len(words) < 3:
                raise Unreadable(f"COMPONENTS: cannot read {' '.join(words[:6])}")
            name, master = words[1], words[2]
            place, halo = None, None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and at + 6 < len(words) + 1:
                    try:
                        place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                    except (ValueError, IndexError):
                        raise Unreadable(f"COMPONENTS: bad placement of {name}")
                if word == "HALO":
                    values = [w for w in words[at + 1:at + 6] if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    halo = [float(v) for v in values[:4]]
            self.components[name] = {"master": master, "place": place, "halo": halo}

    def _pins(self, body):
        for words in body:
            if words[:1] != ["-"] or len(words) < 2:
                raise Unreadable(f"PINS: cannot read {' '.join(words[:6])}")
            pin = {"name": words[1], "use": "SIGNAL", "layers": [], "place": None}
            for at, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[at + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (float(words[at + 2]), float(words[at + 3]))
            self.pins[pin["name"]] = pin

    def _blockages(self, body):
        for words in body:
            if "PLACEMENT" in words:
                for at, word in enumerate(words):
                    if word == "RECT":
                        self.blockages.append(self._box(self._points(words[at + 1:at + 9])))

    def _specialnets(self, body):
        for words in body:
            if words[:1] != ["-"]:
                raise Unreadable(f"SPECIALNETS: cannot read {' '.join(words[:6])}")
            name = words[1]
            self.special_statements[name].append(words)
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(words):
                    self.special[name].append(words[at + 1])
                elif word == "RECT" and at + 1 < len(words):
                    self.special[name].append(words[at + 1])

    def _nets(self, body):
        for words in body:
            if words[:1] != ["-"] or len(words) < 2:
                raise Unreadable(f"NETS: cannot read {' '.join(words[:6])}")
            members = []
            at = 2
            while at < len(words) and words[at] == "(":
                close = words.index(")", at)
                members.append(tuple(words[at + 1:close]))
                at = close + 1
            self.nets[words[1]] = members

    def _scanchains(self, body):
        pass


# Checks

class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {text}")
        if not passed:
            self.failed.append(name)


def core_box(design):
    boxes = []
    for words in design.rows:
        try:
            site, x, y = words[2], float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]), float(words[12])
        except (ValueError, IndexError):
            raise Unreadable(f"ROW: cannot read {' '.join(words)}")
        boxes.append((site, x, y, count_x, count_y, step_x, step_y))
    return boxes


def core_of(design, rows, sizes):
    """The rows' bounding box in um."""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sizes:
            raise Unreadable(f"no LEF size for site {site}")
        width, height = sizes[site]
        x0, y0 = min(x0, design.um(x)), min(y0, design.um(y))
        x1 = max(x1, design.um(x + (count_x - 1) * step_x) + width)
        y1 = max(y1, design.um(y + (count_y - 1) * step_y) + height)
    return x0, y0, x1, y1


def macro_boxes(design, sizes, blocks):
    found = {}
    for name, component in design.components.items():
        master = component["master"]
        if master not in blocks:
            continue
        if component["place"] is None:
            raise Unreadable(f"macro {name} is not placed")
        x, y, orient = component["place"]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = design.um(x), design.um(y)
        found[name] = (x0, y0, x0 + width, y0 + height, orient, master)
    return found


def check_outline(design, report, core, plan):
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height if height else 0.0
    report.line("aspect", abs(aspect / plan.aspect - 1) <= plan.aspect_tolerance,
                f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1, long edges {'north/south' if width > height else 'east/west'} "
                f"(wanted {plan.aspect:g}:1 within {plan.aspect_tolerance:.0%}, long edges north/south)")
    if width <= height:
        report.failed.append("aspect")


def check_utilization(design, report, core, sizes):
    area, missing = 0.0, set()
    for component in design.components.values():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        area += width * height
    if missing:
        report.line("utilization", False, f"no LEF size for {', '.join(sorted(missing)[:5])}")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report.line("utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{share:.1%} of {core_area:.0f} um2 in cells and macros (wanted {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%})")


def check_macros(design, report, core, macros, plan):
    if not macros:
        report.line("macros_inside", False, "no macro found")
        return
    outside = [name for name, (x0, y0, x1, y1, *_) in macros.items()
               if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3]
    report.line("macros_inside", not outside, f"{len(macros) - len(outside)} of {len(macros)} macros inside the core"
                + (f"; outside: {', '.join(outside[:4])}" if outside else ""))

    edges, loose = {}, []
    for name, (x0, y0, x1, y1, *_) in macros.items():
        if abs(core[3] - y1) <= FLUSH_UM:
            edges[name] = "north"
        elif abs(y0 - core[1]) <= FLUSH_UM:
            edges[name] = "south"
        else:
            loose.append(name)
    report.line("macros_flush", not loose, f"{len(edges)} macros flush with the north or south edge"
                + (f"; away from both: {', '.join(loose[:4])}" if loose else ""))

    # Macros that the plan names stand on its edge, turned to face its side
    wanted, faults = plan.macro_edges({name: component["master"] for name, component in design.components.items() if name in macros})
    report.line("macro_groups", not faults, f"{len(wanted)} macros placed by the plan's rows"
                + (f"; {'; '.join(faults[:3])}" if faults else ""))
    astray = [f"{name} on the {edges.get(name, 'no')} edge, planned {edge}" for name, (edge, _) in wanted.items() if edges.get(name) != edge]
    report.line("macro_edges", not astray, "every planned macro on its planned edge"
                + (f"; {', '.join(astray[:4])}" if astray else ""))
    wrong = []
    for name, edge in edges.items():
        orient = macros[name][4]
        if name in wanted and wanted[name][0] == edge:
            if orient != ORIENT_OF[(edge, wanted[name][1])]:
                wrong.append(f"{name} {orient} on the {edge} edge, pins facing {wanted[name][1]}")
        elif orient not in (NORTH_ORIENTS if edge == "north" else SOUTH_ORIENTS):
            wrong.append(f"{name} {orient} on the {edge} edge")
    report.line("macro_orientation", not wrong,
                "north R0/MY (N, FN), south MX/R180 (FS, S), by the side that the pins face" + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))

    bare = []
    for name, (x0, y0, x1, y1, *_) in macros.items():
        halo = design.components[name]["halo"]
        near = any(bx0 <= x1 + KEEPOUT_REACH_UM and bx1 >= x0 - KEEPOUT_REACH_UM and by0 <= y1 + KEEPOUT_REACH_UM and by1 >= y0 - KEEPOUT_REACH_UM
                   for bx0, by0, bx1, by1 in ((design.um(v) for v in box) for box in design.blockages))
        if not (halo and any(halo)) and not near:
            bare.append(name)
    report.line("keepouts", bool(design.blockages) and not bare,
                f"{len(design.blockages)} placement blockages; every macro needs a halo or a blockage beside it"
                + (f"; without: {', '.join(bare[:4])}" if bare else ""))


def side_of(design, pin):
    x, y = (design.um(value) for value in pin["place"])
    die = [design.um(value) for value in design.die]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pins(design, report, plan):
    wrong, unplaced, unknown = [], [], []
    signals = [pin for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        wanted = plan.side_of_pin(pin["name"].replace("\\", ""))
        if wanted is None:
            unknown.append(pin["name"])
        elif pin["place"] is None:
            unplaced.append(pin["name"])
        elif side_of(design, pin) != wanted:
            wrong.append(f"{pin['name']} {side_of(design, pin)}")
    report.line("pin_sides", bool(signals) and not (wrong or unplaced or unknown),
                f"{len(signals)} signal pins: pix_* north, res_* south, the rest west"
                + (f"; wrong side: {', '.join(wrong[:4])}" if wrong else "")
                + (f"; unplaced: {', '.join(unplaced[:4])}" if unplaced else "")
                + (f"; no planned side: {', '.join(unknown[:4])}" if unknown else ""))


def check_layers(design, report, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.line("routing_layers", top == TOP_SIGNAL_LAYER,
                f"MAX_ROUTING_LAYER is {top or 'not set'} (wanted {TOP_SIGNAL_LAYER})")
    high = [f"{pin['name']} on {layer}" for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
            for layer in pin["layers"] if (layer_number(layer) or 0) > layer_number(TOP_SIGNAL_LAYER)]
    report.line("signal_pin_layers", not high, f"signal pins at or below {TOP_SIGNAL_LAYER}"
                + (f"; above: {', '.join(high[:4])}" if high else ""))
    problems = []
    supplies = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    for net in sorted({pin["name"] for pin in supplies} | {"VDD", "VSS"}):
        layers = set(design.special.get(net, []))
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                problems.append(f"{net} has no {layer} strap")
    for pin in supplies:
        if SUPPLY_PIN_LAYER not in pin["layers"]:
            problems.append(f"supply pin {pin['name']} is not on {SUPPLY_PIN_LAYER}")
    if not supplies:
        problems.append("no supply pins")
    report.line("supply_layers", not problems, f"VDD and VSS straps on {' and '.join(SUPPLY_LAYERS)}, pins on {SUPPLY_PIN_LAYER}"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))


def trace_chains(design, chain_count):
    """Follows each chain from scan_in[i] through SI pins and the lockup latch to scan_out[i], across buffers and inverters."""
    pins_of = defaultdict(dict)
    port_net = {}
    for net, members in design.nets.items():
        for member in members:
            if len(member) < 2:
                continue
            if member[0] == "PIN":
                port_net[member[1]] = net
            else:
                pins_of[member[0]][member[1]] = net
    on_net = defaultdict(list)
    for instance, pins in pins_of.items():
        for pin, net in pins.items():
            on_net[net].append((instance, pin))
    master = {name: component["master"] for name, component in design.components.items()}

    def next_stages(net, sink, seen):
        """Chain inputs and the scan output that a net reaches through buffers and inverters alone."""
        found, visited, frontier = [], {net}, [net]
        while frontier:
            current = frontier.pop()
            if port_net.get(sink) == current:
                found.append((None, sink))
            for inst, pin in on_net[current]:
                if inst in seen:
                    continue
                if pin == "SI" and master[inst].startswith("SDF") or pin == "D" and master[inst].startswith("DLL"):
                    found.append((inst, pin))
                elif pin == "A" and REPEATER.match(master[inst]):
                    output = pins_of[inst].get("Y")
                    if output and output not in visited:
                        visited.add(output)
                        frontier.append(output)
        return found

    chains, faults = {}, []
    for index in range(chain_count):
        source, sink = f"scan_in[{index}]", f"scan_out[{index}]"
        net = port_net.get(source)
        if net is None:
            faults.append(f"{source} drives no net")
            continue
        flops, seen = [], set()
        while True:
            takers = next_stages(net, sink, seen)
            if len(takers) != 1:
                faults.append(f"chain {index} {'ends' if not takers else 'forks'} at net {net} after {len(flops)} flops")
                flops = None
                break
            inst, pin = takers[0]
            if inst is None:
                break
            seen.add(inst)
            if pin == "SI":
                flops.append(inst)
                net = pins_of[inst].get("QN") or pins_of[inst].get("Q")
            else:
                net = pins_of[inst].get("Q")
            if net is None:
                faults.append(f"chain {index} stops at {inst}, whose output has no net")
                flops = None
                break
        if flops is not None:
            chains[index] = flops
    return chains, faults


def check_scan(design, report, plan):
    if not design.nets:
        report.line("scan_chains", False, "the DEF has no NETS section to trace")
        return
    chains, faults = trace_chains(design, plan.chains)
    lengths = [len(flops) for flops in chains.values()]
    spread = (max(lengths) / min(lengths) - 1) if lengths and min(lengths) else 1.0
    report.line("scan_chains", len(chains) == plan.chains and not faults and spread <= plan.chain_spread,
                f"{len(chains)} of {plan.chains} chains traced, {min(lengths, default=0)} to {max(lengths, default=0)} flops "
                f"({spread:.1%} apart, at most {plan.chain_spread:.0%})" + (f"; {'; '.join(faults[:3])}" if faults else ""))

    chained = {inst for flops in chains.values() for inst in flops}
    flops = {name for name, component in design.components.items() if re.match(r"(S?DFF|SDF|DHL|DLL)", component["master"])}
    spare_flops = {name for name in flops if SPARE.match(name)}
    flops -= spare_flops
    scan_flops = {name for name in flops if design.components[name]["master"].startswith("SDF")}
    plain = sorted(name for name in flops - scan_flops if design.components[name]["master"] not in (RESET_SYNCHRONIZER_FLOP,)
                   and not design.components[name]["master"].startswith("DLL"))
    loose = sorted(scan_flops - chained)
    chained_spares = sorted(spare_flops & chained)
    report.line("full_scan", not plain and not loose and not chained_spares,
                f"{len(chained & scan_flops)} of {len(scan_flops)} scan flops on a chain; only the reset synchroniser "
                f"and {len(spare_flops - chained)} spare flops are left out"
                + (f"; plain flops: {', '.join(plain[:3])}" if plain else "") + (f"; unchained: {', '.join(loose[:3])}" if loose else "")
                + (f"; spare flops on a chain: {', '.join(chained_spares[:3])}" if chained_spares else ""))


def check_spares(design, report, core, sizes, plan):
    """Spare clusters by zone against the plan, each cluster's cells inside its zone."""
    zones = plan.zones(core)
    clusters = defaultdict(set)
    astray = []
    for name, component in design.components.items():
        match = re.match(r"^spare_([A-Z])(\d+)_", name)
        if not match:
            continue
        clusters[match.group(1)].add(match.group(2))
        if component["place"] is not None:
            width, height = sizes.get(component["master"], (0.0, 0.0))
            x = design.um(component["place"][0]) + width / 2
            y = design.um(component["place"][1]) + height / 2
            if zone_holding({match.group(1): zones.get(match.group(1), [])}, x, y) is None:
                astray.append(name)
    wanted = defaultdict(int)
    for zone, count, _ in plan.spares:
        wanted[zone] += count
    differ = [f"zone {zone} {len(clusters.get(zone, ()))} of {count}" for zone, count in sorted(wanted.items())
              if len(clusters.get(zone, ())) != count]
    differ += [f"zone {zone} {len(found)} unplanned" for zone, found in sorted(clusters.items()) if zone not in wanted]
    report.line("spare_clusters", not differ and not astray,
                f"{sum(len(found) for found in clusters.values())} spare clusters, {sum(wanted.values())} planned by zone"
                + (f"; {', '.join(differ[:4])}" if differ else "")
                + (f"; outside their zone: {', '.join(astray[:3])}" if astray else ""))


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def lef_files():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found = sorted(glob.glob(f"{home}/platforms/asap7/lef/*.lef"))
    if not found:
        raise Unreadable(f"no LEF files under {home}/platforms/asap7/lef")
    return found


def check(def_path, settings_paths, plan_file):
    report = Report()
    print(f"floorplan and scan of {def_path}, by the plan {plan_file}")
    try:
        plan = Plan(plan_file)
        sizes, blocks = lef_sizes(lef_files())
        settings = read_settings(settings_paths)
        design = Def(def_path)
        rows = core_box(design)
        core = core_of(design, rows, sizes)
        macros = macro_boxes(design, sizes, blocks)
    except (Unreadable, PlanError, KeyError, ValueError, IndexError) as error:
        report.line("read", False, str(error))
        return report
    report.line("read", True, f"{len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets")
    check_outline(design, report, core, plan)
    check_utilization(design, report, core, sizes)
    check_macros(design, report, core, macros, plan)
    check_pins(design, report, plan)
    check_layers(design, report, settings)
    check_scan(design, report, plan)
    check_spares(design, report, core, sizes, plan)
    return report


def self_test():
    """Each case under tests/cases/floorplan names, in its first lines, the checks that it must fail and pass."""
    cases = sorted((ROOT / "tests" / "cases" / "floorplan").glob("*.def"))
    passed = failed = 0
    for case in cases:
        head = case.read_text(errors="replace").splitlines()[:5]
        fails = [word for line in head if line.startswith("# fails:") for word in line.split(":", 1)[1].split()]
        passes = [word for line in head if line.startswith("# passes:") for word in line.split(":", 1)[1].split()]
        settings = case.with_suffix(".mk") if case.with_suffix(".mk").exists() else case.parent / "settings.mk"
        layout = next((line.split(":", 1)[1].strip() for line in head if line.startswith("# plan:")), "vpu")
        run = subprocess.run([sys.executable, __file__, "--def", str(case), "--settings", str(settings), "--plan", str(plan_path(layout))],
                             capture_output=True, text=True)
        verdicts = {line.split()[1]: line.split()[0] for line in run.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))}
        good = run.returncode != 0 and bool(fails) and all(verdicts.get(name) == "FAIL" for name in fails) \
            and all(verdicts.get(name) == "PASS" for name in passes)
        print(f"{'PASS' if good else 'FAIL'}  {case.name}: fails {' '.join(fails)}" + (f", passes {' '.join(passes)}" if passes else ""))
        if not good:
            print(run.stdout + run.stderr)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if cases and not failed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/placed.def", help="placed DEF")
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"], help="the flow's make settings")
    parser.add_argument("--plan", default=str(plan_path("vpu")), help="the layout's floorplan plan")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs under tests/cases/floorplan")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    report = check(args.def_path, args.settings, args.plan)
    print("floorplan check " + ("passed" if not report.failed else "FAILED: " + ", ".join(dict.fromkeys(report.failed))))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
