#!/usr/bin/env python3
"""Threshold mix, hold buffers, utilization and channels of one level"""
import argparse
import fnmatch
import re
import sys

PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*", "FILLCELL*")

# Fill and decap cells count as free space, taps as used
FILL = ("FILLER*", "DECAP*", "FILLCELL*")
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"metrics: FAIL, {error}")
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    if not sizes:
        sys.exit("metrics: FAIL, no cell sizes in the LEF files")
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"metrics: FAIL, {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"metrics: FAIL, {path} has no units or components")
    scale = float(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((words[1], words[2], location))
    rows = []
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale))
    return components, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--hold-max-pct", type=float, required=True)
    parser.add_argument("--hold-pattern", default="hold*")
    parser.add_argument("--start-def", help="floorplan DEF, for the utilization at the start and now")
    parser.add_argument("--start-max-pct", type=float)
    parser.add_argument("--partition", help="master of the partitions, for the channels between them")
    parser.add_argument("--channel-max-um", type=float)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    components, rows = read_def(arguments.layout)
    print(f"metrics: {arguments.level}, {len(components)} components in {arguments.layout}")
    faults = 0

    def area(master):
        if master not in sizes:
            sys.exit(f"metrics: FAIL, no LEF size for {master}")
        width, height, _ = sizes[master]
        return width * height

    # Count the standard cells by threshold
    cells = [(name, master) for name, master, _ in components
             if sizes.get(master, (0, 0, "CORE"))[2] == "CORE" and not any(fnmatch.fnmatch(master, p) for p in PHYSICAL)]
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "other": 0}
    for _, master in cells:
        kind = next((vt for suffix, vt in VT_SUFFIX.items() if master.endswith(suffix)), "other")
        counts[kind] += 1
    if not cells:
        sys.exit("metrics: FAIL, the level has no standard cells")
    slvt = 100.0 * counts["SLVT"] / len(cells)
    verdict = "ok" if slvt <= arguments.slvt_max_pct else "over"
    faults += verdict != "ok"
    print(f"metrics: {len(cells)} cells, SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']},"
          f" other {counts['other']}")
    print(f"metrics: SLVT share {slvt:.2f}%, limit {arguments.slvt_max_pct}%, {verdict}")

    # Add up the hold buffers against the standard-cell area
    cell_area = sum(area(master) for _, master in cells)
    hold = [(name, master) for name, master in cells if fnmatch.fnmatch(name, arguments.hold_pattern)]
    hold_area = sum(area(master) for _, master in hold)
    share = 100.0 * hold_area / cell_area
    verdict = "ok" if share < arguments.hold_max_pct else "over"
    faults += verdict != "ok"
    print(f"metrics: {len(hold)} hold buffers ({arguments.hold_pattern}), {hold_area:.2f} of {cell_area:.2f} um2,"
          f" {share:.2f}%, limit under {arguments.hold_max_pct}%, {verdict}")

    # Measure the utilization over the core, the box around the rows
    def utilization(components_here, rows_here, skip=()):
        if not rows_here:
            sys.exit("metrics: FAIL, the layout has no rows")
        corners = []
        for site, x, y, count_x, count_y, step_x in rows_here:
            if site not in sizes:
                sys.exit(f"metrics: FAIL, no LEF size for site {site}")
            corners.append((x, y, x + count_x * step_x, y + count_y * sizes[site][1]))
        core = ((max(box[2] for box in corners) - min(box[0] for box in corners))
                * (max(box[3] for box in corners) - min(box[1] for box in corners)))
        used = 0.0
        for _, master, _ in components_here:
            kind = sizes.get(master, (0, 0, "CORE"))[2]
            if kind in ("CORE", "BLOCK") and not any(fnmatch.fnmatch(master, p) for p in FILL + tuple(skip)):
                used += area(master)
        return 100.0 * used / core, core

    if arguments.start_def:
        percent, core = utilization(components, rows)
        print(f"metrics: utilization {percent:.1f}% of a {core:.0f} um2 core")
        # Count the synthesized cells and the macros at the start, as the outline was sized, without the well taps
        start_components, start_rows = read_def(arguments.start_def)
        start, _ = utilization(start_components, start_rows, ("TAPCELL*",))
        with_taps, _ = utilization(start_components, start_rows)
        verdict = "ok" if start <= arguments.start_max_pct else "over"
        faults += verdict != "ok"
        print(f"metrics: starting utilization {start:.2f}% of the synthesized cells and macros in {arguments.start_def}"
              f" ({with_taps:.2f}% with the well taps), target {arguments.start_max_pct}%, {verdict}")

    # Measure the channels between neighbouring partitions
    if arguments.partition:
        width, height, _ = sizes[arguments.partition]
        boxes = sorted((x, y, name) for name, master, (x, y, _) in
                       ((n, m, l) for n, m, l in components if m == arguments.partition and l))
        if len(boxes) < 2:
            sys.exit(f"metrics: FAIL, fewer than two placed {arguments.partition} instances")
        gaps = []
        for x_a, y_a, name_a in boxes:
            for x_b, y_b, name_b in boxes:
                overlap_x = min(x_a + width, x_b + width) - max(x_a, x_b)
                overlap_y = min(y_a + height, y_b + height) - max(y_a, y_b)
                if overlap_y > 0 and x_b > x_a:
                    gaps.append((x_b - x_a - width, name_a, name_b, "east-west"))
                if overlap_x > 0 and y_b > y_a:
                    gaps.append((y_b - y_a - height, name_a, name_b, "north-south"))
        nearest = {}
        for gap, name_a, name_b, direction in gaps:
            key = (name_a, direction)
            if key not in nearest or gap < nearest[key][0]:
                nearest[key] = (gap, name_b)
        for (name_a, direction), (gap, name_b) in sorted(nearest.items()):
            verdict = "ok" if 0 <= gap <= arguments.channel_max_um else "over" if gap > 0 else "overlap"
            faults += verdict != "ok"
            print(f"metrics: channel {name_a} to {name_b} ({direction}) {gap:.3f} um,"
                  f" limit {arguments.channel_max_um} um, {verdict}")

    if faults:
        sys.exit(f"metrics: FAIL, {faults} figures of {arguments.level} over their limits")
    print(f"metrics: PASS for {arguments.level}")


if __name__ == "__main__":
    main()
