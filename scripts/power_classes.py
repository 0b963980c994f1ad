#!/usr/bin/env python3
"""Power and area of a routed layout by cell class, register clock gating and hold cells by endpoint."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_common import (BUFFER, CASES, INVERTER, LOCKUP_LATCH, PHYSICAL_ONLY, SPARE, Unreadable, core_box, core_of,
                          lef_files, read_layout, run_cases, verdict)
from layout_plan import Plan, PlanError, plan_path, zone_holding

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "hclk")


MACRO = re.compile(r"^(fakeram|fakeregfile)")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_NAME = re.compile(r"^(clock_trunk_|clock_tap_|clock_pad_|clock_feed_|clock_macro_|clkbuf_|clkload)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
THRESHOLDS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))

# Macro input pins by kind; the write mask counts as an enable
MACRO_PIN_KIND = {"wd_in": "data", "wdata_in": "data",
                  "addr_in": "address", "raddr_in": "address", "waddr_in": "address",
                  "ce_in": "enable", "we_in": "enable", "ren_in": "enable", "wen_in": "enable", "wmask_in": "enable"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
MACRO_GROUPS = ("firmware SRAM", "scaling SRAM", "register banks", "local store")
PIN_KINDS = ("data", "address", "enable")

CLASSES = ("macros", "clock network", "hold cells", "registers", "spares", "other logic", "physical")
SUBCLASSES = {"clock network": ("tree buffers", "clock gates"), "spares": ("unused", "used by a change")}
HOLD_CLASSES = ("macro inputs", "scan links", "functional flop to flop", "ports", "other")
DRIVER_WORDS = {"register": "a register", "macro": "a macro", "port": "an input port", "logic": "logic",
                "undriven": "no driver", "loop": "a loop"}
# Cells visited from one logic input before its endpoints count as unknown
CONE_LIMIT = 50000

RULES = (
    ("macros", "CLASS BLOCK masters of the LEF (fakeram*, fakeregfile*)"),
    ("clock network", "buffers, inverters and ICG* cells met by tracing clk and hclk down to clock pins"),
    ("hold cells", "holdN instances and HB* delay cells of any name, not on a clock net"),
    ("registers", "cells with a clock pin (SDF*, DFF*, DLL*, DHL*, ASYNC*), clock gates and spares aside"),
    ("spares", "spare_* instances; used when an output reaches, through spares, another cell or a port"),
    ("other logic", "every other cell that is not row filling"),
    ("physical", "TAPCELL*, FILLER*, DECAP* masters, with no power"),
)


# Readers

def read_power(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the power report {path}: {error.strerror}")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise Unreadable(f"the power report {path} is empty")
    number, header = rows[0]
    names = header.split("\t")
    missing = [name for name in COLUMNS if name not in names]
    extra = [name for name in names if name not in COLUMNS]
    if missing or extra or len(names) != len(set(names)):
        raise Unreadable(f"{path}:{number}: the header must name the columns {' '.join(COLUMNS)}"
                         + (f"; missing {' '.join(missing)}" if missing else "")
                         + (f"; unknown {' '.join(extra)}" if extra else ""))
    at = {name: names.index(name) for name in COLUMNS}

    power = {}
    for number, line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(names):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields where the header has {len(names)}")
        name, master = fields[at["instance"]].strip(), fields[at["cell"]].strip()
        if not name or not master:
            raise Unreadable(f"{path}:{number}: no instance or cell name")
        values = []
        for column in COLUMNS[2:]:
            text = fields[at[column]]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            # Liberty's internal energy may be below zero for a cell whose
            # output is driven by its input, so only that column may be
            if not math.isfinite(value) or (value < 0 and column not in ("internal_w", "total_w")):
                raise Unreadable(f"{path}:{number}: {column} of {name} is not a number of watts: '{text}'")
            values.append(value)
        internal, switching, leakage, total = values
        # The report rounds each part apart, about one part in ten million
        if abs(total - internal - switching - leakage) > 1e-4 * total + 1e-12:
            raise Unreadable(f"{path}:{number}: total_w of {name} is not the sum of its parts")
        if name in power:
            raise Unreadable(f"{path}:{number}: {name} is listed twice")
        power[name] = (master, internal, switching, leakage)
    if not power:
        raise Unreadable(f"the power report {path} has a header and no rows")
    return power


def lef_pins(paths):
    """Direction and use of each pin of each master, bus pins bit by bit."""
    pins, macro, pin = {}, None, None
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = ["", "SIGNAL"]
            elif macro and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                pins[macro][pin][words[0] == "USE"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


# Lines that open with '#' are notes in the bad-input files, never Verilog
NOTE = re.compile(r"^#[^\n]*$", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    """A flat structural Verilog module, each connection bit by bit on the LEF's pins."""

    def __init__(self, path, lef):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"cannot read the netlist {path}: {error.strerror}")
        self.path = path
        self.lef = lef
        self.tokens = TOKEN.findall(COMMENT.sub(" ", NOTE.sub("", text)))
        self.at = 0
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.aliases = []
        self._read()
        if not self.masters:
            raise Unreadable(f"the netlist {path} has no cell instances")
        self._connect()

    # Parsing

    def _next(self):
        if self.at >= len(self.tokens):
            raise Unreadable(f"{self.path}: the module ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def _expect(self, wanted):
        token = self._next()
        if token != wanted:
            raise Unreadable(f"{self.path}: cannot read the netlist, '{wanted}' expected where '{token}' stands")

    def _read(self):
        if "module" not in self.tokens:
            raise Unreadable(f"{self.path}: cannot read the netlist, no module in it")
        self.at = self.tokens.index("module") + 1
        self.module = self._next()
        while self._next() != ";":
            pass
        while True:
            token = self._next()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                self._declaration(token)
            elif token == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                if len(left) != len(right):
                    raise Unreadable(f"{self.path}: an assign of {len(right)} bits to {len(left)}")
                self.aliases += [(a, b) for a, b in zip(left, right) if a and b]
            else:
                self._instance(token)

    def _declaration(self, kind):
        bounds = None
        while True:
            token = self._next()
            if token == ";":
                return
            if token == "[":
                msb = self._number()
                self._expect(":")
                lsb = self._number()
                self._expect("]")
                bounds = (msb, lsb)
            elif token != ",":
                name = token.lstrip("\\")
                if bounds:
                    self.ranges[name] = bounds
                if kind in ("input", "output", "inout"):
                    for bit in self._bits(name, bounds):
                        self.ports[bit] = kind

    def _number(self):
        token = self._next()
        if not token.isdigit():
            raise Unreadable(f"{self.path}: cannot read the netlist, a number expected where '{token}' stands")
        return int(token)

    @staticmethod
    def _bits(name, bounds):
        if bounds is None:
            return [name]
        first, last = bounds
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def _expression(self):
        """Net bits of a connection, most significant first; None for a constant bit."""
        token = self._next()
        if token == "{":
            bits = []
            while True:
                bits += self._expression()
                token = self._next()
                if token == "}":
                    return bits
                if token != ",":
                    raise Unreadable(f"{self.path}: cannot read a concatenation at '{token}'")
        if token[0].isdigit():
            return [None] * (int(token.split("'")[0]) if "'" in token else 32)
        if not (token[0] in "\\_" or token[0].isalpha()):
            raise Unreadable(f"{self.path}: cannot read a connection at '{token}'")
        name = token.lstrip("\\")
        if self.at < len(self.tokens) and self.tokens[self.at] == "[":
            self.at += 1
            first = self._number()
            token = self._next()
            if token == "]":
                return [f"{name}[{first}]"]
            if token != ":":
                raise Unreadable(f"{self.path}: cannot read a part select of {name}")
            last = self._number()
            self._expect("]")
            return self._bits(name, (first, last))
        return self._bits(name, self.ranges.get(name))

    def _instance(self, master):
        name = self._next().lstrip("\\")
        if master not in self.lef:
            raise Unreadable(f"{self.path}: no LEF macro {master} for instance {name}")
        if name in self.masters:
            raise Unreadable(f"{self.path}: instance {name} appears twice")
        self._expect("(")
        pins = self.lef[master]
        connected = {}
        while True:
            token = self._next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise Unreadable(f"{self.path}: cannot read the connections of {name} at '{token}'")
            pin = self._next()
            self._expect("(")
            bits = [] if self.tokens[self.at] == ")" else self._expression()
            self._expect(")")
            if not bits:
                continue
            if pin in pins and len(bits) == 1:
                members = [pin]
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in pins
                                  if key.startswith(pin + "[") and key[len(pin) + 1:-1].isdigit()), reverse=True)
                if len(indices) != len(bits):
                    raise Unreadable(f"{self.path}: pin {pin} of {name} ({master}) has {len(indices)} bits in the LEF, "
                                     f"{len(bits)} connected")
                members = [f"{pin}[{index}]" for index in indices]
            connected.update((member, bit) for member, bit in zip(members, bits) if bit)
        self._expect(";")
        self.masters[name] = master
        self.pins[name] = connected

    # Connectivity

    def _connect(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net] = parent.get(parent[net], parent[net])
            return net

        for left, right in self.aliases:
            parent[root(left)] = root(right)
        self.net_of = {bit: root(bit) for bit in self.ports}
        self.output_ports = defaultdict(list)
        self.driver = {}
        for bit, kind in self.ports.items():
            if kind == "output":
                self.output_ports[root(bit)].append(bit)
            elif kind == "input":
                self.driver[root(bit)] = (None, bit)
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, connected in self.pins.items():
            directions = self.lef[self.masters[name]]
            self.inputs[name], self.outputs[name] = {}, {}
            for pin, net in connected.items():
                net = root(net)
                direction = directions[pin][0]
                if direction == "OUTPUT":
                    if net in self.driver:
                        other = self.driver[net]
                        raise Unreadable(f"{self.path}: net {net} has two drivers, {name} and {other[0] or other[1]}")
                    self.driver[net] = (name, pin)
                    self.outputs[name][pin] = net
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                    self.inputs[name][pin] = net


# Layout

def zone_bounds(design, sizes, plan):
    """Boxes of each zone in um, as the flow's zone script cuts them from the layout's plan."""
    return plan.zones(core_of(design, core_box(design), sizes))


def zones_of(design, sizes, bounds):
    zones = {}
    for name, component in design.components.items():
        if component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre_x, centre_y = design.um(x) + width / 2, design.um(y) + height / 2
        zone = zone_holding(bounds, centre_x, centre_y)
        if zone is None:
            zone = min(bounds, key=lambda zone_name: min(max(0.0, x0 - centre_x, centre_x - x1) + max(0.0, y0 - centre_y, centre_y - y1)
                                                         for x0, y0, x1, y1 in bounds[zone_name]))
        zones[name.replace("\\", "")] = zone
    return zones


# Cell kinds

class Kinds:
    def __init__(self, lef, blocks):
        self.lef = lef
        self.blocks = blocks

    def macro(self, master):
        return master in self.blocks or bool(MACRO.match(master))

    def clock_pin(self, master, pin):
        if self.macro(master):
            return pin in MACRO_CLOCK_PINS
        return self.lef.get(master, {}).get(pin, ("", ""))[1] == "CLOCK"

    def register(self, master):
        if CLOCK_GATE.match(master) or self.macro(master):
            return False
        return bool(SEQUENTIAL.match(master)) or any(use == "CLOCK" for _, use in self.lef.get(master, {}).values())


def macro_group(name, master):
    if master == "fakeram7_64x256" and name.startswith("u_fetch."):
        return "firmware SRAM"
    if master == "fakeram7_64x256" and name.startswith("u_bfly."):
        return "scaling SRAM"
    return {"fakeregfile_64x64": "register banks", "fakeram_256x64": "local store"}.get(master, master)


# Clock network

def trace_clocks(netlist, kinds):
    """Tree cells and clock gates met from the clock ports, and the gate (or None) above each clock pin."""
    cells, reached, stray = {}, {}, []
    for port in CLOCK_PORTS:
        if netlist.ports.get(port) != "input":
            raise Unreadable(f"the netlist has no input port {port} to trace the clock from")
        frontier, seen = [(netlist.net_of[port], None)], set()
        while frontier:
            net, gate = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in netlist.loads.get(net, ()):
                master = netlist.masters[cell]
                if CLOCK_GATE.match(master) and kinds.clock_pin(master, pin):
                    cells[cell] = ("clock gates", port)
                    frontier += [(out, cell) for out in netlist.outputs[cell].values()]
                elif BUFFER.match(master) or INVERTER.match(master):
                    cells[cell] = ("tree buffers", port)
                    frontier += [(out, gate) for out in netlist.outputs[cell].values()]
                elif kinds.clock_pin(master, pin):
                    reached.setdefault(cell, []).append((port, gate))
                else:
                    stray.append((cell, pin, port))
    return cells, reached, stray


# Classes

def spares_in_use(netlist, spares):
    """Spares whose outputs reach, through other spares, a cell that is not a spare or a port."""
    feeds = defaultdict(set)
    used = set()
    for name in spares:
        for net in netlist.outputs.get(name, {}).values():
            if net in netlist.output_ports:
                used.add(name)
            for load, _ in netlist.loads.get(net, ()):
                if load in spares:
                    feeds[load].add(name)
                else:
                    used.add(name)
    frontier = list(used)
    while frontier:
        for name in feeds[frontier.pop()] - used:
            used.add(name)
            frontier.append(name)
    return used


def classify(power, netlist, kinds, clock_cells):
    spares = {name for name in power if name.startswith("spare_")}
    used = spares_in_use(netlist, spares)
    classes = {}
    for name, (master, *_) in power.items():
        if kinds.macro(master):
            classes[name] = ("macros", "")
        elif PHYSICAL_ONLY.match(master):
            classes[name] = ("physical", "")
        elif name in spares:
            classes[name] = ("spares", "used by a change" if name in used else "unused")
        elif name in clock_cells:
            classes[name] = ("clock network", clock_cells[name][0])
        elif HOLD_NAME.match(name) or DELAY_CELL.match(master):
            classes[name] = ("hold cells", "")
        elif kinds.register(master):
            classes[name] = ("registers", "")
        else:
            classes[name] = ("other logic", "")
    return classes


class Sum:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.by_threshold = defaultdict(lambda: [0, 0.0])

    def add(self, area, internal, switching, leakage, threshold):
        self.cells += 1
        self.area += area
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.by_threshold[threshold][0] += 1
        self.by_threshold[threshold][1] += area

    @property
    def dynamic(self):
        return self.internal + self.switching


# Hold chains

class HoldTrace:
    def __init__(self, netlist, kinds, classes, zones):
        self.netlist = netlist
        self.kinds = kinds
        self.classes = classes
        self.zones = zones
        self.hold = {name for name, (group, _) in classes.items() if group == "hold cells"}
        self.cone_cache = {}
        self.launch_cache = {}

    def master(self, cell):
        return self.netlist.masters[cell]

    def passes(self, cell):
        """Hold cells and plain buffers off the clock, which we trace through."""
        return cell in self.hold or (BUFFER.match(self.master(cell)) is not None
                                     and self.classes.get(cell, ("",))[0] != "clock network")

    def single_input(self, cell):
        inputs = self.netlist.inputs[cell]
        return next(iter(inputs.values())) if len(inputs) == 1 else None

    def combinational(self, cell):
        master = self.master(cell)
        return not (self.kinds.register(master) or self.kinds.macro(master) or CLOCK_GATE.match(master))

    def heads(self):
        """Hold cells with no hold cell before them through buffers."""
        found = []
        for cell in sorted(self.hold):
            net, head, seen = self.single_input(cell), True, set()
            while net is not None and net not in seen:
                seen.add(net)
                driver = self.netlist.driver.get(net)
                if driver is None or driver[0] is None or not self.passes(driver[0]):
                    break
                if driver[0] in self.hold:
                    head = False
                    break
                net = self.single_input(driver[0])
            if head:
                found.append(cell)
        return found

    def source(self, head):
        """What drives the chain, back through buffers and inverters."""
        net, seen = self.single_input(head), set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("undriven", net)
            cell = driver[0]
            if cell is None:
                return ("port", driver[1])
            master = self.master(cell)
            if not (self.passes(cell) or INVERTER.match(master)) or self.single_input(cell) is None:
                if self.kinds.register(master):
                    return ("register", cell)
                if self.kinds.macro(master):
                    return ("macro", cell)
                return ("logic", cell)
            net = self.single_input(cell)
        return ("undriven", net)

    def forward(self, head):
        """Hold cells, buffers and end pins of a chain."""
        members, buffers, sinks = [head], [], []
        frontier, seen = list(self.netlist.outputs[head].values()), set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks += [("port", port) for port in self.netlist.output_ports.get(net, ())]
            for cell, pin in self.netlist.loads.get(net, ()):
                if self.passes(cell):
                    (members if cell in self.hold else buffers).append(cell)
                    frontier += self.netlist.outputs[cell].values()
                else:
                    sinks.append((cell, pin))
        return members, buffers, sinks

    def endpoint(self, cell, pin):
        """Class and sub-class of a pin where a path ends, and its register's zone for flop to flop."""
        if cell == "port":
            return "ports", "to an output port", None
        master = self.master(cell)
        base = pin.split("[")[0]
        if self.kinds.macro(master):
            if base in MACRO_PIN_KIND:
                return "macro inputs", f"{macro_group(cell, master)} {MACRO_PIN_KIND[base]}", None
            return "other", f"{master} pin {base}", None
        if self.kinds.register(master):
            if pin == "SI":
                return "scan links", "Q/QN to SI", None
            if LOCKUP_LATCH.match(master) and pin == "D":
                return "scan links", "to the lockup latch", None
            if pin == "D":
                return "functional flop to flop", None, self.zones.get(cell)
            return "other", f"register pin {pin}", None
        if CLOCK_GATE.match(master):
            return "other", f"clock gate pin {pin}", None
        return "other", f"{master.split('_ASAP7')[0]} pin {pin}", None

    def cone(self, cell):
        """Endpoints that a logic cell's outputs reach through logic."""
        if cell in self.cone_cache:
            return self.cone_cache[cell]
        ends, seen_cells = [], {cell}
        frontier = list(self.netlist.outputs[cell].values())
        seen = set(frontier)
        while frontier and len(seen_cells) < CONE_LIMIT:
            net = frontier.pop()
            ends += [("port", port) for port in self.netlist.output_ports.get(net, ())]
            for load, pin in self.netlist.loads.get(net, ()):
                if not self.combinational(load):
                    ends.append((load, pin))
                elif load not in seen_cells:
                    seen_cells.add(load)
                    for out in self.netlist.outputs[load].values():
                        if out not in seen:
                            seen.add(out)
                            frontier.append(out)
        result = [self.endpoint(*end) for end in ends] if not frontier else None
        self.cone_cache[cell] = result
        return result

    def launch_zones(self, cell):
        """Zones of the registers and macros in a logic cell's fan-in."""
        if cell in self.launch_cache:
            return self.launch_cache[cell]
        zones, seen_cells, frontier = set(), {cell}, [cell]
        while frontier and len(seen_cells) < CONE_LIMIT:
            for net in self.netlist.inputs[frontier.pop()].values():
                driver = self.netlist.driver.get(net)
                if driver is None or driver[0] is None or driver[0] in seen_cells:
                    continue
                seen_cells.add(driver[0])
                if self.combinational(driver[0]):
                    frontier.append(driver[0])
                elif driver[0] in self.zones:
                    zones.add(self.zones[driver[0]])
        self.launch_cache[cell] = zones
        return zones

    def sink_classes(self, sink):
        """One vote for a chain's end pin; a logic input votes as most of the endpoints behind it."""
        cell, pin = sink
        through_logic = cell != "port" and self.combinational(cell)
        if through_logic:
            ends = self.cone(cell)
            if ends is None:
                return ("other", f"logic cone over {CONE_LIMIT} cells", None), True
            if not ends:
                return ("other", "logic that reaches no endpoint", None), True
            group = majority([end[0] for end in ends])
            within = [end for end in ends if end[0] == group]
            if group == "functional flop to flop":
                return (group, None, {end[2] for end in within}), True
            return (group, majority([end[1] for end in within]), None), True
        group, sub, zone = self.endpoint(cell, pin)
        return (group, sub, {zone} if zone else set()), False

    def chains(self):
        found, placed = [], set()
        for head in self.heads():
            members, buffers, sinks = self.forward(head)
            placed.update(members)
            kind, driver = self.source(head)
            if kind in ("register", "macro"):
                launch = {self.zones.get(driver)} - {None}
            else:
                launch = self.launch_zones(driver) if kind == "logic" else set()
            votes, through = [], 0
            for sink in sinks:
                (group, sub, capture), logic = self.sink_classes(sink)
                through += logic
                if group == "functional flop to flop":
                    if not launch:
                        sub = "no launching register"
                    else:
                        sub = "same zone" if len(launch | capture) == 1 else "across zones"
                votes.append((group, sub))
            if kind == "port":
                group, sub = "ports", "from an input port"
            elif not votes:
                group, sub = "other", "chain that reaches no pin"
            else:
                group = majority([vote[0] for vote in votes])
                sub = majority([vote[1] for vote in votes if vote[0] == group])
            found.append({"head": head, "members": members, "buffers": buffers, "sinks": sinks,
                          "source": (kind, driver), "class": group, "sub": sub, "through_logic": through,
                          "mixed": len({vote[0] for vote in votes}) > 1})
        for cell in sorted(self.hold - placed):
            found.append({"head": cell, "members": [cell], "buffers": [], "sinks": [], "source": ("loop", None),
                          "class": "other", "sub": "hold cells in a loop", "through_logic": 0, "mixed": False})
        return found


def majority(votes):
    """Most common vote; a tie goes to the class listed first."""
    counts = Counter(votes)
    order = {name: at for at, name in enumerate(HOLD_CLASSES)}
    return min(counts, key=lambda vote: (-counts[vote], order.get(vote, len(order)), str(vote)))


# Tables

def significant(value, digits=4):
    if value == 0:
        return "0"
    decimals = max(0, digits - 1 - math.floor(math.log10(abs(value))))
    return f"{value:.{decimals}f}"


def milliwatts(watts):
    return significant(watts * 1e3)


class Table:
    def __init__(self, title, columns, numeric_from=1):
        self.title = title
        self.columns = columns
        self.numeric_from = numeric_from
        self.rows = []

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def text(self):
        shown, previous = [], None
        for row in self.rows:
            # Sub-class rows leave the class to the row above
            shown.append([""] + row[1:] if row[1] and row[0] == previous else row)
            previous = row[0]
        widths = [max(len(row[at]) for row in [self.columns] + shown) for at in range(len(self.columns))]
        lines = [self.title, ""]
        for row in [self.columns] + shown:
            cells = [cell.rjust(width) if at >= self.numeric_from else cell.ljust(width)
                     for at, (cell, width) in enumerate(zip(row, widths))]
            lines.append("  ".join(cells).rstrip())
        return "\n".join(lines)

    def write(self, path):
        Path(path).write_text("".join("\t".join(row) + "\n" for row in [self.columns] + self.rows))


def class_tables(power, classes, sizes):
    sums = defaultdict(Sum)
    for name, (master, internal, switching, leakage) in power.items():
        group, sub = classes[name]
        threshold = THRESHOLD.search(master)
        keys = [(group, ""), ("all instances", "")]
        keys += [(group, sub)] if sub else []
        keys += [("standard cells", "")] if group != "macros" else []
        for key in keys:
            sums[key].add(sizes[master][0] * sizes[master][1], internal, switching, leakage,
                          threshold.group(1) if threshold else "none")

    power_table = Table("Power and area by class (dynamic is internal plus switching power)",
                        ["class", "sub-class", "cells", "area_um2", "dynamic_mW", "leakage_mW", "total_mW"], 2)
    threshold_table = Table("Standard cells and area by threshold voltage",
                            ["class", "sub-class"] + [f"{label}_{unit}" for _, label in THRESHOLDS
                                                       for unit in ("cells", "um2")], 2)
    order = []
    for group in CLASSES:
        order.append((group, ""))
        order += [(group, sub) for sub in SUBCLASSES.get(group, ())]
    order += [("standard cells", ""), ("all instances", "")]
    for group, sub in order:
        total = sums.get((group, sub), Sum())
        if group == "physical":
            power_table.add(group, sub, total.cells, f"{total.area:.2f}", "-", "-", "-")
        else:
            power_table.add(group, sub, total.cells, f"{total.area:.2f}", milliwatts(total.dynamic),
                            milliwatts(total.leakage), milliwatts(total.dynamic + total.leakage))
        if group not in ("macros", "all instances"):
            cells = []
            for suffix, _ in THRESHOLDS:
                count, area = total.by_threshold.get(suffix, (0, 0.0))
                cells += [count, f"{area:.2f}"]
            threshold_table.add(group, sub, *cells)
    return power_table, threshold_table


def gating_table(power, classes, reached):
    units = defaultdict(lambda: {"gated": [0, 0.0], "ungated": [0, 0.0], "untraced": [0, 0.0], "hclk": 0})
    for name, (group, _) in classes.items():
        if group != "registers":
            continue
        _, internal, switching, _ = power[name]
        ways = reached.get(name, [])
        way = "untraced" if not ways else "gated" if any(gate for _, gate in ways) else "ungated"
        unit = units[name.split(".")[0] if "." in name else "(top level)"]
        unit[way][0] += 1
        unit[way][1] += internal + switching
        unit["hclk"] += any(port == "hclk" for port, _ in ways)
    table = Table("Registers behind a clock gate, by unit (dynamic power includes the clock pins)",
                  ["unit", "registers", "gated", "gated_dynamic_mW", "ungated", "ungated_dynamic_mW",
                   "untraced", "on_hclk", "gated_share"], 1)
    total = {"gated": [0, 0.0], "ungated": [0, 0.0], "untraced": [0, 0.0], "hclk": 0}
    for name in sorted(units, key=lambda unit: (unit.startswith("("), unit)):
        unit = units[name]
        for way in ("gated", "ungated", "untraced"):
            total[way][0] += unit[way][0]
            total[way][1] += unit[way][1]
        total["hclk"] += unit["hclk"]
        table.add(name, *gating_cells(unit))
    table.add("all units", *gating_cells(total))
    return table, total


def gating_cells(unit):
    count = unit["gated"][0] + unit["ungated"][0] + unit["untraced"][0]
    return (count, unit["gated"][0], milliwatts(unit["gated"][1]), unit["ungated"][0], milliwatts(unit["ungated"][1]),
            unit["untraced"][0], unit["hclk"], f"{unit['gated'][0] / count:.1%}" if count else "-")


def hold_table(chains, masters, sizes):
    subs = {"macro inputs": [f"{group} {kind}" for group in MACRO_GROUPS for kind in PIN_KINDS],
            "scan links": ["Q/QN to SI", "to the lockup latch"],
            "functional flop to flop": ["same zone", "across zones"],
            "ports": ["from an input port", "to an output port"],
            "other": []}
    tally = defaultdict(lambda: [0, 0, 0, 0.0])
    for chain in chains:
        if chain["sub"] not in subs[chain["class"]]:
            subs[chain["class"]].append(chain["sub"])
        area = sum(sizes[masters[cell]][0] * sizes[masters[cell]][1] for cell in chain["members"])
        for key in ((chain["class"], chain["sub"]), (chain["class"], ""), ("all chains", "")):
            row = tally[key]
            row[0] += 1
            row[1] += chain["mixed"]
            row[2] += len(chain["members"])
            row[3] += area
    table = Table("Hold cells by the endpoint that their chain serves",
                  ["class", "sub-class", "chains", "mixed_chains", "hold_cells", "area_um2"], 2)
    for group in HOLD_CLASSES:
        for sub in [""] + subs[group]:
            count, mixed, cells, area = tally.get((group, sub), (0, 0, 0, 0.0))
            table.add(group, sub, count, mixed, cells, f"{area:.2f}")
    count, mixed, cells, area = tally.get(("all chains", ""), (0, 0, 0, 0.0))
    table.add("all chains", "", count, mixed, cells, f"{area:.2f}")
    return table


# Checks of the inputs against each other

def match_instances(power, netlist, placed):
    def names(found):
        return f"{len(found)}: {', '.join(sorted(found)[:5])}"

    missing = [name for name, (master, *_) in power.items()
               if name not in netlist.masters and not PHYSICAL_ONLY.match(master)]
    if missing:
        raise Unreadable(f"instances in the power report but not in the netlist, {names(missing)}")
    missing = [name for name in netlist.masters if name not in power]
    if missing:
        raise Unreadable(f"instances in the netlist but not in the power report, {names(missing)}")
    differ = [name for name, master in netlist.masters.items() if power[name][0] != master]
    if differ:
        raise Unreadable(f"instances whose cell differs between the netlist and the power report, {names(differ)}")
    missing = [name for name in power if name not in placed]
    if missing:
        raise Unreadable(f"instances in the power report but not in the DEF, {names(missing)}")
    missing = [name for name in placed if name not in power]
    if missing:
        raise Unreadable(f"instances in the DEF but not in the power report, {names(missing)}")
    differ = [name for name, master in placed.items() if power[name][0] != master]
    if differ:
        raise Unreadable(f"instances whose cell differs between the DEF and the power report, {names(differ)}")


def read_inputs(args):
    power = read_power(args.power)
    try:
        design, sizes, blocks = read_layout(args.def_path)
    except (ValueError, IndexError) as error:
        raise Unreadable(f"cannot read the DEF {args.def_path}: {error}")
    if not design.components:
        raise Unreadable(f"the DEF {args.def_path} has no components")
    lef = lef_pins(lef_files())
    netlist = Netlist(args.netlist, lef)
    placed = {name.replace("\\", ""): component["master"] for name, component in design.components.items()}
    match_instances(power, netlist, placed)
    bounds = zone_bounds(design, sizes, Plan(args.plan))
    zones = zones_of(design, sizes, bounds)
    unplaced = sorted(name for name in netlist.masters if name not in zones)
    if unplaced:
        raise Unreadable(f"{len(unplaced)} cells of the netlist are not placed in the DEF: {', '.join(unplaced[:5])}")
    return power, design, sizes, blocks, lef, netlist, bounds, zones


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", help="sign-off's instance power report (TSV, watts)")
    parser.add_argument("--netlist", help="the routed Verilog netlist")
    parser.add_argument("--def", dest="def_path", help="the routed DEF")
    parser.add_argument("--plan", default=str(plan_path("vpu")), help="the layout's floorplan plan")
    parser.add_argument("--out", help="folder for a TSV copy of each table")
    parser.add_argument("--self-test", action="store_true", help="run the small layout and the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.power and args.netlist and args.def_path and args.out):
        parser.error("--power, --netlist, --def and --out are required")

    try:
        power, design, sizes, blocks, lef, netlist, bounds, zones = read_inputs(args)
        kinds = Kinds(lef, blocks)
        clock_cells, reached, stray = trace_clocks(netlist, kinds)
        classes = classify(power, netlist, kinds, clock_cells)
        hold = HoldTrace(netlist, kinds, classes, zones)
        chains = hold.chains()
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
    except (Unreadable, PlanError, OSError) as error:
        return verdict("power_classes", False, f"cannot classify: {error}")

    report(args, power, design, sizes, netlist, bounds, clock_cells, reached, stray, classes, chains, out)
    return 0


# Report

def report(args, power, design, sizes, netlist, bounds, clock_cells, reached, stray, classes, chains, out):
    masters = {name: entry[0] for name, entry in power.items()}
    print(f"Power classes of {args.def_path}")
    print(f"  {len(power)} instances in {args.power}, {len(netlist.masters)} cells in {args.netlist}, "
          f"{len(design.components)} components in the DEF")
    print("  zones (um, x then y): " + ", ".join(
        f"{zone} " + " and ".join(f"{x0:.3f} to {x1:.3f}, {y0:.3f} to {y1:.3f}" for x0, y0, x1, y1 in boxes)
        for zone, boxes in bounds.items()))
    print()

    power_table, threshold_table = class_tables(power, classes, sizes)
    print(power_table.text())
    print()
    for group, rule in RULES:
        print(f"  # {group}: {rule}")
    print("  The registers' internal power includes that of their clock pins, which the report does not split")
    print("  out. Each cell's switching power is that of the net it drives, so the clock nets (wires and clock")
    print("  pin capacitance) stand in the clock network rows.")
    print("  Row filling carries no power in the report and stands with count and area only.")
    loaded = [name for name, (group, _) in classes.items() if group == "physical" and sum(power[name][1:]) > 0]
    if loaded:
        print(f"  Odd: {len(loaded)} row filling cells have power in the report, e.g. {', '.join(sorted(loaded)[:3])}.")
    unsuffixed = [name for name, (group, _) in classes.items() if group != "macros" and not THRESHOLD.search(masters[name])]
    if unsuffixed:
        print(f"  {len(unsuffixed)} standard cells have no threshold suffix and stand in no threshold column.")
    print()
    print(threshold_table.text())
    print()

    gating, total = gating_table(power, classes, reached)
    print(gating.text())
    print()
    print("  A register is gated when its clock pin, traced up through buffers and inverters, meets an ICG* cell.")
    print("  Its dynamic power includes its clock pin's; the report cannot split it.")
    if total["untraced"][0]:
        untraced = sorted(name for name, (group, _) in classes.items() if group == "registers" and name not in reached)
        print(f"  Odd: {len(untraced)} registers get no clock from clk or hclk: {', '.join(untraced[:5])}")
    print()

    hold = hold_table(chains, masters, sizes)
    print(hold.text())
    print()
    print("  A chain starts at a hold cell with no hold cell before it (through buffers) and runs on through hold")
    print("  cells and plain buffers to the pins it reaches. A logic input counts as the class of most endpoints")
    print("  that its logic reaches; a chain counts under the class of most of its pins, a tie under the class")
    print("  listed first, and a chain from an input port counts under ports. Flop to flop is the same zone when")
    print("  the launching registers (the chain's driver, or the registers and macros feeding its logic) and the")
    print("  capturing ones lie in one zone.")
    print("  Macro groups: firmware SRAM and scaling SRAM are fakeram7_64x256 (u_fetch, u_bfly), register banks")
    print("  fakeregfile_64x64, local store fakeram_256x64. Pins: data wd_in, wdata_in; address addr_in, raddr_in,")
    print("  waddr_in; enable ce_in, we_in, ren_in, wen_in and the write mask wmask_in.")
    through = Counter(chain["class"] for chain in chains if chain["through_logic"])
    buffered = sum(1 for chain in chains if chain["buffers"])
    print(f"  Chains that reach endpoints through logic: {sum(through.values())} ("
          + ", ".join(f"{count} {group}" for group, count in through.most_common()) + ")")
    print(f"  Chains that pass buffers other than hold cells: {buffered}")
    sources = Counter((chain["class"], chain["source"][0]) for chain in chains)
    for group in HOLD_CLASSES:
        kinds = [f"{count} from {DRIVER_WORDS.get(kind, kind)}" for (each, kind), count in sorted(sources.items())
                 if each == group]
        if kinds:
            print(f"  Drivers of the {group} chains: {', '.join(kinds)}")
    into_port = [chain for chain in chains if any(sink[0] == "port" for sink in chain["sinks"])]
    late = [chain for chain in into_port
            if any(netlist.driver.get(netlist.net_of[sink[1]], (None,))[0] in chain["members"] for sink in chain["sinks"] if sink[0] == "port")]
    if late:
        print(f"  Odd: {len(late)} of {len(into_port)} chains to an output port end in a hold cell that drives the port")
        print("  itself, so the hold cells lie between the port buffer and the port.")
    others = [chain for chain in chains if chain["class"] == "other"]
    rows = []
    for chain in others:
        sinks = ", ".join(f"{cell}/{pin}" if cell != "port" else pin for cell, pin in chain["sinks"][:3])
        rows.append([chain["head"], chain["sub"], str(len(chain["members"])), sinks])
    if rows:
        print(f"  Other chains, by first hold cell (all {len(rows)} in hold_other.tsv):")
        for row in rows[:20]:
            print(f"    {row[0]}  {row[1]}  {row[2]} hold cells  to {row[3]}")
    print()

    print("Checks on the way")
    named = sorted(name for name in netlist.masters if CLOCK_NAME.match(name) and name not in clock_cells)
    print(f"  clock cells by tracing: {len(clock_cells)}; named like clock cells but off the clock nets: {len(named)}"
          + (f" ({', '.join(named[:5])})" if named else ""))
    unnamed = sorted(name for name in clock_cells if not CLOCK_NAME.match(name) and not CLOCK_GATE.match(masters[name]))
    print(f"  tree cells without a clock tree name: {len(unnamed)}" + (f" ({', '.join(unnamed[:5])})" if unnamed else ""))
    print(f"  clock nets feeding pins other than clock pins: {len(stray)}"
          + (f" ({', '.join(f'{cell}/{pin}' for cell, pin, _ in stray[:5])})" if stray else ""))
    twice = sorted(name for name, ways in reached.items() if len({port for port, _ in ways}) > 1)
    if twice:
        print(f"  Odd: {len(twice)} clock pins reached from both clocks: {', '.join(twice[:5])}")
    macros = Counter(masters[name] for name, (group, _) in classes.items() if group == "macros")
    print(f"  macros: {sum(macros.values())} (" + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) + ")")
    macro_clocks = sorted(name for name, (group, _) in classes.items() if group == "macros" and name not in reached)
    if macro_clocks:
        print(f"  Odd: {len(macro_clocks)} macros get no clock: {', '.join(macro_clocks[:5])}")
    spares = [name for name, (group, sub) in classes.items() if group == "spares"]
    misnamed = sorted(name for name in spares if not SPARE.match(name))
    used = Counter(masters[name].split("_ASAP7")[0] for name in spares if classes[name][1] == "used by a change")
    print(f"  spares: {len(spares)}, of which {sum(used.values())} are used by a change"
          + (f" ({', '.join(f'{count} {master}' for master, count in used.most_common())})" if used else ""))
    if misnamed:
        print(f"  Odd: {len(misnamed)} spare_* names out of the spare pattern: {', '.join(misnamed[:5])}")
    hold_named = sum(1 for name in netlist.masters if HOLD_NAME.match(name))
    delay = sum(1 for name in netlist.masters if DELAY_CELL.match(masters[name]))
    hold_masters = Counter(masters[name] for name, (group, _) in classes.items() if group == "hold cells")
    print(f"  hold cells: {hold_named} named holdN, {delay} delay cells (HB*); masters "
          + ", ".join(f"{count} {master}" for master, count in hold_masters.most_common()))
    lost = sorted(name for name in netlist.masters if (HOLD_NAME.match(name) or DELAY_CELL.match(masters[name]))
                  and classes[name][0] != "hold cells")
    if lost:
        print(f"  Odd: {len(lost)} hold-like cells sit in another class: "
              + ", ".join(f"{name} ({classes[name][0]})" for name in lost[:5]))
    print(f"  tables written to {out}")

    power_table.write(out / "power_classes.tsv")
    threshold_table.write(out / "threshold_voltage.tsv")
    gating.write(out / "register_gating.tsv")
    hold.write(out / "hold_endpoints.tsv")
    listing = Table("", ["first_hold_cell", "sub-class", "hold_cells", "pins"])
    for chain in others:
        listing.add(chain["head"], chain["sub"], len(chain["members"]),
                    " ".join(f"{cell}/{pin}" if cell != "port" else pin for cell, pin in chain["sinks"]))
    listing.write(out / "hold_other.tsv")


# Self-test

def self_test():
    """The small layout must read and classify as planned, then every bad input must fail."""
    design = CASES / "power_design"
    work = Path(os.environ.get("CHECKS_BUILD", "build/checks")) / "self-test" / "power_design"
    run = subprocess.run([sys.executable, __file__, "--power", f"{design}.tsv", "--netlist", f"{design}.v",
                          "--def", f"{design}.def", "--out", str(work)], capture_output=True, text=True)
    expected = {"power_classes.tsv": ["clock network\ttree buffers\t1\t", "clock network\tclock gates\t1\t",
                                      "hold cells\t\t5\t", "registers\t\t4\t", "spares\tunused\t1\t",
                                      "physical\t\t2\t"],
                "register_gating.tsv": ["u_core\t3\t2\t", "u_bus\t1\t0\t"],
                "hold_endpoints.tsv": ["macro inputs\tlocal store enable\t1\t0\t1\t", "scan links\tQ/QN to SI\t1\t0\t2\t",
                                       "functional flop to flop\tsame zone\t1\t0\t1\t",
                                       "ports\tfrom an input port\t1\t0\t1\t", "all chains\t\t4\t0\t5\t"]}
    missing = []
    if run.returncode == 0:
        for name, lines in expected.items():
            path = work / name
            text = path.read_text() if path.is_file() else ""
            missing += [f"{name}: {line!r}" for line in lines if line not in text]
    good = run.returncode == 0 and not missing
    print(f"{'PASS' if good else 'FAIL'}  power_design: power_classes.py "
          f"{'classifies the small layout as planned' if good else 'misreads the small layout'}")
    if not good:
        print(run.stdout + run.stderr + "\n".join(missing))
    return run_cases(Path(__file__).name) or (0 if good else 1)


if __name__ == "__main__":
    sys.exit(main())
