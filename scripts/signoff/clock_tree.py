#!/usr/bin/env python3
"""Insertion delay and spread of the core clock over every register and SRAM clock pin, timed flat, per corner."""

import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Arrival of the rising edge at each sink, early and late: registers of
# the clock (latches aside) and the clock pins of the SRAMs
SINKS = """\
set sinks [open $::sink_file w]
proc sink {group pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts $::sinks "unreached [get_full_name $pin]"
  } else {
    puts $::sinks "$group [get_full_name $pin] $early $late"
  }
}
foreach pin [all_registers -clock $::clock_name -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    sink register $pin
  }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  sink sram $pin
}
close $sinks
puts "clock sinks written"
"""


def group_of(kind, pin, copies):
    if kind == "sram":
        return "SRAM clock pins"
    for instance in copies:
        if pin.startswith(instance + "/"):
            return f"{instance} registers"
    return "own registers" if copies else "registers"


def main():
    parser = flat.arguments(__doc__)
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--spread-ns", type=float, default=0.5)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    args = parser.parse_args()
    corners = args.corner or CORNERS

    absent = flat.missing(args, corners, [args.sdc])
    if absent:
        print(f"FAIL clock_tree {args.top}: inputs missing: {', '.join(absent)}")
        return 1

    copies = [instance for instance, netlist, spef in flat.blocks(args)]
    failures = 0
    for corner in corners:
        sink_file = os.path.abspath(os.path.join(args.out, f"{corner}.sinks"))
        if os.path.exists(sink_file):
            os.remove(sink_file)
        script = f"set ::sink_file {sink_file}\nset ::clock_name {args.clock}\n"
        script += flat.design(args, corner, args.sdc) + SINKS
        status, text, log_path = flat.run(args, f"clock_tree_{corner}", script)
        if status != 0 or "clock sinks written" not in text or re.search(r"^\[?ERROR", text, re.M):
            print(f"FAIL clock_tree {corner}: the timing session failed (see {log_path})")
            failures += 1
            continue

        # insertion per group, each sink at the mean of its early and late arrival
        groups = {}
        unreached = []
        with open(sink_file) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "unreached":
                    unreached.append(words[1])
                    continue
                kind, pin, early, late = words[0], words[1], float(words[2]), float(words[3])
                groups.setdefault(group_of(kind, pin, copies), []).append(((early + late) / 2, pin))
        wanted = ["own registers", *(f"{instance} registers" for instance in copies), "SRAM clock pins"] if copies else ["registers"]
        for group in [group for group in wanted if group in groups] + sorted(set(groups) - set(wanted)):
            times = [time for time, pin in groups[group]]
            print(f"INFO clock_tree {corner} {group}: {len(times)} sinks, insertion min {min(times):.3f} "
                  f"mean {statistics.mean(times):.3f} max {max(times):.3f} ns")

        # spread over every sink
        annotation = dict(re.findall(r"^flat (unannotated|partial) (\d+)$", text, re.M))
        empty = [group for group in wanted if not groups.get(group)]
        problems = []
        if annotation != {"unannotated": "0", "partial": "0"}:
            problems.append(f"{annotation.get('unannotated', '?')} loaded nets without parasitics and "
                            f"{annotation.get('partial', '?')} with part of them")
        if empty:
            problems.append(f"no sinks in {', '.join(empty)}")
        if unreached:
            problems.append(f"{len(unreached)} sinks not reached by the clock, {unreached[0]} first")
        every = [sink for members in groups.values() for sink in members]
        if not every:
            print(f"FAIL clock_tree {corner}: {'; '.join(problems) or 'no sinks'}")
            failures += 1
            continue
        earliest, latest = min(every), max(every)
        spread = latest[0] - earliest[0]
        passed = spread <= args.spread_ns and not problems
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} clock_tree {corner}: {args.clock} spread {spread:.3f} ns over "
              f"{len(every)} sinks, limit {args.spread_ns:.3f} ns (earliest {earliest[0]:.3f} ns at {earliest[1]}, "
              f"latest {latest[0]:.3f} ns at {latest[1]})" + "".join(f"; {problem}" for problem in problems))

    print(f"{'PASS' if failures == 0 else 'FAIL'} clock_tree {args.top}: {failures} of {len(corners)} corners failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
