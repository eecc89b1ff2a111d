#!/usr/bin/env python3
"""Bad case of the chain balance check across levels: every chain of the
partition skips its head, which leaves the partition's chains balanced among
themselves and the top's own chains as they were, but the two sets 20% apart.

make_case.py TOP_NETLIST TOP PARTITION_NETLIST PARTITION OUT"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts/signoff"))
import netlist  # noqa: E402

top_path, top, source, partition, out = sys.argv[1:6]
module = netlist.read_netlist(source)[partition]
inner = netlist.trace_level(module)
chains = netlist.trace_level(netlist.read_netlist(top_path)[top], {partition: inner})
own = [chain.length for chain in chains.values() if not any("/scan_in[" in element for element in chain.elements)]
if not own or any(chain.fault for chain in inner.values()):
    sys.exit(f"make_case: {top} has no own chains or {partition} has a broken chain")
kept = int(0.8 * max(own))
if any(chain.length <= kept for chain in inner.values()):
    sys.exit(f"make_case: {partition} chains are already {kept} flops or shorter")
text = open(source).read()


def reconnect(text, flop, net):
    name = re.escape(flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop + " ")
    start = re.search(r"\s" + name + r"\s*\(", text).start()
    match = re.compile(r"\.SCD\([^)]*\)").search(text, start)
    return text[:match.start()] + f".SCD({net})" + text[match.end():]


for bit, chain in sorted(inner.items()):
    skipped = chain.length - kept
    first, entry = chain.elements[0], chain.elements[skipped]
    head_net = module.instances[first][1]["SCD"][0]
    net = head_net if re.fullmatch(r"[A-Za-z_][\w\[\]]*", head_net) else "\\" + head_net + " "
    text = reconnect(text, entry, net)
    text = reconnect(text, first, "1'b0")
os.makedirs(os.path.dirname(out), exist_ok=True)
open(out, "w").write(text)
print(f"{partition} chains cut to {kept} flops, against own chains of up to {max(own)} at {top}")
