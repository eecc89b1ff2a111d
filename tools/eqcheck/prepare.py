#!/usr/bin/env python3
"""Lay out an eqcheck job: the netlist copy, the stages and job.yaml, below one real folder."""

import argparse
import re
import shutil
from pathlib import Path


def drop_ports(text, top, ports):
    """The netlist with these outputs of the top turned into plain wires."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"prepare.py: no module {top} in the netlist")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]
    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            raise SystemExit(f"prepare.py: {top} has no port {port}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"prepare.py: no output declaration of {port}")
    return text[:start.end()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    guide = parser.add_mutually_exclusive_group(required=True)
    guide.add_argument("--stages", type=Path)
    guide.add_argument("--hints", type=Path, help="the folder of write_hints, for a clock-gated netlist")
    parser.add_argument("--reference", required=True, type=Path, help="written by the reference step into FOLDER/in")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--findings", type=Path, help="the reference step's findings")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    folder = options.folder.resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    reference = options.reference.resolve()
    if reference.parent != inputs:
        raise SystemExit(f"prepare.py: the reference must lie in {inputs}")

    netlist = inputs / f"{options.top}.net.v"
    netlist.write_text(drop_ports(options.netlist.read_text(), options.top, options.remove_port))
    guide = inputs / ("hints" if options.hints else "stages")
    if guide.exists():
        shutil.rmtree(guide)
    shutil.copytree((options.hints or options.stages).resolve(), guide)

    # The hints name the keys that their moves need, such as clock gates
    # standing for enables.
    needed = []
    if options.hints:
        for line in (guide / "hints.lec").read_text().splitlines():
            match = re.match(r"#\s*the job needs\s+(.*)", line)
            if match:
                needed.extend(item.strip() for item in match.group(1).split(","))

    # An x that the RTL writes, or a case that it leaves open, may take any
    # value in the netlist; everything else must match whatever it holds.
    loose = {"x", "undriven", "full_case", "parallel_case"}
    kinds = set()
    if options.findings:
        kinds = {line.split()[0] for line in options.findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & loose else "free"

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = f"in/{reference.name}.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/{reference.name}', '{boxes}']",
        f"  - ['in/{netlist.name}', '{boxes}']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in options.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        f"hints: ['in/{guide.name}']",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if options.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in options.constant)
        lines.append(f"constants: {{{pairs}}}")
    if len(options.clock) > 1:
        # Glitches and crossings are left to the crossings check and the timer.
        lines.append("control_rule: off")
    keys = {line.split(":")[0]: line for line in lines}
    for line in needed:
        key = line.split(":")[0].strip()
        if key in keys and keys[key].replace(" ", "") != line.replace(" ", ""):
            raise SystemExit(f"prepare.py: the hints need '{line}' where the job has '{keys[key]}'")
        if key not in keys:
            lines.append(line)
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
