#!/usr/bin/env python3
# =============================================================================
# eco_patch.py
# Functional netlist ECO on a placed database
# =============================================================================

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import resource
import subprocess
import sys
import time

import odb


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def plain_name(name):
    """Name without Verilog or ODB escapes, as used to match the netlists."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def odb_name(name):
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.evaluate = {}
        self.sequential = False
        self.key = None
        self.symmetric = []
        self.linear = None
        self.conjunction = None

    @property
    def combinational(self):
        return not self.sequential and len(self.functions) == len(self.outputs) > 0

    @property
    def buffer(self):
        return self.combinational and len(self.inputs) == 1 and \
            self.functions[self.outputs[0]] == 0b10

    @property
    def inverter(self):
        return self.combinational and len(self.inputs) == 1 and \
            self.functions[self.outputs[0]] == 0b01

    def constant(self):
        if self.combinational and not self.inputs and len(self.outputs) == 1:
            return self.functions[self.outputs[0]] & 1
        return None


def compile_function(text, inputs):
    """A Liberty function as a Python function of the input values and an all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot parse Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty precedence, loosest first: OR, AND, XOR, NOT
    def parse_or():
        value = parse_and()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {parse_and()})"
        return value

    def parse_and():
        value = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {parse_xor()})"
        return value

    def parse_xor():
        value = parse_not()
        while peek() == "^":
            take()
            value = f"({value} ^ {parse_not()})"
        return value

    def parse_not():
        if peek() == "!":
            take()
            return f"(mask & ~{parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(mask & ~{value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function '{text}'")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token not in inputs:
            fail(f"Liberty function '{text}' reads unknown pin {token}")
        return f"v{inputs.index(token)}"

    code = parse_or()
    if position != len(tokens):
        fail(f"cannot parse Liberty function '{text}'")
    arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
    return eval(f"lambda mask{', ' if arguments else ''}{arguments}: {code}")


def variable_patterns(count):
    """Truth-table patterns of count variables over 2**count rows."""
    patterns = []
    for index in range(count):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 2 << index
        for start in range(1 << index, 1 << count, period):
            pattern |= block << start
        patterns.append(pattern)
    return patterns


def swap_inputs(table, count, first, second):
    result = 0
    for row in range(1 << count):
        if table >> row & 1:
            a = row >> first & 1
            b = row >> second & 1
            swapped = row & ~((1 << first) | (1 << second)) | (b << first) | (a << second)
            result |= 1 << swapped
    return result


class Library:
    def __init__(self, liberty_dir, db=None):
        self.liberty_dir = liberty_dir
        self.db = db
        self.cells = {}
        paths = []
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            for flavour in ("RVT", "LVT", "SLVT"):
                paths += sorted(glob.glob(os.path.join(
                    liberty_dir, f"asap7sc7p5t_{group}_{flavour}_SS_*.lib*")))
        if not paths:
            fail(f"no ASAP7 Liberty in {liberty_dir}")
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in self.cells:
                continue
            body_start = match.end()
            depth = 1
            position = body_start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_close < 0:
                    fail(f"{path}: cell {name} is not closed")
                if 0 <= next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            self.cells[name] = self.parse_cell(name, text[body_start:position])

    def parse_cell(self, name, body):
        cell = Cell(name)
        cell.sequential = bool(re.search(
            r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell",
            body, re.M))
        functions = {}
        for match in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
            pin = match.group(1)
            end = body.find("\n    }", match.end())
            pin_body = body[match.end():end if end > 0 else len(body)]
            head = pin_body.split("timing", 1)[0].split("internal_power", 1)[0]
            direction = re.search(r"direction\s*:\s*(\w+)", head)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin)
            elif direction.group(1) == "output":
                cell.outputs.append(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if function:
                    functions[pin] = function.group(1)
        cell.inputs.sort()
        if cell.sequential:
            return cell
        count = len(cell.inputs)
        patterns = variable_patterns(count)
        full = (1 << (1 << count)) - 1
        for pin, text in functions.items():
            cell.evaluate[pin] = compile_function(text, cell.inputs)
            cell.functions[pin] = cell.evaluate[pin](full, *patterns)
        if not cell.combinational:
            return cell
        tables = tuple(cell.functions[pin] for pin in cell.outputs)
        cell.key = "{}|{}|{}".format(",".join(cell.inputs), ",".join(cell.outputs),
                                     ",".join(f"{table:x}" for table in tables))
        # Symmetric input classes, whose hashes may be sorted
        classes = []
        for index in range(count):
            for group in classes:
                if all(swap_inputs(cell.functions[pin], count, group[0], index)
                       == cell.functions[pin] for pin in cell.outputs):
                    group.append(index)
                    break
            else:
                classes.append([index])
        cell.symmetric = [group for group in classes if len(group) > 1]
        if len(cell.outputs) == 1:
            table = cell.functions[cell.outputs[0]]
            rows = 1 << count
            ones = bin(table).count("1")
            if count >= 2 and ones in (1, rows - 1):
                row = (table if ones == 1 else ~table & (1 << rows) - 1).bit_length() - 1
                cell.conjunction = ([(row >> index & 1) ^ 1 for index in range(count)],
                                    int(ones != 1))
            constant = table & 1
            used = [index for index in range(count) if (table >> (1 << index) & 1) != constant]
            if all((table >> row & 1) == constant ^ (bin(row & sum(1 << index for index in used))
                                                     .count("1") & 1) for row in range(rows)):
                cell.linear = (used, constant)
        return cell

    def blackbox(self, name, master):
        """Macros and other cells without a function, with the pins of their LEF master."""
        cell = Cell(name)
        cell.sequential = True
        for mterm in master.getMTerms():
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            if mterm.getIoType() == "INPUT":
                cell.inputs.append(mterm.getName())
            elif mterm.getIoType() == "OUTPUT":
                cell.outputs.append(mterm.getName())
            else:
                fail(f"cell {name} has an {mterm.getIoType()} pin {mterm.getName()}")
        self.cells[name] = cell
        return cell

    def get(self, name):
        cell = self.cells.get(name)
        if cell is None:
            master = self.db.findMaster(name) if self.db is not None else None
            if master is None:
                fail(f"unknown cell {name}: neither in the Liberty of {self.liberty_dir} "
                     "nor a master of the database")
            cell = self.blackbox(name, master)
        return cell


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

CONSTANT_NETS = ("<const0>", "<const1>")


class Netlist:
    """Flat gate-level netlist: instances, pin-to-net maps, ports, drivers and loads."""

    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.port_nets = {}
        self.driver = {}
        self.loads = {}
        self.partners = {}

    def index(self, library):
        self.driver = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            net = self.port_nets.get(bit)
            if net is None:
                continue
            if direction == "input":
                self.set_driver(net, ("<port>", bit))
            else:
                self.loads.setdefault(net, []).append(("<port>", bit))
        for value, net in enumerate(CONSTANT_NETS):
            self.driver[net] = ("<const>", value)
        for name, cell_name in self.cells.items():
            cell = library.get(cell_name)
            for pin, net in self.connections[name].items():
                if pin in cell.outputs:
                    self.set_driver(net, (name, pin))
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    fail(f"{self.label}: {name} ({cell_name}) has no signal pin {pin}")

    def set_driver(self, net, driver):
        if net in CONSTANT_NETS:
            fail(f"{self.label}: {driver[0]} pin {driver[1]} drives a constant")
        if net in self.driver and self.driver[net] != driver:
            fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def read_verilog(path, top, label):
    """Reader for the structural Verilog that Yosys and OpenROAD write."""
    if not os.path.isfile(path):
        fail(f"{label} netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word) if word not in ("module", "endmodule", "input", "output",
                                                       "inout", "wire", "assign", "reg")
                          else ("kw", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))

    netlist = Netlist(label)
    vectors = {}
    aliases = {}
    position = 0
    found = False

    def expect(kind, value=None):
        nonlocal position
        token = tokens[position] if position < len(tokens) else ("eof", "")
        if token[0] != kind or (value is not None and token[1] != value):
            fail(f"{path}: expected {value or kind}, found '{token[1]}' near token {position}")
        position += 1
        return token[1]

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("eof", "")

    def constant_bits(text_value):
        match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text_value)
        if not match:
            return [f"<const{int(text_value) & 1}>"]
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            fail(f"{path}: undefined constant {text_value}")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
        return [CONSTANT_NETS[value >> bit & 1] for bit in range(width - 1, -1, -1)]

    def expression():
        nonlocal position
        kind, value = peek()
        if kind == "mark" and value == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if peek() == ("mark", ","):
                    position += 1
                    continue
                expect("mark", "}")
                return bits
        if kind == "num":
            position += 1
            return constant_bits(value)
        name = expect("id")
        if peek() == ("mark", "["):
            position += 1
            high = int(expect("num"))
            low = high
            if peek() == ("mark", ":"):
                position += 1
                low = int(expect("num"))
            expect("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def declaration(kind):
        nonlocal position
        width = None
        if peek() == ("mark", "["):
            position += 1
            high = int(expect("num"))
            expect("mark", ":")
            low = int(expect("num"))
            expect("mark", "]")
            width = (high, low)
        while True:
            name = expect("id")
            if width:
                vectors[name] = width
            if kind in ("input", "output", "inout"):
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits = [name]
                for bit in bits:
                    netlist.ports[bit] = kind
                    netlist.port_nets[bit] = bit
            if peek() == ("mark", ","):
                position += 1
                continue
            expect("mark", ";")
            return

    while position < len(tokens):
        if peek() != ("kw", "module"):
            position += 1
            continue
        position += 1
        name = expect("id")
        if name != top:
            while peek() != ("kw", "endmodule"):
                if peek()[0] == "eof":
                    fail(f"{path}: module {name} is not closed")
                position += 1
            continue
        found = True
        expect("mark", "(")
        while peek() != ("mark", ")"):
            position += 1
        position += 1
        expect("mark", ";")
        while peek() != ("kw", "endmodule"):
            kind, value = peek()
            if kind == "kw" and value in ("input", "output", "inout", "wire", "reg"):
                position += 1
                declaration(value)
            elif kind == "kw" and value == "assign":
                position += 1
                left = expression()
                expect("mark", "=")
                right = expression()
                expect("mark", ";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    aliases[target] = source
            elif kind == "id":
                cell_name = expect("id")
                instance = plain_name(expect("id"))
                expect("mark", "(")
                pins = {}
                while peek() != ("mark", ")"):
                    expect("mark", ".")
                    pin = expect("id")
                    expect("mark", "(")
                    bits = [] if peek() == ("mark", ")") else expression()
                    expect("mark", ")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if peek() == ("mark", ","):
                        position += 1
                expect("mark", ")")
                expect("mark", ";")
                if instance in netlist.cells:
                    fail(f"{path}: instance {instance} appears twice")
                netlist.cells[instance] = cell_name
                netlist.connections[instance] = pins
            else:
                fail(f"{path}: cannot read '{value}' near token {position}")
        break
    if not found:
        fail(f"{path} has no module {top}")

    # Assigns join nets, and a port keeps its own name
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for pins in netlist.connections.values():
            for pin, net in pins.items():
                pins[pin] = resolve(net)
        for bit in netlist.port_nets:
            netlist.port_nets[bit] = resolve(bit)
    return netlist


def read_database(block, library):
    """The database as a Netlist, keyed by plain instance names and ODB net names."""
    netlist = Netlist("database")
    instances = {}
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
                continue
            net = iterm.getNet()
            if net is not None:
                pins[iterm.getMTerm().getName()] = net.getName()
        if not pins:
            continue
        name = plain_name(inst.getName())
        netlist.cells[name] = inst.getMaster().getName()
        netlist.connections[name] = pins
        instances[name] = inst
    for bterm in block.getBTerms():
        direction = bterm.getIoType().lower()
        netlist.ports[bterm.getName()] = direction
        if bterm.getNet() is not None:
            netlist.port_nets[bterm.getName()] = bterm.getNet().getName()
    netlist.index(library)
    return netlist, instances


# -----------------------------------------------------------------------------
# Structural hashing
# -----------------------------------------------------------------------------

class Hasher:
    """Hash of each net from its leaves: register and macro pins by instance name,
    ports and constants. A gate hashes its function and its input hashes in pin
    order, with symmetric inputs sorted. Parity gates and AND-type gates are
    flattened into sets of operands first, so that trees of XOR, AND and OR cells
    hash alike however they are grouped, and buffers and inverter pairs vanish."""

    def __init__(self, library):
        self.library = library
        self.parity = {}
        self.product = {}

    @staticmethod
    def digest(*parts):
        return hashlib.blake2b(repr(parts).encode(), digest_size=12).digest()

    # Parity form: a set of operands and a constant
    def parity_form(self, value):
        return self.parity.get(value, (frozenset((value,)), 0))

    def from_parity(self, operands, constant):
        if not operands:
            return self.digest("const", constant)
        if len(operands) == 1 and not constant:
            return next(iter(operands))
        result = self.digest("xor", tuple(sorted(operands)), constant)
        self.parity[result] = (frozenset(operands), constant)
        return result

    def invert(self, value):
        operands, constant = self.parity_form(value)
        return self.from_parity(operands, constant ^ 1)

    # Product form: a set of (operand, inverted) literals
    def literals(self, value, inverted):
        if inverted:
            operands, constant = self.parity_form(value)
            if len(operands) == 1 and constant:
                value, inverted = next(iter(operands)), 0
        if not inverted and value in self.product:
            return self.product[value]
        operands, constant = self.parity_form(value)
        if len(operands) == 1 and constant:
            return frozenset(((next(iter(operands)), inverted ^ 1),))
        return frozenset(((value, inverted),))

    def from_product(self, literals):
        operands = {}
        for operand, inverted in literals:
            if operands.get(operand, inverted) != inverted:
                return self.digest("const", 0)
            operands[operand] = inverted
        if len(literals) == 1:
            operand, inverted = next(iter(literals))
            return self.invert(operand) if inverted else operand
        result = self.digest("and", tuple(sorted(literals)))
        self.product[result] = frozenset(literals)
        return result

    def gate(self, cell, pin, inputs):
        if cell.linear is not None:
            used, constant = cell.linear
            operands = set()
            for index in used:
                child, child_constant = self.parity_form(inputs[index])
                operands ^= child
                constant ^= child_constant
            return self.from_parity(frozenset(operands), constant)
        if cell.conjunction is not None:
            polarities, complemented = cell.conjunction
            literals = set()
            for value, inverted in zip(inputs, polarities):
                literals |= self.literals(value, inverted)
            result = self.from_product(frozenset(literals))
            return self.invert(result) if complemented else result
        ordered = list(inputs)
        for group in cell.symmetric:
            for position, value in zip(group, sorted(ordered[index] for index in group)):
                ordered[position] = value
        return self.digest("gate", cell.key, pin, tuple(ordered))

    def leaf(self, netlist, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return self.digest("undriven", netlist.label, net)
        owner, pin = driver
        if owner == "<port>":
            return self.digest("port", pin)
        if owner == "<const>":
            return self.digest("const", pin)
        cell = self.library.get(netlist.cells[owner])
        if cell.combinational:
            constant = cell.constant()
            if constant is not None:
                return self.digest("const", constant)
            return None
        return self.digest("pin", netlist.partners.get(owner, owner), pin)

    def hash_nets(self, netlist, hashes=None, starts=None):
        """Hashes of the nets reached from starts (default: every driven net)."""
        hashes = {} if hashes is None else hashes
        library = self.library
        open_pin = self.digest("open")
        pending = set()
        for start in (starts if starts is not None else list(netlist.driver)):
            if start in hashes:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in hashes:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, net)
                if leaf is not None:
                    hashes[net] = leaf
                    stack.pop()
                    continue
                owner, pin = netlist.driver[net]
                cell = library.get(netlist.cells[owner])
                pins = netlist.connections[owner]
                missing = [pins[name] for name in cell.inputs
                           if name in pins and pins[name] not in hashes]
                if missing:
                    if net in pending:
                        fail(f"{netlist.label}: combinational loop through {owner}")
                    pending.add(net)
                    stack.extend(missing)
                    continue
                pending.discard(net)
                inputs = [hashes[pins[name]] if name in pins else open_pin for name in cell.inputs]
                hashes[net] = self.gate(cell, pin, inputs)
                stack.pop()
        return hashes


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

class Simulator:
    """Bit-parallel random simulation. A leaf takes the same random word in every
    netlist, drawn from its structural hash."""

    def __init__(self, library, hasher, width):
        self.library = library
        self.hasher = hasher
        self.width = width
        self.mask = (1 << width) - 1

    def leaf_word(self, digest):
        words = []
        seed = digest
        while len(words) * 512 < self.width:
            seed = hashlib.blake2b(seed, digest_size=64).digest()
            words.append(int.from_bytes(seed, "little"))
        value = 0
        for word in words:
            value = value << 512 | word
        return value & self.mask

    def simulate(self, netlist, hashes):
        values = {}
        library = self.library
        mask = self.mask
        zero = self.digest_const(0)
        one = self.digest_const(1)
        pending = set()
        for start in netlist.driver:
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.hasher.leaf(netlist, net)
                if leaf is not None:
                    values[net] = 0 if leaf == zero else mask if leaf == one else self.leaf_word(leaf)
                    stack.pop()
                    continue
                owner, pin = netlist.driver[net]
                cell = library.get(netlist.cells[owner])
                pins = netlist.connections[owner]
                missing = [pins[name] for name in cell.inputs
                           if name in pins and pins[name] not in values]
                if missing:
                    if net in pending:
                        fail(f"{netlist.label}: combinational loop through {owner}")
                    pending.add(net)
                    stack.extend(missing)
                    continue
                pending.discard(net)
                values[net] = cell.evaluate[pin](mask, *[values[pins[name]] if name in pins else 0
                                                         for name in cell.inputs])
                stack.pop()
        return values

    def digest_const(self, value):
        return self.hasher.digest("const", value)


# -----------------------------------------------------------------------------
# Equivalence by ABC
# -----------------------------------------------------------------------------

class Literal:
    __slots__ = ("graph", "value")

    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def __and__(self, other):
        return self.graph.conjoin(self, other)

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)


class Aig:
    """And-inverter graph written as binary AIGER. Node 0 is constant false."""

    def __init__(self):
        self.fanins = [None]
        self.input_nodes = {}
        self.table = {}
        self.false = Literal(self, 0)
        self.true = Literal(self, 1)

    def input(self, key):
        node = self.input_nodes.get(key)
        if node is None:
            node = len(self.fanins)
            self.fanins.append(None)
            self.input_nodes[key] = node
        return Literal(self, 2 * node)

    def conjoin(self, first, second):
        a, b = first.value, second.value
        if a == 0 or b == 0 or a == b ^ 1:
            return self.false
        if a == 1 or a == b:
            return second
        if b == 1:
            return first
        key = (a, b) if a > b else (b, a)
        node = self.table.get(key)
        if node is None:
            node = len(self.fanins)
            self.fanins.append(key)
            self.table[key] = node
        return Literal(self, 2 * node)

    def write(self, path, outputs):
        order = {0: 0}
        for node in self.input_nodes.values():
            order[node] = len(order)
        inputs = len(order) - 1
        gates = []
        for node, fanins in enumerate(self.fanins):
            if fanins is not None:
                order[node] = len(order)
                gates.append(fanins)

        def renumber(literal):
            return 2 * order[literal >> 1] | literal & 1

        def encode(value):
            data = bytearray()
            while value & ~0x7F:
                data.append(value & 0x7F | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as handle:
            handle.write(f"aig {len(order) - 1} {inputs} 0 {len(outputs)} {len(gates)}\n".encode())
            for literal in outputs:
                handle.write(f"{renumber(literal.value)}\n".encode())
            for position, (a, b) in enumerate(gates):
                left = 2 * (inputs + 1 + position)
                high, low = renumber(a), renumber(b)
                if high < low:
                    high, low = low, high
                handle.write(encode(left - high) + encode(high - low))


class EquivalenceChecker:
    """Proves pairs of nets equal with ABC on one miter. Nets of equal structural
    hash share one literal, so only the parts that differ reach the solver."""

    def __init__(self, library, hasher, work_dir, abc):
        self.library = library
        self.hasher = hasher
        self.work_dir = work_dir
        self.abc = abc
        self.runs = 0

    def literal(self, graph, netlist, hashes, net, shared, local, override=None, isolated=(),
                pins_override=None):
        """Literal of net. Nets in override and (instance, pin) inputs in
        pins_override take the given literals, and nets in isolated (those above
        either) stay out of the shared hash table."""
        override = override or {}
        pins_override = pins_override or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in local:
                stack.pop()
                continue
            if current in override:
                local[current] = override[current]
                stack.pop()
                continue
            digest = hashes[current]
            if current not in isolated and digest in shared:
                local[current] = shared[digest]
                stack.pop()
                continue
            leaf = self.hasher.leaf(netlist, current)
            if leaf is not None:
                zero, one = self.hasher.digest("const", 0), self.hasher.digest("const", 1)
                value = graph.false if leaf == zero else graph.true if leaf == one else graph.input(leaf)
                local[current] = value
                stack.pop()
                continue
            owner, pin = netlist.driver[current]
            cell = self.library.get(netlist.cells[owner])
            pins = netlist.connections[owner]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in local]
            if missing:
                stack.extend(missing)
                continue
            inputs = [pins_override[(owner, name)] if (owner, name) in pins_override
                      else local[pins[name]] if name in pins else graph.false for name in cell.inputs]
            value = cell.evaluate[pin](graph.true, *inputs)
            if current not in isolated:
                shared[digest] = value
            local[current] = value
            stack.pop()
        return local[net]

    def check(self, patched, patched_hashes, database, database_hashes, pairs, label, effort,
              override=None, isolated=(), pins_override=None):
        """Whether each (patched net, database net) pair is equal, as proven by ABC.
        override maps database nets, and pins_override database (instance, pin)
        inputs, to the patched nets that replace them, and isolated holds every
        database net above them."""
        return self.check_groups(patched, patched_hashes, database, database_hashes,
                                 [(pairs, override, isolated, pins_override)], label, effort)[0]

    def check_groups(self, patched, patched_hashes, database, database_hashes, groups, label,
                     effort):
        """Several checks, each with its own replaced nets, in one miter."""
        if not any(group[0] for group in groups):
            return [[] for _ in groups]
        graph = Aig()
        shared = {}
        patched_local = {}
        outputs = []
        for pairs, override, isolated, pins_override in groups:
            database_local = {}
            replacement = {net: self.literal(graph, patched, patched_hashes, target, shared,
                                             patched_local)
                           for net, target in (override or {}).items()}
            pin_replacement = {key: self.literal(graph, patched, patched_hashes, target, shared,
                                                 patched_local)
                               for key, target in (pins_override or {}).items()}
            for patched_net, database_net in pairs:
                left = self.literal(graph, patched, patched_hashes, patched_net, shared, patched_local)
                right = self.literal(graph, database, database_hashes, database_net, shared,
                                     database_local, replacement, isolated, pin_replacement)
                outputs.append(left ^ right)
        self.runs += 1
        stem = os.path.join(self.work_dir, f"miter_{self.runs}_{label}")
        graph.write(stem + ".aig", outputs)
        script = (f"read {stem}.aig; strash; fraig -C {effort}; strash; fraig -C {effort}; "
                  f"strash; write_aiger {stem}_swept.aig")
        with open(stem + ".log", "w") as log:
            result = subprocess.run([self.abc, "-c", script], stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(stem + "_swept.aig"):
            fail(f"ABC failed on {stem}.aig (log {stem}.log)")
        with open(stem + "_swept.aig", "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or int(header[4]) != len(outputs) or int(header[3]) != 0:
                fail(f"unexpected AIGER header {header} from ABC ({stem}_swept.aig)")
            proven = [int(handle.readline()) == 0 for _ in outputs]
        results = []
        for pairs, _, _, _ in groups:
            results.append(proven[:len(pairs)])
            proven = proven[len(pairs):]
        return results

    def check_each(self, patched, patched_hashes, database, database_hashes, pairs, label,
                   seconds, jobs):
        """Each pair in its own miter under ABC's &cec, a few at a time. Slower
        than one sweep, but it proves the XOR-heavy cones (CRC terms) that a
        sweep with a conflict limit leaves open."""
        paths = []
        self.runs += 1
        for index, (patched_net, database_net) in enumerate(pairs):
            graph = Aig()
            shared = {}
            left = self.literal(graph, patched, patched_hashes, patched_net, shared, {})
            right = self.literal(graph, database, database_hashes, database_net, shared, {})
            path = os.path.join(self.work_dir, f"miter_{self.runs}_{label}_{index}.aig")
            graph.write(path, [left ^ right])
            paths.append(path)
        results = [False] * len(paths)
        waiting = list(enumerate(paths))
        running = []
        while waiting or running:
            while waiting and len(running) < jobs:
                index, path = waiting.pop(0)
                log = open(path[:-4] + ".log", "w")
                command = [self.abc, "-c", f"read {path}; &get -n; &cec -m -C 1000000 -T {seconds}"]
                running.append((index, path, log, subprocess.Popen(command, stdout=log,
                                                                   stderr=subprocess.STDOUT),
                                time.time()))
            time.sleep(0.05)
            for item in list(running):
                index, path, log, process, begun = item
                if process.poll() is None and time.time() - begun < seconds + 60:
                    continue
                if process.poll() is None:
                    process.kill()
                    process.wait()
                log.close()
                running.remove(item)
                with open(path[:-4] + ".log") as handle:
                    results[index] = "Networks are equivalent" in handle.read()
        return results


# -----------------------------------------------------------------------------
# Registers and endpoints
# -----------------------------------------------------------------------------

ANONYMOUS = re.compile(r"_\d+_")


def is_register(library, cell_name):
    cell = library.get(cell_name)
    return cell.sequential and "CLK" in cell.inputs and "QN" in cell.outputs and \
        cell_name.startswith(("DFF", "SDF"))


def scan_twin(cell_name):
    """Scan flop that flow/scan/swap.tcl puts in place of a flop."""
    match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)", cell_name)
    if not match:
        fail(f"register cell {cell_name} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def endpoint_pins(library, cell_name, scan):
    """Input pins whose nets are compared: every input of a sequential cell or
    macro except its clock, and except the scan pins of a scan flop."""
    cell = library.get(cell_name)
    skipped = {"CLK", "SE", "SI"} if scan else {"CLK"}
    if cell_name.startswith("ICG"):
        skipped = {"CLK"}
    return [pin for pin in cell.inputs if pin not in skipped]


def pair_registers(library, start, patched, database, scope):
    """Partners in the database of the patched netlist's registers. Registers that
    Yosys left unnamed are paired in the order of their numbers."""
    start_registers = {name for name, cell in start.cells.items() if is_register(library, cell)}
    patched_registers = {name for name, cell in patched.cells.items() if is_register(library, cell)}
    database_registers = {name for name, cell in database.cells.items()
                          if is_register(library, cell)}

    missing = sorted(start_registers - database_registers)
    if missing:
        fail(f"{len(missing)} registers of the start netlist are not in the database "
             f"(first {missing[0]}): the netlist is not the one the database was built from")
    extra = sorted(database_registers - start_registers)
    if extra:
        fail(f"{len(extra)} registers of the database are not in the start netlist (first {extra[0]})")

    unnamed_start = sorted((name for name in start_registers - patched_registers
                            if ANONYMOUS.fullmatch(name)), key=lambda name: int(name.strip("_")))
    unnamed_patched = sorted((name for name in patched_registers - start_registers
                              if ANONYMOUS.fullmatch(name)), key=lambda name: int(name.strip("_")))
    if len(unnamed_start) != len(unnamed_patched):
        fail(f"{len(unnamed_patched)} unnamed registers in the patched netlist against "
             f"{len(unnamed_start)} in the start netlist: they cannot be paired")
    partners = dict(zip(unnamed_patched, unnamed_start))

    pairs = {}
    new = []
    for name in sorted(patched_registers):
        partner = partners.get(name, name)
        if partner in database_registers:
            pairs[name] = partner
        elif partner in start_registers:
            fail(f"register {name} of the patched netlist has no partner in the database")
        else:
            new.append(name)
    removed = sorted(start_registers - set(pairs.values()))
    for name in new + removed:
        if scope and not name.startswith(scope):
            fail(f"register {name} is {'new' if name in new else 'removed'} but lies outside "
                 f"the ECO scope {scope}: its name is missing from the database or the patched "
                 "netlist")
    return pairs, partners, new, removed


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

class Patch:
    def __init__(self, options, block, library, start, patched, log):
        self.options = options
        self.block = block
        self.library = library
        self.start = start
        self.patched = patched
        self.log = log
        self.dbu = block.getDbUnitsPerMicron()
        self.prefix = options.prefix
        self.added = {}
        self.removed = {}
        self.touched = set()
        self.created = set()
        self.counter = 0
        self.figures = {}

    # Database access
    def net(self, name):
        net = self.block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the database")
        return net

    def instance(self, name):
        inst = self.instances.get(name)
        if inst is None:
            inst = self.block.findInst(odb_name(name))
        if inst is None:
            fail(f"instance {name} is not in the database")
        return inst

    def new_name(self, stem):
        stem = re.sub(r"[^A-Za-z0-9_]", "_", stem).strip("_")
        name = f"{self.prefix}{stem}"
        while self.block.findInst(name) is not None or self.block.findNet(name) is not None:
            self.counter += 1
            name = f"{self.prefix}{stem}_{self.counter}"
        return name

    def create_net(self, stem):
        name = self.new_name(stem)
        net = odb.dbNet.create(self.block, name)
        if net is None:
            fail(f"cannot create net {name}")
        self.touched.add(name)
        self.created.add(name)
        return net

    def create_instance(self, master_name, name):
        master = self.db.findMaster(master_name)
        if master is None:
            fail(f"unknown cell {master_name}: no such master in the database")
        inst = odb.dbInst.create(self.block, master, name)
        if inst is None:
            fail(f"cannot create instance {name} ({master_name})")
        self.added[name] = master_name
        return inst

    def connect(self, inst, pin, net):
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {pin}")
        old = iterm.getNet()
        if old is not None:
            self.touched.add(old.getName())
            iterm.disconnect()
        iterm.connect(net)
        self.touched.add(net.getName())

    # Database netlist and hashes
    def load(self):
        self.database, self.instances = read_database(self.block, self.library)
        self.hasher = Hasher(self.library)
        self.simulator = Simulator(self.library, self.hasher, self.options.words * 64)
        self.checker = EquivalenceChecker(self.library, self.hasher, self.options.work, self.options.abc)
        self.start_hashes = self.hasher.hash_nets(self.start)
        self.database_hashes = self.hasher.hash_nets(self.database)
        self.database_values = self.simulator.simulate(self.database, self.database_hashes)
        self.members = {}
        for net, digest in self.database_hashes.items():
            self.members.setdefault(digest, []).append(net)
        for nets in self.members.values():
            nets.sort(key=lambda net: (self.is_buffered(self.database, net), net))

    def gate(self, netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("<port>", "<const>"):
            return None
        cell = self.library.get(netlist.cells[driver[0]])
        if not cell.combinational or cell.constant() is not None:
            return None
        return driver[0], driver[1], cell

    def is_buffered(self, netlist, net):
        gate = self.gate(netlist, net)
        return gate is not None and gate[2].buffer

    def unbuffer(self, netlist, net):
        while True:
            gate = self.gate(netlist, net)
            if gate is None or not gate[2].buffer:
                return net
            source = netlist.connections[gate[0]].get(gate[2].inputs[0])
            if source is None:
                return net
            net = source

    def location(self, name):
        inst = self.instances.get(name)
        if inst is None or inst.getPlacementStatus() == "NONE":
            return None
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    # -------------------------------------------------------------------------
    # Changed endpoints
    # -------------------------------------------------------------------------
    def endpoints(self):
        """(patched instance, database instance, pin) of every compared input pin,
        and the output ports."""
        pairs = dict(self.register_pairs)
        for name, cell_name in self.patched.cells.items():
            cell = self.library.get(cell_name)
            if cell.sequential and name not in pairs and name not in self.new_registers:
                if name not in self.database.cells:
                    fail(f"{name} ({cell_name}) of the patched netlist has no partner in the database")
                pairs[name] = name
        found = []
        for name, partner in sorted(pairs.items()):
            cell_name = self.patched.cells[name]
            for pin in endpoint_pins(self.library, cell_name, scan=False):
                found.append((name, partner, pin))
        scan_outputs = {chain["scan_out"] for chain in self.chains["chains"]}
        for bit, direction in sorted(self.patched.ports.items()):
            if direction == "output" and bit not in scan_outputs:
                found.append(("<port>", "<port>", bit))
        return found

    def endpoint_nets(self, endpoint):
        name, partner, pin = endpoint
        if name == "<port>":
            patched_net = self.patched.port_nets.get(pin)
            database_net = self.database.port_nets.get(pin)
        else:
            patched_net = self.patched.connections[name].get(pin)
            database_net = self.database.connections.get(partner, {}).get(pin)
        return patched_net, database_net

    def classify(self):
        started = time.time()
        differing = []
        for endpoint in self.endpoints():
            patched_net, database_net = self.endpoint_nets(endpoint)
            if patched_net is None and database_net is None:
                continue
            if patched_net is None or database_net is None:
                fail(f"endpoint {endpoint[1]} pin {endpoint[2]} is open in one netlist only")
            if self.patched_hashes[patched_net] != self.database_hashes[database_net]:
                differing.append(endpoint)
        simulated_equal = [endpoint for endpoint in differing
                           if self.patched_values[self.endpoint_nets(endpoint)[0]]
                           == self.database_values[self.endpoint_nets(endpoint)[1]]]
        unproven = self.prove_endpoints(simulated_equal)
        changed = [endpoint for endpoint in differing if endpoint not in set(simulated_equal)]
        self.figures["endpoints compared"] = len(self.endpoints())
        self.figures["endpoints of another hash"] = len(differing)
        self.figures["endpoints different in simulation"] = len(changed)
        self.figures["endpoints proven equal by ABC"] = len(simulated_equal) - len(unproven)
        self.figures["endpoints not proven equal"] = len(unproven)
        changed += unproven
        for endpoint in changed:
            if endpoint[0] == "<port>":
                fail(f"output port {endpoint[2]} changes function, which the patch does not handle")
            if self.options.scope and not endpoint[0].startswith(self.options.scope):
                fail(f"{endpoint[0]} pin {endpoint[2]} lies outside the ECO scope "
                     f"{self.options.scope} but is not proven equal to the database")
        for name in self.new_registers:
            for pin in endpoint_pins(self.library, self.patched.cells[name], scan=False):
                changed.append((name, None, pin))
        self.changed = sorted(changed, key=lambda endpoint: (endpoint[0], endpoint[2]))
        self.unproven = unproven
        self.before = {(endpoint[0], endpoint[2]): self.database_hashes[self.endpoint_nets(endpoint)[1]]
                       for endpoint in self.endpoints() if self.endpoint_nets(endpoint)[1] is not None}
        self.log(f"endpoints: {len(differing)} of another hash, {self.figures['endpoints different in simulation']} "
                 f"different in simulation, {self.figures['endpoints proven equal by ABC']} proven equal, "
                 f"{len(unproven)} not proven ({time.time() - started:.0f} s)")

    def prove_endpoints(self, endpoints):
        """Endpoints that ABC does not prove equal, after a second, longer try."""
        remaining = endpoints
        for attempt, effort in enumerate((self.options.effort, 10 * self.options.effort)):
            pairs = [self.endpoint_nets(endpoint) for endpoint in remaining]
            proven = self.checker.check(self.patched, self.patched_hashes, self.database,
                                        self.database_hashes, pairs, f"endpoints{attempt}", effort)
            remaining = [endpoint for endpoint, equal in zip(remaining, proven) if not equal]
            if not remaining:
                break
        if remaining and self.options.seconds > 0:
            proven = self.checker.check_each(self.patched, self.patched_hashes, self.database,
                                             self.database_hashes,
                                             [self.endpoint_nets(endpoint) for endpoint in remaining],
                                             "endpoint", self.options.seconds, self.options.jobs)
            remaining = [endpoint for endpoint, equal in zip(remaining, proven) if not equal]
        return remaining

    # -------------------------------------------------------------------------
    # Nets of the patched cones
    # -------------------------------------------------------------------------
    def klass(self, net):
        """Database hash class of a patched net, structural or proven."""
        digest = self.patched_hashes.get(net)
        if digest in self.members:
            return digest
        return self.classes.get(net)

    def match_cones(self):
        """Proves unmatched nets of the changed cones equal to database nets of the
        same simulation word, so that each cone stops as early as it can."""
        started = time.time()
        self.classes = {}
        cone = []
        seen = set()
        stack = [self.endpoint_nets(endpoint)[0] if endpoint[1] is not None
                 else self.patched.connections[endpoint[0]].get(endpoint[2])
                 for endpoint in self.changed]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if self.patched_hashes[net] in self.members:
                continue
            gate = self.gate(self.patched, net)
            if gate is None:
                continue
            cone.append(net)
            pins = self.patched.connections[gate[0]]
            stack.extend(pins[pin] for pin in gate[2].inputs if pin in pins)

        # Old cones of the same endpoints, where crowded words look first
        scope = set()
        stack = [self.endpoint_nets(endpoint)[1] for endpoint in self.changed if endpoint[1] is not None]
        while stack:
            net = stack.pop()
            digest = self.database_hashes[net]
            if digest in scope:
                continue
            scope.add(digest)
            gate = self.gate(self.database, net)
            if gate is not None:
                pins = self.database.connections[gate[0]]
                stack.extend(pins[pin] for pin in gate[2].inputs if pin in pins)
        by_value = {}
        for digest, nets in self.members.items():
            by_value.setdefault(self.database_values[nets[0]], []).append(digest)

        pairs = []
        for net in cone:
            candidates = by_value.get(self.patched_values[net], [])
            if len(candidates) > self.options.candidates:
                candidates = [digest for digest in candidates if digest in scope]
            for digest in candidates[:self.options.candidates]:
                pairs.append((net, digest))
        proven = self.checker.check(self.patched, self.patched_hashes, self.database,
                                    self.database_hashes,
                                    [(net, self.members[digest][0]) for net, digest in pairs],
                                    "cones", self.options.effort)
        for (net, digest), equal in zip(pairs, proven):
            if equal and net not in self.classes:
                self.classes[net] = digest
        self.figures["cone nets without a structural partner"] = len(cone)
        self.figures["cone nets proven equal to a database net"] = len(self.classes)
        self.log(f"cones: {len(cone)} nets without a structural partner, {len(pairs)} candidates, "
                 f"{len(self.classes)} proven equal ({time.time() - started:.0f} s)")

    # -------------------------------------------------------------------------
    # Driver replacement
    # -------------------------------------------------------------------------
    def align(self, cell, patched_inputs, database_inputs):
        """Input pairs of two gates of one function, with symmetric inputs paired
        by equal class where they can be."""
        pairs = list(zip(patched_inputs, database_inputs))
        for group in cell.symmetric:
            left = [patched_inputs[index] for index in group]
            right = [database_inputs[index] for index in group]
            ordered = []
            for net in left:
                match = next((other for other in right if other is not None and net is not None
                              and self.klass(net) == self.database_hashes[other]), None)
                if match is not None:
                    right.remove(match)
                ordered.append(match)
            for position, value in enumerate(ordered):
                if value is None:
                    ordered[position] = right.pop(0)
            for index, value in zip(group, ordered):
                pairs[index] = (patched_inputs[index], value)
        return pairs

    def difference(self, patched_net, database_net, graph, depth=0):
        """Pairs (database net, patched net) where the two cones of an endpoint
        differ, followed down through gates of equal function into every input
        that differs. graph maps each pair to the pairs below it, and a pair
        whose gates differ has none. None where the nets are equal."""
        database_net = self.unbuffer(self.database, database_net)
        patched_net = self.unbuffer(self.patched, patched_net)
        if self.klass(patched_net) == self.database_hashes[database_net]:
            return None
        key = (database_net, patched_net)
        if key in graph:
            return key
        graph[key] = []
        patched_gate = self.gate(self.patched, patched_net)
        database_gate = self.gate(self.database, database_net)
        if depth > 32 or patched_gate is None or database_gate is None or \
                patched_gate[2].key != database_gate[2].key or patched_gate[1] != database_gate[1]:
            return key
        cell = patched_gate[2]
        patched_pins = self.patched.connections[patched_gate[0]]
        database_pins = self.database.connections[database_gate[0]]
        pairs = self.align(cell, [patched_pins.get(pin) for pin in cell.inputs],
                           [database_pins.get(pin) for pin in cell.inputs])
        if any(left is None or right is None for left, right in pairs):
            return key
        below = [self.difference(left, right, graph, depth + 1) for left, right in pairs]
        graph[key] = [item for item in below if item is not None]
        return key

    def sinks(self, net):
        """Gate inputs that a net reaches through its buffer tree."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for owner, pin in self.database.loads.get(current, []):
                if owner != "<port>":
                    cell = self.library.get(self.database.cells[owner])
                    if cell.buffer:
                        stack.extend(self.database.connections[owner][output] for output in cell.outputs
                                     if output in self.database.connections[owner])
                        continue
                found.append((owner, pin))
        return found

    def fanout(self, nets, sinks=()):
        """Database nets above the given nets and above the given gate inputs,
        and the endpoints they reach."""
        above = set()
        reached = set()
        stack = list(nets)
        for owner, pin in sinks:
            if owner == "<port>":
                reached.add((owner, pin))
                continue
            cell = self.library.get(self.database.cells[owner])
            if cell.combinational:
                stack.extend(self.database.connections[owner][output] for output in cell.outputs
                             if output in self.database.connections[owner])
            else:
                reached.add((owner, pin))
        while stack:
            net = stack.pop()
            if net in above:
                continue
            above.add(net)
            for owner, pin in self.database.loads.get(net, []):
                if owner == "<port>":
                    reached.add(("<port>", pin))
                    continue
                cell = self.library.get(self.database.cells[owner])
                if cell.combinational:
                    stack.extend(self.database.connections[owner][output] for output in cell.outputs
                                 if output in self.database.connections[owner])
                else:
                    reached.add((owner, pin))
        return above, reached

    def convert_leaves(self, cuts, graph, parents, roots):
        """Pairs of a cut whose gates differ, where moving some inputs of the
        database gate onto patched nets found deeper in the same endpoint's
        differences gives the patched function, so that the gate stays. Each
        one is proven by ABC on its own."""
        candidates = {}
        everywhere = {}
        for node in graph:
            everywhere.setdefault(node[0], node[1])
        for endpoint, cut in cuts.items():
            known = dict(everywhere)
            known.update({node[0]: node[1] for node in list(parents[endpoint]) + [roots[endpoint]]})
            for node in cut:
                if node in candidates:
                    continue
                gate = self.gate(self.database, node[0])
                if gate is None:
                    continue
                pins = self.database.connections[gate[0]]
                moves = {}
                for pin in gate[2].inputs:
                    source = self.unbuffer(self.database, pins.get(pin)) if pin in pins else None
                    if source is not None and source != node[0] and source in known:
                        moves[(gate[0], pin)] = known[source]
                if moves:
                    candidates[node] = moves
        nodes = sorted(candidates)
        groups = [([(node[1], node[0])], None, self.fanout([], list(candidates[node]))[0], candidates[node])
                  for node in nodes]
        results = self.checker.check_groups(self.patched, self.patched_hashes, self.database,
                                            self.database_hashes, groups, "leaves", self.options.effort)
        return {node: candidates[node] for node, proven in zip(nodes, results) if proven[0]}

    def find_replacements(self):
        """Database nets whose driver can be replaced so that every sink of the
        net, down its whole buffer tree, sees the patched function. Each endpoint
        starts from the deepest pairs where its two cones differ. A net that
        fails is lifted to the pairs above it, until the cut reaches the endpoint
        itself, which then takes its whole new cone instead. Every choice is
        proven by ABC, on every endpoint that the replaced nets reach, before it
        is used."""
        started = time.time()
        self.replacements = {}
        self.pin_moves = {}
        self.covered = set()
        existing = [endpoint for endpoint in self.changed if endpoint[1] is not None]
        graph = {}
        roots = {}
        for endpoint in existing:
            root = self.difference(*self.endpoint_nets(endpoint), graph)
            if root is not None and graph[root]:
                roots[endpoint] = root

        # Each endpoint's part of the graph, its parents and its deepest cut
        parents = {}
        cuts = {}
        for endpoint, root in roots.items():
            above = {}
            stack = [root]
            seen = {root}
            while stack:
                node = stack.pop()
                for child in graph[node]:
                    above.setdefault(child, set()).add(node)
                    if child not in seen:
                        seen.add(child)
                        stack.append(child)
            parents[endpoint] = above
            cuts[endpoint] = {node for node in seen if not graph[node]}

        def below(node, endpoint):
            found = set()
            stack = list(graph[node])
            while stack:
                child = stack.pop()
                if child not in found:
                    found.add(child)
                    stack.extend(graph[child])
            return found

        reverse = {partner: name for name, partner in self.register_pairs.items()}

        def reached_pairs(nets, sinks=()):
            above, reached = self.fanout(nets, sinks)
            if len(reached) > self.options.fanout_limit:
                fail(f"driver replacement reaches {len(reached)} endpoints, over the limit "
                     f"of {self.options.fanout_limit}")
            pairs = []
            keys = []
            for owner, pin in sorted(reached):
                if owner == "<port>":
                    patched_net = self.patched.port_nets.get(pin)
                    database_net = self.database.port_nets.get(pin)
                else:
                    if owner in self.removed_registers:
                        continue
                    patched_net = self.patched.connections.get(reverse.get(owner, owner), {}).get(pin)
                    database_net = self.database.connections[owner].get(pin)
                if patched_net is not None:
                    pairs.append((patched_net, database_net))
                    keys.append((owner, pin))
            return above, pairs, keys

        def lift(endpoint, failed):
            cut = cuts[endpoint]
            cut = (cut - failed) | set().union(*(parents[endpoint].get(node, set()) for node in failed))
            cut -= set().union(*(below(node, endpoint) for node in cut)) if cut else set()
            if roots[endpoint] in cut or not cut:
                del cuts[endpoint]
            else:
                cuts[endpoint] = cut

        # A net that also reaches endpoints that want it unchanged is replaced
        # only at the gate inputs that lead to endpoints which all want the new
        # function (pin moves). Endpoints that take a whole new cone ignore what
        # happens to their old one.
        partial = {}
        tried = set()
        converted = self.convert_leaves(cuts, graph, parents, roots)
        rounds = 0
        while cuts and rounds < self.options.rounds:
            rounds += 1
            choice = {}
            conflict = set()
            moves = {}
            for cut in cuts.values():
                for node in cut:
                    if node in converted:
                        moves.update(converted[node])
                        continue
                    net, target = node
                    if net in choice and self.patched_hashes[choice[net]] != self.patched_hashes[target]:
                        conflict.add(net)
                    choice.setdefault(net, target)
            whole = {net: target for net, target in choice.items() if net not in partial}
            moves.update({sink: choice[net] for net, sinks in partial.items() if net in choice
                          for sink in sinks})
            rewired = {(endpoint[1], endpoint[2]) for endpoint in self.changed if endpoint not in cuts}
            above, pairs, keys = reached_pairs(list(whole), list(moves))
            kept = [index for index, key in enumerate(keys) if key not in rewired]
            proven = self.checker.check(self.patched, self.patched_hashes, self.database,
                                        self.database_hashes, [pairs[index] for index in kept],
                                        f"replace{rounds}", self.options.effort,
                                        override=whole, isolated=above, pins_override=moves)
            failing = {keys[index] for index, equal in zip(kept, proven) if not equal}
            if not failing and not conflict:
                self.replacements = whole
                self.pin_moves = moves
                self.covered = set(cuts)
                break

            # A failing endpoint blames the replaced nets that reach it from
            # outside its own cut, or else its own cut
            owner_cut = {(endpoint[1], endpoint[2]): cut for endpoint, cut in cuts.items()}

            def reach(net):
                if net in partial:
                    return self.fanout([], partial[net])[1]
                return self.fanout([net])[1]

            blamed = set(conflict)
            for key in failing:
                own = {net for net, _ in owner_cut.get(key, set())}
                reaching = {net for net in choice if key in reach(net)}
                if reaching - own:
                    blamed |= reaching - own
                    continue
                moved = [node for node in converted if key in self.fanout([], converted[node])[1]]
                if moved:
                    for node in moved:
                        del converted[node]
                else:
                    blamed |= reaching
            lifted = set()
            for net in blamed:
                if net in conflict or net in tried:
                    lifted.add(net)
                    continue
                tried.add(net)
                wanting = {key for key, cut in owner_cut.items()
                           if any(node[0] == net and self.patched_hashes[node[1]]
                                  == self.patched_hashes[choice[net]] for node in cut)} | rewired
                sinks = [sink for sink in self.sinks(net) if sink[0] != "<port>"
                         and not self.library.get(self.database.cells[sink[0]]).sequential
                         and self.fanout([], [sink])[1] <= wanting]
                if sinks and len(sinks) < len(self.sinks(net)):
                    partial[net] = sinks
                else:
                    lifted.add(net)
            for endpoint in list(cuts):
                failed = {node for node in cuts[endpoint] if node[0] in lifted}
                if failed:
                    lift(endpoint, failed)
        self.figures["driver replacements"] = len(self.replacements)
        self.figures["gate inputs moved to a new net"] = len(self.pin_moves)
        self.figures["endpoints served by a replaced driver"] = len(self.covered)
        self.log(f"replacements: {len(self.replacements)} drivers and {len(self.pin_moves)} moved "
                 f"gate inputs serve {len(self.covered)} changed endpoints after {rounds} rounds "
                 f"({time.time() - started:.0f} s)")

    # -------------------------------------------------------------------------
    # Build
    # -------------------------------------------------------------------------
    def representative(self, digest):
        """Existing database net of a class whose function the patch leaves alone,
        the root of its buffer tree first."""
        for net in self.extra_members.get(digest, []) + self.members.get(digest, []):
            if net not in self.affected and net not in self.dead_nets:
                return net
        return None

    def tie(self, value):
        master = self.tie_masters[value]
        inst = self.create_instance(master, self.new_name(f"tie{'hi' if value else 'lo'}"))
        net = self.create_net(f"tie{'hi' if value else 'lo'}_net")
        self.connect(inst, self.library.get(master).outputs[0], net)
        return net.getName()

    def realize(self, start):
        """Database net carrying the function of a patched net: an existing net
        where one is known to be equal, else new gates copied from the patched
        netlist down to such nets."""
        zero, one = self.hasher.digest("const", 0), self.hasher.digest("const", 1)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.realized:
                stack.pop()
                continue
            digest = self.klass(net)
            if digest in (zero, one):
                self.realized[net] = self.tie(int(digest == one))
                stack.pop()
                continue
            if digest is not None:
                existing = self.representative(digest)
                if existing is not None:
                    self.realized[net] = existing
                    stack.pop()
                    continue
            driver = self.patched.driver.get(net)
            if driver is None:
                fail(f"cone leaf {net} is undriven in the patched netlist")
            owner, pin = driver
            if owner == "<const>":
                self.realized[net] = self.tie(pin)
                stack.pop()
                continue
            if owner == "<port>":
                fail(f"cone leaf port {pin} is not in the database")
            cell = self.library.get(self.patched.cells[owner])
            if not cell.combinational:
                if owner in self.new_flops:
                    self.realized[net] = self.new_flops[owner][1]
                    stack.pop()
                    continue
                fail(f"cone leaf {owner} pin {pin} ({self.patched.cells[owner]}) is not found "
                     "in the database")
            constant = cell.constant()
            if constant is not None:
                self.realized[net] = self.tie(constant)
                stack.pop()
                continue
            pins = self.patched.connections[owner]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.realized]
            if missing:
                stack.extend(missing)
                continue

            # Buffers of the patched netlist are left to the flow's repair
            if cell.buffer and cell.inputs[0] in pins:
                self.realized[net] = self.realized[pins[cell.inputs[0]]]
                stack.pop()
                continue
            inst = self.create_instance(self.patched.cells[owner], self.new_name(owner))
            self.sources[inst.getName()] = owner
            for name in cell.inputs:
                if name in pins:
                    self.connect(inst, name, self.net(self.realized[pins[name]]))
            output = self.create_net(net)
            self.connect(inst, pin, output)
            self.realized[net] = output.getName()
            stack.pop()
        return self.realized[start]

    def build(self):
        started = time.time()
        self.realized = {}
        self.sources = {}
        self.extra_members = {}
        self.dead_nets = set()
        self.affected, _ = self.fanout(list(self.replacements), list(self.pin_moves))
        masters = [self.db.findMaster(f"TIE{kind}x1_ASAP7_75t_{flavour}")
                   for kind in ("LO", "HI") for flavour in ("L", "R")]
        self.tie_masters = [next(master.getName() for master in masters[0:2] if master is not None),
                            next(master.getName() for master in masters[2:4] if master is not None)]

        # New registers as scan flops, placed in the chains later
        self.new_flops = {}
        for name in self.new_registers:
            cell_name = scan_twin(self.patched.cells[name])
            inst = self.create_instance(cell_name, odb_name(name))
            output = self.create_net(f"{name}_QN")
            self.connect(inst, "QN", output)
            self.new_flops[name] = (inst, output.getName())

        # Replaced drivers: the old driver moves to a net of its own, which keeps
        # the old function for any cone that still needs it
        for net_name in sorted(self.replacements):
            net = self.net(net_name)
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                fail(f"replaced net {net_name} has no driver")
            moved = self.create_net(f"{net_name}_old")
            driver.disconnect()
            driver.connect(moved)
            self.touched.add(net_name)
            others = [other for other in self.replacements if other != net_name]
            if net_name not in self.fanout(others)[0]:
                self.extra_members.setdefault(self.database_hashes[net_name], []).insert(0, moved.getName())
            self.dead_nets.add(net_name)
        for net_name, target in sorted(self.replacements.items()):
            result = self.realize(target)
            net = self.net(net_name)
            new_net = self.net(result)
            driver = next((iterm for iterm in new_net.getITerms() if iterm.isOutputSignal()), None)
            fresh = driver is not None and driver.getInst().getName() in self.added and \
                not any(iterm.isInputSignal() for iterm in new_net.getITerms()) and \
                not new_net.getBTerms()
            if fresh:
                driver.disconnect()
                driver.connect(net)
                self.realized[target] = net_name
                self.touched.add(result)
                odb.dbNet.destroy(new_net)
            else:
                for iterm in list(net.getITerms()):
                    if iterm.isInputSignal():
                        self.connect(iterm.getInst(), iterm.getMTerm().getName(), new_net)
                for bterm in list(net.getBTerms()):
                    bterm.disconnect()
                    bterm.connect(new_net)

        # Gate inputs moved to the new function
        for (owner, pin), target in sorted(self.pin_moves.items()):
            self.connect(self.instance(owner), pin, self.net(self.realize(target)))

        # Endpoints that no replaced driver serves take their new cone
        self.rewired = []
        for endpoint in self.changed:
            name, partner, pin = endpoint
            if endpoint in self.covered:
                continue
            patched_net = self.patched.connections[name][pin]
            result = self.realize(patched_net)
            inst = self.new_flops[name][0] if partner is None else self.instance(partner)
            self.connect(inst, pin, self.net(result))
            self.rewired.append(endpoint)
        self.figures["endpoints given a new cone"] = len(self.rewired)
        self.log(f"build: {len(self.added)} instances created, {len(self.rewired)} endpoints "
                 f"rewired ({time.time() - started:.0f} s)")

    # -------------------------------------------------------------------------
    # Suggested locations
    # -------------------------------------------------------------------------
    def suggest_locations(self):
        """A spot for each new instance at the mean of its neighbours, the fixed
        cells held where they are, found by a few rounds of averaging."""
        fixed = {}
        links = {}
        for name in self.added:
            inst = self.block.findInst(name)
            if inst is None:
                continue
            neighbours = set()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                    continue
                others = net.getITerms()
                if len(others) > 64:
                    continue
                for other in others:
                    owner = other.getInst()
                    if owner.getName() == name:
                        continue
                    neighbours.add(owner.getName())
                    if owner.getName() not in self.added and owner.getName() not in fixed:
                        if owner.getPlacementStatus() != "NONE":
                            box = owner.getBBox()
                            fixed[owner.getName()] = ((box.xMin() + box.xMax()) / 2,
                                                      (box.yMin() + box.yMax()) / 2)
            links[name] = [other for other in neighbours if other in fixed or other in self.added]
        core = self.block.getCoreArea()
        centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
        spots = {name: centre for name in links}
        for _ in range(30):
            for name, neighbours in links.items():
                points = [fixed[other] if other in fixed else spots[other] for other in neighbours
                          if other in fixed or other in spots]
                if points:
                    spots[name] = (sum(point[0] for point in points) / len(points),
                                   sum(point[1] for point in points) / len(points))
        self.spots = {name: (int(round(x)), int(round(y))) for name, (x, y) in spots.items()}

    # -------------------------------------------------------------------------
    # Scan chains
    # -------------------------------------------------------------------------
    def read_chains(self):
        path = self.options.chains
        if not os.path.isfile(path):
            fail(f"chain file {path} is missing")
        with open(path) as handle:
            self.chains = json.load(handle)
        if not self.chains.get("chains"):
            fail(f"chain file {path} lists no chains")
        self.verify_chains("start")

    def stage_pins(self, stage):
        inst = self.block.findInst(stage["instance"])
        if inst is None:
            fail(f"inconsistent chain: stage {stage['instance']} is not in the database")
        if stage["cell"].startswith("SDF"):
            return inst, inst.findITerm("SI"), inst.findITerm("QN")
        return inst, inst.findITerm("D"), inst.findITerm("Q")

    def scan_source(self, net):
        """Net above any buffers that hold repair put on a scan path."""
        while net is not None:
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None or not self.library.get(driver.getInst().getMaster().getName()).buffer:
                return net
            net = driver.getInst().findITerm(
                self.library.get(driver.getInst().getMaster().getName()).inputs[0]).getNet()
        return None

    def verify_chains(self, label):
        """Each stage's scan input comes from the stage before it (through buffers
        at most), and every scan flop of the database is on exactly one chain."""
        listed = {}
        for chain in self.chains["chains"]:
            port = self.block.findBTerm(chain["scan_in"])
            out_port = self.block.findBTerm(chain["scan_out"])
            if port is None or out_port is None:
                fail(f"inconsistent chain {chain['index']} ({label}): no port {chain['scan_in']} "
                     f"or {chain['scan_out']}")
            previous = port.getNet()
            flops = 0
            for stage in chain["stages"]:
                inst, scan_input, output = self.stage_pins(stage)
                if inst.getMaster().getName() != stage["cell"]:
                    fail(f"inconsistent chain {chain['index']} ({label}): {stage['instance']} is "
                         f"{inst.getMaster().getName()}, the chain file says {stage['cell']}")
                source = self.scan_source(scan_input.getNet())
                if source is None or previous is None or source.getId() != previous.getId():
                    fail(f"inconsistent chain {chain['index']} ({label}): the scan input of "
                         f"{stage['instance']} does not come from the stage before it")
                previous = output.getNet()
                listed[stage["instance"]] = listed.get(stage["instance"], 0) + 1
                flops += stage["cell"].startswith("SDF")
            if flops != chain["length"]:
                fail(f"inconsistent chain {chain['index']} ({label}): length {chain['length']}, "
                     f"{flops} flops listed")
            end = self.scan_source(out_port.getNet())
            if end is None or previous is None or end.getId() != previous.getId():
                fail(f"inconsistent chain {chain['index']} ({label}): {chain['scan_out']} does not "
                     "come from the last stage")
        for inst in self.block.getInsts():
            if inst.getMaster().getName().startswith("SDF") and listed.get(inst.getName()) != 1:
                fail(f"inconsistent chain ({label}): scan flop {inst.getName()} is on "
                     f"{listed.get(inst.getName(), 0)} chains")

    def scan_successor(self, output_net, chain, position):
        """The load on output_net that leads to the next stage's scan input or to
        the scan-out port, directly or through buffers."""
        stages = chain["stages"]
        if position + 1 < len(stages):
            _, target, _ = self.stage_pins(stages[position + 1])
            current, net = target, target.getNet()
        else:
            bterm = self.block.findBTerm(chain["scan_out"])
            current, net = bterm, bterm.getNet()
        while net is not None and net.getId() != output_net.getId():
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                fail(f"inconsistent chain {chain['index']}: no path back to {output_net.getName()}")
            cell = self.library.get(driver.getInst().getMaster().getName())
            current = driver.getInst().findITerm(cell.inputs[0])
            net = current.getNet()
        return current

    def insert_new_registers(self):
        """Each new register joins the chain between two neighbouring flops on one
        clock net, those whose leaf clock also reaches the register's neighbours."""
        self.chain_moves = []
        for name, (inst, output_name) in sorted(self.new_flops.items()):
            clock_net = self.patched.connections[name].get("CLK")
            if clock_net is None:
                fail(f"new register {name} has no clock")
            clock = self.patched_hashes[clock_net]
            scope = name.split(".")[0] + "." if "." in name else ""
            x, y = self.spots.get(inst.getName(), (0, 0))
            best = None
            for chain in self.chains["chains"]:
                stages = chain["stages"]
                for position in range(len(stages) - 1):
                    first, second = stages[position], stages[position + 1]
                    if not (first["cell"].startswith("SDF") and second["cell"].startswith("SDF")):
                        continue
                    if "stage1" in first["instance"]:
                        continue
                    first_name, second_name = plain_name(first["instance"]), plain_name(second["instance"])
                    if scope and not (first_name.startswith(scope) and second_name.startswith(scope)):
                        continue
                    start_first = self.start.connections.get(first_name)
                    start_second = self.start.connections.get(second_name)
                    if start_first is None or start_second is None or \
                            self.start_hashes.get(start_first.get("CLK")) != clock or \
                            self.start_hashes.get(start_second.get("CLK")) != clock:
                        continue
                    first_inst = self.instances.get(first_name)
                    second_inst = self.instances.get(second_name)
                    if first_inst is None or second_inst is None or \
                            first_name in self.removed_registers or second_name in self.removed_registers:
                        continue
                    first_clock = first_inst.findITerm("CLK").getNet()
                    if first_clock is None or second_inst.findITerm("CLK").getNet() is None or \
                            first_clock.getId() != second_inst.findITerm("CLK").getNet().getId():
                        continue
                    a, b = self.location(first_name), self.location(second_name)
                    if a is None or b is None:
                        continue
                    cost = abs(a[0] - x) + abs(a[1] - y) + abs(b[0] - x) + abs(b[1] - y) \
                        - abs(a[0] - b[0]) - abs(a[1] - b[1])
                    if best is None or cost < best[0]:
                        best = (cost, chain, position)
            if best is None:
                fail(f"no chain has two neighbouring flops on one clock net of {clock_net} "
                     f"in {scope or 'the design'} for new register {name}")
            _, chain, position = best
            first = chain["stages"][position]
            first_inst, _, first_output = self.stage_pins(first)
            successor = self.scan_successor(first_output.getNet(), chain, position)
            self.connect(inst, "CLK", first_inst.findITerm("CLK").getNet())
            self.connect(inst, "SE", first_inst.findITerm("SE").getNet())
            self.connect(inst, "SI", first_output.getNet())
            self.connect(successor.getInst(), successor.getMTerm().getName(), self.net(output_name))
            chain["stages"].insert(position + 1, {"instance": inst.getName(), "cell": inst.getMaster().getName(),
                                                  "clock": first["clock"], "inverting": True})
            chain["length"] += 1
            self.chain_moves.append({
                "register": name, "instance": inst.getName(), "chain": chain["index"],
                "position": position + 1, "after": first["instance"],
                "before": chain["stages"][position + 2]["instance"],
                "clock_net": first_inst.findITerm("CLK").getNet().getName(),
                "scan_enable_net": first_inst.findITerm("SE").getNet().getName()})
            self.log(f"scan: {name} joins chain {chain['index']} at stage {position + 1}, after "
                     f"{first['instance']}, clock {first_inst.findITerm('CLK').getNet().getName()}")

    def remove_registers(self):
        """Registers that the patched netlist no longer has leave their chain,
        whose next stage then takes their scan input."""
        for name in self.removed_registers:
            inst = self.instance(name)
            for chain in self.chains["chains"]:
                positions = [index for index, stage in enumerate(chain["stages"])
                             if stage["instance"] == inst.getName()]
                if not positions:
                    continue
                position = positions[0]
                _, scan_input, output = self.stage_pins(chain["stages"][position])
                successor = self.scan_successor(output.getNet(), chain, position)
                if isinstance(successor, odb.dbBTerm):
                    successor.disconnect()
                    successor.connect(scan_input.getNet())
                else:
                    self.connect(successor.getInst(), successor.getMTerm().getName(), scan_input.getNet())
                del chain["stages"][position]
                chain["length"] -= 1
                self.chain_moves.append({"register": name, "instance": inst.getName(),
                                         "chain": chain["index"], "position": position,
                                         "removed": True})
            self.remove_instance(inst)

    def write_chains(self, path):
        lines = []
        for chain in self.chains["chains"]:
            stages = ",\n".join(
                "      " + json.dumps({"instance": stage["instance"], "cell": stage["cell"],
                                       "clock": stage["clock"], "inverting": stage["inverting"]})
                for stage in chain["stages"])
            lines.append(
                f"    {{\"index\": {chain['index']}, \"scan_in\": \"{chain['scan_in']}\", "
                f"\"scan_out\": \"{chain['scan_out']}\", \"length\": {chain['length']}, "
                f"\"lockup\": {json.dumps(chain['lockup'])},\n     \"stages\": [\n{stages}\n    ]}}")
        with open(path, "w") as handle:
            handle.write(f"{{\n  \"design\": \"{self.chains['design']}\",\n"
                         f"  \"scan_enable\": \"{self.chains['scan_enable']}\", "
                         f"\"scan_mode\": \"{self.chains['scan_mode']}\",\n"
                         f"  \"chains\": [\n" + ",\n".join(lines) + "\n  ]\n}\n")

    # -------------------------------------------------------------------------
    # Sweep
    # -------------------------------------------------------------------------
    def remove_instance(self, inst):
        name = inst.getName()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                self.touched.add(net.getName())
        if name in self.added:
            del self.added[name]
        else:
            box = inst.getBBox()
            self.removed[name] = (inst.getMaster().getName(), box.xMin(), box.yMin())
        odb.dbInst.destroy(inst)

    def clock_tree(self):
        """Instances on the clock network, from the clock ports to the clock pins."""
        names = set()
        stack = []
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is not None and net.getSigType() == "CLOCK":
                stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                cell = self.library.get(inst.getMaster().getName())
                if cell.buffer or cell.inverter or inst.getMaster().getName().startswith("ICG"):
                    names.add(inst.getName())
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            stack.append(output.getNet())
        return names

    def sweep(self):
        """Combinational cells whose outputs reach nothing go, repeatedly, and then
        the nets left without any connection."""
        started = time.time()
        keep = self.clock_tree()
        pending = set()
        for name in list(self.touched):
            net = self.block.findNet(name)
            if net is None:
                continue
            for iterm in net.getITerms():
                pending.add(iterm.getInst().getName())
        swept = 0
        while pending:
            name = pending.pop()
            inst = self.block.findInst(name)
            if inst is None or name in keep:
                continue
            master = inst.getMaster()
            if master.getType() != "CORE":
                continue
            cell = self.library.cells.get(master.getName())
            if cell is None or not cell.combinational or cell.constant() is not None:
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if any(iterm.getNet() is not None and
                   (any(load.isInputSignal() for load in iterm.getNet().getITerms())
                    or len(iterm.getNet().getBTerms()) > 0) for iterm in outputs):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and iterm.isInputSignal():
                    for other in net.getITerms():
                        if other.isOutputSignal():
                            pending.add(other.getInst().getName())
            self.remove_instance(inst)
            swept += 1
        removed_nets = []
        for name in sorted(self.touched):
            net = self.block.findNet(name)
            if net is not None and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
                removed_nets.append(name)
                odb.dbNet.destroy(net)
        self.removed_nets = removed_nets
        self.log(f"sweep: {swept} dead cells and {len(removed_nets)} nets removed "
                 f"({time.time() - started:.0f} s)")

    # -------------------------------------------------------------------------
    # Check of the patched database
    # -------------------------------------------------------------------------
    def recheck(self):
        """The patched database read again and compared with the patched netlist on
        every endpoint whose database hash the patch moved, and on every changed
        one: equal hash, or proven equal by ABC. The others keep the function
        that was proven before the patch."""
        started = time.time()
        self.database, self.instances = read_database(self.block, self.library)
        self.database_hashes = self.hasher.hash_nets(self.database)
        self.register_pairs.update({name: name for name in self.new_registers})
        self.new_registers = []
        for name in self.removed_registers:
            if name in self.database.cells:
                fail(f"removed register {name} is still in the database")
        differing = []
        changed = {(endpoint[0], endpoint[2]) for endpoint in self.changed}
        moved = 0
        for endpoint in self.endpoints():
            patched_net, database_net = self.endpoint_nets(endpoint)
            key = (endpoint[0], endpoint[2])
            if key not in changed and database_net is not None and \
                    self.before.get(key) == self.database_hashes[database_net]:
                continue
            moved += 1
            if patched_net is None and database_net is None:
                continue
            if patched_net is None or database_net is None:
                fail(f"after the patch, endpoint {endpoint[1]} pin {endpoint[2]} is open in one "
                     "netlist only")
            if self.patched_hashes[patched_net] != self.database_hashes[database_net]:
                differing.append(endpoint)
        proven = self.checker.check(self.patched, self.patched_hashes, self.database,
                                    self.database_hashes,
                                    [self.endpoint_nets(endpoint) for endpoint in differing],
                                    "recheck", 10 * self.options.effort)
        wrong = [endpoint for endpoint, equal in zip(differing, proven) if not equal]
        self.figures["recheck: endpoints moved or changed by the patch"] = moved
        self.figures["recheck: endpoints of another hash"] = len(differing)
        self.figures["recheck: endpoints not proven equal"] = len(wrong)
        self.log(f"recheck: {moved} endpoints moved or changed, {len(differing)} of another hash, {len(wrong)} not proven "
                 f"equal ({time.time() - started:.0f} s)")
        if wrong:
            fail(f"after the patch, {len(wrong)} endpoints differ from the patched netlist "
                 f"(first {wrong[0][1]} pin {wrong[0][2]})")

    # -------------------------------------------------------------------------
    # Reports
    # -------------------------------------------------------------------------
    def write_changes(self, path):
        def micron(value):
            return round(value / self.dbu, 3)

        # Chain places as they end, after every insertion and removal
        for move in self.chain_moves:
            if move.get("removed"):
                continue
            stages = self.chains["chains"][[chain["index"] for chain in self.chains["chains"]]
                                           .index(move["chain"])]["stages"]
            position = [stage["instance"] for stage in stages].index(move["instance"])
            move["position"] = position
            move["after"] = stages[position - 1]["instance"] if position > 0 else None
            move["before"] = stages[position + 1]["instance"] if position + 1 < len(stages) else None

        added = []
        for name, master in sorted(self.added.items()):
            x, y = self.spots.get(name, (None, None))
            added.append({"name": name, "master": master,
                          "suggested_x": None if x is None else micron(x),
                          "suggested_y": None if y is None else micron(y),
                          "source": self.sources.get(name)})
        removed = [{"name": name, "master": master, "x": micron(x), "y": micron(y)}
                   for name, (master, x, y) in sorted(self.removed.items())]
        existing = sorted(name for name in self.touched if self.block.findNet(name) is not None
                          and name not in self.created_nets())
        data = {
            "design": self.block.getName(),
            "method": "structural hash with flattened XOR and AND trees, random simulation, "
                      "and ABC SAT sweeping (fraig) of miters for every other pair",
            "placement": "new instances are left unplaced (status NONE); suggested_x and "
                         "suggested_y (um) are the mean of their neighbours",
            "counts": {
                "changed_registers": len({endpoint[0] for endpoint in self.changed}),
                "changed_endpoints": len(self.changed),
                "new_registers": len(self.new_flops),
                "removed_registers": len(self.removed_registers),
                "instances_added": len(added),
                "instances_removed": len(removed),
                "nets_changed": len(existing),
                "nets_added": len(self.created_nets()),
                "nets_removed": len(self.removed_nets),
                "driver_replacements": len(self.replacements),
                "moved_gate_inputs": len(self.pin_moves),
            },
            "changed_registers": sorted({endpoint[0] for endpoint in self.changed}),
            "unproven_endpoints": [f"{endpoint[0]}/{endpoint[2]}" for endpoint in self.unproven],
            "replacements": [{"net": net, "patched_net": target}
                             for net, target in sorted(self.replacements.items())],
            "moved_inputs": [{"instance": owner, "pin": pin, "patched_net": target}
                             for (owner, pin), target in sorted(self.pin_moves.items())],
            "new_registers": [move for move in self.chain_moves if not move.get("removed")],
            "removed_registers": [move for move in self.chain_moves if move.get("removed")]
            + [{"register": name} for name in self.removed_registers
               if not any(move.get("register") == name for move in self.chain_moves)],
            "register_partners": self.partners,
            "added": added,
            "removed": removed,
            "nets_changed": existing,
            "nets_added": sorted(self.created_nets()),
            "nets_removed": self.removed_nets,
        }
        with open(path, "w") as handle:
            json.dump(data, handle, indent=1)
            handle.write("\n")
        return data

    def created_nets(self):
        return {name for name in self.created if self.block.findNet(name) is not None}


# -----------------------------------------------------------------------------
# Self-check with Yosys
# -----------------------------------------------------------------------------

def cone_module(library, netlist, module, roots, partners, leaves):
    """Combinational cone of the roots as a Verilog module. Register, macro and
    port nets become inputs named by what drives them, each root an output.
    Internal wires carry the module name, so that only the ports match."""
    wires = {}

    def wire(net):
        if net not in wires:
            wires[net] = f"{module}_{len(wires)}"
        return wires[net]

    lines = []
    assigns = []
    seen = set()
    stack = [net for net in roots if net is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            key = f"undriven {netlist.label} {net}"
        elif driver[0] == "<port>":
            key = f"port {driver[1]}"
        elif driver[0] == "<const>":
            assigns.append(f"  assign {wire(net)} = 1'b{driver[1]};")
            continue
        else:
            owner, pin = driver
            cell = library.get(netlist.cells[owner])
            if cell.combinational:
                pins = netlist.connections[owner]
                connections = ", ".join(f".{name}({wire(pins[name])})"
                                        for name in cell.inputs + cell.outputs if name in pins)
                lines.append(f"  {netlist.cells[owner]} {module}_cell{len(lines)} ({connections});")
                for name in cell.outputs:
                    seen.add(pins.get(name))
                stack.extend(pins[name] for name in cell.inputs if name in pins)
                continue
            key = f"pin {partners.get(owner, owner)} {pin}"
        if key not in leaves:
            leaves[key] = f"l{len(leaves)}"
        assigns.append(f"  assign {wire(net)} = {leaves[key]};")
    for index, net in enumerate(roots):
        if net is not None:
            assigns.append(f"  assign e{index} = {wire(net)};")
    return module, wires, lines, assigns


def write_cone_modules(path, modules, leaves, count):
    ports = [leaves[key] for key in sorted(leaves)] + [f"e{index}" for index in range(count)]
    with open(path, "w") as handle:
        for module, wires, lines, assigns in modules:
            handle.write(f"module {module} ({', '.join(ports)});\n")
            for key in sorted(leaves):
                handle.write(f"  input {leaves[key]};\n")
            for index in range(count):
                handle.write(f"  output e{index};\n")
            for name in wires.values():
                handle.write(f"  wire {name};\n")
            handle.write("\n".join(lines + assigns) + "\nendmodule\n\n")


def self_check(options, library, patched, written, pairs, log):
    """Proves with Yosys (its own Liberty models, equiv_simple) that each pair of
    (patched net, written net) is equal, with registers, macros and ports cut."""
    work = os.path.join(options.work, "check")
    os.makedirs(work, exist_ok=True)
    leaves = {}
    gold = cone_module(library, patched, "gold", [pair[0] for pair in pairs], patched.partners, leaves)
    gate = cone_module(library, written, "gate", [pair[1] for pair in pairs], {}, leaves)
    path = os.path.join(work, "cones.v")
    write_cone_modules(path, [gold, gate], leaves, len(pairs))
    with open(os.path.join(work, "endpoints.txt"), "w") as handle:
        for index, pair in enumerate(pairs):
            handle.write(f"e{index} {pair[2]}\n")
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            libraries += sorted(glob.glob(os.path.join(options.liberty,
                                                       f"asap7sc7p5t_{group}_{flavour}_SS_*.lib*")))
    script = [f"read_liberty -ignore_miss_func -overwrite {library_path}" for library_path in libraries]
    script += [f"read_verilog {path}", "hierarchy -check", "proc", "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple -undef",
               "equiv_status -assert"]
    with open(os.path.join(work, "check.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(work, "yosys.log"), "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "status.log"),
                                 "-s", "check.ys"], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "status.log")) as handle:
        text = handle.read()
    found = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven",
                      text, re.S)
    if result.returncode != 0 or not found or int(found.group(3)) != 0:
        fail(f"self-check: Yosys did not prove the patched database equal to the patched netlist "
             f"on {len(pairs)} endpoints (see {work}/status.log)")
    log(f"self-check: Yosys proved {found.group(2)} of {found.group(1)} endpoint pairs equal "
        f"({len(gold[2])} and {len(gate[2])} cells in the two cones)")
    return int(found.group(1)), len(gold[2]), len(gate[2])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def options_from(arguments):
    environment = os.environ
    flow_home = environment.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Functional netlist ECO on a placed database")
    parser.add_argument("--database", default=environment.get("ECO_START_DB"))
    parser.add_argument("--start-netlist", default=environment.get("ECO_START_NETLIST"))
    parser.add_argument("--netlist", default=environment.get("ECO_NETLIST"))
    parser.add_argument("--chains", default=environment.get("ECO_CHAINS"))
    parser.add_argument("--work", default=environment.get("ECO_WORK"))
    parser.add_argument("--scope", default=environment.get("ECO_SCOPE", ""))
    parser.add_argument("--prefix", default=environment.get("ECO_PREFIX", "eco_"))
    parser.add_argument("--check", default=environment.get("ECO_CHECK", "1"))
    parser.add_argument("--liberty", default=os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--abc", default=environment.get("ECO_ABC", "yosys-abc"))
    parser.add_argument("--words", type=int, default=32)
    parser.add_argument("--effort", type=int, default=2000)
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=int(environment.get("ECO_PROOF_SECONDS", "150")))
    parser.add_argument("--jobs", type=int, default=int(environment.get("ECO_JOBS", "3")))
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--fanout-limit", type=int, default=20000)
    options = parser.parse_args(arguments)
    for name in ("database", "start_netlist", "netlist", "chains", "work"):
        if not getattr(options, name):
            fail(f"no {name.replace('_', ' ')} given (ECO_START_DB, ECO_START_NETLIST, "
                 "ECO_NETLIST, ECO_CHAINS, ECO_WORK or the matching option)")
    for name in ("database", "start_netlist", "netlist", "chains"):
        if not os.path.isfile(getattr(options, name)):
            fail(f"{name.replace('_', ' ')} {getattr(options, name)} is missing")
    return options


def main(arguments):
    started = time.time()
    options = options_from(arguments)
    os.makedirs(options.work, exist_ok=True)
    report = []

    def log(line):
        print(f"eco_patch: {line}", flush=True)
        report.append(line)

    # Inputs
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    database_handle = block.getDataBase()
    library = Library(options.liberty, database_handle)
    top = block.getName()
    start = read_verilog(options.start_netlist, top, "start netlist")
    start.index(library)
    patched = read_verilog(options.netlist, top, "patched netlist")
    patched.index(library)
    log(f"inputs: {options.database}, {len(start.cells)} and {len(patched.cells)} cells in "
        f"the start and patched netlists ({time.time() - started:.0f} s)")

    patch = Patch(options, block, library, start, patched, log)
    patch.db = database_handle
    patch.load()
    pairs, partners, new, removed = pair_registers(library, start, patched, patch.database, options.scope)
    patched.partners = partners
    patch.partners = partners
    patch.register_pairs = pairs
    patch.new_registers = new
    patch.removed_registers = removed
    patch.patched_hashes = patch.hasher.hash_nets(patched)
    patch.patched_values = patch.simulator.simulate(patched, patch.patched_hashes)
    log(f"registers: {len(pairs)} paired ({len(partners)} unnamed ones by number), {len(new)} new, "
        f"{len(removed)} removed")

    # The database against its own start netlist
    mismatched = 0
    for partner in pairs.values():
        if partner in start.connections:
            start_net = start.connections[partner].get("D")
            database_net = patch.database.connections[partner].get("D")
            if start_net is not None and database_net is not None and \
                    patch.start_hashes[start_net] != patch.database_hashes[database_net]:
                mismatched += 1
    log(f"start netlist against the database: {mismatched} register inputs of another hash")
    patch.figures["start netlist register inputs of another hash"] = mismatched

    patch.read_chains()
    patch.classify()
    patch.match_cones()
    patch.find_replacements()
    patch.build()
    patch.suggest_locations()
    patch.chain_moves = []
    patch.insert_new_registers()
    patch.remove_registers()
    patch.sweep()
    for name in removed:
        if patch.block.findInst(odb_name(name)) is not None:
            fail(f"removed register {name} is still in the database")
    patch.verify_chains("patched")
    patch.recheck()

    # Outputs
    database_path = os.path.join(options.work, "eco_patched.odb")
    design.writeDb(database_path)
    patch.write_chains(os.path.join(options.work, "scan_chains.json"))
    changes = patch.write_changes(os.path.join(options.work, "eco_changes.json"))
    netlist_path = os.path.join(options.work, "eco_patched.v")
    design.evalTclString(f"write_verilog {netlist_path}")

    if options.check != "0":
        written = read_verilog(netlist_path, top, "written netlist")
        written.index(library)
        # Endpoints below every net whose driver the patch changed
        driven = set()
        for name in patch.added:
            for pin, net in written.connections.get(plain_name(name), {}).items():
                if pin in library.get(written.cells[plain_name(name)]).outputs:
                    driven.add(net)
        driven |= {plain_name(name) for name in patch.replacements}
        for owner, _ in patch.pin_moves:
            for pin, net in written.connections.get(owner, {}).items():
                if pin in library.get(written.cells[owner]).outputs:
                    driven.add(net)
        above = set()
        reached = set()
        stack = list(driven)
        while stack:
            net = stack.pop()
            if net in above:
                continue
            above.add(net)
            for owner, pin in written.loads.get(net, []):
                if owner == "<port>":
                    continue
                cell = library.get(written.cells[owner])
                if cell.combinational:
                    stack.extend(written.connections[owner][output] for output in cell.outputs
                                 if output in written.connections[owner])
                elif pin in endpoint_pins(library, written.cells[owner], scan=True):
                    reached.add((owner, pin))
        reverse = {partner: name for name, partner in patch.register_pairs.items()}
        checked = []
        for owner, pin in sorted(reached | {(endpoint[1] or endpoint[0], endpoint[2])
                                             for endpoint in patch.changed}):
            name = reverse.get(owner, owner)
            if name not in patched.connections:
                fail(f"self-check: {owner} has no partner in the patched netlist")
            checked.append((patched.connections[name].get(pin), written.connections[owner].get(pin),
                            f"{owner}/{pin}"))
        count, gold_cells, gate_cells = self_check(options, library, patched, written, checked, log)
        patch.figures["self-check endpoints proven by Yosys"] = count

    # Report
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576
    log(f"done in {time.time() - started:.0f} s, peak {usage:.2f} GB")
    counts = changes["counts"]
    lines = [f"ECO patch of {top}", "",
             f"Start database     {options.database}",
             f"Start netlist      {options.start_netlist}",
             f"Patched netlist    {options.netlist}",
             f"Method             {changes['method']}", ""]
    lines += [f"{key:<40} {value:>8}" for key, value in counts.items()]
    lines += [""]
    lines += [f"{key:<55} {value:>8}" for key, value in patch.figures.items()]
    lines += ["", "New registers"]
    for move in changes["new_registers"]:
        lines.append(f"  {move['register']}: chain {move['chain']} stage {move['position']} "
                     f"between {move['after']} and {move['before']}, clock net "
                     f"{move['clock_net']}, scan enable net {move['scan_enable_net']}")
    lines += ["", "Log"] + [f"  {line}" for line in report]
    with open(os.path.join(options.work, "eco_patch.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except EcoError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)
