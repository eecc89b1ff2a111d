#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_chains import join_port_aliases  # noqa: E402

FLUSH_GAP = 16
RANDOM_BITS = 256


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--define", action="append", default=[], help="macro defined in every file")
    return parser.parse_args()


def testbench(module, chains, clock, holds, period_ns, seed):
    bits = sorted(chains)
    lengths = [chains[bit].length for bit in bits]
    longest = max(lengths)
    mark = longest + FLUSH_GAP
    cycles = mark + FLUSH_GAP + RANDOM_BITS + longest + 8
    generator = random.Random(seed)
    pattern = {bit: [0] * (cycles + 1) for bit in bits}
    for bit in bits:
        pattern[bit][mark] = 1
        for edge in range(mark + FLUSH_GAP, mark + FLUSH_GAP + RANDOM_BITS):
            pattern[bit][edge] = generator.randint(0, 1)
    width = max(bits) + 1

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"  localparam integer CYCLES = {cycles};")
    lines.append(f"  localparam integer MARK = {mark};")
    lines.append(f"  localparam integer FLUSHED = {longest};")
    lines.append("")

    # ports
    connections = []
    for port, direction in module.ports.items():
        msb, lsb = module.widths.get(port, (0, 0))
        size = f"[{msb}:{lsb}] " if port in module.widths else ""
        if direction == "input":
            value = holds.get(port, "0")
            lines.append(f"  reg {size}{port} = {value};")
        else:
            lines.append(f"  wire {size}{port};")
        connections.append(f"    .{port}({port})")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + ");")
    lines.append("")

    # clock
    lines.append(f"  always #{period_ns / 2:g} {clock} = ~{clock};")
    lines.append("")

    # pattern of each chain, bit e driven ahead of rising edge e
    lines.append(f"  reg [{width - 1}:0] driven [0:CYCLES];")
    lines.append(f"  integer length [0:{width - 1}];")
    lines.append(f"  integer wrong [0:{width - 1}];")
    lines.append(f"  integer arrival [0:{width - 1}];")
    lines.append("  integer edge_index;")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    for bit, size in zip(bits, lengths):
        lines.append(f"    length[{bit}] = {size};")
    for edge in range(cycles + 1):
        word = "".join(str(pattern[bit][edge]) if bit in pattern else "0" for bit in reversed(range(width)))
        lines.append(f"    driven[{edge}] = {width}'b{word};")
    lines.append("  end")
    lines.append("")

    # shift and compare
    chain_list = ", ".join(str(bit) for bit in bits)
    lines.append("  initial begin")
    lines.append(f"    for (chain = 0; chain < {width}; chain = chain + 1) begin")
    lines.append("      wrong[chain] = 0;")
    lines.append("      arrival[chain] = 0;")
    lines.append("    end")
    lines.append("    for (edge_index = 1; edge_index <= CYCLES; edge_index = edge_index + 1) begin")
    lines.append("      scan_in = driven[edge_index];")
    lines.append(f"      @(posedge {clock});")
    lines.append(f"      @(negedge {clock});")
    lines.append(f"      for (chain = 0; chain < {width}; chain = chain + 1) begin")
    lines.append("        if (length[chain] > 0 && edge_index > FLUSHED) begin")
    lines.append("          if (scan_out[chain] !== driven[edge_index - length[chain] + 1][chain])")
    lines.append("            wrong[chain] = wrong[chain] + 1;")
    lines.append("          if (arrival[chain] == 0 && scan_out[chain] === 1'b1)")
    lines.append("            arrival[chain] = edge_index - MARK + 1;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {width}; chain = chain + 1)")
    lines.append("      if (length[chain] > 0)")
    lines.append('        $display("chain %0d: length %0d, walking one after %0d, %0d of %0d bits wrong",')
    lines.append("          chain, length[chain], arrival[chain], wrong[chain], CYCLES - FLUSHED);")
    lines.append('    $display("scan shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    lines.append(f"// chains {chain_list}")
    return "\n".join(lines) + "\n"


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)

    # chains from the netlists
    for path in [args.netlist] + args.block + args.model:
        if not os.path.isfile(path):
            print(f"FAIL scan_shift: {path} is missing")
            return 1
    blocks = {}
    for path in args.block:
        for name, module in netlist.read_netlist(path).items():
            join_port_aliases(module)
            blocks[name] = netlist.trace_level(module)
    modules = netlist.read_netlist(args.netlist)
    if args.top not in modules:
        print(f"FAIL scan_shift: no module {args.top} in {args.netlist}")
        return 1
    module = modules[args.top]
    join_port_aliases(module)
    chains = netlist.trace_level(module, blocks)
    faults = [f"chain {bit}: {chain.fault}" for bit, chain in sorted(chains.items()) if chain.fault]
    if not chains or faults:
        print(f"FAIL scan_shift: chains cannot be traced ({'; '.join(faults) or 'no scan_in port'})")
        return 1

    holds = dict(entry.split("=", 1) for entry in args.hold)
    holds[args.clock] = "0"
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(module, chains, args.clock, holds, args.period_ns, args.seed))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for define in args.define:
            handle.write(f"+define+{define}\n")
        for path in args.model + args.block + [args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")

    # simulation
    log_path = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.simulator) + [file_list, "scan_shift_tb"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    results = {}
    for match in re.finditer(r"chain (\d+): length (\d+), walking one after (\d+), (\d+) of (\d+) bits wrong", text):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0 or "scan shift done" not in text:
        print(f"FAIL scan_shift: the simulation ended with status {status} (see {log_path})")
        return 1

    failures = 0
    for bit, chain in sorted(chains.items()):
        if bit not in results:
            print(f"FAIL scan_shift chain {bit}: no result")
            failures += 1
            continue
        length, arrival, wrong, compared = results[bit]
        passed = arrival == chain.length and wrong == 0
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} scan_shift chain {bit} ({chain.start} to {chain.end}): "
              f"{chain.length} flops, walking one out after {arrival} cycles, {wrong} of {compared} bits wrong")
    print(f"{'PASS' if failures == 0 else 'FAIL'} scan_shift: {len(chains)} chains of {args.top}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
