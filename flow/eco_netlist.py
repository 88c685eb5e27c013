#!/usr/bin/env python3
# Synthesized netlist of a functional ECO
#
# The ECO stage patches the routed database of the release before. This script applies a patch of
# the same plan format to the base release's synthesized netlist text, so that the ECO has a
# synthesized netlist that differs from the base only by the change. Its semantics follow the ECO
# stage: every new cell is made first, with a new net on each output; then the connect, rewire and
# move lines run in their order, each reference read when its line runs (move takes every load of a
# release pin's net, but the new cells', to another net); then every gate that drives nothing is
# removed, and in turn the gates that only it read. New registers stay plain flops, as synthesis
# writes them, since scan is inserted in the layout. Unchanged statements are copied as they stand,
# byte for byte. A new register's clock pin, which the patch leaves to the layout's tree, goes to the
# clock port that the synthesized patched RTL gives it.

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_patch import Netlist, read_liberty  # noqa: E402

KEPT = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAPCELL|fakeram)")
STATEMENT = re.compile(r"^  ([A-Za-z_]\w*) (\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
IDENTIFIER = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")


def fail(message):
    raise SystemExit(f"eco_netlist: {message}")


def log(message):
    print(f"eco_netlist: {message}", flush=True)


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins  # pin -> net name; a bus pin keeps its braces as text
        self.span = span
        self.changed = False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base release's synthesized netlist")
    parser.add_argument("--patch", required=True, help="patch planned against that netlist")
    parser.add_argument("--patched-synth", required=True, help="the synthesized patched RTL, for the new registers' clocks")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", required=True, help="the release's prefix of new net names")
    parser.add_argument("--title", required=True, help="the first comment of the written netlist")
    arguments = parser.parse_args()

    _, directions = read_liberty(arguments.liberty)
    text = open(arguments.netlist).read()
    module_start = text.index("module ")
    body_start = text.index(";", module_start) + 1
    end = text.rindex("endmodule")
    if text.count("\nmodule ") + text.startswith("module ") > 1:
        fail(f"{arguments.netlist} holds more than one module")

    # Ports and wires
    inputs = set()
    outputs = set()
    for kind, high, low, names in re.findall(r"^  (input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                             text[body_start:end], re.M):
        if kind == "inout":
            fail("an inout port is not handled")
        for name in (part.strip() for part in names.split(",")):
            bits = [name] if not high else [f"{name}[{index}]" for index in
                                             range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    wires = set(re.findall(r"^  wire (\w+);\n", text[body_start:end], re.M))
    if re.search(r"^  wire \[", text[body_start:end], re.M) or re.search(r"^  assign ", text[body_start:end], re.M):
        fail("vector wires and assignments are not handled")

    # Instances
    instances = {}
    spans = {}
    order = []
    for match in STATEMENT.finditer(text, body_start, end):
        master, name, pin_text = match.groups()
        if master in ("input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = dict(PIN.findall(pin_text))
        if len(pins) != pin_text.count("."):
            fail(f"cannot read the pins of {name}")
        if master not in directions:
            fail(f"no Liberty cell {master} for {name}")
        instances[name] = Instance(master, name, pins, match.span())
        spans[name] = match.span()
        order.append(name)
    statements = sum(1 for line in text[body_start:end].splitlines() if re.match(r"^  [A-Za-z_]\w* [\\A-Za-z_]", line)
                     and not re.match(r"^  (input|output|wire) ", line))
    if statements != len(instances):
        fail(f"read {len(instances)} instances of {statements} statements")
    log(f"read {len(instances)} instances and {len(wires)} wires")

    def is_output(master, pin):
        return directions[master].get(pin) == "output"

    # Loads and drivers of scalar nets
    drivers = {}
    loads = collections.defaultdict(set)
    for name, instance in instances.items():
        for pin, net in instance.pins.items():
            if net.startswith("{"):
                continue
            if is_output(instance.master, pin):
                drivers[net] = (name, pin)
            else:
                loads[net].add((name, pin))

    def reference(words, line):
        kind = words[0]
        if kind == "net" and len(words) == 2:
            net = words[1]
            if net not in wires and net not in inputs and net not in outputs:
                fail(f"no net {net}: {line}")
            return net
        if kind in ("pin", "new") and len(words) == 3:
            instance = instances.get(words[1])
            if instance is None or words[2] not in instance.pins:
                fail(f"no pin {words[1]}/{words[2]}: {line}")
            net = instance.pins[words[2]]
            if net.startswith("{"):
                fail(f"a bus pin is not handled: {line}")
            return net
        if kind == "port" and len(words) == 2:
            if words[1] not in inputs and words[1] not in outputs:
                fail(f"no port {words[1]}: {line}")
            return words[1]
        fail(f"cannot read the reference: {line}")

    def connect(instance, pin, net):
        old = instance.pins.get(pin)
        if old is not None and not old.startswith("{"):
            loads[old].discard((instance.name, pin))
        instance.pins[pin] = net
        instance.changed = True
        loads[net].add((instance.name, pin))
        return old

    lines = [line.split() for line in open(arguments.patch).read().splitlines() if line.strip()]
    new_cells = []
    new_wires = []
    for words in lines:
        if words[0] != "cell":
            continue
        if len(words) != 3:
            fail(f"cannot read {' '.join(words)}")
        name, master = words[1], words[2]
        if name in instances:
            fail(f"the new cell {name} exists")
        if master not in directions:
            fail(f"no Liberty cell {master}")
        instance = Instance(master, name, {}, None)
        instance.changed = True
        for pin in sorted(pin for pin in directions[master] if is_output(master, pin)):
            net = f"{arguments.prefix}_net_{len(new_wires) + 1}"
            new_wires.append(net)
            wires.add(net)
            instance.pins[pin] = net
            drivers[net] = (name, pin)
        instances[name] = instance
        new_cells.append(name)

    touched = []
    for words in lines:
        if words[0] == "cell":
            continue
        line = " ".join(words)
        if words[0] == "move":
            # every load of a release pin's net, but the new cells', moves to another net
            if len(words) < 6 or words[1] not in instances or instances[words[1]].span is None:
                fail(f"cannot read {line}")
            old = reference(["pin", words[1], words[2]], line)
            if not is_output(instances[words[1]].master, words[2]):
                fail(f"not an output pin: {line}")
            net = reference(words[3:], line)
            moved = sorted(load for load in loads[old] if load[0] not in new_cells)
            if not moved and old not in outputs:
                fail(f"the net of {words[1]}/{words[2]} has no load to move: {line}")
            if old in outputs:
                fail(f"a net that drives a port is not moved: {line}")
            for name, pin in moved:
                connect(instances[name], pin, net)
            touched.append(old)
            continue
        if words[0] not in ("connect", "rewire") or len(words) < 4:
            fail(f"cannot read {line}")
        instance = instances.get(words[1])
        if instance is None:
            fail(f"no cell {words[1]}: {line}")
        if (words[0] == "connect") != (instance.span is None):
            fail(f"{words[0]} on a {'release' if instance.span else 'new'} cell: {line}")
        if words[0] == "rewire" and words[2] not in instance.pins:
            fail(f"no pin {words[1]}/{words[2]}: {line}")
        if is_output(instance.master, words[2]):
            fail(f"an output pin: {line}")
        old = connect(instance, words[2], reference(words[3:], line))
        if words[0] == "rewire":
            touched.append(old)
    # The patch leaves a new register's clock to the layout, which hangs it on a clock tree leaf;
    # here it takes the clock port that the synthesized patched RTL gives it.
    patched = Netlist(arguments.patched_synth)
    for name in new_cells:
        instance = instances[name]
        if KEPT.match(instance.master) and "CLK" not in instance.pins:
            net = patched.cells.get(name, (None, {}))[1].get("CLK")
            if net not in inputs:
                fail(f"the new register {name} has no clock port in {arguments.patched_synth}")
            connect(instance, "CLK", net)
    for name in new_cells:
        missing = [pin for pin in directions[instances[name].master] if pin not in instances[name].pins]
        if missing:
            fail(f"the new cell {name} leaves {', '.join(missing)} open")
    log(f"{len(new_cells)} cells added, {len(touched)} pins rewired or nets moved")

    # Remove the gates left dead, as the ECO stage does
    def dead(instance):
        if KEPT.match(instance.master):
            return False
        for pin, net in instance.pins.items():
            if is_output(instance.master, pin) and (net in outputs or loads.get(net)):
                return False
        return True

    removed = []
    work = [drivers[net][0] for net in touched if net in drivers]
    new_set = set(new_cells)
    while work:
        name = work.pop()
        instance = instances.get(name)
        if instance is None or name in new_set or not dead(instance):
            continue
        for pin, net in instance.pins.items():
            if is_output(instance.master, pin):
                drivers.pop(net, None)
            else:
                loads[net].discard((name, pin))
                if net in drivers:
                    work.append(drivers[net][0])
        del instances[name]
        removed.append(name)
    # A declared net that nothing reads or drives any more is no longer declared
    dropped = {net for net in wires - set(new_wires) if net not in drivers and not loads.get(net)}
    log(f"{len(removed)} dead cells removed, {len(dropped)} wires dropped")

    # Write the netlist: unchanged text as it stands, changed statements written again, removed
    # statements and dropped wires left out, the new wires after the declared ones and the new cells
    # ahead of endmodule
    def statement(instance):
        pins = ",\n".join(f"    .{pin}({net})" for pin, net in instance.pins.items())
        return f"  {instance.master} {escaped(instance.name)} (\n{pins}\n  );\n"

    edits = []
    for name in order:
        instance = instances.get(name)
        if instance is None:
            edits.append((spans[name], ""))
        elif instance.changed:
            edits.append((instance.span, statement(instance)))
    last_wire = body_start
    for match in re.finditer(r"^  wire (\w+);\n", text[body_start:end], re.M):
        last_wire = body_start + match.end()
        if match.group(1) in dropped:
            edits.append(((body_start + match.start(), body_start + match.end()), ""))
    # the new wires follow the declared ones, ahead of any statement that reads them
    edits.append(((last_wire, last_wire), "".join(f"  wire {net};\n" for net in new_wires)))
    edits.sort()
    out = [f"/* {arguments.title}, written by flow/eco_netlist.py with the patch "
           f"{os.path.basename(arguments.patch)} */\n"]
    position = 0
    for (start, stop), replacement in edits:
        if start < position:
            fail("overlapping edits")
        out.append(text[position:start])
        out.append(replacement)
        position = stop
    out.append(text[position:end])
    out.extend(statement(instances[name]) for name in new_cells)
    out.append(text[end:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(out))

    kinds = collections.Counter(instances[name].master for name in new_cells)
    report = {
        "netlist": arguments.netlist,
        "patch": arguments.patch,
        "cells_added": len(new_cells),
        "registers_added": sorted(name for name in new_cells if KEPT.match(instances[name].master)),
        "pins_rewired": len(touched),
        "cells_removed": sorted(removed),
        "wires_dropped": len(dropped),
        "masters_added": dict(sorted(kinds.items())),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
