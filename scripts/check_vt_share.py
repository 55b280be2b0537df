#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py -- share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")

# Taps, fillers and decaps carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def def_cells(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                cells.append(words[2])
            elif words[:2] == ["END", "DESIGN"]:
                if not cells:
                    raise ValueError("no COMPONENTS section")
                return cells
    raise ValueError("no END DESIGN")


def netlist_cells(path):
    with open(path) as handle:
        text = re.sub(r"//.*|/\*.*?\*/", "", handle.read(), flags=re.S)
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        raise ValueError("no whole module")
    return re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells of all cells.")
    parser.add_argument("layout", help="a gate-level netlist (.v) or a DEF")
    arguments = parser.parse_args()

    path = arguments.layout
    if not os.path.isfile(path):
        print(f"FAIL: {path} not found")
        return 1
    try:
        masters = def_cells(path) if path.endswith(".def") else netlist_cells(path)
    except ValueError as error:
        print(f"FAIL: {path} cannot be read: {error}")
        return 1

    counts = collections.Counter()
    for master in masters:
        match = CELL_NAME.match(master)
        if match is None or PHYSICAL.match(master):
            continue
        counts[VT_NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cell found in {path}")
        return 1

    share = 100.0 * counts["SLVT"] / total
    detail = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
    print(f"Cells of {path}: {total} ({detail})")
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT share {share:.1f}% is over the limit of {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
