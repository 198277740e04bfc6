#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py    Functional patch mapped onto spare and dead cells
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVORS = ("LVT", "SLVT", "RVT")
SRAM_LIBRARIES = ("fakeram_256x64.lib", "fakeram7_64x256.lib")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they are compared in neither.
UNCOMPARED_OUTPUTS = re.compile(r"^scan_out(\[\d+\])?$")
NET_PREFIX = "eco_net_"

# Each block of 512 vectors draws every leaf with one of these chances of a
# one, so that wide AND and OR terms of control logic also switch.
BLOCK = 512
BIASES = (0.5, 0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 0.0625, 0.9375)


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PatchError(f"unreadable Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"unfinished Liberty function '{text}'")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"unreadable Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise PatchError(f"unreadable Liberty function '{text}'")
    return tree


def tree_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            tree_variables(child, found)
    return found


def python_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "_mask" if tree[1] else "0"
    if kind == "not":
        return f"({python_expression(tree[1])} ^ _mask)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


def substitute(tree, mapping):
    if tree[0] in ("var", "input"):
        return mapping(tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, mapping) for child in tree[1:])


def verilog_expression(tree, names=None):
    kind = tree[0]
    if kind == "var":
        return tree[1] if names is None else names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def compile_outputs(trees, arguments):
    body = ", ".join(python_expression(tree) for tree in trees)
    return eval(f"lambda _mask, {', '.join(arguments)}: ({body},)" if arguments
                else f"lambda _mask: ({body},)")


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


class Master:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.directions = {}
        self.bus_types = {}
        self.bits = {}
        self.trees = {}
        self.clock_pins = set()
        self.storage = None
        self.state = None
        self.inputs = []
        self.outputs = []
        self.evaluate = None

    def finish(self, types):
        for bus, bus_type in self.bus_types.items():
            if bus_type not in types:
                raise PatchError(f"{self.name}: bus type {bus_type} of {bus} is not defined")
            first, last = types[bus_type]
            step = 1 if last >= first else -1
            self.bits[bus] = [f"{bus}[{index}]" for index in range(first, last + step, step)]
        for pin in self.directions:
            self.bits.setdefault(pin, [pin])
        self.inputs = [bit for pin, way in self.directions.items() if way == "input" for bit in self.bits[pin]]
        self.outputs = [bit for pin, way in self.directions.items() if way == "output" for bit in self.bits[pin]]
        if self.storage is None and self.outputs and all(pin in self.trees for pin in self.outputs):
            used = set()
            for pin in self.outputs:
                tree_variables(self.trees[pin], used)
            if not used <= set(self.inputs):
                raise PatchError(f"{self.name}: functions read pins {sorted(used - set(self.inputs))}")
            self.evaluate = compile_outputs([self.trees[pin] for pin in self.outputs], self.inputs)

    @property
    def kind(self):
        if self.storage == "flop":
            return "register"
        if self.evaluate is None:
            return "box"
        return "logic"

    def is_buffer(self):
        return (self.kind == "logic" and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.trees[self.outputs[0]] == ("var", self.inputs[0]))


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as channel:
            lines = channel.read().splitlines()
        stack = []
        types = {}
        cell = None
        for line in lines:
            if "{" in line:
                match = GROUP.match(line)
                kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = Master(argument)
                    cell_types = dict(types)
                elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell.storage = {"ff": "flop", "latch": "latch", "statetable": "table"}[kind]
                    if kind == "ff":
                        cell.state = [name.strip() for name in argument.split(",")] + [None]
            for _ in range(line.count("}")):
                kind, argument = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell.finish(cell_types)
                    masters.setdefault(cell.name, cell)
                    cell = None
            if "{" in line or "}" in line or ":" not in line or not stack:
                continue
            group, name = stack[-1]
            if group not in ("type", "cell", "pin", "bus", "ff") or (group == "pin" and len(stack) != 3):
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            attribute, value = match.groups()
            if group == "type":
                if attribute in ("bit_from", "bit_to"):
                    bounds = (types if cell is None else cell_types).setdefault(name, [0, 0])
                    bounds[0 if attribute == "bit_from" else 1] = int(value)
            elif cell is None:
                continue
            elif group == "cell" and attribute == "area":
                cell.area = float(value)
            elif group in ("pin", "bus") and len(stack) == 3:
                if attribute == "direction":
                    cell.directions[name] = value.strip()
                elif attribute == "function":
                    cell.trees[name] = parse_function(value)
                elif attribute == "bus_type":
                    cell.bus_types[name] = value.strip()
                elif attribute == "clock" and value.strip() == "true":
                    cell.clock_pins.add(name)
            elif group == "ff" and attribute == "next_state":
                cell.state[2] = parse_function(value)
            elif group == "ff" and attribute == "clocked_on":
                cell.clock_pins |= tree_variables(parse_function(value))
    return masters


def library_paths(lib_dir):
    paths = []
    for vt in VT_FLAVORS:
        for group in LIBRARY_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise PatchError(f"no {group} {vt} library at the slow corner in {lib_dir}")
            paths += found
    for name in SRAM_LIBRARIES:
        if not (lib_dir / name).exists():
            raise PatchError(f"missing library {lib_dir / name}")
        paths.append(lib_dir / name)
    return paths


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def database_name(token):
    # The layout database keeps an escaped name with its brackets escaped,
    # which is also how it writes the name to DEF and reads it in Tcl.
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, top):
        self.top = top
        self.inputs = []
        self.outputs = []
        self.instances = {}

    def copy(self):
        other = Netlist(self.top)
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        other.instances = {name: Instance(name, instance.master, dict(instance.pins))
                           for name, instance in self.instances.items()}
        return other


def assignment_master():
    master = Master("assign")
    master.directions = {"A": "input", "Y": "output"}
    master.trees = {"Y": ("var", "A")}
    master.finish({})
    return master


ASSIGNMENT = assignment_master()


def read_verilog(path, masters, top=None):
    text = VERILOG_COMMENT.sub(" ", Path(path).read_text())
    tokens = VERILOG_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"{path}: unexpected end")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise PatchError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def bounds():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    netlist = None
    while position < len(tokens):
        if take() != "module":
            continue
        name = take()
        if top is None or name == top:
            netlist = Netlist(name)
            break
    if netlist is None:
        raise PatchError(f"{path}: module {top} not found")

    while take() != ";":
        pass

    vectors = {}

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
            width = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "").lower()
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            value = int(re.sub("[xz]", "0", digits), base)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        if token.isdigit():
            value = int(token)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(32))]
        name = database_name(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return [f"{name}[{index}]" for index in span(high, low)]
            take("]")
            return [f"{name}[{high}]"]
        if name in vectors:
            return [f"{name}[{index}]" for index in span(*vectors[name])]
        return [name]

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = bounds() if peek() == "[" else None
            names = []
            while True:
                names.append(database_name(take()))
                if take() == ";":
                    break
            for name in names:
                bits = [name] if width is None else [f"{name}[{index}]" for index in span(*width)]
                if width is not None:
                    vectors[name] = width
                if token == "input":
                    netlist.inputs += bits
                elif token == "output":
                    netlist.outputs += bits
                elif token == "inout":
                    raise PatchError(f"{path}: inout port {name} is not handled")
                elif token in ("supply0", "supply1"):
                    raise PatchError(f"{path}: supply net {name} is not handled")
            continue
        if token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise PatchError(f"{path}: assignment of unequal widths to {left[0]}")
            for target, source in zip(left, right):
                name = f"assign_{len(netlist.instances)}"
                netlist.instances[name] = Instance(name, ASSIGNMENT, {"A": source, "Y": target})
            continue
        master_name = token
        if peek() == "#":
            raise PatchError(f"{path}: parameters on {master_name} are not handled")
        instance_name = database_name(take())
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = [] if peek() == ")" else expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        master = masters.get(master_name)
        if master is None:
            if PHYSICAL_MASTERS.match(master_name):
                continue
            raise PatchError(f"{path}: no Liberty cell {master_name} (instance {instance_name})")
        pins = {}
        for pin, bits in connections.items():
            if pin not in master.bits:
                raise PatchError(f"{path}: {master_name} has no pin {pin} (instance {instance_name})")
            if not bits:
                continue
            if len(bits) != len(master.bits[pin]):
                raise PatchError(f"{path}: {instance_name}/{pin} has {len(bits)} bits, "
                                 f"{master_name} {len(master.bits[pin])}")
            pins.update(zip(master.bits[pin], bits))
        netlist.instances[instance_name] = Instance(instance_name, master, pins)
    return netlist


# ----------------------------------------------------------------------------
# Connectivity and simulation
# ----------------------------------------------------------------------------

def is_constant(net):
    return net.startswith("1'b")


class Design:
    """Drivers, loads and evaluation order of one netlist."""

    def __init__(self, netlist, label):
        self.netlist = netlist
        self.label = label
        self.drivers = {}
        self.loads = defaultdict(list)
        self.order = []

        def drive(net, source):
            if net in self.drivers:
                raise PatchError(f"{label}: net {net} has several drivers "
                                 f"({self.drivers[net][0]}, {source[0]})")
            self.drivers[net] = source

        for port in netlist.inputs:
            drive(port, ("", port))
        for instance in netlist.instances.values():
            outputs = set(instance.master.outputs)
            for pin, net in instance.pins.items():
                if is_constant(net):
                    if pin in outputs:
                        raise PatchError(f"{label}: output {instance.name}/{pin} tied to a constant")
                    continue
                if pin in outputs:
                    drive(net, (instance.name, pin))
                else:
                    self.loads[net].append((instance.name, pin))
        for port in netlist.outputs:
            self.loads[port].append(("", port))

        # Combinational order
        waiting = {}
        readers = defaultdict(list)
        ready = []
        logic = [instance for instance in netlist.instances.values() if instance.master.kind == "logic"]
        for instance in logic:
            count = 0
            for pin in instance.master.inputs:
                net = instance.pins.get(pin)
                source = self.drivers.get(net)
                if source and source[0] in netlist.instances \
                        and netlist.instances[source[0]].master.kind == "logic":
                    count += 1
                    readers[source[0]].append(instance.name)
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        while ready:
            name = ready.pop()
            self.order.append(netlist.instances[name])
            for reader in readers[name]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.order) != len(logic):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            raise PatchError(f"{label}: combinational loop through {looped[:5]}")

    def leaf_of(self, net):
        source = self.drivers.get(net)
        if source is None:
            return None
        instance_name, pin = source
        if instance_name == "":
            return f"port:{pin}"
        instance = self.netlist.instances.get(instance_name)
        if instance is None or instance.master.kind == "logic":
            return None
        if instance.master.kind == "register":
            return f"reg:{instance_name}"
        return f"box:{instance_name}/{pin}"

    def simulate(self, leaves):
        mask = leaves.mask
        values = {}
        for port in self.netlist.inputs:
            values[port] = leaves.value(f"port:{port}")
        for instance in self.netlist.instances.values():
            kind = instance.master.kind
            if kind == "register":
                for pin, value in leaves.register_outputs(instance).items():
                    net = instance.pins.get(pin)
                    if net:
                        values[net] = value
            elif kind == "box":
                for pin in instance.master.outputs:
                    net = instance.pins.get(pin)
                    if net:
                        values[net] = leaves.value(f"box:{instance.name}/{pin}")
        constants = {"1'b0": 0, "1'b1": mask}

        def read(net):
            if net is None:
                return 0
            if net in values:
                return values[net]
            return constants.get(net, 0)

        for instance in self.order:
            master = instance.master
            pins = instance.pins
            results = master.evaluate(mask, *[read(pins.get(pin)) for pin in master.inputs])
            for pin, value in zip(master.outputs, results):
                net = pins.get(pin)
                if net is not None:
                    values[net] = value
        values.update(constants)
        return values

    def evaluate(self, nets, leaves, values, overrides=None):
        """Values of the given nets alone, from their fan-in cones, with the
        overridden input pins (instance, pin) held at the given values."""
        overrides = overrides or {}
        mask = leaves.mask
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net is None or is_constant(net):
                values[net] = mask if net == "1'b1" else 0
                stack.pop()
                continue
            source = self.drivers.get(net)
            if source is None:
                values[net] = 0
            elif source[0] == "":
                values[net] = leaves.value(f"port:{source[1]}")
            else:
                instance = self.netlist.instances[source[0]]
                kind = instance.master.kind
                if kind == "register":
                    values[net] = leaves.register_outputs(instance)[source[1]]
                elif kind == "box":
                    values[net] = leaves.value(f"box:{instance.name}/{source[1]}")
                else:
                    inputs = [instance.pins.get(pin) for pin in instance.master.inputs]
                    pending = [input_net for pin, input_net in zip(instance.master.inputs, inputs)
                               if input_net not in values and (instance.name, pin) not in overrides]
                    if pending:
                        stack += pending
                        continue
                    results = instance.master.evaluate(mask, *[
                        overrides.get((instance.name, pin), values.get(input_net))
                        for pin, input_net in zip(instance.master.inputs, inputs)])
                    for pin, value in zip(instance.master.outputs, results):
                        if instance.pins.get(pin) is not None:
                            values[instance.pins[pin]] = value
            stack.pop()
        return values

    def support(self, net, memo, limit=20000):
        """Leaves that a net depends on structurally, or None past the limit."""
        if net in memo:
            return memo[net]
        stack = [net]
        visited = set()
        found = set()
        while stack:
            current = stack.pop()
            if current in visited or is_constant(current):
                continue
            visited.add(current)
            if len(visited) > limit:
                memo[net] = None
                return None
            leaf = self.leaf_of(current)
            if leaf is not None:
                found.add(leaf)
                continue
            source = self.drivers.get(current)
            if source is None:
                continue
            instance = self.netlist.instances[source[0]]
            stack += [instance.pins[pin] for pin in instance.master.inputs if pin in instance.pins]
        memo[net] = frozenset(found)
        return memo[net]


def register_state(master):
    """State variables of a register cell, and whether the first holds the
    value stored from D (the leaf) or its complement."""
    variable, inverse, next_state = master.state
    if "D" not in master.inputs or next_state is None:
        raise PatchError(f"register cell {master.name} has no D pin or next state")
    arguments = {pin: 0 for pin in master.inputs}
    arguments["D"] = 1
    probe = compile_outputs([next_state], list(arguments))(1, *arguments.values())[0]
    return variable, inverse, probe == 1


class Leaves:
    """Random values of every leaf, drawn from its name, so that all
    netlists see the same values for the same register, port or macro pin."""

    def __init__(self, vectors, seed):
        if vectors % BLOCK:
            raise PatchError(f"the vector count must be a multiple of {BLOCK}")
        self.vectors = vectors
        self.seed = seed
        self.mask = (1 << vectors) - 1
        self.cache = {}
        self.state_polarity = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key.startswith("port:") and key[5:] in HELD_INPUTS:
            value = self.mask if HELD_INPUTS[key[5:]] else 0
        else:
            digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
            generator = np.random.default_rng(int.from_bytes(digest, "little"))
            blocks = self.vectors // BLOCK
            chances = generator.choice(BIASES, size=blocks)
            bits = generator.random((blocks, BLOCK)) < chances[:, None]
            value = int.from_bytes(np.packbits(bits.ravel(), bitorder="little").tobytes(), "little")
        self.cache[key] = value
        return value

    def register_outputs(self, instance):
        master = instance.master
        if master.name not in self.state_polarity:
            variable, inverse, same = register_state(master)
            self.state_polarity[master.name] = (
                variable, inverse, same,
                compile_outputs([master.trees[pin] for pin in master.outputs], [variable, inverse]))
        variable, inverse, same, outputs = self.state_polarity[master.name]
        stored = self.value(f"reg:{instance.name}")
        state = stored if same else stored ^ self.mask
        return dict(zip(master.outputs, outputs(self.mask, state, state ^ self.mask)))


class Patterns(Leaves):
    """Every combination of a few leaves, for exact checks on small cones."""

    def __init__(self, keys):
        self.keys = sorted(keys)
        self.vectors = 1 << len(self.keys)
        self.mask = (1 << self.vectors) - 1
        self.cache = {}
        self.state_polarity = {}
        for index, key in enumerate(self.keys):
            half = 1 << index
            unit = ((1 << half) - 1) << half
            self.cache[key] = unit * (self.mask // ((1 << (2 * half)) - 1))

    def value(self, key):
        if key.startswith("port:") and key[5:] in HELD_INPUTS:
            return self.mask if HELD_INPUTS[key[5:]] else 0
        return self.cache.get(key, 0)


# ----------------------------------------------------------------------------
# Layout positions and spares
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def_positions(path, sizes):
    """Cell centres and port positions in microns."""
    positions = {}
    ports = {}
    units = 1000.0
    section = None
    port = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    positions[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and port:
                    ports[port] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return positions, ports


def read_inventory(path):
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        raise PatchError(f"{path}: empty spare inventory")
    header = [word.strip().lower() for word in lines[0]]
    for column in ("name", "master", "kind"):
        if column not in header:
            raise PatchError(f"{path}: no column '{column}' in the header")
    spares = []
    for number, words in enumerate(lines[1:], start=2):
        if len(words) != len(header):
            raise PatchError(f"{path}:{number}: {len(words)} columns, header has {len(header)}")
        spares.append(dict(zip(header, (word.strip() for word in words))))
    return spares


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------------
# Changed roots
# ----------------------------------------------------------------------------

def roots_of(netlist):
    """Every input pin of registers, clock gates and macros, and every output
    port, as (instance, pin) with an empty instance for a port."""
    roots = []
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        if instance.master.kind in ("register", "box"):
            roots += [(name, pin) for pin in instance.master.inputs if pin in instance.pins]
    roots += [("", port) for port in netlist.outputs if not UNCOMPARED_OUTPUTS.match(port)]
    return roots


def root_net(netlist, root):
    instance_name, pin = root
    if instance_name == "":
        return pin
    return netlist.instances[instance_name].pins.get(pin)


def root_label(root):
    return root[1] if root[0] == "" else f"{root[0]}/{root[1]}"


def check_registers(new, base, routed):
    def registers(netlist):
        return {name for name, instance in netlist.instances.items() if instance.master.kind == "register"}

    added = sorted(registers(new) - registers(base))
    dropped = sorted(registers(base) - registers(new))
    if added or dropped:
        raise PatchError(f"register names differ between the synthesized netlists: "
                         f"{len(added)} new ({added[:5]}), {len(dropped)} gone ({dropped[:5]})")
    unmatched = sorted(registers(new) - registers(routed))
    if unmatched:
        raise PatchError(f"{len(unmatched)} registers are missing from the routed netlist: {unmatched[:5]}")
    for name in sorted(registers(new)):
        if routed.instances[name].master.kind != "register":
            raise PatchError(f"{name} is no register in the routed netlist")


def changed_roots(new, new_values, base, base_values, routed, routed_values):
    changed = []
    for root in roots_of(new.netlist):
        net = root_net(new.netlist, root)
        if root[0] and root[0] not in base.netlist.instances:
            raise PatchError(f"{root_label(root)} has no counterpart in the base synthesized netlist")
        base_net = root_net(base.netlist, root)
        if base_net is None:
            raise PatchError(f"{root_label(root)} is unconnected in the base synthesized netlist")
        if new_values.get(net, 0) == base_values.get(base_net, 0):
            continue
        changed.append(root)

    # The routed netlist must agree with the base synthesized one at every
    # root, or the wrong base was given.
    disagree = []
    for root in roots_of(base.netlist):
        if root[0] and root[0] not in routed.netlist.instances:
            raise PatchError(f"{root_label(root)} of the base is missing from the routed netlist")
        routed_net = root_net(routed.netlist, root)
        if routed_values.get(routed_net, 0) != base_values.get(root_net(base.netlist, root), 0):
            disagree.append(root_label(root))
    if disagree:
        raise PatchError(f"the routed netlist differs from the base synthesized netlist at "
                         f"{len(disagree)} roots, such as {disagree[:5]}")

    clocks = [root for root in changed
              if root[0] and root[1] in new.netlist.instances[root[0]].master.clock_pins]
    if clocks:
        raise PatchError(f"clock pins change, which a metal change cannot follow: "
                         f"{[root_label(root) for root in clocks]}")
    ports = [root for root in changed if root[0] == ""]
    if ports:
        raise PatchError(f"output ports change, which the patch commands cannot reconnect: "
                         f"{[root_label(root) for root in ports]}")
    return changed


# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

class Cutter:
    """Finds, for each node of the new cone, a routed net of the same
    function or its complement."""

    def __init__(self, routed, routed_values, new, new_values, positions, ports, mask, changing):
        self.routed = routed
        self.new = new
        self.new_values = new_values
        self.positions = positions
        self.ports = ports
        self.mask = mask
        self.routed_support = {}
        self.new_support = {}
        self.index = defaultdict(list)

        self.clock_nets = set()
        for instance in routed.netlist.instances.values():
            for pin in instance.master.clock_pins:
                if pin in instance.pins:
                    self.clock_nets.add(instance.pins[pin])
        self.changing = changing
        for net, source in routed.drivers.items():
            if net in self.clock_nets or net in changing or net not in routed_values:
                continue
            value = routed_values[net]
            if value in (0, mask):
                instance = routed.netlist.instances.get(source[0])
                if instance is None or instance.master.inputs or instance.master.kind != "logic":
                    continue
            self.index[value].append(net)

    def position_of_driver(self, net):
        instance_name, pin = self.routed.drivers[net]
        if instance_name == "":
            return self.ports.get(pin)
        return self.positions.get(instance_name)

    def match(self, net, near):
        value = self.new_values.get(net)
        if value is None:
            return None
        wanted = self.new.support(net, self.new_support)
        candidates = []
        for inverted, signature in ((False, value), (True, value ^ self.mask)):
            for candidate in self.index.get(signature, ()):
                if signature not in (0, self.mask):
                    found = self.routed.support(candidate, self.routed_support)
                    if found is None or wanted is None or not found <= wanted:
                        continue
                where = self.position_of_driver(candidate)
                distance = manhattan(where, near) if where and near else float("inf")
                candidates.append((round(distance, 3), inverted, candidate))
        if not candidates:
            return None
        distance, inverted, candidate = min(candidates)
        return candidate, inverted, distance

    def cone(self, root, near):
        """Cells of the new netlist between the cut points and one root."""
        cuts = {}
        cells = {}
        seen = set()
        stack = [root_net(self.new.netlist, root)]
        while stack:
            net = stack.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            found = self.match(net, near)
            if found:
                cuts[net] = found
                continue
            source = self.new.drivers.get(net)
            if source is None:
                raise PatchError(f"net {net} of the new netlist has no driver")
            instance = self.new.netlist.instances.get(source[0])
            if instance is None or instance.master.kind != "logic":
                raise PatchError(f"{self.new.leaf_of(net)} of the new netlist has no match in the "
                                 f"routed netlist")
            cells[instance.name] = instance
            stack += [instance.pins[pin] for pin in instance.master.inputs if pin in instance.pins]
        return [cells[name] for name in sorted(cells)], cuts


def rewire_point(routed, root):
    """Pin to reconnect for a root: the input of the hold buffer chain in
    front of it, or the root itself. The chain's nets take the new function.
    The buffer of an input port is no part of a chain."""
    instance_name, pin = root
    net = routed.netlist.instances[instance_name].pins[pin]
    chain = set()
    while True:
        source = routed.drivers.get(net)
        if source is None or len(routed.loads[net]) != 1:
            break
        driver = routed.netlist.instances.get(source[0])
        if driver is None or not driver.master.is_buffer() or driver.master.inputs[0] not in driver.pins:
            break
        if routed.drivers.get(driver.pins[driver.master.inputs[0]], ("x",))[0] == "":
            break
        chain.add(net)
        instance_name, pin = driver.name, driver.master.inputs[0]
        net = driver.pins[pin]
    return (instance_name, pin), chain


# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

def cone_implementation(root, cells, cuts, new, prefix):
    """The new cone of a root down to its cut points."""
    names = {}

    def node(net):
        if net not in names:
            names[net] = f"{prefix}_{len(names)}"
        return names[net]

    assigns = []
    for net, (cut, inverted, _) in sorted(cuts.items()):
        assigns.append((node(net), ("not", ("input", cut)) if inverted else ("input", cut)))
    for instance in cells:
        pins = {}
        for pin in instance.master.inputs:
            net = instance.pins.get(pin)
            if net is not None:
                pins[pin] = ("const", int(net[-1])) if is_constant(net) else ("var", node(net))
        for pin in instance.master.outputs:
            net = instance.pins.get(pin)
            if net is None or net in cuts:
                continue
            missing = tree_variables(instance.master.trees[pin]) - set(pins)
            if missing:
                raise PatchError(f"{instance.name}: pins {sorted(missing)} of the cone are unconnected")
            assigns.append((node(net), substitute(instance.master.trees[pin], lambda leaf: pins[leaf[1]])))
    return {"method": "cone", "roots": [root], "assigns": assigns,
            "output": ("var", node(root_net(new.netlist, root))),
            "inputs": {cut for cut, _, _ in cuts.values()}, "cells": cells, "cuts": cuts}


def write_patch_module(path, implementations):
    """The logic of every chosen way, with the routed nets it reads as
    inputs, for the mapper."""
    used = sorted(set().union(*(implementation["inputs"] for implementation in implementations.values())))
    inputs = {net: f"cut_{index}" for index, net in enumerate(used)}
    outputs = {key: f"root_{index}" for index, key in enumerate(implementations)}

    def port(leaf):
        return ("var", inputs[leaf[1]]) if leaf[0] == "input" else leaf

    wires = []
    lines = []
    for key, implementation in implementations.items():
        for name, tree in implementation["assigns"]:
            wires.append(name)
            lines.append(f"  assign {name} = {verilog_expression(substitute(tree, port))};")
        lines.append(f"  assign {outputs[key]} = {verilog_expression(substitute(implementation['output'], port))};")
    text = [f"module eco_patch_logic ({', '.join(list(inputs.values()) + list(outputs.values()))});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += [f"  output {name};" for name in outputs.values()]
    text += [f"  wire {name};" for name in wires]
    text += lines
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")
    return inputs, outputs


# ----------------------------------------------------------------------------
# Solver queries
# ----------------------------------------------------------------------------

def smt_expression(tree, names=None):
    kind = tree[0]
    if kind == "var":
        return tree[1] if names is None else names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(tree[1], names)})"
    return f"({kind} {smt_expression(tree[1], names)} {smt_expression(tree[2], names)})"


class Formula:
    """Fan-in cones of nets from several netlists as one SMT-LIB problem,
    with a shared variable for each leaf."""

    def __init__(self):
        self.lines = ["(set-logic QF_UF)"]
        self.leaves = {}
        self.symbols = {}

    def leaf(self, key):
        if key.startswith("port:") and key[5:] in HELD_INPUTS:
            return "true" if HELD_INPUTS[key[5:]] else "false"
        if key not in self.leaves:
            self.leaves[key] = f"leaf{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def define(self, label, net, expression):
        symbol = f"{label}{len(self.symbols)}"
        self.symbols[(label, net)] = symbol
        self.lines.append(f"(define-fun {symbol} () Bool {expression})")

    def net(self, design, label, net, overrides=None):
        overrides = overrides or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if (label, current) in self.symbols:
                stack.pop()
                continue
            source = design.drivers.get(current)
            if current is None or is_constant(current) or source is None:
                self.define(label, current, "true" if current == "1'b1" else "false")
            elif source[0] == "":
                self.define(label, current, self.leaf(f"port:{source[1]}"))
            else:
                instance = design.netlist.instances[source[0]]
                master = instance.master
                if master.kind == "register":
                    variable, inverse, same = register_state(master)
                    stored = self.leaf(f"reg:{instance.name}")
                    state = stored if same else f"(not {stored})"
                    names = {variable: state, inverse: f"(not {state})"}
                    self.define(label, current, smt_expression(master.trees[source[1]], names))
                elif master.kind == "box":
                    self.define(label, current, self.leaf(f"box:{instance.name}/{source[1]}"))
                else:
                    inputs = {pin: instance.pins.get(pin) for pin in master.inputs}
                    pending = [net for pin, net in inputs.items()
                               if (label, net) not in self.symbols and (instance.name, pin) not in overrides]
                    if pending:
                        stack += pending
                        continue
                    names = {pin: overrides.get((instance.name, pin)) or self.symbols[(label, net)]
                             for pin, net in inputs.items()}
                    self.define(label, current, smt_expression(master.trees[source[1]], names))
            stack.pop()
        return self.symbols[(label, net)]


def solve(solver, formula, queries, timeout):
    """Runs each query (a list of assertions) on the formula and gives True
    for satisfiable, False for unsatisfiable, or None if any is undecided."""
    lines = list(formula.lines)
    for assertions in queries:
        lines += ["(push)", f"(assert (and true {' '.join(assertions)}))", "(check-sat)", "(pop)"]
    try:
        result = subprocess.run([solver, "-in", f"-T:{timeout}"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True)
    except OSError as error:
        raise PatchError(f"the solver {solver} cannot run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(queries) or not set(answers) <= {"sat", "unsat"}:
        return None
    return [answer == "sat" for answer in answers]


# ----------------------------------------------------------------------------
# Resubstitution
# ----------------------------------------------------------------------------

def minimize(on, dont_care, count):
    """Sum of products over count variables: prime implicants of the on and
    don't-care minterms, and a greedy cover of the on minterms."""
    full = (1 << count) - 1
    terms = {(minterm, full) for minterm in on | dont_care}
    primes = set()
    while terms:
        merged = set()
        used = set()
        ordered = sorted(terms)
        for first_index, first in enumerate(ordered):
            for second in ordered[first_index + 1:]:
                difference = first[0] ^ second[0]
                if first[1] == second[1] and bin(difference).count("1") == 1:
                    merged.add((first[0] & ~difference, first[1] & ~difference))
                    used |= {first, second}
        primes |= terms - used
        terms = merged

    def covers(prime, minterm):
        return (minterm & prime[1]) == prime[0]

    cover = []
    remaining = set(on)
    while remaining:
        best = max(sorted(primes), key=lambda prime: (sum(covers(prime, minterm) for minterm in remaining),
                                                      -bin(prime[1]).count("1")))
        cover.append(best)
        remaining = {minterm for minterm in remaining if not covers(best, minterm)}
    return cover


def sum_of_products(cover, divisors):
    if not cover:
        return ("const", 0)
    products = []
    for value, care in cover:
        literals = [("input", net) if (value >> index) & 1 else ("not", ("input", net))
                    for index, net in enumerate(divisors) if (care >> index) & 1]
        if not literals:
            return ("const", 1)
        product = literals[0]
        for literal in literals[1:]:
            product = ("and", product, literal)
        products.append(product)
    tree = products[0]
    for product in products[1:]:
        tree = ("or", tree, product)
    return tree


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind in ("var", "input"):
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate_tree(tree[1], values, mask) ^ mask
    first = evaluate_tree(tree[1], values, mask)
    second = evaluate_tree(tree[2], values, mask)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def choose_divisors(pool, rounds, max_divisors, distance):
    """Adds, one at a time, the net that separates most pairs of vectors
    where the function must differ, until none is left. Each round gives
    the values of the nets and the vectors that must be 1 and 0."""
    divisors = []
    for values, on, off, mask in rounds:
        def conflicts(cubes):
            return sum((cube & on).bit_count() * (cube & off).bit_count() for cube in cubes)

        def split(cubes, value):
            return [part for cube in cubes for part in (cube & value, cube & ~value & mask) if part]

        cubes = [mask]
        for net in divisors:
            cubes = split(cubes, values[net])
        remaining = conflicts(cubes)
        while remaining and len(divisors) < max_divisors:
            best = None
            for net in pool:
                if net in divisors:
                    continue
                parts = split(cubes, values[net])
                key = (conflicts(parts), distance(net), net)
                if best is None or key < best[0]:
                    best = (key, parts)
            if best is None or best[0][0] >= remaining:
                return None
            divisors.append(best[0][2])
            cubes = best[1]
            remaining = best[0][0]
        if remaining:
            return None
    return divisors


def seen_values(divisors, values, on, off, mask):
    """The values the function must take for each combination of the
    divisors among the given vectors."""
    possible = {}
    for minterm in range(1 << len(divisors)):
        cube = mask
        for index, net in enumerate(divisors):
            cube &= values[net] if (minterm >> index) & 1 else ~values[net] & mask
        possible[minterm] = {value for value, part in ((1, cube & on), (0, cube & off)) if part}
    return possible


class Rewriter:
    """Writes a new function over a few routed nets, either for a root as a
    whole or for one input pin in its old cone."""

    def __init__(self, new, routed, cutter, leaves, samples, limits, solver):
        self.new = new
        self.routed = routed
        self.cutter = cutter
        self.leaves = leaves
        self.new_values, self.routed_values = samples
        self.max_leaves, self.max_divisors, self.timeout = limits
        self.solver = solver

    def leaf_keys(self, roots):
        keys = set()
        for root in roots:
            support = self.new.support(root_net(self.new.netlist, root), self.cutter.new_support)
            if support is None:
                return None
            keys |= support
        return {key for key in keys if not (key.startswith("port:") and key[5:] in HELD_INPUTS)}

    def pool(self, nets, keys, excluded):
        # Copies of each net through buffers and inverters join the pool, so
        # that the nearest copy can be read.
        mask = self.leaves.mask
        nets = set(nets)
        for net in list(nets):
            value = self.routed_values.get(net)
            if value is not None and value not in (0, mask):
                nets.update(self.cutter.index.get(value, ()))
                nets.update(self.cutter.index.get(value ^ mask, ()))
        pool = []
        for net in sorted(nets):
            if net in self.cutter.clock_nets or net in self.cutter.changing or net in excluded \
                    or net not in self.routed.drivers or net not in self.routed_values:
                continue
            found = self.routed.support(net, self.cutter.routed_support)
            if found and found <= keys and self.routed_values[net] not in (0, mask):
                pool.append(net)
        return pool

    def distance(self, near):
        def measure(net):
            where = self.cutter.position_of_driver(net)
            return round(manhattan(where, near), 3) if where and near else float("inf")
        return measure

    def root(self, root, near, pool_nets):
        """The root's new function over routed nets. The nets are chosen on
        the random vectors, and the function is taken from every combination
        of the root's leaves where they are few, and from the solver where
        they are many."""
        new_net = root_net(self.new.netlist, root)
        keys = self.leaf_keys([root])
        if keys is None:
            return None
        pool = self.pool(pool_nets, keys, set())
        mask = self.leaves.mask
        target = self.new_values[new_net]
        rounds = [(self.routed_values, target, ~target & mask, mask)]
        patterns = Patterns(keys) if len(keys) <= self.max_leaves else None
        if patterns:
            exact = self.routed.evaluate(pool, patterns, {})
            exact_target = self.new.evaluate([new_net], patterns, {})[new_net]
            rounds.append((exact, exact_target, ~exact_target & patterns.mask, patterns.mask))
        divisors = choose_divisors(pool, rounds, self.max_divisors, self.distance(near))
        if divisors is None:
            return None
        possible = seen_values(divisors, *rounds[-1])

        # The solver settles every combination the vectors did not show
        if not patterns:
            formula = Formula()
            root_symbol = formula.net(self.new, "new", new_net)
            symbols = [formula.net(self.routed, "routed", net) for net in divisors]
            queries = []
            asked = []
            for minterm in range(1 << len(divisors)):
                for value in (1, 0):
                    if value in possible[minterm]:
                        continue
                    literals = [symbol if (minterm >> index) & 1 else f"(not {symbol})"
                                for index, symbol in enumerate(symbols)]
                    queries.append(literals + [root_symbol if value else f"(not {root_symbol})"])
                    asked.append((minterm, value))
            answers = solve(self.solver, formula, queries, self.timeout)
            if answers is None:
                return None
            for (minterm, value), satisfiable in zip(asked, answers):
                if satisfiable:
                    possible[minterm].add(value)
        tree = self.table_tree(possible, divisors)
        if tree is None:
            return None
        return {"method": "resubstitution", "roots": [root], "assigns": [], "output": tree,
                "inputs": set(divisors), "cells": [], "cuts": {}, "divisors": divisors,
                "proof": "all combinations" if patterns else "solver"}

    def table_tree(self, possible, divisors):
        if any(len(values) > 1 for values in possible.values()):
            return None
        on = {minterm for minterm, values in possible.items() if values == {1}}
        dont_care = {minterm for minterm, values in possible.items() if not values}
        if not on or len(on) + len(dont_care) == len(possible):
            return None
        return sum_of_products(minimize(on, dont_care, len(divisors)), divisors)

    def pin(self, point, roots, rewire_nets, forward, near, pool_nets):
        """A new function for one input pin in the old cones of the roots,
        such that every root then takes its new function. The pin's cell
        must feed these roots alone."""
        keys = self.leaf_keys(roots)
        if keys is None:
            return None
        pool = self.pool(pool_nets, keys, forward)
        patterns = Patterns(keys) if len(keys) <= self.max_leaves else None

        def cares(leaves, new_values):
            mask = leaves.mask
            may_be_one, may_be_zero = mask, mask
            for root in roots:
                target = new_values[root_net(self.new.netlist, root)]
                net = rewire_nets[root]
                low = self.routed.evaluate([net], leaves, {}, {point: 0})[net]
                high = self.routed.evaluate([net], leaves, {}, {point: mask})[net]
                may_be_zero &= ~(low ^ target) & mask
                may_be_one &= ~(high ^ target) & mask
            if (may_be_one | may_be_zero) != mask:
                return None
            return may_be_one & ~may_be_zero, may_be_zero & ~may_be_one

        found = cares(self.leaves, self.new_values)
        if found is None:
            return None
        rounds = [(self.routed_values, *found, self.leaves.mask)]
        if patterns:
            exact_new = self.new.evaluate([root_net(self.new.netlist, root) for root in roots], patterns, {})
            found = cares(patterns, exact_new)
            if found is None:
                return None
            rounds.append((self.routed.evaluate(pool, patterns, {}), *found, patterns.mask))
        divisors = choose_divisors(pool, rounds, self.max_divisors, self.distance(near))
        if divisors is None:
            return None
        tree = self.table_tree(seen_values(divisors, *rounds[-1]), divisors)
        if tree is None:
            return None

        # Where the leaves are many, the solver proves the rewritten roots
        if not patterns:
            formula = Formula()
            symbols = {net: formula.net(self.routed, "routed", net) for net in divisors}
            expression = smt_expression(substitute(tree, lambda leaf: ("var", symbols[leaf[1]])))
            queries = []
            for root in roots:
                new_symbol = formula.net(self.new, "new", root_net(self.new.netlist, root))
                patched = formula.net(self.routed, "patched", rewire_nets[root], {point: expression})
                queries.append([f"(xor {new_symbol} {patched})"])
            answers = solve(self.solver, formula, queries, self.timeout)
            if answers is None or any(answers):
                return None
        return {"method": "pin", "roots": list(roots), "assigns": [], "output": tree, "inputs": set(divisors),
                "cells": [], "cuts": {}, "divisors": divisors, "point": point,
                "proof": "all combinations" if patterns else "solver"}


def forward_cone(routed, instance_name, sinks, limit=400):
    """Nets after a cell up to the given sink pins, and the sinks reached, or
    None where the cell also feeds anything else."""
    instance = routed.netlist.instances[instance_name]
    stack = [instance.pins[pin] for pin in instance.master.outputs if pin in instance.pins]
    nets = set()
    reached = set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if len(nets) > limit:
            return None
        for load in routed.loads.get(net, ()):
            if load in sinks:
                reached.add(load)
                continue
            cell = routed.netlist.instances.get(load[0])
            if cell is None or cell.master.kind != "logic":
                return None
            stack += [cell.pins[pin] for pin in cell.master.outputs if pin in cell.pins]
    return nets, reached


def rewrite_points(routed, net, depth):
    """Input pins of the logic cells in the old cone of a net, nearest
    first, to the given depth."""
    points = []
    level = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in level:
            source = routed.drivers.get(current)
            if current in seen or source is None or source[0] == "":
                continue
            seen.add(current)
            instance = routed.netlist.instances[source[0]]
            if instance.master.kind != "logic":
                continue
            for pin in instance.master.inputs:
                if pin in instance.pins:
                    points.append((instance.name, pin))
                    following.append(instance.pins[pin])
        level = following
    return points


def divisor_pool(routed, net, limit=3000):
    """Nets of the routed fan-in cone of a net."""
    pool = set()
    stack = [net]
    while stack and len(pool) < limit:
        current = stack.pop()
        if current in pool or current is None or is_constant(current):
            continue
        pool.add(current)
        if routed.leaf_of(current) is not None:
            continue
        source = routed.drivers.get(current)
        if source is None:
            continue
        instance = routed.netlist.instances[source[0]]
        stack += [instance.pins.get(pin) for pin in instance.master.inputs]
    return pool


def map_logic(mapper, module, allowed, masters, log):
    masters_file = module.with_name(f"{module.stem}_masters.txt")
    masters_file.write_text("\n".join(sorted(allowed)) + "\n")
    mapped = module.with_name(f"{module.stem}_mapped.v")
    mapped.unlink(missing_ok=True)
    with open(log, "a") as channel:
        status = subprocess.run([mapper, str(module), "eco_patch_logic", str(masters_file), str(mapped)],
                                stdout=channel, stderr=subprocess.STDOUT).returncode
    if status != 0 or not mapped.exists():
        raise PatchError(f"mapping the patch logic failed (exit {status}), see {log}")
    netlist = read_verilog(mapped, masters, "eco_patch_logic")
    foreign = sorted({instance.master.name for instance in netlist.instances.values()
                      if instance.master.name not in allowed and instance.master.name != "assign"})
    if foreign:
        raise PatchError(f"the mapped patch uses masters that are not spares: {foreign}")
    return netlist


# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

def live_cells(design, removed_pins=(), extra_nets=()):
    """Logic cells whose outputs reach a register, clock gate, macro, port
    or one of the extra nets."""
    removed = set(removed_pins)
    stack = list(extra_nets)
    for name, instance in design.netlist.instances.items():
        if instance.master.kind in ("register", "box"):
            stack += [net for pin, net in instance.pins.items()
                      if pin in instance.master.inputs and (name, pin) not in removed]
    stack += design.netlist.outputs
    live = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.drivers.get(net)
        if source is None or source[0] == "":
            continue
        instance = design.netlist.instances[source[0]]
        if instance.master.kind != "logic" or instance.name in live:
            continue
        live.add(instance.name)
        stack += [net for pin, net in instance.pins.items()
                  if pin in instance.master.inputs and (instance.name, pin) not in removed]
    return live


# ----------------------------------------------------------------------------
# Placement of the patch gates
# ----------------------------------------------------------------------------

def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def assign_cells(gates, candidates, net_points, positions, rounds=8):
    """Gives each patch gate a free spare or dead cell of its master, the one
    nearest the centroid of the pins it connects, and repeats with the
    chosen places until the choice holds."""
    anchors = {}
    for gate in gates:
        anchors[gate["name"]] = centroid([point for net in gate["pins"].values()
                                          for point in net_points(net, None, {})])
    fallback = centroid(list(anchors.values()))
    if fallback is None:
        raise PatchError("the patch gates connect to nothing that has a position")
    estimates = {name: anchor or fallback for name, anchor in anchors.items()}
    chosen = {}
    for _ in range(rounds):
        taken = set()
        previous = dict(chosen)
        for gate in gates:
            points = []
            for net in gate["pins"].values():
                points += net_points(net, estimates[gate["name"]], {
                    other["name"]: estimates[other["name"]] for other in gates
                    if other is not gate and net in other["pins"].values()})
            target = centroid(points) or estimates[gate["name"]]
            options = [(round(manhattan(positions[cell], target), 3), cell)
                       for cell in candidates.get(gate["master"], ()) if cell not in taken]
            if not options:
                raise PatchError(f"no free spare or dead cell of {gate['master']} is left")
            cell = min(options)[1]
            chosen[gate["name"]] = cell
            taken.add(cell)
        estimates = {name: positions[cell] for name, cell in chosen.items()}
        if chosen == previous:
            break
    return chosen


# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

def apply_commands(netlist, commands):
    """The patch commands applied to a copy of the routed netlist, with the
    checks that the layout session would make."""
    patched = netlist.copy()
    known_nets = set()
    for instance in patched.instances.values():
        known_nets.update(instance.pins.values())
    known_nets.update(patched.inputs)
    known_nets.update(patched.outputs)
    for command in commands:
        verb = command[0]
        if verb == "patch_net":
            known_nets.add(command[1])
            continue
        instance = patched.instances.get(command[1])
        if instance is None:
            raise PatchError(f"{verb}: no instance {command[1]}")
        if command[2] not in instance.master.inputs + instance.master.outputs:
            raise PatchError(f"{verb}: {instance.master.name} has no pin {command[2]}")
        if verb == "patch_connect":
            if command[3] not in known_nets:
                raise PatchError(f"patch_connect: net {command[3]} was never made")
            instance.pins[command[2]] = command[3]
        elif verb == "patch_disconnect":
            instance.pins.pop(command[2], None)
        else:
            raise PatchError(f"unknown patch command {verb}")
    return patched


def tcl_word(text):
    return text if re.fullmatch(r"[\w.]+", text) else "{" + text + "}"


def write_commands(path, commands, source):
    lines = [
        "# ----------------------------------------------------------------------------",
        "# patch.tcl    Functional patch of the routed base layout",
        "# ----------------------------------------------------------------------------",
        "",
        f"# Generated by {source}, do not edit.",
        "",
    ]
    group = None
    for command in commands:
        if command[-1] != group:
            group = command[-1]
            lines += ["", f"# {group}"] if lines[-1] != "" else [f"# {group}"]
        lines.append(" ".join([command[0]] + [tcl_word(word) for word in command[1:-1]]))
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def free_spares(inventory, routed, positions):
    spares = defaultdict(list)
    for spare in inventory:
        instance = routed.netlist.instances.get(spare["name"])
        if instance is None:
            raise PatchError(f"spare {spare['name']} is missing from the routed netlist")
        if instance.master.name != spare["master"]:
            raise PatchError(f"spare {spare['name']} is {instance.master.name}, the inventory says "
                             f"{spare['master']}")
        if spare["name"] not in positions:
            if "x" not in spare or "y" not in spare:
                raise PatchError(f"spare {spare['name']} has no position")
            positions[spare["name"]] = (float(spare["x"]), float(spare["y"]))
        if instance.master.kind != "logic" or not instance.master.inputs:
            continue
        if any(routed.loads.get(instance.pins.get(pin)) for pin in instance.master.outputs):
            continue
        spares[instance.master.name].append(spare["name"])
    return spares


def resolve_mapped(mapped):
    """Each net of the mapped patch traced through its assignments."""
    through = {}
    for instance in mapped.instances.values():
        if instance.master.name == "assign":
            through[instance.pins["Y"]] = instance.pins["A"]

    def resolve(net):
        for _ in range(len(through) + 1):
            if net not in through:
                return net
            net = through[net]
        raise PatchError("the mapped patch has a loop of assignments")
    return resolve


def spare_tie_nets(routed, positions):
    """The nets driven by the spare clusters' tie-low cells, with the cells'
    places."""
    nets = []
    for net, (name, _) in routed.drivers.items():
        if name.startswith("spare_") and routed.netlist.instances[name].master.name.startswith("TIELO"):
            nets.append((net, positions[name]))
    if not nets:
        raise PatchError("the routed netlist has no spare tie-low net")
    return sorted(nets)


def build_patch(arguments, masters, new, routed, changed, values, positions, ports, inventory, leaves, log):
    new_values, routed_values = values
    work = arguments.out

    spares = free_spares(inventory, routed, positions)
    live_before = live_cells(routed)
    allowed = set(spares)

    # Routed nets of every leaf, for the divisors
    leaf_nets = defaultdict(set)
    for net in routed.drivers:
        leaf = routed.leaf_of(net)
        if leaf is not None:
            leaf_nets[leaf].add(net)

    # Rewire points, and the chains behind them that take the new function
    rewire = {}
    changing = set()
    for root in changed:
        rewire[root], chain = rewire_point(routed, root)
        changing |= chain
    rewire_nets = {root: routed.netlist.instances[rewire[root][0]].pins[rewire[root][1]] for root in changed}
    cutter = Cutter(routed, routed_values, new, new_values, positions, ports, leaves.mask, changing)
    rewriter = Rewriter(new, routed, cutter, leaves, (new_values, routed_values),
                        (arguments.max_leaves, arguments.max_divisors, arguments.solver_timeout), arguments.solver)

    # Each root as its new cone down to the cut points, or as a function of
    # a few routed nets
    options = []
    for index, root in enumerate(changed):
        near = positions.get(rewire[root][0])
        cells, cuts = cutter.cone(root, near)
        cone = cone_implementation(root, cells, cuts, new, f"r{index}_n")
        options.append(cone)
        keys = rewriter.leaf_keys([root]) or set()
        pool = divisor_pool(routed, rewire_nets[root]) | cone["inputs"]
        pool |= {net for key in keys for net in leaf_nets.get(key, ())}
        found = rewriter.root(root, near, pool)
        if found:
            options.append(found)
    for option in options:
        option["target"] = rewire[option["roots"][0]]
        option["forward"] = set()

    # Or as a new function of one input pin in the old cones, where the pin's
    # cell feeds changed roots alone
    sinks = {rewire[root]: root for root in changed}
    points = []
    for root in changed:
        for point in rewrite_points(routed, rewire_nets[root], arguments.rewrite_depth):
            if point not in points and point not in sinks:
                points.append(point)
    for point in points:
        found = forward_cone(routed, point[0], sinks)
        if found is None or not found[1]:
            continue
        forward, reached = found
        roots = sorted(sinks[sink] for sink in reached)
        keys = rewriter.leaf_keys(roots) or set()
        pool = set().union(*(divisor_pool(routed, rewire_nets[root]) for root in roots))
        pool |= {net for key in keys for net in leaf_nets.get(key, ())}
        option = rewriter.pin(point, roots, rewire_nets, forward, positions.get(point[0]), pool)
        if option:
            option["target"] = point
            option["forward"] = forward
            options.append(option)

    # Gates of each way alone
    trials = work / "trials"
    trials.mkdir(exist_ok=True)
    for index, option in enumerate(options):
        trial = trials / f"option_{index}.v"
        write_patch_module(trial, {index: option})
        trial_netlist = map_logic(arguments.mapper, trial, allowed, masters, log)
        option["trial_gates"] = sum(instance.master.name != "assign" for instance in trial_netlist.instances.values())

    # Fewest gates for each root covered once. A pin rewrite that changes
    # the inputs of another chosen way is dropped and the choice made again.
    dropped = set()
    while True:
        ranked = sorted((index for index in range(len(options)) if index not in dropped),
                        key=lambda index: (options[index]["trial_gates"] / len(options[index]["roots"]),
                                           options[index]["trial_gates"], len(options[index]["inputs"]), index))
        implementations = {}
        covered = set()
        for index in ranked:
            if covered.isdisjoint(options[index]["roots"]):
                implementations[index] = options[index]
                covered |= set(options[index]["roots"])
        clashing = {index for index, option in implementations.items()
                    if any(option["forward"] & other["inputs"] for other in implementations.values())}
        if not clashing:
            break
        dropped |= clashing

    cone_path = work / "patch_cone.v"
    inputs, outputs = write_patch_module(cone_path, implementations)
    cut_of_input = {name: net for net, name in inputs.items()}

    # Mapping, again without any master that runs out
    shortages = []
    while True:
        try:
            mapped = map_logic(arguments.mapper, cone_path, allowed, masters, log)
        except PatchError as error:
            if not shortages:
                raise
            raise PatchError(f"the spares cannot hold the patch: {'; '.join(shortages)} ({error})")
        resolve = resolve_mapped(mapped)
        gates = []
        for name in sorted(mapped.instances):
            instance = mapped.instances[name]
            if instance.master.name == "assign":
                continue
            gates.append({"name": name, "master": instance.master.name,
                          "pins": {pin: resolve(net) for pin, net in instance.pins.items()}})

        # Nets of the patch in terms of the routed netlist
        eco_nets = {}
        existing = set(routed.drivers) | set(routed.loads)

        def routed_net(net):
            if net in cut_of_input:
                return cut_of_input[net]
            if is_constant(net):
                raise PatchError("the mapped patch ties a pin to a constant")
            if net not in eco_nets:
                name = f"{NET_PREFIX}{len(eco_nets)}"
                if name in existing:
                    raise PatchError(f"net {name} exists in the routed netlist")
                eco_nets[net] = name
            return eco_nets[net]

        for gate in gates:
            gate["pins"] = {pin: routed_net(net) for pin, net in sorted(gate["pins"].items())}
        target_nets = {key: routed_net(resolve(name)) for key, name in outputs.items()}

        used_inputs = {net for gate in gates for net in gate["pins"].values() if net in cut_of_input.values()}
        used_inputs |= {net for net in target_nets.values() if net in cut_of_input.values()}
        targets = [option["target"] for option in implementations.values()]
        live_after = live_cells(routed, removed_pins=targets, extra_nets=used_inputs)
        dead = sorted(live_before - live_after)
        candidates = defaultdict(list)
        for master, names in spares.items():
            candidates[master] += names
        for name in dead:
            candidates[routed.netlist.instances[name].master.name].append(name)
        short = sorted(master for master in {gate["master"] for gate in gates}
                       if sum(gate["master"] == master for gate in gates) > len(candidates[master]))
        if not short:
            break
        for master in short:
            shortages.append(f"{sum(gate['master'] == master for gate in gates)} gates of {master}, "
                             f"{len(candidates[master])} free cells")
        print(f"too few free cells of {', '.join(short)}, mapping again without")
        allowed -= set(short)

    # Cells for the gates
    def net_points(net, near, others):
        points = []
        if net in eco_nets.values():
            points += list(others.values())
            points += [positions.get(implementations[key]["target"][0]) for key, target_net in target_nets.items()
                       if target_net == net]
            return points
        pins = [routed.drivers.get(net)] + routed.loads.get(net, [])
        places = [ports.get(pin) if name == "" else positions.get(name) for name, pin in
                  (entry for entry in pins if entry)]
        places = [place for place in places if place]
        if near is None:
            source = routed.drivers.get(net)
            place = source and (ports.get(source[1]) if source[0] == "" else positions.get(source[0]))
            return [place] if place else places[:1]
        return [min(places, key=lambda place: (manhattan(place, near), place))] if places else []

    chosen = assign_cells(gates, candidates, net_points, positions) if gates else {}

    # Commands
    commands = []
    for net in sorted(set(eco_nets.values()), key=lambda name: int(name[len(NET_PREFIX):])):
        commands.append(("patch_net", net, "new nets"))
    # An input that the patch leaves unused stays on, or goes to, the nearest
    # spare tie-low net, because a floating gate input draws crossbar current.
    tie_nets = spare_tie_nets(routed, positions)

    def nearest_tie(cell):
        place = positions[cell]
        return min(tie_nets, key=lambda entry: (manhattan(entry[1], place), entry[0]))[0]

    for gate in gates:
        cell = chosen[gate["name"]]
        instance = routed.netlist.instances[cell]
        for pin in instance.master.inputs + instance.master.outputs:
            if pin in gate["pins"]:
                commands.append(("patch_connect", cell, pin, gate["pins"][pin], "patch gates"))
            elif pin in instance.master.inputs:
                if instance.pins.get(pin) not in {net for net, _ in tie_nets}:
                    commands.append(("patch_connect", cell, pin, nearest_tie(cell), "patch gates"))
            elif pin in instance.pins:
                commands.append(("patch_disconnect", cell, pin, "patch gates"))
    for key, option in implementations.items():
        instance_name, pin = option["target"]
        commands.append(("patch_connect", instance_name, pin, target_nets[key], "changed roots"))
    reused = set(chosen.values())
    for name in dead:
        if name in reused:
            continue
        instance = routed.netlist.instances[name]
        for pin in instance.master.inputs:
            commands.append(("patch_connect", name, pin, nearest_tie(name), "dead cells"))
        for pin in instance.master.outputs:
            if pin in instance.pins:
                commands.append(("patch_disconnect", name, pin, "dead cells"))

    return {
        "rewire": rewire, "implementations": implementations, "gates": gates, "chosen": chosen,
        "dead": dead, "reused": reused, "eco_nets": eco_nets, "target_nets": target_nets,
        "commands": commands,
    }


# ----------------------------------------------------------------------------
# Checks of the patched netlist
# ----------------------------------------------------------------------------

def check_patched(patched, new, routed, leaves, dead, reused):
    design = Design(patched, "patched netlist")
    values = design.simulate(leaves)
    new_values = new.simulate(leaves)
    wrong = []
    for root in roots_of(new.netlist):
        if new_values.get(root_net(new.netlist, root), 0) != values.get(root_net(patched, root), 0):
            wrong.append(root_label(root))
    if wrong:
        raise PatchError(f"the patched netlist differs from the new one at {len(wrong)} roots, "
                         f"such as {wrong[:5]}")
    ties = {net for net, (name, _) in design.drivers.items()
            if name.startswith("spare_") and patched.instances[name].master.name.startswith("TIELO")}
    for name in dead:
        if name in reused:
            continue
        instance = patched.instances[name]
        if any(pin in instance.pins for pin in instance.master.outputs):
            raise PatchError(f"dead cell {name} still drives a net")
        if any(instance.pins.get(pin) not in ties for pin in instance.master.inputs):
            raise PatchError(f"dead cell {name} has an input off the tie-low nets")
    before = {net for net, loads in routed.loads.items() if loads and net not in routed.drivers}
    after = {net for net, loads in design.loads.items() if loads and net not in design.drivers}
    floating = sorted(after - before)
    if floating:
        raise PatchError(f"the patch leaves nets with loads and no driver: {floating[:5]}")


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_patch_verilog(path, patch, routed):
    chosen = patch["chosen"]
    ports = sorted({net for gate in patch["gates"] for net in gate["pins"].values()
                    if not net.startswith(NET_PREFIX)} | set(patch["target_nets"].values()))
    inputs = [net for net in ports if not net.startswith(NET_PREFIX)]
    outputs = sorted({net for net in patch["target_nets"].values() if net.startswith(NET_PREFIX)})
    wires = sorted(set(patch["eco_nets"].values()) - set(outputs))
    lines = [f"module eco_patch_logic ({', '.join(verilog_name(net).strip() for net in inputs + outputs)});"]
    lines += [f"  input {verilog_name(net)};" for net in inputs]
    lines += [f"  output {verilog_name(net)};" for net in outputs]
    lines += [f"  wire {verilog_name(net)};" for net in wires]
    for gate in patch["gates"]:
        cell = chosen[gate["name"]]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in gate["pins"].items())
        lines.append(f"  {routed.netlist.instances[cell].master.name} {verilog_name(cell)} ({connections});")
    lines.append("endmodule")
    header = ["// Generated by scripts/eco_patch.py: the patch logic on its spare and dead cells.", ""]
    Path(path).write_text("\n".join(header + lines) + "\n")


def write_report(path, patch, changed, new, routed, positions, touched):
    lines = ["# Functional patch report, written by scripts/eco_patch.py", ""]

    def table(title, header, rows):
        lines.append(f"[{title}]")
        lines.append("\t".join(header))
        lines.extend("\t".join(str(value) for value in row) for row in rows)
        lines.append("")

    def place(name):
        where = positions.get(name)
        return ("", "") if where is None else (f"{where[0]:.3f}", f"{where[1]:.3f}")

    implementations = patch["implementations"]
    read = set().union(set(), *(option["inputs"] for option in implementations.values()))
    methods = [option["method"] for option in implementations.values()]
    covering = {root: key for key, option in implementations.items() for root in option["roots"]}
    table("summary", ["item", "count"], [
        ("changed roots", len(changed)),
        ("roots by their new cone", sum(len(option["roots"]) for option in implementations.values()
                                        if option["method"] == "cone")),
        ("roots by resubstitution", methods.count("resubstitution")),
        ("roots by a rewritten pin", sum(len(option["roots"]) for option in implementations.values()
                                         if option["method"] == "pin")),
        ("routed nets read", len(read)),
        ("patch gates", len(patch["gates"])),
        ("gates on spares", sum(cell not in patch["dead"] for cell in patch["chosen"].values())),
        ("gates on dead cells", sum(cell in patch["dead"] for cell in patch["chosen"].values())),
        ("dead cells disconnected", len(set(patch["dead"]) - patch["reused"])),
        ("new nets", len(set(patch["eco_nets"].values()))),
        ("nets touched", len(touched)),
        ("patch commands", len(patch["commands"])),
    ])
    table("changed roots", ["root", "method", "reconnected pin", "net", "hold buffers kept", "routed nets read",
                            "gates alone", "proof"], [
        (root_label(root), implementations[covering[root]]["method"],
         root_label(implementations[covering[root]]["target"]), patch["target_nets"][covering[root]],
         "yes" if patch["rewire"][root] != root else "no", len(implementations[covering[root]]["inputs"]),
         implementations[covering[root]]["trial_gates"], implementations[covering[root]].get("proof", "simulation"))
        for root in changed])
    table("cone", ["root", "new cell", "master"], [
        (root_label(option["roots"][0]), cell.name, cell.master.name)
        for option in implementations.values() for cell in option["cells"]])
    table("cut points", ["root", "new net", "routed net", "inverted", "distance um"], [
        (root_label(option["roots"][0]), net, cut, "yes" if inverted else "no", f"{distance:.3f}")
        for option in implementations.values() for net, (cut, inverted, distance) in sorted(option["cuts"].items())])
    table("divisors", ["reconnected pin", "routed net"], [
        (root_label(option["target"]), net) for option in implementations.values()
        for net in option.get("divisors", ())])
    table("gates", ["gate", "master", "cell", "from", "x um", "y um", "pins"], [
        (gate["name"], gate["master"], patch["chosen"][gate["name"]],
         "dead" if patch["chosen"][gate["name"]] in patch["dead"] else "spare",
         *place(patch["chosen"][gate["name"]]),
         " ".join(f"{pin}={net}" for pin, net in gate["pins"].items())) for gate in patch["gates"]])
    table("dead cells", ["cell", "master", "x um", "y um", "reused"], [
        (name, routed.netlist.instances[name].master.name, *place(name),
         "yes" if name in patch["reused"] else "no") for name in patch["dead"]])
    table("nets touched", ["net", "pins added", "pins removed"], [
        (net, added, removed) for net, (added, removed) in sorted(touched.items())])
    Path(path).write_text("\n".join(lines))


def touched_nets(routed, patched):
    before = defaultdict(set)
    after = defaultdict(set)
    for name, instance in routed.instances.items():
        for pin, net in instance.pins.items():
            before[net].add((name, pin))
    for name, instance in patched.instances.items():
        for pin, net in instance.pins.items():
            after[net].add((name, pin))
    touched = {}
    for net in set(before) | set(after):
        added = len(after[net] - before[net])
        removed = len(before[net] - after[net])
        if added or removed:
            touched[net] = (added, removed)
    return touched


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Functional patch from two synthesized netlists, "
                                                 "mapped onto the spare and dead cells of a routed layout")
    parser.add_argument("--base", type=Path, required=True, help="base synthesized netlist")
    parser.add_argument("--new", type=Path, required=True, help="new synthesized netlist")
    parser.add_argument("--routed", type=Path, required=True, help="base routed netlist")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="base routed DEF")
    parser.add_argument("--spares", type=Path, required=True, help="spare inventory (TSV)")
    parser.add_argument("--mapper", type=Path, required=True, help="mapping wrapper: module, top, masters, output")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--top", default="bufflehead_rsz")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-leaves", type=int, default=24,
                        help="most leaves of a root for the exhaustive resubstitution")
    parser.add_argument("--max-divisors", type=int, default=8, help="most routed nets of a resubstitution")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB on its input")
    parser.add_argument("--solver-timeout", type=int, default=120, help="seconds for the queries of one root")
    parser.add_argument("--rewrite-depth", type=int, default=4,
                        help="levels of the old cone whose input pins may be rewritten")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    log = arguments.out / "map.log"
    log.write_text("")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # Inputs
    masters = read_liberty(library_paths(platform / "lib" / "NLDM"))
    new = Design(read_verilog(arguments.new, masters, arguments.top), "new synthesized netlist")
    base = Design(read_verilog(arguments.base, masters, arguments.top), "base synthesized netlist")
    routed = Design(read_verilog(arguments.routed, masters, arguments.top), "routed netlist")
    sizes = read_lef_sizes(sorted((platform / "lef").glob("*.lef")))
    positions, ports = read_def_positions(arguments.def_file, sizes)
    inventory = read_inventory(arguments.spares)
    check_registers(new.netlist, base.netlist, routed.netlist)

    # Changed roots
    leaves = Leaves(arguments.vectors, arguments.seed)
    new_values = new.simulate(leaves)
    routed_values = routed.simulate(leaves)
    changed = changed_roots(new, new_values, base, base.simulate(leaves), routed, routed_values)
    print(f"changed roots: {len(changed)}")
    for root in changed:
        print(f"  {root_label(root)}")

    # Patch
    if changed:
        patch = build_patch(arguments, masters, new, routed, changed, (new_values, routed_values),
                            positions, ports, inventory, leaves, log)
    else:
        patch = {"rewire": {}, "implementations": {}, "gates": [], "chosen": {}, "dead": [],
                 "reused": set(), "eco_nets": {}, "target_nets": {}, "commands": []}
    patched = apply_commands(routed.netlist, patch["commands"])
    check_leaves = Leaves(arguments.vectors, arguments.seed + 1)
    check_patched(patched, new, routed, check_leaves, patch["dead"], patch["reused"])
    touched = touched_nets(routed.netlist, patched)

    write_commands(arguments.out / "patch.tcl", patch["commands"], "scripts/eco_patch.py")
    write_patch_verilog(arguments.out / "patch_logic.v", patch, routed)
    write_report(arguments.out / "patch.rpt", patch, changed, new, routed, positions, touched)
    inputs = set().union(set(), *(option["inputs"] for option in patch["implementations"].values()))
    print(f"routed nets read {len(inputs)}, gates {len(patch['gates'])}, "
          f"dead cells {len(patch['dead'])}, nets touched {len(touched)}")
    print(f"patch written to {arguments.out / 'patch.tcl'}")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)
