#!/usr/bin/env python3
"""Timed simulation of a routed top with its extracted delays, judged test by test."""

import argparse
import fnmatch
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
import netlist  # noqa: E402

BUILD = "build"
# The scan test also reads the chain table of the configuration's hand-off.
CONFIGURATIONS = {
    "lemvig_tf": {"top": f"{BUILD}/lemvig_tf/final/lemvig_tf.v", "partition": f"{BUILD}/lemvig_sector/final/lemvig_sector.v",
                  "signoff": f"{BUILD}/signoff/lemvig_tf", "defines": [],
                  "scan_map": f"{BUILD}/handoff/lemvig_tf/scan_map_chains.csv"},
    "lemvig_tf-revb": {"top": f"{BUILD}/lemvig_tf_revb/final/lemvig_tf.v",
                       "partition": f"{BUILD}/lemvig_sector/final/lemvig_sector.v",
                       "signoff": f"{BUILD}/signoff/lemvig_tf-revb", "defines": ["LEMVIG_REVB"],
                       "scan_map": f"{BUILD}/handoff/lemvig_tf_revb/scan_map_chains.csv"},
    "lemvig_tf-lowpower": {"top": f"{BUILD}/lemvig_tf_lowpower/final/lemvig_tf.v",
                           "partition": f"{BUILD}/lemvig_sector_lowpower/final/lemvig_sector.v",
                           "signoff": f"{BUILD}/signoff/lemvig_tf-lowpower", "defines": ["LEMVIG_REVB"],
                           "scan_map": f"{BUILD}/handoff/lemvig_tf_lowpower/scan_map_chains.csv"},
}
CORNER_DELAYS = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min"}
TOP = "lemvig_tf"
PARTITION = "lemvig_sector"
BENCH_TOP = "lemvig_tf_tb"
SCOPE = f"{BENCH_TOP}.dut"
EXCLUSION_MODULE = "lemvig_timed_exclusions"
WATCH_MODULE = "lemvig_timed_watch"

# Figures that a test must report, with their required values
FIGURES = {
    "workload": {"latency_cycles": ("==", 26.0), "seeds_per_crossing": ("==", 4.0)},
    "mbist": {"mbist_cycles": ("<=", 25000.0)},
}

# Arcs that make one output transition only, so the other stays empty in the
# SDF: an active-low reset only clears Q, an active-low set only sets it.
ONE_TRANSITION_ARCS = {("RESET_B", "Q", 0), ("RESET_B", "Q_N", 1), ("SET_B", "Q", 1), ("SET_B", "Q_N", 0)}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, choices=sorted(CONFIGURATIONS))
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_DELAYS))
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--test", action="append", required=True)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--diagnosed", required=True, help="rules of violations diagnosed as artifacts")
    parser.add_argument("--cells", action="append", required=True, help="cell models with their timing")
    parser.add_argument("--macro-model", action="append", default=[], help="SRAM model, timed at its pins")
    parser.add_argument("--bench", action="append", required=True, help="testbench file, packages first")
    parser.add_argument("--simulator", required=True, help="adapter that runs the simulator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit-ns", type=float, help="stop each run there, which fails it")
    parser.add_argument("--watch", action="append", default=[], help="instance whose outputs are reported when unknown")
    parser.add_argument("--top-netlist", help="in place of the configuration's")
    parser.add_argument("--partition-netlist", help="in place of the configuration's")
    parser.add_argument("--out", required=True, help="folder of this configuration and corner")
    return parser.parse_args()


# Cell models
def active_text(path):
    """Text of a model file as compiled without FUNCTIONAL or USE_POWER_PINS."""
    defined = set()
    branches = []
    lines = []
    for line in open(path, errors="replace"):
        words = line.split()
        directive = words[0] if words else ""
        if directive in ("`ifdef", "`ifndef"):
            value = (words[1] in defined) == (directive == "`ifdef")
            branches.append([value, value])
        elif directive == "`elsif":
            value = not branches[-1][1] and words[1] in defined
            branches[-1] = [value, branches[-1][1] or value]
        elif directive == "`else":
            branches[-1] = [not branches[-1][1], True]
        elif directive == "`endif":
            branches.pop()
        elif all(active for active, _ in branches):
            if directive == "`define":
                defined.add(words[1])
            else:
                lines.append(line)
    return "".join(lines)


def read_models(paths):
    """Modules of the cell models: whether each is timed and has a notifier."""
    models = {}
    body = re.compile(r"^\s*module\s+(\S+?)\s*[(#;](.*?)^\s*endmodule", re.S | re.M)
    for path in paths:
        for match in body.finditer(active_text(path)):
            text = match.group(2)
            specify = re.search(r"\bspecify\b(.*?)\bendspecify\b", text, re.S)
            timed = bool(specify and re.search(r"=>|\*>|\$\w+\s*\(", specify.group(1)))
            models[match.group(1)] = {"timed": timed, "notifier": bool(re.search(r"\breg\s+notifier\b", text))}
    return models


# Netlists
def census(top_path, partition_path, models, macros):
    """Instances of the design by level: name under the DUT, cell and whether it takes delays."""
    top = netlist.read_netlist(top_path)[TOP]
    partition = netlist.read_netlist(partition_path)[PARTITION]
    levels = {"top": {}, "sram": {}}
    untimed = {}
    unknown = []
    partition_cells = {}
    for name, (master, _) in partition.instances.items():
        if master not in models:
            unknown.append(f"{PARTITION} {name} ({master})")
        partition_cells[name] = master
    for name, (master, _) in top.instances.items():
        if master == PARTITION:
            levels[name] = {f"{name}.{local}": cell for local, cell in partition_cells.items()}
        elif master in macros:
            levels["sram"][name] = master
        elif master in models:
            levels["top"][name] = master
        else:
            unknown.append(f"{TOP} {name} ({master})")
    annotatable = {}
    for level, cells in levels.items():
        annotatable[level] = {}
        for name, master in cells.items():
            if level == "sram" or models[master]["timed"]:
                annotatable[level][name] = master
            else:
                base = re.sub(r"_\d+$", "", master.split("__")[-1])
                untimed[base] = untimed.get(base, 0) + 1
    outputs = {port for port, kind in top.ports.items() if kind == "output"}
    return levels, annotatable, untimed, unknown, outputs, {"top": top, "partition": partition}


# SDF
def split_path(text):
    """Hierarchical path of an SDF name at unescaped dividers, each part unescaped."""
    parts = re.split(r"(?<!\\)/", text)
    return [re.sub(r"\\(.)", r"\1", part) for part in parts]


def ticks(value):
    """A limit in ns as whole ps, halves away from zero."""
    return math.copysign(math.floor(abs(value) * 1000.0 + 0.5), value)


def read_sdf(path, delays, macros=()):
    """Counts of an SDF file, the instances whose limit pairs leave no window, and the macros' largest limits.

    A setup and hold pair (or recovery and removal) whose sum is negative at
    the 1 ps resolution of the cell models has no window that delayed
    signals can realize. The simulator then checks it with the negative
    limit taken as zero, which can add a violation and never hides one."""
    figures = {"cells": {}, "design_cells": 0, "iopaths": 0, "interconnects": 0, "port_interconnects": [],
               "timing_checks": 0, "empty": {}, "divider": None, "header": {}, "no_window": {}, "negative": [],
               "repeated_rows": [], "port_delay": 0.0, "macro_limits": {}}
    cell_type = None
    instance_line = re.compile(r"^\s*\(INSTANCE\s*(.*?)\s*\)\s*$")
    header = re.compile(r"^\s*\((DIVIDER|TIMESCALE|VOLTAGE|TEMPERATURE|PROCESS|DESIGN)\s+(.*?)\)\s*$")
    check = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\s")
    pair = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL) (\(\w+ \S+?\)|\S+) (\(\w+ \S+?\)|\S+) "
                      r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)\)")
    last_value = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)\)\s*$")
    selected = {"min": 4, "typ": 5, "max": 6}[delays]
    limits = {}

    def close_cell():
        for key, values in limits.items():
            early = values.get("SETUP", values.get("RECOVERY"))
            late = values.get("HOLD", values.get("REMOVAL"))
            if early is not None and late is not None and ticks(early) + ticks(late) < 0:
                base = re.sub(r"_\d+$", "", cell_type.split("__")[-1])
                figures["no_window"][base] = figures["no_window"].get(base, 0) + 1
                break
        limits.clear()
        paths.clear()

    paths = {}
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.lstrip()
            if stripped.startswith("(CELLTYPE"):
                close_cell()
                cell_type = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                name = instance_line.match(line).group(1)
                if name:
                    current = ".".join(split_path(name))
                    figures["cells"][current] = cell_type
                else:
                    current = None
                    figures["design_cells"] += 1
            elif stripped.startswith("(IOPATH"):
                figures["iopaths"] += 1
                words = stripped.split()
                values = re.findall(r"\(([^()]*)\)", stripped[stripped.index(words[2]) + len(words[2]):])
                if paths.setdefault((words[1], words[2]), values) != values:
                    figures["repeated_rows"].append(f"{current} {words[1]} to {words[2]}")
                for position, value in enumerate(values):
                    if value == "":
                        key = (re.sub(r"_\d+$", "", cell_type.split("__")[-1]), words[1], words[2], position)
                        figures["empty"][key] = figures["empty"].get(key, 0) + 1
                        continue
                    component = value.split(":")[selected - 4] if ":" in value else value
                    if component and float(component) < 0:
                        figures["negative"].append((float(component), f"{current} {words[1]} to {words[2]}"))
            elif stripped.startswith("(INTERCONNECT"):
                figures["interconnects"] += 1
                target = stripped.split()[2]
                if len(split_path(target)) == 1:
                    values = [float(value) for value in re.findall(r"-?[0-9.]+", stripped.split(None, 3)[3])]
                    figures["port_interconnects"].append(re.sub(r"\\(.)", r"\1", target))
                    figures["port_delay"] = max([figures["port_delay"]] + values)
            elif check.match(line):
                figures["timing_checks"] += 1
                if cell_type in macros:
                    value = last_value.search(line)
                    value = float(value.group(selected - 3)) if value and value.group(selected - 3) else None
                    figures["macro_limits"].setdefault(check.match(line).group(1), []).append(value)
                found = pair.match(line)
                if found and found.group(selected):
                    limits.setdefault((found.group(2), found.group(3)), {})[found.group(1)] = float(found.group(selected))
            else:
                found = header.match(line)
                if found:
                    figures["header"][found.group(1)] = found.group(2)
    close_cell()
    figures["divider"] = figures["header"].get("DIVIDER")
    return figures


def annotation_census(sdf, levels, annotatable):
    """Per level: instances that take delays, those with an SDF cell, and SDF cells matching nothing."""
    owner = {}
    for level, cells in levels.items():
        for name, master in cells.items():
            owner[name] = (level, master)
    per_level = {level: {"annotatable": len(cells), "annotated": 0} for level, cells in annotatable.items()}
    unmatched = []
    mismatched = []
    for name, cell_type in sdf["cells"].items():
        if name not in owner:
            unmatched.append(name)
            continue
        level, master = owner[name]
        if master != cell_type:
            mismatched.append(f"{name} ({cell_type} in the SDF, {master} in the netlist)")
        elif name in annotatable[level]:
            per_level[level]["annotated"] += 1
    return per_level, unmatched, mismatched


# Exclusions
def read_exclusions(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            raise ValueError(f"{path}:{number}: an entry needs an instance pattern, its checks and a reason")
        checks = words[1].split(",")
        entries.append({"pattern": words[0], "checks": set(checks), "reason": words[2], "line": number, "instances": []})
    return entries


# Diagnosed violations
RULES = ("power_up", "reset_assertion", "reset_read", "reset_gate")
# rules that need the pins they cover, given as pins=NAME,NAME before the reason
PIN_RULES = ("reset_read",)


def read_diagnosed(path):
    rules = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 4)
        if len(words) < 5 or words[0] not in RULES:
            raise ValueError(f"{path}:{number}: a rule needs one of {', '.join(RULES)}, its checks, a window in ns, "
                             f"the cells it covers and a reason")
        rule = {"checks": set(words[1].split(",")), "window_ns": float(words[2]), "cells": words[3].split(","),
                "reason": words[4]}
        if words[4].startswith("pins="):
            pins, _, rule["reason"] = words[4].partition(" ")
            rule["pins"] = set(pins[len("pins="):].split(","))
        if (words[0] in PIN_RULES) != ("pins" in rule) or not rule["reason"].strip() or "" in rule.get("pins", ()):
            raise ValueError(f"{path}:{number}: pins=NAME,... and then a reason are needed by {', '.join(PIN_RULES)} "
                             f"and refused by the other rules")
        rules[words[0]] = rule
    return rules


def reset_falls(output):
    """Times in ns at which the bench drove rst_n or axi_rst_n low."""
    falls = []
    for line in output:
        found = re.match(r"^(rst_n|axi_rst_n) 0 at ([\d.]+) ns", line)
        if found:
            falls.append(float(found.group(2)))
    return falls


def covers(rule, row):
    return row["check"] in rule["checks"] and any(fnmatch.fnmatchcase(row["cell"], cell) for cell in rule["cells"])


def read_verdicts(rule, row):
    """For each pin that a macro violation may be at, whether it is a listed pin of a port that only reads."""
    return [pin["name"].split("[")[0] in rule["pins"] and pin["reads"] for pin in row.get("pins", [])]


def diagnosis(row, rules, falls):
    """Name of the rule that covers a violation, or None."""
    at_ns = int(row["time_ps"]) / 1000
    after_reset = lambda rule: any(fall <= at_ns <= fall + rule["window_ns"] for fall in falls)  # noqa: E731
    rule = rules.get("power_up")
    if rule and covers(rule, row) and at_ns < rule["window_ns"]:
        return "power_up"
    rule = rules.get("reset_assertion")
    if rule and covers(rule, row) and after_reset(rule):
        return "reset_assertion"
    rule = rules.get("reset_read")
    if rule and covers(rule, row) and after_reset(rule):
        verdicts = read_verdicts(rule, row)
        if verdicts and all(verdicts):
            return "reset_read"
    rule = rules.get("reset_gate")
    if rule and covers(rule, row) and after_reset(rule) and row.get("gate", (False, ""))[0]:
        return "reset_gate"
    return None


# Clock gates after a reset
# A clock gate's violation after a reset is accepted (rule reset_gate) only
# where the netlist shows that the reset that can change the gate's enable
# also clears every register behind the gate. Its enable cone is traced back
# through logic to registers, and its gated clock forward through the clock
# tree's repeaters to the registers' clock pins.
ASYNC_PINS = ("RESET_B", "SET_B")
CONE_LIMIT = 20000


class GateNetlist:
    """Drivers and loads of one netlist level, for the clock gates' verdicts."""

    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.canonical(net)
                    if pin in netlist.OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def canonical(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def pin_net(self, name, pin):
        nets = self.module.instances[name][1].get(pin) or [None]
        return self.canonical(nets[0]) if nets[0] is not None else None

    def is_register(self, name):
        pins = self.module.instances[name][1]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins)

    def is_latch(self, name):
        pins = self.module.instances[name][1]
        return "GATE" in pins and "D" in pins

    def reset_root(self, net):
        """The net's source through repeaters: a cell's output or an undriven net (a port)."""
        while net in self.drivers:
            name, _ = self.drivers[net]
            master, pins = self.module.instances[name]
            if not netlist.REPEATER.search(master):
                return f"{name} ({master})"
            net = self.pin_net(name, "A")
        return f"net {net}"

    def verdict(self, gate):
        """Whether the reset that can change the gate's enable clears every register behind it, and why."""
        if gate not in self.module.instances:
            return False, f"{gate} is not in the netlist"
        master, pins = self.module.instances[gate]
        if "GATE" not in pins or "GCLK" not in pins:
            return False, f"{gate} ({master}) has no GATE and GCLK pins"
        # registers behind the gate
        sinks = []
        pending = [self.pin_net(gate, "GCLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                load_master = self.module.instances[name][0]
                if netlist.REPEATER.search(load_master) and pin == "A":
                    pending += [self.pin_net(name, out) for out in ("X", "Y") if self.pin_net(name, out)]
                elif pin == "CLK" and self.is_register(name):
                    sinks.append(name)
                else:
                    return False, f"the gated clock reaches {name} ({load_master}) pin {pin}, not a register's clock"
        if not sinks:
            return False, "the gated clock reaches no register"
        roots = set()
        for name in sinks:
            reset = next((pin for pin in ASYNC_PINS if pin in self.module.instances[name][1]), None)
            if reset is None:
                return False, f"{name} ({self.module.instances[name][0]}) behind the gate has no asynchronous reset"
            roots.add(self.reset_root(self.pin_net(name, reset)))
        if len(roots) != 1:
            return False, f"the registers behind the gate are reset from {len(roots)} sources"
        root = roots.pop()
        # registers of the enable cone
        cleared = 0
        pending = [self.pin_net(gate, "GATE")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT:
                return False, f"the enable cone has more than {CONE_LIMIT} nets"
            if net not in self.drivers:
                return False, f"the enable comes from net {net}, which no cell of this level drives"
            name, _ = self.drivers[net]
            driver_master, driver_pins = self.module.instances[name]
            if self.is_register(name) or self.is_latch(name):
                reset = next((pin for pin in ASYNC_PINS if pin in driver_pins), None)
                if reset is not None:
                    source = self.reset_root(self.pin_net(name, reset))
                    if source != root:
                        return False, (f"{name} in the enable cone is reset from {source}, the registers behind the "
                                       f"gate from {root}")
                    cleared += 1
                continue
            pending += [self.canonical(each) for pin, nets in driver_pins.items() if pin not in netlist.OUTPUT_PINS
                        for each in nets]
        if not cleared:
            return False, "no register of the enable cone has an asynchronous reset"
        return True, (f"{len(sinks)} registers behind the gate and {cleared} of its enable cone, all reset from "
                      f"{root}")


def gate_verdicts(modules, names):
    """Verdict of each named clock gate (level.instance for a partition's) from the netlists by level."""
    found = {}
    levels = {}
    for name in names:
        level, _, local = name.partition(".")
        if level.startswith("u_sector") and local:
            module = modules["partition"]
        else:
            module, local = modules["top"], name
        key = id(module)
        if key not in levels:
            levels[key] = GateNetlist(module)
        found[name] = levels[key].verdict(local)
    return found


# Pins of macro violations
# The SRAM models print every input change inside a window around each
# rising clock edge (MACRO_EDGE) and every short clock pulse (MACRO_PULSE),
# and a violation row is matched to the lines of its instance by its times.
# The simulator realizes the macros' negative hold limit by delaying the
# data that the model sees by that limit and one tick more (IEEE 1800
# section 31.9), and reports the times at the pin. The model therefore sees
# the clock edge at the row's reference time exactly and a data change
# exactly that shift after the row's event time, and the rows are matched
# on these exact times (57 ps after the event for the -56 ps hold limit of
# the SRAM views). A shift that the SDF leaves open, or a row matched by no
# line, fails the run. Each window is the largest limit of its kind plus the
# shift and a few ticks, so that the lines stay few.
MACRO_WINDOW_MARGIN_PS = 5
MACRO_WINDOW_LINE = re.compile(r"^MACRO_WINDOW\s+(?P<instance>.+?)\s+setup (?P<setup>-?\d+) hold (?P<hold>-?\d+) "
                               r"pulse (?P<pulse>-?\d+)$")
MACRO_EDGE_LINE = re.compile(r"^MACRO_EDGE\s+(?P<instance>.+?)\s+port(?P<port>[01]) edge (?P<edge>\d+) pin (?P<pin>\S+) "
                             r"changed (?P<changed>\d+) web0 (?P<web0>\S+)$")
MACRO_UNCOVERED_LINE = re.compile(r"^MACRO_EDGE\s+(?P<instance>.+?)\s+port(?P<port>[01]) edge (?P<edge>\d+) "
                                  r"window not covered$")
MACRO_PULSE_LINE = re.compile(r"^MACRO_PULSE\s+(?P<instance>.+?)\s+(?P<clock>clk[01]) from (?P<start>\d+) to (?P<end>\d+)$")
EDGE_CHECKS = ("setup", "hold")
PULSE_CHECKS = ("width", "period")


def macro_windows(limits):
    """Windows in ps of the models' pin report, the data shift in ps, and what keeps them from covering the limits."""
    problems = [f"{count} {kind} checks at the macros, which the pin report does not cover"
                for kind, count in sorted((kind, len(values)) for kind, values in limits.items()
                                          if kind not in ("SETUP", "HOLD", "WIDTH", "PERIOD"))]
    if any(None in found for found in limits.values()):
        problems.append("macro timing checks without a limit at this corner")
    values = {kind: [ticks(value) for value in found if value is not None] for kind, found in limits.items()}
    holds = set(values.get("HOLD", []))
    if len(holds) > 1:
        problems.append(f"macro hold limits of {len(holds)} values, which leave the data shift in the models open")
    hold = min(holds) if holds else 0.0
    shift = int(-hold) + 1 if hold < 0 else 0
    largest = lambda *kinds: int(max([0.0] + [value for kind in kinds for value in values.get(kind, [])]))  # noqa: E731
    windows = {"setup": largest("SETUP") + MACRO_WINDOW_MARGIN_PS,
               "hold": largest("HOLD") + shift + MACRO_WINDOW_MARGIN_PS,
               "pulse": largest("WIDTH", "PERIOD") + MACRO_WINDOW_MARGIN_PS}
    return windows, shift, problems


def macro_pins(output, violations, macros, windows, shift):
    """Reasons of failure of the pin report, and each macro violation's candidate pins in row["pins"].

    A pin of port 0 reads through the edge when web0 was 1 at both ends of
    the window and did not change inside it. Port 1 only reads."""
    scope = SCOPE + "."
    reasons = []
    reported = {}
    edges = {}
    pulses = {}
    for line in output:
        for pattern in (MACRO_WINDOW_LINE, MACRO_EDGE_LINE, MACRO_UNCOVERED_LINE, MACRO_PULSE_LINE):
            found = pattern.match(line)
            if found:
                break
        else:
            if line.startswith("MACRO_"):
                reasons.append(f"pin report line not understood: {line[:200]}")
            continue
        instance = found["instance"].replace("\\", "").replace(" ", "")
        instance = instance[len(scope):] if instance.startswith(scope) else instance
        if pattern is MACRO_WINDOW_LINE:
            reported[instance] = {name: int(found[name]) for name in ("setup", "hold", "pulse")}
        elif pattern is MACRO_UNCOVERED_LINE:
            reasons.append(f"pin report of {instance} port {found['port']}: the window of the edge at "
                           f"{int(found['edge']) / 1000:.3f} ns is not covered")
        elif pattern is MACRO_EDGE_LINE:
            edges.setdefault(instance, []).append({
                "name": found["pin"], "port": int(found["port"]), "edge_ps": int(found["edge"]),
                "changed_ps": int(found["changed"]), "web0": found["web0"]})
        else:
            pulses.setdefault(instance, []).append({
                "name": found["clock"], "port": int(found["clock"][-1]), "start_ps": int(found["start"]),
                "end_ps": int(found["end"]), "reads": False})
    for instance in sorted(macros):
        if reported.get(instance) != windows:
            reasons.append(f"pin report of {instance}: windows {reported.get(instance, 'missing')}, {windows} given")

    for row in violations:
        if row["instance"] not in macros:
            continue
        reference, event = int(row["reference_ps"]), int(row["event_ps"])
        candidates = []
        if row["check"] in EDGE_CHECKS:
            lines = edges.get(row["instance"], [])
            web0_moved = any(line["name"] == "web0" and line["edge_ps"] == reference for line in lines)
            for line in lines:
                if line["edge_ps"] == reference and line["changed_ps"] == event + shift and line not in candidates:
                    candidates.append(line)
            candidates = [dict(line, reads=line["port"] == 1 or (line["web0"] == "1/1" and not web0_moved))
                          for line in candidates]
        elif row["check"] in PULSE_CHECKS:
            for line in pulses.get(row["instance"], []):
                if line["start_ps"] == reference and line["end_ps"] == event and line not in candidates:
                    candidates.append(line)
        row["pins"] = candidates
        if not candidates:
            reasons.append(f"{row['check']} on {row['instance']} at {event / 1000:.3f} ns (reference at "
                           f"{reference / 1000:.3f} ns): no pin of the macro changed there")
    return reasons


def pin_text(row):
    """The candidate pins of a macro violation, with the state of their port."""
    if "pins" not in row:
        return ""
    if not row["pins"]:
        return "pin not identified"
    texts = []
    for pin in row["pins"]:
        if pin["name"].startswith("clk"):
            texts.append(f"{pin['name']}")
        elif pin["port"] == 1:
            texts.append(f"{pin['name']} (port 1, read only)")
        else:
            texts.append(f"{pin['name']} (port 0, web0 {pin['web0']}{'' if pin['reads'] else ', may write'})")
    return "pin " + " or ".join(texts)


def verilog_path(name, level):
    """Hierarchical reference of an instance under the DUT, escaping each level."""
    parts = [level, name[len(level) + 1:]] if level.startswith("u_sector") else [name]
    escaped = [part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part) else f"\\{part} " for part in parts]
    return f"{SCOPE}." + ".".join(escaped)


def force_module(instances, where):
    lines = [f"module {EXCLUSION_MODULE};", "  initial begin"]
    for name in instances:
        lines.append(f"    force {verilog_path(name, where[name])}.notifier = 1'b0;")
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines)


def watch_module(instances, where):
    lines = [f"module {WATCH_MODULE};"]
    for name in instances:
        reference = verilog_path(name, where[name])
        lines.append(f"  always @({reference}.Q) if ($isunknown({reference}.Q)) "
                     f"$display(\"WATCH {name} Q unknown at %0.3f ns\", $realtime);")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def read_arrivals(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = float(words[1])
    return values


# One test
def judge(test, summary, output, violations, entries, rules, expected, annotatable, limit_ns, macros, windows, shift,
          gates=lambda names: {}):
    """Reasons of failure, counts and figures of one run."""
    reasons = []
    for message in summary["unknown_messages"]:
        reasons.append(f"message not understood: {message[:300]}")
    if summary["ended"] != "finish":
        reasons.append(f"the run ended at its {summary['ended']}" + (f" ({limit_ns:g} ns)" if limit_ns else ""))

    # annotation against the netlists and the SDF
    annotation = summary["annotation"]
    if len(annotation) != 1:
        reasons.append(f"{len(annotation)} annotation reports, 1 expected")
    else:
        figures = annotation[0]
        for key, want in expected.items():
            have = figures.get(key)
            if have != want:
                reasons.append(f"annotation {key.replace('_', ' ')} {have}, expected {want}")
        if "fully_annotated" in figures:
            if (figures["fully_annotated"], figures["annotatable"]) != (annotatable, annotatable):
                reasons.append(f"annotation {figures['fully_annotated']} of {figures['annotatable']} instances fully "
                               f"annotated, {annotatable} take delays in the netlists")
            for key in ("partially_annotated", "not_annotated", "path_rows_at_default"):
                if figures[key]:
                    reasons.append(f"annotation {key.replace('_', ' ')} {figures[key]}")
    if summary["entries_not_applied"]:
        reasons.append(f"{summary['entries_not_applied']} SDF entries not applied")

    # timing checks
    checks = summary["checks"]
    excluded = []
    kept = []
    diagnosed = []
    if not checks:
        reasons.append("no timing check report")
    else:
        if not checks["notifiers_drive_x"]:
            reasons.append("notifiers do not drive X")
        if summary["reported_violations"] != checks["violations"]:
            reasons.append(f"{checks['violations']} violations counted, {summary['reported_violations']} reported")
        reasons += macro_pins(output, violations, macros, windows, shift)
        falls = reset_falls(output)
        rule = rules.get("reset_gate")
        verdicts = gates(sorted({row["instance"] for row in violations if rule and covers(rule, row)}))
        for row in violations:
            if row["instance"] in verdicts:
                row["gate"] = verdicts[row["instance"]]
            entry = next((entry for entry in entries if row["instance"] in entry["instances"]
                          and row["check"] in entry["checks"]), None)
            if entry:
                excluded.append(row)
                continue
            row["rule"] = diagnosis(row, rules, falls)
            (diagnosed if row["rule"] else kept).append(row)
            rule = rules.get("reset_read")
            if rule and not row["rule"] and len(set(read_verdicts(rule, row))) > 1:
                reasons.append(f"{row['check']} on {row['instance']} at {int(row['time_ps']) / 1000:.3f} ns: the "
                               f"candidates of {pin_text(row)} differ in whether reset_read covers them")
        if kept:
            first = kept[0]
            pins = f", {pin_text(first)}" if "pins" in first else ""
            reasons.append(f"{len(kept)} timing violations, first {first['check']} on {first['instance']}{pins} at "
                           f"{int(first['time_ps']) / 1000:.3f} ns, short by {first['short_ps']} ps")

    # testbench
    passes = sum(1 for line in output if line == "BENCH PASS")
    failures = [line for line in output if line.startswith("BENCH FAIL") or line.startswith("ERROR")]
    bench = "BENCH PASS" if passes == 1 and not failures else (failures[0] if failures else "no BENCH PASS")
    if bench != "BENCH PASS":
        reasons.append(f"testbench: {bench}")
    found = {}
    for line in output:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = words[2]
    for name, (relation, value) in FIGURES.get(test, {}).items():
        if name not in found:
            reasons.append(f"FIGURE {name} missing")
            continue
        have = float(found[name])
        if not (have == value if relation == "==" else have <= value):
            reasons.append(f"FIGURE {name} {found[name]}, required {relation} {value:g}")
    for line in output:
        if line.startswith("WATCH "):
            reasons.append(line[len("WATCH "):])
    return reasons, kept, excluded, diagnosed, found, bench


def read_violations(path):
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def main():
    args = arguments()
    config = CONFIGURATIONS[args.config]
    delays = CORNER_DELAYS[args.corner]
    label = f"timed_sim {args.config} {args.corner}"
    os.makedirs(args.out, exist_ok=True)
    top_path = args.top_netlist or config["top"]
    partition_path = args.partition_netlist or config["partition"]
    inputs = [top_path, partition_path, args.sdf, args.arrivals, args.exclusions, args.diagnosed] + args.cells + args.macro_model + args.bench
    if "scan" in args.test:
        inputs.append(config["scan_map"])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {label}: inputs missing: {', '.join(missing)}")
        return 1

    # what should be annotated
    models = read_models(args.cells)
    macros = {os.path.splitext(os.path.basename(path))[0] for path in args.macro_model}
    levels, annotatable, untimed, unknown, outputs, modules = census(top_path, partition_path, models, macros)
    if unknown:
        print(f"FAIL {label}: {len(unknown)} instances of no known cell, first {unknown[0]}")
        return 1
    sdf = read_sdf(args.sdf, delays, macros)
    per_level, unmatched, mismatched = annotation_census(sdf, levels, annotatable)
    setup_reasons = []
    if sdf["header"].get("DESIGN") != f'"{TOP}"':
        setup_reasons.append(f"SDF of design {sdf['header'].get('DESIGN')}, {TOP} expected")
    corner = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", args.corner)
    temperature = float(corner.group(2)) * (-1 if corner.group(1) else 1)
    voltage = float(f"{corner.group(3)}.{corner.group(4)}")
    for key, want in (("TEMPERATURE", temperature), ("VOLTAGE", voltage)):
        have = sdf["header"].get(key, "").strip('"').split(":")[0]
        if not have or abs(float(have) - want) > 1e-6:
            setup_reasons.append(f"SDF {key.lower()} {have or 'missing'}, {want:g} at {args.corner}")
    if sdf["divider"] != "/":
        setup_reasons.append(f"SDF divider {sdf['divider']}, / expected")
    if unmatched:
        setup_reasons.append(f"{len(unmatched)} SDF cells match no instance, first {unmatched[0]}")
    if mismatched:
        setup_reasons.append(f"{len(mismatched)} SDF cells of another type, first {mismatched[0]}")
    for level, counts in per_level.items():
        if counts["annotated"] != counts["annotatable"]:
            setup_reasons.append(f"{level}: {counts['annotatable'] - counts['annotated']} of {counts['annotatable']} "
                                 f"instances without delays")
    strange_ports = [port for port in sdf["port_interconnects"] if port.split("[")[0] not in outputs]
    if strange_ports:
        setup_reasons.append(f"{len(strange_ports)} INTERCONNECT rows end at no output port, first {strange_ports[0]}")
    for (cell, source, target, position), count in sorted(sdf["empty"].items()):
        if (source, target, position) not in ONE_TRANSITION_ARCS:
            setup_reasons.append(f"{count} empty {('rise', 'fall')[position]} delays on {cell} {source} to {target}")
    empty = sum(sdf["empty"].values())
    if sdf["repeated_rows"]:
        setup_reasons.append(f"{len(sdf['repeated_rows'])} IOPATH rows repeat the pins of an earlier row with other delays, "
                             f"of which the simulator keeps only the later, first {sdf['repeated_rows'][0]}")
    if sdf["negative"]:
        value, where_text = min(sdf["negative"])
        negative_text = (f"{len(sdf['negative'])} negative delays, simulated as zero, the largest {-value * 1000:.1f} ps "
                         f"({where_text})")
    else:
        negative_text = "no negative delays"
    level_names = ["top"] + sorted(name for name in levels if name.startswith("u_sector")) + ["sram"]
    annotated_text = ", ".join(f"{'SRAMs' if level == 'sram' else level} {per_level[level]['annotated']}/"
                               f"{per_level[level]['annotatable']}" for level in level_names)
    untimed_text = ", ".join(f"{count} {cell}" for cell, count in sorted(untimed.items(), key=lambda item: -item[1]))
    no_window_text = ", ".join(f"{count} {cell}" for cell, count in sorted(sdf["no_window"].items(), key=lambda item: -item[1]))
    annotatable_total = sum(counts["annotatable"] for counts in per_level.values())
    sram_count = len(levels["sram"])

    # what the simulator must report of the annotation
    sdf_cells = len(sdf["cells"]) + sdf["design_cells"]
    expected = {"delays": delays, "scope": SCOPE, "cells": sdf_cells, "cells_matched": sdf_cells, "cells_not_found": 0,
                "celltype_mismatches": 0, "iopaths": sdf["iopaths"], "iopaths_applied": sdf["iopaths"],
                "interconnects": sdf["interconnects"],
                "interconnects_applied": sdf["interconnects"] - len(sdf["port_interconnects"]),
                "interconnects_unresolved": 0, "timing_checks": sdf["timing_checks"],
                "timing_checks_applied": sdf["timing_checks"], "empty_components": empty,
                "skipped_constructs": 0, "parse_errors": 0,
                "macros": sram_count, "macros_matched": sram_count,
                "infeasible_negative_limits": sum(sdf["no_window"].values()),
                "negative_delays_clamped": len(sdf["negative"])}

    # windows of the SRAM models' pin report
    windows, shift, window_problems = macro_windows(sdf["macro_limits"])
    setup_reasons += window_problems

    # exclusions and diagnosed violations
    try:
        entries = read_exclusions(args.exclusions)
        rules = read_diagnosed(args.diagnosed)
    except ValueError as error:
        print(f"FAIL {label}: {error}")
        return 1
    everything = {name: master for cells in levels.values() for name, master in cells.items()}
    where = {name: level for level, cells in levels.items() for name in cells}
    for entry in entries:
        entry["instances"] = [name for name in everything if fnmatch.fnmatchcase(name, entry["pattern"])]
        if not entry["instances"]:
            setup_reasons.append(f"exclusion {entry['pattern']} (line {entry['line']}) matches no instance")
        for name in entry["instances"]:
            master = everything[name]
            if master not in models or not models[master]["notifier"]:
                setup_reasons.append(f"exclusion {entry['pattern']} matches {name} ({master}), which has no notifier")
    forced = sorted({name for entry in entries for name in entry["instances"]})
    for name in args.watch:
        if name not in everything:
            setup_reasons.append(f"watched instance {name} is not in the netlist")

    arrivals = read_arrivals(args.arrivals)
    for key in ("cluster_mean", "muon_mean") + (("scan_mean",) if "scan" in args.test else ()):
        if key not in arrivals:
            setup_reasons.append(f"arrivals: {key} missing in {args.arrivals}")

    header = [f"{label}: SDF {args.sdf} ({delays} delays, written from {config['signoff']}), "
              f"netlists {top_path} and {partition_path}",
              f"  instances with delays: {annotated_text}",
              f"  without timing in their model: {untimed_text}",
              f"  SDF: {sdf_cells} cells, {sdf['iopaths']} IOPATH, {sdf['interconnects']} INTERCONNECT "
              f"({len(sdf['port_interconnects'])} to output ports, at most {sdf['port_delay'] * 1000:.1f} ps, which the simulator "
              f"does not apply), "
              f"{sdf['timing_checks']} timing checks, {empty} empty delays on one-transition arcs, {negative_text}",
              f"  negative limit pairs without a window, checked with the negative limit at zero: "
              f"{sum(sdf['no_window'].values())} instances ({no_window_text})",
              f"  exclusions: {len(entries)} entries on {len(forced)} instances ({args.exclusions})"]
    if setup_reasons:
        lines = [f"FAIL {label}: {reason}" for reason in setup_reasons]
        write_summary(args.out, lines + header)
        print("\n".join(lines + header))
        return 1

    # files of the simulator
    extra_tops = []
    generated = []
    if forced:
        generated.append(os.path.join(args.out, "exclusions.sv"))
        with open(generated[-1], "w") as handle:
            handle.write(force_module(forced, where))
        extra_tops.append(EXCLUSION_MODULE)
    if args.watch:
        generated.append(os.path.join(args.out, "watch.sv"))
        with open(generated[-1], "w") as handle:
            handle.write(watch_module(args.watch, where))
        extra_tops.append(WATCH_MODULE)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for define in ["LEMVIG_TIMED"] + config["defines"]:
            handle.write(f"+define+{define}\n")
        for path in args.macro_model + [partition_path, top_path] + args.bench + generated:
            handle.write(os.path.abspath(path) + "\n")
    plusargs = [f"+corner={args.corner}", f"+cluster_arrival_ns={arrivals['cluster_mean']}",
                f"+muon_arrival_ns={arrivals['muon_mean']}"]
    if "power_up" in rules:
        plusargs.append(f"+settle_ns={rules['power_up']['window_ns']:g}")
    plusargs += [f"+macro_{name}_window_ps={value}" for name, value in windows.items()]

    # tests
    results = []
    failed = []
    for test in args.test:
        folder = os.path.join(args.out, test)
        os.makedirs(folder, exist_ok=True)
        command = shlex.split(args.simulator) + ["--files", file_list, "--sdf", f"{SCOPE}={args.sdf}", "--delays", delays,
                                                 "--threads", str(args.threads), "--out", folder]
        for path in args.cells:
            command += ["--library", path]
        for top in [BENCH_TOP] + extra_tops:
            command += ["--top", top]
        for macro in sorted(macros):
            command += ["--macro", macro]
        if args.time_limit_ns:
            command += ["--time-limit-ns", str(args.time_limit_ns)]
        command += ["--"] + plusargs + [f"+test={test}"]
        if test == "scan":
            command += [f"+scan_arrival_ns={arrivals['scan_mean']}", f"+scan_map={os.path.abspath(config['scan_map'])}"]
        started = time.monotonic()
        status = subprocess.run(command).returncode
        summary_path = os.path.join(folder, "simulator_summary.json")
        if status != 0 or not os.path.isfile(summary_path):
            line = f"FAIL {label} {test}: the simulator's adapter ended with status {status}"
            results.append(line)
            failed.append(test)
            write_summary(folder, [line])
            print(line, flush=True)
            continue
        summary = json.load(open(summary_path))
        output = open(os.path.join(folder, "output.txt"), errors="replace").read().splitlines()
        violations = read_violations(os.path.join(folder, "violations.tsv"))
        reasons, kept, excluded, diagnosed, figures, bench = judge(test, summary, output, violations, entries, rules, expected,
                                                                   annotatable_total, args.time_limit_ns, levels["sram"],
                                                                   windows, shift, lambda names: gate_verdicts(modules, names))
        annotation = summary["annotation"][0] if summary["annotation"] else {}
        infeasible = annotation.get("infeasible_negative_limits", "?")
        macro_checks = summary["checks"]["report_only_macro_checks"] if summary["checks"] else "?"
        sram_violations = sum(1 for row in violations if row["instance"] in levels["sram"])
        verdict = "FAIL" if reasons else "PASS"
        by_rule = ", ".join(f"{sum(1 for row in diagnosed if row['rule'] == name)} {name.replace('_', ' ')}"
                            for name in RULES if name in rules)
        line = (f"{verdict} {label} {test}: annotated {annotated_text}; violations {len(kept)} not excluded, "
                f"{len(excluded)} excluded, {len(diagnosed)} diagnosed ({by_rule}; {sram_violations} at SRAMs); "
                f"bench {bench}; "
                f"{summary['wall_s']:.0f} s, {summary['peak_memory_mb'] / 1024:.1f} GB peak at {summary['threads']} threads")
        details = [line] + [f"  FIGURE {name} {value}" for name, value in sorted(figures.items())]
        details += [f"  reason: {reason}" for reason in reasons]
        details += [f"  {line}" for line in output if line.startswith("NOTE ")]
        details += [f"  simulated to {summary.get('end_ns', 0):.1f} ns, ended at {summary['ended']}; "
                    f"{infeasible} instances with negative limits checked at zero; "
                    f"{macro_checks} SRAM checks report only",
                    f"  run in {time.monotonic() - started:.0f} s with {len(forced)} instances' notifiers held"]
        for row in excluded[:5]:
            details.append(f"  excluded: {row['check']} on {row['instance']} at {int(row['time_ps']) / 1000:.3f} ns, "
                           f"short by {row['short_ps']} ps")
        for row in diagnosed[:5]:
            details.append(f"  diagnosed ({row['rule'].replace('_', ' ')}): {row['check']} on {row['instance']} at "
                           f"{int(row['time_ps']) / 1000:.3f} ns, short by {row['short_ps']} ps")
        for row in kept[:10]:
            details.append(f"  violation: {row['check']} on {row['instance']} ({row['cell']}) at "
                           f"{int(row['time_ps']) / 1000:.3f} ns, limit {row['limit_ps']} ps, short by {row['short_ps']} ps")
        for row in sorted((row for row in kept + diagnosed if "gate" in row), key=lambda row: int(row["time_ps"])):
            details.append(f"  at a clock gate ({(row['rule'] or 'not diagnosed').replace('_', ' ')}): {row['check']} on "
                           f"{row['instance']} at {int(row['time_ps']) / 1000:.3f} ns, short by {row['short_ps']} ps; "
                           f"{row['gate'][1]}")
        for row in sorted((row for row in kept + diagnosed if "pins" in row), key=lambda row: int(row["time_ps"])):
            details.append(f"  at an SRAM ({(row['rule'] or 'not diagnosed').replace('_', ' ')}): {row['check']} on "
                           f"{row['instance']} at {int(row['time_ps']) / 1000:.3f} ns, clock edge at "
                           f"{int(row['reference_ps']) / 1000:.3f} ns, short by {row['short_ps']} ps, {pin_text(row)}")
        write_summary(folder, details + header)
        with open(os.path.join(folder, "classified.tsv"), "w") as handle:
            handle.write("time_ns\tinstance\tcell\tcheck\tlimit_ps\tshort_ps\tclass\tpin\n")
            for row in sorted(kept + excluded + diagnosed, key=lambda row: int(row["time_ps"])):
                kind = row.get("rule") or ("excluded" if row in excluded else "not diagnosed")
                handle.write(f"{int(row['time_ps']) / 1000:.3f}\t{row['instance']}\t{row['cell']}\t{row['check']}\t"
                             f"{row['limit_ps']}\t{row['short_ps']}\t{kind}\t{pin_text(row)}\n")
        print("\n".join(details), flush=True)
        results.append(line)
        if reasons:
            failed.append(test)

    passed = len(args.test) - len(failed)
    closing = (f"{'FAIL' if failed else 'PASS'} {label}: {passed} of {len(args.test)} tests passed"
               + (f" (failed: {' '.join(failed)})" if failed else ""))
    write_summary(args.out, [closing] + results + header)
    print(closing)
    return 1 if failed else 0


def write_summary(folder, lines):
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
