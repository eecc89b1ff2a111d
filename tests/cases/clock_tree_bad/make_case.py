#!/usr/bin/env python3
"""Bad case of the clock tree check: four delay cells between the clock leaf
and the register behind candidate_data[0], which put it more than 2 ns after
the others at the slow corner. The register's pin takes the first cell's
place in the leaf net's parasitics, and each new net gets a short wire.

make_case.py NETLIST TOP SPEF_PATTERN OUT_DIR, SPEF_PATTERN with {corner}"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts/signoff"))
import netlist  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
DELAY = "sky130_fd_sc_hd__dlygate4sd3_1"
STAGES = 4

source, top, spef_pattern, out = sys.argv[1:5]
module = netlist.read_netlist(source)[top]
pins_on = netlist.connections(module)

# output register behind candidate_data[0], through repeaters
net = "candidate_data[0]"
flop = None
for step in range(8):
    drivers = [(name, pin) for name, pin, bit in pins_on.get(net, []) if pin in netlist.OUTPUT_PINS]
    if not drivers:
        break
    name, pin = drivers[0]
    master, pins = module.instances[name]
    if "CLK" in pins:
        flop = name
        break
    net = pins["A"][0]
if flop is None:
    sys.exit("no register found behind candidate_data[0]")
leaf = module.instances[flop][1]["CLK"][0]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# netlist: the register's clock pin moves behind the delay cells
text = open(source).read()
start = re.search(r"\s" + re.escape(verilog_name(flop)) + r"\s*\(", text).start()
pin = re.compile(r"\.CLK\([^)]*\)").search(text, start)
text = text[:pin.start()] + f".CLK(clock_case_net{STAGES - 1})" + text[pin.end():]
added = "".join(f" wire clock_case_net{index};\n" for index in range(STAGES))
for index in range(STAGES):
    source_net = verilog_name(leaf) if index == 0 else f"clock_case_net{index - 1}"
    added += f" {DELAY} clock_case_delay{index} (.A({source_net}), .X(clock_case_net{index}));\n"
module_start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M).start()
end = text.index("endmodule", module_start)
text = text[:end] + added + text[end:]
os.makedirs(out, exist_ok=True)
open(os.path.join(out, os.path.basename(source)), "w").write(text)

# parasitics of each corner
for corner in CORNERS:
    spef = open(spef_pattern.format(corner=corner)).read()
    names = dict((name, index) for index, name in re.findall(r"^(\*\d+) (\S+)$", spef, re.M))
    flop_ref = names.get(spef_name(flop), spef_name(flop))
    leaf_ref = names.get(spef_name(leaf), spef_name(leaf))
    block = re.search(r"^\*D_NET " + re.escape(leaf_ref) + r" .*?^\*END$", spef, re.M | re.S)
    if block is None or f"{flop_ref}:CLK" not in block.group(0):
        sys.exit(f"{corner}: the leaf net {leaf} or its pin {flop}/CLK is not in the parasitics")
    moved = re.sub(r"^\*I " + re.escape(f"{flop_ref}:CLK") + r" I \*D \S+", f"*I clock_case_delay0:A I *D {DELAY}",
                   block.group(0), flags=re.M)
    moved = moved.replace(f"{flop_ref}:CLK", "clock_case_delay0:A")
    spef = spef[:block.start()] + moved + spef[block.end():]
    for index in range(STAGES):
        driver = f"clock_case_delay{index}:X"
        load = f"clock_case_delay{index + 1}:A" if index + 1 < STAGES else f"{flop_ref}:CLK"
        spef += (f"\n*D_NET clock_case_net{index} 0.002\n*CONN\n*I {driver} O\n*I {load} I\n"
                 f"*CAP\n1 {driver} 0.001\n2 {load} 0.001\n*RES\n1 {driver} {load} 10.0\n*END\n")
    open(os.path.join(out, f"{corner}.spef"), "w").write(spef)
print(f"clock of {flop} delayed by {STAGES} delay cells from {leaf}")
