#!/usr/bin/env python3
# ============================================================================
# check_handoff_sta.py -- hand-off timing against the sign-off run's slacks
# ============================================================================
"""Compare the worst slacks of the hand-off STA sessions with the sign-off
report of the same level, mode and corner, within 2% of the clock period."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LINE = re.compile(r"^HANDOFF (DONE|FAIL) (\S+) (\S+) (\S+) setup (-?[\d.]+) hold (-?[\d.]+) ps$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the sign-off command's report.json of the level")
    parser.add_argument("logs", nargs="+", help="hand-off STA session logs")
    args = parser.parse_args()

    failures = []
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures", {})
    if report.get("verdict") != "PASS":
        failures.append(f"{args.report}: verdict {report.get('verdict')}, not PASS")
    if "period_ns" not in figures:
        print(f"FAIL: {args.report} gives no period_ns")
        print("HANDOFF-STA FAIL")
        return 1
    tolerance_ps = 0.02 * figures["period_ns"] * 1000.0

    compared = 0
    print(f"{'session':40} {'check':6} {'hand-off':>9} {'sign-off':>9} {'diff':>6}")
    for log in args.logs:
        lines = [LINE.match(text) for text in Path(log).read_text().splitlines()]
        lines = [match for match in lines if match]
        if len(lines) != 1:
            failures.append(f"{log}: {len(lines)} HANDOFF lines, 1 expected")
            continue
        verdict, level, mode, corner, setup, hold = lines[0].groups()
        session = f"{level} {mode} {corner}"
        if verdict != "DONE":
            failures.append(f"{log}: session failed")
        for check, value in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                failures.append(f"{session}: {key} not in {args.report}")
                continue
            signoff_ps = figures[key] * 1000.0
            diff = float(value) - signoff_ps
            print(f"{session:40} {check:6} {float(value):9.1f} {signoff_ps:9.1f} {diff:+6.1f}")
            compared += 1
            if abs(diff) > tolerance_ps:
                failures.append(f"{session} {check}: {value} ps against {signoff_ps:.1f} ps, "
                                f"beyond {tolerance_ps:.1f} ps")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or compared == 0:
        print(f"HANDOFF-STA FAIL: {len(failures)} failures, {compared} slacks compared")
        return 1
    print(f"HANDOFF-STA PASS: {compared} slacks within {tolerance_ps:.1f} ps of the sign-off run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
