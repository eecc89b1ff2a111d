#!/usr/bin/env python3
"""Run-time copies of the SRAM Liberty views, for placement and repair only.

The kit's views limit the address and mask inputs to a 0.04 ns transition,
which no sky130hd cell meets, and repair then stops at the slow corner. The
copies carry the 0.10 ns limit that the constraints work with in its place,
so that repair drives each of these pins from a buffer next to it. Sign-off
reads the kit's own views.
"""

import argparse
import os
import re
from pathlib import Path

VIEWS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    "sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
]
LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def relaxed(text, limit):
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{limit};"

    for bus in LIMITED_BUSES:
        pattern = rf"(bus\({bus}\)\s*\{{[^{{}}]*?max_transition\s*:\s*)0\.04\s*;"
        text = re.sub(pattern, replace, text, count=1)
    if count != len(LIMITED_BUSES):
        raise SystemExit(f"sram_liberty.py: found {count} of the {len(LIMITED_BUSES)} limited buses")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir", type=Path, help="a folder under build/")
    parser.add_argument("--limit", default="0.10", help="transition limit in ns")
    options = parser.parse_args()
    source = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/lib"
    options.out_dir.mkdir(parents=True, exist_ok=True)
    for name in VIEWS:
        (options.out_dir / name).write_text(relaxed((source / name).read_text(), options.limit))


if __name__ == "__main__":
    main()
