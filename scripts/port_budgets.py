#!/usr/bin/env python3
"""Partition budgets as the top sees them"""
import argparse
import csv
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_share import level_drops  # noqa: E402

# Interfaces of the partition, their pins, and the mode that times them
INTERFACES = [
    ("spine", "spine and reset", ["spine_*", "rst_n"], "func"),
    ("time", "time base", ["time_*"], "func"),
    ("request", "request out", ["request_valid", "request_venue*", "request_lines*"], "func"),
    ("request_ready", "request ready", ["request_ready"], "func"),
    ("ring_in", "ring in", ["ring_in_*"], "func"),
    ("ring_out", "ring out", ["ring_out_*"], "func"),
    ("mac", "MAC out", ["mac_tdata*", "mac_tkeep*", "mac_tlast", "mac_tvalid"], "func"),
    ("mac_ready", "MAC ready", ["mac_tready"], "func"),
    ("scan_in", "scan in", ["scan_in*"], "shift"),
    ("scan_out", "scan out", ["scan_out*"], "shift"),
]
INSTANCES = [f"u_port{index}" for index in range(8)]


def fail(message):
    sys.exit(f"budgets: FAIL, {message}")


def read_boundary(paths):
    """Rows of the boundary reports by mode, corner, instance and interface"""
    rows = {}
    for path in paths:
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    rows[row["mode"], row["corner"], row["instance"], row["interface"]] = row
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return rows


def read_budgets(path):
    """Largest input and output delay of each port in a written SDC, in ps"""
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{?([^}\]]+)\}?\]")
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    port = re.sub(r"\[\d+\]$", "", match.group(3).strip())
                    delay = float(match.group(2)) * 1000.0
                    budgets[port] = max(budgets.get(port, delay), delay)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not budgets:
        fail(f"{path} sets no port delay")
    return budgets


def budget_of(budgets, patterns):
    values = sorted({round(delay, 1) for port, delay in budgets.items()
                     if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)})
    if not values:
        fail(f"no port delay for {' '.join(patterns)}")
    return f"{values[0]:g}" if len(values) == 1 else f"{values[0]:g} to {values[-1]:g}"


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def show(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def simple_table(header, rows):
    """An RST simple table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"the report of {report.get('name')} has no figure {key}")
    return float(value)


def top_ir(folder):
    """Supply voltage and each partition's drop at its supply pins, by rail, in mV"""
    volts = None
    drops = {}
    for rail in ("VDD", "VSS"):
        log = os.path.join(folder, f"{rail}.log")
        try:
            with open(log) as handle:
                match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", handle.read())
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        if not match:
            fail(f"{log} gives no supply voltage")
        supply = float(match.group(1))
        if rail == "VDD":
            volts = supply
        path = os.path.join(folder, f"{rail}.voltage.csv")
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle):
                    if row["Instance"] in INSTANCES:
                        drop = abs(supply - float(row["Voltage"])) * 1000.0
                        drops[row["Instance"], rail] = max(drops.get((row["Instance"], rail), 0.0), drop)
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    for instance in INSTANCES:
        for rail in ("VDD", "VSS"):
            if (instance, rail) not in drops:
                fail(f"the top's {rail} run gives no voltage at {instance}")
    if not volts:
        fail("the top's VDD run gives no supply voltage")
    return volts, drops


def clock_log(path):
    """Late arrivals over every register and the taps of one own clock check"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^clock: (\d+) sinks .*late arrival ([0-9.]+) to ([0-9.]+) ps, early from ([0-9.]+) ps", text, re.M)
    if not match:
        fail(f"{path} gives no sink arrivals")
    latest = re.search(r"^clock:\s+latest at (\S+),", text, re.M)
    taps = {owner: float(late) for owner, late in re.findall(r"^clock: (u_port\d+)/clk late ([0-9.]+) ps", text, re.M)}
    return {"sinks": int(match.group(1)), "soonest": float(match.group(2)), "latest": float(match.group(3)),
            "early": float(match.group(4)), "latest_pin": latest.group(1) if latest else None, "taps": taps}


INTERFACE_HEADER = ["Instance", "Interface", "Budget (ps)", "Top SS", "Setup SS", "Hold SS",
                    "Top FF", "Setup FF", "Hold FF"]
SHARE_HEADER = ["Instance", "Tap SS", "Inside SS", "Tap FF", "Inside FF", "VDD top %", "VDD own %",
                "VSS top %", "VSS own %", "Current (mA)"]


def interface_table(rows, budgets):
    """Budget, late arrival and flat slack of every interface of every instance, and the pairs with a negative slack"""
    table = []
    negative = 0
    measured = 0
    for instance in INSTANCES:
        for key, label, patterns, mode in INTERFACES:
            cells = [instance, label, budget_of(budgets[mode], patterns)]
            for corner in ("SS", "FF"):
                row = rows.get((mode, corner, instance, key))
                if row is None:
                    fail(f"no boundary row for {instance} {key} in {mode} at {corner}")
                setup, hold = number(row["setup_ps"]), number(row["hold_ps"])
                negative += any(value is not None and value < 0 for value in (setup, hold))
                measured += 1
                cells += [show(number(row["late_ps"])), show(setup), show(hold)]
            table.append(cells)
    return table, negative, measured


def share_table(rows, top_ir_folder, port_report_path):
    """Clock latency, IR share and supply current of every instance, with the partition's power and the supply"""
    volts, drops = top_ir(top_ir_folder)
    own_drops = level_drops(port_report_path)
    power = figure(read_report(port_report_path), "power_mw")
    current = power / volts
    table = []
    for instance in INSTANCES:
        cells = [instance]
        for corner in ("SS", "FF"):
            row = rows.get(("func", corner, instance, "spine"))
            if row is None:
                fail(f"no boundary row for {instance} spine in func at {corner}")
            tap, mean = number(row["tap_late_ps"]), number(row["mean_late_ps"])
            cells += [show(tap), show(None if tap is None or mean is None else mean - tap)]
        for rail in ("VDD", "VSS"):
            top_share = drops[instance, rail] / (volts * 1000.0) * 100.0
            cells += [f"{top_share:.3f}", f"{own_drops.get(rail, own_drops['worst']):.3f}"]
        cells.append(f"{current:.1f}")
        table.append(cells)
    return table, power, volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that the figures come from")
    parser.add_argument("--boundary", nargs="+", required=True, help="boundary reports of the flat runs")
    parser.add_argument("--port-sdc", required=True, help="partition's written SDC of the func mode")
    parser.add_argument("--port-shift-sdc", required=True, help="partition's written SDC of the shift mode")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--top-ir", required=True, help="folder of the top's IR runs")
    parser.add_argument("--clock-logs", nargs="+", required=True, help="own clock checks, func at SS and FF")
    args = parser.parse_args()

    rows = read_boundary(args.boundary)
    budgets = {"func": read_budgets(args.port_sdc), "shift": read_budgets(args.port_shift_sdc)}
    top = read_report(args.top_report)
    print(f"Figures of run {args.run}.")
    print()

    # Clock alignment of the outside registers
    clocks = {}
    for path in args.clock_logs:
        corner = "FF" if "_FF" in os.path.basename(path) else "SS"
        clocks[corner] = clock_log(path)
    table = []
    for corner in ("SS", "TT", "FF"):
        mean = figure(top, f"clock_arrival_clk_func_{corner}_ns") * 1000.0
        own = clocks.get(corner)
        table.append([corner, show(mean), f"{own['soonest']:.1f} to {own['latest']:.1f}" if own else "not run"])
    print(simple_table(["Corner", "Port registers, mean (ps)", "Every register, late (ps)"], table))
    print()

    # Budgets of each interface
    table, negative, measured = interface_table(rows, budgets)
    print(simple_table(INTERFACE_HEADER, table))
    print()

    # Clock latency, IR drop and supply current of each partition
    table, power, volts = share_table(rows, args.top_ir, args.port_report)
    print(simple_table(SHARE_HEADER, table))
    print()
    print(f"Each partition draws its own sign-off power, {power:.1f} mW at {volts:.2f} V.")
    if negative:
        fail(f"negative slack in {negative} of {measured} interface and corner pairs")


if __name__ == "__main__":
    main()
