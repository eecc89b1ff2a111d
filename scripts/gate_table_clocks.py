#!/usr/bin/env python3
"""Clock gates in front of the table macros' clock pins, with their test enables tied low like those of the other gates.

  gate_table_clocks.py --liberty LIB [--liberty LIB ...] --top MODULE --netlist IN.v --output OUT.v
                       [--macro CELL ...] [--expect-macros N]

It refuses a netlist on which a gate would be unsound, such as one whose chip
select is constant or missing.
"""

import argparse
import re
import sys
from pathlib import Path

MACRO_PORTS = (("clk0", "csb0"), ("clk1", "csb1"))


class Refused(Exception):
    pass


# Liberty

def read_liberty(path):
    """Cells by name: each pin's direction, function and clock gate role."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = {"pins": {}, "integrated_gate": False}
                cells[argument.strip()] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                name = re.sub(r"\[.*", "", argument.strip())
                pin = cell["pins"].setdefault(name, {})
            continue
        if close:
            if stack:
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus") and len(stack) == 2:
                    pin = None
            continue
        value = value.strip().strip('"')
        if cell is None:
            continue
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell["integrated_gate"] = True
        elif pin is not None and len(stack) in (3, 4):
            if key in ("direction", "function") or key.startswith("clock_gate_"):
                pin.setdefault(key, value)
    return cells


def evaluate(function, values):
    """A Liberty function of constant inputs, or None."""
    if not function.strip():
        return None
    text = re.sub(r"(\w+|\))\s*'", r"!\1", function)
    text = re.sub(r"([\w)])\s+(?=[\w(!])", r"\1&", text.strip())
    tokens = re.findall(r"\w+|[!&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        item = take()
        if item == "!":
            result = primary()
            return None if result is None else 1 - result
        if item == "(":
            result = expression()
            take()
            return result
        if item in ("0", "1"):
            return int(item)
        return values.get(item)

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            other = primary()
            result = None if None in (result, other) else result ^ other
        return result

    def term():
        result = exclusive()
        while peek() in ("&", "*"):
            take()
            other = exclusive()
            result = 0 if 0 in (result, other) else (None if None in (result, other) else 1)
        return result

    def expression():
        result = term()
        while peek() in ("|", "+"):
            take()
            other = term()
            result = 1 if 1 in (result, other) else (None if None in (result, other) else 0)
        return result

    return expression()


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Refused(f"cannot read the netlist at character {position}: {text[position:position + 40]!r}")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Statement:
    def __init__(self, tokens, start, end):
        self.tokens = tokens
        self.start = start
        self.end = end


def split_statements(text, top):
    """The statements of module TOP, each with its span in the text."""
    tokens = tokenize(text)
    modules = [index for index, item in enumerate(tokens) if item[1] == "module"]
    for index in modules:
        if index + 1 < len(tokens) and tokens[index + 1][1] == top:
            break
    else:
        raise Refused(f"the netlist has no module {top}")
    statements = []
    current = []
    for item in tokens[index:]:
        if item[1] == "endmodule" and not current:
            return statements, item[2]
        current.append(item)
        if item[1] == ";":
            statements.append(Statement(current, current[0][2], current[-1][3]))
            current = []
    raise Refused(f"module {top} has no endmodule")


def bit_key(name, bit):
    # An escaped name holds no blank, so the blank keeps bus bits of escaped
    # names apart from escaped names that end in brackets.
    return f"{name} [{bit}]" if name.startswith("\\") else f"{name}[{bit}]"


def parse_expression(tokens, position):
    """Bits of one connection expression as net keys, constants as '0' or '1', and the position after it."""
    kind, text = tokens[position][0], tokens[position][1]
    if text == "{":
        bits = []
        position += 1
        while tokens[position][1] != "}":
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            if tokens[position][1] == ",":
                position += 1
        return bits, position + 1
    if kind == "number":
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
        if not match:
            return [f"const:{text}"], position + 1
        width = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["x"] * width, position + 1
        value = int(digits, base)
        return [str((value >> bit) & 1) for bit in reversed(range(width))], position + 1
    if kind in ("name", "escaped"):
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                step = 1 if last >= first else -1
                return [bit_key(text, bit) for bit in range(first, last + step, step)], position + 5
            return [bit_key(text, first)], position + 3
        return [("whole", text)], position
    raise Refused(f"cannot read the connection near {text!r}")


class Netlist:
    def __init__(self, text, top, cells):
        self.text = text
        self.top = top
        self.cells = cells
        self.statements, self.end = split_statements(text, top)
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        for statement in self.statements:
            words = [item[1] for item in statement.tokens]
            head = words[0]
            if head in ("input", "output", "inout", "wire", "reg"):
                self.read_declaration(statement)
            elif head == "assign":
                self.assigns.append(statement)
            elif head != "module" and len(words) > 2 and words[1] != "(":
                self.read_instance(statement)
        self.names = {instance["name"] for instance in self.instances} | set(self.widths)

    def read_declaration(self, statement):
        tokens = statement.tokens
        head = tokens[0][1]
        position = 1
        width = None
        if tokens[position][1] == "[":
            msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
            width = (msb, lsb)
            position += 5
        while position < len(tokens) and tokens[position][1] != ";":
            if tokens[position][1] != ",":
                name = tokens[position][1]
                self.widths[name] = width
                if head not in ("wire", "reg"):
                    self.directions[name] = head
            position += 1

    def expand(self, bits):
        result = []
        for bit in bits:
            if isinstance(bit, tuple):
                name = bit[1]
                width = self.widths.get(name)
                if width:
                    msb, lsb = width
                    step = 1 if lsb >= msb else -1
                    result.extend(bit_key(name, index) for index in range(msb, lsb + step, step))
                else:
                    result.append(name)
            else:
                result.append(bit)
        return result

    def read_instance(self, statement):
        tokens = statement.tokens
        cell = tokens[0][1]
        position = 1
        if tokens[position][1] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position][1] == "(":
                    depth += 1
                elif tokens[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = tokens[position][1]
        position += 2
        pins = {}
        order = []
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != ".":
                raise Refused(f"instance {name} connects its pins by order, which this script does not read")
            pin = tokens[position + 1][1]
            position += 3
            start = tokens[position][2]
            if tokens[position][1] == ")":
                bits = []
                text = ""
            else:
                bits, position = parse_expression(tokens, position)
                text = self.text[start:tokens[position - 1][3]]
                if tokens[position - 1][0] == "escaped":
                    text += " "
            position += 1
            pins[pin] = {"bits": self.expand(bits), "text": text}
            order.append(pin)
        self.instances.append({"cell": cell, "name": name, "pins": pins, "order": order, "statement": statement})

    def pin_direction(self, instance, pin):
        cell = self.cells.get(instance["cell"])
        if cell is None or pin not in cell["pins"]:
            return None
        return cell["pins"][pin].get("direction")

    def connections(self):
        """Drivers and loads of every bit, as (instance, pin) pairs; None stands for a port."""
        drivers = {}
        loads = {}
        for name, direction in self.directions.items():
            for bit in self.expand([("whole", name)]):
                if direction == "input":
                    drivers.setdefault(bit, []).append((None, name))
                else:
                    loads.setdefault(bit, []).append((None, name))
        for instance in self.instances:
            for pin, connection in instance["pins"].items():
                direction = self.pin_direction(instance, pin)
                for bit in connection["bits"]:
                    if direction != "input":
                        drivers.setdefault(bit, []).append((instance, pin))
                    if direction != "output":
                        loads.setdefault(bit, []).append((instance, pin))
        for statement in self.assigns:
            tokens = statement.tokens
            equal = [item[1] for item in tokens].index("=")
            left, _ = parse_expression(tokens, 1)
            right, _ = parse_expression(tokens, equal + 1)
            left, right = self.expand(left), self.expand(right)
            for target, source in zip(left, right):
                drivers.setdefault(target, []).append(("assign", source))
                loads.setdefault(source, []).append(("assign", target))
        return drivers, loads

    def constant(self, bit, drivers, seen=None):
        """0 or 1 if the bit is constant by its drivers, else None."""
        if bit in ("0", "1"):
            return int(bit)
        seen = seen or set()
        if bit in seen:
            return None
        seen.add(bit)
        sources = drivers.get(bit, [])
        if len(sources) != 1:
            return None
        instance, pin = sources[0]
        if instance is None:
            return None
        if instance == "assign":
            return self.constant(pin, drivers, seen)
        cell = self.cells.get(instance["cell"])
        if cell is None or "function" not in cell["pins"].get(pin, {}):
            return None
        values = {}
        for other, connection in instance["pins"].items():
            if cell["pins"].get(other, {}).get("direction") == "input" and len(connection["bits"]) == 1:
                values[other] = self.constant(connection["bits"][0], drivers, seen)
        return evaluate(cell["pins"][pin]["function"], values)


def escaped(name):
    return "\\" + name + " "


def plain_name(token_text):
    return token_text[1:] if token_text.startswith("\\") else token_text


def instance_text(cell, name, pins):
    lines = [f"  {cell} {name} ("]
    lines.append(",\n".join(f"    .{pin}({text})" for pin, text in pins))
    lines.append("  );\n")
    return "\n".join(lines)


# the step

def gate_pins(cells, cell_name):
    cell = cells.get(cell_name)
    if cell is None or not cell["integrated_gate"]:
        raise Refused(f"{cell_name} is not an integrated clock gate of the libraries")
    roles = {}
    for pin, attributes in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if attributes.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    if set(roles) != {"clock", "enable", "test", "out"}:
        raise Refused(f"{cell_name} lacks a clock, enable, test or output pin")
    return roles


def inverter_pins(cells, cell_name):
    cell = cells.get(cell_name)
    if cell is None:
        raise Refused(f"{cell_name} is not a cell of the libraries")
    inputs = [pin for pin, item in cell["pins"].items() if item.get("direction") == "input"]
    outputs = [pin for pin, item in cell["pins"].items() if item.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise Refused(f"{cell_name} is not an inverter")
    for value in (0, 1):
        if evaluate(cell["pins"][outputs[0]].get("function", ""), {inputs[0]: value}) != 1 - value:
            raise Refused(f"{cell_name} is not an inverter")
    return inputs[0], outputs[0]


def single_bit(netlist, instance, pin, what):
    connection = instance["pins"].get(pin)
    if connection is None or not connection["bits"]:
        raise Refused(f"{plain_name(instance['name'])} has no {what} on {pin}")
    if len(connection["bits"]) != 1:
        raise Refused(f"{plain_name(instance['name'])}: {pin} is not one bit")
    return connection["bits"][0], connection["text"]


def run(options):
    cells = {}
    for path in options.liberty:
        cells.update(read_liberty(path))
    text = Path(options.netlist).read_text()
    netlist = Netlist(text, options.top, cells)
    drivers, loads = netlist.connections()

    gate = gate_pins(cells, options.gate_cell)
    inverter_in, inverter_out = inverter_pins(cells, options.inverter_cell)

    # test enables
    # Every gate's test enable stays tied low here, and layout joins them all
    # to scan_en with the scan chains, after the first global placement.
    tied = 0
    tie_low = None
    for item in netlist.instances:
        cell = cells.get(item["cell"])
        if not cell or not cell["integrated_gate"]:
            continue
        roles = gate_pins(cells, item["cell"])
        test = item["pins"].get(roles["test"])
        bits = test["bits"] if test else []
        if len(bits) != 1 or netlist.constant(bits[0], drivers) != 0:
            raise Refused(f"{plain_name(item['name'])}: {roles['test']} is on {test['text'] if test else 'nothing'}, not tied low")
        tie_low = tie_low or test["text"]
        tied += 1
    if tie_low is None:
        for item in netlist.instances:
            cell = cells.get(item["cell"])
            if not cell or any(attributes.get("direction") == "input" for attributes in cell["pins"].values()):
                continue
            for pin, attributes in cell["pins"].items():
                if attributes.get("direction") == "output" and attributes.get("function") == "0" and pin in item["pins"]:
                    tie_low = tie_low or item["pins"][pin]["text"]
    if tie_low is None and options.constant_tie:
        tie_low = "1'b0"
    if tie_low is None:
        raise Refused(f"{options.top} has no tie-low net for the test enables")

    # macro clock gates
    # Each clock pin gets a gate enabled by its port's chip select, inverted.
    # The macro model (tb/models) acts only on clock edges with the select
    # low. A rising edge with the select high latches the port's inputs, which
    # nothing reads before the next selected edge latches them again, and the
    # falling edge after it writes and reads nothing. So leaving out every
    # edge with the select high changes no read data and no memory word. A
    # gated pulse keeps both of its edges, because the gate takes its enable
    # before the rising edge and holds it through the high phase.
    macros = [item for item in netlist.instances if item["cell"] in options.macro]
    if options.expect_macros is not None and len(macros) != options.expect_macros:
        raise Refused(f"{len(macros)} instances of {', '.join(options.macro)}, not {options.expect_macros}")
    edits = {}
    new_wires = []
    new_instances = []
    gate_outputs = set()
    for item in netlist.instances:
        if cells.get(item["cell"], {}).get("integrated_gate"):
            for pin, connection in item["pins"].items():
                if netlist.pin_direction(item, pin) == "output":
                    gate_outputs.update(connection["bits"])
    for macro in macros:
        base = plain_name(macro["name"])
        pins = {pin: macro["pins"][pin]["text"] for pin in macro["order"]}
        for index, (clock_pin, select_pin) in enumerate(MACRO_PORTS):
            select, select_text = single_bit(netlist, macro, select_pin, "chip select")
            clock, clock_text = single_bit(netlist, macro, clock_pin, "clock")
            if netlist.constant(select, drivers) is not None:
                raise Refused(f"{base}: {select_pin} is constant, so a gate on {clock_pin} would follow no access")
            if netlist.constant(clock, drivers) is not None:
                raise Refused(f"{base}: {clock_pin} is constant")
            if clock in gate_outputs:
                raise Refused(f"{base}: {clock_pin} already comes from a clock gate")
            gate_name = f"{base}_clock_gate{index}"
            inverter_name = f"{base}_select_inverter{index}"
            enable_net = f"{base}_clock_enable{index}"
            clock_net = f"{base}_gated_clock{index}"
            for name in (gate_name, inverter_name, enable_net, clock_net):
                if escaped(name).strip() in netlist.names or name in netlist.names:
                    raise Refused(f"the name {name} is taken")
            new_wires += [enable_net, clock_net]
            new_instances.append(instance_text(options.inverter_cell, escaped(inverter_name), [
                (inverter_in, select_text), (inverter_out, escaped(enable_net))]))
            new_instances.append(instance_text(options.gate_cell, escaped(gate_name), [
                (gate["clock"], clock_text), (gate["enable"], escaped(enable_net)),
                (gate["test"], tie_low), (gate["out"], escaped(clock_net))]))
            pins[clock_pin] = escaped(clock_net)
        edits[id(macro)] = instance_text(macro["cell"], macro["name"], list(pins.items()))

    # writing
    changes = []
    for item in netlist.instances:
        statement = item["statement"]
        if id(item) in edits:
            changes.append((statement.start, statement.end, edits[id(item)].strip()))
    last_wire = None
    for statement in netlist.statements:
        if statement.tokens[0][1] == "wire":
            last_wire = statement
    if new_wires:
        if last_wire is None:
            raise Refused(f"module {options.top} declares no wire to place new ones after")
        changes.append((last_wire.end, last_wire.end, "".join(f"\n  wire {escaped(name)};" for name in new_wires)))
    changes.append((netlist.end, netlist.end, "".join(new_instances)))
    output = []
    position = 0
    for start, end, replacement in sorted(changes, key=lambda change: (change[0], change[1])):
        if replacement is None:
            line_start = text.rfind("\n", 0, start) + 1
            line_end = text.find("\n", end)
            if text[line_start:start].strip() == "" and text[end:line_end].strip() == "":
                start, end = line_start, line_end + 1
        output.append(text[position:start])
        if replacement:
            output.append(replacement)
        position = end
    output.append(text[position:])
    result = "".join(output)
    note = (f"/* gate_table_clocks.py: {2 * len(macros)} macro clock gates, test enables of these and of"
            f" {tied} other gates tied low */\n")
    header_end = result.find("*/\n") + 3 if result.startswith("/*") else 0
    result = result[:header_end] + note + result[header_end:]
    Path(options.output).write_text(result)
    print(note.strip()[3:-3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro cell whose clock pins get gates")
    parser.add_argument("--expect-macros", type=int)
    parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp_4")
    parser.add_argument("--inverter-cell", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--constant-tie", action="store_true",
                        help="tie the new test enables to a constant where the netlist has no tie-low net, as a reference from RTL")
    options = parser.parse_args()
    try:
        run(options)
    except Refused as reason:
        print(f"gate_table_clocks.py: refused: {reason}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
