#!/usr/bin/env python3
"""Memory BIST run of the testbench on the final netlists."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--block", action="append", default=[], help="final netlist of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--bench", action="append", required=True, help="testbench file, packages first")
    parser.add_argument("--bench-top", default="lemvig_tf_tb")
    parser.add_argument("--define", action="append", default=[], help="macro defined in every file")
    parser.add_argument("--test", default="mbist")
    parser.add_argument("--max-cycles", type=int, default=25000)
    parser.add_argument("--simulator", required=True, help="command that runs FILE_LIST TOP PLUSARG")
    parser.add_argument("--simulator-options", default="", help="options after the plusarg")
    parser.add_argument("--timeout-s", type=int, default=7200)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    inputs = args.model + args.block + [args.netlist] + args.bench
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL mbist_netlist: inputs missing: {', '.join(missing)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for define in args.define:
            handle.write(f"+define+{define}\n")
        for path in inputs:
            handle.write(os.path.abspath(path) + "\n")

    # simulation
    log_path = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.simulator) + [file_list, args.bench_top, f"+test={args.test}"]
    command += shlex.split(args.simulator_options)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout_s).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL mbist_netlist: the simulation ran past {args.timeout_s} s (see {log_path})")
            return 1
    with open(log_path, errors="replace") as log:
        text = log.read()

    # verdict
    cycles = re.findall(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
    passed_bench = re.search(r"^BENCH PASS$", text, re.M) is not None
    if status != 0 or not passed_bench or len(cycles) != 1:
        errors = re.findall(r"^(?:ERROR|BENCH FAIL).*$", text, re.M)
        detail = f"; {errors[0]}" if errors else ""
        print(f"FAIL mbist_netlist: test {args.test} ended with status {status}, "
              f"{'BENCH PASS' if passed_bench else 'no BENCH PASS'}, {len(cycles)} cycle figures{detail} (see {log_path})")
        return 1
    count = int(cycles[0])
    passed = count <= args.max_cycles
    blocks = len(args.block)
    defines = f", defines {' '.join(args.define)}" if args.define else ""
    print(f"{'PASS' if passed else 'FAIL'} mbist_netlist: March C- on every table took {count} core cycles, "
          f"limit {args.max_cycles} (test {args.test} on {os.path.basename(args.netlist)} with "
          f"{blocks} block netlist{'s' if blocks != 1 else ''}{defines}, testbench passed)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
