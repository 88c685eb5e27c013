#!/usr/bin/env python3
# Equivalence run summary

import argparse
import json
import os
import sys

LISTED = 16


def main():
    parser = argparse.ArgumentParser(description="Summarize an equivalence run and judge its exit.")
    parser.add_argument("folder")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only on a difference with a trace (exit 1)")
    args = parser.parse_args()
    folder = args.folder
    with open(os.path.join(folder, "exit_code")) as handle:
        code = handle.read().strip()

    # Fall back to the log where eqcheck wrote no report
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "run.log")
    if not os.path.exists(report_path):
        print(f"equivalence: exit {code} and no report, the end of {log_path} follows")
        with open(log_path) as log:
            for line in log.readlines()[-20:]:
                print("  " + line.rstrip())
        sys.exit(1)
    with open(report_path) as handle:
        report = json.load(handle)

    # Verdict and size
    counted = report.get("counted", {})
    resources = report.get("resources", {})
    print(f"equivalence: {report.get('verdict')} (exit {code}) after {resources.get('wall_s', 0):.0f} s, "
          f"peak {resources.get('peak_rss_mb', 0) / 1024:.1f} GB")
    print(f"equivalence: {counted.get('outputs_compared', 0)} outputs and "
          f"{counted.get('box_pins_compared', 0)} macro pins compared, registers "
          f"{' against '.join(str(count) for count in counted.get('stores', []))}")
    for assumption in report.get("assumes", []):
        print(f"equivalence: assumes {assumption}")
    if code == "0":
        sys.exit(1 if args.expect_difference else 0)

    # Reasons, differing points and suspect cells
    if report.get("why"):
        print(f"equivalence: {report['why']}")
    for difference in report.get("comparison", {}).get("differences", [])[:LISTED]:
        controls = {name: value for name, value in difference.get("witness", {}).items()
                    if "[" not in name and not name.startswith("$")}
        print(f"  differs: {difference.get('golden')} (netlist {difference.get('candidate')}) "
              f"in frame {difference.get('frames')}, with "
              + ", ".join(f"{name}={value}" for name, value in sorted(controls.items())))
    diagnosis = report.get("diagnosis", {})
    failing = diagnosis.get("failing", [])
    if failing:
        print(f"equivalence: {diagnosis.get('failing_found', len(failing))} points differ, "
              f"the first {min(len(failing), LISTED)} by their netlist names:")
        for point in failing[:LISTED]:
            print(f"  {point.get('candidate')}  (reference {point.get('golden')})")
    with open(log_path) as log:
        for line in log:
            if "diagnosis: suspect" in line:
                print("  " + line.split("diagnosis: ", 1)[1].rstrip())

    # Only exit 1 shows a difference. Exit 2 is no answer, which proves nothing either way.
    if args.expect_difference and code == "2":
        print("equivalence: no answer, which does not show that the change was found")
    sys.exit(0 if args.expect_difference and code == "1" else 1)


if __name__ == "__main__":
    main()
