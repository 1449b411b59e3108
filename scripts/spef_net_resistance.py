#!/usr/bin/env python3
"""Wire resistance of nets in a SPEF"""
import sys


def read_nets(path, wanted):
    names = {}
    figures = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            # Map the SPEF's indices back to names
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and keyword[1:].isdigit() and len(fields) == 2:
                names[keyword] = fields[1]
                continue

            # Sum the resistors of each wanted net
            if keyword == "*D_NET":
                name = names.get(fields[1], fields[1])
                current = name if name in wanted else None
                section = None
                if current:
                    figures[current] = {"cap_pf": float(fields[2]), "res_ohm": 0.0, "resistors": 0}
                continue
            if current is None:
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                current = None
            elif section == "*RES" and len(fields) >= 4:
                figures[current]["res_ohm"] += float(fields[3])
                figures[current]["resistors"] += 1
    return figures


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spef_net_resistance.py SPEF NET...")
    path, wanted = sys.argv[1], set(sys.argv[2:])
    print(f"spef: reading {path}", flush=True)
    figures = read_nets(path, wanted)
    for name in sys.argv[2:]:
        if name in figures:
            net = figures[name]
            print(f"spef: {name} {net['res_ohm']:.1f} ohm in {net['resistors']} resistors, {net['cap_pf'] * 1000:.2f} fF")
    missing = sorted(wanted - set(figures))
    if missing:
        sys.exit(f"spef: FAIL, not in {path}: {' '.join(missing)}")


if __name__ == "__main__":
    main()
