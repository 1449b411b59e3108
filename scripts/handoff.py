#!/usr/bin/env python3
"""Hand-off views"""
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

LEVELS = {"port": "frp_port", "top": "frp_top"}
CORNERS = ("SS", "FF")


def views(build):
    """Every view as (file in the hand-off, file in the build)"""
    port = os.path.join(build, "port")
    top = os.path.join(build, "top")
    signoff = os.path.join(build, "signoff")
    table = [
        ("gds/frp_top.gds", os.path.join(top, "final.gds")),
        ("lef/frp_port.lef", os.path.join(port, "views", "frp_port.lef")),
        ("lef/frp_port_clipped.lef", os.path.join(top, "port_view", "frp_port.lef")),
        ("lib/frp_port_ss.lib", os.path.join(port, "views", "slow.lib")),
        ("lib/frp_port_ff.lib", os.path.join(port, "views", "fast.lib")),
        ("lib/frp_port_tt.lib", os.path.join(port, "views", "typical.lib")),
    ]
    for level, name in LEVELS.items():
        layout = os.path.join(signoff, name, "layout")
        table += [
            (f"netlist/{name}.v", os.path.join(layout, "final.v")),
            (f"netlist/{name}.pg.v", os.path.join(layout, "final.pg.v")),
            (f"db/{name}.odb", os.path.join(build, level, "final.odb")),
            (f"db/{name}.def", os.path.join(build, level, "final.def")),
        ]
        for corner in CORNERS:
            table.append((f"spef/{name}_{corner.lower()}.spef",
                          os.path.join(signoff, name, "parasitics", f"{corner}.spef")))
    return table


def mode_sdcs(root, build):
    """The constraint files of each mode as the sign-off configuration names them, and the files they source"""
    table = []
    for name in LEVELS.values():
        path = os.path.join(root, "signoff", f"{name}.toml")
        try:
            with open(path, "rb") as handle:
                modes = tomllib.load(handle).get("mode", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"handoff: FAIL, cannot read {path}: {error}")
        if not modes:
            sys.exit(f"handoff: FAIL, {path} names no mode")
        for mode in modes:
            for sdc in mode.get("sdc", []):
                source = os.path.join(root, sdc)
                table.append((f"sdc/{os.path.basename(sdc)}", source))
                table += sourced(source)
            for corner in CORNERS:
                table.append((f"sdc/{name}_{mode['name']}_{corner.lower()}.sdc",
                              os.path.join(build, "signoff", name, "timing", mode["name"], corner, "effective.sdc")))
    return table


def sourced(sdc):
    """Project files that an SDC sources beside itself"""
    found = []
    try:
        with open(sdc) as handle:
            text = handle.read()
    except OSError:
        return found
    for name in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+?)\]", text):
        found.append((f"sdc/{name}", os.path.join(os.path.dirname(sdc), name)))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_inputs(build):
    """The files that each level's sign-off read, by path, with their sha256"""
    inputs = {}
    verdicts = []
    for name in LEVELS.values():
        path = os.path.join(build, "signoff", name, "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"handoff: FAIL, cannot read sign-off's report {path}: {error}")
        verdicts.append(f"{name} SIGNOFF {report.get('verdict')}")
        print(f"handoff: {name} sign-off verdict {report.get('verdict')}")
        for key, value in report.get("inputs", {}).items():
            if key.startswith("build/"):
                key = os.path.join(build, key[len("build/"):])
            inputs[os.path.normpath(key)] = (value, name)
    return inputs, verdicts


def check_scan(path, name):
    """A netlist with scan has the scan ports and scan flops"""
    with open(path) as handle:
        text = handle.read()
    faults = []
    for port in ("scan_in", "scan_out", "scan_en"):
        if not re.search(rf"\b(input|output)\s+(\[\d+:\d+\]\s+)?{port}\b", text):
            faults.append(f"{path} has no port {port}")
    flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.MULTILINE))
    if not flops:
        faults.append(f"{path} has no scan flop")
    print(f"handoff: {name} netlist has {flops} scan flops")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--build", default="build", help="build folder of the closure run")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    args = parser.parse_args()

    # Collect and check every view
    table = []
    for view in views(args.build) + mode_sdcs(args.root, args.build):
        if view not in table:
            table.append(view)
    faults = []
    for target, source in table:
        if not os.path.isfile(source):
            faults.append(f"{target}: {source} is missing")
        elif os.path.getsize(source) == 0:
            faults.append(f"{target}: {source} is empty")
    for fault in faults:
        print(f"handoff: {fault}")
    if faults:
        sys.exit(f"handoff: FAIL, {len(faults)} of {len(table)} views missing or empty")
    print(f"handoff: {len(table)} views found")

    # Check that sign-off judged the files that it read and the hand-off takes
    inputs, verdicts = signed_inputs(args.build)
    checked = 0
    for target, source in table:
        key = os.path.normpath(source)
        if key in inputs:
            expected, name = inputs[key]
            if sha256(source) != expected:
                faults.append(f"{target}: {source} changed after the {name} sign-off read it")
            checked += 1
    for level, name in LEVELS.items():
        key = os.path.normpath(os.path.join(args.build, level, "final.def"))
        if key not in inputs:
            faults.append(f"the {name} sign-off report lists no {key}, so its parasitics cannot be tied to the layout")
    print(f"handoff: {checked} views compared with the files that sign-off read")

    # Check the scan chains in both netlists
    for target, source in table:
        if target.startswith("netlist/") and not target.endswith(".pg.v"):
            faults += check_scan(source, os.path.basename(target)[:-2])
    for fault in faults:
        print(f"handoff: {fault}")
    if faults:
        sys.exit(f"handoff: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")

    # Copy the views
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for target, source in table:
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        print(f"handoff: {target} from {source}")

    # Join both levels into the netlist that the flat timing reads
    flat = os.path.join(args.out, "netlist", "frp_top_flat.v")
    with open(flat, "w") as handle:
        for name in ("frp_port", "frp_top"):
            with open(os.path.join(args.out, "netlist", f"{name}.v")) as part:
                shutil.copyfileobj(part, handle)
    print("handoff: netlist/frp_top_flat.v from both levels' netlists")

    # Write the manifest
    rows = []
    for folder, _, names in os.walk(args.out):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.out)
            if relative == "MANIFEST":
                continue
            rows.append((relative, os.path.getsize(path), sha256(path)))
    rows.sort()
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("# Written by scripts/handoff.py from " + os.path.abspath(args.build) + "\n")
        handle.write("# Sign-off of these layouts: " + ", ".join(verdicts) + "\n")
        handle.write("# file bytes sha256\n")
        for relative, size, digest in rows:
            handle.write(f"{relative} {size} {digest}\n")
    print(f"handoff: MANIFEST lists {len(rows)} files, {sum(row[1] for row in rows)} bytes")
    print("handoff: PASS")


if __name__ == "__main__":
    main()
