#!/usr/bin/env python3
"""A hardened partition's port budgets held against what each of its placed copies gets from the top, timed flat."""

# We time the top flat, with each copy's own netlist and parasitics, because
# the partition's timing view would give all four copies one context and hide
# the differences in clock and route from column to column, which are what
# the budgets must cover.

import fnmatch
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# report groups, in table order
GROUPS = [
    ("cluster", ["cluster_valid*", "cluster_first", "cluster_data*"]),
    ("road request", ["road_select*", "road_address*"]),
    ("road data", ["road_data*"]),
    ("pT request", ["pt_select*", "pt_address*"]),
    ("pT data", ["pt_data*"]),
    ("candidate", ["candidate_*"]),
    ("configuration", ["config_*"]),
    ("status", ["status_*"]),
    ("reset", ["rst_n"]),
    ("scan enable", ["scan_en"]),
    ("scan in", ["scan_in*"]),
    ("scan out", ["scan_out*"]),
]

# The functional constraints give the table read data from the falling edge
# (set_input_delay -clock_fall), because the macros drive them after it.
FALLING = {"func": ["road_data*", "pt_data*"]}

# Pins whose budget in a mode is no clocked delay in the partition's own
# constraints, with the reason
UNCLOCKED = {
    ("shift", "rst_n"): "in test mode the top bypasses its reset synchronizers, so rst_n is asynchronous "
                        "to scan_clk and both levels bound it by set_max_delay instead",
}

PROPERTIES = ["arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall",
              "required_max_rise", "required_max_fall", "required_min_rise", "required_min_fall"]

# Clock of each copy, the mean arrival of its rising edge at the copy's
# registers (macros and clock gates aside, as the budgets' own helper counts
# them), and the figures of every other port
#
# The timer gives a hierarchical pin the figures of one leaf pin of its net,
# the driver or a load, whichever comes first, so they are read on the port's
# net inside the copy instead: the arrival at the cells that take an input,
# and the required time at the cell that drives an output. Each lies a few
# microns from the port, behind the flow's port buffer.
PINS = """\
foreach copy $::copies {
  set clocks {}
  foreach pin [get_pins $copy/*] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "$copy has clocks {$clocks} at its pins, where exactly one was expected"
  }
  set clock [get_clocks $clocks]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise fall
  puts "budget clock $copy $clocks [get_property $clock period] $rise $fall"

  set sum 0.0
  set count 0
  set unreached 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match $copy/* [get_full_name $pin]]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      incr unreached
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2 - $rise}]
    incr count
  }
  set mean [expr {$count ? $sum / $count : "none"}]
  puts "budget registers $copy $count $unreached $mean"

  foreach pin [get_pins $copy/*] {
    if {[llength [get_property $pin clocks]]} continue
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    set leaves [get_pins -quiet -of_objects [get_nets -quiet $copy/$port] -filter "is_hierarchical == 0 && direction == $direction"]
    puts "budget port $copy $port $direction [llength $leaves]"
    foreach leaf $leaves {
      set values {}
      foreach property {{PROPERTIES}} {
        set value [get_property $leaf $property]
        lappend values [expr {$value eq "" ? "none" : $value}]
      }
      set domains [join [lsort -unique [lmap clock [get_property $leaf clock_domains] {get_name $clock}]] ,]
      puts "budget leaf $copy $port [sta::pin_sim_logic_value $leaf] [expr {$domains eq "" ? "none" : $domains}] $values"
    }
  }
}
puts "budget end"
""".replace("{PROPERTIES}", " ".join(PROPERTIES))


def matches(name, pattern):
    """Pattern against a bit name or its bus name, brackets taken literally."""
    pattern = pattern.replace("[", "[[]")
    bus = re.sub(r"\[\d+\]$", "", name)
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bus, pattern)


def binding(entries, name, mode, key):
    """The first entry that names the pin in the mode and has the key binds, as in the sign-off command."""
    for entry in entries:
        if key in entry and "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry and matches(name, entry["name"]):
            return entry
    return None


def configuration(path):
    """Port budgets, clock limits and unread inputs of a partition's sign-off configuration."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = {}
    if "include" in config:
        with open(config["include"], "rb") as handle:
            included = tomllib.load(handle)
    if included.get("timing", {}).get("port"):
        raise ValueError(f"{config['include']} has port budgets of its own, which this check does not merge")
    ports = config.get("timing", {}).get("port", [])
    clocks = config.get("timing", {}).get("clock", []) + included.get("timing", {}).get("clock", [])
    unread = [name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])]
    return ports, clocks, unread


def group_of(name):
    for group, patterns in GROUPS:
        if any(matches(name, pattern) for pattern in patterns):
            return group
    return None


def number(text):
    if text == "none":
        return None
    value = float(text)
    return value if math.isfinite(value) else None


def session_figures(text):
    """Clock, register mean and pin figures of every copy, from a session log."""
    copies = {}
    for line in text.splitlines():
        if not line.startswith("budget "):
            continue
        words = line.split()
        if words[1] == "clock" and len(words) == 7:
            copies.setdefault(words[2], {"pins": []})
            copies[words[2]].update(clock=words[3], period=float(words[4]), rise=float(words[5]),
                                    fall=float(words[6]))
        elif words[1] == "registers" and len(words) == 6:
            copies[words[2]].update(registers=int(words[3]), unreached=int(words[4]), mean=number(words[5]))
        elif words[1] == "port" and len(words) == 6:
            copies[words[2]]["pins"].append({"name": words[3], "direction": words[4], "count": int(words[5]),
                                             "leaves": []})
        elif (words[1] == "leaf" and len(words) == 6 + len(PROPERTIES)
              and copies[words[2]]["pins"][-1]["name"] == words[3]):
            logic, domains = words[4:6]
            values = dict(zip(PROPERTIES, [number(word) for word in words[6:]]))
            domains = [] if domains == "none" else domains.split(",")
            copies[words[2]]["pins"][-1]["leaves"].append((logic, domains, values))
        elif words[1] != "end":
            raise ValueError(f"unparsed line: {line}")
    return copies


def gathered(leaves, properties, pick):
    values = [values[name] for logic, domains, values in leaves for name in properties]
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def judge(port, mode, clock, uncertainty):
    """Latest and earliest figure of one port in the budget's terms, None where the top times nothing."""
    mean = clock["mean"]
    leaves = port["leaves"]
    if port["direction"] == "input":
        edge = clock["rise"]
        if any(matches(port["name"], pattern) for pattern in FALLING.get(mode, [])):
            edge = clock["fall"]
        late = gathered(leaves, ["arrival_max_rise", "arrival_max_fall"], max)
        early = gathered(leaves, ["arrival_min_rise", "arrival_min_fall"], min)
        return (late - edge - mean if late is not None else None,
                early - edge - mean if early is not None else None)

    # The top's required time already has the clock uncertainty taken off,
    # which the partition's own check at the port charges as well, so it is
    # counted back once.
    hold, setup = uncertainty
    setup_required = gathered(leaves, ["required_max_rise", "required_max_fall"], min)
    hold_required = gathered(leaves, ["required_min_rise", "required_min_fall"], max)
    return (clock["rise"] + clock["period"] + mean - setup - setup_required if setup_required is not None else None,
            clock["rise"] + mean + hold - hold_required if hold_required is not None else None)


def judge_copy(copy, figures, mode, ports, clocks, unread, worst, problems, notes):
    """Worst pin of each group of one copy, into worst; what cannot be judged, into problems and notes."""
    if figures.get("mean") is None or figures.get("unreached"):
        problems.append(f"{copy}: {figures.get('unreached')} of its registers have no clock arrival "
                        f"and {figures.get('registers')} have one")
        return
    limit = next((entry for entry in clocks if fnmatch.fnmatchcase(figures["clock"], entry["name"])
                  and mode in entry.get("modes", [mode]) and "uncertainty_ns" in entry), None)
    if limit is None:
        problems.append(f"{copy}: no clock uncertainty for {figures['clock']} in mode {mode}")
        return

    for port in figures["pins"]:
        pin, direction = port["name"], port["direction"]
        group = group_of(pin)
        key = "input_ns" if direction == "input" else "output_ns"
        entry = binding(ports, pin, mode, key)
        if group is None or direction not in ("input", "output"):
            problems.append(f"{copy}/{pin}: {direction} pin in no group")
            continue
        if entry is None:
            problems.append(f"{copy}/{pin}: no {key} budget in mode {mode}")
            continue
        if len(port["leaves"]) != port["count"]:
            problems.append(f"{copy}/{pin}: {len(port['leaves'])} of {port['count']} cells on its net were read")
            continue
        cell = worst.setdefault((group, copy), {"late": None, "early": None, "notes": set()})
        if (mode, pin) in UNCLOCKED:
            cell["notes"].add("not clocked")
            notes.add(pin)
            continue
        if not port["leaves"]:
            if direction == "input" and pin in unread:
                cell["notes"].add("unread")
            else:
                verb = "reads" if direction == "input" else "drives"
                problems.append(f"{copy}/{pin}: no cell inside the copy {verb} it")
            continue
        logic = {logic for logic, domains, values in port["leaves"]}
        if logic <= {"0", "1"}:
            cell["notes"].add(f"held at {'/'.join(sorted(logic))}")
            continue
        domains = sorted({name for logic, domains, values in port["leaves"] for name in domains})
        if domains and domains != [figures["clock"]]:
            problems.append(f"{copy}/{pin}: paths of {', '.join(domains)} reach it, where the budget "
                            f"counts on {figures['clock']} alone")
            continue
        late, early = judge(port, mode, figures, limit["uncertainty_ns"])
        if not domains or (late is None and early is None):
            problems.append(f"{copy}/{pin}: the top times no path of {figures['clock']} to or from it")
            continue
        if late is None or early is None:
            side = "latest" if late is None else "earliest"
            problems.append(f"{copy}/{pin}: the top times no {side} {direction} figure")
            continue

        low, high = entry[key]
        for side, figure, budget in (("late", late, high), ("early", early, low)):
            margin = budget - figure if side == "late" else figure - budget
            held = cell[side]
            outside = (held["outside"] if held else 0) + (margin < 0)
            if held is None or margin < held["margin"]:
                held = {"pin": pin, "figure": figure, "budget": budget, "margin": margin, "direction": direction}
            cell[side] = dict(held, outside=outside)


def main():
    parser = flat.arguments(__doc__)
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--mode", action="append", required=True,
                        help="NAME=SDC, the top's constraints for the partition's mode NAME")
    parser.add_argument("--corner", action="append", choices=CORNERS)
    args = parser.parse_args()
    corners = args.corner or CORNERS
    modes = [entry.split("=", 1) for entry in args.mode]
    copies = [instance for instance, netlist, spef in flat.blocks(args)]

    absent = flat.missing(args, corners, [args.config] + [sdc for name, sdc in modes])
    if absent or not copies:
        print(f"FAIL port_budgets {args.top}: inputs missing: {', '.join(absent) or 'no partition copies'}")
        return 1
    try:
        ports, clocks, unread = configuration(args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL port_budgets {args.config}: {error}")
        return 1

    # one session for each mode and corner
    messages = []
    rows = []
    for mode, sdc in modes:
        for corner in corners:
            scene = f"{mode}_{corner}"
            script = flat.design(args, corner, sdc) + f"set ::copies {{{' '.join(copies)}}}\n" + PINS
            status, text, log_path = flat.run(args, scene, script)
            try:
                figures = session_figures(text)
            except (ValueError, KeyError, IndexError) as error:
                messages.append(f"FAIL port_budgets {scene}: {error} (see {log_path})")
                continue
            annotation = dict(re.findall(r"^flat (unannotated|partial) (\d+)$", text, re.M))
            if (status != 0 or "budget end" not in text or re.search(r"^\[?ERROR", text, re.M)
                    or sorted(figures) != sorted(copies) or len(annotation) != 2):
                messages.append(f"FAIL port_budgets {scene}: the timing session failed (see {log_path})")
                continue
            if annotation["unannotated"] != "0" or annotation["partial"] != "0":
                messages.append(f"FAIL port_budgets {scene}: {annotation['unannotated']} loaded nets without "
                                f"parasitics and {annotation['partial']} with part of them (see {log_path})")
                continue

            worst = {}
            problems = []
            notes = set()
            for copy in copies:
                judge_copy(copy, figures[copy], mode, ports, clocks, unread, worst, problems, notes)
            messages += [f"FAIL port_budgets {scene} {problem}" for problem in problems]
            messages += [f"NOTE port_budgets {scene} {pin}: not judged, {UNCLOCKED[(mode, pin)]}"
                         for pin in sorted(notes)]
            rows.append((scene, worst))
            for (group, copy), cell in worst.items():
                for side, word, bound in (("late", "latest", "max"), ("early", "earliest", "min")):
                    held = cell[side]
                    if held is not None and held["margin"] < 0:
                        messages.append(
                            f"FAIL port_budgets {scene} {copy} {group}: {held['outside']} pins outside, worst "
                            f"{held['pin']} {word} {held['direction']} {held['figure']:.3f} ns against {bound} "
                            f"{held['budget']:.3f} ns (margin {held['margin']:.3f})")

    table = render(rows, copies)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "port_budgets.txt"), "w") as handle:
        handle.write("\n".join(table + messages) + "\n")
    print("\n".join(table + messages))
    failures = sum(message.startswith("FAIL") for message in messages)
    outside = sum(cell[side]["outside"] for scene, worst in rows for cell in worst.values()
                  for side in ("late", "early") if cell[side])
    scenes = len(modes) * len(corners)
    print(f"{'PASS' if failures == 0 else 'FAIL'} port_budgets {os.path.basename(args.config)} in "
          f"{', '.join(copies)}: {outside} pin figures outside their budget, {failures} failures in {scenes} scenes")
    return 1 if failures else 0


def render(rows, copies):
    """Worst pin of each group and copy, latest and earliest, with its margin."""
    header = (f"{'scene':<20} {'group':<14} {'copy':<10} {'latest':>7} {'max':>6} {'margin':>7} {'pin':<25} "
              f"{'earliest':>8} {'min':>6} {'margin':>7} {'pin':<25} note")
    lines = [header, "-" * len(header)]
    order = {group: index for index, (group, patterns) in enumerate(GROUPS)}
    for scene, worst in rows:
        for group, copy in sorted(worst, key=lambda key: (order[key[0]], copies.index(key[1]))):
            cell = worst[(group, copy)]
            parts = []
            for side, width in (("late", 7), ("early", 8)):
                held = cell[side]
                if held is None:
                    parts.append(f"{'-':>{width}} {'-':>6} {'-':>7} {'-':<25}")
                else:
                    parts.append(f"{held['figure']:{width}.3f} {held['budget']:6.2f} {held['margin']:7.3f} "
                                 f"{held['pin']:<25}")
            lines.append(f"{scene:<20} {group:<14} {copy:<10} {parts[0]} {parts[1]} {', '.join(sorted(cell['notes']))}"
                         .rstrip())
    return lines


if __name__ == "__main__":
    sys.exit(main())
