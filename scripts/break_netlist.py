#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import re
import sys

SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one XOR2 or XNOR2 gate turned into the other.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=0,
                        help="which of the XOR2 and XNOR2 gates to change, in file order")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the gate
    gate = re.compile(r"^(\s*)(XN?OR2)(\w+_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()", re.M)
    gates = list(gate.finditer(text))
    if args.index >= len(gates):
        sys.exit(f"break_netlist: {args.netlist} has {len(gates)} XOR2 and XNOR2 gates, no gate {args.index}")
    found = gates[args.index]

    # Swap its master, keeping drive strength and threshold
    kind = found.group(2)
    old_master = kind + found.group(3)
    new_master = SWAPS[kind] + found.group(3)
    text = text[:found.start(2)] + new_master + text[found.end(3):]
    print(f"break_netlist: gate {found.group(5)} changed from {old_master} to {new_master}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
