#!/usr/bin/env python3
"""Hierarchy divider of the cells inside hardened block copies, in the SDF of a level linked flat."""

import argparse
import os
import re
import sys

DIVIDER = "/"
ESCAPED = "\\" + DIVIDER
HEADER_DIVIDER = re.compile(r"^\s*\(DIVIDER\s+(\S+)\s*\)\s*$")
INSTANCE = re.compile(r"\(INSTANCE\b\s*([^\s()]*)\s*\)")
PATH_BEFORE_ESCAPE = re.compile(r"([^\s()]*)" + re.escape(ESCAPED))


def rewrite(args):
    """Counts and failures; the rewritten file is left at args.out only without failures."""
    # A path starts after a space or an opening parenthesis.
    names = "|".join(re.escape(block) for block in args.block)
    escaped_start = re.compile(r"(?<=[\s(])(" + names + r")" + re.escape(ESCAPED)) if args.block else None
    start = re.compile(r"(?<=[\s(])(" + names + r")" + re.escape(DIVIDER)) if args.block else None

    cells = dict.fromkeys(args.block, 0)
    interconnects = dict.fromkeys(args.block, 0)
    top_cells = 0
    dividers = []
    remaining = {}
    partial = args.out + ".partial"
    with open(args.sdf) as source, open(partial, "w") as out:
        for number, line in enumerate(source, 1):
            header = HEADER_DIVIDER.match(line)
            if header:
                dividers.append(header.group(1))

            if ESCAPED in line:
                if escaped_start:
                    line = escaped_start.sub(r"\1" + DIVIDER, line)
                for path in PATH_BEFORE_ESCAPE.findall(line):
                    remaining.setdefault(path, number)

            instance = INSTANCE.search(line) if "(INSTANCE" in line else None
            if instance:
                block = instance.group(1).split(DIVIDER, 1)[0] if DIVIDER in instance.group(1) else None
                if block in cells:
                    cells[block] += 1
                else:
                    top_cells += 1
            elif start and DIVIDER in line:
                for block in set(start.findall(line)):
                    interconnects[block] += 1
            out.write(line)

    failures = []
    if dividers != [DIVIDER]:
        failures.append(f"its header gives the divider as {' and '.join(dividers) or 'nothing'}, where {DIVIDER} is expected once")
    if top_cells + sum(cells.values()) == 0:
        failures.append("it has no cells")
    for block in args.block:
        if not cells[block] or not interconnects[block]:
            failures.append(f"block {block} has {cells[block]} cells and {interconnects[block]} interconnect rows")
    for path, number in sorted(remaining.items(), key=lambda item: item[1])[:5]:
        failures.append(f"an escaped divider remains after {path} (first on line {number})")
    if len(remaining) > 5:
        failures.append(f"and after {len(remaining) - 5} further paths")

    if failures:
        os.remove(partial)
    else:
        os.replace(partial, args.out)
    return top_cells, cells, interconnects, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", action="append", default=[], help="instance name of a hardened block copy")
    parser.add_argument("--sdf", required=True, help="SDF as the writer left it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        top_cells, cells, interconnects, failures = rewrite(args)
    except OSError as error:
        print(f"FAIL sdf_hierarchy: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"FAIL sdf_hierarchy {args.sdf}: {failure}")
        return 1
    print(f"sdf_hierarchy {args.out}: {top_cells} cells of the top level")
    for block in args.block:
        print(f"sdf_hierarchy {args.out}: {cells[block]} cells and {interconnects[block]} interconnect rows of {block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
