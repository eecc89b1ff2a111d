#!/usr/bin/env python3
"""Bad case of the hold buffer check: 2,000 delay cells named as hold repair
names them are added to a final DEF, about 10% of the partition's cell area.

make_case.py DEF OUT"""

import os
import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
added = "".join(f"    - hold{9000000 + index} sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 0 0 ) N ;\n" for index in range(2000))
text = re.sub(r"^COMPONENTS \d+ ;\n", f"COMPONENTS {count + 2000} ;\n{added}", text, count=1, flags=re.M)
os.makedirs(os.path.dirname(out), exist_ok=True)
open(out, "w").write(text)
