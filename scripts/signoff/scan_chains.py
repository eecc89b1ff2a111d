#!/usr/bin/env python3
"""Scan chain lengths and balance of one level, from its netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def verdict(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--balance", type=float, default=0.10)
    args = parser.parse_args()

    for path in [args.netlist] + args.block:
        if not os.path.isfile(path):
            return verdict("scan_chains", False, f"{path} is missing")
    blocks = {}
    for path in args.block:
        for name, module in netlist.read_netlist(path).items():
            blocks[name] = netlist.trace_level(module)
    modules = netlist.read_netlist(args.netlist)
    if args.top not in modules:
        return verdict("scan_chains", False, f"no module {args.top} in {args.netlist}")
    module = modules[args.top]
    chains = netlist.trace_level(module, blocks)
    if not chains:
        return verdict("scan_chains", False, f"{args.top} has no scan_in port")

    # every chain
    failures = 0
    own = {}
    for bit, chain in sorted(chains.items()):
        through = [element for element in chain.elements if "/scan_in[" in element]
        kind = f"through {', '.join(through)}" if through else "own"
        if chain.fault:
            failures += verdict(f"scan_chain {bit}", False, chain.fault)
            continue
        passed = chain.length <= args.max_length and chain.length > 0 and not chain.inverted
        detail = f"{chain.start} to {chain.end}, {chain.length} flops, {kind}"
        if chain.lockups:
            detail += f", {chain.lockups} lockup latches"
        if chain.inverted:
            detail += ", inverting"
        failures += verdict(f"scan_chain {bit}", passed, detail)
        if not through:
            own[bit] = chain

    # the level's own chains
    if own:
        lengths = [chain.length for chain in own.values()]
        longest, shortest = max(lengths), min(lengths)
        failures += verdict("scan_length", longest <= args.max_length,
                            f"longest own chain {longest} flops, limit {args.max_length}")
        spread = (longest - shortest) / longest if longest else 1.0
        failures += verdict("scan_balance", spread <= args.balance,
                            f"own chains {shortest} to {longest} flops, {100 * spread:.1f}% apart, limit {100 * args.balance:.0f}%")
    chained = {name for chain in own.values() for name in chain.elements}
    flops = {name for name, (master, pins) in module.instances.items() if netlist.is_scan_flop(pins)}
    plain = [name for name, (master, pins) in module.instances.items()
             if "__df" in master or "__edf" in master or "__dlxtp" in master]
    failures += verdict("scan_coverage", not (flops - chained) and not plain,
                        f"{len(chained & flops)} of {len(flops)} scan flops chained, {len(plain)} flops without scan")
    print(f"{'PASS' if failures == 0 else 'FAIL'} scan_chains: {args.top}, {len(chains)} chains, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
