#!/usr/bin/env python3
# ============================================================================
# slvt_cells.py -- deliberate test bug: every third cell made SLVT
# ============================================================================

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
count = 0
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and re.match(r"\s*- \S+ \w+_ASAP7_75t_[LR] ", line):
        count += 1
        if count % 3 == 0:
            lines[index] = re.sub(r"(_ASAP7_75t)_[LR] ", r"\1_SL ", line, count=1)
if count == 0:
    sys.exit(f"no LVT or RVT cell in {path}")
open(path, "w").write("\n".join(lines))
