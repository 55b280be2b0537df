#!/usr/bin/env python3
# ============================================================================
# drop_reset.py -- deliberate test bug: one register's reset removed
# ============================================================================

import re
import sys

source, output, register = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
value = r"(?:'0|'1|\d+'[bdh][0-9a-fA-F_]+|\w+'\(\d+\))"
reset = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*{value}\s*;\s*$")
matches = [index for index, line in enumerate(lines) if reset.match(line)]
if not matches:
    sys.exit(f"no reset value of {register} in {source}")
del lines[matches[0]]
open(output, "w").write("\n".join(lines))
print(f"removed line {matches[0] + 1} of {source}: reset of {register}")
