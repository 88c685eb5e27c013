#!/usr/bin/env python3
"""Terrapin-LAR broken abstracts for the abstract check."""

import sys


def obstruction_layer(lines, layer):
    """Return the index of a layer's line in the obstruction section."""
    start = lines.index("  OBS")
    return lines.index(f"    LAYER {layer} ;", start)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("uncovered", "notch", "approach"):
        sys.exit("usage: handoff_break_lef.py uncovered|notch|approach LEF OUT_LEF")
    fault, source, target = sys.argv[1:]
    with open(source) as lef:
        lines = lef.read().splitlines()

    # Drop the first M3 obstruction, which leaves part of the L open
    if fault == "uncovered":
        index = obstruction_layer(lines, "M3") + 1
        print(f"handoff: broken LEF: removed {lines[index].strip()} on M3")
        del lines[index]

    # Add an M2 obstruction inside the notch
    if fault == "notch":
        index = obstruction_layer(lines, "M2")
        lines.insert(index + 1, "      RECT 10 10 20 20 ;")
        print("handoff: broken LEF: added an M2 obstruction at 10 10 20 20 in the notch")

    # Block the M5 channel between the notch edge and the pin rxa_valid
    if fault == "approach":
        pin = lines.index("  PIN rxa_valid")
        rect = next(line for line in lines[pin:] if line.split()[:1] == ["RECT"])
        x0, y0, x1 = (float(value) for value in rect.split()[1:4])
        index = obstruction_layer(lines, "M5")
        lines.insert(index + 1, f"      RECT {x0:g} {y0 - 0.05:g} {x1:g} {y0:g} ;")
        print(f"handoff: broken LEF: added an M5 obstruction at {x0:g} {y0 - 0.05:g} {x1:g} {y0:g} before rxa_valid")

    with open(target, "w") as lef:
        lef.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
