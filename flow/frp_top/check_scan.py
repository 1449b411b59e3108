#!/usr/bin/env python3
"""Scan chain check on the top's netlist."""

import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_netlist(path):
    """Return the cells of the top module as (type, name, {pin: net})."""
    text = open(path).read()
    body = text[text.index("module "):]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, re.S):
            connections[pin] = " ".join(net.split())
        cells.append((kind, name, connections))
    return cells


def bits_of(value):
    """Split a bus connection {a, b} into its nets, most significant first."""
    return [bit.strip() for bit in value.strip("{} ").split(",")]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_scan.py NETLIST.v")
    cells = read_netlist(sys.argv[1])

    # Index the loads of each net, and the buffers
    loads = {}
    for kind, name, pins in cells:
        for pin, net in pins.items():
            for bit in bits_of(net):
                loads.setdefault(bit, []).append((kind, name, pin))
    by_name = {name: (kind, pins) for kind, name, pins in cells}
    flops = {name for kind, name, pins in cells if kind.startswith("SDFH")}
    print("scan: %d scan flops in the top" % len(flops))

    def reach(net):
        """Loads of a net through buffers, and the nets passed on the way."""
        found, nets, todo = [], [net], [net]
        while todo:
            current = todo.pop()
            for kind, name, pin in loads.get(current, []):
                if PASS_THROUGH.match(kind) and pin == "A":
                    output = by_name[name][1].get("Y")
                    if output and output not in nets:
                        nets.append(output)
                        todo.append(output)
                elif not (PASS_THROUGH.match(kind) and pin == "Y"):
                    found.append((kind, name, pin))
        return found, nets

    # Follow each top chain from its scan input to its scan output
    failed = False
    seen = set()
    for chain in (16, 17):
        net = "scan_in[%d]" % chain
        length = 0
        while True:
            found, nets = reach(net)
            inputs = [entry for entry in found if entry[2] == "SI"]
            if len(inputs) == 1 and inputs[0][1] not in seen:
                seen.add(inputs[0][1])
                length += 1
                net = by_name[inputs[0][1]][1]["QN"]
                continue
            ends = [name for name in nets if name.startswith("scan_out[")]
            if not inputs and ends:
                ok = ends == ["scan_out[%d]" % chain]
                print("scan: chain %d has %d flops and ends on %s%s" % (
                    chain, length, " ".join(ends), "" if ok else ", the wrong port"))
                failed |= not ok
            else:
                print("scan: FAIL, chain %d stops after %d flops at net %s (%d scan inputs next)" % (
                    chain, length, net, len(inputs)))
                failed = True
            break
    if seen != flops:
        print("scan: FAIL, %d scan flops are on no chain" % len(flops - seen))
        failed = True

    # Check the partitions' chains reach their own ports
    for index in range(8):
        pins = by_name["u_port%d" % index][1]
        reached = True
        for bit, net in zip((2 * index + 1, 2 * index), bits_of(pins["scan_in"])):
            drivers = [name for name in reach("scan_in[%d]" % bit)[1]]
            if net not in drivers:
                print("scan: FAIL, u_port%d scan_in bit for scan_in[%d] is on %s, not reached from the port" % (
                    index, bit, net))
                reached = False
        for bit, net in zip((2 * index + 1, 2 * index), bits_of(pins["scan_out"])):
            if "scan_out[%d]" % bit not in reach(net)[1]:
                print("scan: FAIL, u_port%d scan_out bit on %s does not reach scan_out[%d]" % (index, net, bit))
                reached = False
        if reached:
            print("scan: u_port%d carries chains %d and %d" % (index, 2 * index, 2 * index + 1))
        failed |= not reached
    print("scan: %s" % ("FAIL" if failed else "PASS, 2 top chains and 16 partition chains on their ports"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
