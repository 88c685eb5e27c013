#!/usr/bin/env python3
# Four-state reset check of the control outputs

import argparse
import re

from checklib import ROOT, THREADS, CheckError, kit_cell_models, run, run_check, tool_command

# Samples the bench must take, so that a run cut short never passes
MIN_CORE_SAMPLES = 3000
MIN_RING_SAMPLES = 250


def rtl_files(check, sources):
    listed = []
    for line in check.need(sources / "rtl" / "files.f", "file list").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            listed.append(check.need(sources / line, f"source {line}"))
    if not listed:
        raise CheckError("rtl/files.f lists no sources")
    return listed


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--sources", default=".", help="folder that holds rtl/ and tb/, such as a patched copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    check.name = f"reset_outputs_{args.view}"
    check.work = check.work.parent / check.name
    check.work.mkdir(exist_ok=True)

    # List the sources
    sources = ROOT / args.sources
    model = check.need(sources / "tb" / "fakeram_256x64_model.sv", "SRAM model")
    bench = check.need(ROOT / "scripts" / "reset_outputs_tb.sv", "bench")
    cells = kit_cell_models(check)
    if args.view == "rtl":
        design = rtl_files(check, sources)
    else:
        if not args.netlist:
            raise CheckError("--netlist is needed for the netlist view")
        design = [check.need(ROOT / args.netlist, "netlist")]
    file_list = check.work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*cells, model, *design, bench]) + "\n")

    # Simulate in four states from an unknown start
    simulator = tool_command("SIMULATOR")
    log = check.work / "simulation.log"
    code = run(check, [*simulator, "sim", "-f", file_list, "--top", "reset_outputs_tb", "--seed", args.seed,
                       "-nospecify", "--timescale", "1ns/1ps", "--threads", THREADS], log, args.timeout)

    # Read the results
    results = {}
    errors = 0
    for line in log.read_text().splitlines():
        if line.startswith("RESULT"):
            match = re.match(r"RESULT (\w+) (\d+)$", line)
            if not match:
                raise CheckError(f"unparsed result line: {line}")
            results[match.group(1)] = int(match.group(2))
        elif re.match(r"(ERROR|%Error|Error)\b", line):
            errors += 1
            if errors <= 5:
                check.say(line)
    expected = {"unknown_control_outputs", "core_samples", "ring_samples"}
    if set(results) != expected:
        raise CheckError(f"the bench ended without its results (exit {code}), see {log}")
    if results["core_samples"] < MIN_CORE_SAMPLES or results["ring_samples"] < MIN_RING_SAMPLES:
        raise CheckError(f"the bench took only {results['core_samples']} core and {results['ring_samples']} "
                         f"ring samples")
    if code != 0 and not results["unknown_control_outputs"]:
        raise CheckError(f"the simulator exited with {code} without an unknown output, see {log}")

    check.figure("core_samples", results["core_samples"])
    check.figure("ring_samples", results["ring_samples"])
    check.figure(f"unknown_control_outputs_{args.view}", results["unknown_control_outputs"], high=0)


if __name__ == "__main__":
    run_check("reset_outputs", body)
