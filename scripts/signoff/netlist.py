"""Reading of flat gate-level netlists and tracing of their scan chains."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def _tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def _range(tokens, index):
    """Width of an optional [msb:lsb] at tokens[index], and the next index."""
    if tokens[index] != "[":
        return None, index
    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
    return (msb, lsb), index + 5


def _bits(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def _expression(tokens, index, widths):
    """Bit nets of one connection, most significant first, and the next index."""
    token = tokens[index]
    if token == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            more, index = _expression(tokens, index, widths)
            nets.extend(more)
        return nets, index + 1
    if token == ")":
        return [], index
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        return [f"1'b{bit}" for bit in digits.zfill(int(size))[-int(size):]], index + 1
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        if tokens[index + 3] == ":":
            msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], index + 6
        return [f"{token}[{tokens[index + 2]}]"], index + 4
    return _bits(token, widths), index + 1


def read_netlist(path):
    """Modules of a structural netlist, by name."""
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    modules = {}
    module = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            width, index = _range(tokens, index + 1)
            while tokens[index] != ";":
                if tokens[index] != ",":
                    if width:
                        module.widths[tokens[index]] = width
                    if token != "wire":
                        module.ports[tokens[index]] = token
                index += 1
            index += 1
        elif token == "assign":
            left, index = _expression(tokens, index + 1, module.widths)
            right, index = _expression(tokens, index + 1, module.widths)
            for target, source in zip(left, right):
                module.aliases[target] = source
            index += 1
        elif module is not None and tokens[index + 2] == "(":
            master, name = token, tokens[index + 1]
            pins = {}
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    nets, index = _expression(tokens, index + 3, module.widths)
                    pins[pin] = nets
                index += 1
            module.instances[name] = (master, pins)
            index += 2
        else:
            index += 1
    return modules



def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.elements = []
        self.length = 0
        self.inverted = False
        self.lockups = 0
        self.fault = None


def connections(module):
    """Every instance pin on each bit net, as (instance, pin, bit)."""
    found = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                found.setdefault(net, []).append((name, pin, len(nets) - 1 - position))
    return found


def _output(pins, *names):
    for name in names:
        if pins.get(name):
            return pins[name][0]
    return None


def _next_elements(module, pins_on, net, blocks, inverted, lockups):
    """Chain elements that the net feeds, through repeaters and lockup latches."""
    found = []
    for name, pin, bit in pins_on.get(net, []):
        master, pins = module.instances[name]
        if pin == "SCD" and is_scan_flop(pins):
            found.append(("flop", name, None, inverted, lockups))
        elif pin == "A" and REPEATER.search(master):
            out = _output(pins, "X", "Y")
            if out:
                flip = bool(INVERTER.search(master))
                found += _next_elements(module, pins_on, out, blocks, inverted ^ flip, lockups)
        elif pin == "D" and LOCKUP.search(master):
            out = _output(pins, "Q")
            if out:
                found += _next_elements(module, pins_on, out, blocks, inverted, lockups + 1)
        elif master in blocks and pin == "scan_in":
            found.append(("block", name, bit, inverted, lockups))
    if module.ports.get(net.split("[")[0]) == "output":
        found.append(("port", net, None, inverted, lockups))
    return found


def trace_chain(module, start, blocks=None, pins_on=None):
    """The chain from an input port bit. blocks maps a block's master name to
    {scan_in bit: Chain} of its own chains."""
    blocks = blocks or {}
    pins_on = pins_on if pins_on is not None else connections(module)
    chain = Chain(start)
    net = start
    inverted = False
    lockups = 0
    seen = set()
    while True:
        elements = _next_elements(module, pins_on, net, blocks, inverted, lockups)
        links = [element for element in elements if element[0] != "port"]
        ports = [element for element in elements if element[0] == "port"]
        if len(links) > 1:
            chain.fault = f"{net} feeds {len(links)} chain elements: " + ", ".join(e[1] for e in links[:4])
            return chain
        if not links:
            if not ports:
                chain.fault = f"{net} reaches no scan flop and no output port"
                return chain
            kind, chain.end, _, chain.inverted, chain.lockups = ports[0]
            return chain
        kind, name, bit, inverted, lockups = links[0]
        if name in seen:
            chain.fault = f"loop at {name}"
            return chain
        seen.add(name)
        master, pins = module.instances[name]
        if kind == "flop":
            chain.elements.append(name)
            chain.length += 1
            net = _output(pins, "Q")
            if net is None:
                chain.fault = f"{name} has no Q net"
                return chain
        else:
            inner = blocks[master].get(bit)
            if inner is None or inner.fault or inner.end is None:
                chain.fault = f"{name} has no complete chain from scan_in[{bit}]"
                return chain
            out_bit = int(inner.end.split("[")[1].rstrip("]"))
            out_nets = pins.get("scan_out", [])
            if len(out_nets) <= out_bit:
                chain.fault = f"{name} scan_out[{out_bit}] is open"
                return chain
            chain.elements.append(f"{name}/scan_in[{bit}]")
            chain.length += inner.length
            chain.lockups += inner.lockups
            inverted ^= inner.inverted
            net = out_nets[len(out_nets) - 1 - out_bit]


def port_bits(module, port):
    return _bits(port, module.widths)


def trace_level(module, blocks=None):
    """Chains from every scan_in bit of the module, by input bit."""
    pins_on = connections(module)
    chains = {}
    for net in port_bits(module, "scan_in"):
        bit = int(net.split("[")[1].rstrip("]")) if "[" in net else 0
        chains[bit] = trace_chain(module, net, blocks, pins_on)
    return chains
