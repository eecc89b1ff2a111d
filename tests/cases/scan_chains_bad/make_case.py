#!/usr/bin/env python3
"""Bad case of the chain length check: chain 0 skips its first 80 flops, which
leaves it 12% shorter than the others and those flops outside every chain.

make_case.py NETLIST TOP OUT"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts/signoff"))
import netlist  # noqa: E402

source, top, out = sys.argv[1:4]
module = netlist.read_netlist(source)[top]
chain = netlist.trace_level(module)[0]
first, kept = chain.elements[0], chain.elements[80]
head_net = module.instances[first][1]["SCD"][0]
text = open(source).read()


def reconnect(text, flop, net):
    escaped = re.escape(flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop + " ")
    start = re.search(r"\s" + escaped + r"\s*\(", text).start()
    match = re.compile(r"\.SCD\([^)]*\)").search(text, start)
    return text[:match.start()] + f".SCD({net})" + text[match.end():]


net = head_net if re.fullmatch(r"[A-Za-z_][\w\[\]]*", head_net) else "\\" + head_net + " "
text = reconnect(text, kept, net)
text = reconnect(text, first, "1'b0")
os.makedirs(os.path.dirname(out), exist_ok=True)
open(out, "w").write(text)
print(f"chain 0 enters at {kept}, 80 flops left out")
