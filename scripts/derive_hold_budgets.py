#!/usr/bin/env python3
"""Proposes the lane's minimum input delays from flat and lane hold slack.

Reads the session logs of scripts/derive_hold_budgets.tcl, flat and lane
alone, one of each for every grade, mode and corner. For each lane input pin
it takes the least hold slack without the lane's own hold buffers over the
pin's endpoints on both sides, and their difference D. A group's figure is
its minimum in [lane_hold] plus the least D over its pins, the eight lanes
and every session, less the top's routed hold margin, rounded down to a
whole ps and used only where the increase is positive. With --write the
figures go into constraints/grades.toml. Exits 1 when a session is missing,
failed or stopped early, or a pin or endpoint is timed on one side only."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADES = ROOT / "constraints" / "grades.toml"
GROUPS = ("command", "hold", "rst", "wr_data", "class_table", "carry_in", "scan_in")
SIDES = ("flat", "lane")
MODES = ("func", "shift")
LANES = 8

# The enumeration and the graph may differ by rounding, not more
GRAPH_TOLERANCE = 0.1

SESSION = re.compile(r"^Session side (\w+), grade (\w+), mode (\w+), corner (\w+)$")
PATH = re.compile(r"^PATH\s+(\S+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\S+)$")
GRAPH = re.compile(r"^GRAPH\s+(\S+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)$")
VERDICT = re.compile(r"^HOLD BUDGET (PASS|FAIL) (\w+) (\w+) (\w+) (\w+):")


def read_session(path):
    """The session's key, and for each lane and pin its group, its paths by
    endpoint and its slack with the buffers at zero; or why it cannot be used"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        return None, None, f"{path}: {error.strerror}"
    key = None
    verdict = None
    pins = {}
    for line in text.splitlines():
        match = SESSION.match(line)
        if match:
            key = match.groups()
            continue
        match = PATH.match(line)
        if match:
            lane, group, pin, end = match.group(1, 2, 3, 4)
            slack, delay, without = (float(match.group(n)) for n in (5, 6, 7))
            entry = pins.setdefault((lane, pin), {"group": group, "paths": {}, "graph": None})
            entry["paths"][end] = (slack, delay, without)
            continue
        match = GRAPH.match(line)
        if match:
            lane, group, pin = match.group(1, 2, 3)
            entry = pins.setdefault((lane, pin), {"group": group, "paths": {}, "graph": None})
            entry["graph"] = float(match.group(5))
            continue
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1), match.groups()[1:]
    if key is None:
        return None, None, f"{path}: no session line"
    if verdict is None:
        return key, None, f"{path}: no verdict, the session stopped early"
    if verdict[0] != "PASS":
        return key, None, f"{path}: the session failed"
    if verdict[1] != key:
        return key, None, f"{path}: verdict for {' '.join(verdict[1])}, session {' '.join(key)}"

    lanes = {lane for lane, _ in pins}
    groups = {(lane, entry["group"]) for (lane, _), entry in pins.items()}
    missing = [f"{lane} {group}" for lane in sorted(lanes) for group in GROUPS if (lane, group) not in groups]
    incomplete = [f"{lane} {pin}" for (lane, pin), entry in pins.items()
                  if not entry["paths"] or entry["graph"] is None]
    wanted = LANES if key[0] == "flat" else 1
    if len(lanes) != wanted or missing or incomplete:
        return key, None, (f"{path}: {len(lanes)} lanes, groups missing: {', '.join(missing) or 'none'}, "
                           f"pins without paths or graph: {', '.join(incomplete[:5]) or 'none'}")
    return key, pins, None


def least_without(entry):
    """Least slack without buffers over the pin's endpoints, and the endpoint;
    the graph with the buffers at zero takes over where it is lower"""
    end, (slack, delay, without) = min(entry["paths"].items(), key=lambda item: item[1][2])
    if entry["graph"] < without - GRAPH_TOLERANCE:
        return entry["graph"], end, True
    return without, end, False


def write_table(figures):
    text = GRADES.read_text()
    table = re.search(r"^\[lane_hold\]\n((?:[a-z_]+\s*=\s*\d+\n)+)", text, re.M)
    if not table:
        raise SystemExit(f"FAIL: {GRADES.name} has no [lane_hold] table to write")
    lines = [f"{group:<14} = {figures[group]}" for group in GROUPS]
    text = text[:table.start(1)] + "\n".join(lines) + "\n" + text[table.end(1):]
    GRADES.write_text(text)
    tomllib.loads(text)
    print(f"wrote [lane_hold] in {GRADES.relative_to(ROOT)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--margin", type=float, required=True, help="the top's hold margin, ps")
    parser.add_argument("--grades", default="1067 1133")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--write", action="store_true", help="write the figures into grades.toml")
    args = parser.parse_args()

    old = tomllib.loads(GRADES.read_text()).get("lane_hold", {})
    if sorted(old) != sorted(GROUPS):
        print(f"FAIL: {GRADES.name} [lane_hold] holds {sorted(old)}, not the groups {list(GROUPS)}")
        return 1

    # Sessions
    expected = {(side, grade, mode, corner) for side in SIDES for grade in args.grades.split()
                for mode in MODES for corner in args.corners.split()}
    sessions = {}
    failures = []
    for path in args.logs:
        key, pins, reason = read_session(path)
        if reason:
            failures.append(reason)
        elif key in sessions:
            failures.append(f"{path}: second log of session {' '.join(key)}")
        elif key not in expected:
            failures.append(f"{path}: session {' '.join(key)} is not one of the set")
        else:
            sessions[key] = pins
    for key in sorted(expected - set(sessions)):
        failures.append(f"no usable log of session side {key[0]}, grade {key[1]}, mode {key[2]}, corner {key[3]}")
    if failures:
        for reason in failures:
            print(f"FAIL: {reason}")
        print(f"HOLD BUDGET FAIL: {len(sessions)} of {len(expected)} sessions usable")
        return 1

    # Flat against lane alone, pin by pin
    least = {}
    reached = {}
    graph_taken = {side: sum(least_without(entry)[2] for (other, *_), pins in sessions.items()
                             if other == side for entry in pins.values()) for side in SIDES}
    for (side, grade, mode, corner), flat in sessions.items():
        if side != "flat":
            continue
        alone = {pin: entry for (_, pin), entry in sessions[("lane", grade, mode, corner)].items()}
        session = f"{grade} {mode} {corner}"
        flat_pins = {pin for _, pin in flat}
        for pin in sorted(flat_pins ^ set(alone)):
            failures.append(f"{session}: pin {pin} timed {'flat' if pin in flat_pins else 'alone'} only")
        for (lane, pin), entry in flat.items():
            if pin not in alone:
                continue
            other = alone[pin]
            if entry["group"] != other["group"]:
                failures.append(f"{session} {lane} {pin}: group {entry['group']} flat, {other['group']} alone")
                continue
            if set(entry["paths"]) != set(other["paths"]):
                flat_only = sorted(set(entry["paths"]) - set(other["paths"]))
                alone_only = sorted(set(other["paths"]) - set(entry["paths"]))
                failures.append(f"{session} {lane} {pin}: endpoints flat only {flat_only or 'none'}, "
                                f"alone only {alone_only or 'none'}")
                continue
            flat_without, flat_end, flat_graph = least_without(entry)
            lane_without, lane_end, lane_graph = least_without(other)
            difference = flat_without - lane_without
            group = entry["group"]
            pair = (grade, mode, corner, group)
            reached[pair] = min(reached.get(pair, difference), difference)
            if group not in least or difference < least[group]["difference"]:
                least[group] = {"difference": difference, "pin": pin, "lane": lane, "corner": corner,
                                "mode": mode, "grade": grade, "flat": flat_without, "alone": lane_without,
                                "end": flat_end, "graph": flat_graph or lane_graph}
    missing = [group for group in GROUPS if group not in least]
    if missing:
        failures.append(f"no pin of the groups {', '.join(missing)} paired")
    if failures:
        for reason in failures[:40]:
            print(f"FAIL: {reason}")
        print(f"HOLD BUDGET FAIL: {len(failures)} pairing failures over {len(sessions)} sessions")
        return 1

    # Proposal per group
    figures = {}
    print(f"Lane input groups, least D = flat - lane alone without the lane's hold buffers, over "
          f"{LANES} lanes and {len(sessions) // 2} session pairs, margin {args.margin:g} ps (ps)")
    print(f"  {'group':<12} {'D':>7} {'flat':>7} {'lane':>7} {'old':>4} {'new':>4}  "
          f"{'pin':<18} {'lane':<17} {'corner':<8} {'mode':<6} {'grade':<6} {'pairs':>5}  endpoint")
    for group in GROUPS:
        worst = least[group]
        pairs = sum(1 for (*_, name), value in reached.items()
                    if name == group and value <= worst["difference"] + 0.05)
        increase = math.floor(worst["difference"] - args.margin)
        figures[group] = old[group] + max(increase, 0)
        if increase < 0 and old[group] > 0:
            failures.append(f"{group}: the minimum of {old[group]} ps is {-increase} ps more than the flat path gives")
        print(f"  {group:<12} {worst['difference']:7.1f} {worst['flat']:7.1f} {worst['alone']:7.1f} "
              f"{old[group]:4d} {figures[group]:4d}  {worst['pin']:<18} {worst['lane']:<17} "
              f"{worst['corner']:<8} {worst['mode']:<6} {worst['grade']:<6} {pairs:5d}  {worst['end']}"
              f"{' (graph)' if worst['graph'] else ''}")
    print(f"Pins whose slack with the buffers at zero lies below the enumerated paths: "
          f"{graph_taken['flat']} flat, {graph_taken['lane']} alone, over every session")

    print("[lane_hold]")
    for group in GROUPS:
        print(f"{group:<14} = {figures[group]}")
    if failures:
        for reason in failures:
            print(f"FAIL: {reason}")
        print("HOLD BUDGET FAIL: a minimum in [lane_hold] exceeds the flat path")
        return 1
    if args.write:
        write_table(figures)
    print(f"HOLD BUDGET PASS: {len(sessions)} sessions, "
          f"{sum(1 for group in GROUPS if figures[group] > old[group])} of {len(GROUPS)} groups raised")
    return 0


if __name__ == "__main__":
    sys.exit(main())
