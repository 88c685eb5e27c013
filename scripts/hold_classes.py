#!/usr/bin/env python3
# Hold cells by class of path

import argparse
import collections
import csv
import re
import sys

SCENES = {
    "slow": ("functional", "SS"),
    "fast": ("functional", "FF"),
    "shift_slow": ("shift", "SS"),
    "shift_fast": ("shift", "FF"),
}


def unit(name):
    """Return the design unit of a pin, without indices and bit numbers."""
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name)
    parts = name.split("/")[0].split(".")
    kept = [re.sub(r"\[\d+\]", "", part) for part in parts[:3] if not part.endswith("$_DFF_P_")]
    return ".".join(re.sub(r"\$.*", "", part) for part in kept)


def path_class(row):
    mode, corner = SCENES[row["scene"]]
    end = row["end_kind"]
    if end == "flop.SI":
        kind = "scan chain hop"
    elif end == "sram":
        kind = "into an SRAM"
    elif end == "port":
        kind = "to an output"
    elif row["start_kind"] == "port":
        kind = "from an input"
    else:
        kind = "register to register"
    return mode, corner, kind, f"{row['launch_clock']} to {row['capture_clock']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("hold_classes: the table is empty")
    untraced = [row for row in rows if row["scene"] == "none"]
    traced = [row for row in rows if row["scene"] != "none"]
    origin = collections.Counter("port buffer" if row["cell"].startswith("input") else "hold repair" for row in rows)
    print(f"hold_classes: {len(rows)} delay cells ({', '.join(f'{n} {k}' for k, n in origin.items())}), "
          f"{len(untraced)} on no timed path")

    classes = collections.Counter(path_class(row) for row in traced)
    print(f"{'mode':<11} {'corner':<6} {'path':<22} {'clocks':<28} {'cells':>6}")
    for (mode, corner, kind, clocks), count in classes.most_common():
        print(f"{mode:<11} {corner:<6} {kind:<22} {clocks:<28} {count:>6}")

    print("hold_classes: units at the endpoints")
    units = collections.Counter((path_class(row)[2], unit(row["end"])) for row in traced)
    for (kind, name), count in units.most_common(args.top):
        print(f"  {count:>6}  {kind:<22} {name}")
    print("hold_classes: units at the startpoints")
    units = collections.Counter(unit(row["start"]) for row in traced)
    for name, count in units.most_common(args.top):
        print(f"  {count:>6}  {name}")


if __name__ == "__main__":
    main()
