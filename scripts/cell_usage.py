#!/usr/bin/env python3
# Threshold mix and core utilization

import argparse
import re

from checklib import PLATFORM, ROOT, CheckError, run_check

SLVT_LIMIT_PCT = 35.0

# The core is sized for 53%. One 4.32 um step of the outline moves the figure by about 1.8 points,
# so a figure more than two steps below the target means an oversized core.
UTILIZATION_TARGET_PCT = 53.0
UTILIZATION_FLOOR_PCT = 50.0

CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
MACRO_LEF = PLATFORM / "lef" / "fakeram_256x64.lef"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def master_sizes(check, paths):
    sizes = {}
    for path in paths:
        text = check.need(path, f"LEF {path.name}").read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text,
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def inset_area(points, margin):
    """Area of a rectilinear polygon shrunk by a margin on every edge."""
    edges = list(zip(points, points[1:] + points[:1]))
    for (x0, y0), (x1, y1) in edges:
        if x0 != x1 and y0 != y1:
            raise CheckError("the die outline is not rectilinear")

    def inside(x, y):
        crossings = 0
        for (x0, y0), (x1, y1) in edges:
            if x0 == x1 and min(y0, y1) < y <= max(y0, y1) and x < x0:
                crossings += 1
        return crossings % 2 == 1

    def clearance(x, y):
        nearest = float("inf")
        for (x0, y0), (x1, y1) in edges:
            dx = max(min(x0, x1) - x, 0.0, x - max(x0, x1))
            dy = max(min(y0, y1) - y, 0.0, y - max(y0, y1))
            nearest = min(nearest, max(dx, dy))
        return nearest

    # Every edge of the shrunk outline lies on a line of the outline moved by the margin
    xs = sorted({x + offset for x, _ in points for offset in (-margin, margin)})
    ys = sorted({y + offset for _, y in points for offset in (-margin, margin)})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if inside(x, y) and clearance(x, y) >= margin - 1e-9:
                area += (right - left) * (top - bottom)
    return area


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    sizes = master_sizes(check, [*CELL_LEFS, MACRO_LEF])
    text = check.need(ROOT / args.def_file, "layout").read_text()

    # Read the outline and the rows
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise CheckError("the layout has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CheckError("the layout has no rows")
    site_width, site_height = sizes.get("asap7sc7p5t", (0.054, 0.27))

    # Find the core margin from the rows, which end on the core's west and east edges
    die_west = min(x for x, _ in points)
    die_east = max(x for x, _ in points)
    row_west = min(int(x) for _, x, _, _, _, _, _ in rows) / scale
    row_east = max(int(x) / scale + int(count) * int(step) / scale for _, x, _, count, _, step, _ in rows)
    margin = row_west - die_west
    if margin < 0 or abs((die_east - row_east) - margin) > site_width + 1e-6:
        raise CheckError(f"the rows leave {margin:.3f} um on the west and {die_east - row_east:.3f} um on the east")
    core_area = inset_area(points, margin)
    check.say(f"outline of {len(points)} corners, core margin {margin:.3f} um, core {core_area:.0f} um2")

    # Count the components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("the layout has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.M | re.S)
    if len(components) != int(section.group(1)):
        raise CheckError(f"read {len(components)} of {section.group(1)} components")
    cells = 0
    slvt = 0
    unplaced = 0
    area = 0.0
    macros = 0
    for name, master, rest in components:
        if master not in sizes:
            raise CheckError(f"{name} is a {master}, which no LEF defines")
        if not re.search(r"\b(PLACED|FIXED|FIRM|COVER)\b", rest):
            unplaced += 1
        width, height = sizes[master]
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        area += width * height
        if PHYSICAL.match(master):
            continue
        cells += 1
        if master == MACRO_LEF.stem:
            macros += 1
        elif master.endswith("_SL"):
            slvt += 1
    if unplaced:
        check.miss(f"{unplaced} components are not placed")
    check.say(f"{cells} cells ({macros} macros), {slvt} SLVT, {area:.0f} um2 of cells, taps and macros")

    check.figure("cells", cells)
    check.figure("slvt_cells", slvt)
    check.figure("slvt_pct", 100.0 * slvt / cells, high=SLVT_LIMIT_PCT, unit="%")
    check.figure("core_area_um2", core_area)
    check.figure("utilization_pct", 100.0 * area / core_area, low=UTILIZATION_FLOOR_PCT,
                 high=UTILIZATION_TARGET_PCT, unit="%")


if __name__ == "__main__":
    run_check("cell_usage", body)
