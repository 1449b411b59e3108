#!/usr/bin/env python3
"""Scan shift through every chain of a netlist"""
import argparse
import random
import re
import sys

import numpy

PATTERN_BITS = 256
SCAN_CELL = re.compile(r"^\s*(SDF[A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(", re.M)
PLAIN_FLOP = re.compile(r"^\s*(DFF[A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"scan: {error}")
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(3)
    if not modules:
        sys.exit(f"scan: no module in {' '.join(paths)}")
    return modules


def ports_of(body):
    ports = []
    for direction, high, low, names in PORT.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def count_flops(modules, top):
    """Scan and plain flops of one module and of every module instance below it, and the most scan flops in one module"""
    body = modules[top]
    own = len(SCAN_CELL.findall(body))
    total = own
    plain = len(PLAIN_FLOP.findall(body))
    largest = own
    for name in modules:
        if name == top:
            continue
        instances = len(re.findall(rf"^\s*{name}\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", body, re.M))
        if instances:
            below, below_plain, below_largest = count_flops(modules, name)
            total += instances * below
            plain += instances * below_plain
            largest = max(largest, below_largest)
    return total, plain, largest


def bench(arguments):
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan: {arguments.top} is not among the modules of {' '.join(arguments.netlist)}")
    ports = ports_of(modules[arguments.top])
    widths = {name: width for _, name, width in ports}
    for name in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in widths:
            sys.exit(f"scan: {arguments.top} has no port {name}")
    chains = widths["scan_in"]
    if widths["scan_out"] != chains:
        sys.exit(f"scan: {chains} scan inputs against {widths['scan_out']} scan outputs")
    total, plain, largest = count_flops(modules, arguments.top)
    if total == 0:
        sys.exit(f"scan: {arguments.top} holds no scan flop, so the netlist is not stitched")
    cycles = largest + PATTERN_BITS
    print(f"scan: {arguments.top} has {chains} chains, {total} scan flops (at most {largest} in one module)"
          f" and {plain} flops without scan; shifting {cycles} cycles")

    # Write one random bit per chain and cycle
    generator = random.Random(arguments.seed)
    with open(arguments.pattern, "w") as handle:
        for _ in range(cycles):
            handle.write("".join(generator.choice("01") for _ in range(chains)) + "\n")

    # Tie every other input low and shift with scan_en and test_mode high
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    with open(arguments.bench, "w") as handle:
        handle.write(f"""// Scan shift bench of {arguments.top}
`timescale 1ns/1ps

module frp_scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  // Drive on the falling edge and sample just before it
  initial begin
    $readmemb("{arguments.pattern}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5 clk = 1;
      #5 seen[cycle] = scan_out;
      scan_in = pattern[cycle];
      clk = 0;
      if (cycle % 2000 == 0)
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string bits = "";
      for (int cycle = 0; cycle < CYCLES; cycle++)
        bits = {{bits, seen[cycle][chain] === 1'b1 ? "1" : seen[cycle][chain] === 1'b0 ? "0" : "x"}};
      $display("scan_out %0d %s", chain, bits);
    end
    $display("scan: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
""")
    with open(arguments.counts, "w") as handle:
        handle.write(f"{chains} {total} {cycles} {plain}\n")
    print(f"scan: wrote {arguments.bench}, {arguments.pattern} and {arguments.counts}")


def judge(arguments):
    try:
        chains, total, cycles, plain = (int(word) for word in open(arguments.counts).read().split())
        rows = [line.strip() for line in open(arguments.pattern)]
        log = open(arguments.log).read()
    except (OSError, ValueError) as error:
        sys.exit(f"scan: FAIL, cannot read the run: {error}")
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        sys.exit(f"scan: FAIL, {arguments.pattern} does not hold {cycles} rows of {chains} bits")
    if f"scan: shifted {cycles} cycles" not in log:
        sys.exit(f"scan: FAIL, the simulation did not finish its {cycles} cycles (see {arguments.log})")

    # Bit chain-1-k of each pattern row drives scan_in[k]
    driven = numpy.array([[int(row[chains - 1 - chain]) for row in rows] for chain in range(chains)], dtype=numpy.int8)
    seen = {}
    for match in re.finditer(r"^scan_out (\d+) ([01x]+)$", log, re.M):
        seen[int(match.group(1))] = numpy.array([{"0": 0, "1": 1, "x": 2}[bit] for bit in match.group(2)], dtype=numpy.int8)

    # Find the delay at which each output repeats its input, in either sense
    failures = 0
    lengths = []
    for chain in range(chains):
        if chain not in seen or len(seen[chain]) != cycles:
            print(f"scan: chain {chain:2d} FAIL, no output record")
            failures += 1
            continue
        output = seen[chain]
        found = None
        for delay in range(1, cycles - PATTERN_BITS + 1):
            tail = output[delay:]
            source = driven[chain][: cycles - delay]
            if numpy.array_equal(tail, source):
                found = (delay, "true")
            elif numpy.array_equal(tail, 1 - source):
                found = (delay, "inverted")
            if found:
                break
        unknown = int(numpy.count_nonzero(output == 2))
        if not found:
            print(f"scan: chain {chain:2d} FAIL, scan_out[{chain}] never repeats scan_in[{chain}]"
                  f" ({unknown} of {cycles} samples unknown)")
            failures += 1
            continue
        lengths.append(found[0])
        print(f"scan: chain {chain:2d} ok, {found[0]} flops, output {found[1]}")

    if not failures and sum(lengths) != total:
        print(f"scan: FAIL, the chains hold {sum(lengths)} flops of the netlist's {total}")
        failures += 1
    if plain:
        print(f"scan: FAIL, {plain} flops of the netlist have no scan input")
        failures += 1
    if failures:
        sys.exit(f"scan: FAIL, {failures} of {chains} chains or counts broken")
    print(f"scan: PASS, {chains} chains shift {total} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    make = steps.add_parser("bench")
    make.add_argument("--top", required=True)
    make.add_argument("--bench", required=True)
    make.add_argument("--pattern", required=True)
    make.add_argument("--counts", required=True)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("netlist", nargs="+")
    check = steps.add_parser("judge")
    check.add_argument("--pattern", required=True)
    check.add_argument("--counts", required=True)
    check.add_argument("--log", required=True)
    arguments = parser.parse_args()
    bench(arguments) if arguments.step == "bench" else judge(arguments)


if __name__ == "__main__":
    main()
