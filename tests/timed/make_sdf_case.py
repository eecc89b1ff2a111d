#!/usr/bin/env python3
"""Bad SDF files for timed simulation, made from a good one.

make_sdf_case.py drop INSTANCE IN OUT
    every cell inside the block instance INSTANCE and every wire to or from it left out
make_sdf_case.py slow FROM_PIN TO_PIN DELAY_NS IN OUT
    both delays of the wire from one cell pin to another set to DELAY_NS
    (pins as INSTANCE/PIN, netlist names)"""

import re
import sys


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def cells(handle):
    """The file's header, then each CELL block, then the closing lines."""
    block = []
    for line in handle:
        if line.strip() == "(CELL":
            if block:
                yield block
            block = []
        block.append(line)
    if block:
        yield block


def instance(block):
    for line in block:
        found = re.match(r"^\s*\(INSTANCE\s*(.*?)\s*\)\s*$", line)
        if found:
            return found.group(1)
    return None


def main():
    mode = sys.argv[1]
    if mode == "drop":
        name, source, target = sys.argv[2:5]
        prefix = sdf_name(name) + "/"
        dropped = wires = 0
        with open(source) as handle, open(target, "w") as out:
            for block in cells(handle):
                if (instance(block) or "").startswith(prefix):
                    dropped += 1
                    continue
                for line in block:
                    words = line.split()
                    if words and words[0] == "(INTERCONNECT" and (words[1].startswith(prefix) or words[2].startswith(prefix)):
                        wires += 1
                        continue
                    out.write(line)
        print(f"{dropped} cells of {name} and {wires} wires to or from it left out")
        return 0 if dropped else 1

    if mode == "slow":
        pin_from, pin_to, delay, source, target = sys.argv[2:7]
        wanted = (sdf_name(pin_from), sdf_name(pin_to))
        changed = 0
        with open(source) as handle, open(target, "w") as out:
            for line in handle:
                words = line.split()
                if words and words[0] == "(INTERCONNECT" and (words[1], words[2]) == wanted:
                    line = f"{line[:line.index('(')]}(INTERCONNECT {words[1]} {words[2]} ({delay}::{delay}) ({delay}::{delay}))\n"
                    changed += 1
                out.write(line)
        print(f"{changed} INTERCONNECT rows from {pin_from} to {pin_to} set to {delay} ns")
        return 0 if changed == 1 else 1

    print(__doc__)
    return 1


if __name__ == "__main__":
    sys.exit(main())
