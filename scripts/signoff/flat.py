"""Timing sessions on a level linked flat with its hardened block copies."""

import argparse
import os
import shlex
import subprocess

# extraction rules of each corner, for parasitics named by them
CORNER_RC = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}


def arguments(description):
    """Parser with the options that every flat session takes."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the level, with {corner} or {rc}")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE=NETLIST:SPEF of a hardened block copy, SPEF with {corner} or {rc}")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell-lib", required=True, help="Liberty with {corner}")
    parser.add_argument("--macro", action="append", default=[], help="LEF:LIB of a macro")
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser


def blocks(args):
    found = []
    for entry in args.block:
        instance, paths = entry.split("=", 1)
        netlist, spef = paths.split(":", 1)
        found.append((instance, netlist, spef))
    return found


def spef_path(pattern, corner):
    return pattern.format(corner=corner, rc=CORNER_RC[corner])


def inputs(args, corners, extra=()):
    """Input files that a session at each corner reads."""
    needed = [args.netlist, args.tech_lef, args.cell_lef, *extra]
    for entry in args.macro:
        needed += entry.split(":", 1)
    for instance, netlist, spef in blocks(args):
        needed.append(netlist)
        needed += [spef_path(spef, corner) for corner in corners]
    for corner in corners:
        needed += [args.cell_lib.format(corner=corner), spef_path(args.spef, corner)]
    return needed


def missing(args, corners, extra=()):
    return sorted({path for path in inputs(args, corners, extra) if not os.path.isfile(path)})


def design(args, corner, sdc):
    """Tcl that links the level flat at one corner and times it under one SDC."""
    copies = blocks(args)
    lines = [f"read_lef {args.tech_lef}", f"read_lef {args.cell_lef}"]
    for entry in args.macro:
        lef, lib = entry.split(":", 1)
        lines += [f"read_lef {lef}", f"read_liberty {lib}"]
    lines.append(f"read_liberty {args.cell_lib.format(corner=corner)}")
    for netlist in sorted({netlist for instance, netlist, spef in copies}):
        lines.append(f"read_verilog {netlist}")
    lines.append(f"read_verilog {args.netlist}")

    # Parasitics of a block copy are read under its instance path, which
    # needs the hierarchy kept.
    lines.append(f"link_design {'-hier ' if copies else ''}{args.top}")
    spefs = [f"read_spef {spef_path(args.spef, corner)}"]
    spefs += [f"read_spef -path {instance} {spef_path(spef, corner)}" for instance, netlist, spef in copies]

    # The port budgets count from the mean clock arrival, which needs the
    # parasitics ahead of the constraints. Loads that the constraints set
    # are timed wrongly until the parasitics are read again.
    lines += spefs
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {sdc}")
    lines.append("set_propagated_clock [all_clocks]")
    lines += spefs
    lines.append(ANNOTATION)
    return "\n".join(lines) + "\n"


# Drivers without parasitics, leaving out those whose net has no load
ANNOTATION = """\
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \\n] {
  if {[regexp {^Found \\d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]] == 0} {
    continue
  }
  incr $section
}
puts "flat unannotated $unannotated"
puts "flat partial $partial"
"""


def run(args, name, script):
    """Runs one session script; returns its exit status and log text."""
    os.makedirs(args.out, exist_ok=True)
    script_path = os.path.join(args.out, f"{name}.tcl")
    log_path = os.path.join(args.out, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    command = shlex.split(args.timer) + ["-no_init", "-threads", str(args.threads), script_path]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    with open(log_path, errors="replace") as log:
        return status, log.read(), log_path
