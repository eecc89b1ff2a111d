#!/usr/bin/env python3
"""Cell area over row area of a final DEF, against the flow's ceiling."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--settings", required=True, help="the level's flow settings, with UTILIZATION_CEILING")
    args = parser.parse_args()

    for path in [args.def_path, args.settings] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL utilization: {path} is missing")
            return 1
    with open(args.settings) as handle:
        ceiling = re.search(r"^set UTILIZATION_CEILING ([\d.]+)", handle.read(), re.M)
    if not ceiling:
        print(f"FAIL utilization: no UTILIZATION_CEILING in {args.settings}")
        return 1
    ceiling = float(ceiling.group(1))

    library = layout.read_lefs(args.lef)
    components = layout.read_components(args.def_path)
    rows = layout.read_rows(args.def_path)
    unknown = sorted({master for name, master in components if master not in library.sizes})
    sites = sorted({site for site, count in rows if site not in library.sites})
    if not components or not rows or unknown or sites:
        print(f"FAIL utilization: {len(components)} components and {len(rows)} rows, "
              f"masters without a LEF size: {unknown[:5]}, sites without one: {sites}")
        return 1

    cell_area = sum(library.sizes[master] for name, master in components if layout.is_cell(library, master))
    row_area = sum(count * library.sites[site][0] * library.sites[site][1] for site, count in rows)
    utilization = 100.0 * cell_area / row_area
    passed = utilization <= ceiling
    print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.1f}% ({cell_area:.0f} um2 of cells in "
          f"{row_area:.0f} um2 of rows), ceiling {ceiling:g}% ({os.path.basename(args.def_path)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
