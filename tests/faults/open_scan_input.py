#!/usr/bin/env python3
# ============================================================================
# open_scan_input.py -- deliberate test bug: one scan input left open
# ============================================================================

import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\([^()]+\)", text))
if not inputs:
    sys.exit(f"no connected scan input in {source}")
chosen = inputs[len(inputs) // 2]
open(output, "w").write(text[:chosen.start()] + ".SI()" + text[chosen.end():])
print(f"left open: {chosen.group(0)}, scan input {len(inputs) // 2} of {len(inputs)}")
