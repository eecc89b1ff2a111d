#!/usr/bin/env python3
"""Power of a sign-off run by module, cell function and clock enable, as reStructuredText."""

import argparse
import json
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
import netlist  # noqa: E402


class Failure(Exception):
    pass


# cell functions of the kit, by the name between the library prefix and the drive
FLOP = re.compile(r"^s?e?df[a-z]+$")
LATCH = re.compile(r"^dl[rx][a-z]+$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
REPEATER = re.compile(r"^(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*)$")
MUX = re.compile(r"^(mux2|mux2i|clkmux2)$")
AND_OR = re.compile(r"^a[0-9b]+oi?$")
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd|diode)$")
SRAM = re.compile(r"^sky130_sram_")
KIT_CELL = re.compile(r"^sky130_fd_sc_\w+__(\w+?)(_\d+)?$")
CLOCK_PIN = {"flop": ("CLK", "CLK_N"), "latch": ("GATE", "GATE_N"), "gate": ("CLK",)}
MACRO_CLOCK_PIN = re.compile(r"^(clk|clock)\w*$")

# names that the flow gives the cells it adds, at the top of the hierarchy
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|wire|split|max_cap|antbuf|antload)\d+$")

FUNCTIONS = [
    ("tree", "clock tree buffers, inverters and multiplexers"),
    ("gate", "clock gates"),
    ("register", "registers and latches"),
    ("enable", "enable multiplexers"),
    ("repair", "long-wire repeaters and repair buffers"),
    ("port", "port buffers"),
    ("hold", "hold buffers"),
    ("physical", "antenna, fill and tap cells"),
    ("sram", "SRAM macros"),
    ("block", "partitions"),
    ("rest", "the rest"),
]
FLOW_GROUPS = {
    "tree": "clock tree",
    "gate": "clock gates",
    "repair": "repeaters and repair buffers",
    "port": "port buffers",
    "hold": "hold buffers",
    "physical": "antenna, fill and tap cells",
}
FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]
GROUP_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]

# The sign-off's figures are sums of the same doubles, so they agree to rounding.
TOLERANCE_MW = 1e-6


def function_of(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def near(first, second):
    return abs(first - second) <= TOLERANCE_MW + 1e-6 * abs(second)


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def mw(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def read_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


# sign-off report
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_file(path, "report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Failure(f"{path} has no power section")
    figures = report.get("figures", {})
    missing = [key for key, _ in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the power figures {', '.join(missing)}")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        raise Failure(f"{path} has no total in its power section")
    total = sum(figures[key] for key in GROUP_FIGURES)
    if not near(total, figures["power_mw"]):
        raise Failure(f"{path}: clock, sequential, combinational, macro and pad add up to {total:.4f} mW, "
                      f"the total is {figures['power_mw']:.4f} mW")
    return report, run


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_file(path, "instance power table").splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1 is not the header {header!r}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number} cannot be read: {line[:80]!r}")
        if not near(internal + switching + leakage, total):
            raise Failure(f"{path}:{number}: {fields[0]} adds up to {internal + switching + leakage:.6f} mW, "
                          f"its total is {total:.6f} mW")
        rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def read_activity(folder):
    """Toggle rate (per second) and duty of each annotated pin or port."""
    path = os.path.join(folder, "activity", "activity.tcl")
    lines = read_file(path, "activity").splitlines()
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = None
    for number, line in enumerate(lines, 1):
        if depth is not None:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise Failure(f"{path}:{number} closes a brace that was not opened")
            continue
        match = setting.match(line)
        if match:
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number} cannot be read: {line[:80]!r}")
            if rate < 0 or not 0 <= duty <= 1:
                raise Failure(f"{path}:{number} has a rate or duty out of range: {line[:80]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        elif line.startswith("foreach ") and activity:
            # the loop that applies the table closes the file
            depth = line.count("{") - line.count("}")
        elif line.strip():
            raise Failure(f"{path}:{number} cannot be read: {line[:80]!r}")
    if depth:
        raise Failure(f"{path} ends inside a brace")
    if depth is None:
        raise Failure(f"{path} has no loop that applies its activity")
    return activity


def read_level_netlist(path, top):
    if f"module {top}" not in read_file(path, "netlist"):
        raise Failure(f"{path} has no module {top}")
    try:
        modules = netlist.read_netlist(path)
    except (IndexError, ValueError, KeyError) as error:
        raise Failure(f"{path} cannot be read ({type(error).__name__} {error})")
    return modules[top]


def assigned_power(instances, limits_path, blocks):
    """Power that this level takes as given: each partition's own run and the limits' power per macro."""
    per_master = {}
    if limits_path:
        try:
            limits = tomllib.loads(read_file(limits_path, "limits file"))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{limits_path} cannot be read: {error}")
        per_master.update(limits.get("power", {}).get("macro_mw", {}))
    for folder in blocks:
        report, _ = read_report(folder)
        per_master[report["top"]] = report["figures"]["power_mw"]
    assigned = {}
    for name, cell, *_ in instances:
        if function_of(cell) is not None:
            continue
        if cell in per_master:
            assigned[name] = per_master[cell]
        elif not SRAM.match(cell):
            raise Failure(f"{name} is a {cell}, whose power comes from its own run: give its out folder with --block")
        elif limits_path is None:
            raise Failure(f"{name} is a {cell}: give the level's limits with --limits for its power per macro")
    return assigned


class Design:
    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = module.aliases.get(net, net)
                    if pin in netlist.OUTPUT_PINS or re.match(r"^dout\d", pin):
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        nets = self.module.instances[name][1].get(pin)
        if not nets:
            return None
        return self.module.aliases.get(nets[0], nets[0])

    def kind(self, name):
        master = self.master(name)
        function = function_of(master)
        if function is None:
            return "macro"
        for kind, pattern in (("flop", FLOP), ("latch", LATCH), ("gate", CLOCK_GATE)):
            if pattern.match(function):
                return kind
        return "cell"

    def clock_pins(self, name):
        kind = self.kind(name)
        pins = self.module.instances[name][1]
        if kind == "macro":
            return [pin for pin in pins if MACRO_CLOCK_PIN.match(pin)]
        return [pin for pin in CLOCK_PIN.get(kind, ()) if pin in pins]

    def behind_repeaters(self, net):
        """The net ahead of any chain of repeaters, and the cell that drives it."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or not REPEATER.match(function_of(self.master(driver[0])) or ""):
                return net, driver
            net = self.net(driver[0], "A")
        return net, None

    def clock_tree(self):
        """Cells that carry a clock to a clock pin: repeaters and clock multiplexers."""
        tree = set()
        seen = set()
        stack = [self.net(name, pin) for name in self.module.instances for pin in self.clock_pins(name)]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name = driver[0]
            function = function_of(self.master(name)) or ""
            if REPEATER.match(function):
                tree.add(name)
                stack.append(self.net(name, "A"))
            elif MUX.match(function):
                tree.add(name)
                stack += [self.net(name, "A0"), self.net(name, "A1")]
            elif CLOCK_GATE.match(function):
                stack.append(self.net(name, "CLK"))
        return tree

    def sinks_behind(self, net):
        """Clock pins fed from a net through the tree: registers, macros, clock gates."""
        found = {"flop": 0, "latch": 0, "macro": 0, "gate": 0}
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                function = function_of(self.master(name)) or ""
                if pin in self.clock_pins(name):
                    found[self.kind(name)] += 1
                elif REPEATER.match(function) and pin == "A":
                    stack.append(self.net(name, "X") or self.net(name, "Y"))
                elif MUX.match(function) and pin in ("A0", "A1"):
                    stack.append(self.net(name, "X") or self.net(name, "Y"))
        return found


def pin_activity(activity, design, name, pin):
    """Activity of a pin, or else of any annotated pin on its net."""
    if f"{name}.{pin}" in activity:
        return activity[f"{name}.{pin}"]
    net = design.net(name, pin)
    if net is None:
        return None
    driver = design.drivers.get(net)
    for other, other_pin in ([driver] if driver else []) + design.loads.get(net, []):
        if f"{other}.{other_pin}" in activity:
            return activity[f"{other}.{other_pin}"]
    return activity.get(net)


def bank_of(name):
    bank = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", bank)


def enables(design, activity):
    """Registers whose own Q returns to their D, with the cell that takes it and the hold duty."""
    found = {}
    for name, (master, pins) in design.module.instances.items():
        if design.kind(name) != "flop" or "D" not in pins:
            continue
        outputs = {design.net(name, pin) for pin in ("Q", "Q_N")} - {None}
        if "DE" in pins:
            enable = pin_activity(activity, design, name, "DE")
            found[name] = ("DE pin", None, None if enable is None else 1.0 - enable[1])
            continue
        _, driver = design.behind_repeaters(design.net(name, "D"))
        if driver is None or design.kind(driver[0]) != "cell":
            continue
        gate = driver[0]
        function = function_of(design.master(gate))
        held = []
        if MUX.match(function) or AND_OR.match(function):
            held = [pin for pin in inputs(design, gate)
                    if design.behind_repeaters(design.net(gate, pin))[0] in outputs]
        if held:
            found[name] = (function, gate, hold_duty(activity, design, gate, function, held[0]))
        elif feeds_back(design, gate, outputs, 2):
            found[name] = ("logic", None, None)
    return found


def inputs(design, name):
    return [pin for pin in design.module.instances[name][1] if pin not in netlist.OUTPUT_PINS]


def feeds_back(design, gate, outputs, depth):
    for pin in inputs(design, gate):
        net, driver = design.behind_repeaters(design.net(gate, pin))
        if net in outputs:
            return True
        if depth > 1 and driver and design.kind(driver[0]) == "cell":
            if feeds_back(design, driver[0], outputs, depth - 1):
                return True
    return False


def hold_duty(activity, design, gate, function, held):
    """Share of the time that the gate passes Q back, from its select or the partner of Q in its AND term."""
    if MUX.match(function):
        select = pin_activity(activity, design, gate, "S")
        if select is None:
            return None
        return select[1] if held == "A1" else 1.0 - select[1]
    partners = [pin for pin in design.module.instances[gate][1]
                if pin != held and pin[0] == held[0] and pin not in netlist.OUTPUT_PINS]
    if len(partners) != 1:
        return None
    partner = pin_activity(activity, design, gate, partners[0])
    if partner is None:
        return None
    return 1.0 - partner[1] if partners[0].endswith("_N") else partner[1]


class Run:
    def __init__(self, folder, netlist_path, limits_path, blocks):
        self.folder = folder
        self.report, self.run = read_report(folder)
        self.figures = self.report["figures"]
        self.top = self.report["top"]
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        self.design = Design(read_level_netlist(netlist_path or os.path.join(folder, "layout", "final.v"), self.top))
        self.assigned = assigned_power(self.instances, limits_path, blocks)
        self.check_totals()
        self.tree = self.design.clock_tree()
        self.enables = enables(self.design, self.activity)
        self.enable_gates = {gate for _, gate, _ in self.enables.values() if gate}
        self.functions = {name: self.function(name, cell) for name, cell, *_ in self.instances}

    def check_totals(self):
        names = self.design.module.instances
        for name, cell, *_ in self.instances:
            if name not in names and not PHYSICAL.match(function_of(cell) or ""):
                raise Failure(f"{name} ({cell}) has power but is not in the netlist")
        listed = {name for name, *_ in self.instances}
        missing = [name for name in names if name not in listed]
        if missing:
            raise Failure(f"{len(missing)} netlist cells have no power, {missing[0]} among them")
        sums = [sum(row[column] for row in self.instances) for column in (2, 3, 4)]
        for value, key in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            if not near(value, self.figures[key]):
                raise Failure(f"the instances add up to {value:.4f} mW of {key[:-9]} power, "
                              f"the report has {self.figures[key]:.4f} mW")
        total = sum(sums) + sum(self.assigned.values())
        if not near(total, self.figures["power_mw"]):
            raise Failure(f"the instances and the assigned macro power add up to {total:.4f} mW, "
                          f"the report's total is {self.figures['power_mw']:.4f} mW")

    def function(self, name, cell):
        function = function_of(cell)
        if function is None:
            return "sram" if SRAM.match(cell) else "block"
        if PHYSICAL.match(function):
            return "physical"
        if CLOCK_GATE.match(function):
            return "gate"
        if name in self.tree:
            return "tree"
        if FLOP.match(function) or LATCH.match(function):
            return "register"
        if name in self.enable_gates:
            return "enable"
        for kind, pattern in (("hold", HOLD_NAME), ("port", PORT_NAME), ("repair", REPAIR_NAME)):
            if pattern.match(name):
                return kind
        return "rest"

    def module_of(self, name):
        if "." in name:
            return name.split(".", 1)[0]
        function = self.functions[name]
        if function in FLOW_GROUPS:
            return FLOW_GROUPS[function]
        if function == "register":
            return f"{bank_of(name)} (own register)"
        if function in ("sram", "block"):
            return name
        return "own logic"

    def sums(self, key):
        groups = {}
        for name, cell, internal, switching, leakage in self.instances:
            group = groups.setdefault(key(name, cell), [0, 0.0, 0.0, 0.0, 0.0])
            group[0] += 1
            group[1] += internal
            group[2] += switching
            group[3] += leakage
            group[4] += self.assigned.get(name, 0.0)
        return groups


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def group_rows(groups, total, order=None):
    names = order if order else sorted(groups, key=lambda name: (-sum(groups[name][1:]), name))
    rows = []
    for name in names:
        count, internal, switching, leakage, assigned = groups.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        power = internal + switching + leakage + assigned
        rows.append([name, count, mw(internal), mw(switching), mw(leakage), mw(assigned), mw(power),
                     f"{100 * power / total:.1f}"])
    return rows


GROUP_HEADER = ["group", "cells", "internal mW", "switching mW", "leakage mW", "assigned mW", "total mW", "%"]


def figures_section(run):
    rows = [[label, mw(run.figures[key])] for key, label in FIGURES]
    sram_cells = sum(row[2] + row[3] + row[4] for row in run.instances if run.functions[row[0]] == "sram")
    blocks = {}
    for name, cell, *_ in run.instances:
        if name in run.assigned:
            blocks.setdefault(cell, []).append(run.assigned[name])
    text = heading("Sign-off figures", "-") + "\n" + table(["figure", "mW"], rows) + "\n"
    if blocks or sram_cells:
        parts = [f"{mw(sram_cells)} mW that the SRAM Liberty charges"]
        parts += [f"{len(values)} x {mw(values[0])} mW of {cell}" for cell, values in sorted(blocks.items())]
        macro = sram_cells + sum(sum(values) for values in blocks.values())
        text += (f"The macro figure is {' plus '.join(parts)}, together {mw(macro)} mW. "
                 "Internal, switching and leakage power count the cells of this level only, "
                 "so the assigned power is outside them.\n\n")
    return text


def clock_pin_note(run):
    internal = {}
    still = {}
    for name, cell, value, *_ in run.instances:
        if run.functions[name] != "register" or run.design.kind(name) != "flop":
            continue
        internal.setdefault(cell, []).append(value)
        output = run.activity.get(f"{name}.Q")
        if output is not None and output[0] == 0.0:
            still.setdefault(cell, []).append(value)
    rows = []
    for cell in sorted(internal, key=lambda cell: -len(internal[cell])):
        quiet = still.get(cell)
        rows.append([cell, len(internal[cell]), f"{1e3 * statistics.mean(internal[cell]):.2f}",
                     len(quiet) if quiet else "none",
                     f"{1e3 * statistics.mean(quiet):.2f}" if quiet else "none"])
    if not rows:
        return ""
    return ("The internal power of a register is mostly that of its clock pin. A register whose Q never "
            "toggled in the run takes nearly the internal power of the average one:\n\n"
            + table(["register cell", "count", "internal uW", "Q never toggled", "their internal uW"], rows) + "\n")


def enable_section(run, title="Registers with a load enable"):
    banks = {}
    power = {name: internal + switching + leakage for name, _, internal, switching, leakage in run.instances}
    for name, (kind, gate, duty) in run.enables.items():
        bank = banks.setdefault(bank_of(name), {"bits": 0, "kinds": set(), "duties": [], "register": 0.0, "mux": 0.0})
        bank["bits"] += 1
        bank["kinds"].add(kind)
        bank["register"] += power[name]
        bank["mux"] += power[gate] if gate else 0.0
        if duty is not None:
            bank["duties"].append(duty)
    text = heading(title, "-") + "\n"
    if not banks:
        return text + "No register takes its own Q back into its D.\n\n"

    # banks under eight bits share one row
    small = [name for name in banks if banks[name]["bits"] < 8]
    if len(small) > 1:
        other = {"bits": 0, "kinds": set(), "duties": [], "register": 0.0, "mux": 0.0}
        for name in small:
            bank = banks.pop(name)
            other["bits"] += bank["bits"]
            other["kinds"] |= bank["kinds"]
            other["duties"] += bank["duties"]
            other["register"] += bank["register"]
            other["mux"] += bank["mux"]
        banks[f"{len(small)} banks under 8 bits"] = other
    rows = []
    last = f"{len(small)} banks under 8 bits"
    for name in sorted(banks, key=lambda name: (name == last, -banks[name]["bits"], name)):
        bank = banks[name]
        duties = bank["duties"]
        rows.append([name, bank["bits"], ", ".join(sorted(bank["kinds"])), len(duties),
                     f"{statistics.mean(duties):.3f}" if duties else "none",
                     mw(bank["register"]), mw(bank["mux"])])
    direct = sum(1 for kind, _, _ in run.enables.values() if kind != "logic")
    logic = len(run.enables) - direct
    registers = sum(1 for name in run.functions if run.functions[name] == "register")
    return (text + f"Of {counted(registers, 'register')}, {direct} take their own Q back through the multiplexer "
            f"or AND-OR cell at D or through a DE pin (the enable column names the cell), and {logic} more through two "
            "levels of other logic, which can be an enable merged with other terms or a counter. "
            "The hold duty is the share of the run in which Q is passed back, read from the select, "
            "from the partner of Q in its AND term, or from DE. The last two columns give the power of the "
            "registers and of their enable cells.\n\n"
            + table(["register bank", "bits", "enable", "bits with a duty", "hold duty", "registers mW",
                     "enable cells mW"], rows) + "\n")


def gate_section(run, title="Clock gates"):
    gates = [name for name in run.design.module.instances if run.design.kind(name) == "gate"]
    text = heading(title, "-") + "\n"
    if not gates:
        return text + "The netlist has no clock gates.\n\n"
    rows = []
    for name in sorted(gates):
        enable = pin_activity(run.activity, run.design, name, "GATE")
        if enable is None:
            raise Failure(f"clock gate {name} has no activity on its GATE pin or net")
        sinks = run.design.sinks_behind(run.design.net(name, "GCLK"))
        rows.append([name, run.design.master(name), f"{enable[1]:.3f}", sinks["flop"] + sinks["latch"],
                     sinks["macro"], sinks["gate"]])
    gated = sum(row[3] for row in rows)
    registers = sum(1 for name in run.functions if run.functions[name] == "register")
    return (text + f"{counted(len(gates), 'clock gate')} {'holds' if len(gates) == 1 else 'hold'} {gated} of "
            f"{counted(registers, 'register clock pin')}. "
            "The enable duty is the share of the run with GATE high.\n\n"
            + table(["clock gate", "cell", "enable duty", "register clock pins", "macro clock pins",
                     "clock gates"], rows) + "\n")


def sram_section(run):
    rows = []
    for name, cell, internal, switching, leakage in run.instances:
        if run.functions[name] != "sram":
            continue
        pins = run.design.module.instances[name][1]
        for port in sorted(pin[3:] for pin in pins if re.match(r"^csb\d+$", pin)):
            clock = pin_activity(run.activity, run.design, name, f"clk{port}")
            select = pin_activity(run.activity, run.design, name, f"csb{port}")
            if clock is None or select is None:
                raise Failure(f"{name} has no activity on clk{port} or csb{port}")
            rows.append([name, port, f"{clock[0] / 2e6:.1f}", f"{select[1]:.3f}",
                         mw(internal + switching + leakage)])
    if not rows:
        return ""
    return (heading("SRAM ports", "-") + "\n"
            "The deselected duty is the share of the run with the port's chip select high. "
            "The power is what the macro's Liberty charges, for both ports.\n\n"
            + table(["macro", "port", "clock MHz", "deselected duty", "Liberty mW"], rows) + "\n")


def tree_rows(run):
    """Count, power, leaf count and leaf power of the tree's cells by master."""
    cells = {}
    for name, cell, internal, switching, leakage in run.instances:
        if run.functions[name] == "tree":
            entry = cells.setdefault(cell, [0, 0.0, 0, 0.0])
            entry[0] += 1
            entry[1] += internal + switching + leakage
            output = run.design.net(name, "X") or run.design.net(name, "Y")
            if any(pin in run.design.clock_pins(load) for load, pin in run.design.loads.get(output, [])):
                entry[2] += 1
                entry[3] += internal + switching + leakage
    return cells


def tree_section(run):
    cells = tree_rows(run)
    text = heading("Clock tree cells", "-") + "\n"
    if not cells:
        return text + "No repeater or multiplexer carries a clock.\n\n"
    rows = [[cell, count, leaves, mw(power), f"{1e3 * power / count:.2f}"]
            for cell, (count, power, leaves, _) in sorted(cells.items(), key=lambda item: -item[1][1])]
    count = sum(entry[0] for entry in cells.values())
    power = sum(entry[1] for entry in cells.values())
    leaf_count = sum(entry[2] for entry in cells.values())
    leaf_power = sum(entry[3] for entry in cells.values())
    sinks = {"flop": 0, "latch": 0, "macro": 0, "gate": 0}
    for name in run.design.module.instances:
        kind = run.design.kind(name)
        sinks[kind if kind in sinks else "macro"] += len(run.design.clock_pins(name))
    return (text + f"{counted(count, 'cell')} carry the clocks, {mw(power)} mW, to "
            f"{counted(sinks['flop'] + sinks['latch'], 'register clock pin')}, "
            f"{counted(sinks['macro'], 'macro clock pin')} and {counted(sinks['gate'], 'clock gate')}. "
            f"That is {1e3 * power / max(1, sinks['flop'] + sinks['latch']):.2f} uW per register clock pin. "
            f"The {leaf_count} leaf cells, which drive a clock pin themselves, take {mw(leaf_power)} mW.\n\n"
            + table(["cell", "count", "leaf cells", "total mW", "each uW"], rows) + "\n")


def buffer_section(run):
    names = {}
    for name, cell, internal, switching, leakage in run.instances:
        function = run.functions[name]
        if function in ("repair", "port", "hold"):
            entry = names.setdefault((dict(FUNCTIONS)[function], re.sub(r"\d+$", "", name) + "*"), [0, 0.0])
            entry[0] += 1
            entry[1] += internal + switching + leakage
    text = heading("Buffers that the flow added", "-") + "\n"
    if not names:
        return text + "The level has no cells by the names of repair, port or hold buffers.\n\n"
    rows = [[group, name, count, mw(power)] for (group, name), (count, power)
            in sorted(names.items(), key=lambda item: (item[0][0], -item[1][1]))]
    return text + table(["group", "name", "cells", "total mW"], rows) + "\n"


def group_check(run):
    groups = run.sums(lambda name, cell: run.functions[name])
    total = lambda *keys: sum(sum(groups.get(key, [0, 0, 0, 0, 0])[1:]) for key in keys)
    return (f"For comparison, the sign-off's clock group is {mw(run.figures['clock_power_mw'])} mW against "
            f"{mw(total('tree', 'gate'))} mW of tree and gates here, and its sequential group "
            f"{mw(run.figures['sequential_power_mw'])} mW against {mw(total('register'))} mW of registers.\n\n")


def single(run):
    total = run.figures["power_mw"]
    text = heading(f"Power of {run.top}", "=") + "\n"
    text += f"Out folder ``{run.folder}``, {run.run}.\n\n"
    text += figures_section(run)
    text += heading("By module", "-") + "\n"
    text += ("Cells at the top of the hierarchy are grouped by what they do, and registers of the level's own "
             "by their bank. The assigned column is power that the level takes from a partition's own run "
             "or from the limits per macro.\n\n")
    modules = run.sums(lambda name, cell: run.module_of(name))
    text += table(GROUP_HEADER, group_rows(modules, total)) + "\n"
    text += heading("By cell function", "-") + "\n"
    functions = run.sums(lambda name, cell: run.functions[name])
    rows = group_rows(functions, total, [key for key, _ in FUNCTIONS])
    labels = dict(FUNCTIONS)
    for row in rows:
        row[0] = labels[row[0]]
    text += table(GROUP_HEADER, rows) + "\n"
    text += group_check(run) + clock_pin_note(run)
    text += tree_section(run) + buffer_section(run) + enable_section(run) + gate_section(run) + sram_section(run)
    return text


def side_by_side(title, before, after):
    rows = []
    for name in list(dict.fromkeys(list(before) + list(after))):
        first, second = before.get(name), after.get(name)
        rows.append([name, mw(first) if first is not None else "absent", mw(second) if second is not None else "absent",
                     mw((second or 0.0) - (first or 0.0))])
    return heading(title, "-") + "\n" + table(["group", "before mW", "after mW", "difference mW"], rows) + "\n"


def compare(before, after):
    total = lambda groups: {name: sum(values[1:]) for name, values in groups.items()}
    text = heading(f"Power of {after.top}, before and after", "=") + "\n"
    text += f"Before: ``{before.folder}``, {before.run}.\nAfter: ``{after.folder}``, {after.run}.\n\n"
    text += side_by_side("Sign-off figures", {label: before.figures[key] for key, label in FIGURES},
                         {label: after.figures[key] for key, label in FIGURES})
    modules = [total(run.sums(lambda name, cell, run=run: run.module_of(name))) for run in (before, after)]
    order = sorted(set(modules[0]) | set(modules[1]),
                   key=lambda name: (-max(modules[0].get(name, 0), modules[1].get(name, 0)), name))
    text += side_by_side("By module", {name: modules[0][name] for name in order if name in modules[0]},
                         {name: modules[1][name] for name in order if name in modules[1]})
    labels = dict(FUNCTIONS)
    functions = [total(run.sums(lambda name, cell, run=run: run.functions[name])) for run in (before, after)]
    text += side_by_side("By cell function",
                         {labels[key]: functions[0].get(key, 0.0) for key, _ in FUNCTIONS},
                         {labels[key]: functions[1].get(key, 0.0) for key, _ in FUNCTIONS})
    trees = [{cell: entry[1] for cell, entry in tree_rows(run).items()} for run in (before, after)]
    text += side_by_side("Clock tree cells", trees[0], trees[1])
    for label, run in (("before", before), ("after", after)):
        text += enable_section(run, f"Registers with a load enable, {label}")
        text += gate_section(run, f"Clock gates, {label}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="sign-off out folder of one level")
    parser.add_argument("--netlist", help="the level's final netlist (default: OUT/layout/final.v)")
    parser.add_argument("--limits", help="the level's limits file, for its power per macro")
    parser.add_argument("--block", action="append", default=[], help="out folder of a partition at this level")
    parser.add_argument("--before", help="out folder of an earlier run of the level, shown beside OUT")
    parser.add_argument("--before-netlist")
    parser.add_argument("--before-limits", help="default: --limits")
    parser.add_argument("--before-block", action="append", help="default: --block")
    args = parser.parse_args()
    try:
        after = Run(args.out, args.netlist, args.limits, args.block)
        if args.before:
            before = Run(args.before, args.before_netlist, args.before_limits or args.limits,
                         args.before_block if args.before_block is not None else args.block)
            text = compare(before, after)
        else:
            text = single(after)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
