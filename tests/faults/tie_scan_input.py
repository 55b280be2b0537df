#!/usr/bin/env python3
# ============================================================================
# tie_scan_input.py -- deliberate test bug: one scan input tied low
# ============================================================================

import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\([^()]+\)", text))
if not inputs:
    sys.exit(f"no connected scan input in {source}")
chosen = inputs[len(inputs) // 3]
open(output, "w").write(text[:chosen.start()] + ".SI(1'b0)" + text[chosen.end():])
print(f"tied low: {chosen.group(0)}, scan input {len(inputs) // 3} of {len(inputs)}")
