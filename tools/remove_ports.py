#!/usr/bin/env python3
# Netlist port removal

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some ports made into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Cut the names out of the module header
    header = re.search(r"\bmodule\s+\\?[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.netlist} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each output declaration into a wire, or drop it where the wire is declared already
    for port in args.ports:
        declaration = re.compile(r"^([ \t]*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
        found = declaration.search(text)
        if not found:
            sys.exit(f"remove_ports: {port} is not declared as an output on a line of its own")
        wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            replacement = ""
        else:
            replacement = f"{found.group(1)}wire {found.group(2) or ''}{port};\n"
        text = text[:found.start()] + replacement + text[found.end():]
        print(f"remove_ports: {port} is now an internal wire")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
