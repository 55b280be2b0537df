#!/usr/bin/env python3
# ============================================================================
# turn_sram.py -- deliberate test bug: one west SRAM turned to R0
# ============================================================================

import json
import re
import sys

path = sys.argv[1]
with open("designs/match_lane.json") as handle:
    memories = json.load(handle)["macros"]
text = open(path).read()
pattern = re.compile(r"^(\s*- \S+ (?:" + "|".join(map(re.escape, memories)) + r") \+ \w+ \( -?\d+ -?\d+ \) )FN\b",
                     re.M)
text, count = pattern.subn(r"\1N", text, count=1)
if count != 1:
    sys.exit(f"no mirrored SRAM in {path}")
open(path, "w").write(text)
