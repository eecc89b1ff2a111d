#!/usr/bin/env python3
"""Setup and hold slack of a level timed flat with its hardened blocks, per mode and corner."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

SLOW, FAST = "ss_100C_1v60", "ff_n40C_1v95"

REPORTS = """\
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
puts "flat setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "flat hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "flat setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts "flat hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]"
puts "flat endpoints [llength [sta::endpoints]]"
"""


def main():
    parser = flat.arguments(__doc__)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=[SLOW, FAST])
    args = parser.parse_args()
    corners = args.corner or [SLOW, FAST]
    modes = [entry.split("=", 1) for entry in args.mode]

    absent = flat.missing(args, corners, [sdc for name, sdc in modes])
    if absent:
        print(f"FAIL flat_timing {args.top}: inputs missing: {', '.join(absent)}")
        return 1

    # one session for each mode and corner
    failures = 0
    for name, sdc in modes:
        for corner in corners:
            scene = f"{name}_{corner}"
            status, text, log_path = flat.run(args, scene, flat.design(args, corner, sdc) + REPORTS)
            figures = {key: float(value) for key, value in re.findall(r"^flat (\w+) (-?[\d.eE+-]+)$", text, re.M)}
            wanted = {"setup", "hold", "setup_tns", "hold_tns", "unannotated", "partial", "endpoints"}
            if status != 0 or not wanted <= figures.keys() or re.search(r"^\[?ERROR", text, re.M):
                print(f"FAIL flat_timing {scene}: the timing session failed (see {log_path})")
                failures += 1
                continue
            setup, hold = figures["setup"], figures["hold"]
            unannotated, partial = int(figures["unannotated"]), int(figures["partial"])
            passed = setup >= 0 and hold >= 0 and unannotated == 0 and partial == 0
            failures += not passed
            note = ""
            if unannotated or partial:
                note = f", {unannotated} loaded nets without parasitics and {partial} with part of them"
            print(f"{'PASS' if passed else 'FAIL'} flat_timing {scene}: setup wns {setup:.3f} ns "
                  f"(tns {figures['setup_tns']:.3f}), hold wns {hold:.3f} ns (tns {figures['hold_tns']:.3f}), "
                  f"{int(figures['endpoints'])} endpoints{note}")

    copies = ", ".join(instance for instance, netlist, spef in flat.blocks(args)) or "no block copies"
    scenes = len(modes) * len(corners)
    print(f"{'PASS' if failures == 0 else 'FAIL'} flat_timing {args.top} with {copies}: "
          f"{failures} of {scenes} scenes failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
