#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_bench_counts.py : bench summary counts, before and after
# -----------------------------------------------------------------------------
"""Usage: compare_bench_counts.py BEFORE_DIR AFTER_DIR

Each folder holds one log a bench run (NAME.log). Prints both runs' counts
from their group summary lines and exits 1 where a count falls, a run or
summary line is missing, or a run did not end with BENCH PASS."""
import glob
import os
import re
import sys

SUMMARY = re.compile(r"group (\d): (\d+) reports \((\d+) exact samples(?:, \d+ at a threshold)?\), "
                     r"(\d+) decisions, (\d+) events checked, (\d+) reports in resets")
FIELDS = ("reports", "exact", "decisions", "events", "in resets")


def read_runs(folder):
    runs = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        name = os.path.basename(path)[:-4]
        counts = {}
        passed = False
        for line in open(path, errors="replace"):
            match = SUMMARY.search(line)
            if match:
                counts[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            passed = line.strip() == "BENCH PASS" or (passed and line.startswith("- "))
        runs[name] = (counts, passed)
    return runs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read_runs(sys.argv[1]), read_runs(sys.argv[2])
    if not before:
        sys.exit(f"no logs in {sys.argv[1]}")
    problems = 0
    print(f"{'run':14s} {'group':5s} " + " ".join(f"{field:>19s}" for field in FIELDS))
    for name, (counts, passed) in before.items():
        later, later_passed = after.get(name, ({}, False))
        if not passed or not later_passed:
            print(f"{name:14s} did not end with BENCH PASS before and after")
            problems += 1
        for group in (1, 2):
            old, new = counts.get(group), later.get(group)
            if old is None or new is None:
                print(f"{name:14s} {group:<5d} summary line missing")
                problems += 1
                continue
            cells = []
            for value, value_after in zip(old, new):
                mark = " FALLS" if value_after < value else ""
                problems += bool(mark)
                cells.append(f"{value:>6d} -> {value_after:<6d}{mark:6s}")
            print(f"{name:14s} {group:<5d} " + " ".join(cells))
    print(f"{problems} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
