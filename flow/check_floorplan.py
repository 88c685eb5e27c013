#!/usr/bin/env python3
"""Floorplan targets of a placed Terrapin-LAR layout."""

import bisect
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7"))
LANE_SPAN = 35.0
TAP_RULE = 30.0
TOLERANCE = 0.002

failures = []


def check(ok, what):
    print(f"check_floorplan: {'pass' if ok else 'FAIL'}  {what}")
    if not ok:
        failures.append(what)


# Macros stand on the first M4 track at or above the core edge
M4_PITCH = 0.048


def settings():
    values = {}
    for line in (ROOT / "flow/settings.tcl").read_text().splitlines():
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            values[match[1]] = match[2]
    return values


def lef_sizes(paths):
    sizes, kinds = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                kinds[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, kinds


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                               re.search(r"DIEAREA(.*?);", text)[1])]
    rows = [(float(x) / dbu, float(y) / dbu, int(count) * float(step) / dbu)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            cells.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    pins = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r".*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            x0, y0, x1, y1, x, y = (int(value) for value in match.groups()[2:])
            pins[match[1].replace("\\", "")] = (match[2], (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section[1])) if section else set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section[1])) if section else set()
    return dbu, die, rows, cells, pins, supply_layers, signal_layers


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def main(def_path):
    config = settings()
    limits = tomllib.loads((ROOT / "signoff/terrapin_lar.limits.toml").read_text())
    lefs = os.environ.get("CELL_LEFS", " ".join(str(PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")))
    lefs = lefs.split() + [os.environ.get("MACRO_LEF", str(PLATFORM / "lef/fakeram_256x64.lef"))]
    sizes, kinds = lef_sizes(lefs)
    dbu, die, rows, cells, pins, supply_layers, signal_layers = read_def(def_path)
    print(f"check_floorplan: {def_path}: {len(cells)} cells, {len(pins)} pins")

    # Outline
    side = max(x for x, _ in die)
    half = side / 2
    # The floorplan trims the margin in rows, so the lowest row gives it
    margin = min(y for _, y, _ in rows)
    check(float(config["smallest_core_margin"]) - TOLERANCE <= margin <= float(config["core_margin"]) + TOLERANCE,
          f"core margin {margin:.2f} um from {config['smallest_core_margin']} to {config['core_margin']} um")
    halo = float(config["macro_halo"])
    check(sorted(die) == sorted([(half, 0), (side, 0), (side, side), (0, side), (0, half), (half, half)]),
          f"die is a square of {side:.2f} um with its south-west quarter notched out")

    def in_core(x, y):
        inside = margin - TOLERANCE <= x <= side - margin + TOLERANCE and margin - TOLERANCE <= y <= side - margin + TOLERANCE
        return inside and not (x < half + margin - TOLERANCE and y < half + margin - TOLERANCE)

    # Macros
    macros = [cell for cell in cells if kinds.get(cell[1], "").startswith("BLOCK")]
    check(len(macros) == 8, f"eight SRAM macros ({len(macros)} found)")
    boxes = []
    banks = {}
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
        bank = re.search(r"bank\D*(\d+)", name)
        part = re.search(r"u_(low|high)", name)
        if bank and part:
            banks.setdefault(int(bank[1]), {})[part[1]] = (x / dbu, y / dbu, width, orient)
    check(all(cell[4] in ("N", "FN") for cell in macros), "macros are R0 or MY, never turned by 90 degrees")
    check(len(banks) == 4 and all(len(pair) == 2 for pair in banks.values()), "four bank pairs of a low and a high half")
    for bank, pair in sorted(banks.items()):
        low, high = pair.get("low"), pair.get("high")
        if not (low and high):
            continue
        channel = high[0] - (low[0] + low[2])
        check(low[3] == "FN" and high[3] == "N" and channel >= 10 - TOLERANCE and abs(low[1] - high[1]) < TOLERANCE,
              f"bank {bank}: low half MY on the left, high half R0 on the right, channel {channel:.2f} um")
    check(margin - TOLERANCE <= min(box[1] for box in boxes) < margin + M4_PITCH and all(in_core(box[0], box[1]) and in_core(box[2], box[3]) and box[0] >= half + margin - TOLERANCE
                                                        for box in boxes),
          "bank array stands on the south core edge inside the south-east arm")
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", Path(os.environ.get("TECH_LEF", PLATFORM / "lef/asap7_tech_1x_201209.lef")).read_text())[1])
    check(all(x % round(grid * dbu) == 0 and y % round(grid * dbu) == 0 for _, _, x, y, _ in macros), f"macros on the {grid} um manufacturing grid")
    overlaps = [(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
    check(not overlaps, "macros do not overlap")

    # Standard cells, keep-outs and utilization
    standard = [cell for cell in cells if not kinds.get(cell[1], "").startswith("BLOCK")]
    taps = [cell for cell in standard if "WELLTAP" in kinds.get(cell[1], "")]
    outside = [cell[0] for cell in standard if not in_core(cell[2] / dbu, cell[3] / dbu)
               or not in_core(cell[2] / dbu + sizes[cell[1]][0], cell[3] / dbu + sizes[cell[1]][1])]
    check(not outside, f"every cell inside the L-shaped core ({len(outside)} outside, such as {outside[:3]})")
    kept_out = []
    for name, master, x, y, _ in standard:
        left, bottom = x / dbu, y / dbu
        right, top = left + sizes[master][0], bottom + sizes[master][1]
        for box in boxes:
            if left < box[2] + halo - TOLERANCE and box[0] - halo + TOLERANCE < right and bottom < box[3] + halo - TOLERANCE and box[1] - halo + TOLERANCE < top:
                kept_out.append(name)
                break
    check(not kept_out, f"no cell within the {halo} um macro halo ({len(kept_out)} inside, such as {kept_out[:3]})")

    core_area = (side - 2 * margin) ** 2 - half ** 2
    fill = [cell for cell in standard if "SPACER" in kinds.get(cell[1], "")]
    placed = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in standard if "SPACER" not in kinds.get(cell[1], ""))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    growth = 0.0
    for cell in standard:
        twin = re.sub(r"^DFF([HL])QN(x\d+)", r"SDF\1\2", cell[1])
        if twin != cell[1] and twin in sizes:
            growth += (sizes[twin][0] - sizes[cell[1]][0]) * sizes[cell[1]][1]
    target = 100 * float(config["target_utilization"])
    utilization = 100 * (placed + macro_area) / core_area
    scanned = 100 * (placed + growth + macro_area) / core_area
    print(f"check_floorplan: core {core_area:.0f} um2, cells {placed:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {utilization:.1f}% as placed, {scanned:.1f}% with scan flops")
    if fill:
        check(abs(utilization - target) <= 1.0, f"utilization of the filled layout {utilization:.1f}% within 1 point of {target:.0f}%")
    else:
        check(abs(scanned - target) <= 2.0, f"utilization with scan flops {scanned:.1f}% within 2 points of {target:.0f}%")

    # Taps
    by_row = {}
    for name, master, x, y, _ in taps:
        by_row.setdefault(round(y / dbu, 3), []).append(x / dbu + sizes[master][0] / 2)
    for row in by_row.values():
        row.sort()
    segments = {}
    for x, y, length in rows:
        segments.setdefault(round(y, 3), []).append((x, x + length))

    def segment(row, x):
        return next(((start, end) for start, end in segments.get(row, []) if start - TOLERANCE <= x <= end + TOLERANCE), None)

    def nearest(row, x):
        span = segment(row, x)
        found = by_row.get(row, [])
        at = bisect.bisect_left(found, x)
        near = [found[index] for index in (at - 1, at) if 0 <= index < len(found)]
        near = [tap for tap in near if span and span[0] - TOLERANCE <= tap <= span[1] + TOLERANCE]
        return min((abs(tap - x) for tap in near), default=float("inf"))

    pitch = float(sizes[taps[0][1]][1]) if taps else 0.27
    far, worst = [], 0.0
    for name, master, x, y, _ in standard:
        if "WELLTAP" in kinds.get(master, ""):
            continue
        row, centre = round(y / dbu, 3), x / dbu + sizes[master][0] / 2
        own = nearest(row, centre)
        below = min(own, nearest(round(row - pitch, 3), centre))
        above = min(own, nearest(round(row + pitch, 3), centre))
        distance = max(below, above)
        worst = max(worst, distance)
        if distance > TAP_RULE:
            far.append(name)
    check(not far, f"every cell within {TAP_RULE:.0f} um of a tap along both wells (worst {worst:.1f} um, {len(far)} beyond)")

    # Pin sides
    def on(pin, edge, layer, low, high):
        if pin not in pins:
            return False
        pin_layer, x, y = pins[pin]
        place = {"north": (y, side, x), "east": (x, side, y), "west": (x, 0, y),
                 "notch_south": (y, half, x), "notch_west": (x, half, y)}[edge]
        return pin_layer == layer and abs(place[0] - place[1]) < 0.5 and low - TOLERANCE <= place[2] <= high + TOLERANCE

    eighth = side / 8
    widths = {"eng_valid": 1, "eng_ready": 1, "eng_key": 128, "eng_profile": 22, "eng_tag": 10,
              "res_valid": 1, "res_ready": 1, "res_data": 128, "res_tag": 10}
    misplaced = []
    for pin in pins:
        stem = pin.split("[")[0]
        if stem in ("VDD", "VSS"):
            if pins[pin][0] != limits["routing"]["top_supply_layer"]:
                misplaced.append(pin)
        elif stem in widths:
            index = bit(pin) // widths[stem]
            edge, layer = ("north", "M5") if stem.startswith("eng") else ("east", "M4")
            if not on(pin, edge, layer, index * eighth, (index + 1) * eighth):
                misplaced.append(pin)
        elif stem.startswith(("rxa_", "txa_")):
            if not on(pin, "notch_south", "M5", half - LANE_SPAN, half):
                misplaced.append(pin)
        elif stem.startswith(("rxb_", "txb_")):
            if not on(pin, "notch_west", "M4", half - LANE_SPAN, half):
                misplaced.append(pin)
        elif stem.startswith(("core_", "ring_", "scan_")):
            if not on(pin, "west", pins[pin][0], half, side):
                misplaced.append(pin)
        else:
            misplaced.append(pin)
    check(not misplaced, f"every pin on its interface's edge and layer ({len(misplaced)} not, such as {misplaced[:4]})")
    for lane, coordinate in (("a", 1), ("b", 2)):
        rx = [pins[pin][coordinate] for pin in pins if pin.startswith(f"rx{lane}_")]
        tx = [pins[pin][coordinate] for pin in pins if pin.startswith(f"tx{lane}_")]
        check(rx and tx and max(tx) < min(rx), f"lane {lane.upper()}: RX pins next to the inner corner, TX beside them")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    number = lambda layer: int(layer.lstrip("M"))
    check(config["signal_layers"].split("-")[1] == top_layer and number(config["clock_layers"].split("-")[1]) <= number(top_layer),
          f"signal and clock layers end at {top_layer}")
    check(f"-pins {top_supply}" in (ROOT / "flow/pdn.tcl").read_text() and max(map(number, supply_layers), default=0) <= number(top_supply),
          f"supply pins on {top_supply} and no supply wire above it")
    check(max(map(number, signal_layers), default=0) <= number(top_layer), f"no signal wire above {top_layer}")

    if failures:
        print(f"check_floorplan: {len(failures)} of the targets missed")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
