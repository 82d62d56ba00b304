#!/usr/bin/env python3
# Flat timing verdict

import os
import re
import sys

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
SUMMARY = re.compile(r"^setup worst slack (-?[0-9.]+) ps, hold worst slack (-?[0-9.]+) ps$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flat_verdict.py FLAT_DIR")
    folder = sys.argv[1]
    misses = 0
    for mode, corner in RUNS:
        path = os.path.join(folder, f"{mode}_{corner}.txt")
        if not os.path.isfile(path):
            print(f"flat verdict: FAIL, no report {path}")
            misses += 1
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        match = SUMMARY.match(lines[1]) if len(lines) > 1 else None
        if not match:
            print(f"flat verdict: FAIL, {path} has no slack summary on its second line")
            misses += 1
            continue

        # Both checks must meet at every mode and corner
        setup, hold = float(match.group(1)), float(match.group(2))
        verdict = "pass" if setup >= 0 and hold >= 0 else "FAIL"
        print(f"flat verdict: {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps, {verdict}")
        if verdict != "pass":
            misses += 1
    if misses:
        print(f"flat verdict: FAIL, {misses} of {len(RUNS)} runs miss or are missing")
        sys.exit(1)
    print("flat verdict: PASS, setup and hold met in both modes at SS and FF")


if __name__ == "__main__":
    main()
