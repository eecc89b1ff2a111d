#!/usr/bin/env python3
"""Rings drawn over a layout picture (PPM of the whole die) at the cells of a
DEF that a start list lacks: the cells that an ECO added, fill aside"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="names of the start's cells, one a line")
    parser.add_argument("--picture", required=True, help="PPM of the whole die")
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=int, default=6)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = set(open(args.start).read().split())
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    added = []
    for match in re.finditer(r"- (\S+) (\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            raise SystemExit(f"mark_cells.py: {name} is not placed")
        x, y = place.groups()
        if name in start or "__fill_" in master or "__decap_" in master:
            continue
        added.append((float(x) / units, float(y) / units))

    data = open(args.picture, "rb").read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not header:
        raise SystemExit("mark_cells.py: the picture is not a binary PPM")
    width, height = int(header.group(1)), int(header.group(2))
    image = bytearray(data[header.end():])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    radius = args.radius
    for x, y in added:
        cx = int((x - die[0]) * scale_x)
        cy = int((die[3] - y) * scale_y)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if not (radius - 2) ** 2 <= dx * dx + dy * dy <= radius * radius:
                    continue
                px, py = cx + dx, cy + dy
                if 0 <= px < width and 0 <= py < height:
                    image[3 * (py * width + px):3 * (py * width + px) + 3] = b"\xff\x20\x20"

    with open(args.out, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (width, height))
        out.write(image)
    print(f"mark_cells.py: {len(added)} cells marked")


if __name__ == "__main__":
    main()
