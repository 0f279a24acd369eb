#!/usr/bin/env python3
# Functional ECO patch

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
START = time.time()

# The derivative's ties stand under its engine instance (u_engine.).
REVISION_TIE = re.compile(r"^(?:u_engine\.)?u_csr\.u_revision\.g_bit\[(\d+)\]\.g_(high|low)\.u_tie$")
SPARE = re.compile(r"^spare_g(\d+)_(\d+)_(\w+)$")
HOLD_CELLS = "HB*"
IGNORED_PORTS = ("scan_out*",)


class PatchError(Exception):
    pass


def say(text):
    print(f"eco_patch: [{time.time() - START:6.1f} s] {text}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other:
            if other not in "!'*&+|^()":
                raise PatchError(f"unparsed Liberty function {text!r}")
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_term():
        node = and_term()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, xor_term())

    def xor_term():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        node = primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = or_term()
            if take() != ("op", ")"):
                raise PatchError(f"unparsed Liberty function {text!r}")
            return node
        raise PatchError(f"unparsed Liberty function {text!r}")

    try:
        tree = or_term()
    except IndexError:
        raise PatchError(f"unparsed Liberty function {text!r}") from None
    if position != len(tokens):
        raise PatchError(f"unparsed Liberty function {text!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def python_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1], names)} {operator} {python_code(tree[2], names)})"


def verilog_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_code(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_code(tree[1], names)} {operator} {verilog_code(tree[2], names)})"


def substitute(tree, values):
    """The tree with some variables replaced by constants."""
    kind = tree[0]
    if kind == "var":
        return ("const", values[tree[1]]) if tree[1] in values else tree
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, values) for child in tree[1:])


# Liberty cells

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{|(\})|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.buses = {}
        self.groups = []
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.next_state = None
        self.data_pins = []

    def pin_bits(self, pin):
        if pin in self.buses:
            width = self.buses[pin]["width"]
            return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
        return [pin]


def read_text(path):
    if not os.path.isfile(path):
        raise PatchError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    # Drop the table values first, which are most of the text and hold nothing that the patch reads
    text = re.sub(r"\b(values|index_[123])\s*\([^)]*\)\s*;", "", text)
    stack = []
    types = {}
    library = None
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            depth = len(stack)
            if group == "library" and depth == 1:
                library = argument
            elif group == "type" and depth == 2:
                types[argument] = {}
            elif group == "cell" and depth == 2:
                cell = Cell(argument, library)
                cells[argument] = cell
            elif cell is not None and depth == 3:
                if group == "pin":
                    cell.pins.setdefault(argument, {})
                elif group == "bus":
                    cell.buses.setdefault(argument, {})
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.groups.append([group, argument, {}])
            continue
        if close:
            if not stack:
                raise PatchError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            continue
        value = value.strip().strip('"')
        depth = len(stack)
        if depth == 2 and stack[-1][0] == "type":
            types[stack[-1][1]][attribute] = value
        elif cell is not None and depth == 2 and attribute == "clock_gating_integrated_cell":
            cell.groups.append(["clock_gate", value, {}])
        elif cell is not None and depth == 3:
            group, argument = stack[-1]
            if group == "pin":
                cell.pins[argument][attribute] = value
            elif group == "bus":
                cell.buses[argument][attribute] = value
            elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.groups[-1][2][attribute] = value
    if stack:
        raise PatchError(f"{path}: unbalanced braces")
    for cell in cells.values():
        for bus in cell.buses.values():
            if "width" not in bus:
                kind = types.get(bus.get("bus_type"), {})
                if "bit_width" not in kind:
                    raise PatchError(f"{path}: cell {cell.name} has a bus without a width")
                bus["width"] = int(kind["bit_width"])


def classify(cell):
    """Sort a cell into comb, seq, macro or phys, and compile what simulation needs."""
    for pin, attributes in list(cell.pins.items()) + list(cell.buses.items()):
        direction = attributes.get("direction")
        bits = cell.pin_bits(pin)
        if direction == "input":
            cell.inputs.extend(bits)
        elif direction == "output":
            cell.outputs.extend(bits)
        elif direction == "internal":
            continue
        elif direction is not None:
            raise PatchError(f"cell {cell.name}: pin {pin} of direction {direction}")
        if attributes.get("clock") == "true":
            cell.clocks.update(bits)
    states = set()
    for kind, argument, attributes in cell.groups:
        states.update(name.strip() for name in argument.split(","))
        for key in ("clocked_on", "enable"):
            if key in attributes:
                cell.clocks.update(variables(parse_function(attributes[key])))
    for pin in cell.outputs:
        text = cell.pins.get(pin, {}).get("function")
        if text is not None:
            cell.functions[pin] = parse_function(text)
    if cell.groups:
        cell.kind = "seq"
        flops = [group for group in cell.groups if group[0] == "ff"]
        latches = [group for group in cell.groups if group[0] == "latch"]
        if len(flops) == 1 and "next_state" in flops[0][2]:
            cell.next_state = parse_function(flops[0][2]["next_state"])
        elif len(latches) == 1 and "data_in" in latches[0][2]:
            cell.next_state = parse_function(latches[0][2]["data_in"])
        if cell.next_state is not None:
            cell.data_pins = sorted(variables(cell.next_state) - {"SE", "SI"} - cell.clocks)
    elif not cell.inputs and not cell.outputs:
        cell.kind = "phys"
    elif cell.outputs and all(pin in cell.functions for pin in cell.outputs):
        inner = set().union(*(variables(tree) for tree in cell.functions.values()))
        if inner - set(cell.inputs) - states:
            raise PatchError(f"cell {cell.name}: function reads unknown pins {sorted(inner - set(cell.inputs))}")
        cell.kind = "comb"
    elif not cell.functions:
        cell.kind = "macro"
    else:
        cell.kind = "unknown"


def slow_corner_libraries():
    script = "source flow/settings.tcl; puts [join $slow_libs \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise PatchError(f"flow/settings.tcl: {result.stderr.strip()}")
    files = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    return [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in files]


def load_cells(files):
    cells = {}
    for path in files:
        if not os.path.isfile(path):
            raise PatchError(f"missing Liberty file {path} (the macro views come from 'make build/lib/.done')")
        read_liberty(path, cells)
    for cell in cells.values():
        classify(cell)
    return cells


# Gate netlists

NETLIST_TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|"
    r"([()\[\]{},;:.=])|(\s+)|(.)", re.S)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise PatchError(f"constant {token} holds x or z")
    value = int(digits, base)
    return [f"$const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    text = read_text(path)
    tokens = []
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        comment, escaped, name, number, punctuation, space, other = match.groups()
        if space or comment:
            line += match.group(0).count("\n")
            continue
        if other:
            raise PatchError(f"{path}:{line}: unparsed netlist text {other!r}")
        if escaped:
            tokens.append(("id", escaped[1:], line))
        elif name:
            tokens.append(("id", name, line))
        elif number:
            tokens.append(("num", number, line))
        else:
            tokens.append(("op", punctuation, line))
    netlist = Netlist(path)
    position = 0

    def fail(message):
        where = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise PatchError(f"{path}:{where}: {message}")

    def peek(offset=0):
        index = position + offset
        return tokens[index][:2] if index < len(tokens) else (None, None)

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of the netlist")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"unparsed netlist text near {token[1]!r}")
        position += 1
        return token[1]

    def bit_range():
        take("op", "[")
        high = int(take("num"))
        low = high
        if peek() == ("op", ":"):
            take()
            low = int(take("num"))
        take("op", "]")
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression():
        if peek() == ("op", "{"):
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ("op", ","):
                    take()
                    continue
                take("op", "}")
                return bits
        kind, value = peek()
        if kind == "num":
            take()
            bits = constant_bits(value)
            if bits is None:
                fail(f"unparsed netlist text near {value!r}")
            return bits
        name = take("id")
        if peek() == ("op", "["):
            high, low = bit_range()
            return [f"{name}[{bit}]" for bit in span(high, low)]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            return [f"{name}[{bit}]" for bit in span(high, low)]
        return [name]

    take("id", "module")
    netlist.module = take("id")
    if peek() == ("op", "("):
        take()
        while peek() != ("op", ")"):
            netlist.port_order.append(take("id"))
            if peek() == ("op", ","):
                take()
        take("op", ")")
    take("op", ";")
    while True:
        kind, word = peek()
        if kind is None:
            fail("no endmodule")
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout", "wire"):
            take()
            if peek() == ("id", "wire"):
                take()
            declared = None
            if peek() == ("op", "["):
                declared = bit_range()
            while True:
                name = take("id")
                if declared:
                    netlist.ranges[name] = declared
                if word != "wire":
                    bits = [f"{name}[{bit}]" for bit in span(*declared)] if declared else [name]
                    netlist.ports[name] = (word, bits)
                if peek() == ("op", ","):
                    take()
                    continue
                take("op", ";")
                break
            continue
        if word == "assign":
            take()
            left = expression()
            take("op", "=")
            right = expression()
            take("op", ";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
            continue
        master = take("id")
        name = take("id")
        take("op", "(")
        pins = {}
        while peek() != ("op", ")"):
            take("op", ".")
            pin = take("id")
            take("op", "(")
            pins[pin] = [] if peek() == ("op", ")") else expression()
            take("op", ")")
            if peek() == ("op", ","):
                take()
        take("op", ")")
        take("op", ";")
        if name in netlist.instances:
            fail(f"instance {name} twice")
        netlist.instances[name] = Instance(name, master, pins)
    if position != len(tokens):
        fail("text after endmodule")
    for name in netlist.port_order:
        if name not in netlist.ports:
            raise PatchError(f"{path}: port {name} has no direction")
    return netlist


# Connected design

class Design:
    """A netlist joined to its cells: drivers, loads, gates in order and the cut points."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = []
        self.sources = {}
        self.endpoints = {}
        self.physical = 0
        self.connect(cells)
        self.order()

    def drive(self, net, driver):
        if net.startswith("$const"):
            raise PatchError(f"{self.label}: {driver} drives a constant")
        if net in self.driver:
            raise PatchError(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def connect(self, cells):
        netlist = self.netlist
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drive(bit, ("port", bit))
                    self.sources[bit] = "port:" + bit
                elif direction == "output":
                    self.loads[bit].append(("port", bit))
                    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in IGNORED_PORTS):
                        self.endpoints["port:" + bit] = ("net", bit)
                else:
                    raise PatchError(f"{self.label}: inout port {name}")
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
            self.loads[right].append(("assign", left))
            self.gates.append((None, "assign", left, ("var", "A"), {"A": right}))
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if any(instance.pins.values()):
                    raise PatchError(f"{self.label}: cell {instance.master} of {instance.name} has no Liberty model")
                self.physical += 1
                continue
            if cell.kind == "unknown":
                raise PatchError(f"{self.label}: cell {cell.name} of {instance.name} has outputs with and without a function")
            if cell.kind == "phys":
                self.physical += 1
                continue
            connections = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                names = cell.pin_bits(pin)
                if pin not in cell.pins and pin not in cell.buses:
                    raise PatchError(f"{self.label}: {instance.name} ({cell.name}) has no pin {pin}")
                if len(names) != len(bits):
                    raise PatchError(f"{self.label}: {instance.name}/{pin} connects {len(bits)} bits of {len(names)}")
                connections.update(zip(names, bits))
            for pin, net in connections.items():
                if pin in cell.outputs:
                    self.drive(net, ("pin", instance.name, pin))
                else:
                    self.loads[net].append(("pin", instance.name, pin))
            if cell.kind == "comb":
                for pin, tree in cell.functions.items():
                    if pin in connections:
                        inputs = {name: connections.get(name, "$undriven") for name in variables(tree)}
                        self.gates.append((instance.name, cell.name, connections[pin], tree, inputs))
                continue
            for pin in cell.outputs:
                if pin in connections:
                    self.sources[connections[pin]] = f"{instance.name}/{pin}"
            if cell.kind == "seq" and cell.next_state is not None:
                tree = substitute(cell.next_state, {"SE": 0}) if "SE" in cell.inputs else cell.next_state
                inputs = {name: connections.get(name, "$undriven") for name in variables(tree)}
                self.endpoints[instance.name] = ("state", tree, inputs, cell.data_pins)
            else:
                for pin in cell.inputs:
                    if pin not in cell.clocks and pin in connections:
                        self.endpoints[f"{instance.name}/{pin}"] = ("net", connections[pin])
        self.cells = cells

    def order(self):
        """Gates in topological order; a loop is refused."""
        produced = {gate[2]: index for index, gate in enumerate(self.gates)}
        waiting = [0] * len(self.gates)
        readers = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for net in set(gate[4].values()):
                if net in produced:
                    waiting[index] += 1
                    readers[produced[net]].append(index)
        ready = deque(index for index, count in enumerate(waiting) if count == 0)
        ordered = []
        while ready:
            index = ready.popleft()
            ordered.append(self.gates[index])
            for reader in readers[index]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(ordered) != len(self.gates):
            raise PatchError(f"{self.label}: combinational loop through {len(self.gates) - len(ordered)} gates")
        self.gates = ordered

    def instance_cell(self, name):
        return self.cells[self.netlist.instances[name].master]

    def support(self, net):
        """The cut points that a net depends on, as source keys (a net with no driver counts as itself)."""
        if not hasattr(self, "_support"):
            self._support = {}
            self._gate_of = {gate[2]: gate for gate in self.gates}
        memo = self._support
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current in self.sources:
                memo[current] = frozenset([self.sources[current]])
                continue
            if current.startswith("$const"):
                memo[current] = frozenset()
                continue
            gate = self._gate_of.get(current)
            if gate is None:
                memo[current] = frozenset(["undriven:" + current])
                continue
            inputs = list(gate[4].values())
            if expanded:
                found = frozenset()
                for source in inputs:
                    found |= memo[source]
                memo[current] = found
            else:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in memo)
        return memo[net]


# Bit-parallel simulation

class Simulator:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}

    def random(self, key):
        digest = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    def function(self, tree, pins):
        key = (tree, tuple(pins))
        if key not in self.compiled:
            names = {pin: f"v{index}" for index, pin in enumerate(pins)}
            code = f"lambda {', '.join(names.values())}: {python_code(tree, names)}"
            self.compiled[key] = eval(code, {"M": self.mask})
        return self.compiled[key]

    def run(self, design, fixed):
        """Values of every net, from random cut points (fixed ones held) and the gates in order."""
        values = {"$const0": 0, "$const1": self.mask}
        for net, key in design.sources.items():
            values[net] = fixed[key] if key in fixed else self.random(key)
        for instance, master, net, tree, inputs in design.gates:
            pins = sorted(inputs)
            function = self.function(tree, pins)
            arguments = []
            for pin in pins:
                source = inputs[pin]
                if source not in values:
                    values[source] = self.random(f"undriven:{design.label}:{source}")
                arguments.append(values[source])
            values[net] = function(*arguments)
        return values

    def endpoint_values(self, design, values):
        result = {}
        for key, endpoint in design.endpoints.items():
            if endpoint[0] == "net":
                net = endpoint[1]
                if net not in values:
                    values[net] = self.random(f"undriven:{design.label}:{net}")
                result[key] = values[net]
            else:
                _, tree, inputs, _ = endpoint
                pins = sorted(inputs)
                arguments = []
                for pin in pins:
                    net = inputs[pin]
                    if net not in values:
                        values[net] = self.random(f"undriven:{design.label}:{net}")
                    arguments.append(values[net])
                result[key] = self.function(tree, pins)(*arguments)
        return result


def fixed_values(design):
    fixed = {}
    if "scan_en" in design.netlist.ports:
        fixed["port:scan_en"] = 0
    return fixed


# Revision tie cells

def revision_ties(design):
    ties = {}
    for name, instance in design.netlist.instances.items():
        match = REVISION_TIE.match(name)
        if match:
            cell = design.instance_cell(name)
            output = cell.outputs[0]
            value = cell.functions[output][1]
            net = instance.pins.get(output, [None])[0]
            ties[int(match.group(1))] = {"instance": name, "pin": output, "value": value, "net": net}
    return ties


def plan_revision(old, new):
    old_ties = revision_ties(old)
    new_ties = revision_ties(new)
    moves = []
    if not old_ties or not new_ties:
        say(f"revision: tie cells in the layout {len(old_ties)}, in the new netlist {len(new_ties)};"
            " the revision byte is compared as logic")
        return moves
    if sorted(old_ties) != sorted(new_ties):
        raise PatchError("revision: the two netlists have different revision bits")
    for bit in sorted(new_ties):
        if old_ties[bit]["value"] == new_ties[bit]["value"]:
            continue
        partner = f"spare_revision_{bit}"
        instance = old.netlist.instances.get(partner)
        if instance is None:
            raise PatchError(f"revision: bit {bit} changes, but the layout has no {partner}")
        cell = old.instance_cell(partner)
        pin = cell.outputs[0]
        if cell.functions[pin][1] != new_ties[bit]["value"]:
            raise PatchError(f"revision: {partner} does not give {new_ties[bit]['value']}")
        if any(instance.pins.values()):
            raise PatchError(f"revision: {partner} is already connected")
        if old_ties[bit]["net"] is None:
            raise PatchError(f"revision: {old_ties[bit]['instance']} has no net")
        moves.append({"bit": bit, "net": old_ties[bit]["net"], "value": new_ties[bit]["value"],
                      "from": f"{old_ties[bit]['instance']}/{old_ties[bit]['pin']}", "to": f"{partner}/{pin}"})
    old_value = sum(tie["value"] << bit for bit, tie in old_ties.items())
    new_value = sum(tie["value"] << bit for bit, tie in new_ties.items())
    say(f"revision: 0x{old_value:02x} in the layout, 0x{new_value:02x} in the new netlist, bits that move: {len(moves)}")
    return moves


def apply_revision(netlist, moves):
    for move in moves:
        source, source_pin = move["from"].rsplit("/", 1)
        target, target_pin = move["to"].rsplit("/", 1)
        netlist.instances[source].pins[source_pin] = []
        netlist.instances[target].pins[target_pin] = [move["net"]]


def pin_slot(netlist, pin):
    """Instance, pin and bit position of a pin such as u_macro/wd_in[3]."""
    name, pin_name = pin.rsplit("/", 1)
    instance = netlist.instances[name]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
    if match and match.group(1) in instance.pins:
        bits = instance.pins[match.group(1)]
        return instance, match.group(1), len(bits) - 1 - int(match.group(2))
    return instance, pin_name, 0


def pin_net(netlist, pin):
    instance, pin_name, index = pin_slot(netlist, pin)
    bits = instance.pins.get(pin_name, [])
    return bits[index] if index < len(bits) else None


def patched_copy(netlist, instances=None, rewires=None, moves=None):
    """A copy of the netlist that shares the untouched instances."""
    copy = Netlist(netlist.path)
    copy.module = netlist.module
    copy.ports = netlist.ports
    copy.port_order = netlist.port_order
    copy.ranges = netlist.ranges
    copy.assigns = list(netlist.assigns)
    copy.instances = dict(netlist.instances)
    touched = set()
    for move in moves or []:
        touched.update(end.rsplit("/", 1)[0] for end in (move["from"], move["to"]))
    for pin in rewires or {}:
        touched.add(pin.rsplit("/", 1)[0])
    for name in touched:
        if name not in copy.instances:
            raise PatchError(f"patch touches {name}, which the layout lacks")
        instance = copy.instances[name]
        copy.instances[name] = Instance(name, instance.master, {pin: list(bits) for pin, bits in instance.pins.items()})
    apply_revision(copy, moves or [])
    for pin, net in (rewires or {}).items():
        instance, pin_name, index = pin_slot(copy, pin)
        bits = instance.pins.setdefault(pin_name, [])
        if index < len(bits):
            bits[index] = net
        elif index == 0:
            bits.append(net)
        else:
            raise PatchError(f"rewire of {pin}: the bus is not connected")
    for instance in instances or []:
        if instance.name in copy.instances:
            raise PatchError(f"patch instance {instance.name} exists in the layout")
        copy.instances[instance.name] = instance
    return copy


# Nets of the layout that the patch may read

def layout_roles(design):
    """Nets of the clock tree, the scan chain and the spares, and buffer depth of every net."""
    cells = design.cells
    instances = design.netlist.instances
    clock = set()
    pending = []
    for name, instance in instances.items():
        cell = cells.get(instance.master)
        if cell is None or cell.kind not in ("seq", "macro"):
            continue
        for pin in cell.clocks:
            bits = instance.pins.get(pin.split("[")[0], [])
            pending.extend(bits)
    while pending:
        net = pending.pop()
        if net in clock:
            continue
        clock.add(net)
        driver = design.driver.get(net)
        if driver and driver[0] == "pin":
            cell = cells[instances[driver[1]].master]
            if cell.kind == "comb" or is_clock_gate(cell):
                for pin in cell.clocks or cell.inputs:
                    pending.extend(instances[driver[1]].pins.get(pin, []))
        elif driver and driver[0] == "assign":
            pending.append(driver[1])
    scan = set()
    pending = ["scan_en"] if "scan_en" in design.netlist.ports else []
    while pending:
        net = pending.pop()
        if net in scan:
            continue
        scan.add(net)
        for load in design.loads.get(net, []):
            if load[0] == "assign":
                pending.append(load[1])
            elif cells[instances[load[1]].master].kind == "comb" and len(cells[instances[load[1]].master].inputs) == 1:
                pending.extend(design_outputs(design, load[1]))
    scan_only = {}

    def only_scan(net, depth=0):
        if net in scan_only:
            return scan_only[net]
        scan_only[net] = False
        loads = design.loads.get(net, [])
        result = bool(loads) and depth < 64
        for load in loads:
            if not result:
                break
            if load[0] == "port":
                result = any(fnmatch.fnmatchcase(load[1].split("[")[0], pattern) for pattern in IGNORED_PORTS)
            elif load[0] == "assign":
                result = only_scan(load[1], depth + 1)
            else:
                cell = cells[instances[load[1]].master]
                if load[2] == "SI" or cell.name.startswith("DLL"):
                    continue
                gate = None
                if cell.kind == "comb" and len(cell.outputs) == 1:
                    outputs = design_outputs(design, load[1])
                    gate = outputs[0] if outputs else None
                result = gate is not None and only_scan(gate, depth + 1)
        scan_only[net] = result
        return result

    depth = {}
    for gate in design.gates:
        instance, master, net, tree, inputs = gate
        if len(inputs) == 1 and tree == ("var", next(iter(inputs))):
            depth[net] = depth.get(next(iter(inputs.values())), 0) + 1
    barred = {}
    for net, driver in design.driver.items():
        if net in clock:
            barred[net] = "clock"
        elif net in scan and net != "scan_en":
            barred[net] = "scan"
        elif net.startswith("spare_") or (driver[0] == "pin" and driver[1].startswith("spare_")):
            barred[net] = "spare"
        elif driver[0] == "pin" and instances[driver[1]].master.startswith("DLL"):
            barred[net] = "scan"
        elif driver[0] == "pin" and cells[instances[driver[1]].master].kind == "comb" and only_scan(net):
            barred[net] = "scan"
    return barred, depth


def is_clock_gate(cell):
    return any(group[0] == "clock_gate" for group in cell.groups)


def design_outputs(design, instance_name):
    instance = design.netlist.instances[instance_name]
    cell = design.cells[instance.master]
    return [bits[0] for pin, bits in instance.pins.items() if pin in cell.outputs and bits]


# Patch logic from the new netlist

class Candidates:
    """Layout nets by signature, best first.

    Equal signatures only show that two nets agree on the random patterns. A layout net is taken only if it
    depends on no cut point that the new net lacks, so that a net which differs from it on a corner that no
    pattern reached, such as a wide AND of other registers, is never taken for it."""

    def __init__(self, old, values, mask, barred, depth):
        self.old = old
        self.mask = mask
        self.nets = defaultdict(list)
        for net, value in values.items():
            if net.startswith("$") or net in barred or net not in old.driver:
                continue
            driver = old.driver[net]
            score = (depth.get(net, 0) > 2, depth.get(net, 0), driver[0] == "assign", len(old.loads.get(net, [])), net)
            self.nets[value].append((score, net))
        for entries in self.nets.values():
            entries.sort()
        self.refused = 0

    def find(self, value, support=None):
        for signature, inverted in ((value, False), (self.mask ^ value, True)):
            for _, net in self.nets.get(signature, []):
                if support is None or self.old.support(net) <= support:
                    return net, inverted
                self.refused += 1
        return None


def patch_cones(new, new_values, targets, candidates, new_registers, mask):
    """Gates of the new netlist above the frontier of layout nets, and the leaves of that frontier."""
    gate_of = {gate[2]: gate for gate in new.gates}
    gates = {}
    leaves = {}
    pending = list(targets)
    while pending:
        net = pending.pop()
        if net in gates or net in leaves:
            continue
        value = new_values.get(net)
        if value is None:
            raise PatchError(f"new netlist net {net} has no value")
        if (value == 0 or value == mask) and not new.support(net):
            leaves[net] = ("const", 1 if value else 0)
            continue
        source = new.sources.get(net)
        if source is not None:
            register = source.rsplit("/", 1)[0]
            if register in new_registers:
                leaves[net] = ("flop", register, source.rsplit("/", 1)[1])
                continue
        found = candidates.find(value, new.support(net))
        if found is not None:
            leaves[net] = ("old", found[0], found[1])
            continue
        if net not in gate_of:
            raise PatchError(f"new netlist net {net} ({source or 'undriven'}) has no equal in the layout")
        gate = gate_of[net]
        gates[net] = gate
        pending.extend(gate[4].values())
    return gates, leaves


def tabulate(value, signatures, mask):
    """Truth table of value over the signatures, the first as the highest bit of the minterm number.

    A minterm that no pattern takes is None. Returns None if value is no function of the signatures.
    """
    parts = [mask]
    for signature in signatures:
        parts = [half for part in parts for half in (part & (mask ^ signature), part & signature)]
    table = []
    for part in parts:
        ones = value & part
        if ones and ones != part:
            return None
        table.append(None if part == 0 else int(ones == part))
    return table


def resubstitute(value, check, base, pool, mask, check_mask, extra):
    """The smallest support, the base leaves and up to extra pool leaves, of which the target is a function.

    Leaves come as (leaf, signature, check signature). A support must also hold on the check patterns, which
    fill minterms that the first patterns left open. Returns the support and its table, or None.
    """
    for size in range(extra + 1):
        found = []

        def search(start, chosen, parts):
            if found:
                return
            if len(chosen) == size:
                for part in parts:
                    ones = value & part
                    if ones and ones != part:
                        return
                support = base + chosen
                table = tabulate(value, [leaf[1] for leaf in support], mask)
                second = tabulate(check, [leaf[2] for leaf in support], check_mask)
                if table is None or second is None:
                    return
                merged = []
                for first, other in zip(table, second):
                    if first is not None and other is not None and first != other:
                        return
                    merged.append(first if first is not None else other)
                found.append((support, merged))
                return
            for index in range(start, len(pool) - (size - len(chosen)) + 1):
                signature = pool[index][1]
                split = [half for part in parts for half in (part & (mask ^ signature), part & signature)]
                search(index + 1, chosen + [pool[index]], split)
                if found:
                    return

        parts = [mask]
        for leaf in base:
            parts = [half for part in parts for half in (part & (mask ^ leaf[1]), part & leaf[1])]
        search(0, [], parts)
        if found:
            return found[0]
    return None


def patch_source(gates, leaves, forms):
    """The patch logic as a Verilog module, with the leaves as inputs and the targets as outputs.

    A form is ("net", new netlist net) above the cone of gates, or ("table", support, table) from resubstitution,
    whose minterms that no pattern takes are left free to synthesis.
    """
    ports = {}

    def port(leaf):
        key = leaf[:2]
        if key not in ports:
            ports[key] = f"leaf{len(ports)}"
        return ports[key]

    names = {}
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "const":
            names[net] = "1'b1" if leaf[1] else "1'b0"
        else:
            names[net] = f"(~{port(leaf)})" if leaf[0] == "old" and leaf[2] else port(leaf)
    for index, net in enumerate(sorted(gates)):
        names[net] = f"node{index}"
    lines = []
    for net, gate in sorted(gates.items()):
        instance, master, out, tree, pins = gate
        code = verilog_code(tree, {pin: names[source] for pin, source in pins.items()})
        lines.append(f"  assign {names[net]} = {code};")
    outputs = {}
    registers = []
    for index, (key, form) in enumerate(forms):
        target = f"target{index}"
        outputs[target] = key
        if form[0] == "net":
            lines.append(f"  assign {target} = {names[form[1]]};")
            continue
        _, support, table = form
        select = ", ".join(port(leaf) for leaf, _ in support)
        registers.append(f"table{index}")
        lines.append("  always @* begin")
        lines.append(f"    case ({{{select}}})")
        for minterm, bit in enumerate(table):
            text = "1'bx" if bit is None else f"1'b{bit}"
            lines.append(f"      {len(support)}'d{minterm}: table{index} = {text};")
        lines.append(f"      default: table{index} = 1'bx;")
        lines.append("    endcase")
        lines.append("  end")
        lines.append(f"  assign {target} = table{index};")
    inputs = {name: key for key, name in ports.items()}
    port_list = sorted(inputs, key=lambda name: int(name[4:])) + list(outputs)
    text = [f"module eco_patch ({', '.join(port_list)});"]
    text += [f"  input {name};" for name in sorted(inputs, key=lambda name: int(name[4:]))]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire {names[net]};" for net in sorted(gates)]
    text += [f"  reg {name};" for name in registers]
    text += lines + ["endmodule", ""]
    return "\n".join(text), inputs, outputs


def synthesize_patch(source, command, work, libraries, allowed, tries, quiet=False):
    """Map the patch logic onto the spare cell types, keeping the run with the fewest cells."""
    os.makedirs(work, exist_ok=True)
    verilog = os.path.join(work, "eco_patch.v")
    with open(verilog, "w") as handle:
        handle.write(source)
    library_list = os.path.join(work, "libraries.txt")
    with open(library_list, "w") as handle:
        handle.write("\n".join(libraries) + "\n")
    best = None
    for seed in range(tries):
        mapped = os.path.join(work, f"eco_patch_mapped_{seed}.v")
        log = os.path.join(work, f"eco_patch_synth_{seed}.log")
        words = shlex.split(command) + [verilog, "eco_patch", mapped, library_list, str(seed)] + sorted(allowed)
        with open(log, "w") as handle:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        if result.returncode != 0 or not os.path.isfile(mapped):
            raise PatchError(f"patch synthesis failed (exit {result.returncode}), see {log}")
        netlist = read_netlist(mapped)
        count = len(netlist.instances)
        if not quiet:
            say(f"patch synthesis, draw {seed}: {count} cells")
        if best is None or count < best[0]:
            best = (count, netlist, mapped)
    return best[1], best[2]


# Patch from the mapped logic

def build_patch(mapped, cells, inputs, outputs, allowed):
    """Gates, flop inputs and rewires of the patch, with patch nets named p1, p2 and on."""
    patch_net = {}
    gates = []
    for instance in mapped.instances.values():
        if instance.master not in allowed:
            raise PatchError(f"patch needs {instance.master}, which the spare group lacks")
    port_of = {}
    for name, (direction, bits) in mapped.ports.items():
        for bit in bits:
            port_of[bit] = name

    def reference(net):
        if net.startswith("$const"):
            return "const" + net[-1]
        port = port_of.get(net)
        if port in inputs:
            leaf = inputs[port]
            if leaf[0] == "old":
                return "old:" + leaf[1]
            return f"flop:{leaf[1]}"
        if net not in patch_net:
            patch_net[net] = f"p{len(patch_net) + 1}"
        return "patch:" + patch_net[net]

    aliases = dict(mapped.assigns)

    # Take out buffers, which the patch never needs for its function
    kept = []
    for instance in sorted(mapped.instances.values(), key=lambda item: item.name):
        cell = cells[instance.master]
        output = next((pin for pin in cell.outputs if instance.pins.get(pin)), None)
        tree = cell.functions.get(output)
        if tree is not None and tree[0] == "var" and instance.pins.get(tree[1]):
            aliases[instance.pins[output][0]] = instance.pins[tree[1]][0]
        else:
            kept.append(instance)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for instance in kept:
        cell = cells[instance.master]
        entry = {"cell": instance.master, "inputs": {}, "output": None}
        for pin, bits in sorted(instance.pins.items()):
            if not bits:
                continue
            net = bits[0]
            if pin in cell.outputs:
                entry["output_pin"] = pin
                entry["output"] = reference(net)
            else:
                entry["inputs"][pin] = reference(resolve(net))
        if entry["output"] is None:
            raise PatchError(f"mapped patch cell {instance.name} drives nothing")
        entry["id"] = entry["output"].split(":", 1)[1]
        gates.append(entry)
    drives = {}
    for port, key in outputs.items():
        drives[key] = reference(resolve(port))
    for gate in gates:
        if gate["output"].startswith(("old:", "flop:", "const")):
            raise PatchError(f"mapped patch cell drives {gate['output']}")
    return gates, drives


def layout_instances(gates, flops):
    """Patch cells as layout instances, for the check of the patched layout."""
    instances = []
    flop_net = {flop["name"]: f"$patch:{flop['qn']}" for flop in flops}

    def net(reference):
        if reference.startswith("patch:"):
            return "$" + reference
        if reference.startswith("old:"):
            return reference[4:]
        if reference.startswith("flop:"):
            return flop_net[reference[5:]]
        if reference in ("const0", "const1"):
            return "$" + reference
        raise PatchError(f"unknown patch reference {reference}")

    for gate in gates:
        pins = {pin: [net(source)] for pin, source in gate["inputs"].items()}
        pins[gate["output_pin"]] = [net(gate["output"])]
        instances.append(Instance(f"$eco_{gate['id']}", gate["cell"], pins))
    for flop in flops:
        pins = {"D": [net(flop["d"])], "SE": ["$const0"], "SI": ["$const0"],
                "QN": [flop_net[flop["name"]]], "CLK": [flop["clock"]["port"]]}
        instances.append(Instance(flop["name"], flop["cell"], pins))
    return instances, net


def trace_clock(new, register):
    """The port behind a register's clock pin, through buffers and clock gates."""
    cells = new.cells
    instance = new.netlist.instances[register]
    cell = cells[instance.master]
    pin = sorted(cell.clocks)[0]
    net = instance.pins[pin][0]
    gates = []
    for _ in range(256):
        driver = new.driver.get(net)
        if driver is None:
            raise PatchError(f"clock of {register}: net {net} is undriven")
        if driver[0] == "port":
            return {"port": driver[1], "gated": bool(gates), "clock_gates": gates, "pin": pin}
        if driver[0] == "assign":
            net = driver[1]
            continue
        source = new.netlist.instances[driver[1]]
        source_cell = cells[source.master]
        if source_cell.kind == "comb" and len(source_cell.inputs) == 1:
            net = source.pins[source_cell.inputs[0]][0]
        elif is_clock_gate(source_cell):
            gates.append(source.name)
            net = source.pins[sorted(source_cell.clocks)[0]][0]
        else:
            raise PatchError(f"clock of {register}: {source.name} ({source.master}) is no buffer or clock gate")
    raise PatchError(f"clock of {register}: no port within 256 stages")


def scan_hint(register, old, cone_registers):
    """The layout register beside which the new register takes its place in the chain."""
    parts = register.split(".")

    def shared(name):
        other = name.split(".")
        count = 0
        for left, right in zip(parts, other):
            if left != right:
                break
            count += 1
        return count

    choices = [name for name in cone_registers if name in old.netlist.instances and
               old.instance_cell(name).name.startswith("SDFH")]
    if not choices:
        return None
    return max(sorted(choices), key=shared)


def near_lists(old, gates, rewires, flops):
    """Layout instances beside each patch cell: drivers of the nets it reads and cells whose pins it drives."""
    near = defaultdict(set)
    graph = defaultdict(set)
    for gate in gates:
        for source in gate["inputs"].values():
            if source.startswith("old:"):
                driver = old.driver.get(source[4:])
                if driver and driver[0] == "pin":
                    near[gate["id"]].add(driver[1])
            elif source.startswith("patch:"):
                graph[gate["id"]].add(source[6:])
                graph[source[6:]].add(gate["id"])
    for rewire in rewires:
        if rewire["to"].startswith("patch:"):
            near[rewire["to"][6:]].add(rewire["pin"].rsplit("/", 1)[0])
    for flop in flops:
        if flop["d"].startswith("patch:"):
            graph[flop["qn"]].add(flop["d"][6:])
            graph[flop["d"][6:]].add(flop["qn"])
        if flop["scan_after"]:
            near[flop["qn"]].add(flop["scan_after"])

    # Cells with no layout neighbour of their own take those of the nearest patch cells
    direct = {key: set(value) for key, value in near.items()}
    for node in list(graph) + [gate["id"] for gate in gates] + [flop["qn"] for flop in flops]:
        if direct.get(node):
            continue
        seen = {node}
        frontier = [node]
        while frontier and not near[node]:
            step = []
            for current in frontier:
                for other in graph[current] - seen:
                    seen.add(other)
                    step.append(other)
                    near[node].update(direct.get(other, ()))
            frontier = step
    return {key: sorted(value) for key, value in near.items()}


# Comparison

def compare(old_points, new_points):
    differing = sorted(key for key in new_points if key in old_points and old_points[key] != new_points[key])
    added = sorted(key for key in new_points if key not in old_points)
    gone = sorted(key for key in old_points if key not in new_points)
    return differing, added, gone


def classify_gone(old, gone):
    groups = defaultdict(list)
    for key in gone:
        name = key.split("/", 1)[0]
        if name.startswith("spare_"):
            groups["spare"].append(key)
        elif name in old.netlist.instances and old.netlist.instances[name].master.startswith("DLL"):
            groups["lockup"].append(key)
        else:
            groups["other"].append(key)
    return groups


def spare_stock(old, group_cells):
    stock = Counter()
    groups = set()
    for name, instance in old.netlist.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        for cell in group_cells:
            rest = match.group(3)[len(cell):]
            if match.group(3).startswith(cell + "_") and rest[1:].isdigit() and instance.master.startswith(cell + "_"):
                stock[instance.master] += 1
                groups.add((match.group(1), match.group(2)))
    return stock, len(groups)


def read_group(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2 or not words[1].isdigit():
                raise PatchError(f"{path}: unparsed line {line.strip()!r}")
            cells[words[0]] = int(words[1])
    return cells


# Main

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch on spare cells, from two netlists.")
    parser.add_argument("--old", required=True, help="layout netlist of the base release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--group", required=True, help="cells of one spare group (flow/spare_group.txt)")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--report", help="patch report as text")
    parser.add_argument("--liberty", action="append", help="Liberty files in place of the slow corner of the flow")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns per simulation")
    parser.add_argument("--check-patterns", type=int, default=65536,
                        help="random patterns of the checks of resubstitution and of the patched layout")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the matching run; the patched layout is checked with seed + 1, resubstitution with seed + 2")
    parser.add_argument("--synth", default=os.environ.get("PATCH_SYNTH", os.path.join(ROOT, "tools", "patch_synth.sh")),
                        help="command that maps the patch logic (or $PATCH_SYNTH)")
    parser.add_argument("--draws", type=int, default=4, help="synthesis runs, of which the smallest stands")
    parser.add_argument("--work", help="folder for the synthesis files")
    parser.add_argument("--expect-error", metavar="TEXT",
                        help="for a bad input: pass only if the script refuses it with an error that holds TEXT")
    parser.add_argument("--resub", type=int, default=4,
                        help="layout nets that resubstitution may add to a target's support (0: cone only)")
    args = parser.parse_args()
    try:
        run(args)
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr, flush=True)
        if args.expect_error is None:
            return 1
        if args.expect_error in str(error):
            say(f"refused as expected: {args.expect_error}")
            return 0
        say(f"refused, but not with the expected error: {args.expect_error}")
        return 1
    if args.expect_error is not None:
        say(f"the bad input was not refused; expected: {args.expect_error}")
        return 1
    return 0


def run(args):
    if args.patterns % 64 or args.check_patterns % 64:
        raise PatchError("pattern counts must be multiples of 64")

    # Read the cells
    libraries = args.liberty or slow_corner_libraries()
    say(f"reading {len(libraries)} Liberty files")
    cells = load_cells(libraries)
    kinds = Counter(cell.kind for cell in cells.values())
    say(f"{len(cells)} cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Read the spare group
    group = read_group(args.group)
    group_cells = {name for name in group if not name.startswith("TIE")}
    suffix = "_ASAP7_75t_R"
    for name in group_cells:
        if name + suffix not in cells:
            raise PatchError(f"spare group cell {name}{suffix} has no Liberty model")
    logic_cells = {name + suffix for name in group_cells
                   if cells[name + suffix].kind == "comb" and not fnmatch.fnmatchcase(name, HOLD_CELLS)}
    flop_cells = sorted(name + suffix for name in group_cells if cells[name + suffix].kind == "seq")
    say(f"spare group: {', '.join(sorted(group_cells))}; logic on {len(logic_cells)} of them")

    # Read both netlists
    say(f"reading the layout netlist {args.old}")
    old_netlist = read_netlist(args.old)
    say(f"reading the new netlist {args.new}")
    new_netlist = read_netlist(args.new)
    old = Design(old_netlist, cells, "layout")
    new = Design(new_netlist, cells, "new")
    for design in (old, new):
        say(f"{design.label}: {len(design.netlist.instances)} instances, {len(design.gates)} gate outputs, "
            f"{len(design.sources)} cut points, {len(design.endpoints)} compare points, {design.physical} physical")
    stock, spare_groups = spare_stock(old, group_cells)
    say(f"layout: {spare_groups} spare groups, {sum(stock.values())} spare cells")

    # Revision first
    moves = plan_revision(old, new)
    if moves:
        old = Design(patched_copy(old_netlist, moves=moves), cells, "layout")

    # Signatures
    simulator = Simulator(args.patterns, args.seed)
    say(f"simulating {args.patterns} patterns, seed {args.seed}")
    old_values = simulator.run(old, fixed_values(old))
    new_values = simulator.run(new, fixed_values(new))
    old_points = simulator.endpoint_values(old, old_values)
    new_points = simulator.endpoint_values(new, new_values)
    differing, added, gone = compare(old_points, new_points)
    gone_groups = classify_gone(old, gone)
    say(f"compare points: {len(new_points)} in the new netlist, {len(differing)} differ, {len(added)} new, "
        f"{len(gone)} only in the layout ({', '.join(f'{len(v)} {k}' for k, v in sorted(gone_groups.items()))})")
    for key in differing:
        say(f"  differs: {key}")
    for key in added:
        say(f"  new: {key}")
    for key in gone_groups.get("other", []):
        say(f"  gone: {key}")

    # Targets of the patch
    new_registers = set()
    targets = []
    for key in differing + added:
        endpoint = new.endpoints[key]
        if endpoint[0] == "net":
            if key in added:
                raise PatchError(f"{key} is new, and no spare cell can hold it")
            targets.append((key, endpoint[1]))
            continue
        _, tree, inputs, data_pins = endpoint
        if data_pins != ["D"] or tree not in (("not", ("var", "D")), ("var", "D")):
            raise PatchError(f"{key}: next state {tree} is no plain D")
        if key in added and not any(group[0] == "ff" for group in new.instance_cell(key).groups):
            raise PatchError(f"{key} is a new latch, and the spare group holds only flops")
        targets.append((key, inputs["D"]))
        if key in added:
            new_registers.add(key)
    if not targets:
        say("the netlists agree; the patch is empty")
    old_endpoints = {}
    for key, net in targets:
        if key in new_registers:
            continue
        endpoint = old.endpoints[key]
        if endpoint[0] == "net":
            if not key.startswith("port:"):
                old_endpoints[key] = key
            else:
                raise PatchError(f"{key}: an output port cannot be rewired on spare cells by this script")
        else:
            _, tree, inputs, data_pins = endpoint
            if data_pins != ["D"]:
                raise PatchError(f"{key}: layout register with data pins {data_pins}")
            old_endpoints[key] = f"{key}/D"

    # Frontier of layout nets
    barred, depth = layout_roles(old)
    say(f"layout nets barred from the patch: " +
        ", ".join(f"{count} {role}" for role, count in sorted(Counter(barred.values()).items())))
    candidates = Candidates(old, old_values, simulator.mask, barred, depth)
    cones = {}
    for key, net in targets:
        cones[key] = patch_cones(new, new_values, [net], candidates, new_registers, simulator.mask)
        inverted = sum(1 for leaf in cones[key][1].values() if leaf[0] == "old" and leaf[2])
        if candidates.refused:
            say(f"{key}: {candidates.refused} layout nets of equal signature refused for a wider support")
        say(f"{key}: cone of {len(cones[key][0])} new-netlist gates above {len(cones[key][1])} leaves "
            f"({inverted} inverted)")

    # Resubstitution on the layout's own next state, the new registers and the leaves of the cone
    tables = {}
    if args.resub and targets:
        check = Simulator(args.check_patterns, args.seed + 2)
        say(f"simulating {args.check_patterns} patterns, seed {args.seed + 2}, to hold resubstitution against")
        old_check = check.run(old, fixed_values(old))
        new_check = check.run(new, fixed_values(new))
    for key, net in targets:
        if not args.resub:
            break
        base = []
        read = {leaf[1] for leaf in cones[key][1].values() if leaf[0] == "flop"} | ({key} & new_registers)
        for register in sorted(read):
            output = next(bits[0] for pin, bits in new.netlist.instances[register].pins.items()
                          if pin in new.instance_cell(register).outputs and bits)
            base.append((("flop", register, "QN"), new_values[output], new_check[output]))
        if key in old_endpoints:
            own = pin_net(old.netlist, old_endpoints[key])
            found = candidates.find(old_values[own], new.support(net)) if own in old_values else None
            if found:
                base.insert(0, (("old", found[0], False), old_values[found[0]], old_check[found[0]]))
        pool = []
        for leaf in sorted(set(leaf[:2] for leaf in cones[key][1].values() if leaf[0] == "old")):
            if all(leaf != other[0][:2] for other in base):
                pool.append(((leaf[0], leaf[1], False), old_values[leaf[1]], old_check[leaf[1]]))
        result = resubstitute(new_values[net], new_check[net], base, pool, simulator.mask, check.mask, args.resub)
        if result is None:
            say(f"{key}: no function of its base and {args.resub} leaves")
            continue
        support, table = result
        tables[key] = ("table", [(leaf[0], leaf[1]) for leaf in support], table)
        say(f"{key}: function of {len(support)} nets: " +
            ", ".join(leaf[0][1] if leaf[0][0] == "old" else leaf[0][1] + "/" + leaf[0][2] for leaf in support))

    # Map onto spare cells
    flops = []
    gates = []
    drives = {}
    work = args.work or tempfile.mkdtemp(prefix="eco_patch_")
    forms = []
    for key, net in targets:
        form = ("net", net)
        if key in tables:
            counts = {}
            for label, choice in (("cone", form), ("table", tables[key])):
                gates_used, leaves_used = cones[key] if label == "cone" else ({}, {})
                source, _, _ = patch_source(gates_used, leaves_used, [(key, choice)])
                mapped, _ = synthesize_patch(source, args.synth, os.path.join(work, f"{label}_{len(forms)}"),
                                             libraries, logic_cells, 1, quiet=True)
                counts[label] = len(mapped.instances)
            say(f"{key}: {counts['cone']} cells by the cone, {counts['table']} by resubstitution")
            if counts["table"] < counts["cone"]:
                form = tables[key]
        forms.append((key, form))
    cone_gates = {}
    leaves = {}
    for key, form in forms:
        if form[0] == "net":
            cone_gates.update(cones[key][0])
            leaves.update(cones[key][1])
    if targets:
        source, inputs, outputs = patch_source(cone_gates, leaves, forms)
        mapped, mapped_path = synthesize_patch(source, args.synth, work, libraries, logic_cells, args.draws)
        say(f"patch logic mapped in {mapped_path}")
        gates, drives = build_patch(mapped, cells, inputs, outputs, logic_cells)

    # New registers on spare flops
    gate_of = {gate[2]: gate for gate in new.gates}
    for register in sorted(new_registers):
        if not flop_cells:
            raise PatchError(f"new register {register}, but the spare group has no flop")
        cone = set()
        seen = set()
        pending = [new.endpoints[register][2]["D"]]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new.sources:
                cone.add(new.sources[net].rsplit("/", 1)[0])
            elif net in gate_of:
                pending.extend(gate_of[net][4].values())
        clock = trace_clock(new, register)
        if clock["port"] not in old.netlist.ports:
            raise PatchError(f"{register}: clock port {clock['port']} is not in the layout")
        flops.append({"name": register, "cell": flop_cells[0], "d": drives[register], "qn": f"q{len(flops) + 1}",
                      "clock": clock, "scan_after": scan_hint(register, old, cone)})
    flop_output = {f"flop:{flop['name']}": f"patch:{flop['qn']}" for flop in flops}
    for gate in gates:
        gate["inputs"] = {pin: flop_output.get(source, source) for pin, source in gate["inputs"].items()}
    drives = {key: flop_output.get(reference, reference) for key, reference in drives.items()}
    for flop in flops:
        flop["d"] = drives[flop["name"]]
        if flop["d"] == f"patch:{flop['qn']}":
            raise PatchError(f"{flop['name']} only holds its value")
    rewires = []
    for key, _ in targets:
        if key in new_registers:
            continue
        pin = old_endpoints[key]
        rewires.append({"pin": pin, "old_net": pin_net(old.netlist, pin), "to": drives[key]})

    # Spare cells needed against the group and the layout
    needed = Counter(gate["cell"] for gate in gates) + Counter(flop["cell"] for flop in flops)
    for master, count in sorted(needed.items()):
        if master[: -len(suffix)] not in group_cells:
            raise PatchError(f"patch needs {master}, which the spare group lacks")
        if count > stock[master]:
            raise PatchError(f"patch needs {count} {master}, the layout has {stock[master]} spare")
    say("patch cells: " + (", ".join(f"{count} {master}" for master, count in sorted(needed.items())) or "none"))

    # Check the patched layout with fresh patterns
    instances, net_of = layout_instances(gates, flops)
    rewire_map = {rewire["pin"]: net_of(rewire["to"]) for rewire in rewires}
    patched = Design(patched_copy(old_netlist, instances, rewire_map, moves), cells, "patched layout")
    # Free the resubstitution patterns
    old_check = new_check = None
    check = Simulator(args.check_patterns, args.seed + 1)
    say(f"checking the patched layout with {args.check_patterns} patterns, seed {args.seed + 1}")
    patched_points = check.endpoint_values(patched, check.run(patched, fixed_values(patched)))
    new_check = check.endpoint_values(new, check.run(new, fixed_values(new)))
    still, missing, _ = compare(patched_points, new_check)

    # Each patched next state may depend only on cut points that the new one depends on
    wider = []
    for key, _ in targets:
        mine, theirs = patched.endpoints.get(key), new.endpoints.get(key)
        if mine is None or theirs is None or mine[0] != "state":
            continue
        extra = patched.support(mine[2]["D"]) - new.support(theirs[2]["D"])
        if extra:
            wider.append(key)
            say(f"  {key} depends on {len(extra)} cut points that the new netlist's does not, such as {sorted(extra)[0]}")
    still = still + [key for key in wider if key not in still]
    result = "pass" if not still and not missing else "fail"
    say(f"check: {len(new_check)} compare points, {len(still)} differ, {len(missing)} missing: {result}")
    for key in still + missing:
        say(f"  still differs: {key}")

    # Write the patch
    reads = sorted({source[4:] for gate in gates for source in gate["inputs"].values() if source.startswith("old:")} |
                   {rewire["to"][4:] for rewire in rewires if rewire["to"].startswith("old:")} |
                   {flop["d"][4:] for flop in flops if flop["d"].startswith("old:")})
    near = near_lists(old, gates, rewires, flops)
    for gate in gates:
        gate["near"] = near.get(gate["id"], [])
        del gate["output_pin"]
    for flop in flops:
        flop["near"] = sorted(set(near.get(flop["qn"], [])) | set(near.get(flop["d"].split(":", 1)[1], [])))
        flop["qn"] = "patch:" + flop["qn"]
    patch = {
        "design": old_netlist.module,
        "old": os.path.abspath(args.old),
        "new": os.path.abspath(args.new),
        "patterns": args.patterns,
        "check_patterns": args.check_patterns,
        "check": result,
        "differing": differing,
        "new_registers": sorted(new_registers),
        "revision": moves,
        "flops": flops,
        "gates": [{key: gate[key] for key in ("id", "cell", "inputs", "output", "near")} for gate in gates],
        "rewires": rewires,
        "reads": reads,
        "cells": dict(sorted(needed.items())),
    }
    if result == "pass":
        with open(args.out, "w") as handle:
            json.dump(patch, handle, indent=2)
            handle.write("\n")
        say(f"patch written to {args.out}")
    if args.report:
        write_report(args.report, patch, gone_groups, stock, spare_groups)
        say(f"report written to {args.report}")
    if result != "pass":
        raise PatchError("the patched layout still differs from the new netlist; no patch written")
    return 0


def write_report(path, patch, gone_groups, stock, spare_groups):
    lines = [f"ECO patch of {patch['design']}", "",
             f"layout netlist  {patch['old']}", f"new netlist     {patch['new']}", ""]
    lines.append("Differing compare points")
    lines += [f"  {key}" for key in patch["differing"]] or ["  none"]
    lines.append("New registers")
    lines += [f"  {key}" for key in patch["new_registers"]] or ["  none"]
    lines.append("Only in the layout")
    lines += [f"  {len(keys)} {kind}" for kind, keys in sorted(gone_groups.items())] or ["  none"]
    lines += ["", "Revision moves"]
    lines += [f"  bit {move['bit']}: net {move['net']} from {move['from']} to {move['to']} ({move['value']})"
              for move in patch["revision"]] or ["  none"]
    lines += ["", "Spare flops"]
    for flop in patch["flops"]:
        clock = flop["clock"]
        gating = f"gated by {', '.join(clock['clock_gates'])}" if clock["gated"] else "not gated"
        lines.append(f"  {flop['name']} on {flop['cell']}: D {flop['d']}, QN {flop['qn']}, clock {clock['port']} "
                     f"({gating}), scan beside {flop['scan_after']}")
    lines += ["", "Gates"]
    for gate in patch["gates"]:
        inputs = " ".join(f"{pin}={source}" for pin, source in sorted(gate["inputs"].items()))
        lines.append(f"  {gate['id']:4} {gate['cell']:22} {inputs}")
    lines += ["", "Rewired pins"]
    lines += [f"  {rewire['pin']} from {rewire['old_net']} to {rewire['to']}" for rewire in patch["rewires"]] or ["  none"]
    lines += ["", "Layout nets read"]
    lines += [f"  {net}" for net in patch["reads"]] or ["  none"]
    lines += ["", f"Spare cells ({spare_groups} groups in the layout)"]
    for master, count in patch["cells"].items():
        lines.append(f"  {master:22} {count:3} of {stock[master]}")
    lines += ["", f"Check of the patched layout ({patch['check_patterns']} fresh patterns): {patch['check']}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
