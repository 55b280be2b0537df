#!/usr/bin/env python3
# ============================================================================
# cut_chain.py -- deliberate test bug: one scan input left open
# ============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()
nets = text.index("\nNETS ")
cut = re.compile(r" \( \S+ SI \)")
match = cut.search(text, nets)
if match is None:
    sys.exit(f"no scan input in the nets of {path}")
open(path, "w").write(text[:match.start()] + text[match.end():])
