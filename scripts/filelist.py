#!/usr/bin/env python3
"""Simulation file list from a design description"""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: filelist.py DESIGN.json OUT.f [EXTRA.sv ...]")
    design_path, out_path = sys.argv[1], sys.argv[2]
    extra = sys.argv[3:]
    with open(design_path) as handle:
        design = json.load(handle)
    files = list(design["files"])
    bench = design.get("bench")
    if not bench or not bench.get("files"):
        sys.exit(f"filelist: {design_path} has no bench files")

    # Simulation models of the macros, then the bench, then the own checkers
    models = ["sim/fakeram_256x128.sv", "sim/icg_model.sv"]
    lines = files + models + list(bench["files"]) + extra
    for path in lines:
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"filelist: {error}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"filelist: {len(lines)} files into {out_path}")


if __name__ == "__main__":
    main()
