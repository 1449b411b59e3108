#!/usr/bin/env python3
"""Block pins by edge"""
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?);", re.S | re.M)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
EDGES = {"north": 0, "west": 1, "east": 2, "south": 3}


def read_pins(path):
    """Die box, signal buses by edge and supply pin boxes by net and layer of a DEF"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pins: FAIL, cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"pins: FAIL, {path} gives no units or die area")
    units = float(units.group(1))
    die = [int(value) / units for value in area.groups()]
    start = text.find("\nPINS")
    end = text.find("END PINS")
    if start < 0 or end < 0:
        sys.exit(f"pins: FAIL, {path} has no PINS section")

    # Collect each pin's shapes at its placement
    buses = defaultdict(list)
    supplies = defaultdict(list)
    for name, net, body in PIN.findall(text[start:end]):
        placed = PLACED.search(body)
        if not placed:
            sys.exit(f"pins: FAIL, {name} is not placed")
        origin_x, origin_y = int(placed.group(1)) / units, int(placed.group(2)) / units
        for layer, x0, y0, x1, y1 in SHAPE.findall(body):
            box = (origin_x + int(x0) / units, origin_y + int(y0) / units,
                   origin_x + int(x1) / units, origin_y + int(y1) / units)
            if " USE POWER" in body or " USE GROUND" in body:
                supplies[net, layer].append(box)
            else:
                buses[re.sub(r"\[\d+\]$", "", name)].append((layer, box))

    # Place each bus on one edge, with its span along the edge
    rows = []
    for bus, shapes in buses.items():
        edges = set()
        for layer, (x0, y0, x1, y1) in shapes:
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            gaps = {"west": middle_x - die[0], "east": die[2] - middle_x,
                    "south": middle_y - die[1], "north": die[3] - middle_y}
            edges.add(min(gaps, key=gaps.get))
        if len(edges) != 1:
            sys.exit(f"pins: FAIL, {bus} lies on the {' and '.join(sorted(edges))} edges")
        edge = edges.pop()
        along = [(box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2 for _, box in shapes]
        layers = "/".join(sorted({layer for layer, _ in shapes}))
        rows.append((edge, min(along), bus, len(shapes), layers, max(along)))
    rows.sort(key=lambda row: (EDGES[row[0]], row[1]))
    return die, rows, dict(supplies)


def straps(boxes):
    """Count, widths, pitches and extent of a set of parallel straps"""
    upright = all(x1 - x0 <= y1 - y0 for x0, y0, x1, y1 in boxes)
    starts = sorted(box[0] if upright else box[1] for box in boxes)
    return {
        "count": len(boxes),
        "upright": upright,
        "widths": sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes}),
        "pitches": sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])}),
        "x": (min(box[0] for box in boxes), max(box[2] for box in boxes)),
        "y": (min(box[1] for box in boxes), max(box[3] for box in boxes)),
        "first": starts[0],
        "last": starts[-1],
    }


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_map.py FINAL.def")
    path = sys.argv[1]
    die, rows, supplies = read_pins(path)
    print(f"pins: {path}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Report each bus by edge
    print(f"{'edge':6s} {'pins':>5s} {'layer':6s} {'from um':>8s} {'to um':>8s}  bus")
    for edge, low, bus, count, layers, high in rows:
        print(f"{edge:6s} {count:5d} {layers:6s} {low:8.2f} {high:8.2f}  {bus}")

    # Report the supply pins
    for (net, layer), boxes in sorted(supplies.items()):
        summary = straps(boxes)
        print(f"supply {net} {layer}: {summary['count']} straps, width {'/'.join(map(str, summary['widths']))} um, "
              f"pitch {'/'.join(map(str, summary['pitches'])) or '-'} um, "
              f"x {summary['first']:.2f} to {summary['last']:.2f} um, "
              f"y {summary['y'][0]:.2f} to {summary['y'][1]:.2f} um")
    print(f"pins: {sum(row[3] for row in rows)} signal pins in {len(rows)} buses")


if __name__ == "__main__":
    main()
