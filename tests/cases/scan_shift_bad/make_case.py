#!/usr/bin/env python3
"""Bad case of the scan shift check: one flop in the middle of chain 2 has its
scan enable tied low, so it captures its functional input during shift while
the chain still traces through its scan data pin.

make_case.py NETLIST TOP OUT"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts/signoff"))
import netlist  # noqa: E402

source, top, out = sys.argv[1:4]
chain = netlist.trace_level(netlist.read_netlist(source)[top])[2]
flop = chain.elements[len(chain.elements) // 2]
text = open(source).read()
escaped = re.escape(flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop + " ")
start = re.search(r"\s" + escaped + r"\s*\(", text).start()
pin = re.compile(r"\.SCE\([^)]*\)")
match = pin.search(text, start)
text = text[:match.start()] + ".SCE(1'b0)" + text[match.end():]
os.makedirs(os.path.dirname(out), exist_ok=True)
open(out, "w").write(text)
print(f"scan enable of {flop} tied low, in chain 2")
