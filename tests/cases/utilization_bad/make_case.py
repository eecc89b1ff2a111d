#!/usr/bin/env python3
"""Bad case of the utilization check: every third row of a final DEF is taken
out, which puts the partition's cells into two thirds of its rows, some 86%.

make_case.py DEF OUT"""

import os
import sys

source, out = sys.argv[1:3]
lines = open(source).readlines()
rows = [index for index, line in enumerate(lines) if line.startswith("ROW ")]
dropped = set(rows[::3])
os.makedirs(os.path.dirname(out), exist_ok=True)
with open(out, "w") as handle:
    handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
print(f"{len(dropped)} of {len(rows)} rows taken out")
