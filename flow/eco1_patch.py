#!/usr/bin/env python3
# Functional patch of the routed netlist

import argparse
import collections
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
import types
import zlib

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out"}


def log(message):
    print(f"eco1_patch: {message}", flush=True)


# Read the cell functions of the Liberty files
def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and not SEQUENTIAL.match(cell):
                    functions[cell][pin] = parse_function(match.group(1))
    return functions, directions


# Parse a Liberty function into a tree of ("and" | "or" | "xor", terms), ("not", term), pins and 0 or 1
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!*+^|&']|[01]", text)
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
            return ("not", primary())
        if token == "(":
            result = expression()
            if take() != ")":
                raise SystemExit(f"eco1_patch: cannot read the function {text}")
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = token
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"eco1_patch: cannot read the function {text}")
    return tree


def python_code(tree):
    if tree == 1:
        return "M"
    if tree == 0:
        return "0"
    if isinstance(tree, str):
        return f"v[{tree!r}]"
    operator, terms = tree
    if operator == "not":
        return f"(M ^ {python_code(terms)})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
    return "(" + joiner.join(python_code(term) for term in terms) + ")"


def smt_code(tree, pins):
    if tree in (0, 1):
        return "true" if tree else "false"
    if isinstance(tree, str):
        return pins[tree]
    operator, terms = tree
    if operator == "not":
        return f"(not {smt_code(terms, pins)})"
    return f"({operator} " + " ".join(smt_code(term, pins) for term in terms) + ")"


COMPILED = {}
INPUTS = {}


def compiled(master, pin, functions):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = eval(f"lambda v, M: {python_code(functions[master][pin])}")
    return COMPILED[key]


def prepare_inputs(functions, directions):
    for master, pins in directions.items():
        INPUTS[master] = [pin for pin, direction in pins.items() if direction == "input"]


def kind(master):
    # the logic function of a master without its drive and threshold
    return re.sub(r"x[\dp]+[A-Za-z]*_ASAP7_75t_\w+$", "", master)


# Draw leaf values for one round of simulation
# The rounds are uniform values, each leaf biased towards one value or the other, every leaf
# mostly 0 or mostly 1, and every bit of a register like the same bit of every other register.
# The last round makes wide compares of two registers (a drained ring, say) true often, which
# uniform values almost never do.
ROUNDS = ("uniform", "biased", "zeros", "ones", "index")


class Leaves(dict):
    def __init__(self, mode, width, seed):
        super().__init__()
        self.mode = mode
        self.width = width
        self.seed = seed

    def __missing__(self, key):
        generator = numpy.random.default_rng(zlib.crc32(f"{self.seed}:{self.mode}:{key}".encode()))
        if self.mode == "index":
            index = re.search(r"\[(\d+)\]", key)
            shared = numpy.random.default_rng(zlib.crc32(f"{self.seed}:{index.group(1) if index else 'none'}".encode()))
            bits = (shared.random(self.width) < 0.5) ^ (generator.random(self.width) < 0.03)
        else:
            ones = {"uniform": 0.5, "zeros": 0.03, "ones": 0.97}.get(self.mode)
            if ones is None:
                ones = 0.85 if generator.random() < 0.5 else 0.15
            bits = generator.random(self.width) < ones
        value = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
        self[key] = value
        return value


# Read a flat structural netlist
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.input_names = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        widths = {}
        for kind, low, high, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                if low:
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + 1)] \
                        if int(low) < int(high) else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                    widths[name] = (int(low), int(high))
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                if kind == "input":
                    self.input_names.add(name)
        body = text[text.index(";", text.index("module")) + 1:]
        statement = re.compile(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\)\s*;", re.S)
        for match in statement.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "module", "endmodule", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)(?=\s*[,)]|\s*$)", pins + ")"):
                if net.startswith("{"):
                    parts = [self.net_name(part) for part in net[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = part
                elif net:
                    connections[pin] = self.net_name(net)
            self.cells[name] = (master, connections)

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:].strip()
            token = re.sub(r"\s+(\[\d+\])$", r"\1", token)
        return token


# Simulate a netlist combinationally on random leaf values
class Simulation:
    def __init__(self, netlist, functions, directions, leaves, width):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.values = {}
        self.leaves = leaves
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            pin_directions = directions.get(master, {})
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = pin_directions.get(base, "output" if master.startswith("fakeram") and base == "rd_out"
                                               else "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.functions = functions

    def leaf(self, key):
        return self.leaves[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.leaf(f"undriven:{current}")
                stack.pop()
                continue
            cell, pin = source
            if cell == "port":
                self.values[current] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if master.startswith("TIEHI"):
                self.values[current] = self.mask
            elif master.startswith("TIELO"):
                self.values[current] = 0
            elif SEQUENTIAL.match(master) or master not in self.functions or pin not in self.functions[master]:
                self.values[current] = self.leaf(f"state:{cell}:{pin}")
            else:
                unconnected = [name for name in self.inputs_of(master) if name not in pins]
                if unconnected:
                    raise SystemExit(f"eco1_patch: {cell} has no net on {unconnected}")
                missing = [pins[name] for name in self.inputs_of(master) if pins[name] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: self.values[pins[name]] for name in self.inputs_of(master)}
                self.values[current] = compiled(master, pin, self.functions)(values, self.mask) & self.mask
            stack.pop()
        return self.values[net]

    @staticmethod
    def inputs_of(master):
        return INPUTS[master]




def signatures(netlist, functions, directions, width, seed):
    # every net's values over all rounds, and the netlist's drivers and loads
    values = collections.defaultdict(int)
    structure = None
    for mode in ROUNDS:
        simulation = Simulation(netlist, functions, directions, Leaves(mode, width, seed), width)
        for net in set(simulation.driver) | set(simulation.loads):
            values[net] = (values[net] << width) | simulation.value(net)
        structure = structure or simulation
    return values, structure


class Functions:
    # values of register states, over every round of simulation, for the hint expressions
    def __init__(self, netlist, width):
        self.netlist = netlist
        self.width = width
        self.full = (1 << (len(ROUNDS) * width)) - 1
        self.rounds = [Leaves(mode, width, "match") for mode in ROUNDS]
        self.bases = {cell.split("$")[0]: cell for cell in registers(netlist)}

    def leaf(self, key):
        value = 0
        for leaves in self.rounds:
            value = (value << self.width) | leaves[key]
        return value

    def reg(self, name):
        # the state of a register, named as in the RTL, read through whichever output it has
        if name not in self.bases:
            raise SystemExit(f"eco1_patch: the hint names no register {name}")
        name = self.bases[name]
        pins = self.netlist.cells[name][1]
        if "QN" in pins:
            return self.full ^ self.leaf(f"state:{name}:QN")
        return self.leaf(f"state:{name}:Q")

    def array(self, entries, address):
        # the state of the entry that the address registers select, at every position
        size = len(ROUNDS) * self.width
        positions = numpy.zeros(size, dtype=numpy.int64)
        for bit, register in enumerate(address):
            value = self.reg(register) if isinstance(register, str) else register
            positions |= self.bits(value).astype(numpy.int64) << bit
        table = numpy.stack([self.bits(self.reg(name)) for name in entries])
        return self.pack(table[positions, numpy.arange(size)])

    def bits(self, value):
        size = len(ROUNDS) * self.width
        return numpy.unpackbits(numpy.frombuffer(value.to_bytes(size // 8, "little"), dtype=numpy.uint8),
                                bitorder="little").astype(bool)

    def pack(self, bits):
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def repeats(cell):
    # a buffer or inverter, whose output repeats its input
    master, pins = cell
    return (BUFFERS.match(master) or kind(master) in ("INV", "CKINVDC")) and "Y" in pins


def hinted_substitutes(path, released, patched, old_sim, new_sim, old_values, new_values, width):
    # Replace each hinted released net by the hinted patched net
    # A hint gives the function of both nets over register states. Every released net that a logic
    # gate drives with that function is replaced, since synthesis may have built it more than once,
    # and the buffers behind those nets follow them.
    found = {}
    hints = json.load(open(path))
    names = {}
    for side, netlist in (("released", released), ("patched", patched)):
        functions = Functions(netlist, width)
        names[side] = {"reg": functions.reg, "array": functions.array, "full": functions.full, "range": range}
        # a definition that names a register of the other side only is left out of this one
        for name, expression in hints.get("define", {}).items():
            try:
                names[side][name] = eval(expression, {"__builtins__": {}, **names[side]})
            except (SystemExit, NameError):
                pass
    for hint in hints["substitutes"]:
        # with "register" and "or_with", the register's input becomes the released input or'ed with
        # the patched net of that function, where the change only ever sets it
        if hint.get("register"):
            value = eval(hint["or_with"], {"__builtins__": {}, **names["patched"]})
            operands = sorted(net for net, net_value in new_values.items() if net_value == value
                              and new_sim.driver.get(net, ("port", ""))[0] != "port")
            cell = Functions(released, width).bases.get(hint["register"])
            if cell is None or not operands:
                raise SystemExit(f"eco1_patch: hint {hint['name']}: no register or no patched net of its function")
            old = released.cells[cell][1]["D"]
            if old in found:
                raise SystemExit(f"eco1_patch: hint {hint['name']}: {old} is moved by an earlier hint too")
            found[old] = (("or", operands[0]), False, 0)
            LOAD_FILTERS[old] = {(cell, "D")}
            log(f"hint {hint['name']}: {cell}/D takes {old} or {operands[0]}")
            continue
        values = {}
        for side, netlist, simulation, table in (("released", released, old_sim, old_values),
                                                 ("patched", patched, new_sim, new_values)):
            expression = hint["and_with"] if side == "patched" and hint.get("and_with") else hint[side]
            value = eval(expression, {"__builtins__": {}, **names[side]})
            full = (1 << (len(ROUNDS) * width)) - 1
            wanted = {value: False, full ^ value: True} if side == "released" or hint.get("kept") else {value: False}
            # a register's own output is a candidate only where the hint moves chosen loads of it
            nets = sorted((net, wanted[net_value]) for net, net_value in table.items() if net_value in wanted
                          and simulation.driver.get(net, ("port", ""))[0] != "port"
                          and (side == "released" and hint.get("reach")
                               or side == "patched" and hint.get("and_with")
                               or not BUFFERS.match(netlist.cells[simulation.driver[net][0]][0])
                               and not SEQUENTIAL.match(netlist.cells[simulation.driver[net][0]][0])))
            # with "reach", only the loads whose cones reach nothing but those registers move
            if side == "released" and hint.get("reach"):
                hint_loads = {}
                kept = []
                for net, inverted in nets:
                    loads = set()
                    for cell, pin in simulation.loads.get(net, []):
                        master = netlist.cells[cell][0]
                        # the scan chain stays as it is
                        if SEQUENTIAL.match(master) and pin in ("SI", "SE"):
                            continue
                        if SEQUENTIAL.match(master):
                            reached = {cell}
                        else:
                            reached = set()
                            for out_pin, out_net in netlist.cells[cell][1].items():
                                if simulation.driver.get(out_net) == (cell, out_pin):
                                    reached |= registers_reached(netlist, simulation, out_net)
                        if reached and all(any(fnmatch.fnmatchcase(name, pattern) for pattern in hint["reach"])
                                           for name in reached):
                            loads.add((cell, pin))
                    if loads:
                        hint_loads[net] = loads
                        kept.append((net, inverted))
                nets = kept
            # a buffer or inverter whose input moves takes its loads along, and so do those behind
            # it, so their nets move no loads and the release's buffer trees stay
            if side == "released" and not hint.get("kept"):
                moved = ([cell for loads in hint_loads.values() for cell, _ in loads] if hint.get("reach")
                         else [cell for net, _ in nets for cell, _ in simulation.loads.get(net, [])])
                following = set()
                stack = [netlist.cells[cell][1]["Y"] for cell in moved if repeats(netlist.cells[cell])]
                while stack:
                    net = stack.pop()
                    if net in following:
                        continue
                    following.add(net)
                    for cell, pin in simulation.loads.get(net, []):
                        if repeats(netlist.cells[cell]):
                            stack.append(netlist.cells[cell][1]["Y"])
                nets = [(net, inverted) for net, inverted in nets if net not in following]
                if hint.get("reach"):
                    hint_loads = {net: hint_loads[net] for net, _ in nets}
            if not nets and hint.get("optional"):
                break
            if not nets:
                raise SystemExit(f"eco1_patch: hint {hint['name']}: no {side} net has the function")
            values[side] = nets
        if len(values) < 2:
            log(f"hint {hint['name']}: no released net has the function, so nothing is replaced")
            continue
        # a released net that holds the complement is replaced by the complement of the patched net
        # with "kept", the released net keeps its loads and, once the other hints have moved theirs,
        # carries the patched function, so that new logic reads it rather than a copy; the proof of
        # the whole plan checks that
        if hint.get("kept"):
            # a patched net of the function, or of its complement, reads the released net of the
            # same sense where there is one, and its complement through a new inverter otherwise
            released_sense = {}
            for old, inverted in values["released"]:
                released_sense.setdefault(inverted, old)
            for new, inverted in values["patched"]:
                if inverted in released_sense:
                    KEPT_NETS[new] = (released_sense[inverted], False)
                else:
                    KEPT_NETS[new] = (released_sense[not inverted], True)
            log(f"hint {hint['name']}: "
                f"{', '.join(old + (' (complement)' if inverted else '') for inverted, old in sorted(released_sense.items()))}"
                f" kept for {', '.join(new + (' (complement)' if inverted else '') for new, inverted in values['patched'])}")
            continue
        # with "and_with", each released net's loads move to a new gate that ands the net with the
        # patched net of that function, where the change only ever clears the released net
        if hint.get("and_with"):
            for old, inverted in values["released"]:
                if old in found:
                    raise SystemExit(f"eco1_patch: hint {hint['name']}: {old} is moved by an earlier hint too")
                found[old] = (("and", values["patched"][0][0]), inverted, 0)
            log(f"hint {hint['name']}: {', '.join(old + (' (complement)' if inverted else '') for old, inverted in values['released'])} "
                f"anded with {values['patched'][0][0]}")
            continue
        # with "reach", several hints may move different loads of one net, each to its own net
        for old, inverted in values["released"]:
            replacement = (values["patched"][0][0], inverted, 0)
            if hint.get("reach"):
                if old in found and old not in LOAD_FILTERS:
                    raise SystemExit(f"eco1_patch: hint {hint['name']}: {old} is moved whole by an earlier hint")
                taken = LOAD_FILTERS.setdefault(old, set()) & hint_loads[old]
                if taken:
                    raise SystemExit(f"eco1_patch: hint {hint['name']}: {len(taken)} loads of {old} are moved "
                                     f"by an earlier hint too")
                LOAD_FILTERS[old] |= hint_loads[old]
                LOAD_REPLACEMENTS.setdefault(old, {}).update({load: replacement for load in hint_loads[old]})
                found.setdefault(old, replacement)
            else:
                if old in found:
                    raise SystemExit(f"eco1_patch: hint {hint['name']}: {old} is moved by an earlier hint too")
                found[old] = replacement
        log(f"hint {hint['name']}: {', '.join(old + (' (complement)' if inverted else '') for old, inverted in values['released'])} "
            f"replaced by {values['patched'][0][0]}")
    return found


def rename_registers(released, patched):
    # Give a patched register the released name that differs from its own only after the '$'
    # Synthesis names a register after its RTL name and the kind of flop that it inferred, so a new
    # reset value or enable renames an unchanged register, which is still the released one.
    released_by_base = collections.defaultdict(list)
    for cell in registers(released):
        if cell not in patched.cells:
            released_by_base[cell.split("$")[0]].append(cell)
    renames = {}
    for cell in registers(patched):
        if cell in released.cells:
            continue
        olds = released_by_base.get(cell.split("$")[0], [])
        if len(olds) == 1:
            renames[cell] = olds[0]
    for new, old in sorted(renames.items()):
        patched.cells[old] = patched.cells.pop(new)
        log(f"register {new} is the released {old}")
    return renames


def register_inputs(netlist, cell):
    # a clock gate's enable alone, since its test enable comes from the scan enable's own tree
    master, pins = netlist.cells[cell]
    if master.startswith("ICG"):
        return {pin: net for pin, net in pins.items() if pin == "ENA"}
    return {pin: net for pin, net in pins.items() if pin != "CLK" and pin not in OUTPUT_PINS}


def registers(netlist):
    return [cell for cell, (master, _) in netlist.cells.items()
            if SEQUENTIAL.match(master) and not master.startswith("ICG")]


def gate_of(netlist, simulation, functions, net):
    # the combinational gate that drives a net, or None for a leaf
    source = simulation.driver.get(net)
    if source is None or source[0] == "port":
        return None
    cell, pin = source
    master, pins = netlist.cells[cell]
    if SEQUENTIAL.match(master) or master not in functions or pin not in functions[master]:
        return None
    return cell, pin, master, pins


def leaf_key(netlist, simulation, net):
    source = simulation.driver.get(net)
    if source is None:
        return f"undriven:{net}"
    if source[0] == "port":
        return f"port:{source[1]}"
    master = netlist.cells[source[0]][0]
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    return f"state:{source[0]}:{source[1]}"


# Prove pairs of nets of the two netlists equal
# Each pair becomes a miter of the two cones over shared leaves, checked by the SMT solver in one
# batch. Only "unsat" (no input that tells them apart) counts as a proof.
class Prover:
    def __init__(self, sides, functions):
        self.sides = sides
        self.functions = functions
        self.proved = {}
        self.checks = 0

    def prove(self, pairs):
        pairs = [pair if len(pair) == 3 else (*pair, False) for pair in pairs]
        pairs = [pair for pair in dict.fromkeys(pairs) if pair not in self.proved]
        if not pairs:
            return
        names = {}
        lines = ["(set-option :timeout 20000)"]
        leaves = {}

        def variable(side, net):
            key = (side, net)
            if key in names:
                return names[key]
            netlist, simulation = self.sides[side]
            stack = [net]
            while stack:
                current = stack[-1]
                if (side, current) in names:
                    stack.pop()
                    continue
                gate = gate_of(netlist, simulation, self.functions, current)
                if gate is None:
                    leaf = leaf_key(netlist, simulation, current)
                    if leaf in ("one", "zero"):
                        names[(side, current)] = "true" if leaf == "one" else "false"
                    else:
                        if leaf not in leaves:
                            leaves[leaf] = f"l{len(leaves)}"
                            lines.append(f"(declare-const {leaves[leaf]} Bool)")
                        names[(side, current)] = leaves[leaf]
                    stack.pop()
                    continue
                cell, pin, master, pins = gate
                waiting = [pins[name] for name in INPUTS[master] if (side, pins[name]) not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = f"{side}{len(names)}"
                expression = smt_code(self.functions[master][pin], {pin_name: names[(side, pins[pin_name])]
                                                                    for pin_name in INPUTS[master]})
                lines.append(f"(define-fun {name} () Bool {expression})")
                names[(side, current)] = name
                stack.pop()
            return names[key]

        for old_net, new_net, inverted in pairs:
            old_name = variable("old", old_net)
            new_name = variable("new", new_net)
            test = "=" if inverted else "xor"
            lines.append(f"(push)(assert ({test} {old_name} {new_name}))(check-sat)(pop)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        try:
            result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        finally:
            os.unlink(path)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise SystemExit(f"eco1_patch: the solver gave {len(answers)} answers to {len(pairs)} checks: "
                             f"{result.stderr.strip()[:300]} {result.stdout.strip()[-300:]}")
        for pair, answer in zip(pairs, answers):
            self.proved[pair] = answer == "unsat"
        self.checks += len(pairs)
        log(f"solver: {sum(answer == 'unsat' for answer in answers)} of {len(pairs)} pairs equal")

    def equal(self, old_net, new_net, inverted=False):
        return self.proved.get((old_net, new_net, inverted))


def main():
    # Fix the string hash seed, so that sets of net names iterate alike and the patch repeats exactly
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable, *sys.argv], {**os.environ, "PYTHONHASHSEED": "0"})

    parser = argparse.ArgumentParser()
    parser.add_argument("--released-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed release database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--skip-outputs", nargs="*", default=[],
                        help="outputs that the layout adds or drives from a clock tree (patterns)")
    parser.add_argument("--prove", nargs="+", default=["*"],
                        help="registers whose unchanged next state the solver proves (patterns)")
    parser.add_argument("--hints", help="released nets to replace, each found by its function of registers (JSON)")
    parser.add_argument("--prefix", default="eco1", help="start of the names of new cells, new to the layout")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    log("reading the Liberty functions")
    functions, directions = read_liberty(arguments.liberty)
    prepare_inputs(functions, directions)
    log("reading the netlists")
    released = Netlist(arguments.released_synth)
    patched = Netlist(arguments.patched_synth)
    routed = Netlist(arguments.routed)
    log(f"released {len(released.cells)} cells, patched {len(patched.cells)}, routed {len(routed.cells)}")
    rename_registers(released, patched)

    # Simulate both synthesized netlists on the same leaves
    old_values, old_sim = signatures(released, functions, directions, arguments.width, "match")
    new_values, new_sim = signatures(patched, functions, directions, arguments.width, "match")
    log(f"simulated {len(old_values)} released and {len(new_values)} patched nets in {len(ROUNDS)} rounds")

    # Find the registers whose next state changed, and the new ones
    # Simulation shows every change that it can tell, and the solver proves the rest unchanged.
    prover = Prover({"old": (released, old_sim), "new": (patched, new_sim)}, functions)
    alike = []
    changed = []
    for cell in registers(patched):
        if cell not in released.cells:
            continue
        pairs = [(register_inputs(released, cell)[pin], net) for pin, net in register_inputs(patched, cell).items()]
        if any(old_values[old] != new_values[new] for old, new in pairs):
            changed.append(cell)
        else:
            alike.append((cell, pairs))
    added = [cell for cell in registers(patched) if cell not in released.cells]
    removed = [cell for cell in registers(released) if cell not in patched.cells]
    if removed:
        raise SystemExit("eco1_patch: the patch removes registers: " + ", ".join(removed[:5]))
    changed_outputs = [port for port in patched.outputs if old_values.get(port) != new_values.get(port)
                       and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.skip_outputs)]
    if changed_outputs:
        raise SystemExit("eco1_patch: outputs change function: " + ", ".join(changed_outputs[:5]))
    log(f"registers: {len(changed)} differ in simulation, {len(added)} added, {len(alike)} alike")

    # Plan a clock gate whose enable changes like a changed register
    # The registers behind it keep their inputs, so only the gate shows the change.
    gates = [cell for cell, (master, _) in patched.cells.items() if master.startswith("ICG") and cell in released.cells]
    changed_gates = [cell for cell in gates
                     if any(old_values[register_inputs(released, cell)[pin]] != new_values[net]
                            for pin, net in register_inputs(patched, cell).items())]
    if changed_gates:
        log(f"clock gates: {len(changed_gates)} enables differ in simulation, such as {changed_gates[0]}")
        changed.extend(changed_gates)

    # Index the released nets by value, and by leaves for nets that simulation leaves constant
    # A released net is usable where the routed netlist still has it: the router keeps a net's name
    # when it resizes, remaps or buffers its driver.
    routed_cells = set(routed.cells)
    routed_driven = {net for cell, (master, pins) in routed.cells.items() for pin, net in pins.items()
                     if pin.split("[")[0] in OUTPUT_PINS}
    full = (1 << (len(ROUNDS) * arguments.width)) - 1
    old_by_value = collections.defaultdict(list)
    for net, value in old_values.items():
        source = old_sim.driver.get(net)
        if source is not None and (source[0] == "port" or net in routed_driven or source[0] in routed_cells):
            old_by_value[value].append(net)
    new_by_value = collections.defaultdict(list)
    for net, value in new_values.items():
        new_by_value[value].append(net)

    support_cache = {}

    def support(side, net, limit=24):
        key = (side, net)
        if key not in support_cache:
            netlist, simulation = (released, old_sim) if side == "old" else (patched, new_sim)
            leaves = set()
            stack = [net]
            visited = set()
            while stack and len(leaves) <= limit:
                current = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                gate = gate_of(netlist, simulation, functions, current)
                if gate is None:
                    leaves.add(leaf_key(netlist, simulation, current))
                else:
                    stack.extend(gate[3][name] for name in INPUTS[gate[2]])
            support_cache[key] = frozenset(leaves) if len(leaves) <= limit else None
        return support_cache[key]

    def candidates(side, net, limit=3):
        # nets of the other side that simulation cannot tell apart from this one or its complement
        value = (new_values if side == "new" else old_values)[net]
        pool = old_by_value if side == "new" else new_by_value
        found = []
        for inverted, wanted in ((False, value), (True, full ^ value)):
            nets = pool.get(wanted, [])
            if wanted in (0, full):
                leaves = support(side, net)
                other = "old" if side == "new" else "new"
                nets = [candidate for candidate in nets[:2000] if leaves is not None
                        and support(other, candidate) == leaves]
            found.extend((candidate, inverted) for candidate in nets[:limit])
        return found

    def pair(side, net, candidate):
        other, inverted = candidate
        return (other, net, inverted) if side == "new" else (net, other, inverted)

    # Prove the registers that simulation finds alike, and move the rest to the changed ones
    alike = [(cell, pairs) for cell, pairs in alike if any(fnmatch.fnmatchcase(cell, pattern)
                                                              for pattern in arguments.prove)]
    prover.prove([pair for _, pairs in alike for pair in pairs])
    for cell, pairs in alike:
        if not all(prover.equal(*pair) for pair in pairs):
            changed.append(cell)
    log(f"registers: {len(changed)} changed after the proofs")

    # Match the patched nets of the changed and new cones to released nets, proving each match
    match = {}
    frontier = [net for cell in changed + added for net in register_inputs(patched, cell).values()]
    visited = set()
    while frontier:
        pending = []
        walk = []
        for net in frontier:
            if net in visited:
                continue
            visited.add(net)
            walk.append(net)
            pending.extend(pair("new", net, candidate) for candidate in candidates("new", net))
        prover.prove(pending)
        frontier = []
        for net in walk:
            proved = [candidate for candidate in candidates("new", net) if prover.equal(*pair("new", net, candidate))]
            if proved:
                match[net] = sorted(proved, key=lambda candidate: candidate[1])
                continue
            gate = gate_of(patched, new_sim, functions, net)
            if gate is not None:
                frontier.extend(gate[3][name] for name in INPUTS[gate[2]])
    log(f"{len(match)} patched nets proved equal to released nets, {len(visited) - len(match)} not")

    # Find the released nets that the change replaces
    # A patched net with no released equal whose inputs all have one is where the new logic starts.
    # A released net of the same leaves with no patched equal may be the net that it replaces, and
    # its loads then move to the patched net. The proofs below decide whether that holds.
    old_visited = set()
    old_unmatched = []
    frontier = [net for cell in changed for net in register_inputs(released, cell).values()]
    while frontier:
        pending = []
        walk = []
        for net in frontier:
            if net in old_visited:
                continue
            old_visited.add(net)
            walk.append(net)
            pending.extend(pair("old", net, candidate) for candidate in candidates("old", net))
        prover.prove(pending)
        frontier = []
        for net in walk:
            if any(prover.equal(*pair("old", net, candidate)) for candidate in candidates("old", net)):
                continue
            gate = gate_of(released, old_sim, functions, net)
            if gate is not None:
                old_unmatched.append(net)
                frontier.extend(gate[3][name] for name in INPUTS[gate[2]])

    def boundary(side, net):
        # a net of few leaves that a gate of more or other leaves reads, or a register
        netlist, simulation = (released, old_sim) if side == "old" else (patched, new_sim)
        leaves = support(side, net)
        for cell, _ in simulation.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if SEQUENTIAL.match(master) or master not in functions:
                return True
            for out_pin, out_net in pins.items():
                if simulation.driver.get(out_net) == (cell, out_pin) and support(side, out_net) != leaves:
                    return True
        return False

    old_by_support = collections.defaultdict(list)
    for net in old_unmatched:
        leaves = support("old", net)
        if leaves is not None and boundary("old", net):
            old_by_support[leaves].append(net)
    starts = [net for net in patched_nets_without_match(patched, new_sim, functions, match, changed, added)
              if support("new", net) is not None and boundary("new", net)]
    bits = len(ROUNDS) * arguments.width
    if os.environ.get("ECO1_EXPLAIN"):
        for net in os.environ["ECO1_EXPLAIN"].split(","):
            side = "old" if net in old_values and net not in new_values else "new"
            for side in ("old", "new"):
                values = old_values if side == "old" else new_values
                if net in values:
                    log(f"explain {side} {net}: leaves {len(support(side, net) or [])} boundary {boundary(side, net)} "
                        f"unmatched {net in old_unmatched if side == 'old' else net in starts} in old_by_support "
                        f"{net in old_by_support.get(support(side, net), [])}")
    # A patched net may also read new registers that the released one cannot.
    new_leaves = {f"state:{cell}:{pin}" for cell in added for pin in patched.cells[cell][1] if pin in OUTPUT_PINS}
    options = collections.defaultdict(list)
    for start in starts:
        leaves = support("new", start)
        olds = [old for old_leaves, nets in old_by_support.items() if old_leaves <= leaves
                and not (leaves - old_leaves - new_leaves) for old in nets]
        for old in olds:
            distance = bin(new_values[start] ^ old_values[old]).count("1")
            for inverted, apart in ((False, distance), (True, bits - distance)):
                if apart > 0:
                    options[old].append((apart, start, inverted))
    log(f"{len(starts)} patched nets end new logic of few leaves, {len(options)} released nets may be replaced")

    # Try each replacement in turn, and keep it where it makes more changed registers equal to the
    # patched ones. A trial proves only the registers that it may set right, and the proof of the
    # whole plan below finds any other register that a kept replacement sets wrong.
    changed_set = set(changed)
    substitutes = {}
    right = set()
    if arguments.hints:
        global FOLD_INVERTERS
        FOLD_INVERTERS = True
        for old, replacement in hinted_substitutes(arguments.hints, released, patched, old_sim, new_sim, old_values,
                                                   new_values, arguments.width).items():
            substitutes[old] = replacement
            right |= registers_reached(released, old_sim, old) & changed_set
    # The nets that reach the most changed registers go first, so that a net is replaced ahead of the
    # buffers that repeat it.
    # With hints, the hinted nets are the replacements, and the rest of the change is copied.
    if arguments.hints:
        options = {}
    reach = {old: registers_reached(released, old_sim, old) & changed_set for old in options}
    for old in sorted(options, key=lambda net: (-len(reach[net]), min(options[net])[0], net)):
        reached = registers_reached(released, old_sim, old)
        if not (reached & changed_set) - right:
            continue
        for distance, start, inverted in sorted(options[old])[:8]:
            trial = dict(substitutes)
            trial[old] = (start, inverted, distance)
            rewires, new_cells, synthetic = plan(released, patched, old_sim, new_sim, functions, match, trial,
                                                 [], [], set())
            wanted = (reached & changed_set) - right
            differ = {cell for cell, _ in prove_plan(released, old_sim, patched, new_sim, rewires, new_cells, synthetic,
                                                      functions, directions, wanted, quiet=True, only=True)}
            fixed = wanted - differ
            broken = set()
            log(f"  {old} by {'the complement of ' if inverted else ''}{start} "
                f"({100.0 * distance / bits:.1f}% of values differ): {len(fixed)} more registers right, "
                f"{len(broken)} wrong")
            if fixed and not broken:
                substitutes = trial
                right |= fixed
                break
    log(f"{len(substitutes)} released nets replaced")

    # Plan, prove every changed register, and copy the cones of those that still differ
    copied = set()
    for attempt in range(3):
        rewires, new_cells, synthetic = plan(released, patched, old_sim, new_sim, functions, match, substitutes,
                                             changed, added, copied)
        differ = prove_plan(released, old_sim, patched, new_sim, rewires, new_cells, synthetic, functions, directions,
                            changed + added)
        log(f"plan {attempt + 1}: {len(substitutes)} nets replaced, {len(copied)} cones copied, "
            f"{len(rewires)} pins rewired, {len(new_cells)} new cells, {len(differ)} registers differ")
        if not differ:
            break
        copied.update(cell for cell, _ in differ)
        if attempt == 1:
            substitutes = {}
            copied = set(changed)
    if differ:
        raise SystemExit("eco1_patch: no plan gives the patched registers")
    log(f"solver: {prover.checks} checks in all")

    write_patch(arguments, released, patched, routed, old_sim, rewires, new_cells, synthetic, changed, added,
                substitutes, copied)


def patched_nets_without_match(patched, new_sim, functions, match, changed, added):
    # patched nets in the changed and new cones that no released net equals
    seen = set()
    stack = [net for cell in changed + added for net in register_inputs(patched, cell).values()]
    while stack:
        net = stack.pop()
        if net in seen or net in match:
            continue
        seen.add(net)
        gate = gate_of(patched, new_sim, functions, net)
        if gate is not None:
            stack.extend(gate[3][name] for name in INPUTS[gate[2]])
    return [net for net in seen if gate_of(patched, new_sim, functions, net) is not None]


# Loads that a hinted replacement may move, where the hint names the registers that they must reach
LOAD_FILTERS = {}
# the replacement of each load that a hint with "reach" moves, where hints split a net's loads
LOAD_REPLACEMENTS = {}
# released nets that a hint keeps, by the patched net whose function they carry once the plan is made
KEPT_NETS = {}
# With hints, a replacement that needs the complement of a new gate takes the inverting gate of the
# same inputs, rather than the gate and an inverter, where the kit has one
FOLD_INVERTERS = False
INVERTING = {"AND2": "NAND2", "AND3": "NAND3", "OR2": "NOR2", "OR3": "NOR3", "AO21": "AOI21", "OA21": "OAI21",
             "AO22": "AOI22", "OA22": "OAI22", "AO211": "AOI211", "OA211": "OAI211", "AO221": "AOI221",
             "OA221": "OAI221", "AO222": "AOI222", "OA222": "OAI222", "AO32": "AOI32", "AO33": "AOI33",
             "OA33": "OAI33", "AO31": "AOI31", "OA31": "OAI31", "BUF": "INV"}
INVERTING.update({inverting: plain for plain, inverting in list(INVERTING.items()) if plain != "BUF"})


def plan(released, patched, old_sim, new_sim, functions, match, substitutes, changed, added, copied):
    rewires = {}
    new_cells = {}
    synthetic = {}

    # released nets whose function the replaced nets change
    # A replaced net keeps its own function, since only its loads move, so the new logic may still read it.
    tainted = set()
    stack = [out_net for old in substitutes for cell, pin in old_sim.loads.get(old, [])
             if old not in LOAD_FILTERS or (cell, pin) in LOAD_FILTERS[old]
             if not SEQUENTIAL.match(released.cells[cell][0])
             for out_pin, out_net in released.cells[cell][1].items() if old_sim.driver.get(out_net) == (cell, out_pin)]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, pin in old_sim.loads.get(net, []):
            master, pins = released.cells[cell]
            if SEQUENTIAL.match(master):
                continue
            stack.extend(out_net for out_pin, out_net in pins.items() if old_sim.driver.get(out_net) == (cell, out_pin))

    def build(net):
        # a released net proved equal, its complement through a new inverter, or a copy of the
        # patched gate that drives it
        if net in KEPT_NETS:
            old, inverted = KEPT_NETS[net]
            if not inverted:
                return ("old", [old])
            name = f"eco1_not:{old}"
            synthetic[name] = "INVx1_ASAP7_75t_R"
            new_cells[name] = {"A": ("old", [old])}
            return ("new", name, "Y")
        equal = [old for old, inverted in match.get(net, []) if old not in tainted and not inverted]
        if equal:
            return ("old", equal)
        complement = [old for old, inverted in match.get(net, []) if old not in tainted and inverted]
        if complement:
            name = f"eco1_not:{complement[0]}"
            synthetic[name] = "INVx1_ASAP7_75t_R"
            new_cells[name] = {"A": ("old", complement)}
            return ("new", name, "Y")
        source = new_sim.driver.get(net)
        if (source is None or source[0] == "port") and (net in released.inputs
                                                         or net.split("[")[0] in released.input_names):
            # an input port is the released one, also where no match was looked for behind a
            # net that a replacement changes
            return ("old", [net])
        if source is None or source[0] == "port":
            raise SystemExit(f"eco1_patch: {net} has no proved equal and no driver")
        cell, pin = source
        master, pins = patched.cells[cell]
        if SEQUENTIAL.match(master) or master not in functions:
            if cell in released.cells:
                return ("old", [released.cells[cell][1][pin]])
            return ("new", cell, pin)
        if cell not in new_cells:
            new_cells[cell] = None
            new_cells[cell] = {name: build(pins[name]) for name in INPUTS[master]}
        return ("new", cell, pin)

    def fold_inverter(reference):
        # the complement of a new gate as the inverting gate of the same inputs, in place of an inverter
        if reference[0] != "new" or reference[1] in synthetic or reference[2] != "Y":
            return None
        cell = reference[1]
        master = patched.cells[cell][0]
        if kind(master) == "INV":
            return new_cells[cell]["A"]
        inverting = INVERTING.get(kind(master))
        if inverting is None:
            return None
        threshold = master.rsplit("_", 1)[1]
        candidates = [f"{inverting}{drive}_ASAP7_75t_{threshold}" for drive in ("x1", "x2", "xp67", "xp5")]
        found = [candidate for candidate in candidates if candidate in functions]
        if not found:
            return None
        name = f"eco1_inv:{cell}"
        synthetic[name] = found[0]
        new_cells[name] = dict(new_cells[cell])
        return ("new", name, "Y")

    def replacement(start, inverted):
        reference = build(start)
        if not inverted and FOLD_INVERTERS:
            # an inverter behind a new inverting gate is the gate's non-inverting form
            if reference[0] == "new" and reference[1] not in synthetic \
                    and kind(patched.cells[reference[1]][0]) == "INV":
                folded = fold_inverter(new_cells[reference[1]]["A"])
                if folded:
                    return folded
        if inverted and FOLD_INVERTERS:
            folded = fold_inverter(reference)
            if folded:
                return folded
        if inverted:
            name = f"eco1_not:{start}"
            synthetic[name] = "INVx1_ASAP7_75t_R"
            new_cells[name] = {"A": reference}
            reference = ("new", name, "Y")
        return reference

    def anded(old, operand, inverted, mode="and"):
        # the released net and the operand, or for a net of the complement, its or with the operand's
        # complement; or the released net or the operand
        name = f"eco1_{mode}:{old}"
        if mode == "or":
            # a released operand, such as a reset, reaches the new gates through a buffer of its own,
            # so that its net gains one load
            reference = build(operand)
            if reference[0] == "old":
                buffer = f"eco1_buf:{operand}"
                synthetic[buffer] = "BUFx4_ASAP7_75t_R"
                new_cells[buffer] = {"A": reference}
                reference = ("new", buffer, "Y")
            synthetic[name] = "OR2x2_ASAP7_75t_R"
            new_cells[name] = {"A": ("old", [old]), "B": reference}
        elif not inverted:
            synthetic[name] = "AND2x2_ASAP7_75t_R"
            new_cells[name] = {"A": ("old", [old]), "B": build(operand)}
        else:
            complement = f"eco1_not:{operand}"
            synthetic[complement] = "INVx1_ASAP7_75t_R"
            new_cells[complement] = {"A": build(operand)}
            synthetic[name] = "OR2x2_ASAP7_75t_R"
            new_cells[name] = {"A": ("old", [old]), "B": ("new", complement, "Y")}
        return ("new", name, "Y")

    for old, (start, inverted, _) in substitutes.items():
        references = {}
        for load in old_sim.loads.get(old, []):
            if old in LOAD_FILTERS and load not in LOAD_FILTERS[old]:
                continue
            key = LOAD_REPLACEMENTS.get(old, {}).get(load, (start, inverted, 0))[:2]
            if key not in references:
                references[key] = (anded(old, key[0][1], key[1], key[0][0]) if isinstance(key[0], tuple)
                                   else replacement(*key))
            rewires[load] = references[key]
    for cell in sorted(copied):
        for pin, net in register_inputs(patched, cell).items():
            rewires[(cell, pin)] = build(net)
    for cell in added:
        new_cells[cell] = {pin: build(net) for pin, net in register_inputs(patched, cell).items()}
    if FOLD_INVERTERS:
        # leave out the new gates that folding left without loads
        used = set()
        stack = [reference for reference in rewires.values()]
        stack += [reference for cell in added for reference in new_cells[cell].values()]
        while stack:
            reference = stack.pop()
            if reference[0] != "new" or reference[1] in used:
                continue
            used.add(reference[1])
            stack.extend(new_cells[reference[1]].values())
        for cell in [cell for cell in new_cells if cell not in used and cell not in added]:
            del new_cells[cell]
            synthetic.pop(cell, None)
    return list(rewires.items()), new_cells, synthetic


def registers_reached(netlist, simulation, net):
    # the registers that a net reaches through gates
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, _ in simulation.loads.get(current, []):
            master, pins = netlist.cells[cell]
            if SEQUENTIAL.match(master):
                if not master.startswith("ICG"):
                    found.add(cell)
                continue
            stack.extend(out_net for out_pin, out_net in pins.items()
                         if simulation.driver.get(out_net) == (cell, out_pin))
    return found


def prove_plan(released, old_sim, patched, new_sim, rewires, new_cells, synthetic, functions, directions, cells,
               quiet=False, only=False):
    # prove each listed register of the planned netlist equal to the patched one
    result = Patched(released, patched, rewires, new_cells, synthetic)
    result_sim = result.connections(old_sim, directions)
    prover = Prover({"old": (result, result_sim), "new": (patched, new_sim)}, functions)
    # add the registers that the rewired pins reach
    cells = set(cells)
    stack = [] if only else [cell for (cell, _), _ in rewires]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        master, pins = result.cells[cell]
        if SEQUENTIAL.match(master):
            if not master.startswith("ICG"):
                cells.add(cell)
            continue
        for pin, net in pins.items():
            if result_sim.driver.get(net) == (cell, pin):
                stack.extend(load for load, _ in result_sim.loads.get(net, []))
    pairs = []
    owners = []
    for cell in sorted(cells):
        for pin, net in register_inputs(patched, cell).items():
            pairs.append((result.cells[cell][1][pin], net))
            owners.append((cell, pin))
    prover.prove(pairs)
    differ = [owner for owner, pair in zip(owners, pairs) if not prover.equal(*pair)]
    for cell, pin in ([] if quiet else differ[:5]):
        log(f"differs: {cell}/{pin}")
    return differ


class Patched:
    # the released netlist with the rewires and new cells, in the shape of a Netlist
    def __init__(self, released, patched, rewires, new_cells, synthetic):
        self.inputs = released.inputs
        self.outputs = released.outputs
        self.released = released
        self.changed = {}
        self.cells = collections.ChainMap(self.changed, released.cells)

        def net_of(reference):
            if reference[0] == "old":
                return reference[1][0]
            return f"eco1_net:{reference[1]}:{reference[2]}"

        for cell, inputs in new_cells.items():
            master, pins = (synthetic[cell], {"Y": None}) if cell in synthetic else patched.cells[cell]
            connections = {pin: net_of(reference) for pin, reference in inputs.items()}
            for pin, net in pins.items():
                if pin not in connections and pin not in ("CLK",):
                    connections[pin] = f"eco1_net:{cell}:{pin}"
            name = cell if SEQUENTIAL.match(master) else f"eco1_cell:{cell}"
            self.changed[name] = (master, connections)
        for (cell, pin), reference in rewires:
            master, pins = self.cells[cell]
            pins = dict(pins)
            pins[pin] = net_of(reference)
            self.changed[cell] = (master, pins)

    def connections(self, released_sim, directions):
        # the drivers and loads of the released netlist with the changed cells' pins moved
        result = types.SimpleNamespace(driver=dict(released_sim.driver), loads=dict(released_sim.loads))
        for cell, (master, pins) in self.changed.items():
            old_pins = self.released.cells[cell][1] if cell in self.released.cells else {}
            for pin, net in old_pins.items():
                if result.driver.get(net) == (cell, pin):
                    del result.driver[net]
                elif (cell, pin) in result.loads.get(net, []):
                    result.loads[net] = [load for load in result.loads[net] if load != (cell, pin)]
            pin_directions = directions.get(master, {})
            for pin, net in pins.items():
                if pin_directions.get(pin.split("[")[0], "input") == "output":
                    result.driver[net] = (cell, pin)
                else:
                    result.loads[net] = result.loads.get(net, []) + [(cell, pin)]
        return result


def write_patch(arguments, released, patched, routed, old_sim, rewires, new_cells, synthetic, changed, added,
                substitutes, copied):
    routed_driver = {}
    routed_loads = collections.Counter()
    for name, (master, pins) in routed.cells.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                routed_driver[net] = (name, pin)
            else:
                routed_loads[net] += 1

    def routed_chain(net):
        # the net and the nets behind its buffers and delay cells
        chain = [net]
        for _ in range(64):
            if net not in routed_driver:
                return chain
            cell, pin = routed_driver[net]
            master, pins = routed.cells[cell]
            if not BUFFERS.match(master):
                return chain
            net = pins["A"]
            chain.append(net)
        raise SystemExit(f"eco1_patch: a buffer chain does not end at {net}")

    def drive(net):
        # the drive of a net's routed driver per load, with hints
        source = routed_driver.get(net)
        strength = re.search(r"x(\d+)", routed.cells[source[0]][0]) if source else None
        return (int(strength.group(1)) if strength else 1) / (routed_loads.get(net, 0) + 1)

    def old_reference(candidates):
        # the routed net of the released net's name, the least loaded one where several are equal, or
        # with hints the one whose driver has the most drive to spare
        if FOLD_INVERTERS:
            candidates = sorted(candidates, key=lambda net: (-drive(net), net))
        else:
            candidates = sorted(candidates, key=lambda net: routed_loads.get(net, 0))
        for net in candidates:
            source = old_sim.driver.get(net)
            if source is not None and source[0] == "port":
                return f"port {source[1]}"
            if source is None and net.split("[")[0] in released.input_names:
                return f"port {net}"
            if net in routed_driver:
                return f"net {net}"
            if source is not None and source[0] in routed.cells and source[1] in routed.cells[source[0]][1]:
                return f"pin {source[0]} {source[1]}"
        raise SystemExit(f"eco1_patch: no routed net for {candidates[:3]}")

    names = {}

    def master_of(cell):
        return synthetic[cell] if cell in synthetic else patched.cells[cell][0]

    def new_name(cell):
        if cell not in names:
            names[cell] = cell if SEQUENTIAL.match(master_of(cell)) else f"{arguments.prefix}_cell_{len(names)}"
        return names[cell]

    def reference_text(reference):
        if reference[0] == "old":
            return old_reference(reference[1])
        return f"new {new_name(reference[1])} {reference[2]}"

    # Move the rewires off released gates that the router's repair removed
    # Such a gate is built again from its released inputs, and its loads are rewired in its place.
    rewires = dict(rewires)
    new_cells = dict(new_cells)
    synthetic = dict(synthetic)
    work = [load for load in rewires if load[0] not in routed.cells]
    while work:
        cell, pin = work.pop()
        if (cell, pin) not in rewires:
            continue
        reference = rewires.pop((cell, pin))
        master, pins = released.cells[cell]
        copy = f"eco1_copy:{cell}"
        if copy not in new_cells:
            synthetic[copy] = master
            new_cells[copy] = {name: ("old", [pins[name]]) for name in INPUTS[master]}
            for out_pin, out_net in pins.items():
                if old_sim.driver.get(out_net) == (cell, out_pin):
                    for load in old_sim.loads.get(out_net, []):
                        rewires.setdefault(load, ("new", copy, out_pin))
                        if load[0] not in routed.cells:
                            work.append(load)
        new_cells[copy][pin] = reference
    def same_net(routed_net, released_net, chain=True):
        # a routed net, or one behind its buffers, of the released net's name or driver pin
        source = old_sim.driver.get(released_net)
        for net in routed_chain(routed_net) if chain else [routed_net]:
            if net == released_net or (source is not None and routed_driver.get(net) == source):
                return True
        return False

    def present(net):
        source = old_sim.driver.get(net, ("port",))
        return (source[0] == "port" or net in routed_driver
                or (source[0] in routed.cells and source[1] in routed.cells[source[0]][1]))

    def rebuild(net):
        # a released net whose driver the router removed, built again from its inputs
        cell, pin = old_sim.driver[net]
        master, pins = released.cells[cell]
        copy = f"eco1_copy:{cell}"
        if copy not in new_cells:
            synthetic[copy] = master
            new_cells[copy] = {}
            for name in INPUTS[master]:
                new_cells[copy][name] = ("old", [pins[name]]) if present(pins[name]) else rebuild(pins[name])
        return ("new", copy, pin)

    for cell in list(new_cells):
        for pin, reference in list(new_cells[cell].items()):
            if reference[0] == "old" and not any(present(net) for net in reference[1]):
                new_cells[cell][pin] = rebuild(reference[1][0])

    lines = []
    for cell in new_cells:
        lines.append(f"cell {new_name(cell)} {master_of(cell)}")
    for cell, inputs in new_cells.items():
        for pin, reference in inputs.items():
            lines.append(f"connect {new_name(cell)} {pin} {reference_text(reference)}")

    # Rewire each load pin, following a pin that the router's repair swapped with a like pin
    for (cell, pin), reference in sorted(rewires.items()):
        routed_pins = routed.cells[cell][1]
        expected = released.cells[cell][1][pin]
        routed_pin = pin
        if not same_net(routed_pins[pin], expected):
            swapped = [other for other in routed_pins if other.split("[")[0] not in OUTPUT_PINS
                       and same_net(routed_pins[other], expected)]
            if len(swapped) != 1:
                raise SystemExit(f"eco1_patch: {cell}/{pin} has another source in the routed netlist")
            routed_pin = swapped[0]
            log(f"{cell}/{pin} is {routed_pin} in the routed netlist")

        # Keep the delay cells and buffers that serve this pin alone
        net = routed_pins[routed_pin]
        while not same_net(net, expected, chain=False) and routed_loads[net] == 1 and net in routed_driver:
            cell, routed_pin = routed_driver[net][0], "A"
            net = routed.cells[cell][1]["A"]
        lines.append(f"rewire {cell} {routed_pin} {reference_text(reference)}")

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report = {
        "registers_changed": len(changed),
        "registers_added": sorted(added),
        "nets_replaced": {old: ("not " if inverted else "") + (f"{old} {start[0]} {start[1]}" if isinstance(start, tuple)
                                                               else start)
                          for old, (start, inverted, _) in sorted(substitutes.items())},
        "cones_copied": sorted(copied),
        "new_cells": len(new_cells),
        "new_cell_kinds": dict(collections.Counter(kind(master_of(cell)) for cell in new_cells)),
        "new_cells_from": {new_name(cell): cell for cell in sorted(new_cells)},
        "pins_rewired": len(rewires),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"wrote {arguments.patch}: {len(new_cells)} new cells, {len(rewires)} pins rewired")



if __name__ == "__main__":
    main()
