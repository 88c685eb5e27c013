#!/usr/bin/env python3
# Flow and sign-off slack on the same endpoints

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCENES = {("func", "SS"): "slow", ("func", "FF"): "fast", ("shift", "SS"): "shift_slow", ("shift", "FF"): "shift_fast"}
REPORTS = {"setup": "max", "hold": "min"}
GROUPS = {
    "register": lambda name: not re.match(r"(tx|rx|eng|res|ring|scan)", name),
    "txa": lambda name: name.startswith("txa_"),
    "txb": lambda name: name.startswith("txb_"),
}


def worst_paths(report):
    """Return (slack in ps, endpoint pin) for every path in a sign-off timing report."""
    paths = []
    endpoint = None
    for line in report.read_text().splitlines():
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            endpoint = match[1]
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and endpoint:
            paths.append((1000 * float(match[1]), endpoint))
            endpoint = None
    if not paths:
        raise SystemExit(f"correlation: no path in {report}")
    return sorted(paths)


def pin_of(endpoint, report):
    """Name the D pin of a register endpoint as the report's path shows it."""
    if re.match(r"(tx|rx|eng|res|ring|scan)\w*(\[\d+\])?$", endpoint):
        return endpoint
    text = report.read_text()
    match = re.search(re.escape(endpoint) + r"/(\w+) \(", text)
    if not match:
        raise SystemExit(f"correlation: no pin of {endpoint} in {report}")
    return f"{endpoint}/{match[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_run", type=Path)
    parser.add_argument("--flow-db", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    rows = []
    for mode, corner in SCENES:
        for check, delay in REPORTS.items():
            report = args.signoff_run / "timing" / mode / corner / f"{check}.rpt"
            if not report.exists():
                raise SystemExit(f"correlation: {report} is missing")
            paths = worst_paths(report)
            for group, member in GROUPS.items():
                if mode == "shift" and group != "register":
                    continue
                chosen = [path for path in paths if member(path[1])]
                if not chosen:
                    raise SystemExit(f"correlation: no {group} path in {report}")
                slack, endpoint = chosen[0]
                rows.append([mode, corner, check, group, pin_of(endpoint, report), slack, SCENES[(mode, corner)], delay])
    print(f"correlation: {len(rows)} endpoints from {args.signoff_run}")

    args.work.mkdir(parents=True, exist_ok=True)
    listing = args.work / "endpoints.tsv"
    listing.write_text("".join(f"{row[6]}\t{row[7]}\t{row[4]}\n" for row in rows))
    output = args.work / "flow_slack.tsv"
    environment = {"CORRELATE_DB": args.flow_db, "CORRELATE_SPEF": args.flow_spef,
                   "CORRELATE_LIST": str(listing), "CORRELATE_OUT": str(output)}
    command = " ".join(f"{key}={value}" for key, value in environment.items()) + f" {args.router} flow/correlate.tcl"
    print(f"correlation: {command}")
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("correlation: the flow's timing run failed")
    flow = [float(line.split("\t")[3]) for line in output.read_text().splitlines()]
    if len(flow) != len(rows):
        raise SystemExit(f"correlation: {len(flow)} flow slacks for {len(rows)} endpoints")

    lines = ["=====  ======  =====  ========  ==========================================================  ========  ========  ======",
             "Mode   Corner  Check  Group     Endpoint                                                    Sign-off  Flow      Diff",
             "=====  ======  =====  ========  ==========================================================  ========  ========  ======"]
    for row, flow_slack in zip(rows, flow):
        mode, corner, check, group, pin, slack = row[:6]
        lines.append(f"{mode:<5}  {corner:<6}  {check:<5}  {group:<8}  {pin[:58]:<58}  {slack:8.2f}  {flow_slack:8.2f}  {slack - flow_slack:+6.2f}")
    lines.append(lines[0])
    table = "\n".join(lines) + "\n"
    print(table)
    worst = min(slack - flow_slack for row, flow_slack in zip(rows, flow) for slack in [row[5]])
    print(f"correlation: sign-off reads at worst {worst:+.2f} ps against the flow")
    if args.output:
        args.output.write_text(table)


if __name__ == "__main__":
    main()
