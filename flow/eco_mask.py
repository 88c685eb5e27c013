#!/usr/bin/env python3
# Patch plan of a masked read

import argparse
import collections
import fnmatch
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_patch import (ROUNDS, SEQUENTIAL, INPUTS, Leaves, Netlist, Prover, Simulation, gate_of,  # noqa: E402
                        prepare_inputs, read_liberty, registers)

OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
STATE_PINS = ("CLK", "QN", "Q", "SI", "SE")


def log(message):
    print(f"eco_mask: {message}", flush=True)


def fail(message):
    raise SystemExit(f"eco_mask: {message}")


# Simulate one netlist in every round on the shared leaves
class Rounds:
    def __init__(self, netlist, functions, directions, width):
        self.netlist = netlist
        self.width = width
        self.runs = [Simulation(netlist, functions, directions, Leaves(mode, width, "mask"), width) for mode in ROUNDS]
        self.driver = self.runs[0].driver
        self.loads = self.runs[0].loads

    def signature(self, net):
        value = 0
        for run in self.runs:
            value = (value << self.width) | run.value(net)
        return value

    def leaf_bits(self, key):
        # a leaf's value in every round, as booleans
        rows = []
        for run in self.runs:
            value = run.leaves[key]
            rows.append(numpy.array([(value >> position) & 1 for position in range(self.width)], dtype=bool))
        return numpy.concatenate(rows)


def pack(bits, width):
    # booleans of every round back into a signature, the first round in the top bits
    value = 0
    rounds = len(bits) // width
    for index in range(rounds):
        chunk = bits[index * width:(index + 1) * width]
        word = int.from_bytes(numpy.packbits(chunk, bitorder="little").tobytes(), "little")
        value = (value << width) | word
    return value


def data_inputs(netlist, cell):
    return [net for pin, net in netlist.cells[cell][1].items() if pin not in STATE_PINS]


def cone_nets(netlist, rounds, functions, cells):
    # every net in the combinational fan-in of the cells' data inputs
    seen = set()
    stack = [net for cell in cells for net in data_inputs(netlist, cell)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        gate = gate_of(netlist, rounds.runs[0], functions, net)
        if gate is not None:
            stack.extend(gate[3][name] for name in INPUTS[gate[2]])
    return seen


def find_reads(netlist, rounds, functions, loads, expected, full):
    # the nets nearest the array that carry the read, each with its polarity
    carrying = {}
    for net in cone_nets(netlist, rounds, functions, loads):
        value = rounds.signature(net)
        if value == expected:
            carrying[net] = False
        elif value == full ^ expected:
            carrying[net] = True
    reads = []
    for net, inverted in sorted(carrying.items()):
        gate = gate_of(netlist, rounds.runs[0], functions, net)
        if gate is None:
            continue
        if not any(gate[3][name] in carrying for name in INPUTS[gate[2]]):
            reads.append((gate[0], gate[1], net, inverted))
    return reads


def registers_after(netlist, rounds, functions, net):
    # the registers that a net reaches through combinational gates
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in rounds.loads.get(current, []):
            master, pins = netlist.cells[cell]
            if SEQUENTIAL.match(master) or master not in functions:
                found.add(cell)
                continue
            for out_pin, out_net in pins.items():
                if rounds.driver.get(out_net) == (cell, out_pin):
                    stack.append(out_net)
    return found


# Apply a plan to a netlist in memory, as the layout stage and the netlist writer apply it
def apply_plan(netlist, lines):
    patched = Netlist.__new__(Netlist)
    patched.inputs = netlist.inputs
    patched.outputs = netlist.outputs
    patched.cells = dict(netlist.cells)
    outputs = {}
    for words in lines:
        if words[0] == "cell":
            patched.cells[words[1]] = (words[2], {"Y": f"{words[1]}:Y"})
            outputs[words[1]] = f"{words[1]}:Y"

    def net_of(words):
        if words[0] == "pin":
            return patched.cells[words[1]][1][words[2]]
        if words[0] == "new":
            return outputs[words[1]]
        fail(f"cannot read the reference {' '.join(words)}")

    for words in lines:
        if words[0] == "connect":
            master, pins = patched.cells[words[1]]
            patched.cells[words[1]] = (master, {**pins, words[2]: net_of(words[3:])})
        elif words[0] == "move":
            old = patched.cells[words[1]][1][words[2]]
            new = net_of(words[3:])
            for cell, (master, pins) in list(patched.cells.items()):
                if cell.startswith(lines.prefix + "_cell_"):
                    continue
                moved = {pin: (new if net == old and pin.split("[")[0] not in OUTPUTS else net)
                         for pin, net in pins.items()}
                if moved != pins:
                    patched.cells[cell] = (master, moved)
    return patched


class Plan(list):
    def __init__(self, prefix):
        super().__init__()
        self.prefix = prefix
        self.count = 0

    def cell(self, master):
        name = f"{self.prefix}_cell_{self.count}"
        self.count += 1
        self.append(["cell", name, master])
        return name


def main():
    # Fix the string hash seed, so that sets of net names iterate alike and the plan repeats exactly
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable, *sys.argv], {**os.environ, "PYTHONHASHSEED": "0"})

    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed base database")
    parser.add_argument("--base-synth", required=True, help="the base release's synthesized netlist")
    parser.add_argument("--patched-synth", required=True, help="the synthesized patched RTL")
    parser.add_argument("--masks", required=True, help="the reads to mask, and their compares")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=1024)
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    spec = json.load(open(arguments.masks))
    prefix = spec["prefix"]
    cells = spec["cells"]

    log("reading the Liberty functions")
    functions, directions = read_liberty(arguments.liberty)
    prepare_inputs(functions, directions)
    for master in cells.values():
        if master not in functions:
            fail(f"no Liberty function for {master}")

    log("reading the netlists")
    netlists = {"routed": Netlist(arguments.routed), "base": Netlist(arguments.base_synth),
                "patched": Netlist(arguments.patched_synth)}
    for name, netlist in netlists.items():
        log(f"{name}: {len(netlist.cells)} cells")
    rounds = {name: Rounds(netlist, functions, directions, arguments.width) for name, netlist in netlists.items()}
    bits = len(ROUNDS) * arguments.width
    full = (1 << bits) - 1

    # Find each read in the routed and the synthesized base, at the same driver pin
    plan = Plan(prefix)
    masked = []
    for mask in spec["masks"]:
        label = mask["name"]
        address = [mask["address"].format(bit=bit) for bit in range(mask["address_bits"])]
        entries = [mask["array"].format(index=index) for index in range(mask["entries"])]
        loads = sorted(cell for cell in netlists["routed"].cells if fnmatch.fnmatchcase(cell, mask["loads"]))
        if len(loads) != mask["load_count"]:
            fail(f"{label}: {len(loads)} registers match {mask['loads']}, expected {mask['load_count']}")
        for name in address + entries:
            for side in ("routed", "base", "patched"):
                if name not in netlists[side].cells:
                    fail(f"{label}: no register {name} in the {side} netlist")

        # Registers hold their complement on QN, so each leaf is inverted back to the register's value
        reference = rounds["routed"]
        tag = numpy.zeros(bits, dtype=numpy.int64)
        for bit, name in enumerate(address):
            tag |= (~reference.leaf_bits(f"state:{name}:QN")).astype(numpy.int64) << bit
        array = numpy.stack([~reference.leaf_bits(f"state:{name}:QN") for name in entries])
        expected = pack(array[tag, numpy.arange(bits)], arguments.width)

        found = {}
        for side in ("routed", "base"):
            side_loads = [cell for cell in loads if cell in netlists[side].cells]
            found[side] = find_reads(netlists[side], rounds[side], functions, side_loads, expected, full)
            log(f"{label}: {side}: the read leaves the array at "
                + ", ".join(f"{cell}/{pin}{' (inverted)' if inverted else ''}" for cell, pin, _, inverted in found[side]))
        routed_pins = [(cell, pin, inverted) for cell, pin, _, inverted in found["routed"]]
        base_pins = [(cell, pin, inverted) for cell, pin, _, inverted in found["base"]]
        if not routed_pins:
            fail(f"{label}: no net of the routed netlist carries the read")
        if routed_pins != base_pins:
            fail(f"{label}: the read leaves the array at other pins in the two netlists, so one plan cannot name it")

        # Compare the two tags bit by bit and mask the read where they are equal
        # The first tag's registers also select the read, so with buffer_first each is read through a
        # buffer of its own, which the layout stage places beside it, and its output load barely grows.
        differ = []
        for first, second in mask["compare"]:
            for bit in range(mask["address_bits"]):
                gate = plan.cell(cells["differ"])
                if mask.get("buffer_first"):
                    buffer = plan.cell(cells["buffer"])
                    plan.append(["connect", buffer, "A", "pin", first.format(bit=bit), "QN"])
                    plan.append(["connect", gate, "A", "new", buffer, "Y"])
                else:
                    plan.append(["connect", gate, "A", "pin", first.format(bit=bit), "QN"])
                plan.append(["connect", gate, "B", "pin", second.format(bit=bit), "QN"])
                differ.append(gate)
        groups = []
        for start in range(0, len(differ), 5):
            gate = plan.cell(cells["any5"])
            for pin, source in zip("ABCDE", differ[start:start + 5]):
                plan.append(["connect", gate, pin, "new", source, "Y"])
            groups.append(gate)
        if len(groups) != 2 or len(differ) != 10:
            fail(f"{label}: the compare is built for two 10-bit tags")
        for cell, pin, inverted in routed_pins:
            # read AND any difference, or for an inverted read: read OR no difference
            if inverted:
                none = plan.cell(cells["none2"])
                plan.append(["connect", none, "A", "new", groups[0], "Y"])
                plan.append(["connect", none, "B", "new", groups[1], "Y"])
                gate = plan.cell(cells["or2"])
                plan.append(["connect", gate, "A", "pin", cell, pin])
                plan.append(["connect", gate, "B", "new", none, "Y"])
            else:
                gate = plan.cell(cells["and_any"])
                plan.append(["connect", gate, "A1", "new", groups[0], "Y"])
                plan.append(["connect", gate, "A2", "new", groups[1], "Y"])
                plan.append(["connect", gate, "B", "pin", cell, pin])
            plan.append(["move", cell, pin, "new", gate, "Y"])
            masked.append({"mask": label, "driver": f"{cell}/{pin}", "inverted": inverted, "gate": gate})
        masked[-1]["loads"] = loads
    log(f"plan: {plan.count} new cells, {sum(1 for line in plan if line[0] == 'move')} reads masked")

    # Check that the synthesized patched RTL changes only the loads of the reads
    # Every register of the base and patched synthesized netlists is simulated on the same leaves.
    changed = []
    for cell in registers(netlists["patched"]):
        if cell not in netlists["base"].cells:
            fail(f"the patched RTL adds the register {cell}, which this plan does not make")
        old = [rounds["base"].signature(net) for net in data_inputs(netlists["base"], cell)]
        new = [rounds["patched"].signature(net) for net in data_inputs(netlists["patched"], cell)]
        if old != new:
            changed.append(cell)
    wanted = sorted(cell for entry in masked if "loads" in entry for cell in entry["loads"])
    if sorted(changed) != wanted:
        extra = sorted(set(changed) - set(wanted))[:5]
        missing = sorted(set(wanted) - set(changed))[:5]
        fail(f"the patched RTL changes {len(changed)} registers, not the {len(wanted)} loads "
             f"(beyond them {extra}, not among them {missing})")
    log(f"the patched RTL changes exactly the {len(changed)} registers behind the reads")

    # Apply the plan to both netlists and compare every register that a masked read reaches
    compared = 0
    proofs = {}
    for side in ("routed", "base"):
        patched_side = apply_plan(netlists[side], plan)
        patched_rounds = Rounds(patched_side, functions, directions, arguments.width)
        reached = set()
        for entry in masked:
            gate_net = f"{entry['gate']}:Y"
            reached |= registers_after(patched_side, patched_rounds, functions, gate_net)
        if not reached <= set(wanted):
            fail(f"{side}: the masked reads reach registers beyond the loads: {sorted(reached - set(wanted))[:5]}")
        pairs = []
        for cell in sorted(reached):
            new = data_inputs(patched_side, cell)
            old = data_inputs(netlists["patched"], cell)
            if len(new) != 1 or len(old) != 1:
                fail(f"{side}: {cell} has {len(new)} and {len(old)} data inputs")
            if patched_rounds.signature(new[0]) != rounds["patched"].signature(old[0]):
                fail(f"{side}: {cell} differs from the synthesized patched RTL after the plan")
            pairs.append((new[0], old[0], False))
            compared += 1
        log(f"{side}: {len(reached)} registers after the plan agree with the synthesized patched RTL "
            f"in {bits} simulated cycles")

        # Prove the same registers equal with the SMT solver
        prover = Prover({"old": (patched_side, patched_rounds.runs[0]), "new": (netlists["patched"],
                                                                             rounds["patched"].runs[0])}, functions)
        prover.prove(pairs)
        answers = collections.Counter("proved" if prover.equal(*pair) else "not proved" for pair in pairs)
        proofs[side] = dict(answers)
        log(f"{side}: solver: {answers['proved']} of {len(pairs)} registers proved equal")
        if answers["not proved"]:
            fail(f"{side}: the solver did not prove {answers['not proved']} registers equal")

    # Estimate the changed nets: the new nets, the register outputs that gain a load, and each read
    new_nets = plan.count
    sources = {(words[4], words[5]) for words in plan if words[0] == "connect" and words[3] == "pin"}
    touched = new_nets + len(sources)
    with open(arguments.patch, "w") as handle:
        handle.write("".join(" ".join(words) + "\n" for words in plan))
    # The detailed router also takes up untouched neighbours, at the rate that an earlier release saw
    reroute = spec["reroute"]
    rerouted = -(-touched * reroute["rerouted"] // reroute["changed"])
    report = {
        "prefix": prefix,
        "estimate": {"cells_added": plan.count, "cells_moved": 0, "nets_rerouted": rerouted},
        "new_cells": plan.count,
        "new_registers": 0,
        "removed_cells": 0,
        "changed_nets": touched,
        "masked": [{key: value for key, value in entry.items() if key != "loads"} for entry in masked],
        "registers_changed": len(changed),
        "registers_compared": compared,
        "simulated_cycles": bits,
        "proofs": proofs,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    log(f"wrote {arguments.patch}: {plan.count} new cells, {touched} changed nets, "
        f"about {rerouted} nets rerouted")


if __name__ == "__main__":
    main()
