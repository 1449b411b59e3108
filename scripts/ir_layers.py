#!/usr/bin/env python3
"""Static drop by layer at the partitions' supply pins, from a sign-off ir folder."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SHEET = {"M5": 0.463}
CUT = {"V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}


def read_ohms(tcl_path):
    with open(tcl_path) as handle:
        for line in handle:
            if line.startswith("set ::so::ohms"):
                values = re.findall(r'"([^"]+)"', line)
                return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
            if line.startswith("set ::so::volts"):
                continue
    return {}


def read_volts(tcl_path):
    with open(tcl_path) as handle:
        for line in handle:
            if line.startswith("set ::so::volts"):
                return float(re.findall(r'"([^"]+)"', line)[0])
    return 0.7


def read_def_stacks(def_path):
    # Cut counts of each via master, then the cuts at each special via placement
    cuts = {}
    stacks = defaultdict(dict)
    section = None
    pending = ""
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("VIAS "):
                section = "vias"
                continue
            if text.startswith("END VIAS"):
                section = None
                continue
            if text.startswith("SPECIALNETS"):
                section = "special"
                continue
            if text.startswith("END SPECIALNETS"):
                break

            # A via definition may run over several lines, up to its semicolon
            if section == "vias" and (pending or text.startswith("- ")):
                pending += " " + text
                if not text.endswith(";"):
                    continue
                text = pending.strip()
                pending = ""
                name = text.split()[1]
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if layers and rowcol:
                    cuts[name] = (layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
                else:
                    rects = re.findall(r"RECT (V\d) ", text)
                    if rects:
                        cuts[name] = (rects[0], len(rects))
            elif section == "special":
                placed = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*;?$", text)
                if placed and placed.group(3) in cuts:
                    layer, count = cuts[placed.group(3)]
                    key = (int(placed.group(1)), int(placed.group(2)))
                    stacks[key][layer] = stacks[key].get(layer, 0) + count
    return stacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off ir folder (NET.tcl, NET.voltage.csv, NET.current.csv)")
    parser.add_argument("def_file", help="the top's DEF that sign-off solved")
    parser.add_argument("--pin-width", type=float, required=True, help="partition M5 supply pin width, um")
    parser.add_argument("--instances", default=r"u_port\d+", help="partition instance names, a regular expression")
    args = parser.parse_args()

    print(f"ir_layers: reading via stacks of {args.def_file}", file=sys.stderr)
    stacks = read_def_stacks(args.def_file)
    pattern = re.compile(rf"^{args.instances}$")

    for net in ("VDD", "VSS"):
        tcl = f"{args.ir_dir}/{net}.tcl"
        ohms = read_ohms(tcl)
        nominal = read_volts(tcl) if net == "VDD" else 0.0
        supply = read_volts(tcl)
        sheet = ohms.get("M5", SHEET["M5"])

        # Worst partition node and the top's own worst cell
        worst = None
        own = None
        with open(f"{args.ir_dir}/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                drop = abs(nominal - float(row["Voltage"]))
                if pattern.match(row["Instance"]):
                    if worst is None or drop > worst[0]:
                        worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
                elif own is None or drop > own[0]:
                    own = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
        drop, instance, centre_x, feed_y = worst
        print(f"ir_layers: {net} worst partition node {instance} at ({centre_x}, {feed_y})", file=sys.stderr)

        # Pin segments and stack currents around the feed row of that partition
        segments = defaultdict(list)
        vias = {}
        with open(f"{args.ir_dir}/{net}.current.csv") as handle:
            reader = csv.reader(handle)
            next(reader)
            for layer0, x0, y0, layer1, x1, y1, current in reader:
                x0 = float(x0)
                if abs(x0 - centre_x) > 80.0:
                    continue
                y0, x1, y1, current = float(y0), float(x1), float(y1), float(current)
                if abs(y0 - feed_y) > 6.0 and abs(y1 - feed_y) > 6.0:
                    continue
                if layer0 == "M5" and layer1 == "M5" and x0 == x1:
                    segments[round(x0, 3)].append((min(y0, y1), max(y0, y1), current))
                elif layer0 == "M5" and layer1 == "M6":
                    vias[(round(x0, 3), round(y0, 3))] = current

        # Follow each pin from the feed row to its nearest stack, on the side that carries the most current
        best = None
        for x, pieces in segments.items():
            for direction in (1, -1):
                y = min((end for piece in pieces for end in piece[:2]), key=lambda end: abs(end - feed_y))
                pin_drop = 0.0
                length = 0.0
                while (x, round(y, 3)) not in vias:
                    step = [piece for piece in pieces if (piece[0] if direction > 0 else piece[1]) == y]
                    if not step:
                        break
                    low, high, current = step[0]
                    pin_drop += current * sheet * (high - low) / args.pin_width
                    length += high - low
                    y = high if direction > 0 else low
                key = (x, round(y, 3))
                if key not in vias:
                    continue
                count = stacks.get((round(x * 1000), round(y * 1000)), {})
                stack_ohms = sum(ohms.get(layer, CUT[layer]) / count.get(layer, 1) for layer in ("V5", "V6", "V7"))
                stack_drop = vias[key] * stack_ohms
                if best is None or pin_drop + stack_drop > best[0] + best[1]:
                    best = (pin_drop, stack_drop, x, y, length, vias[key], stack_ohms,
                            [count.get(layer, 0) for layer in ("V5", "V6", "V7")])

        pin_drop, stack_drop, x, y, length, stack_current, stack_ohms, counts = best
        rest = drop - pin_drop - stack_drop
        percent = 100.0 / supply
        print(f"{net}: worst partition node {instance}, {drop * 1e3:.1f} mV ({drop * percent:.2f}%)")
        print(f"{net}:   M5 pin at x {x:.3f}, {length:.3f} um to the stack at y {y:.3f}: "
              f"{pin_drop * 1e3:.1f} mV ({pin_drop * percent:.2f}%)")
        print(f"{net}:   V5 to V7 stack, {counts[0]}/{counts[1]}/{counts[2]} cuts, {stack_ohms:.2f} ohm, "
              f"{stack_current * 1e3:.2f} mA: {stack_drop * 1e3:.1f} mV ({stack_drop * percent:.2f}%)")
        print(f"{net}:   M8 and V8 to M9, the rest: {rest * 1e3:.1f} mV ({rest * percent:.2f}%)")
        print(f"{net}:   M9: 0 (sign-off's sources)")
        print(f"{net}: top's own worst cell {own[1]} at ({own[2]}, {own[3]}), "
              f"{own[0] * 1e3:.1f} mV ({own[0] * percent:.2f}%)")


if __name__ == "__main__":
    main()
