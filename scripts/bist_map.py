#!/usr/bin/env python3
"""Memory BIST map of the top: the MBIST slot, collar and placement of each table macro."""

import argparse
import csv
import re
import sys

ROAD_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
PT_MASTER = "sky130_sram_1kbyte_1rw1r_8x1024_8"
TABLES = {ROAD_MASTER: "road", PT_MASTER: "pT"}
SECTORS = 4
MACROS = 2 * SECTORS
BIST_ADDRESSES = 1024

INSTANCE_NAME = re.compile(r"u_(road|pt)_table(\d+)\.u_sram")
MASTER_SIZE = re.compile(r"_(\d+)x(\d+)_\d+$")
NETLIST_INSTANCE = re.compile(
    r"^\s*(" + "|".join(TABLES) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def netlist_macros(path):
    with open(path) as netlist:
        text = netlist.read()
    return [(plain_name(name), master) for master, name in NETLIST_INSTANCE.findall(text)]


def def_components(path):
    """Master and placement of every component, by name, and the distance unit."""
    with open(path) as layout:
        text = re.sub(r"#[^\n]*", "", layout.read())

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")

    components = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        placement = PLACEMENT.search(statement)
        components[plain_name(tokens[1])] = (tokens[2], placement.groups() if placement else None)
    return components, int(units.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the top")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    try:
        macros = netlist_macros(args.netlist)
        components, units = def_components(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL bist_map: {error}")
        return 1
    errors = []

    # counts
    if len(macros) != MACROS:
        errors.append(f"the netlist holds {len(macros)} table macros, expected {MACROS}")
    placed_tables = [name for name, (master, _) in components.items() if master in TABLES]
    if len(placed_tables) != MACROS:
        errors.append(f"the DEF holds {len(placed_tables)} table macros, expected {MACROS}")

    # one row per macro, in slot order
    rows = {}
    for name, master in macros:
        match = INSTANCE_NAME.fullmatch(name)
        table = TABLES[master]
        if not match or match.group(1) != table.lower() or int(match.group(2)) >= SECTORS:
            errors.append(f"{name} ({master}) is not the macro of a {table} table collar")
            continue
        sector = int(match.group(2))
        slot = 2 * sector + (table == "pT")
        if slot in rows:
            errors.append(f"{name} takes slot {slot} a second time")
            continue

        component = components.get(name)
        if component is None or component[1] is None:
            errors.append(f"{name} is not placed in the DEF")
            continue
        if component[0] != master:
            errors.append(f"{name} is {component[0]} in the DEF and {master} in the netlist")
            continue
        status, x, y, orientation = component[1]

        bits, words = (int(field) for field in MASTER_SIZE.search(master).groups())
        rows[slot] = {
            "slot": slot,
            "result_port0_bit": slot,
            "result_port1_bit": MACROS + slot,
            "sector": sector,
            "table": table,
            "collar": name.rsplit(".", 1)[0],
            "instance": name,
            "master": master,
            "words": words,
            "bits": bits,
            "bist_addresses": f"0-{words - 1} of {BIST_ADDRESSES}",
            "ports": "0 write and read, 1 read",
            "x_um": f"{int(x) / units:.3f}",
            "y_um": f"{int(y) / units:.3f}",
            "orientation": orientation,
            "status": status,
        }

    if errors:
        for error in errors:
            print(f"FAIL bist_map: {error}")
        return 1

    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        for slot in sorted(rows):
            writer.writerow(rows[slot])
    for slot in sorted(rows):
        row = rows[slot]
        print(f"slot {slot}: sector {row['sector']} {row['table']} table {row['instance']} "
              f"({row['words']} x {row['bits']}) at ({row['x_um']}, {row['y_um']}) {row['orientation']}")
    print(f"PASS bist_map: {MACROS} table macros, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
