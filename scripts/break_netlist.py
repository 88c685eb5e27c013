#!/usr/bin/env python3
# Netlist with one output gate inverted

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLEAR_PINS = ("RESETN", "SETN")
BUFFER_DRIVES = {"2", "3", "4", "5", "6f", "8", "10", "12", "16f", "24"}
INVERTER_DRIVES = {"1", "2", "3", "4", "5", "6", "8", "11", "13"}

instance_pattern = re.compile(r"^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
repeater_pattern = re.compile(r"^(BUF|INV)x(\w+?)_(ASAP7_75t_\w+)$")
flop_pattern = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def read_netlist(text):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("break_netlist: no module header")
    declared = {}
    for found in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        direction, high, low, name = found.groups()
        if high is None:
            declared[name] = (direction, [name])
        else:
            declared[name] = (direction, [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)])

    # Keep the port order of the header
    ports = [name.strip() for name in header.group(1).split(",")]
    outputs = [bit for name in ports if declared.get(name, ("", []))[0] == "output"
               for bit in declared[name][1]]
    inputs = {bit for name in ports if declared.get(name, ("", []))[0] == "input"
              for bit in declared[name][1]}

    instances = {}
    drivers = {}
    for found in instance_pattern.finditer(text, header.end()):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances[name] = (master, pins, found.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return outputs, inputs, instances, drivers


# Follow a net back through buffers and inverters
def back_through_repeaters(net, instances, drivers):
    while net in drivers:
        name = drivers[net]
        master, pins, _ = instances[name]
        if not repeater_pattern.match(master):
            return name
        net = pins.get("A")
    return net


def strength(drive):
    return int(drive.rstrip("f"))


# Take the other kind at the same drive, or the next stronger one that the kit has
def complement(master):
    kind, drive, library = repeater_pattern.match(master).groups()
    other, drives = ("INV", INVERTER_DRIVES) if kind == "BUF" else ("BUF", BUFFER_DRIVES)
    stronger = sorted((choice for choice in drives if strength(choice) >= strength(drive)), key=strength)
    return f"{other}x{stronger[0]}_{library}" if stronger else None


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the gate that drives one output turned into its complement.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    outputs, inputs, instances, drivers = read_netlist(text)
    print(f"break_netlist: {len(instances)} instances and {len(outputs)} output bits read from {args.netlist}")

    # Pick the first output that a repeater drives from a flop cleared by an input
    # The equivalence check matches registers freely and seldom builds a trace through unmatched
    # state. A flop that an input clears holds a known value in the first frame, so the changed
    # output differs there, whatever state the registers power up in.
    chosen = None
    for port in outputs:
        gate = drivers.get(port)
        if gate is None or not repeater_pattern.match(instances[gate][0]):
            continue
        flop = back_through_repeaters(port, instances, drivers)
        if flop not in instances or not flop_pattern.match(instances[flop][0]):
            continue
        clears = [back_through_repeaters(instances[flop][1][pin], instances, drivers)
                  for pin in CLEAR_PINS if pin in instances[flop][1]]
        clearing_inputs = [clear for clear in clears if clear in inputs]
        replacement = complement(instances[gate][0])
        if clearing_inputs and replacement:
            chosen = (port, gate, flop, clearing_inputs[0], replacement)
            break
    if chosen is None:
        sys.exit("break_netlist: no output is driven by a buffer or inverter from a flop that an input clears")
    port, gate, flop, clearing_input, replacement = chosen
    master, _, position = instances[gate]
    flop_name = flop.lstrip("\\")
    print(f"break_netlist: output {port} is driven by {gate} ({master}) from flop {flop_name}, "
          f"which {clearing_input} clears")

    # Swap the master, keeping drive and threshold
    text = text[:position] + replacement + text[position + len(master):]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"break_netlist: {gate} changed from {master} to {replacement}, written to {args.output}")


if __name__ == "__main__":
    main()
