#!/usr/bin/env python3
# ============================================================================
# ci_summary.py -- table of the CI steps and their count
# ============================================================================

import sys


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: ci_summary.py RESULTS [COUNT_FILE]")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print(f"no step results: {error}")
        print("0 passed, 1 failed")
        return 1

    steps = [(name, status, int(seconds)) for name, status, seconds in rows]
    passed = sum(1 for _, status, _ in steps if status == "passed")
    failed = len(steps) - passed

    print()
    print(f"{'Step':<20} {'Result':<8} {'Time':>8}")
    for name, status, seconds in steps:
        print(f"{name:<20} {status:<8} {seconds // 60:>4}:{seconds % 60:02d}")
    total = sum(seconds for _, _, seconds in steps)
    print(f"{'total':<20} {'':<8} {total // 60:>4}:{total % 60:02d}")
    print()

    if not steps:
        failed = 1
    count = f"{passed} passed, {failed} failed"
    print(count)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(count + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
