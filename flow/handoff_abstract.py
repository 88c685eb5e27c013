#!/usr/bin/env python3
"""Terrapin-LAR abstract over the L."""

import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
LANE_PIN = re.compile(r"^(rx|tx)[ab]_")
DBU = 1000


def to_dbu(value):
    return round(float(value) * DBU)


def layer_clearance(tech_lef):
    """Return the minimum width of each routing layer, in database units."""
    width = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer in ROUTING_LAYERS and words[:1] == ["WIDTH"] and layer not in width:
                width[layer] = to_dbu(words[1])
    missing = [layer for layer in ROUTING_LAYERS if layer not in width]
    if missing:
        sys.exit(f"handoff: abstract: no width for {' '.join(missing)} in {tech_lef}")
    return width


def read_pins(lines):
    """Return (name, use, layer, box) for every pin shape of the macro."""
    shapes = []
    name = use = layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            name, use, layer = words[1], "SIGNAL", None
        elif name and words[:1] == ["USE"]:
            use = words[1]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            shapes.append((name, use, layer, tuple(to_dbu(value) for value in words[1:5])))
        elif name and words[:2] == ["END", name]:
            name = None
    return shapes


def subtract(intervals, hole):
    """Remove the interval hole from a sorted list of intervals."""
    result = []
    for low, high in intervals:
        if hole[1] <= low or hole[0] >= high:
            result.append((low, high))
            continue
        if hole[0] > low:
            result.append((low, hole[0]))
        if hole[1] < high:
            result.append((hole[1], high))
    return result


def cover(width, height, holes):
    """Return rectangles that cover the L outline apart from the holes."""
    half_x = width // 2
    half_y = height // 2
    edges = {0, half_x, width}
    for x0, y0, x1, y1 in holes:
        edges.update((max(0, min(width, x0)), max(0, min(width, x1))))
    edges = sorted(edges)

    # Cut the outline into columns between hole edges, then join equal neighbours
    rectangles = []
    open_spans = {}
    for x0, x1 in zip(edges, edges[1:]):
        spans = [(half_y, height)] if x1 <= half_x else [(0, height)]
        for hole in holes:
            if hole[0] <= x0 and hole[2] >= x1:
                spans = subtract(spans, (hole[1], hole[3]))
        spans = set(spans)
        for span in list(open_spans):
            if span not in spans:
                rectangles.append((open_spans.pop(span), span[0], x0, span[1]))
        for span in spans:
            open_spans.setdefault(span, x0)
    for span, start in open_spans.items():
        rectangles.append((start, span[0], width, span[1]))
    return sorted(rectangles)


def lane_approach(box, spacing, half_x, half_y):
    """Return the channel from the notch edge to a lane pin, or None if the pin is not on it."""
    x0, y0, x1, y1 = box
    if x1 <= half_x and half_y <= y0 <= half_y + DBU:
        return (x0 - spacing, half_y, x1 + spacing, y1)
    if y1 <= half_y and half_x <= x0 <= half_x + DBU:
        return (half_x, y0 - spacing, x1, y1 + spacing)
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_abstract.py TECH_LEF RAW_LEF OUT_LEF")
    tech_lef, raw_lef, out_lef = sys.argv[1:]
    # Keep one minimum width clear around each pin and its channel, which is also the minimum
    # spacing on every routing layer of the kit
    clearance = layer_clearance(tech_lef)
    with open(raw_lef) as lef:
        lines = lef.read().splitlines()

    # Find the outline and the pins
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    width, height = to_dbu(size[1]), to_dbu(size[3])
    half_x, half_y = width // 2, height // 2
    shapes = read_pins(lines)
    print(f"handoff: abstract: {width / DBU} by {height / DBU} um, notch {half_x / DBU} by {half_y / DBU} um, "
          f"{len(shapes)} pin shapes")

    # Open each pin and a channel in front of each lane pin
    holes = {layer: [] for layer in ROUTING_LAYERS}
    lanes = set()
    for name, use, layer, box in shapes:
        if layer not in holes:
            sys.exit(f"handoff: abstract: pin {name} has a shape on {layer}")
        space = clearance[layer]
        holes[layer].append((box[0] - space, box[1] - space, box[2] + space, box[3] + space))
        if use == "SIGNAL" and LANE_PIN.match(name):
            approach = lane_approach(box, space, half_x, half_y)
            if approach is None:
                sys.exit(f"handoff: abstract: lane pin {name} is not on a notch edge")
            holes[layer].append(approach)
            lanes.add(name)
    print(f"handoff: abstract: {len(lanes)} lane pins with an approach from the notch")

    # Replace the writer's obstructions with a cover of the L
    start = lines.index("  OBS")
    end = lines.index("  END", start)
    obstructions = ["  OBS"]
    for layer in ROUTING_LAYERS:
        rectangles = cover(width, height, holes[layer])
        print(f"handoff: abstract: {layer} {len(rectangles)} obstructions")
        obstructions.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rectangles:
            obstructions.append(f"      RECT {x0 / DBU:g} {y0 / DBU:g} {x1 / DBU:g} {y1 / DBU:g} ;")
    obstructions.append("  END")
    body = [line for line in lines[:start] + obstructions + lines[end + 1:] if not line.startswith("# generated-by")]
    with open(out_lef, "w") as lef:
        lef.write("\n".join(body) + "\n")
    print(f"handoff: abstract: wrote {out_lef}")


if __name__ == "__main__":
    main()
