#!/usr/bin/env python3
"""Netlist with one scan chain cut"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_chain.py NETLIST OUT FLOP_INDEX")
    source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()

    # Tie the scan input of the chosen scan flop low
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
    if index >= len(flops):
        sys.exit(f"cut: the netlist has only {len(flops)} scan flops")
    flop = flops[index]
    body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(0))
    if count != 1:
        sys.exit(f"cut: {flop.group(1)} has {count} scan inputs")
    with open(target, "w") as handle:
        handle.write(text[: flop.start()] + body + text[flop.end():])
    print(f"cut: scan input of {flop.group(1)} tied low in {target}")


if __name__ == "__main__":
    main()
