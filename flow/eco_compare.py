#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

CONSTANTS = {"0": "<0>", "1": "<1>"}


def fail(message):
    sys.exit(f"eco_compare: {message}")


# LIBERTY
LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|\bnext_state\s*:\s*"([^"]*)"'
    r'|\bclocked_on\s*:\s*"([^"]*)"'
    r'|\b(clock_gating_integrated_cell|statetable)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = False
        self.latch = False
        self.statetable = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = None
    pin = None
    for match in LIBERTY_ITEM.finditer(text):
        (cell_name, group, pin_name, direction, function, state_group, state, state_inverse, next_state,
         clocked_on, special) = match.groups()
        if cell_name:
            cell = cells.setdefault(cell_name, Cell(cell_name))
            pin = None
        elif cell is None:
            continue
        elif group:
            pin = pin_name.split("[")[0]
        elif direction and pin is not None:
            cell.directions.setdefault(pin, direction)
        elif function is not None and pin is not None:
            cell.functions[pin] = function
        elif state_group == "ff":
            cell.state = (state, state_inverse)
        elif state_group == "latch":
            cell.latch = True
        elif next_state is not None:
            cell.next_state = next_state
        elif clocked_on is not None:
            cell.clocked_on = clocked_on
        elif special == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif special == "statetable":
            cell.statetable = True


def read_libraries(cell_names, macro_libs):
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    used = sorted({flavours[name.rsplit("_", 1)[1]] for name in cell_names
                   if "_ASAP7_75t_" in name and name.rsplit("_", 1)[1] in flavours})
    paths = []
    for flavour in used:
        paths += sorted(glob.glob(str(lib_dir / f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")))
    if used and not paths:
        fail(f"no ASAP7 Liberty under {lib_dir}")
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    macros = {}
    for path in macro_libs:
        if not os.path.exists(path):
            fail(f"no macro Liberty {path}")
        found = {}
        read_liberty(path, found)
        macros.update(found)
    return cells, macros


# FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text, pins):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token[1] in ("(", "!")

    def primary():
        kind, value = take()
        if value == "!":
            result = f"(M ^ {primary()})"
        elif value == "(":
            result = expression()
            if take()[1] != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif kind == "name":
            if value not in pins:
                pins.append(value)
            result = f"v[{pins.index(value)}]"
        elif kind == "const":
            result = "M" if value == "1" else "0"
        else:
            raise ValueError(f"unexpected {value!r} in {text!r}")
        while peek()[1] == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = primary()
        while peek()[1] in ("*", "&") or (peek()[0] is not None and starts_operand(peek())):
            if peek()[1] in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek()[1] == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek()[1] in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return body


class Function:
    cache = {}

    def __init__(self, text):
        self.text = text
        self.pins = []
        body = compile_function(text, self.pins)
        if body not in Function.cache:
            Function.cache[body] = eval(f"lambda v, M: {body}")
        self.call = Function.cache[body]


# VERILOG
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


class Instance:
    def __init__(self, name, cell, connections):
        self.name = name
        self.cell = cell
        self.connections = connections


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.scalars = set()
        self.instances = []
        self.assigns = []


def constant_bits(text):
    if "'" not in text:
        return [CONSTANTS[bit] for bit in format(int(text), "032b")]
    width, body = text.split("'")
    body = body.lstrip("sS")
    base = body[0].lower()
    digits = body[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            bits += [digit] * size if digit in "xz?" else list(format(int(digit, 16), f"0{size}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return [CONSTANTS.get(bit, "<x>") for bit in bits[len(bits) - width:]]


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))

    modules = []
    index = 0
    while index < len(tokens):
        if tokens[index] == ("id", "module"):
            start = index
            while tokens[index] != ("id", "endmodule"):
                index += 1
            modules.append((tokens[start + 1][1], start, index))
        index += 1
    if not modules:
        fail(f"{path}: no module")
    chosen = [module for module in modules if top is None or module[0] == top]
    if not chosen:
        fail(f"{path}: no module {top}")
    name, start, end = chosen[-1]
    netlist = Netlist(path)
    netlist.name = name
    parse_module(netlist, tokens[start:end])
    return netlist


def parse_module(netlist, tokens):
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            fail(f"{netlist.path}: expected {expected!r}, found {token[1]!r} near token {position}")
        position += 1
        return token

    def skip_statement():
        while take()[1] != ";":
            pass

    def bits_of(name):
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression()
                if take()[1] == "}":
                    return bits
        if kind == "num":
            take()
            return constant_bits(value)
        if kind != "id":
            fail(f"{netlist.path}: unexpected {value!r} in an expression")
        take()
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return bits_of(value)

    take("module")
    take()
    skip_statement()
    while position < len(tokens):
        kind, value = peek()
        if value in ("input", "output", "inout", "wire", "reg", "tri"):
            take()
            span = None
            if peek()[1] == "signed":
                take()
            if peek()[1] == "[":
                take()
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
                span = (msb, lsb)
            names = []
            while True:
                names.append(take()[1])
                separator = take()[1]
                if separator == ";":
                    break
            for name in names:
                if span is not None:
                    netlist.buses[name] = span
                else:
                    netlist.scalars.add(name)
                if value in ("input", "output", "inout"):
                    for bit in bits_of(name):
                        netlist.ports[bit] = value
                        netlist.port_order.append(bit)
        elif value == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{netlist.path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
        elif kind == "id":
            cell = take()[1]
            if peek()[1] == "#":
                take()
                take("(")
                depth = 1
                while depth:
                    symbol = take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            name = take()[1]
            take("(")
            connections = {}
            while peek()[1] != ")":
                if peek()[1] == ",":
                    take()
                    continue
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = [] if peek()[1] == ")" else expression()
                take(")")
            take(")")
            take(";")
            netlist.instances.append(Instance(name, cell, connections))
        else:
            fail(f"{netlist.path}: unexpected {value!r} at module level")

    for name in netlist.scalars:
        if "[" in name and name.split("[")[0] in netlist.buses:
            fail(f"{netlist.path}: net {name} collides with a bit of bus {name.split('[')[0]}")


# MODEL
class Gate:
    def __init__(self, instance, cell, function, inputs, output, pin=None):
        self.instance = instance
        self.cell = cell
        self.function = function
        self.inputs = inputs
        self.output = output
        self.pin = pin


# A netlist cut at its named sources (ports, flop states, macro outputs, gated clocks), with its sinks (flop next
# states and clocks, macro and clock gate inputs, output ports).
class Model:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.gates = []
        self.driver = {}
        self.sources = {}
        self.source_nets = {}
        self.sinks = {}
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.undriven = set()
        self.build(cells, macros)

    def drive(self, net, what):
        if net in self.driver:
            fail(f"{self.netlist.path}: net {net} has several drivers")
        self.driver[net] = what

    def add_source(self, key, net, function=None, state=None):
        self.sources.setdefault(key, [])
        self.drive(net, ("source", key, function, state))
        self.source_nets[net] = key

    def build(self, cells, macros):
        netlist = self.netlist
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.add_source(f"port:{bit}", bit)
            elif direction == "output":
                self.sinks[f"port:{bit}"] = ("net", bit)
            else:
                fail(f"{netlist.path}: inout port {bit}")
        for left, right in netlist.assigns:
            gate = Gate(None, "assign", None, [right], left)
            self.drive(left, ("gate", gate))
            self.gates.append(gate)

        for instance in netlist.instances:
            connections = {pin: bits for pin, bits in instance.connections.items()}
            if instance.cell in macros:
                self.add_macro(instance, macros[instance.cell], connections)
                continue
            cell = cells.get(instance.cell)
            if cell is None:
                if not any(connections.values()):
                    continue
                fail(f"{netlist.path}: cell {instance.cell} of {instance.name} has no Liberty view")
            single = {}
            for pin, bits in connections.items():
                if len(bits) > 1:
                    fail(f"{netlist.path}: {instance.name}/{pin} takes {len(bits)} bits")
                if bits:
                    single[pin] = bits[0]
            if cell.latch or (cell.statetable and not cell.clock_gate):
                fail(f"{netlist.path}: {instance.name} ({cell.name}) is a latch, which the comparison does not model")
            if cell.clock_gate:
                self.clock_gates[instance.name] = instance
                for pin, direction in cell.directions.items():
                    if direction == "input":
                        self.sinks[f"clock_gate:{instance.name}/{pin}"] = ("net", single.get(pin))
                    elif direction == "output" and pin in single:
                        self.add_source(f"gated_clock:{instance.name}", single[pin])
                continue
            if cell.state is not None:
                self.add_register(instance, cell, single)
                continue
            for pin, text in sorted(cell.functions.items()):
                if cell.directions.get(pin) != "output" or pin not in single:
                    continue
                function = Function(text)
                gate = Gate(instance, cell, function, [single.get(name) for name in function.pins], single[pin], pin)
                self.drive(single[pin], ("gate", gate))
                self.gates.append(gate)

    def add_register(self, instance, cell, single):
        if "D" not in cell.directions:
            fail(f"{self.netlist.path}: flop {instance.name} ({cell.name}) has no D pin")
        next_state = Function(cell.next_state)
        probe = [(1 if pin == "D" else 0) for pin in next_state.pins]
        positive = next_state.call(probe, 1) == 1
        key = f"reg:{instance.name}"
        self.registers[instance.name] = (instance, cell, next_state, positive)
        state, state_inverse = cell.state
        for pin, text in cell.functions.items():
            if cell.directions.get(pin) == "output" and pin in single:
                self.add_source(key, single[pin], Function(text), (state, state_inverse, positive))
        self.sinks[key] = ("register", instance.name, single)
        self.sinks[f"{key}/clock"] = ("net", single.get(cell.clocked_on))

    def add_macro(self, instance, view, connections):
        self.macros[instance.name] = instance
        for pin, bits in connections.items():
            direction = view.directions.get(pin)
            if direction is None:
                fail(f"{self.netlist.path}: macro {instance.name} has no pin {pin} in its Liberty view")
            for offset, bit in enumerate(bits):
                name = f"{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else pin
                if direction == "output":
                    if not bit.startswith("<"):
                        self.add_source(f"macro:{instance.name}/{name}", bit)
                else:
                    self.sinks[f"macro:{instance.name}/{name}"] = ("net", bit)

    # EVALUATION
    def order(self):
        ordered = []
        state = {}
        for gate in self.gates:
            stack = [(gate, 0)]
            while stack:
                current, index = stack.pop()
                if index == 0:
                    if state.get(id(current)) == 2:
                        continue
                    if state.get(id(current)) == 1:
                        fail(f"{self.netlist.path}: combinational loop through {current.output}")
                    state[id(current)] = 1
                if index < len(current.inputs):
                    stack.append((current, index + 1))
                    net = current.inputs[index]
                    what = self.driver.get(net)
                    if what is not None and what[0] == "gate" and state.get(id(what[1])) != 2:
                        stack.append((what[1], 0))
                else:
                    state[id(current)] = 2
                    ordered.append(current)
        return ordered

    def evaluate(self, values_of, width):
        mask = (1 << width) - 1
        values = {"<0>": 0, "<1>": mask, "<x>": 0, None: 0}
        for net, what in self.driver.items():
            if what[0] != "source":
                continue
            _, key, function, state = what
            value = values_of(key)
            if function is not None:
                state_name, inverse_name, positive = state
                stored = value if positive else mask ^ value
                value = function.call([stored if pin == state_name else mask ^ stored
                                       for pin in function.pins], mask)
            values[net] = value
        for gate in self.ordered_gates:
            inputs = []
            for net in gate.inputs:
                if net not in values:
                    self.undriven.add(net)
                    values[net] = 0
                inputs.append(values[net])
            values[gate.output] = inputs[0] if gate.function is None else gate.function.call(inputs, mask)
        return values

    def sink_value(self, key, values, mask):
        what = self.sinks[key]
        if what[0] == "net":
            net = what[1]
            if net is None:
                return None
            if net not in values:
                self.undriven.add(net)
                return 0
            return values[net]
        _, name, single = what
        instance, cell, next_state, positive = self.registers[name]
        value = next_state.call([values.get(single.get(pin), 0) for pin in next_state.pins], mask)
        return value if positive else mask ^ value

    def supports(self, index, hold):
        support = {}
        for net, what in self.driver.items():
            if what[0] == "source" and not (what[1].startswith("port:") and what[1][5:] in hold):
                support[net] = 1 << index.setdefault(what[1], len(index))
        for gate in self.ordered_gates:
            bits = 0
            for net in gate.inputs:
                bits |= support.get(net, 0)
            support[gate.output] = bits
        return support

    def sink_support(self, key, support):
        what = self.sinks[key]
        if what[0] == "net":
            return support.get(what[1], 0)
        return support.get(what[2].get("D"), 0)

    # CONES
    def is_buffer(self, gate):
        return gate.function is None or (len(gate.inputs) == 1 and gate.function.call([1], 1) == 1
                                         and gate.function.call([0], 1) == 0)

    def is_inverter(self, gate):
        return (gate.function is not None and len(gate.inputs) == 1 and gate.function.call([1], 1) == 0
                and gate.function.call([0], 1) == 1)

    def resolve(self, net):
        while True:
            what = self.driver.get(net)
            if what is None or what[0] != "gate":
                return net
            gate = what[1]
            if self.is_buffer(gate):
                net = gate.inputs[0]
                continue
            if self.is_inverter(gate):
                inner = self.skip_buffers(gate.inputs[0])
                inner_what = self.driver.get(inner)
                if inner_what is not None and inner_what[0] == "gate" and self.is_inverter(inner_what[1]):
                    net = inner_what[1].inputs[0]
                    continue
            return net

    def skip_buffers(self, net):
        while True:
            what = self.driver.get(net)
            if what is None or what[0] != "gate" or not self.is_buffer(what[1]):
                return net
            net = what[1].inputs[0]

    def cone(self, nets, gates, sources):
        pending = [self.resolve(net) for net in nets]
        while pending:
            net = pending.pop()
            if net is None or net.startswith("<"):
                continue
            what = self.driver.get(net)
            if what is None:
                fail(f"{self.netlist.path}: net {net} in a changed cone has no driver")
            if what[0] == "source":
                sources[net] = what[1]
                continue
            gate = what[1]
            if id(gate) in gates:
                continue
            gates[id(gate)] = gate
            pending += [self.resolve(input_net) for input_net in gate.inputs]


# Uniform patterns rarely carry through a long adder, so each block of patterns gives every bus one bias, mostly
# zeros or mostly ones at times, and its bits then run through carry chains and wide compares.
BLOCK = 64
BIASES = ((1, 0), (1, 0), (4, 0), (4, 1), (8, 0), (8, 1), (16, 0), (16, 1))


def source_group(key):
    kind, _, rest = key.partition(":")
    if kind == "reg":
        return "reg:" + register_base(rest)
    return kind + ":" + re.sub(r"\[\d+\]$", "", rest)


def random_values(seed, width, hold):
    mask = (1 << width) - 1
    cache = {}
    biases = {}

    def bias(group, block):
        if (group, block) not in biases:
            biases[group, block] = random.Random(f"{seed}:{group}:{block}").choice(BIASES)
        return biases[group, block]

    def values_of(key):
        if key.startswith("port:") and key[5:] in hold:
            return mask if hold[key[5:]] else 0
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            group = source_group(key)
            value = 0
            for block in range((width + BLOCK - 1) // BLOCK):
                draws, ones = bias(group, block)
                bits = generator.getrandbits(BLOCK)
                for _ in range(draws - 1):
                    bits = (bits | generator.getrandbits(BLOCK)) if ones else (bits & generator.getrandbits(BLOCK))
                value |= bits << (block * BLOCK)
            cache[key] = value & mask
        return cache[key]
    return values_of


# PROOF
# Both netlists go to ABC as one BLIF miter, cut at the shared sources, with one XOR output for each sink. After
# fraiging, an output that is constant 0 is proved equal. Every other sink is taken as changed, so that a sink the
# prover leaves open gets N1's logic, which is right in any case.
class BlifWriter:
    def __init__(self, handle):
        self.handle = handle
        self.tables = {}

    def table(self, function, count):
        key = (function.text, count)
        if key not in self.tables:
            rows = 1 << count
            variables = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(count)]
            value = function.call(variables, (1 << rows) - 1)
            onset = [row for row in range(rows) if (value >> row) & 1]
            polarity = "1"
            if len(onset) > rows // 2:
                onset = [row for row in range(rows) if not (value >> row) & 1]
                polarity = "0"
            lines = ["".join("1" if (row >> index) & 1 else "0" for index in range(count)) + " " + polarity
                     for row in onset]
            if count == 0:
                lines = ["1"] if value & 1 else []
            self.tables[key] = "\n".join(lines)
        return self.tables[key]

    def node(self, inputs, output, function=None, rows=None):
        self.handle.write(f".names {' '.join(inputs + [output])}\n")
        text = rows if rows is not None else self.table(function, len(inputs))
        if text:
            self.handle.write(text + "\n")


def write_model_blif(writer, model, tag, inputs, hold, sink_keys):
    names = {"<0>": "zero", "<x>": "zero", "<1>": "one", None: "zero"}

    def net(name):
        if name not in names:
            if name not in model.driver:
                return "zero"
            names[name] = f"{tag}{len(names)}"
        return names[name]

    for name, what in sorted(model.driver.items()):
        if what[0] == "gate":
            continue
        _, key, function, state = what
        if key.startswith("port:") and key[5:] in hold:
            writer.node([], net(name), rows="1" if hold[key[5:]] else "")
            continue
        if function is None:
            writer.node([inputs[key]], net(name), rows="1 1")
            continue
        state_name, inverse_name, positive = state
        values = []
        for source in (0, 1):
            stored = source if positive else 1 - source
            values.append(function.call([stored if pin == state_name else 1 - stored for pin in function.pins], 1))
        if values[0] == values[1]:
            writer.node([], net(name), rows="1" if values[0] else "")
        else:
            writer.node([inputs[key]], net(name), rows="1 1" if values[1] else "0 1")
    for gate in model.ordered_gates:
        if gate.function is None:
            writer.node([net(gate.inputs[0])], net(gate.output), rows="1 1")
        else:
            writer.node([net(input_net) for input_net in gate.inputs], net(gate.output), gate.function)

    sinks = []
    for index, key in enumerate(sink_keys):
        what = model.sinks[key]
        output = f"{tag}sink{index}"
        if what[0] == "net":
            writer.node([net(what[1])], output, rows="1 1")
        else:
            instance, cell, next_state, positive = model.registers[what[1]]
            single = what[2]
            writer.node([net(single.get(pin)) for pin in next_state.pins], f"{output}_next", next_state)
            writer.node([f"{output}_next"], output, rows="1 1" if positive else "0 1")
        sinks.append(output)
    return sinks


def prove(old, new, keys, hold, abc):
    if not keys:
        return {}
    if shutil.which(abc) is None:
        fail(f"no {abc} for the proof (--no-proof leaves agreeing sinks unproved)")
    sources = sorted((set(old.sources) | set(new.sources)) - {f"port:{port}" for port in hold})
    inputs = {key: f"source{index}" for index, key in enumerate(sources)}
    with tempfile.TemporaryDirectory(prefix="eco_compare_") as work:
        blif = os.path.join(work, "miter.blif")
        with open(blif, "w") as handle:
            writer = BlifWriter(handle)
            outputs = [f"difference{index}" for index in range(len(keys))]
            handle.write(".model miter\n.inputs " + " ".join(inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            writer.node([], "zero", rows="")
            writer.node([], "one", rows="1")
            old_sinks = write_model_blif(writer, old, "a", inputs, hold, keys)
            new_sinks = write_model_blif(writer, new, "b", inputs, hold, keys)
            for output, left, right in zip(outputs, old_sinks, new_sinks):
                writer.node([left, right], output, rows="01 1\n10 1")
            handle.write(".end\n")
        reduced = os.path.join(work, "reduced.aig")
        command = f"read_blif {blif}; strash; fraig -C 100000; write_aiger {reduced}"
        result = subprocess.run([abc, "-c", command], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(reduced):
            fail(f"ABC failed on the miter: {(result.stdout + result.stderr)[-2000:]}")
        with open(reduced, "rb") as handle:
            data = handle.read()
        header, _, body = data.partition(b"\n")
        fields = header.split()
        if fields[0] != b"aig" or int(fields[3]) != 0 or int(fields[4]) != len(keys):
            fail(f"unexpected AIGER header from ABC: {header[:80]!r}")
        literals = [int(line) for line in body.split(b"\n")[:len(keys)]]
        open_outputs = [index for index, literal in enumerate(literals) if literal != 0]

        # Each open output alone goes to the SAT solver once more, so that the report tells a difference from a
        # limit of the prover. Past the first 500 they stay undecided, which costs only area.
        verdicts = {}
        for first in range(0, min(len(open_outputs), 500), 50):
            batch = open_outputs[first:first + 50]
            command = "; ".join(f"read_aiger {reduced}; strash; cone -O {index}; dsat -C 1000000" for index in batch)
            result = subprocess.run([abc, "-c", command], capture_output=True, text=True)
            answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", result.stdout, re.M)
            if len(answers) != len(batch):
                fail(f"ABC gave {len(answers)} answers for {len(batch)} open outputs")
            verdicts.update(zip(batch, answers))
    return {keys[index]: verdicts.get(index, "UNDECIDED") for index in open_outputs}


# REPORT
def register_base(name):
    base = re.sub(r"_reg$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def grouped(names):
    groups = collections.OrderedDict()
    for name in sorted(names):
        groups.setdefault(register_base(name.split(":", 1)[-1].split("/")[0]), []).append(name)
    return groups


def source_descriptor(key):
    kind, _, rest = key.partition(":")
    if kind == "reg":
        return {"kind": "register", "name": rest}
    if kind == "port":
        return {"kind": "port", "name": rest}
    if kind == "macro":
        instance, _, pin = rest.rpartition("/")
        return {"kind": "macro", "instance": instance, "pin": pin}
    if kind == "gated_clock":
        return {"kind": "gated_clock", "instance": rest}
    fail(f"unknown source {key}")


def main():
    parser = argparse.ArgumentParser(
        description="Functional difference of two synthesised netlists at their flops, macro inputs and outputs")
    parser.add_argument("before", help="netlist of the released design (N0)")
    parser.add_argument("after", help="netlist of the changed design (N1)")
    parser.add_argument("--top", default="deskew")
    parser.add_argument("--macro-lib", action="append", default=None,
                        help="Liberty of a macro or hardened block (default: the SRAMs and the tributary views)")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input port held constant in both netlists (scan_en=0 for a scan netlist)")
    parser.add_argument("--ignore", action="append", default=[], metavar="PATTERN",
                        help="sinks left out of the comparison, by name (port:scan_out*)")
    parser.add_argument("--registers", help="the RTL author's list of changed registers, checked against the result")
    parser.add_argument("--json", help="patch description for the logic step")
    parser.add_argument("--report", help="report file, also printed")
    parser.add_argument("--abc", default="yosys-abc", help="ABC for the proof of the agreeing sinks")
    parser.add_argument("--no-proof", action="store_true", help="take agreement on every pattern as unchanged")
    arguments = parser.parse_args()

    macro_libs = arguments.macro_lib
    if macro_libs is None:
        lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
        macro_libs = [str(lib_dir / "fakeram_256x64.lib"), str(lib_dir / "fakeregfile_64x64.lib"),
                      os.environ.get("PARTITION_VIEWS", "build/tributary/views") + "/tributary_slow.lib"]
    hold = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: the value must be 0 or 1")
        hold[port] = int(value)

    before = read_netlist(arguments.before, arguments.top)
    after = read_netlist(arguments.after, arguments.top)
    cell_names = {instance.cell for netlist in (before, after) for instance in netlist.instances}
    cells, macros = read_libraries(cell_names, macro_libs)
    for port in hold:
        for netlist in (before, after):
            if netlist.ports.get(port) != "input":
                fail(f"--hold {port}: {netlist.path} has no input port {port}")

    models = []
    for netlist in (before, after):
        model = Model(netlist, cells, macros)
        model.ordered_gates = model.order()
        models.append(model)
    old, new = models

    lines = []

    def say(text=""):
        lines.append(text)

    # SOURCES AND SINKS
    old_registers = set(old.registers)
    new_registers = set(new.registers)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for kind, model in (("N0", old), ("N1", new)):
        say(f"{kind} {model.netlist.path}: {len(model.netlist.instances)} instances, {len(model.gates)} gates, "
            f"{len(model.registers)} registers, {len(model.clock_gates)} clock gates, {len(model.macros)} macros, "
            f"{len(model.sinks)} sinks")
    foreign = sorted(key for key in new.sources if key not in old.sources and not key.startswith("reg:"))
    if foreign:
        fail(f"sources of N1 that N0 lacks: {', '.join(foreign[:10])}")
    for kind in ("clock_gates", "macros"):
        if set(getattr(old, kind)) != set(getattr(new, kind)):
            differing = sorted(set(getattr(old, kind)) ^ set(getattr(new, kind)))
            fail(f"the {kind.replace('_', ' ')} differ: {differing[:10]}")
    for name in sorted(new.macros):
        if old.macros[name].cell != new.macros[name].cell:
            fail(f"macro {name} is {old.macros[name].cell} in N0 and {new.macros[name].cell} in N1")

    def ignored(key):
        return any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.ignore)

    # SIMULATION
    width = arguments.patterns
    mask = (1 << width) - 1
    values_of = random_values(arguments.seed, width, hold)
    old_values = old.evaluate(values_of, width)
    new_values = new.evaluate(values_of, width)
    differing = []
    agreeing = []
    compared = 0
    for key in sorted(set(old.sinks) & set(new.sinks)):
        if ignored(key):
            continue
        compared += 1
        if old.sink_value(key, old_values, mask) != new.sink_value(key, new_values, mask):
            differing.append(key)
        else:
            agreeing.append(key)
    only_new = sorted(key for key in set(new.sinks) - set(old.sinks)
                      if not ignored(key) and not key.startswith("reg:"))
    only_old = sorted(key for key in set(old.sinks) - set(new.sinks)
                      if not ignored(key) and not key.startswith("reg:"))
    if only_new or only_old:
        fail(f"sinks in one netlist only: {(only_new + only_old)[:10]}")
    for model, kind in ((old, "N0"), (new, "N1")):
        undriven = sorted(net for net in model.undriven if net is not None)
        if undriven:
            say(f"{kind}: {len(undriven)} undriven nets read as 0, for example {', '.join(undriven[:5])}")

    say(f"compared {compared} sinks on {width} random patterns (seed {arguments.seed})"
        + (f", holding {', '.join(f'{port}={value}' for port, value in sorted(hold.items()))}" if hold else "")
        + (f", ignoring {', '.join(arguments.ignore)}" if arguments.ignore else ""))
    # Without a proof, a sink that agrees on every pattern but reads other sources is taken as changed.
    if arguments.no_proof:
        index = {}
        old_support = old.supports(index, hold)
        new_support = new.supports(index, hold)
        other_sources = [key for key in agreeing
                         if old.sink_support(key, old_support) != new.sink_support(key, new_support)]
        groups = [("seen to differ", differing),
                  ("agreeing on every pattern, but reading other sources (taken as changed)", other_sources)]
        changed = sorted(differing + other_sources)
        closing = ("agreeing on every pattern and taken as unchanged without a proof: "
                   f"{len(agreeing) - len(other_sources)}")
    else:
        verdicts = prove(old, new, agreeing, hold, arguments.abc)
        different = [key for key in sorted(verdicts) if verdicts[key] == "SATISFIABLE"]
        undecided = [key for key in sorted(verdicts) if verdicts[key] == "UNDECIDED"]
        groups = [("seen to differ", differing),
                  ("agreeing on every pattern, but proved different by ABC", different),
                  ("agreeing on every pattern, left undecided by ABC (taken as changed)", undecided)]
        changed = sorted(differing + different + undecided)
        closing = f"proved equal by ABC: {len(agreeing) - len(different) - len(undecided)}"
    say(f"changed sinks: {len(changed)}")
    for title, keys in groups:
        say(f"  {title}: {len(keys)}")
        for base, members in grouped(keys).items():
            kinds = sorted({key.split(":", 1)[0] for key in members})
            say(f"    {base}: {len(members)} ({', '.join(kinds)})")
    say(f"  {closing}")
    say(f"new registers (N1 only): {len(added)}")
    for base, names in grouped(added).items():
        say(f"  {base}: {len(names)}")
    say(f"removed registers (N0 only): {len(removed)}")
    for base, names in grouped(removed).items():
        say(f"  {base}: {len(names)}")

    # AUTHOR'S LIST
    if arguments.registers:
        if not os.path.exists(arguments.registers):
            say(f"register list {arguments.registers}: not found, no cross-check")
        else:
            listed = []
            with open(arguments.registers) as handle:
                for line in handle:
                    line = line.split("#", 1)[0].strip()
                    if line:
                        listed.append(register_base(line))
            found = {register_base(key[4:]) for key in changed if key.startswith("reg:") and not key.endswith("/clock")}
            found |= {register_base(name) for name in added + removed}
            unmatched = [entry for entry in listed if not any(fnmatch.fnmatchcase(base, entry) for base in found)]
            unlisted = sorted(base for base in found if not any(fnmatch.fnmatchcase(base, entry) for entry in listed))
            say(f"register list {arguments.registers}: {len(listed)} entries")
            say(f"  listed, but no change found: {len(unmatched)}" + "".join(f"\n    {entry}" for entry in unmatched))
            say(f"  changed, but not listed: {len(unlisted)}" + "".join(f"\n    {base}" for base in unlisted))

    # PATCH
    if arguments.json:
        write_patch(arguments.json, new, changed, added, removed, old)
        say(f"patch description: {arguments.json}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


def write_patch(path, model, changed, added, removed, old):
    gates = {}
    sources = {}
    sinks = []
    registers = []

    def cone_of(net):
        model.cone([net], gates, sources)
        return model.resolve(net)

    for key in changed:
        what = model.sinks[key]
        if key.startswith("reg:") and key.endswith("/clock"):
            name = key[4:-6]
            instance, cell, _, _ = model.registers[name]
            sinks.append({"kind": "register_clock", "name": name, "pin": cell.clocked_on,
                          "clock": clock_root(model, what[1])})
        elif key.startswith("reg:"):
            name = key[4:]
            net = what[2].get("D")
            sinks.append({"kind": "register", "name": name, "pin": "D", "net": cone_of(net)})
        elif key.startswith("port:"):
            sinks.append({"kind": "port", "name": key[5:], "net": cone_of(what[1])})
        elif key.startswith("macro:"):
            instance, _, pin = key[6:].rpartition("/")
            sinks.append({"kind": "macro", "instance": instance, "pin": pin, "net": cone_of(what[1])})
        else:
            instance, _, pin = key.split(":", 1)[1].rpartition("/")
            sinks.append({"kind": "clock_gate", "instance": instance, "pin": pin, "net": cone_of(what[1])})
    for name in added:
        instance, cell, _, _ = model.registers[name]
        single = model.sinks[f"reg:{name}"][2]
        outputs = {pin: net for pin, net in single.items() if cell.directions.get(pin) == "output"}
        registers.append({"name": name, "cell": cell.name, "D": cone_of(single.get("D")),
                          "outputs": outputs, "clock": clock_root(model, single.get(cell.clocked_on))})

    # Sources are named by what drives them, and a register's by its output pin.
    source_map = {}
    for net, key in sorted(sources.items()):
        descriptor = source_descriptor(key)
        if descriptor["kind"] == "register":
            descriptor["pin"] = register_pin(model, descriptor["name"], net)
        source_map[net] = descriptor
    # A cell of several outputs is one entry.
    entries = {}
    for gate in model.ordered_gates:
        if id(gate) not in gates:
            continue
        entry = entries.setdefault(gate.instance.name, {"name": gate.instance.name, "cell": gate.cell.name,
                                                        "inputs": {}, "outputs": {}})
        for pin, net in zip(gate.function.pins, gate.inputs):
            entry["inputs"][pin] = model.resolve(net)
        entry["outputs"][gate.pin] = gate.output
    gate_list = list(entries.values())
    patch = {
        "netlist": model.netlist.path,
        "released": old.netlist.path,
        "sources": source_map,
        "gates": gate_list,
        "sinks": sinks,
        "new_registers": registers,
        "removed_registers": removed,
    }
    with open(path, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)


def register_pin(model, name, net):
    instance = model.registers[name][0]
    for pin, bits in instance.connections.items():
        if bits == [net]:
            return pin
    fail(f"register {name} does not drive {net}")


def clock_root(model, net):
    net = model.skip_buffers(net) if net is not None else None
    what = model.driver.get(net)
    if what is None or what[0] != "source":
        fail(f"clock net {net} is not a port or a clock gate's output")
    return source_descriptor(what[1])


if __name__ == "__main__":
    sys.exit(main())
