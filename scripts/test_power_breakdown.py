#!/usr/bin/env python3
"""Test of power_breakdown.py on a made-up sign-off out folder and on bad copies of it."""

import json
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "power_breakdown.py")
CASE = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "tests", "cases", "power_breakdown")


def edit_report(change):
    def edit(folder):
        path = os.path.join(folder, "report.json")
        report = json.load(open(path))
        change(report)
        json.dump(report, open(path, "w"))
    return edit


def edit_text(relative, change):
    def edit(folder):
        path = os.path.join(folder, relative)
        text = open(path).read()
        open(path, "w").write(change(text))
    return edit


def remove(relative):
    return lambda folder: os.remove(os.path.join(folder, relative))


def drop_power_section(report):
    del report["checks"]["power"]


def drop_switching(report):
    del report["figures"]["switching_power_mw"]


def raise_total(report):
    report["figures"]["power_mw"] += 1.0


def raise_total_and_group(report):
    report["figures"]["power_mw"] += 1.0
    report["figures"]["combinational_power_mw"] += 1.0


def short_row(text):
    return text + "u_bank.word[1]$_DFF_P_\tsky130_fd_sc_hd__dfxtp_1\t2.5e-06\n"


def wrong_row_total(text):
    return text.replace("2.601e-06\n", "3.601e-06\n", 1)


def bare_setting(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:2] + ["set ::so::activity(clk) 1.6e+08\n"] + lines[2:])


def drop_gate_pin(text):
    return "".join(line for line in text.splitlines(keepends=True) if "u_clock_gate.GATE" not in line)


def drop_gate_net(text):
    return "".join(line for line in drop_gate_pin(text).splitlines(keepends=True) if "enable\\$_DFF_P_.Q" not in line)


def add_partition(folder):
    edit_text("power/instances.tsv", lambda text: text + "u_part\tlemvig_part\t0.0\t0.0\t0.0\t0.0\n")(folder)
    instance = " lemvig_part u_part (.clk(clk_root));\nendmodule"
    edit_text("layout/final.v", lambda text: text.replace("endmodule", instance))(folder)


# edit, words that the error must contain
BAD_CASES = {
    "no power section": (edit_report(drop_power_section), "no power section"),
    "a power figure missing": (edit_report(drop_switching), "lacks the power figures switching_power_mw"),
    "unparsed instance line": (edit_text("power/instances.tsv", short_row), "instances.tsv:14 cannot be read"),
    "unparsed activity line": (edit_text("activity/activity.tcl", bare_setting), "activity.tcl:3 cannot be read"),
    "row total off its parts": (edit_text("power/instances.tsv", wrong_row_total), "its total is"),
    "total off its groups": (edit_report(raise_total), "the total is"),
    "total off the instances": (edit_report(raise_total_and_group), "the report's total is"),
    "activity file missing": (remove("activity/activity.tcl"), "activity.tcl is missing"),
    "netlist missing": (remove("layout/final.v"), "final.v is missing"),
    "partition without its own run": (add_partition, "give its out folder with --block"),
    "clock gate enable without activity": (edit_text("activity/activity.tcl", drop_gate_net),
                                           "clock gate u_bank.u_clock_gate has no activity"),
}

GOOD_LINES = [
    "1 clock gate holds 2 of 4 register clock pins.",
    "u_bank.u_clock_gate  sky130_fd_sc_hd__sdlclkp_1  0.250        2",
    "held           1     mux2    1                 0.750",
    "For comparison, the sign-off's clock group is 0.015 mW against 0.015 mW of tree and gates here",
]


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, folder], capture_output=True, text=True)


# The GATE duty can also come from another pin of its net.
GOOD_CASES = {
    "good case": lambda folder: None,
    "GATE duty from its net": edit_text("activity/activity.tcl", drop_gate_pin),
}


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for number, (name, edit) in enumerate(GOOD_CASES.items()):
            folder = os.path.join(scratch, f"good{number}")
            shutil.copytree(CASE, folder)
            edit(folder)
            result = run(folder)
            missing = [line for line in GOOD_LINES if line not in result.stdout]
            if result.returncode != 0 or missing:
                failed += 1
                print(f"FAIL {name}: exit {result.returncode}, {result.stderr.strip()[:200]!r}, "
                      f"lines missing: {missing}")
            else:
                print(f"PASS {name}")

        for number, (name, (edit, words)) in enumerate(BAD_CASES.items()):
            folder = os.path.join(scratch, f"bad{number}")
            shutil.copytree(CASE, folder)
            edit(folder)
            result = run(folder)
            if result.returncode == 0 or result.stdout or words not in result.stderr:
                failed += 1
                print(f"FAIL {name}: exit {result.returncode}, {len(result.stdout)} characters of tables, "
                      f"error {result.stderr.strip()[:200]!r}")
            else:
                print(f"PASS {name}: {result.stderr.strip()}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
