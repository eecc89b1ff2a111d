#!/usr/bin/env python3
"""Share of the cell area that the layout added for hold, from a final DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# Hold repair names its buffers hold<N>, and it may also resize a buffer
# that was already there (a port buffer, say) to a delay cell, so every delay
# cell counts as well.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"__(dlygate|dlymetal|clkdlybuf)\w*_\d+$")
DECAP_MASTER = re.compile(r"__decap_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, default=8.0)
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL hold_buffers: {path} is missing")
            return 1
    library = layout.read_lefs(args.lef)
    components = layout.read_components(args.def_path)
    unknown = sorted({master for name, master in components if master not in library.sizes})
    if not components or unknown:
        print(f"FAIL hold_buffers: {len(components)} components, masters without a LEF size: {unknown[:5]}")
        return 1

    # standard cells without fill, decap, taps and blocks
    cell_area = 0.0
    named_area = 0.0
    named = 0
    hold_area = 0.0
    hold = 0
    for name, master in components:
        if not layout.is_cell(library, master) or DECAP_MASTER.search(master):
            continue
        area = library.sizes[master]
        cell_area += area
        by_name = bool(HOLD_NAME.match(name))
        if by_name:
            named += 1
            named_area += area
        if by_name or DELAY_MASTER.search(master):
            hold += 1
            hold_area += area

    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    passed = cell_area > 0 and share < args.limit_pct
    print(f"{'PASS' if passed else 'FAIL'} hold_buffers: {hold} hold cells, {hold_area:.0f} um2, "
          f"{share:.2f}% of {cell_area:.0f} um2 of cell area, limit {args.limit_pct:g}% "
          f"({named} named by hold repair, {named_area:.0f} um2, in {os.path.basename(args.def_path)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
