#!/usr/bin/env python3
# ============================================================================
# widen_channel.py -- deliberate test bug: east half of the lanes moved 5 um
# ============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"^(\s*- \S*?(\d+)\D* match_lane \+ \w+ \( )(-?\d+)( -?\d+ \) \w+)", re.M)
moved = 0


def shift(match):
    global moved
    if int(match.group(2)) < 4:
        return match.group(0)
    moved += 1
    return f"{match.group(1)}{int(match.group(3)) + 5 * units}{match.group(4)}"


text = pattern.sub(shift, text)
if moved == 0:
    sys.exit(f"no lane to move in {path}")
open(path, "w").write(text)
