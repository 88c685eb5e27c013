#!/usr/bin/env python3
# Region density

import argparse
import glob
import os
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    # Read cell sizes
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fakeram_256x64.lef"))
    sizes = read_sizes(lefs)
    if not sizes:
        sys.exit("region_density: no cell sizes read")

    # Read the die and the placed components
    units = None
    die = None
    cells = []
    with open(args.def_file) as layout:
        in_components = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", line)]
                xs = points[0::2]
                ys = points[1::2]
                die = (max(xs) - min(xs)) / units
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    cells.append((match.group(2), float(match.group(4)) / units, float(match.group(5)) / units))
    if units is None or die is None or not cells:
        sys.exit("region_density: the DEF has no units, die or placed components")

    # Sum the area of each region of the L
    half = die / 2.0
    regions = {"NW arm": [0.0, 0.0, 0.0], "NE quadrant": [0.0, 0.0, 0.0], "SE arm": [0.0, 0.0, 0.0]}
    missing = set()
    for master, x, y in cells:
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        east = x + width / 2 >= half
        north = y + height / 2 >= half
        name = "NW arm" if not east else ("NE quadrant" if north else "SE arm")
        if master.startswith("fakeram"):
            regions[name][1] += width * height
        elif master.startswith("TAPCELL"):
            regions[name][2] += width * height
        else:
            regions[name][0] += width * height
    if missing:
        sys.exit(f"region_density: no size for {sorted(missing)[:5]}")

    # Print the density of each region, macros taken out of its area
    for name, (cell_area, macro_area, tap_area) in regions.items():
        free = half * half - macro_area
        print(f"region {name:12s} cells {cell_area:9.1f} um2 macros {macro_area:8.1f} um2 "
              f"density {100 * (cell_area + tap_area) / free:5.1f}% of {free:8.1f} um2")


if __name__ == "__main__":
    main()
