#!/usr/bin/env python3
"""Scan chain lengths and balance of one level, from its netlist, or its scan map."""

import argparse
import fnmatch
import re
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAP_FIELDS = ["chain", "scan_in", "scan_out", "position", "instance", "master", "kind"]
SUMMARY_FIELDS = ["chain", "scan_in", "scan_out", "flops", "lockup_latches", "partition", "partition_chain"]


def verdict(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return 0 if passed else 1


def scan_out_bit(module, bit):
    return f"scan_out[{bit}]" if "scan_out" in module.widths else "scan_out"


def check(args, module, chains):
    # every chain
    failures = 0
    traced = {}
    for bit, chain in sorted(chains.items()):
        through = [element for element in chain.elements if "/scan_in[" in element]
        kind = f"through {', '.join(through)}" if through else "own"
        if chain.fault:
            failures += verdict(f"scan_chain {bit}", False, chain.fault)
            continue
        ends_right = chain.end == scan_out_bit(module, bit)
        passed = chain.length <= args.max_length and chain.length > 0 and not chain.inverted and ends_right
        detail = f"{chain.start} to {chain.end}, {chain.length} flops, {kind}"
        if chain.lockups:
            detail += f", {chain.lockups} lockup latches"
        if chain.inverted:
            detail += ", inverting"
        if not ends_right:
            detail += f", expected to end at {scan_out_bit(module, bit)}"
        failures += verdict(f"scan_chain {bit}", passed, detail)
        traced[bit] = (chain, bool(through))

    # Length and balance over every chain at the level's ports, those
    # through a partition counted with the partition's chain
    if traced:
        lengths = [chain.length for chain, _ in traced.values()]
        longest, shortest = max(lengths), min(lengths)
        failures += verdict("scan_length", longest <= args.max_length,
                            f"longest chain {longest} flops, limit {args.max_length}")
        groups = []
        for name, through in (("own", False), ("through partitions", True)):
            group = [chain.length for chain, passes in traced.values() if passes == through]
            if group:
                span = f"{min(group)}" if min(group) == max(group) else f"{min(group)} to {max(group)}"
                groups.append(f"{len(group)} {name} of {span}")
        spread = (longest - shortest) / longest if longest else 1.0
        missing = len(chains) - len(traced)
        failures += verdict("scan_balance", spread <= args.balance and not missing,
                            f"{len(traced)} chains of {shortest} to {longest} flops ({', '.join(groups)}), "
                            f"{100 * spread:.1f}% apart, limit {100 * args.balance:.0f}%"
                            + (f", {missing} chains not traced" if missing else ""))
    chained = {name for chain, _ in traced.values() for name in chain.elements if "/scan_in[" not in name}
    flops = {name for name, (master, pins) in module.instances.items() if netlist.is_scan_flop(pins)}
    plain = [name for name, (master, pins) in module.instances.items()
             if "__df" in master or "__edf" in master or "__dlxtp" in master]
    excluded = [name for name in plain if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in args.exclude)]
    plain = [name for name in plain if name not in excluded]
    failures += verdict("scan_coverage", not (flops - chained) and not plain,
                        f"{len(chained & flops)} of {len(flops)} scan flops chained, {len(plain)} flops without scan"
                        + (f", {len(excluded)} left off by the flow's SCAN_EXCLUDE ({', '.join(excluded)})" if excluded else ""))
    print(f"{'PASS' if failures == 0 else 'FAIL'} scan_chains: {args.top}, {len(chains)} chains, {failures} failed")
    return 1 if failures else 0


def join_port_aliases(module):
    """Puts an output port bit that an assign gives another net's name
    (assign scan_out[3] = flop_q;) in place of that net on every pin."""
    sources = [source for target, source in module.aliases.items() if module.ports.get(target.split("[")[0]) == "output"]
    renamed = {source: target for target, source in module.aliases.items()
               if module.ports.get(target.split("[")[0]) == "output" and not source.startswith("1'b")
               and sources.count(source) == 1}
    for master, pins in module.instances.values():
        for pin, nets in pins.items():
            pins[pin] = [renamed.get(net, net) for net in nets]


# Scan map

def drivers(module):
    found = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if pin in netlist.OUTPUT_PINS:
                for net in nets:
                    found[net] = (name, pin)
    return found


def latches_before(module, driven_by, net):
    """Lockup latches on the way back from a net through repeaters, nearest
    the scan input first."""
    latches = []
    while net in driven_by:
        name, pin = driven_by[net]
        master, pins = module.instances[name]
        if netlist.LOCKUP.search(master) and pin == "Q" and pins.get("D"):
            latches.append(name)
            net = pins["D"][0]
        elif netlist.REPEATER.search(master) and pins.get("A"):
            net = pins["A"][0]
        else:
            break
    return latches[::-1]


def chain_cells(module, driven_by, chain, blocks, prefix=""):
    """Flops and lockup latches of a traced chain in shift order, as
    (instance path, master, kind)."""
    cells = []
    for element in chain.elements:
        if "/scan_in[" in element:
            name, bit = element.split("/scan_in[")
            bit = int(bit.rstrip("]"))
            master, pins = module.instances[name]
            nets = pins["scan_in"]
            entry = nets[len(nets) - 1 - bit]
            inner_module, inner_drivers, inner_chains = blocks[master]
            inner = chain_cells(inner_module, inner_drivers, inner_chains[bit], blocks, f"{prefix}{name}/")
        else:
            entry = module.instances[element][1]["SCD"][0]
            inner = [(prefix + element, module.instances[element][0], "flop")]
        cells += [(prefix + name, module.instances[name][0], "lockup") for name in latches_before(module, driven_by, entry)]
        cells += inner
    cells += [(prefix + name, module.instances[name][0], "lockup") for name in latches_before(module, driven_by, chain.end)]
    return cells


def write_map(args, module, chains, blocks):
    driven_by = drivers(module)
    failures = 0
    rows = []
    summary = []
    for bit, chain in sorted(chains.items()):
        expected = scan_out_bit(module, bit)
        if chain.fault:
            failures += verdict(f"scan_map chain {bit}", False, chain.fault)
            continue
        if chain.end != expected:
            failures += verdict(f"scan_map chain {bit}", False, f"{chain.start} ends at {chain.end}, not at {expected}")
            continue

        cells = chain_cells(module, driven_by, chain, blocks)
        flops = sum(1 for cell in cells if cell[2] == "flop")
        latches = len(cells) - flops
        if flops != chain.length or latches != chain.lockups:
            failures += verdict(f"scan_map chain {bit}", False,
                                f"{flops} flops and {latches} lockup latches listed, {chain.length} and {chain.lockups} traced")
            continue

        position = 0
        for instance, master, kind in cells:
            rows.append({"chain": bit, "scan_in": chain.start, "scan_out": chain.end,
                         "position": position if kind == "flop" else "",
                         "instance": instance, "master": master, "kind": kind})
            if kind == "flop":
                position += 1
        through = [element.split("/scan_in[") for element in chain.elements if "/scan_in[" in element]
        summary.append({"chain": bit, "scan_in": chain.start, "scan_out": chain.end, "flops": flops,
                        "lockup_latches": latches,
                        "partition": " ".join(name for name, _ in through),
                        "partition_chain": " ".join(inner.rstrip("]") for _, inner in through)})
        failures += verdict(f"scan_map chain {bit}", True,
                            f"{chain.start} to {chain.end}, {flops} flops, {latches} lockup latches, {len(cells)} rows")

    # A failed map leaves no file behind, so that no stale map is handed off.
    if failures:
        for path in (args.map, args.summary):
            if path and os.path.exists(path):
                os.remove(path)
        print(f"FAIL scan_map: {args.top}, {failures} of {len(chains)} chains not mapped, nothing written")
        return 1

    for path, fields, content in ((args.map, MAP_FIELDS, rows), (args.summary, SUMMARY_FIELDS, summary)):
        if not path:
            continue
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=fields)
            writer.writeheader()
            writer.writerows(content)
    print(f"PASS scan_map: {args.top}, {len(chains)} chains, {len(rows)} rows written to {args.map}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--settings", help="the level's flow settings, whose SCAN_EXCLUDE lists flops kept off the chains")
    parser.add_argument("--map", help="write the scan map to this CSV instead of checking lengths and balance")
    parser.add_argument("--summary", help="with --map, write one line per chain to this CSV")
    args = parser.parse_args()
    name = "scan_map" if args.map else "scan_chains"
    args.exclude = []
    if args.settings:
        if not os.path.isfile(args.settings):
            return verdict(name, False, f"{args.settings} is missing")
        with open(args.settings) as handle:
            found = re.search(r"^set SCAN_EXCLUDE \{(.*)\}", handle.read(), re.M)
        if not found:
            return verdict(name, False, f"no SCAN_EXCLUDE in {args.settings}")
        args.exclude = found.group(1).split()
    if args.summary and not args.map:
        return verdict(name, False, "--summary needs --map")

    for path in [args.netlist] + args.block:
        if not os.path.isfile(path):
            return verdict(name, False, f"{path} is missing")
    blocks = {}
    for path in args.block:
        for block_name, block in netlist.read_netlist(path).items():
            join_port_aliases(block)
            blocks[block_name] = (block, drivers(block), netlist.trace_level(block))
    modules = netlist.read_netlist(args.netlist)
    if args.top not in modules:
        return verdict(name, False, f"no module {args.top} in {args.netlist}")
    module = modules[args.top]
    join_port_aliases(module)
    chains = netlist.trace_level(module, {block_name: traced for block_name, (_, _, traced) in blocks.items()})
    if not chains:
        return verdict(name, False, f"{args.top} has no scan_in port")

    if args.map:
        return write_map(args, module, chains, blocks)
    return check(args, module, chains)


if __name__ == "__main__":
    sys.exit(main())
