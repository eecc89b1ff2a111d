#!/usr/bin/env python3
"""Congestion map of a global route, drawn over the die as a PPM image"""

import argparse
import os
import re


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        placed.append((name, master, float(x) / units, float(y) / units, orient))
    return die, placed


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_congestion(path):
    # the router writes no report for a route without congestion
    if not os.path.exists(path):
        return
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(open(path).read()):
        capacity, usage = int(match.group(1)), int(match.group(2))
        box = [float(v) for v in match.groups()[3:]]
        yield usage / max(capacity, 1), box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, placed = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    image = bytearray(b"\x18\x18\x18" * (width * height))

    def fill(box, color, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                image[3 * (y * width + x):3 * (y * width + x) + 3] = color

    # blocks, filled dark and outlined
    outlines = []
    for name, master, x, y, orient in placed:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill((x, y, x + w, y + h), b"\x40\x40\x58")
        outlines.append((x, y, x + w, y + h))

    # congestion: yellow at full use, red at twice, over all layers of a gcell edge
    for ratio, box in read_congestion(args.report):
        level = min(1.0, max(0.0, ratio - 1.0))
        fill(box, bytes([255, int(230 * (1.0 - level)), 0]))

    for box in outlines:
        fill(box, b"\xd0\xd0\xd0", outline=True)

    with open(args.out, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (width, height))
        out.write(image)


if __name__ == "__main__":
    main()
