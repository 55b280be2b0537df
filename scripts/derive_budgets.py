#!/usr/bin/env python3
"""Derives a grade's lane port budgets from the boundary paths as built.

Reads, at the slow corner in mode func:
  - the flat timing log (scripts/flat_timing.tcl): the worst setup slack
    through each group of lane pins, all lanes, with the clock paths of the
    structure as built (a lane-to-top path parts at the lane tap, a
    centre-to-lane path at the root);
  - the lane's hand-off timing log (scripts/handoff_sta.tcl): the worst
    setup slack through the same ports with the lane alone, under the
    budgets B that the lane was timed with;
  - constraints/grades.toml for B and the period.

For each group, with T the period less the setup uncertainty:
  L = T - B - lane slack        the lane's own share
  E = T - L - flat slack        the outside share, OCV of the built clocks in
  M = T - E - L = flat slack    the margin of the whole path
  budget = E + M / 2, rounded to 10 ps
so that the margin is split evenly between the two sides. The scan input,
which reaches only scan flops in mode func, keeps the derivation of the
Lane Port Budgets, section 6. Prints the table as reStructuredText and the
budgets as grades.toml lines; exits 1 when a group is missing from a log."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("command", "hold", "rst", "wr_data", "class_table", "carry_in",
          "end_state", "result", "first_match", "scan_out")
UNCERTAINTY = 28
SCAN_IN_TERMS = 228   # the top's wire and clock terms to a lane's scan input
SCAN_IN_LANE = 53     # the lane's share behind its scan input


def flat_slacks(path):
    slacks = {}
    pattern = re.compile(r"^\s+(\w+)\s+\d+\s+(-?\d+\.\d)\s+setup: (.*)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            bus = "command" if match.group(1) == "command" else match.group(1)
            slacks[bus] = (float(match.group(2)), match.group(3))
    return slacks


def lane_slacks(path):
    slacks = {}
    pattern = re.compile(r"^PORT GROUP (\w+)\s+setup\s+(-?\d+\.\d) ps\s+(.*)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            slacks[match.group(1)] = (float(match.group(2)), match.group(3))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("grade")
    parser.add_argument("flat_log")
    parser.add_argument("lane_log")
    parser.add_argument("--grades", default="constraints/grades.toml")
    args = parser.parse_args()

    grade = tomllib.loads(Path(args.grades).read_text())["grade"][args.grade]
    usable = grade["core_period"] - UNCERTAINTY
    flat = flat_slacks(args.flat_log)
    lane = lane_slacks(args.lane_log)
    missing = [g for g in GROUPS if g not in flat or g not in lane]
    if missing:
        for group in missing:
            where = [name for name, log in (("flat", flat), ("lane", lane)) if group not in log]
            print(f"FAIL: no setup slack for {group} in the {' and '.join(where)} log")
        return 1

    rows = []
    budgets = {}
    for group in GROUPS:
        b = grade["lane"][group]
        s_lane = lane[group][0]
        s_flat = flat[group][0]
        inside = usable - b - s_lane
        outside = usable - inside - s_flat
        margin = usable - outside - inside
        budget = int(round((outside + margin / 2) / 10.0) * 10)
        budgets[group] = budget
        rows.append((group, b, s_lane, s_flat, outside, inside, margin, budget))
    outside = grade["load_link"] + SCAN_IN_TERMS
    margin = usable - outside - SCAN_IN_LANE
    budgets["scan_in"] = int(round((outside + margin / 2) / 10.0) * 10)

    print(f"Grade {args.grade}: T = {grade['core_period']} - {UNCERTAINTY} = {usable} ps")
    print(f"flat: {args.flat_log}")
    print(f"lane: {args.lane_log}")
    print()
    head = ("Ports", "B", "Lane slack", "Flat slack", "E", "L", "M", "Budget")
    widths = (17, 6, 10, 10, 6, 6, 6, 6)
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(f"{h:<{w}}" for h, w in zip(head, widths)))
    print(rule)
    for group, b, s_lane, s_flat, e, l, m, budget in rows:
        cells = (f"``{group}``", str(b), f"{s_lane:.1f}", f"{s_flat:.1f}", f"{e:.0f}", f"{l:.0f}",
                 f"{m:.0f}", str(budget))
        print("  ".join(f"{c:<{w}}" for c, w in zip(cells, widths)))
    print(rule)
    print()
    print("grades.toml lines:")
    for group in GROUPS + ("scan_in",):
        print(f"{group:<14} = {budgets[group]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
