#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist to a newly synthesized one."""
import argparse
import collections
import concurrent.futures
import gzip
import os
import random
import re
import subprocess
import sys
import time

sys.setrecursionlimit(100000)


class PatchError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.flop = False
        self.gate = False
        self.buses = {}
        self.compiled = None

    @property
    def combinational(self):
        return not self.sequential and self.outputs and all(f is not None for f in self.outputs.values())

    @property
    def register(self):
        return self.flop and not self.gate and not self.buses

    def pin_bits(self, pin):
        if pin in self.buses:
            high, low = self.buses[pin]
            step = -1 if high >= low else 1
            return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        return [pin]


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
WANTED = {"direction", "function", "clock", "bus_type", "bit_from", "bit_to", "clocked_on",
          "clock_gate_clock_pin", "clock_gating_integrated_cell", "state_function"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise PatchError(f"cannot read {path}: {error}")
        types = {}
        stack = []
        cell = None
        in_string = False
        for line in lines:
            if in_string:
                quote = line.find('"')
                if quote < 0:
                    continue
                line = line[quote + 1:]
                in_string = False
            if "{" not in line and "}" not in line and ":" not in line and '"' not in line:
                continue
            attribute = ATTRIBUTE.match(line) if ":" in line else None
            header = GROUP.match(line) if "{" in line else None
            bare = line
            if '"' in line:
                bare = re.sub(r'"[^"]*"', "", line)
                if '"' in bare:
                    in_string = True
                    bare = bare[:bare.index('"')]
            opens = bare.count("{")
            if header and opens:
                kind, argument = header.group(1), header.group(2).strip().strip('"')
                stack.append([kind, argument, {}])
                opens -= 1
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
            elif attribute and stack and attribute.group(1) in WANTED:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            stack.extend(["", "", {}] for _ in range(opens))
            for _ in range(bare.count("}")):
                if not stack:
                    raise PatchError(f"{path}: unbalanced braces")
                kind, argument, values = stack.pop()
                close_group(kind, argument, values, stack, cell, types)
                if kind == "cell":
                    cell = None
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise PatchError("no cells in the Liberty files")
    return cells


def close_group(kind, argument, values, stack, cell, types):
    if kind == "type":
        if "bit_from" in values and "bit_to" in values:
            types[argument] = (int(values["bit_from"]), int(values["bit_to"]))
        return
    if cell is None:
        return
    if kind in ("ff", "latch", "statetable", "memory"):
        cell.sequential = True
        cell.flop = cell.flop or kind == "ff"
        if "clocked_on" in values:
            cell.clocks.update(re.findall(r"\w+", values["clocked_on"]))
        return
    if kind == "cell":
        if values.get("clock_gating_integrated_cell"):
            cell.sequential = True
            cell.gate = True
        return
    if kind not in ("pin", "bus"):
        return
    if stack and stack[-1][0] == "bus" and kind == "pin":
        return
    direction = values.get("direction")
    if kind == "bus":
        bus_type = values.get("bus_type")
        if bus_type not in types:
            raise PatchError(f"{cell.name}: bus {argument} has no known type {bus_type}")
        cell.buses[argument] = types[bus_type]
    if values.get("clock") == "true" or values.get("clock_gate_clock_pin") == "true":
        cell.clocks.add(argument)
    names = cell.pin_bits(argument)
    if direction == "input":
        cell.inputs += names
    elif direction == "output":
        if values.get("state_function"):
            cell.sequential = True
        for name in names:
            cell.outputs[name] = values.get("function")


def compile_function(text, pins):
    """Python expression of a Liberty function over integers of pattern bits."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({primary()} ^ M)"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in pins:
            result = f"v[{pins.index(token)}]"
        else:
            raise PatchError(f"unknown pin {token} in function {text}")
        while peek() == "'":
            take()
            result = f"({result} ^ M)"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        raise PatchError(f"cannot parse function {text}")
    return code


def prepare(cell):
    if cell.compiled is None:
        cell.compiled = {pin: eval(f"lambda v, M: {compile_function(function, cell.inputs)}")
                         for pin, function in cell.outputs.items()}
    return cell.compiled


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_bits = {}
        self.port_nets = {}
        self.ignored = set()
        self.vectors = {}
        self.insts = {}
        self.order = []

    def copy(self):
        other = Netlist(self.path)
        other.ports = dict(self.ports)
        other.port_bits = dict(self.port_bits)
        other.port_nets = dict(self.port_nets)
        other.ignored = set(self.ignored)
        other.vectors = dict(self.vectors)
        other.insts = {name: (master, dict(pins)) for name, (master, pins) in self.insts.items()}
        other.order = list(self.order)
        return other


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise PatchError(f"unknown bits in constant {token}")
    number = int(digits, base)
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in range(int(width) - 1, -1, -1)]


def read_netlist(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    aliases = []
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise PatchError(f"{path}: expected '{value}' near token {position} ({tokens[position]})")
        position += 1

    def bits(token_name):
        if token_name in netlist.vectors:
            high, low = netlist.vectors[token_name]
            step = -1 if high >= low else 1
            return [f"{token_name}[{bit}]" for bit in range(high, low + step, step)]
        return [token_name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while True:
                result += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return result
        if "'" in token:
            position += 1
            return constant_bits(token)
        identifier = name(token)
        position += 1
        if tokens[position] == "[" and not token.startswith("\\"):
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{identifier}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{identifier}[{high}]"]
        return bits(identifier)

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    if position == len(tokens):
        raise PatchError(f"{path}: no module")
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in KEYWORDS and token != "assign":
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                identifier = name(tokens[position])
                position += 1
                if span:
                    netlist.vectors[identifier] = span
                if token in ("input", "output", "inout"):
                    netlist.ports[identifier] = token
                    for bit in bits(identifier):
                        netlist.port_bits[bit] = token
                        netlist.port_nets[bit] = bit
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise PatchError(f"{path}: assign of unequal widths")
            aliases += list(zip(left, right))
        else:
            master = token
            position += 1
            if tokens[position] == "#":
                raise PatchError(f"{path}: parameters on instance of {master}")
            instance = name(tokens[position])
            position += 1
            expect("(")
            pins = {}
            cell = cells.get(master)
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                nets = [] if tokens[position] == ")" else expression()
                expect(")")
                if nets:
                    if cell is None:
                        raise PatchError(f"{path}: no Liberty cell {master} (instance {instance})")
                    pin_bits = cell.pin_bits(pin)
                    if len(pin_bits) != len(nets):
                        raise PatchError(f"{path}: {instance}.{pin} has {len(nets)} bits, {master} {len(pin_bits)}")
                    pins.update(zip(pin_bits, nets))
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if pins:
                netlist.insts[instance] = (master, pins)
                netlist.order.append(instance)
    if aliases:
        resolve_aliases(netlist, aliases)
    return netlist


def resolve_aliases(netlist, aliases):
    """Fold assign statements into the nets they join, keeping port names."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a == b:
            continue
        if b in netlist.port_bits or b.startswith("1'b"):
            a, b = b, a
        if a in netlist.port_bits and b in netlist.port_bits:
            raise PatchError(f"{netlist.path}: assign joins ports {a} and {b}, not handled")
        parent[b] = a
    for instance, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            pins[pin] = find(net)


# graph and simulation

class Graph:
    """Drivers and loads of every net of a netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.port_bits.items():
            net = netlist.port_nets[port]
            if direction == "input":
                self.driver[net] = ("", port)
            elif direction == "output":
                self.loads[net].append(("", port))
        for instance in netlist.order:
            master, pins = netlist.insts[instance]
            cell = cells[master]
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin in cell.outputs:
                    if net in self.driver:
                        raise PatchError(f"{netlist.path}: net {net} has two drivers, "
                                         f"{self.driver[net]} and {(instance, pin)}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def nets(self):
        return set(self.driver) | set(self.loads)


class Patterns:
    """Random blocks of 64-bit words, one for each seed, then a few words for
    each counterexample of the proof. Its first word holds the variables that
    the counterexample names, and the others flip some of them, so that the
    patterns also cover the rare region around it."""

    SPREAD = (0, 5, 5, 5, 3, 3, 2, 2)

    def __init__(self, seeds, words, forced=()):
        self.seeds = list(seeds)
        self.words = words
        self.forced = list(forced)
        self.width = 64 * (words * len(self.seeds) + len(self.SPREAD) * len(self.forced))

    def signature(self, label):
        value = 0
        for index, seed in enumerate(self.seeds):
            value |= seed_signature(label, seed, self.words) << (index * 64 * self.words)
        shift = 64 * self.words * len(self.seeds)
        ones = (1 << 64) - 1
        for index, assignment in enumerate(self.forced):
            rng = random.Random(f"forced{index}/{label}")
            for flips in self.SPREAD:
                if label in assignment:
                    word = ones if assignment[label] else 0
                    mask = ones if flips else 0
                    for _ in range(flips):
                        mask &= rng.getrandbits(64)
                    word ^= mask
                else:
                    word = rng.getrandbits(64)
                value |= word << shift
                shift += 64
        return value


def seed_signature(label, seed, words):
    rng = random.Random(f"{seed}/{label}")
    width = 64 * words
    draws = [rng.getrandbits(width) for _ in range(4)]
    blocks = 8
    size = width // blocks
    mixes = [draws[0], draws[1],
             draws[0] & draws[1], draws[0] | draws[1],
             draws[0] & draws[1] & draws[2], draws[0] | draws[1] | draws[2],
             draws[0] & draws[1] & draws[2] & draws[3], draws[0] | draws[1] | draws[2] | draws[3]]
    value = 0
    for block, mix in enumerate(mixes):
        mask = ((1 << size) - 1) << (block * size)
        value |= mix & mask
    return value


def simulate(graph, patterns):
    """Signature of every net, and the count of nets without a driver."""
    cells = graph.cells
    insts = graph.netlist.insts
    full = (1 << patterns.width) - 1
    values = {"1'b0": 0, "1'b1": full}
    undriven = set()

    for net, (instance, pin) in graph.driver.items():
        if instance == "":
            values[net] = patterns.signature(f"port:{pin}")
            continue
        master, pins = insts[instance]
        if not cells[master].combinational:
            values[net] = patterns.signature(f"state:{instance}/{pin}")

    def evaluate(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = graph.driver.get(current)
            if source is None:
                values[current] = patterns.signature(f"undriven:{graph.netlist.path}:{current}")
                undriven.add(current)
                stack.pop()
                continue
            instance, _ = source
            master, pins = insts[instance]
            cell = cells[master]
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in values]
            if missing:
                if len(stack) > 4 * len(insts) + 10:
                    raise PatchError(f"{graph.netlist.path}: combinational loop through {current}")
                stack.extend(missing)
                continue
            functions = prepare(cell)
            inputs = []
            for p in cell.inputs:
                if p not in pins:
                    raise PatchError(f"{graph.netlist.path}: input {instance}/{p} is not connected")
                inputs.append(values[pins[p]])
            for pin, function in functions.items():
                if pin in pins and not pins[pin].startswith("1'b"):
                    values[pins[pin]] = function(inputs, full)
            stack.pop()
        return values[net]

    for net in list(graph.nets()):
        evaluate(net)
    return values, undriven


def sinks(graph):
    """Every input pin of a register, clock gate or macro, and every output
    port, as (instance, pin) with '' for a port, with the clock pins apart."""
    cells = graph.cells
    data, clocks = {}, {}
    for instance, (master, pins) in graph.netlist.insts.items():
        cell = cells[master]
        if cell.combinational:
            continue
        for pin, net in pins.items():
            if pin in cell.outputs:
                continue
            base = pin.split("[")[0]
            (clocks if base in cell.clocks else data)[(instance, pin)] = net
    for port, direction in graph.netlist.port_bits.items():
        if direction == "output" and port not in graph.netlist.ignored:
            data[("", port)] = graph.netlist.port_nets[port]
    return data, clocks


# the patch

def register_group(instance):
    group = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", group)


class Patch:
    def __init__(self):
        self.nets = []
        self.insts = []
        self.pins = []
        self.moves = []
        self.removed_insts = []
        self.removed_nets = []
        self.touched = []
        self.reused = {}
        self.matches = []
        self.registers = []
        self.register_clocks = {}
        self.removed_registers = []
        self.bypasses = []
        self.register_sinks = []


def is_buffer(cell):
    return len(cell.inputs) == 1 and len(cell.outputs) == 1 and \
        re.sub(r"[()\s]", "", next(iter(cell.outputs.values())) or "") == cell.inputs[0]


def clock_nets(graph, clock_pins):
    """Nets that reach a clock pin through combinational cells."""
    found = set()
    stack = list(set(clock_pins.values()))
    while stack:
        net = stack.pop()
        if net in found or net.startswith("1'b"):
            continue
        found.add(net)
        source = graph.driver.get(net)
        if not source or source[0] == "":
            continue
        master, pins = graph.netlist.insts[source[0]]
        cell = graph.cells[master]
        if cell.combinational:
            stack.extend(pins[p] for p in cell.inputs if p in pins)
    return found


def driver_rank(graph, net, clocks):
    source = graph.driver.get(net)
    if source is None:
        rank = 6
    elif source[0] == "":
        rank = 4
    else:
        cell = graph.cells[graph.netlist.insts[source[0]][0]]
        if not cell.combinational:
            rank = 1
        elif not cell.inputs:
            rank = 3
        elif is_buffer(cell):
            rank = 5 if source[0].startswith("hold") else 2
        else:
            rank = 0
    return (net in clocks, rank, len(graph.loads.get(net, ())), net)


def build_patch(old, new, cells, patterns, complement, rare):
    old_graph, new_graph = Graph(old, cells), Graph(new, cells)
    old_values, old_undriven = simulate(old_graph, patterns)
    new_values, new_undriven = simulate(new_graph, patterns)
    full = (1 << patterns.width) - 1

    old_sinks, old_clock_pins = sinks(old_graph)
    new_sinks, new_clock_pins = sinks(new_graph)
    clocks = clock_nets(old_graph, old_clock_pins)

    added_registers = sorted(name for name, (master, _) in new.insts.items()
                             if name not in old.insts and cells[master].register)
    gone_registers = sorted(name for name, (master, _) in old.insts.items()
                            if name not in new.insts and cells[master].register)
    for name, (master, _) in sorted(new.insts.items()):
        if name not in old.insts and not cells[master].combinational and not cells[master].register:
            raise PatchError(f"new instance {name} ({master}) is a macro or clock gate (not handled)")

    facts = {"old_undriven": sorted(old_undriven), "new_undriven": sorted(new_undriven),
             "only_old": sorted(k for k in old_sinks if k not in new_sinks and k[0] not in gone_registers),
             "only_new": sorted(k for k in new_sinks if k not in old_sinks and k[0] not in added_registers),
             "gone_registers": gone_registers}
    clock_changes = sorted(k for k, net in new_clock_pins.items() if k[0] not in added_registers and
                           (k not in old_clock_pins or old_values[old_clock_pins[k]] != new_values[net]))
    facts["clock_changes"] = clock_changes

    changed = []
    for key in sorted(new_sinks):
        if key in old_sinks and old_values[old_sinks[key]] != new_values[new_sinks[key]]:
            changed.append(key)

    candidates = {}
    for net in old_graph.nets():
        if net not in old_graph.driver:
            continue
        signature = old_values[net]
        best = candidates.get(signature)
        if best is None or driver_rank(old_graph, net, clocks) < driver_rank(old_graph, best, clocks):
            candidates[signature] = net

    inverter = None
    if complement:
        used = {master for master, _ in new.insts.values()}
        inverters = sorted(m for m in used if cells[m].combinational and len(cells[m].inputs) == 1
                           and re.sub(r"[()\s]", "", next(iter(cells[m].outputs.values()))) == f"!{cells[m].inputs[0]}")
        inverter = inverters[0] if inverters else None

    patch = Patch()
    resolved = {}
    copies = {}

    def new_net():
        name = f"eco_net_{len(patch.nets) + 1}"
        patch.nets.append(name)
        return name

    def new_inst(master, origin):
        name = f"eco_{len(patch.insts) + 1}"
        patch.insts.append((name, master, origin))
        return name

    limit = int(patterns.width * rare)

    # A new register's state is a free variable that no old net carries, so
    # whatever depends on it is copied, even where patterns would match it.
    tainted = fanout_nets(new_graph, added_registers)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        signature = new_values[net]
        ones = bin(signature).count("1")
        if net in tainted:
            signature = None
        elif min(ones, patterns.width - ones) < limit and free_label(new_graph, net) is None \
                and cells[new.insts[new_graph.driver[net][0]][0]].inputs:
            # Patterns seldom tell such a net from others that are nearly
            # constant, so its logic is copied rather than matched.
            signature = None
        if signature in candidates:
            result = candidates[signature]
            patch.reused[result] = patch.reused.get(result, 0) + 1
            patch.matches.append((net, result, False))
            resolved[net] = result
            return result
        if inverter and signature is not None and (signature ^ full) in candidates:
            source = candidates[signature ^ full]
            patch.reused[source] = patch.reused.get(source, 0) + 1
            patch.matches.append((net, source, True))
            result = resolved[net] = new_net()
            cell = cells[inverter]
            name = new_inst(inverter, f"inverse of {source}")
            patch.pins.append((name, cell.inputs[0], source))
            patch.pins.append((name, next(iter(cell.outputs)), result))
            return result
        source = new_graph.driver.get(net)
        if source is None:
            raise PatchError(f"new net {net} has no driver and no old equal")
        instance, output = source
        if instance == "":
            raise PatchError(f"input port {output} of the new netlist is not in the old one (new ports are not handled)")
        master, pins = new.insts[instance]
        cell = cells[master]
        if not cell.combinational:
            raise PatchError(f"new net {net} comes from {instance} ({master}), which the old netlist lacks "
                             "(new registers and macros are not handled)")
        result = resolved[net] = new_net()
        if instance in copies:
            patch.pins.append((copies[instance], output, result))
            return result
        name = copies[instance] = new_inst(master, instance)
        for pin in cell.inputs:
            patch.pins.append((name, pin, resolve(pins[pin])))
        patch.pins.append((name, output, result))
        return result

    for name in added_registers:
        master, pins = new.insts[name]
        patch.registers.append((name, master))
        for pin in cells[master].outputs:
            if pin in pins and not pins[pin].startswith("1'b"):
                resolved[pins[pin]] = new_net()
                patch.pins.append((name, pin, resolved[pins[pin]]))

    for key in changed:
        target = resolve(new_sinks[key])
        patch.moves.append((key[0], key[1], old_sinks[key], target))

    for name in added_registers:
        master, pins = new.insts[name]
        cell = cells[master]
        for pin in cell.inputs:
            if pin not in pins:
                continue
            if pin.split("[")[0] in cell.clocks:
                choice = register_clock(old_graph, new_graph, name, pin, old_clock_pins, added_registers)
                if old_values[choice[0]] != new_values[pins[pin]]:
                    raise PatchError(f"clock {choice[0]} chosen for {name}/{pin} differs from {pins[pin]}")
                patch.register_clocks[name] = (pin, pins[pin]) + choice
                patch.pins.append((name, pin, choice[0]))
            else:
                patch.pins.append((name, pin, resolve(pins[pin])))
                patch.register_sinks.append((name, pin))

    remove_dead_logic(old_graph, patch, clocks, gone_registers, facts["only_old"])
    removed = set(patch.removed_insts)
    facts["gone_kept"] = [name for name in gone_registers if name not in removed]
    return patch, changed, facts, (old_graph, new_graph, old_values, new_values)


def fanout_nets(graph, registers):
    """Nets that the outputs of some registers reach through combinational cells."""
    cells, insts = graph.cells, graph.netlist.insts
    stack = [net for name in registers for pin, net in insts[name][1].items()
             if pin in cells[insts[name][0]].outputs]
    found = set()
    while stack:
        net = stack.pop()
        if net in found or net.startswith("1'b"):
            continue
        found.add(net)
        for instance, _ in graph.loads.get(net, ()):
            if instance == "":
                continue
            master, pins = insts[instance]
            if cells[master].combinational:
                stack.extend(pins[p] for p in cells[master].outputs if p in pins)
    return found


def cone_registers(graph, name):
    """Registers in the combinational fan-in and fan-out of a register."""
    cells, insts = graph.cells, graph.netlist.insts
    master, pins = insts[name]
    found = set()
    stack = [pins[p] for p in cells[master].inputs if p in pins and p.split("[")[0] not in cells[master].clocks]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = graph.driver.get(net)
        if not source or source[0] == "":
            continue
        driver_master, driver_pins = insts[source[0]]
        if cells[driver_master].combinational:
            stack.extend(driver_pins[p] for p in cells[driver_master].inputs if p in driver_pins)
        elif cells[driver_master].register:
            found.add(source[0])
    for net in fanout_nets(graph, [name]):
        for instance, pin in graph.loads.get(net, ()):
            if instance and cells[insts[instance][0]].register:
                found.add(instance)
    found.discard(name)
    return found


def register_clock(old_graph, new_graph, name, pin, old_clock_pins, added_registers):
    """The old clock net of a register that shares the new register's clock
    net in the new netlist, one in its cone if there is one, and the leaf
    with most such registers before others."""
    cells = new_graph.cells
    net = new_graph.netlist.insts[name][1][pin]
    peers = []
    for instance, peer_pin in new_graph.loads.get(net, ()):
        if instance in added_registers or not instance or (instance, peer_pin) not in old_clock_pins:
            continue
        if cells[new_graph.netlist.insts[instance][0]].register:
            peers.append((instance, peer_pin))
    if not peers:
        raise PatchError(f"no old register shares the clock {net} of new register {name}")
    cone = cone_registers(new_graph, name)
    leaves = collections.Counter(old_clock_pins[peer] for peer in peers)
    best = min(peers, key=lambda peer: (peer[0] not in cone, -leaves[old_clock_pins[peer]],
                                        old_clock_pins[peer], peer))
    return old_clock_pins[best], best[0], best[0] in cone, len(peers)


SCAN_IN = "SI"


def remove_dead_logic(graph, patch, clocks, gone_registers=(), scan_pins=()):
    """Cells that drive nothing once the sinks have moved, and their nets.
    A register that the new netlist lacks goes too once nothing but the scan
    chain reads it, and the chain then bypasses it."""
    cells = graph.cells
    loads = {net: len(items) for net, items in graph.loads.items()}
    for _, _, net in patch.pins:
        loads[net] = loads.get(net, 0) + 1
    queue = []
    for _, _, source, target in patch.moves:
        loads[target] = loads.get(target, 0) + 1
        loads[source] -= 1
        queue.append(source)

    gone = set(gone_registers)
    scan_pins = set(scan_pins)
    for name in gone_registers:
        master, pins = graph.netlist.insts[name]
        queue.extend(pins[p] for p in cells[master].outputs if p in pins)

    removed, removed_set = [], set()
    while queue:
        net = queue.pop()
        source = graph.driver.get(net)
        if source is None or source[0] == "" or source[0] in removed_set:
            continue
        instance = source[0]
        master, pins = graph.netlist.insts[instance]
        cell = cells[master]
        outputs = [pins[p] for p in cell.outputs if p in pins and not pins[p].startswith("1'b")]
        if instance in gone:
            chain = [(load, o) for o in outputs for load in graph.loads.get(o, ()) if load in scan_pins]
            if sum(loads.get(o, 0) for o in outputs) > len(chain) or (chain and SCAN_IN not in pins):
                continue
            for (load_instance, load_pin), o in chain:
                patch.bypasses.append((load_instance, load_pin, o, pins[SCAN_IN]))
                patch.moves.append(patch.bypasses[-1])
                loads[pins[SCAN_IN]] += 1
            for o in outputs:
                loads[o] = 0
            patch.removed_registers.append((instance, len(chain)))
        elif loads.get(net, 0) > 0:
            continue
        elif not cell.combinational or not cell.inputs or any(o in clocks for o in outputs) \
                or instance.startswith(("clkbuf", "clkload")):
            continue
        elif any(loads.get(o, 0) > 0 for o in outputs):
            continue
        removed.append(instance)
        removed_set.add(instance)
        for pin in cell.inputs:
            if pin in pins and not pins[pin].startswith("1'b"):
                loads[pins[pin]] -= 1
                queue.append(pins[pin])
    patch.removed_insts = removed
    dead_nets = set()
    for instance in removed:
        master, pins = graph.netlist.insts[instance]
        dead_nets.update(pins[p] for p in cells[master].outputs if p in pins and not pins[p].startswith("1'b"))
    patch.removed_nets = sorted(dead_nets)

    touched = set()
    for _, _, source, target in patch.moves:
        touched.update((source, target))
    for _, _, net in patch.pins:
        touched.add(net)
    for instance in removed:
        master, pins = graph.netlist.insts[instance]
        touched.update(pins[p] for p in cells[master].inputs if p in pins)
    patch.touched = sorted(net for net in touched if net not in dead_nets and not net.startswith("1'b"))


# the router script

def brace(text):
    if re.search(r"[{}\\]", text):
        raise PatchError(f"name {text} cannot be written as a braced word")
    return "{" + text + "}"


def write_tcl(path, patch, old_path, new_path):
    lines = [f"# Functional ECO of {old_path} to {new_path}, for the odb database of the old one",
             "", "set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", ""]

    def block(name, rows):
        lines.append(f"set {name} {{")
        lines.extend("  {" + " ".join(brace(field) for field in row) + "}" for row in rows)
        lines.append("}")

    block("eco_new_nets", [(net,) for net in patch.nets])
    block("eco_new_registers", patch.registers)
    block("eco_new_insts", [(name, master) for name, master, _ in patch.insts])
    block("eco_new_pins", patch.pins)
    block("eco_moves", patch.moves)
    block("eco_dead_insts", [(name,) for name in patch.removed_insts])
    block("eco_dead_nets", [(net,) for net in patch.removed_nets])
    block("eco_touched", [(net,) for net in patch.touched])
    lines.append(TCL_BODY)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


TCL_BODY = r"""
proc eco_lookup {kind name} {
  set object [$::eco_block find$kind $name]
  if {$object eq "" || $object eq "NULL"} {
    error "ECO: no $kind $name in the database"
  }
  return $object
}

proc eco_pin {inst pin} {
  set iterm [[eco_lookup Inst $inst] findITerm $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "ECO: no pin $pin on $inst"
  }
  return $iterm
}

proc eco_net_name {net} {
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  return [string map {\\ ""} [$net getName]]
}

# new nets and cells
foreach row $eco_new_nets {
  set name [lindex $row 0]
  if {[$eco_block findNet $name] ni {"" NULL}} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $eco_block $name
}
foreach row [concat $eco_new_registers $eco_new_insts] {
  lassign $row name master_name
  set master [$eco_db findMaster $master_name]
  if {$master eq "" || $master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$eco_block findInst $name] ni {"" NULL}} {
    error "ECO: instance $name exists already"
  }
  odb::dbInst_create $eco_block $master $name
}
foreach row $eco_new_pins {
  lassign $row inst pin net
  [eco_pin $inst $pin] connect [eco_lookup Net $net]
}

# sinks onto their new drivers
set ::eco_sinks {}
foreach row $eco_moves {
  lassign $row inst pin old_net new_net
  if {$inst eq ""} {
    set term [eco_lookup BTerm $pin]
    set label $pin
  } else {
    set term [eco_pin $inst $pin]
    set label $inst/$pin
  }
  set current [eco_net_name [$term getNet]]
  if {$current ne $old_net} {
    error "ECO: $label is on net {$current}, expected {$old_net}"
  }
  $term disconnect
  $term connect [eco_lookup Net $new_net]
  lappend ::eco_sinks $label
}

# logic left without loads
set ::eco_removed {}
foreach row $eco_dead_insts {
  set inst [eco_lookup Inst [lindex $row 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      error "ECO: [lindex $row 0] still drives [eco_net_name $net]"
    }
  }
  lappend ::eco_removed [lindex $row 0]
  odb::dbInst_destroy $inst
}
foreach row $eco_dead_nets {
  set net [eco_lookup Net [lindex $row 0]]
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 0} {
    error "ECO: net [lindex $row 0] still has pins"
  }
  odb::dbNet_destroy $net
}

set ::eco_new_registers [lmap row $eco_new_registers {lindex $row 0}]
set ::eco_added [concat $::eco_new_registers [lmap row $eco_new_insts {lindex $row 0}]]
set ::eco_new_net_names [lmap row $eco_new_nets {lindex $row 0}]
set ::eco_touched_nets [lmap row $eco_touched {lindex $row 0}]
puts "ECO: [llength $::eco_added] cells added ([llength $::eco_new_registers] registers),\
[llength $::eco_removed] removed, [llength $::eco_sinks] sinks moved, [llength $::eco_touched_nets] nets to route"
"""


def read_tcl(path):
    """The data lists of a patch script, as written by write_tcl."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error}")
    lists = {}
    for name, body in re.findall(r"^set (eco_\w+) \{\n(.*?)^\}", text, re.M | re.S):
        rows = []
        for line in body.splitlines():
            line = line.strip()
            if not line:
                continue
            if not (line.startswith("{") and line.endswith("}")):
                raise PatchError(f"{path}: unparsed line in {name}: {line}")
            rows.append(tuple(re.findall(r"\{([^{}]*)\}", line[1:-1])))
        lists[name] = rows
    needed = ["eco_new_nets", "eco_new_registers", "eco_new_insts", "eco_new_pins", "eco_moves",
              "eco_dead_insts", "eco_dead_nets"]
    missing = [name for name in needed if name not in lists]
    if missing:
        raise PatchError(f"{path}: no list {', '.join(missing)}")
    return lists


def apply_patch(old, lists, cells):
    """The old netlist with the patch applied, in memory."""
    patched = old.copy()
    for name, master in lists["eco_new_registers"] + lists["eco_new_insts"]:
        if name in patched.insts:
            raise PatchError(f"instance {name} exists already")
        if master not in cells:
            raise PatchError(f"no Liberty cell {master}")
        patched.insts[name] = (master, {})
        patched.order.append(name)
    for instance, pin, net in lists["eco_new_pins"]:
        if instance not in patched.insts:
            raise PatchError(f"pin of unknown instance {instance}")
        patched.insts[instance][1][pin] = net
    for instance, pin, source, target in lists["eco_moves"]:
        if instance == "":
            if patched.port_bits.get(pin) != "output":
                raise PatchError(f"no output port {pin}")
            if patched.port_nets[pin] != source:
                raise PatchError(f"port {pin} is on {patched.port_nets[pin]}, the patch expects {source}")
            patched.port_nets[pin] = target
            continue
        if instance not in patched.insts:
            raise PatchError(f"no sink instance {instance}")
        pins = patched.insts[instance][1]
        if pins.get(pin) != source:
            raise PatchError(f"{instance}/{pin} is on {pins.get(pin)}, the patch expects {source}")
        pins[pin] = target
    for (name,) in lists["eco_dead_insts"]:
        if name not in patched.insts:
            raise PatchError(f"removed instance {name} is not in the netlist")
        del patched.insts[name]
    patched.order = [name for name in patched.order if name in patched.insts]
    return patched


def check_patch(old, new, lists, cells, seed, words):
    """Apply the patch in memory and compare every sink with the new netlist on fresh patterns."""
    problems = []
    try:
        patched = apply_patch(old, lists, cells)
        graph = Graph(patched, cells)
        new_graph = Graph(new, cells)
    except PatchError as error:
        return [str(error)], {}
    for name, master in lists["eco_new_registers"]:
        if new.insts.get(name, ("",))[0] != master:
            problems.append(f"new register {name} ({master}) is not so in the new netlist")
    for side, first, second in (("new", new, patched), ("patched", patched, new)):
        extra = sorted(name for name, (master, _) in first.insts.items()
                       if cells[master].register and name not in second.insts)
        if extra:
            problems.append(f"{len(extra)} registers of the {side} netlist are missing from the other, "
                            f"first {extra[0]}")
    for name, _ in lists["eco_new_registers"] + lists["eco_new_insts"]:
        master, pins = patched.insts[name]
        cell = cells[master]
        for pin in cell.inputs:
            if pin not in pins:
                problems.append(f"input {name}/{pin} is not connected")
            elif pins[pin] not in graph.driver and not pins[pin].startswith("1'b"):
                problems.append(f"input {name}/{pin} is on {pins[pin]}, which has no driver")
    for (name,) in lists["eco_dead_insts"]:
        master, pins = old.insts[name]
        for pin in cells[master].outputs:
            if pin in pins and graph.loads.get(pins[pin]):
                problems.append(f"removed {name} drove {pins[pin]}, which still has loads")
    for (net,) in lists["eco_dead_nets"]:
        if graph.loads.get(net) or net in graph.driver:
            problems.append(f"removed net {net} still has pins")
    try:
        values, _ = simulate(graph, Patterns([seed], words))
        new_values, _ = simulate(new_graph, Patterns([seed], words))
    except PatchError as error:
        return problems + [str(error)], {}
    old_sinks, old_clocks = sinks(graph)
    new_sinks, new_clocks = sinks(new_graph)
    compared = 0
    for group_old, group_new in ((old_sinks, new_sinks), (old_clocks, new_clocks)):
        for key, net in group_new.items():
            if key not in group_old:
                label = key[1] if key[0] == "" else f"{key[0]}/{key[1]}"
                problems.append(f"sink {label} of the new netlist is missing from the patched one")
                continue
            compared += 1
            if values[group_old[key]] != new_values[net]:
                label = key[1] if key[0] == "" else f"{key[0]}/{key[1]}"
                problems.append(f"sink {label} differs from the new netlist")
    return problems, {"compared": compared}


# proof

def truth_rows(cell, pin):
    """On-set minterms of one output, input 0 as the lowest bit."""
    count = len(cell.inputs)
    size = 1 << count
    full = (1 << size) - 1
    inputs = [sum(1 << m for m in range(size) if m >> i & 1) for i in range(count)]
    table = prepare(cell)[pin](inputs, full)
    return ["".join("1" if m >> i & 1 else "0" for i in range(count)) + " 1"
            for m in range(size) if table >> m & 1]


def free_label(graph, net):
    source = graph.driver.get(net)
    if source is None:
        return f"undriven:{graph.netlist.path}:{net}"
    instance, pin = source
    if instance == "":
        return f"port:{pin}"
    if not graph.cells[graph.netlist.insts[instance][0]].combinational:
        return f"state:{instance}/{pin}"
    return None


def write_blif(path, graph, inputs, outputs, rows_cache, inverted=()):
    """Combinational logic of the cones of some nets, cut at the registers and
    macros, as BLIF. Inputs and outputs take names from shared sorted lists,
    so that two netlists match by name."""
    needed = set()
    stack = list(outputs)
    while stack:
        net = stack.pop()
        if net in needed:
            continue
        needed.add(net)
        source = graph.driver.get(net)
        if source and source[0] and free_label(graph, net) is None:
            master, pins = graph.netlist.insts[source[0]]
            stack.extend(pins[p] for p in graph.cells[master].inputs)
    names = {"1'b0": "const0", "1'b1": "const1"}
    input_names = {label: f"pi{index}" for index, label in enumerate(inputs)}
    lines = [".model cut", ".inputs " + " ".join(input_names.values()),
             ".outputs " + " ".join(f"po{index}" for index in range(len(outputs))),
             ".names const0", ".names const1", "1"]

    def name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
            label = free_label(graph, net)
            if label is not None:
                lines.append(f".names {input_names[label]} {names[net]}")
                lines.append("1 1")
        return names[net]

    for instance, (master, pins) in graph.netlist.insts.items():
        cell = graph.cells[master]
        if not cell.combinational:
            continue
        for pin in cell.outputs:
            if pin not in pins or pins[pin] not in needed or pins[pin].startswith("1'b"):
                continue
            key = (master, pin)
            if key not in rows_cache:
                rows_cache[key] = truth_rows(cell, pin)
            lines.append(".names " + " ".join([name(pins[p]) for p in cell.inputs] + [name(pins[pin])]))
            lines += rows_cache[key]
    for index, net in enumerate(outputs):
        lines.append(f".names {name(net)} po{index}")
        lines.append("0 1" if index in inverted else "1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


class Prover:
    """Combinational equivalence of sinks of the patched old netlist and the
    new one, with registers, macros and ports matched by name, by ABC."""

    def __init__(self, old, new, lists, cells, abc, seconds):
        patched = apply_patch(old, lists, cells)
        self.graph, self.new_graph = Graph(patched, cells), Graph(new, cells)
        labels = set()
        for graph in (self.graph, self.new_graph):
            for net in graph.nets():
                label = free_label(graph, net)
                if label is not None and not net.startswith("1'b"):
                    labels.add(label)
        self.inputs = sorted(labels)
        old_data, old_clocks = sinks(self.graph)
        new_data, new_clocks = sinks(self.new_graph)
        self.old_sinks = {**old_data, **old_clocks}
        self.new_sinks = {**new_data, **new_clocks}
        self.keys = sorted(k for k in self.new_sinks if k in self.old_sinks)
        self.abc, self.seconds = abc, seconds
        self.rows = {}

    def run(self, folder, keys=None):
        keys = self.keys if keys is None else keys
        return self.compare(folder, self.graph, [self.old_sinks[k] for k in keys],
                            [self.new_sinks[k] for k in keys], [f"{k[0]}/{k[1]}" for k in keys])

    def compare(self, folder, old_graph, old_nets, new_nets, labels, inverted=()):
        os.makedirs(folder, exist_ok=True)
        old_blif, new_blif = os.path.join(folder, "patched.blif"), os.path.join(folder, "new.blif")
        with open(os.path.join(folder, "names.txt"), "w") as handle:
            handle.writelines(f"pi{index} {label}\n" for index, label in enumerate(self.inputs))
            handle.writelines(f"po{index} {label}\n" for index, label in enumerate(labels))
        write_blif(old_blif, old_graph, self.inputs, old_nets, self.rows, inverted)
        write_blif(new_blif, self.new_graph, self.inputs, new_nets, self.rows)
        command = [self.abc, "-c", f"cec -T {self.seconds} {old_blif} {new_blif}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=self.seconds + 120)
        except (OSError, subprocess.TimeoutExpired) as error:
            return False, f"{' '.join(command)} did not finish: {error}", []
        output = result.stdout + result.stderr
        with open(os.path.join(folder, "cec.log"), "w") as handle:
            handle.write(" ".join(command) + "\n" + output)
        verdict = [line.strip() for line in output.splitlines()
                   if "equivalent" in line.lower() or "undecided" in line.lower()]
        summary = verdict[-1] if verdict else f"no verdict (exit {result.returncode})"
        proved = result.returncode == 0 and bool(verdict) and verdict[-1].startswith("Networks are equivalent")
        counterexamples = []
        for line in output.splitlines():
            if line.startswith("Input pattern:"):
                counterexamples.append({self.inputs[int(index)]: int(value)
                                        for index, value in re.findall(r"pi(\d+)=([01])", line)})
        if "NOT EQUIVALENT" in summary and not counterexamples:
            summary += " (no counterexample printed)"
        return proved, summary, counterexamples


# report

def write_report(path, args, patch, changed, facts, problems, check, elapsed, rounds):
    bypasses = set(patch.bypasses)
    moved = collections.Counter(register_group(move[0]) if move[0] else f"port {move[1].split('[')[0]}"
                                for move in patch.moves if move not in bypasses)
    moved.update(f"{register_group(name)} (new register, {pin})" for name, pin in patch.register_sinks)
    added = collections.Counter(master for _, master, _ in patch.insts)
    added.update(master for _, master in patch.registers)
    removed_masters = collections.Counter(facts["old_masters"][name] for name in patch.removed_insts)
    lines = ["Functional ECO patch", "",
             f"old netlist   {args.old}", f"new netlist   {args.new}",
             f"patterns      {64 * args.words} for each seed, seeds {', '.join(map(str, rounds[-1][0]))} "
             + (f"and {64 * len(Patterns.SPREAD) * rounds[-1][1]} around {rounds[-1][1]} counterexamples "
                if rounds[-1][1] else "")
             + f"for the patch, seed {rounds[-1][2]} for the check",
             f"run time      {elapsed:.1f} s", ""]
    if len(rounds) > 1:
        lines += ["Each failed patch was rebuilt with the patterns that showed the fault added:"]
        lines += [f"  round {index + 1}: seeds {', '.join(map(str, seeds))}, {forced} counterexamples, "
                  f"check seed {check_seed}: {result}"
                  for index, (seeds, forced, check_seed, result) in enumerate(rounds)]
        lines += [""]
    lines += [
             "Summary", "-------",
             f"changed sinks          {len(changed)} and {len(patch.register_sinks)} of new registers",
             f"registers added        {len(patch.registers)}",
             f"registers removed      {len(patch.removed_registers)}",
             f"cells added            {len(patch.insts) + len(patch.registers)}",
             f"cells removed          {len(patch.removed_insts)}",
             f"nets added             {len(patch.nets)}",
             f"nets removed           {len(patch.removed_nets)}",
             f"old nets reused        {len(patch.reused)}",
             f"nets to route          {len(patch.touched)}",
             f"simulation check       {check.get('compared', 0)} sinks compared on fresh patterns",
             f"equivalence proof      {facts['proof']}",
             f"result                 {'PASS' if not problems else 'FAIL'} ({len(problems)} problems)", ""]
    lines += ["Changed sinks by register group", "-------------------------------"]
    lines += [f"{count:6d}  {group}" for group, count in sorted(moved.items())] or ["     none"]
    lines += ["", "New registers", "-------------"]
    for name, master in patch.registers:
        pin, new_clock, old_clock, peer, in_cone, peers = patch.register_clocks[name]
        lines += [f"{name}  {master}",
                  f"    {pin} on {old_clock}, the clock of {peer}, "
                  f"{'in its cone' if in_cone else 'not in its cone'} "
                  f"({peers} old registers share its new clock {new_clock})"]
    if not patch.registers:
        lines += ["     none"]
    lines += ["", "Removed registers", "-----------------"]
    lines += [f"{name}  (scan chain bypassed at {count} pins)" for name, count in patch.removed_registers] \
        or ["     none"]
    lines += ["", "Cells added by master", "---------------------"]
    lines += [f"{count:6d}  {master}" for master, count in sorted(added.items())] or ["     none"]
    lines += ["", "Cells removed by master", "-----------------------"]
    lines += [f"{count:6d}  {master}" for master, count in sorted(removed_masters.items())] or ["     none"]
    lines += ["", "Notes", "-----",
              f"sinks only in the old netlist (scan pins and such), left alone: {len(facts['only_old'])}",
              f"sinks only in the new netlist: {len(facts['only_new'])}",
              f"clock pins that differ: {len(facts['clock_changes'])}",
              f"nets without a driver: old {len(facts['old_undriven'])}, new {len(facts['new_undriven'])}",
              f"output ports left out of the comparison: {', '.join(args.keep_port) or 'none'}"]
    if problems:
        lines += ["", "Check problems", "--------------"] + problems[:200]
    lines += ["", "Changed sinks", "-------------"]
    lines += [f"{inst + '/' if inst else 'port '}{pin}  {source} -> {target}"
              for inst, pin, source, target in patch.moves] or ["none"]
    lines += ["", "Cells added", "-----------"]
    lines += [f"{name}  {master}  (new {origin})" for name, master, origin in patch.insts] or ["none"]
    lines += ["", "Cells removed", "-------------"] + (patch.removed_insts or ["none"])
    lines += ["", "Old nets reused", "---------------"]
    lines += [f"{net}  ({count} pins)" for net, count in sorted(patch.reused.items())] or ["none"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_proof(args, old, new, lists, cells, folder, problems, matches=()):
    """The proof of every sink. On a failure each reuse of an old net and each
    moved sink is proved alone, for a counterexample of each fault."""
    if not args.prove:
        return "not run (--no-prove)", []
    try:
        prover = Prover(old, new, lists, cells, args.abc, args.prove_seconds)
        proved, summary, counterexamples = prover.run(folder)
    except PatchError as error:
        problems.append(f"equivalence proof failed: {error}")
        return f"FAIL: {error}", []
    if not proved:
        problems.append(f"equivalence proof failed: {summary}")
        moved = [(inst, pin) for inst, pin, _, _ in lists["eco_moves"]]
        old_graph = Graph(old, cells)
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            jobs = [pool.submit(prover.run, os.path.join(folder, f"sink{index}"), [key])
                    for index, key in enumerate(moved) if key in prover.old_sinks]
            jobs += [pool.submit(prover.compare, os.path.join(folder, f"reuse{index}"), old_graph, [old_net],
                                 [new_net], [f"{old_net} = {'~' if inverted else ''}{new_net}"],
                                 (0,) if inverted else ())
                     for index, (new_net, old_net, inverted) in enumerate(matches)]
            for job in jobs:
                counterexamples += job.result()[2]
    return f"{'PASS' if proved else 'FAIL'}, {len(prover.keys)} sinks, ABC: {summary}", counterexamples


def keep_out_ports(netlist, patterns):
    for port, direction in netlist.port_bits.items():
        if direction == "output" and any(re.fullmatch(pattern, port.split("[")[0]) for pattern in patterns):
            netlist.ignored.add(port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--out", help="router script of the patch")
    parser.add_argument("--report", required=True, help="report of the patch or of the check")
    parser.add_argument("--check", metavar="PATCH", help="only check an existing patch script")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of patterns for each seed")
    parser.add_argument("--seed", type=int, default=1, help="first seed of the patterns")
    parser.add_argument("--rounds", type=int, default=12,
                        help="patches to try, each with the patterns of the last failed check added")
    parser.add_argument("--keep-port", nargs="*", default=["scan_out"],
                        help="output ports (regular expressions) left out, such as the scan outputs")
    parser.add_argument("--no-complement", dest="complement", action="store_false",
                        help="never reuse an old net through a new inverter")
    parser.add_argument("--rare", type=float, default=1 / 256,
                        help="a new net whose rarer value takes fewer patterns than this share is copied, not matched")
    parser.add_argument("--abc", default="yosys-abc", help="ABC for the equivalence proof")
    parser.add_argument("--prove-seconds", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4, help="ABC runs at a time")
    parser.add_argument("--no-prove", dest="prove", action="store_false",
                        help="leave out the equivalence proof (the report then says so)")
    args = parser.parse_args()
    if args.words < 16:
        parser.error("--words must be at least 16 (1,024 patterns)")
    if not args.out and not args.check:
        parser.error("give --out for a new patch or --check for an existing one")

    start = time.time()
    try:
        cells = read_liberty(args.liberty)
        old = read_netlist(args.old, cells)
        new = read_netlist(args.new, cells)
        keep_out_ports(old, args.keep_port)
        keep_out_ports(new, args.keep_port)
        proof_folder = os.path.splitext(args.report)[0] + "_proof"
        if args.check:
            lists = read_tcl(args.check)
            problems, check = check_patch(old, new, lists, cells, args.seed, args.words)
            proof, _ = run_proof(args, old, new, lists, cells, proof_folder, problems)
            with open(args.report, "w") as handle:
                handle.write(f"Check of {args.check}\n\nold netlist {args.old}\nnew netlist {args.new}\n"
                             f"patterns {64 * args.words} (seed {args.seed})\n"
                             f"sinks compared {check.get('compared', 0)}\n"
                             f"proof {proof}\n"
                             f"result {'PASS' if not problems else 'FAIL'}\n\n" + "\n".join(problems) + "\n")
        else:
            seeds, forced, rounds = [args.seed], [], []
            while True:
                patterns = Patterns(seeds, args.words, forced)
                patch, changed, facts, _ = build_patch(old, new, cells, patterns, args.complement, args.rare)
                write_tcl(args.out, patch, args.old, args.new)
                check_seed = max(seeds) + 1
                lists = read_tcl(args.out)
                problems, check = check_patch(old, new, lists, cells, check_seed, args.words)
                found = []
                if problems:
                    facts["proof"] = "not run, the simulation check failed"
                else:
                    facts["proof"], found = run_proof(args, old, new, lists, cells, proof_folder, problems,
                                                      patch.matches)
                rounds.append((list(seeds), len(forced), check_seed, problems[0] if problems else "pass"))
                if not problems or len(rounds) == args.rounds:
                    break
                if found:
                    print(f"eco_patch: the proof failed, rebuilding with its {len(found)} counterexamples")
                    forced += found
                else:
                    print(f"eco_patch: {len(problems)} problems on seed {check_seed}, rebuilding with its patterns")
                    seeds.append(check_seed)
            facts["old_masters"] = {name: master for name, (master, _) in old.insts.items()}
            if facts["clock_changes"]:
                problems.append(f"{len(facts['clock_changes'])} clock pins differ (clock changes are not handled), "
                                f"first {facts['clock_changes'][0]}")
            if facts["only_new"]:
                problems.append(f"{len(facts['only_new'])} sinks only in the new netlist (new ports and "
                                f"macros are not handled), first {facts['only_new'][0]}")
            if facts["gone_kept"]:
                problems.append(f"{len(facts['gone_kept'])} registers absent from the new netlist still have "
                                f"loads, first {facts['gone_kept'][0]}")
            write_report(args.report, args, patch, changed, facts, problems, check, time.time() - start, rounds)
    except PatchError as error:
        print(f"eco_patch: FAIL: {error}")
        return 1
    for problem in problems[:20]:
        print(f"eco_patch: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"eco_patch: check {verdict}, {check.get('compared', 0)} sinks compared, {len(problems)} problems "
          f"({time.time() - start:.1f} s)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
