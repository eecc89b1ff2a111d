#!/usr/bin/env python3
"""Insertion delay and spread of the core clock over every register and SRAM clock pin, timed flat, per corner."""

import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# top modules by floorplan area
TABLES = ("u_road_table", "u_pt_table")
STRIPS = ("u_input_stage", "u_candidate_stage", "u_duplicate_cancel", "u_sorter", "u_muon_output")
WEST = ("u_clock_reset", "u_control")
SCAN_INPUTS = ("SCD", "SCE")

SOURCE_REASON = ("its clock pin is padded early by design so that the registers on its generated clock arrive "
                 "with the core's registers, it launches data only to itself and to scan inputs (checked below), "
                 "and the generated clock's latency through it is timed by the sign-off on every path of that clock")

# Arrival of the rising edge at each sink, early and late: registers of
# the clock (latches and SRAMs aside) and the clock pins of the SRAMs.
# A block copy's clock pin is taken at the cells on its port net inside,
# because the timer gives a hierarchical pin its driver's arrival, which
# leaves out the top wire to the block. The sources of generated clocks
# are written apart, with the endpoints of every path that they launch.
SINKS = """\
set sinks [open $::sink_file w]
proc arrival {kind pin {extra ""}} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts $::sinks "unreached [get_full_name $pin]"
  } else {
    puts $::sinks [string trimright "$kind [get_full_name $pin] $early $late $extra"]
  }
}
proc source_pattern {cell} {
  foreach pattern $::generated_sources {
    if {[string match $pattern [get_full_name $cell]]} {
      return $pattern
    }
  }
  return ""
}

set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
foreach pin [all_registers -clock $::clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    continue
  }
  set pattern [source_pattern $cell]
  if {$pattern eq ""} {
    arrival register $pin
    continue
  }
  arrival source $pin $pattern
  foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $sinks "launch [get_full_name $pin] [get_full_name [get_property $path endpoint]]"
  }
}
foreach pin [get_pins -quiet -of_objects $srams -filter "name =~ clk*"] {
  arrival sram $pin
}
foreach instance $::block_copies {
  set net [get_nets -quiet $instance/$::block_clock]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
    arrival block $pin [get_property $pin slew_max_rise]
  }
}
close $sinks
puts "clock sinks written"
"""

SINK_LINE = re.compile(r"^(register|sram) (\S+) (\S+) (\S+)$")
BLOCK_LINE = re.compile(r"^block (\S+) (\S+) (\S+) (\S+)$")
SOURCE_LINE = re.compile(r"^source (\S+) (\S+) (\S+) (\S+)$")


def placement(path, copies):
    """x of every placed component in um, and the column ranges from the block copies' origins."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        return None, None
    scale = float(units.group(1))
    x = {}
    for name, position in re.findall(r"^\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", section.group(1), re.M):
        x[name.replace("\\", "")] = int(position) / scale

    # A column runs from its partition's west edge to the next partition's.
    origins = sorted((x[instance], instance) for instance in copies if instance in x)
    if len(origins) != len(copies):
        return x, None
    edges = [origin for origin, instance in origins] + [int(die.group(3)) / scale]
    columns = [(edges[index], edges[index + 1], column_of(instance)) for index, (origin, instance) in enumerate(origins)]
    return x, columns


def column_of(instance):
    number = re.search(r"(\d+)$", instance)
    return number.group(1) if number else instance


def group_of(kind, pin, copies, layout):
    instance = pin.rsplit("/", 1)[0]
    module = instance.split(".")[0]
    table = re.fullmatch(r"(" + "|".join(TABLES) + r")(\d+)", module)
    if kind == "sram":
        return f"column {table.group(2)} SRAM clock pins" if table else "SRAM clock pins"
    for copy in copies:
        if pin.startswith(copy + "/"):
            return f"{copy} registers"
    if not copies:
        return "registers"
    if module in WEST:
        return "west block"
    if table:
        return f"column {table.group(2)} table registers"
    kind_name = "strip registers" if module in STRIPS else "other top registers"
    if layout is None:
        return kind_name
    x, columns = layout
    if instance not in x:
        return f"{kind_name} not placed"
    for west, east, column in columns:
        if west <= x[instance] < east:
            return f"column {column} {kind_name}"
    return f"{kind_name} west of the columns"


def read_sinks(path, copies, layout):
    """Sinks by group, block pins, set-aside sources, their launch endpoints, unreached and unparsed lines."""
    found = {"groups": {}, "blocks": {}, "sources": [], "launches": {}, "unreached": [], "unparsed": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            sink = SINK_LINE.match(line.rstrip("\n"))
            block = BLOCK_LINE.match(line.rstrip("\n"))
            source = SOURCE_LINE.match(line.rstrip("\n"))
            try:
                if sink:
                    kind, pin = sink.group(1), sink.group(2)
                    time = (float(sink.group(3)) + float(sink.group(4))) / 2
                    found["groups"].setdefault(group_of(kind, pin, copies, layout), []).append((time, pin))
                    continue
                if block:
                    instance = block.group(1).split("/")[0]
                    time = (float(block.group(2)) + float(block.group(3))) / 2
                    slew = float(block.group(4))
                    found["blocks"][instance] = min((time, slew), found["blocks"].get(instance, (time, slew)))
                    continue
                if source:
                    time = (float(source.group(2)) + float(source.group(3))) / 2
                    found["sources"].append((time, source.group(1), source.group(4)))
                    continue
            except ValueError:
                pass
            if len(words) == 2 and words[0] == "unreached":
                found["unreached"].append(words[1])
            elif len(words) == 3 and words[0] == "launch":
                found["launches"].setdefault(words[1], []).append(words[2])
            else:
                found["unparsed"].append(f"line {number}: {line.strip()!r}")
    return found


def table(found, overall):
    """Fixed-width rows of the groups and block pins, by mean arrival."""
    rows = []
    for group, members in found["groups"].items():
        times = [time for time, pin in members]
        rows.append((statistics.mean(times), group, len(times), min(times), max(times)))
    for instance, (time, slew) in found["blocks"].items():
        rows.append((time, f"{instance} clock pin", None, slew, None))
    header = f"{'group':<36} {'sinks':>6} {'mean':>7} {'min':>7} {'max':>7} {'to mean':>8} {'insertion':>9} {'slew':>6}"
    lines = [header, "-" * len(header)]
    for mean, group, count, earliest, latest in sorted(rows):
        if count is None:
            lines.append(f"{group:<36} {'pin':>6} {mean:7.3f} {'':>7} {'':>7} {mean - overall:+8.3f} {'':>9} {earliest:6.3f}")
            continue
        insertion = ""
        copy = group.removesuffix(" registers")
        if copy in found["blocks"]:
            insertion = f"{mean - found['blocks'][copy][0]:9.3f}"
        lines.append(f"{group:<36} {count:6d} {mean:7.3f} {earliest:7.3f} {latest:7.3f} {mean - overall:+8.3f} {insertion}".rstrip())

    # strips over every column, as one group
    strips = [time for group, members in found["groups"].items() if "strip registers" in group for time, pin in members]
    if strips:
        lines.append("-" * len(header))
        lines.append(f"{'strip registers, every column':<36} {len(strips):6d} {statistics.mean(strips):7.3f} "
                     f"{min(strips):7.3f} {max(strips):7.3f} {statistics.mean(strips) - overall:+8.3f}")
    return lines


def main():
    parser = flat.arguments(__doc__)
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--block-clock", default="clk", help="clock pin of the block copies")
    parser.add_argument("--def", dest="layout", help="placed DEF of the level, to group the top's registers by column")
    parser.add_argument("--generated-source", action="append", default=[], metavar="PATTERN",
                        help="register that sources a generated clock, reported beside the sinks and not among them")
    parser.add_argument("--spread-ns", type=float, default=0.5)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    args = parser.parse_args()
    corners = args.corner or CORNERS

    absent = flat.missing(args, corners, [args.sdc] + ([args.layout] if args.layout else []))
    if absent:
        print(f"FAIL clock_tree {args.top}: inputs missing: {', '.join(absent)}")
        return 1

    copies = [instance for instance, netlist, spef in flat.blocks(args)]
    layout = None
    if args.layout:
        x, columns = placement(args.layout, copies)
        if x is None or columns is None:
            print(f"FAIL clock_tree {args.top}: no placement of the block copies in {args.layout}")
            return 1
        layout = (x, columns)

    failures = 0
    for corner in corners:
        sink_file = os.path.abspath(os.path.join(args.out, f"{corner}.sinks"))
        if os.path.exists(sink_file):
            os.remove(sink_file)
        script = f"set ::sink_file {sink_file}\nset ::clock_name {args.clock}\n"
        script += f"set ::block_copies [list {' '.join(copies)}]\nset ::block_clock {args.block_clock}\n"
        script += f"set ::generated_sources [list {' '.join('{' + pattern + '}' for pattern in args.generated_source)}]\n"
        script += flat.design(args, corner, args.sdc) + SINKS
        status, text, log_path = flat.run(args, f"clock_tree_{corner}", script)
        if (status != 0 or "clock sinks written" not in text or re.search(r"^\[?ERROR", text, re.M)
                or not os.path.isfile(sink_file)):
            print(f"FAIL clock_tree {corner}: the timing session failed (see {log_path})")
            failures += 1
            continue

        # each sink at the mean of its early and late arrival
        found = read_sinks(sink_file, copies, layout)
        groups = found["groups"]
        every = [sink for members in groups.values() for sink in members]
        problems = []
        if found["unparsed"]:
            problems.append(f"{len(found['unparsed'])} line(s) of {sink_file} not understood, {found['unparsed'][0]} first")
        annotation = dict(re.findall(r"^flat (unannotated|partial) (\d+)$", text, re.M))
        if annotation != {"unannotated": "0", "partial": "0"}:
            problems.append(f"{annotation.get('unannotated', '?')} loaded nets without parasitics and "
                            f"{annotation.get('partial', '?')} with part of them")
        wanted = [f"{copy} registers" for copy in copies] or ["registers"]
        empty = [group for group in wanted if not groups.get(group)]
        empty += [f"{copy} clock pin" for copy in copies if copy not in found["blocks"]]
        if empty:
            problems.append(f"no sinks in {', '.join(empty)}")
        if found["unreached"]:
            problems.append(f"{len(found['unreached'])} sinks not reached by the clock, {found['unreached'][0]} first")
        unplaced = [group for group in groups if group.endswith("not placed")]
        if unplaced:
            problems.append(f"{sum(len(groups[group]) for group in unplaced)} top registers not in the DEF")
        if not every:
            print(f"FAIL clock_tree {corner}: {'; '.join(problems) or 'no sinks'}")
            failures += 1
            continue
        overall = statistics.mean(time for time, pin in every)
        report = [f"{args.clock} at {corner}: arrival in ns (mean of early and late), {overall:.3f} on average over every sink"]
        if copies:
            report.append("insertion: a block copy's registers after its clock pin, slew: late rising transition at the pin")
        report += table(found, overall)

        # generated clock sources, beside the sinks
        matched = {pattern for time, pin, pattern in found["sources"]}
        for pattern in args.generated_source:
            if pattern not in matched:
                problems.append(f"no register matches the generated source {pattern}")
        for time, pin, pattern in sorted(found["sources"]):
            instance = pin.rsplit("/", 1)[0]
            endpoints = found["launches"].get(pin, [])
            elsewhere = [endpoint for endpoint in endpoints if endpoint.rsplit("/", 1)[0] != instance
                         and endpoint.rsplit("/", 1)[-1] not in SCAN_INPUTS]
            if elsewhere:
                problems.append(f"{pin} launches data to {len(elsewhere)} pins other than its own and scan inputs, "
                                f"{elsewhere[0]} first")
            report.append("")
            report.append(f"set aside: {pin} {time:.3f} ns, {time - overall:+.3f} ns from the mean, "
                          f"source of a generated clock ({pattern})")
            report.append(f"  reason: {SOURCE_REASON}")
            report.append(f"  paths launched here end at: {', '.join(sorted(set(endpoints))) or 'none'}")

        earliest, latest = min(every), max(every)
        spread = latest[0] - earliest[0]
        passed = spread <= args.spread_ns and not problems
        failures += not passed
        if found["sources"]:
            aside = (f"{len(found['sources'])} set aside as the source of a generated clock, early by design "
                     f"({', '.join(pin for time, pin, pattern in found['sources'])})")
        else:
            aside = "none set aside"
        verdict = (f"{'PASS' if passed else 'FAIL'} clock_tree {corner}: {args.clock} spread {spread:.3f} ns over "
                   f"{len(every)} sinks, limit {args.spread_ns:.3f} ns (earliest {earliest[0]:.3f} ns at {earliest[1]}, "
                   f"latest {latest[0]:.3f} ns at {latest[1]}); {aside}" + "".join(f"; {problem}" for problem in problems))
        report += ["", verdict]
        with open(os.path.join(args.out, f"{corner}.groups"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report[:-1]))
        print(verdict)
        print()

    print(f"{'PASS' if failures == 0 else 'FAIL'} clock_tree {args.top}: {failures} of {len(corners)} corners failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
