#!/usr/bin/env python3
"""Timed netlist simulation with poppy, its messages turned into a neutral summary."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

POPPY = os.environ.get("POPPY", "poppy")

# Messages of the cell library and the SRAM models at compile time
KNOWN_COMPILE = {
    "limit without parentheses": re.compile(r"^\S+:\d+: warning: min:typ:max without parentheses as a limit \[row 1173\]$"),
    "port without net type": re.compile(r"^\S+:\d+: warning: a port without net type under default_nettype none \[row 933\]$"),
    "model without time unit": re.compile(r"^\S+:\d+: warning: \S+ has no time unit, while other elements have one \[row 10\]$"),
    "more like a known row": re.compile(r"^poppy: warning: \d+ more like \[row (1173|933|10|171)\]$"),
    # revision B's bench clears its quality record in a function written above the declarations
    "bench name ahead of its declaration": re.compile(
        r"^\S+/lemvig_tf_tb\.sv:\d+: warning: (quality_changes|quality_held) is used ahead of its declaration \[row 171\]$"),
}
SIMULATOR_MESSAGE = re.compile(r"^(\S+:\d+: (warning|error|note|fatal)\b|\[\w+\]|poppy: |\*\*\* )")
NOT_APPLIED = re.compile(r"^poppy: warning: (?P<file>\S+): (?P<entries>\d+) entries were not applied$")

# One annotation line of each SDF file, clause by clause. A clause that is
# missing or reads otherwise makes the line unknown.
SDF_LINE = re.compile(r"^\[sdf\] (?P<file>\S+) \((?P<delays>Min|Typ|Max), scope (?P<scope>\S+)\): (?P<clauses>.*)$")
SDF_CLAUSES = [
    ("cells", re.compile(r"^cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<cells_not_found>\d+) not found, "
                         r"(?P<celltype_mismatches>\d+) CELLTYPE mismatch\)$")),
    ("iopath", re.compile(r"^IOPATH (?P<iopaths>\d+) \((?P<iopaths_applied>\d+) applied\)$")),
    ("interconnect", re.compile(r"^INTERCONNECT/PORT (?P<interconnects>\d+) \((?P<interconnects_applied>\d+) applied, "
                                r"(?P<interconnects_unresolved>\d+) unresolved\)$")),
    ("timingcheck", re.compile(r"^TIMINGCHECK (?P<timing_checks>\d+) \((?P<timing_checks_applied>\d+) applied\)$")),
    ("empty", re.compile(r"^empty selected delval components (?P<empty_components>\d+)$")),
    ("clamped", re.compile(r"^negative delays clamped (?P<negative_delays_clamped>\d+)$")),
    ("skipped", re.compile(r"^skipped constructs (?P<skipped_constructs>\d+)$")),
    ("parse", re.compile(r"^parse errors (?P<parse_errors>\d+)$")),
    ("negative limits", re.compile(r"^NTC \(31\.9\) (?P<delayed_nets>\d+) delayed nets shifted on (?P<delayed_instances>\d+) "
                                   r"instances \(max \d+ ticks\), (?P<check_offsets>\d+) check offsets \((?P<offsets_looser>\d+) "
                                   r"looser than their own limit from sharing\), (?P<infeasible_negative_limits>\d+) infeasible$")),
    ("coverage", re.compile(r"^coverage: (?P<fully_annotated>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
                            r"\((?P<partially_annotated>\d+) partial, (?P<not_annotated>\d+) not, "
                            r"(?P<path_rows_at_default>\d+) path rows at default\)$")),
    ("macros", re.compile(r"^macro shells: (?P<macros_matched>\d+)/(?P<macros>\d+) matched \(IOPATH (?P<macro_iopaths_applied>\d+) "
                          r"applied, TIMINGCHECK (?P<macro_timing_checks>\d+), INTERCONNECT loads (?P<macro_interconnect_loads>\d+)\)$")),
    ("bus order", re.compile(r"^bus order: (?P<bus_order>.*)$")),
]
OPTIONAL_CLAUSES = {"coverage", "macros", "bus order"}
BUS_ORDER = re.compile(r"^\S+: (\w+ \(\d+\)(, )?)+ as declared \(INTERCONNECT evidence\)$")

CHECKS_LINE = re.compile(r"^\[tchk\] timing checks \(notifier x-injection (?P<notifiers>ON|OFF)(, (?P<report_only>\d+) macro-shell "
                         r"check\(s\) report-only \(no notifier\))?, unit (?P<unit>1ps)\): (?P<violations>\d+) violation\(s\) on "
                         r"(?P<instances>\d+) instance\(s\)$")
CHECK_NAMES = {"$setup": "setup", "$hold": "hold", "$setuphold": "setup/hold", "$recovery": "recovery", "$removal": "removal",
               "$recrem": "recovery/removal", "$width": "width", "$period": "period", "$skew": "skew", "$nochange": "nochange"}
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the design and testbench")
    parser.add_argument("--library", action="append", default=[], help="cell models, never a top")
    parser.add_argument("--top", action="append", required=True)
    parser.add_argument("--sdf", required=True, help="SCOPE=FILE")
    parser.add_argument("--delays", choices=["min", "typ", "max"], required=True)
    parser.add_argument("--macro", action="append", default=[], help="module timed at its pins")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--time-limit-ns", type=float, help="end of simulated time, a time-out")
    parser.add_argument("--wall-limit-s", type=int, default=6 * 3600)
    parser.add_argument("--out", required=True, help="folder for the log, output, violations and summary")
    parser.add_argument("plusargs", nargs="*", help="plusargs of the testbench")
    return parser.parse_args()


def command(args, out):
    scope, sdf = args.sdf.split("=", 1)
    words = [POPPY, "sim"]
    for library in args.library:
        words += ["-v", library]
    words += ["-f", args.files]
    for top in args.top:
        words += ["--top", top]
    words += ["--threads", str(args.threads)]
    # timing checks on with negative limits, notifiers driving X, registers
    # from random values as at power-up
    words += ["+neg_tchk", "-tchk_xgen", "-initreg", "random:1"]
    words += ["-sdf", f"{args.delays}:{scope}={os.path.abspath(sdf)}"]
    if args.macro:
        words += ["-sdf_macro", ",".join(args.macro)]
    words += ["-tchk_report", os.path.join(out, "simulator_violations.tsv")]
    words += ["--status", os.path.join(out, "status.txt"), "--status-ended"]
    if args.time_limit_ns:
        words += ["-timeout", str(int(round(args.time_limit_ns * 1000)))]
    return words + args.plusargs


def run(words, log_path, wall_limit_s):
    """Exit code, wall time, peak memory and whether the wall limit ended it."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        killed = False
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - start > wall_limit_s and not killed:
                os.killpg(process.pid, signal.SIGKILL)
                killed = True
            time.sleep(0.2)
    code = os.waitstatus_to_exitcode(status)
    return code, time.monotonic() - start, usage.ru_maxrss / 1024.0, killed


def parse_sdf(line):
    match = SDF_LINE.match(line)
    if not match:
        return None
    figures = {"file": match["file"], "delays": match["delays"].lower(), "scope": match["scope"]}
    clauses = match["clauses"].split("; ")
    seen = set()
    for clause in clauses:
        for name, pattern in SDF_CLAUSES:
            found = pattern.match(clause)
            if found and name not in seen:
                seen.add(name)
                for key, value in found.groupdict().items():
                    figures[key] = value if key == "bus_order" else int(value)
                break
        else:
            return None
    if set(name for name, _ in SDF_CLAUSES) - OPTIONAL_CLAUSES - seen:
        return None
    if "bus_order" in figures:
        if not all(BUS_ORDER.match(part.strip()) for part in figures["bus_order"].split(" | ")):
            return None
        figures["bus_order"] = "as declared"
    return figures


def convert_report(source, target, scope):
    """The violation report in the project's columns, times and limits in ps."""
    rows = []
    unknown = []
    if not os.path.isfile(source):
        return None, ["no violation report was written"]
    with open(source) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != REPORT_HEADER:
            return None, [f"violation report header {header}"]
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(REPORT_HEADER) or fields[3] not in CHECK_NAMES:
                unknown.append(f"violation row {line.strip()}")
                continue
            time_ps, instance, cell, check, reference_ps, event_ps, limit_ps, short_ps = fields
            if instance.startswith(scope + "."):
                instance = instance[len(scope) + 1:]
            rows.append([time_ps, instance, cell, CHECK_NAMES[check], reference_ps, event_ps, limit_ps, short_ps])
    with open(target, "w") as handle:
        handle.write("time_ps\tinstance\tcell\tcheck\treference_ps\tevent_ps\tlimit_ps\tshort_ps\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return len(rows), unknown


def main():
    args = arguments()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name in ("simulator_violations.tsv", "status.txt", "violations.tsv", "output.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    words = command(args, out)
    with open(os.path.join(out, "command.txt"), "w") as handle:
        handle.write(shlex.join(words) + "\n")
    log_path = os.path.join(out, "simulation.log")
    code, wall_s, peak_mb, killed = run(words, log_path, args.wall_limit_s)

    # messages
    summary = {"exit_code": code, "wall_s": round(wall_s, 1), "peak_memory_mb": round(peak_mb), "threads": args.threads,
               "annotation": [], "checks": None, "entries_not_applied": 0, "known_messages": {}, "unknown_messages": []}
    output = []
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if not SIMULATOR_MESSAGE.match(line):
                output.append(line)
                continue
            known = next((name for name, pattern in KNOWN_COMPILE.items() if pattern.match(line)), None)
            if known:
                summary["known_messages"][known] = summary["known_messages"].get(known, 0) + 1
                continue
            if line.startswith("[sdf] "):
                figures = parse_sdf(line)
                if figures:
                    summary["annotation"].append(figures)
                    continue
            if line.startswith("[tchk] "):
                found = CHECKS_LINE.match(line)
                if found and summary["checks"] is None:
                    summary["checks"] = {"notifiers_drive_x": found["notifiers"] == "ON",
                                         "report_only_macro_checks": int(found["report_only"] or 0),
                                         "violations": int(found["violations"]), "instances": int(found["instances"])}
                    continue
            found = NOT_APPLIED.match(line)
            if found:
                summary["entries_not_applied"] += int(found["entries"])
                continue
            summary["unknown_messages"].append(line)
    with open(os.path.join(out, "output.txt"), "w") as handle:
        handle.write("\n".join(output) + ("\n" if output else ""))

    # how the run ended
    status = {}
    status_path = os.path.join(out, "status.txt")
    if os.path.isfile(status_path):
        for line in open(status_path):
            words_ = line.split()
            if len(words_) == 2 and words_[1].isdigit():
                status[words_[0]] = int(words_[1])
    if killed:
        summary["ended"] = "wall limit"
    elif "finish" in status and code == 0:
        summary["ended"] = "finish"
        summary["end_ns"] = status["finish"] / 1000.0
    elif "timeout" in status:
        summary["ended"] = "time limit"
        summary["end_ns"] = status["timeout"] / 1000.0
    else:
        summary["ended"] = "error"
        summary["unknown_messages"].append(f"run status {status or 'missing'}, exit code {code}")

    scope = args.sdf.split("=", 1)[0]
    count, unknown = convert_report(os.path.join(out, "simulator_violations.tsv"), os.path.join(out, "violations.tsv"), scope)
    summary["reported_violations"] = count
    summary["unknown_messages"] += unknown
    with open(os.path.join(out, "simulator_summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
