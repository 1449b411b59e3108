#!/usr/bin/env python3
"""Measured tables of the integration notes"""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff  # noqa: E402
import pin_map  # noqa: E402
import port_budgets  # noqa: E402
from ir_share import level_drops, shared_limit  # noqa: E402

CORNERS = ("SS", "TT", "FF")
OWN_CORNERS = ("SS", "FF")


def fail(message):
    sys.exit(f"tables: FAIL, {message}")


def say(message):
    print(f"tables: {message}", flush=True)


def read_text(path, maker):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({maker} writes it): {error.strerror}")


def need_newer(report, sources):
    """A report older than a file that it was measured on belongs to an earlier layout"""
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} is missing, so {report} cannot be tied to this build")
        if os.path.getmtime(report) < os.path.getmtime(source):
            fail(f"{report} is older than {source}, which it was measured on")


def table(title, header, rows):
    """An RST table with its title"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines)


def report_item(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return str(item.get("text", ""))
    fail(f"the {report.get('name')} sign-off report has no item {check}/{name}")


# Clock arrival for the outside registers
def clock_tables(run, top, clock_logs, flow_logs, timing_folder):
    own = {}
    flow = {}
    for corner, path, flow_path in zip(OWN_CORNERS, clock_logs, flow_logs):
        own[corner] = port_budgets.clock_log(path)
        flow[corner] = port_budgets.clock_log(flow_path)
    for corner, path in zip(OWN_CORNERS, clock_logs):
        if len(own[corner]["taps"]) != 8:
            fail(f"{path} gives {len(own[corner]['taps'])} partition clock pins, not 8")

    rows = []
    counts = set()
    for corner in CORNERS:
        mean = port_budgets.figure(top, f"clock_arrival_clk_func_{corner}_ns") * 1000.0
        text = report_item(top, "clocks", f"port_skew/func/{corner}/clk")
        match = re.match(r"([0-9.]+) ns .*? of (\d+) port registers", text)
        if not match:
            fail(f"the top's item clocks/port_skew/func/{corner}/clk reads '{text}', with no spread or register count")
        counts.add(int(match.group(2)))
        cells = [corner, f"{mean:.1f}", f"{float(match.group(1)) * 1000.0:.1f}"]
        if corner in OWN_CORNERS:
            taps = own[corner]["taps"].values()
            cells += [f"{own[corner]['soonest']:.1f} to {own[corner]['latest']:.1f}",
                      f"{min(taps):.1f} to {max(taps):.1f}", f"{flow[corner]['latest']:.1f}"]
        else:
            cells += ["not run at TT"] * 3
        rows.append(cells)
    if len(counts) != 1:
        fail(f"the top's port skew items count {sorted(counts)} port registers at different corners")
    arrival = table(f"Clock arrival after the ``clk`` pin, run ``{run}``",
                    ["Corner", f"Mean at the {counts.pop():,} port registers (ps)", "Port registers off the mean (ps)",
                     "Every register, late (ps)", "Partition clock pins, late (ps)",
                     "Latest register, flow's extraction (ps)"], rows)

    # Reference register that each corner's written SDC names
    rows = []
    for corner in CORNERS:
        path = os.path.join(timing_folder, corner, "effective.sdc")
        pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", read_text(path, "sign-off's timing")))
        if len(pins) != 1:
            fail(f"{path} names {len(pins)} reference registers, not one")
        rows.append([corner, f"``{pins.pop()}``"])
    reference = table(f"Reference register of the written SDC, run ``{run}``", ["Corner", "Clock pin"], rows)
    figures = {"latest_ss": f"{own['SS']['latest']:.1f} ps", "latest_ss_flow": f"{flow['SS']['latest']:.1f} ps",
               "latest_ff": f"{own['FF']['latest']:.1f} ps", "latest_ff_flow": f"{flow['FF']['latest']:.1f} ps"}
    return arrival, reference, figures


# Port map by edge
def pin_table(run, def_path, die, buses):
    groups = {}
    for edge, low, bus, count, layers, high in buses:
        match = re.match(r"(\w+?)_(t\w+)$", bus)
        key = match.group(1) if match else bus
        group = groups.setdefault(key, {"edge": edge, "layers": set(), "buses": [], "pins": 0,
                                        "low": low, "high": high})
        if group["edge"] != edge:
            fail(f"{def_path} places {key} on the {group['edge']} and {edge} edges")
        group["layers"].add(layers)
        group["buses"].append(bus)
        group["pins"] += count
        group["low"], group["high"] = min(group["low"], low), max(group["high"], high)
    rows = []
    for key, group in sorted(groups.items(), key=lambda item: (pin_map.EDGES[item[1]["edge"]], item[1]["low"])):
        names = [f"``{group['buses'][0]}``"] + [f"``{bus[len(key):]}``" for bus in group["buses"][1:]]
        rows.append([group["edge"], "/".join(sorted(group["layers"])), ", ".join(names), group["pins"],
                     f"{group['low']:.2f}", f"{group['high']:.2f}"])
    size = f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    return table(f"Pins by edge, run ``{run}``", ["Edge", "Layer", "Pins", "Count", "From (um)", "To (um)"], rows), size


# Scan chains
def scan_table(run, verdict_path, ports_path):
    verdict = read_text(verdict_path, "make own-scan-top")
    ports = read_text(ports_path, "make integration-tables through flow/frp_top/check_scan.py")
    total = re.search(r"^scan: PASS, (\d+) chains shift (\d+) flops", verdict, re.M)
    if not total:
        fail(f"{verdict_path} has no passing scan shift")
    if not re.search(r"^scan: PASS", ports, re.M):
        fail(f"{ports_path} has no passing chain check")
    chains = {int(chain): (int(length), sense) for chain, length, sense in
              re.findall(r"^scan: chain\s+(\d+) ok, (\d+) flops, output (\w+)", verdict, re.M)}
    if len(chains) != int(total.group(1)):
        fail(f"{verdict_path} lists {len(chains)} chains of {total.group(1)}")
    owners = {}
    for owner, first, second in re.findall(r"^scan: (u_port\d+) carries chains (\d+) and (\d+)", ports, re.M):
        owners[int(first)] = owners[int(second)] = f"partition ``{owner}``"
    for chain, length in re.findall(r"^scan: chain (\d+) has (\d+) flops", ports, re.M):
        owners[int(chain)] = "the top's own logic"
        if chains.get(int(chain), (None,))[0] != int(length):
            fail(f"chain {chain} shifts {chains.get(int(chain), ('no',))[0]} flops in {verdict_path} but has {length}"
                 f" in {ports_path}, so the two read different netlists")
    missing = sorted(set(chains) - set(owners))
    if missing:
        fail(f"{ports_path} does not place chains {', '.join(map(str, missing))}")
    rows = [[chain, owners[chain], f"{length:,}", sense] for chain, (length, sense) in sorted(chains.items())]
    figures = {"scan_chains": str(len(chains)), "scan_flops": f"{int(total.group(2)):,}",
               "scan_cycles": f"{max(length for length, _ in chains.values()):,}"}
    return table(f"Scan chains, run ``{run}``", ["Chain", "Through", "Flops", "Output"], rows), figures


# Routed shapes of a DEF by layer
def def_layers(path, want_straps=()):
    """Layers of the signal wires, clock wires and supply shapes of a DEF, and its straps on some layers"""
    say(f"reading {path}")
    signal, clock, straps, stacks = set(), set(), set(), set()
    boxes = defaultdict(list)
    units = 1000.0
    section = None
    net_clock = False
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            if section is None:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                net_clock = False
            if "+ USE CLOCK" in text:
                net_clock = True
            match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) ?(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if section == "nets":
                if rest.count("(") >= 2 or "RECT" in rest:
                    (clock if net_clock else signal).add(layer)
                continue
            special = re.match(r"(\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", rest)
            if special and int(special.group(1)) > 0 and special.group(2) in ("STRIPE", "FOLLOWPIN", "RING"):
                straps.add(layer)
                if layer in want_straps:
                    width = int(special.group(1)) / units / 2
                    x0, y0 = int(special.group(3)), int(special.group(4))
                    x1 = x0 if special.group(5) == "*" else int(special.group(5))
                    y1 = y0 if special.group(6) == "*" else int(special.group(6))
                    x0, x1, y0, y1 = min(x0, x1) / units, max(x0, x1) / units, min(y0, y1) / units, max(y0, y1) / units
                    if x0 == x1:
                        boxes[net, layer].append((x0 - width, y0, x1 + width, y1))
                    else:
                        boxes[net, layer].append((x0, y0 - width, x1, y1 + width))
            else:
                stacks.add(layer)
    if not signal or not straps:
        fail(f"{path} has no routed signal nets or no supply straps")
    return {"signal": signal, "clock": clock, "straps": straps, "stacks": stacks, "boxes": dict(boxes)}


def routing_layers(tech_lef):
    text = read_text(tech_lef, "the PDK")
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M)
    if not layers:
        fail(f"{tech_lef} defines no routing layer")
    return layers


# Supply grid, IR share and supply current
def supply_tables(run, top_def, pins, top_shapes, top, top_report_path, port_report_path, top_ir, limits):
    rows = []
    for layer in ("M8", "M9"):
        for net in ("VDD", "VSS"):
            boxes = top_shapes["boxes"].get((net, layer))
            if not boxes:
                fail(f"{top_def} has no {net} straps on {layer}")
            summary = pin_map.straps(boxes)
            across, along = ("x", "y") if summary["upright"] else ("y", "x")
            pin_boxes = pins.get((net, layer), [])
            if pin_boxes and rounded(pin_boxes) != rounded(boxes):
                fail(f"the {net} pins on {layer} in {top_def} are not the {layer} straps")
            rows.append([net, layer, summary["count"], "/".join(f"{width:g}" for width in summary["widths"]),
                         "/".join(f"{pitch:g}" for pitch in summary["pitches"]) or "-",
                         f"{across} {summary['first']:.2f} to {summary['last']:.2f}",
                         f"{along} {summary[along][0]:.2f} to {summary[along][1]:.2f}",
                         "yes" if pin_boxes else "no"])
    for net, layer in pins:
        if layer not in ("M8", "M9"):
            fail(f"{top_def} has {net} pins on {layer}, which the grid table does not cover")
    grid = table(f"Supply straps on M8 and M9, run ``{run}``",
                 ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap edges (um)", "Extent (um)", "Pins"],
                 rows)

    # Drop of each level per rail and what is left to the chip
    top_drops = level_drops(top_report_path)
    port_drops = level_drops(port_report_path)
    top_limit, port_limit = shared_limit([limits[0]]), shared_limit([limits[1]])
    limit = top_limit + port_limit
    volts, _ = port_budgets.top_ir(top_ir)
    rows = []
    figures = {}
    for rail in ("VDD", "VSS"):
        if rail not in top_drops or rail not in port_drops:
            fail(f"the sign-off reports give no {rail} drop ({top_report_path}, {port_report_path})")
        block = top_drops[rail] + port_drops[rail]
        left = limit - block
        if left < 0:
            fail(f"{rail} drops {block:.3f}% over both levels, over the {limit:.2f}% limit")
        rows.append([rail, f"{top_drops[rail]:.3f}", f"{port_drops[rail]:.3f}", f"{block:.3f}", f"{left:.3f}",
                     f"{left / 100.0 * volts * 1000.0:.1f}"])
        figures[f"chip_{rail.lower()}"] = f"{left:.3f}% ({left / 100.0 * volts * 1000.0:.1f} mV)"
    ir = table(f"Static IR drop per rail in % of {volts:.2f} V, run ``{run}``",
               ["Rail", f"Top (limit {top_limit:g})", f"Partition (limit {port_limit:g})",
                f"Block (limit {limit:g})", "Left to the chip", "Left to the chip (mV)"], rows)

    # Power of sign-off's workload run
    block_power = port_budgets.figure(top, "power_mw")
    port_power = port_budgets.figure(port_budgets.read_report(port_report_path), "power_mw")
    rows = [["whole block", f"{block_power:.1f}", f"{block_power / volts:.1f}"],
            ["each partition", f"{port_power:.1f}", f"{port_power / volts:.1f}"]]
    power = table(f"Power in sign-off's workload run and supply current at {volts:.2f} V, run ``{run}``",
                  ["Part", "Power (mW)", "Current (mA)"], rows)
    return grid, ir, power, figures


def rounded(boxes):
    return sorted(tuple(round(value, 3) for value in box) for box in boxes)


# Layers over the block
def layer_table(run, layers, top_shapes, port_shapes, pins):
    pin_layers = {layer for _, layer in pins}
    rows = []
    for layer in layers:
        kinds = (("signals", ["signal"]), ("clock", ["clock"]), ("supply", ["straps", "stacks"]))
        partition = [kind for kind, keys in kinds if any(layer in port_shapes[key] for key in keys)]
        supply = "straps" if layer in top_shapes["straps"] else "stacks" if layer in top_shapes["stacks"] else "no"
        uses = [bool(partition), layer in top_shapes["signal"], layer in top_shapes["clock"], supply != "no"]
        if not any(uses):
            chip = "yes"
        elif uses == [False, False, False, True] and supply == "straps" and layer in pin_layers:
            chip = "supply on the block's pins only"
        else:
            chip = "no"
        rows.append([layer, ", ".join(partition) or "no", "yes" if uses[1] else "no", "yes" if uses[2] else "no",
                     supply, chip])
    return table(f"Routing layers over the block, run ``{run}``",
                 ["Layer", "Partitions", "Top's signals", "Top's clock", "Top's supply", "Chip may route"], rows)


# Partition budgets
def budget_tables(run, boundary, port_sdc, port_shift_sdc, port_report, top_ir):
    rows = port_budgets.read_boundary(boundary)
    budgets = {"func": port_budgets.read_budgets(port_sdc), "shift": port_budgets.read_budgets(port_shift_sdc)}
    interfaces, negative, measured = port_budgets.interface_table(rows, budgets)
    shares, port_power, volts = port_budgets.share_table(rows, top_ir, port_report)
    for cells in interfaces + shares:
        if "n/a" in cells:
            fail(f"the boundary reports hold no figure for {' '.join(map(str, cells[:2]))}")
    if negative:
        say(f"negative slack in {negative} of {measured} interface and corner pairs")

    # Interfaces on which the top spends more than the budget at SS
    over = {}
    for cells in interfaces:
        instance, label, budget, top_ss = cells[0], cells[1], cells[2], float(cells[3])
        if top_ss > float(budget.split()[-1]):
            entry = over.setdefault(label, {"budget": budget, "instances": [], "late": [], "setup": []})
            entry["instances"].append(instance)
            entry["late"].append(top_ss)
            entry["setup"].append(float(cells[4]))
    summary = []
    for label, entry in over.items():
        names = entry["instances"]
        listed = "all eight" if len(names) == 8 else ", ".join(f"``{name}``" for name in names)
        summary.append([label, entry["budget"], listed, f"{min(entry['late']):.1f} to {max(entry['late']):.1f}",
                        f"{min(entry['setup']):.1f}"])
    if not summary:
        summary.append(["none", "-", "-", "-", "-"])

    # Least slack over every interface
    figures = {}
    for column, kind in ((4, "setup_ss"), (5, "hold_ss"), (7, "setup_ff"), (8, "hold_ff")):
        cells = min(interfaces, key=lambda cells: float(cells[column]))
        figures[f"least_{kind}"] = f"{float(cells[column]):.1f} ps ({cells[1]}, ``{cells[0]}``)"
    figures["port_power"] = f"{port_power:.1f} mW"
    figures["port_current"] = f"{port_power / volts:.1f} mA"
    return (table(f"Port budgets and flat slack per instance in ps, run ``{run}``", port_budgets.INTERFACE_HEADER,
                  interfaces),
            table(f"Interfaces on which the top spends more than the budget at SS, run ``{run}``",
                  ["Interface", "Budget (ps)", "Instances", "Top SS (ps)", "Least setup SS (ps)"], summary),
            table(f"Clock latency, IR drop and supply current per instance, run ``{run}``", port_budgets.SHARE_HEADER,
                  shares),
            figures)


# Files of the hand-off
def file_table(run, manifest, build):
    text = read_text(manifest, "make handoff")
    source = re.search(r"^# Written by scripts/handoff.py from (\S+)", text, re.M)
    if not source or os.path.abspath(source.group(1)) != os.path.abspath(build):
        fail(f"{manifest} was written from {source.group(1) if source else 'an unnamed build'}, not {build}")
    rows = []
    for line in text.splitlines():
        if line and not line.startswith("#"):
            name, size, digest = line.split()
            rows.append([f"``{name}``", f"{int(size):,}", digest[:12]])
    if not rows:
        fail(f"{manifest} lists no file")
    return table(f"Hand-off files, run ``{run}``", ["File", "Bytes", "sha256, first 12 digits"], rows)


def checkout_commit():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        return subprocess.run(["git", "-C", root, "describe", "--always", "--dirty", "--abbrev=7"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the checkout's commit: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--checks", help="own checks on sign-off's views, BUILD/checks if not given")
    parser.add_argument("--flow-checks", help="own clock check on the flow's views, BUILD/checks_flow if not given")
    parser.add_argument("--handoff", help="hand-off folder, BUILD/handoff if not given")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--commit", required=True, help="commit whose scripts built the run")
    parser.add_argument("--limits", nargs=2, required=True, help="limits files of the top and the partition")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", args.run):
        fail(f"'{args.run}' is not a run name")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail(f"'{args.commit}' is not a commit")

    # Files of the build
    build = args.build
    checks = args.checks or os.path.join(build, "checks")
    flow_checks = args.flow_checks or os.path.join(build, "checks_flow")
    signoff = os.path.join(build, "signoff")
    top_report = os.path.join(signoff, "frp_top", "report.json")
    port_report = os.path.join(signoff, "frp_port", "report.json")
    top_ir = os.path.join(signoff, "frp_top", "ir")
    netlists = [os.path.join(signoff, name, "layout", "final.v") for name in ("frp_top", "frp_port")]
    flow_netlists = [os.path.join(build, level, "final.v") for level in ("top", "port")]
    clock_logs = [os.path.join(checks, "clock", f"func_{corner}.log") for corner in OWN_CORNERS]
    flow_clock_logs = [os.path.join(flow_checks, "clock", f"func_{corner}.log") for corner in OWN_CORNERS]
    boundary = [os.path.join(checks, "boundary", f"{mode}_{corner}.tsv")
                for mode in ("func", "shift") for corner in OWN_CORNERS]
    scan_verdict = os.path.join(checks, "scan_top", "verdict.log")
    scan_ports = os.path.join(checks, "scan_top", "ports.log")
    top_def = os.path.join(build, "top", "final.def")
    port_def = os.path.join(build, "port", "final.def")
    manifest = os.path.join(args.handoff or os.path.join(build, "handoff"), "MANIFEST")

    # Tie the own checks to the layouts they measured
    makers = [(clock_logs, "make own-clock", netlists),
              (boundary, "make integration-tables", netlists),
              ([scan_verdict], "make own-scan-top", netlists),
              ([scan_ports], "make integration-tables", netlists),
              (flow_clock_logs, "make CHECKS=BUILD/checks_flow OWN_VIEWS=flow own-clock", flow_netlists)]
    for reports, maker, sources in makers:
        for report in reports:
            read_text(report, maker)
            need_newer(report, sources)

    # Read the layouts that sign-off judged
    inputs, verdicts = handoff.signed_inputs(build)
    for layout in (top_def, port_def):
        recorded = inputs.get(os.path.normpath(layout))
        if not recorded:
            fail(f"no sign-off report lists {layout}")
        if not os.path.isfile(layout) or handoff.sha256(layout) != recorded[0]:
            fail(f"{layout} is not the file that the {recorded[1]} sign-off read")

    say(f"run {args.run}, build {args.build}")
    top = port_budgets.read_report(top_report)
    arrival, reference, figures = clock_tables(args.run, top, clock_logs, flow_clock_logs,
                                               os.path.join(signoff, "frp_top", "timing", "func"))
    say("clock arrival and reference registers")
    die, buses, supply_pins = pin_map.read_pins(top_def)
    pins, die = pin_table(args.run, top_def, die, buses)
    say(f"pin map, die {die}")
    scan, scan_figures = scan_table(args.run, scan_verdict, scan_ports)
    say(f"scan, {scan_figures['scan_chains']} chains of {scan_figures['scan_flops']} flops")
    top_shapes = def_layers(top_def, want_straps=("M8", "M9"))
    port_shapes = def_layers(port_def)
    grid, ir, power, supply_figures = supply_tables(args.run, top_def, supply_pins, top_shapes, top, top_report,
                                                    port_report, top_ir, args.limits)
    say("supply grid, IR share and power")
    layers = layer_table(args.run, routing_layers(args.tech_lef), top_shapes, port_shapes, supply_pins)
    say("routing layers")
    port_timing = os.path.join(signoff, "frp_port", "timing")
    budgets, over, shares, budget_figures = budget_tables(args.run, boundary,
                                                          os.path.join(port_timing, "func", "SS", "effective.sdc"),
                                                          os.path.join(port_timing, "shift", "SS", "effective.sdc"),
                                                          port_report, top_ir)
    say("partition budgets and shares")
    files = file_table(args.run, manifest, build)
    say("hand-off files")

    # Write the file whole, so that a failed run leaves the last one in place
    figures = {"run": f"``{args.run}``", "die": die, **figures, **scan_figures, **supply_figures, **budget_figures}
    parts = [
        "\n".join([".. Generated by scripts/integration_tables.py, do not edit.",
                   f"   Build {os.path.abspath(args.build)}, run {args.run}, built from commit {args.commit},",
                   f"   tables written at commit {checkout_commit()}.",
                   f"   Sign-off of these layouts: {', '.join(verdicts)}.",
                   "   Regenerate with make integration-tables BUILD=... HANDOFF_RUN=... HANDOFF_COMMIT=..."]),
        "\n".join(f".. |{name}| replace:: {value}" for name, value in figures.items()),
    ]
    for name, body in (("arrival", arrival), ("reference", reference), ("pins", pins), ("scan", scan),
                       ("grid", grid), ("ir", ir), ("power", power), ("layers", layers), ("budgets", budgets),
                       ("over", over), ("shares", shares), ("files", files)):
        parts.append(f".. begin {name}\n\n{body}\n\n.. end {name}")
    with open(args.out + ".part", "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    os.replace(args.out + ".part", args.out)
    say(f"wrote {args.out}, 12 tables of run {args.run}")


if __name__ == "__main__":
    main()
