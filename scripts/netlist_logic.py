"""Flat gate-level netlists with their cells' logic from Liberty, and random
simulation of the combinational logic between registers, ports and macros."""

import gzip
import subprocess
import re
from pathlib import Path

import numpy as np

# Liberty

LIBERTY_LINE = re.compile(r'^\s*(cell|pin|ff|latch|statetable|direction|function|next_state|data_in|'
                          r'clock_gating_integrated_cell|area)\s*[:(]\s*(.*?)\s*\)?\s*[;{]?\s*$')


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}       # pin -> function text (None for a macro's output)
        self.state = None       # (variable, complement variable, next state text) of a flop
        self.latch = False
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None or self.latch or self.clock_gate


def read_liberty(paths, cells=None):
    """Cells of the Liberty files, by name. Later files do not replace earlier cells."""
    cells = {} if cells is None else cells
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = text.replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{', stripped)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    name = argument
                    cell = Cell(name) if name not in cells else None
                    if cell is not None:
                        cells[name] = cell
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus") and pin_depth is None:
                    pin = {"name": argument, "direction": None, "function": None}
                    pin_depth = depth
                elif cell is not None and kind == "ff":
                    names = [part.strip().strip('"') for part in argument.split(",")]
                    cell.state = [names[0], names[1] if len(names) > 1 else None, None]
                elif cell is not None and kind == "latch":
                    cell.latch = True
                elif cell is not None and kind == "statetable":
                    cell.latch = True
            elif cell is not None:
                attribute = re.match(r'(direction|function|next_state|clock_gating_integrated_cell|area)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "area" and pin is None:
                        cell.area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif key == "next_state" and cell.state is not None:
                        cell.state[2] = value
                    elif pin is not None and key in ("direction", "function"):
                        pin[key] = value
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                if cell is not None:
                    if pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                    elif pin["direction"] == "output":
                        cell.outputs[pin["name"]] = pin["function"]
                pin = None
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    return cells


# Liberty functions as Python expressions on numpy words

def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)


def function_tree(text):
    """Parse tree of a Liberty function: ('var', name), ('const', 0|1),
    ('not', a), ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_not()
        while peek() == "^":
            take()
            left = ("xor", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = ("not", atom)
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise ValueError(f"unexpected '{token}' in function: {text}")

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return tree


def tree_text(tree, variable, constant, operators):
    """Text of a parse tree; operators maps not/and/or/xor to format strings."""
    kind = tree[0]
    if kind == "var":
        return variable(tree[1])
    if kind == "const":
        return constant(tree[1])
    if kind == "not":
        return operators["not"].format(tree_text(tree[1], variable, constant, operators))
    return operators[kind].format(tree_text(tree[1], variable, constant, operators),
                                  tree_text(tree[2], variable, constant, operators))


PYTHON_OPERATORS = {"not": "(~{})", "and": "({} & {})", "or": "({} | {})", "xor": "({} ^ {})"}
VERILOG_OPERATORS = PYTHON_OPERATORS
SMT_OPERATORS = {"not": "(not {})", "and": "(and {} {})", "or": "(or {} {})", "xor": "(xor {} {})"}


def function_code(text):
    """Python code for a Liberty function, with ~ & | ^ on named words."""
    return tree_text(function_tree(text), lambda name: f"v['{name}']",
                     lambda value: "ONE" if value else "ZERO", PYTHON_OPERATORS)


# Netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*)|(/\*.*?\*/)|([()\[\]{},;.:=])",
                   re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self._read()

    def _read(self):
        text = self.path.read_text()
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, line_comment, block_comment, punct = match.groups()
            if line_comment or block_comment:
                continue
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("p", punct))
        position = 0

        def net_at(index):
            kind, value = tokens[index]
            if kind == "const":
                bits = value.split("'")[1][1:].replace("_", "")
                if value.split("'")[1][0] in "bB" and len(bits) == 1 and bits in "01":
                    return f"const{bits}", index + 1
                raise ValueError(f"{self.path}: constant {value} not handled")
            if kind == "p" and value == "{":
                raise ValueError(f"{self.path}: concatenation not handled")
            name = value
            index += 1
            if index < len(tokens) and tokens[index] == ("p", "["):
                name += f"[{tokens[index + 1][1]}]"
                if tokens[index + 2] != ("p", "]"):
                    raise ValueError(f"{self.path}: part select near {name}")
                index += 3
            return name, index

        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id" and value in ("module", "endmodule"):
                if value == "module":
                    while tokens[position] != ("p", ";"):
                        position += 1
                position += 1
                continue
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == ("p", "["):
                    msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    width = (msb, lsb)
                    position += 5
                names = []
                while tokens[position] != ("p", ";"):
                    if tokens[position][0] == "id":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                if value in ("input", "output"):
                    for name in names:
                        if width is None:
                            bits = [name]
                        else:
                            step = -1 if width[0] >= width[1] else 1
                            bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                        (self.inputs if value == "input" else self.outputs).extend(bits)
                elif value == "inout":
                    raise ValueError(f"{self.path}: inout ports not handled")
                continue
            if kind == "id" and value == "assign":
                left, position = net_at(position + 1)
                if tokens[position] != ("p", "="):
                    raise ValueError(f"{self.path}: assign to {left} not understood")
                right, position = net_at(position + 1)
                if tokens[position] != ("p", ";"):
                    raise ValueError(f"{self.path}: assign to {left} is not a plain copy")
                position += 1
                self.alias[left] = right
                continue
            if kind == "id":
                cell = value
                instance_name = tokens[position + 1][1]
                position += 2
                if tokens[position] == ("p", "#"):
                    raise ValueError(f"{self.path}: parameters on {instance_name}")
                if tokens[position] != ("p", "("):
                    raise ValueError(f"{self.path}: instance {instance_name} not understood")
                position += 1
                instance = Instance(instance_name, cell)
                while tokens[position] != ("p", ")"):
                    if tokens[position] == ("p", ","):
                        position += 1
                        continue
                    if tokens[position] != ("p", "."):
                        raise ValueError(f"{self.path}: {instance_name} has an unnamed connection")
                    pin = tokens[position + 1][1]
                    position += 2
                    if tokens[position] != ("p", "("):
                        raise ValueError(f"{self.path}: {instance_name}/{pin}")
                    position += 1
                    if tokens[position] == ("p", ")"):
                        position += 1
                        continue
                    if tokens[position] == ("p", "{"):
                        # A bus pin, most significant bit first
                        position += 1
                        bits = []
                        while tokens[position] != ("p", "}"):
                            if tokens[position] == ("p", ","):
                                position += 1
                                continue
                            bit_net, position = net_at(position)
                            bits.append(bit_net)
                        position += 2
                        for index, bit_net in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit_net
                        continue
                    net, position = net_at(position)
                    if tokens[position] != ("p", ")"):
                        raise ValueError(f"{self.path}: {instance_name}/{pin} is not one net")
                    position += 1
                    instance.pins[pin] = net
                position += 1
                if tokens[position] != ("p", ";"):
                    raise ValueError(f"{self.path}: no ';' after {instance_name}")
                position += 1
                self.instances[instance_name] = instance
                continue
            raise ValueError(f"{self.path}: unexpected {value}")

        # Copies resolve to one net name, the far end of each chain
        def resolve(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        self.resolved = {name: resolve(name) for name in self.alias}

    def net(self, name):
        return self.resolved.get(name, name)


def register_name(instance_name):
    """A register's name without the cell kind that synthesis appends."""
    return instance_name.split("$")[0]


class Logic:
    """Bit-parallel values of every net of a netlist, from shared sources.

    Sources are input ports, register states (the value that the register
    took, whatever the output's polarity), latch and clock gate outputs and
    macro outputs. Endpoints are output ports and the data, enable and macro
    input pins of the sequential instances and macros."""

    def __init__(self, netlist, cells, words, sources, rng, held=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.sources = sources
        self.rng = rng
        self.held = held or {}
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero
        self.driver = {}
        self.loads = {}
        self.codes = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty cell {instance.cell} for {instance.name}")
            for pin, net in instance.pins.items():
                net = netlist.net(net)
                if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.values = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.rng.integers(0, 2**64, size=self.words, dtype=np.uint64)
        return self.sources[key]

    def state_polarity(self, cell):
        """+1 if the state variable holds the data pin's value, -1 if its complement."""
        variable, complement, next_state = cell.state
        code = function_code(next_state)
        names = set(re.findall(r"v\['([^']+)'\]", code))
        data = [name for name in names if name in ("D",)]
        if not data:
            raise ValueError(f"{cell.name}: next state {next_state} has no D")
        values = {name: (self.one if name in ("SETN", "RESETN") else self.zero) for name in names}
        values["D"] = self.one
        high = eval(code, {"ZERO": self.zero, "ONE": self.one}, {"v": values})
        return 1 if high[0] == self.one[0] else -1

    def value(self, net):
        net = self.netlist.net(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, needed = self._evaluate(current)
            if needed:
                stack.extend(needed)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def _evaluate(self, net):
        if net == "const0":
            return self.zero, None
        if net == "const1":
            return self.one, None
        if net in self.held:
            return (self.one if self.held[net] else self.zero), None
        if net not in self.driver:
            if net in self.netlist.inputs:
                return self.source(("port", net)), None
            return self.zero, None
        instance, pin = self.driver[net]
        cell = self.cells[instance.cell]
        if cell.state is not None:
            polarity = self.state_polarity(cell)
            state = self.source(("register", register_name(instance.name)))
            stored = state if polarity > 0 else ~state
            variables = {cell.state[0]: stored}
            if cell.state[1]:
                variables[cell.state[1]] = ~stored
            function = cell.outputs[pin]
            return eval(function_code(function), {"ZERO": self.zero, "ONE": self.one}, {"v": variables}), None
        if cell.sequential or cell.outputs.get(pin) is None:
            return self.source(("output", instance.name, pin)), None
        function = cell.outputs[pin]
        key = (instance.cell, pin)
        if key not in self.codes:
            self.codes[key] = compile(function_code(function), key[0], "eval")
        names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
        variables = {}
        needed = []
        for name in names:
            input_net = instance.pins.get(name)
            input_net = "const0" if input_net is None else self.netlist.net(input_net)
            if input_net in self.values:
                variables[name] = self.values[input_net]
            else:
                needed.append(input_net)
        if needed:
            return None, needed
        return eval(self.codes[key], {"ZERO": self.zero, "ONE": self.one}, {"v": variables}), None

    def endpoints(self):
        """Endpoint key -> (net, instance or None, pin)."""
        result = {}
        for port in self.netlist.outputs:
            result[("port", port)] = (self.netlist.net(port), None, port)
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.cell]
            if cell.state is not None:
                pins = ["D"] + [pin for pin in ("SETN", "RESETN") if pin in cell.inputs]
                key_name = register_name(instance.name)
            elif cell.clock_gate:
                pins = [pin for pin in cell.inputs if pin in ("ENA", "SE")]
                key_name = instance.name
            elif cell.latch:
                pins = [pin for pin in cell.inputs if pin == "D"]
                key_name = instance.name
            elif not cell.outputs or any(function is None for function in cell.outputs.values()):
                pins = [pin for pin in instance.pins if pin.split("[")[0] in cell.inputs]
                key_name = instance.name
            else:
                continue
            for pin in pins:
                net = instance.pins.get(pin)
                result[("pin", key_name, pin)] = (None if net is None else self.netlist.net(net), instance, pin)
        return result

    # Exact checks

    def source_symbol(self, key):
        return "|" + "/".join(str(part) for part in key).replace("|", "_") + "|"

    def cone_terms(self, net, tag, cap, definitions, terms):
        """SMT terms for a net's cone down to the sources, added to
        definitions (list of lines) and terms (net -> term). Returns the
        net's term, or None when the cone has more than cap gates."""
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in terms:
                stack.pop()
                continue
            if current == "const0" or (current in self.held and not self.held[current]):
                terms[current] = "false"
                stack.pop()
                continue
            if current == "const1" or (current in self.held and self.held[current]):
                terms[current] = "true"
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                terms[current] = self.source_symbol(("port", current)) if current in self.netlist.inputs else "false"
                stack.pop()
                continue
            instance, pin = driver
            cell = self.cells[instance.cell]
            if cell.state is not None:
                state = self.source_symbol(("register", register_name(instance.name)))
                stored = state if self.state_polarity(cell) > 0 else f"(not {state})"
                variables = {cell.state[0]: stored}
                if cell.state[1]:
                    variables[cell.state[1]] = f"(not {stored})"
                terms[current] = tree_text(function_tree(cell.outputs[pin]), lambda name: variables[name],
                                           lambda value: "true" if value else "false", SMT_OPERATORS)
                stack.pop()
                continue
            if cell.sequential or cell.outputs.get(pin) is None:
                terms[current] = self.source_symbol(("output", instance.name, pin))
                stack.pop()
                continue
            tree = function_tree(cell.outputs[pin])
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", cell.outputs[pin]))
            inputs = {name: self.netlist.net(instance.pins.get(name, "const0")) for name in names}
            missing = [input_net for input_net in inputs.values() if input_net not in terms]
            if missing:
                stack.extend(missing)
                continue
            symbol = f"|{tag}{len(definitions)}|"
            body = tree_text(tree, lambda name: terms[inputs[name]], lambda value: "true" if value else "false",
                             SMT_OPERATORS)
            definitions.append(f"(define-fun {symbol} () Bool {body})")
            terms[current] = symbol
            stack.pop()
            if len(definitions) > cap:
                return None
        return terms[net]


def equality_query(first, first_net, second, second_net, inverted=False, cap=4000):
    """SMT-LIB text that is unsatisfiable when the two nets are equal (or
    complementary), or None when a cone has more than cap gates."""
    definitions = []
    first_term = first.cone_terms(first_net, "a", cap, definitions, {})
    if first_term is None:
        return None
    second_term = second.cone_terms(second_net, "b", cap, definitions, {})
    if second_term is None:
        return None
    symbols = set(re.findall(r"\|[^|]*\|", " ".join(definitions) + first_term + second_term))
    defined = {line.split()[1] for line in definitions}
    declarations = [f"(declare-const {symbol} Bool)" for symbol in sorted(symbols - defined)]
    other = f"(not {second_term})" if inverted else second_term
    return "\n".join(declarations + definitions + [f"(assert (not (= {first_term} {other})))"]) + "\n"


def _solve_batch(arguments):
    queries, timeout, preamble = arguments
    text = ""
    if preamble:
        text = Path(preamble).read_text()
    text += "".join(f"(push)\n{query}(check-sat)\n(pop)\n" for query in queries)
    run = subprocess.run(["z3", "-smt2", f"-t:{int(timeout * 1000)}", "-in"], input=text, capture_output=True, text=True)
    answers = [line.strip() for line in run.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(queries):
        return [None] * len(queries)
    return [True if answer == "unsat" else False if answer == "sat" else None for answer in answers]


def prove_many(queries, jobs=4, timeout=20, batch=50, preamble=None):
    """Answers of equality queries: True equal, False different, None
    undecided. A preamble file of shared definitions is read before each batch."""
    from multiprocessing import Pool
    import random
    # Hard queries sit together (a multiplier's bits), so they are dealt out
    # in a fixed random order
    order = list(range(len(queries)))
    random.Random(1).shuffle(order)
    shuffled = [queries[index] for index in order]
    batches = [(shuffled[index:index + batch], timeout, preamble) for index in range(0, len(shuffled), batch)]
    results = []
    with Pool(jobs) as pool:
        for result in pool.map(_solve_batch, batches, chunksize=1):
            results.extend(result)
    answers = [None] * len(queries)
    for position, index in enumerate(order):
        answers[index] = results[position]
    return answers


def prove_equal(first, first_net, second, second_net, inverted=False, cap=4000, timeout=20, keep=None):
    """True if the two nets are equal (or complementary) for every value of
    the sources, False if not, None if undecided or too large to try."""
    definitions = []
    first_term = first.cone_terms(first_net, "a", cap, definitions, {})
    if first_term is None:
        return None
    second_term = second.cone_terms(second_net, "b", cap, definitions, {})
    if second_term is None:
        return None
    symbols = set(re.findall(r"\|[^|]*\|", " ".join(definitions) + first_term + second_term))
    defined = {line.split()[1] for line in definitions}
    declarations = [f"(declare-const {symbol} Bool)" for symbol in sorted(symbols - defined)]
    other = f"(not {second_term})" if inverted else second_term
    text = "\n".join(declarations + definitions + [f"(assert (not (= {first_term} {other})))", "(check-sat)"]) + "\n"
    if keep is not None:
        Path(keep).write_text(text)
    try:
        run = subprocess.run(["z3", "-smt2", f"-T:{timeout}", "-in"], input=text, capture_output=True, text=True,
                             timeout=timeout + 10)
    except subprocess.TimeoutExpired:
        return None
    answer = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    return None
