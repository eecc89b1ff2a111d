#!/usr/bin/env python3
"""Every hand-off SDC of a level, each read alone in a clean timing session with the hand-off's own views."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Warnings that name an object the design does not have
UNKNOWN = re.compile(r"not found|there is no|matches nothing|does nothing")

# A path from the root or out of the folder, at the start of a word
OUTSIDE = re.compile(r"(?:^|[\s{\"\[])((?:/|\.\./)[^\s}\]\"]+)")

# Sourced files are recorded and then read as usual, so that the rest of the
# file is still checked.
SESSION = """\
rename source ::handoff_sdc_source
proc source {args} {
  puts "handoff_sdc sourced [lindex $args end]"
  uplevel 1 [list ::handoff_sdc_source {*}$args]
}
puts "handoff_sdc begin"
if {[catch {read_sdc {%(sdc)s}} message]} {
  puts "handoff_sdc error [string map {\\n { }} $message]"
}
puts "handoff_sdc end"
puts "handoff_sdc clocks [llength [all_clocks]]"
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="hand-off folder of the level")
    parser.add_argument("--sdc-dir", help="folder of the SDC files; default FOLDER/constraints")
    parser.add_argument("--netlist", help="default FOLDER/TOP.v")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell-lib", required=True, help="Liberty with {corner}")
    parser.add_argument("--macro", action="append", default=[], help="LEF:LIB of a macro, LIB with {corner} or not")
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def text_findings(path):
    """Sourced files and outside paths in the file's commands, comments aside."""
    findings = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            command = re.sub(r";\s*#.*$", "", line).strip()
            if not command or command.startswith("#"):
                continue
            words = command.split()
            if words[0] == "source":
                findings.append(f"line {number} sources {words[-1]}")
                continue
            outside = OUTSIDE.search(command)
            if outside:
                findings.append(f"line {number} names {outside.group(1)}, outside the hand-off")
    return findings


def session(args, netlist, corner, sdc):
    lines = [f"read_lef {args.tech_lef}", f"read_lef {args.cell_lef}"]
    for entry in args.macro:
        lines.append(f"read_lef {entry.split(':', 1)[0]}")
    lines.append(f"read_liberty {args.cell_lib.format(corner=corner)}")
    for entry in args.macro:
        lines.append(f"read_liberty {entry.split(':', 1)[1].format(corner=corner)}")
    lines += [f"read_verilog {netlist}", f"link_design {args.top}"]
    return "\n".join(lines) + "\n" + SESSION % {"sdc": os.path.abspath(sdc)}


def check(args, netlist, name, corner, sdc):
    """FAIL or PASS, and the line that says why."""
    problems = text_findings(sdc)
    script_path = os.path.join(args.out, f"{name}.tcl")
    log_path = os.path.join(args.out, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(session(args, netlist, corner, sdc))
    command = shlex.split(args.timer) + ["-no_init", "-threads", "1", script_path]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    with open(log_path, errors="replace") as log:
        text = log.read()

    reading = re.search(r"^handoff_sdc begin$(.*?)^handoff_sdc end$", text, re.M | re.S)
    clocks = re.search(r"^handoff_sdc clocks (\d+)$", text, re.M)
    if status != 0 or not reading or not clocks:
        return False, f"the timing session failed (see {log_path})"
    notes = []
    for line in reading.group(1).splitlines():
        if line.startswith("handoff_sdc sourced "):
            problems.append(f"sources {line.split(' ', 2)[2]} when read")
        elif line.startswith("handoff_sdc error ") or re.match(r"\[?ERROR", line):
            problems.append(line.removeprefix("handoff_sdc "))
        elif line.startswith("[WARNING") and UNKNOWN.search(line):
            problems.append(line)
        elif line.startswith("[WARNING"):
            notes.append(line)
    if int(clocks.group(1)) == 0:
        problems.append("defines no clock")

    # the same sourced file is found in the text and again when read
    problems = list(dict.fromkeys(problems))
    if problems:
        return False, "; ".join(problems)
    note = f"; other warnings: {len(notes)}, {notes[0]} first" if notes else ""
    count = int(clocks.group(1))
    return True, f"{count} clock{'s' if count != 1 else ''}, read without errors, unknown objects or sourced files{note}"


def main():
    args = arguments()
    corners = args.corner or CORNERS
    sdc_dir = args.sdc_dir or os.path.join(args.folder, "constraints")
    netlist = args.netlist or os.path.join(args.folder, f"{args.top}.v")
    os.makedirs(args.out, exist_ok=True)

    needed = [netlist, args.tech_lef, args.cell_lef] + [args.cell_lib.format(corner=corner) for corner in corners]
    for entry in args.macro:
        lef, lib = entry.split(":", 1)
        needed += [lef] + [lib.format(corner=corner) for corner in corners]
    absent = sorted({path for path in needed if not os.path.isfile(path)})
    if absent:
        print(f"FAIL handoff_sdc {args.top}: inputs missing: {', '.join(absent)}")
        return 1

    # every file of the folder, and every mode at every corner
    found = sorted(name for name in os.listdir(sdc_dir) if name.endswith(".sdc")) if os.path.isdir(sdc_dir) else []
    expected = [f"{args.top}_{mode}_{corner}.sdc" for mode in args.mode for corner in corners]
    naming = re.compile(rf"^{re.escape(args.top)}_(\w+?)_({'|'.join(CORNERS)})\.sdc$")
    failures = 0
    for name in expected:
        if name not in found:
            print(f"FAIL handoff_sdc {name}: missing from {sdc_dir}")
            failures += 1
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name in found:
            match = naming.match(name)
            if not match:
                print(f"FAIL handoff_sdc {name}: the name gives no level, mode and corner")
                failures += 1
                continue
            jobs[name] = pool.submit(check, args, netlist, name.removesuffix(".sdc"), match.group(2),
                                     os.path.join(sdc_dir, name))
    for name, job in jobs.items():
        passed, reason = job.result()
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} handoff_sdc {name}: {reason}")

    total = len(set(found) | set(expected))
    print(f"{'PASS' if failures == 0 else 'FAIL'} handoff_sdc {args.top}: {failures} of {total} constraint files failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
