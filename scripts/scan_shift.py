#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re

from checklib import ROOT, THREADS, CheckError, cell_outputs, kit_cell_models, parse_netlist, run, run_check, \
    tool_command

TOP = "terrapin_lar"
CHAINS = 20
CHAIN_CLOCKS = {**{chain: "core_clk" for chain in range(17)}, 17: "rxa_clk", 18: "rxb_clk", 19: "ring_clk"}
CHAIN_LIMIT = 2000
EXTRA_CYCLES = 256


def trace_back(net, drivers, aliases, clock_pin=False):
    """Walk from a net back through buffers, inverters and clock gates; return (start, inversions, cells)."""
    inversions = 0
    cells = []
    for _ in range(10000):
        net = aliases.get(net, net)
        if net not in drivers:
            return net, inversions, cells
        cell, name, pin, pins = drivers[net]
        cells.append((cell, name, pin, pins))
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            net = pins["A"]
            inversions += 1
        elif clock_pin and cell.startswith("ICG"):
            net = pins["CLK"]
        else:
            return net, inversions, cells
    raise CheckError(f"no end found behind net {net}")


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    netlist = check.need(ROOT / args.netlist, "netlist")
    model = check.need(ROOT / "tb" / "fakeram_256x64_model.sv", "SRAM model")
    bench = check.need(ROOT / "scripts" / "scan_shift_tb.sv", "bench")
    simulator = tool_command("SIMULATOR")

    # Read the netlist
    cells = kit_cell_models(check)
    outputs = cell_outputs(cells)
    outputs["fakeram_256x64"] = {"rd_out"}
    instances, aliases = parse_netlist(netlist, TOP)
    check.say(f"{len(instances)} instances read")
    drivers = {}
    scan_flops = {}
    for cell, name, pins in instances:
        if cell not in outputs:
            raise CheckError(f"{name} is a {cell}, which has no cell model")
        for pin in outputs[cell]:
            if pin in pins and not pins[pin].startswith("{"):
                drivers[pins[pin]] = (cell, name, pin, pins)
        if cell.startswith("SDF"):
            scan_flops[name] = (cell, pins)
    check.say(f"{len(scan_flops)} scan flops")
    if not scan_flops:
        raise CheckError("the netlist has no scan flops, so its chains are not stitched")

    # Trace each chain from scan_out back to scan_in
    lengths = []
    inverted = []
    seen = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        while True:
            start, steps, path = trace_back(net, drivers, aliases)
            inversions += steps
            if start == f"scan_in[{chain}]":
                break
            if not path or not path[-1][0].startswith("SDF") or path[-1][2] != "QN":
                driver = path[-1][:2] if path else "no driver"
                raise CheckError(f"chain {chain} stops at net {start}, driven by {driver}")
            cell, name, _, pins = path[-1]
            if name in seen:
                raise CheckError(f"{name} stands on chains {seen[name]} and {chain}")
            seen[name] = chain
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
            if net is None:
                raise CheckError(f"{name} has no scan input connection")
        flops.reverse()

        # Check the chain's clock
        clocks = set()
        for name in flops:
            source, _, _ = trace_back(scan_flops[name][1]["CLK"], drivers, aliases, clock_pin=True)
            clocks.add(source)
        if clocks != {CHAIN_CLOCKS[chain]}:
            check.miss(f"chain {chain} is clocked by {sorted(clocks)}, not {CHAIN_CLOCKS[chain]} alone")
        check.say(f"chain {chain}: {len(flops)} flops on {CHAIN_CLOCKS[chain]}, "
                  f"{'inverting' if inversions % 2 else 'not inverting'}")
        lengths.append(len(flops))
        inverted.append(inversions % 2)

    # Every scan flop must stand on a chain
    missing = sorted(set(scan_flops) - set(seen))
    if missing:
        check.miss(f"{len(missing)} scan flops stand on no chain, such as {missing[0]}")
    check.figure("scan_flops", len(scan_flops))
    check.figure("scan_flops_off_chain", len(missing), high=0)
    check.figure("scan_longest_chain", max(lengths), high=CHAIN_LIMIT)
    if min(lengths) == 0:
        raise CheckError("a chain holds no flop")

    # Write the bench's chain table
    cycles = max(lengths) + EXTRA_CYCLES
    (check.work / "chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};\n")
    file_list = check.work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*cells, model, netlist, bench]) + "\n")

    # Shift the pattern through every chain
    log = check.work / "simulation.log"
    code = run(check, [*simulator, "sim", "-f", file_list, "--top", "scan_shift_tb", "--seed", args.seed,
                       "-nospecify", "--timescale", "1ns/1ps", "--threads", THREADS, f"+incdir+{check.work}"],
               log, args.timeout)
    text = log.read_text()
    results = {}
    for line in text.splitlines():
        match = re.match(r"RESULT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("RESULT") and line != "RESULT done":
            raise CheckError(f"unparsed result line: {line}")
    if "RESULT done" not in text or len(results) != CHAINS:
        raise CheckError(f"the simulation ended early (exit {code}), see {log}")
    if code != 0:
        raise CheckError(f"the simulator exited with {code}, see {log}")

    bad_chains = 0
    for chain, (length, compared, mismatches, unknowns) in sorted(results.items()):
        if length != lengths[chain] or compared != cycles + 1 - length:
            raise CheckError(f"chain {chain}: the bench compared {compared} bits of a {length}-flop chain")
        if mismatches or unknowns:
            bad_chains += 1
            check.miss(f"chain {chain}: {mismatches} wrong and {unknowns} unknown bits of {compared} at scan_out")
    check.say(f"{cycles} shift cycles, {sum(item[1] for item in results.values())} bits compared")
    check.figure("scan_chains_failing", bad_chains, high=0)


if __name__ == "__main__":
    run_check("scan_shift", body)
