#!/usr/bin/env python3
"""Side-by-side table of sign-off runs."""

import argparse
import json
import re
import sys
from pathlib import Path

ROWS = [
    ("Verdict", "verdict"),
    ("Setup WNS, func SS / FF (ps)", ("setup_slack_func_SS_ns", "setup_slack_func_FF_ns")),
    ("Hold WNS, func SS / FF (ps)", ("hold_slack_func_SS_ns", "hold_slack_func_FF_ns")),
    ("Setup WNS, shift SS / FF (ps)", ("setup_slack_shift_SS_ns", "setup_slack_shift_FF_ns")),
    ("Hold WNS, shift SS / FF (ps)", ("hold_slack_shift_SS_ns", "hold_slack_shift_FF_ns")),
    ("IR drop VDD / VSS", "ir"),
    ("DRC, LVS", "decks"),
    ("Port skew (ps)", ("port_skew_ns",)),
    ("Cells placed (fill and taps apart)", ("placed_cells",)),
    ("Cells at synthesis, sign-off's count (the top: all levels)", ("all_levels_cells",)),
    ("Mutants caught, all / control (%)", ("mutants_percent", "control_mutants_percent")),
    ("Instances touched by the ECO", "touched"),
]


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        return None
    if name.endswith("_ns"):
        return f"{1000 * value:+.1f}" if "slack" in name else f"{1000 * value:.1f}"
    if name.endswith("percent"):
        return f"{value:.1f}"
    return f"{value:,.0f}"


def cell(report, key, touched):
    if key == "verdict":
        return report["verdict"]
    if key == "ir":
        drops = []
        for item in report["checks"].get("ir", {}).get("items", []):
            match = re.match(r"([\d.]+) %", item["text"])
            if match:
                drops.append(f"{float(match.group(1)):.2f}%")
        return " / ".join(drops) if drops else None
    if key == "decks":
        checks = report["checks"]
        return f"{checks.get('drc', {}).get('status', '-')}, {checks.get('lvs', {}).get('status', '-')}"
    if key == "touched":
        return touched or "-"
    values = [figure(report, name) for name in key]
    if all(value is None for value in values):
        return None
    return " / ".join(value or "-" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LABEL", "REPORT", "TOUCHED"),
                        help="a column: its label, its report.json and the ECO's touch figure or -")
    args = parser.parse_args()

    reports = []
    for label, path, touched in args.run:
        if not Path(path).is_file():
            print(f"signoff table: no report {path}", file=sys.stderr)
            sys.exit(1)
        reports.append((label, json.loads(Path(path).read_text()), None if touched == "-" else touched))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for label, _, _ in reports:
        print(f"     - {label}")
    for title, key in ROWS:
        cells = [cell(report, key, touched) for _, report, touched in reports]
        if all(value in (None, "-") for value in cells):
            continue
        print(f"   * - {title}")
        for value in cells:
            print(f"     - {value if value is not None else '-'}")


if __name__ == "__main__":
    main()
