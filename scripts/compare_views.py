#!/usr/bin/env python3
# Timing view comparison of two releases

import argparse
import re
import sys


def read_view(path):
    """Arcs of a Liberty view: (pin, related pin, timing type, table) to values"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"compare views: FAIL, cannot read {path}: {error}")
    arcs = {}
    related = None
    kind = None
    table = None
    depth = 0
    pins = []
    pending = None
    for line in text.splitlines():
        stripped = line.strip()

        # A table's values run over several lines
        if pending is not None:
            pending += stripped
            if not stripped.endswith(");"):
                continue
            stripped = pending
            pending = None
        elif stripped.startswith("values") and not stripped.endswith(");"):
            pending = stripped
            continue
        pin = pins[-1][0] if pins else None
        match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pins.append((match.group(1), depth))
            pin = match.group(1)
        match = re.match(r'timing\s*\(\s*\)\s*\{', stripped)
        if match:
            related = None
            kind = "combinational"
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            kind = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                         r'\s*\(', stripped)
        if match:
            table = match.group(1)
        match = re.match(r'values\s*\((.*)\)\s*;', stripped)
        if match and pin is not None and table is not None:
            numbers = [float(value) for value in re.findall(r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?', match.group(1))]
            arcs[(pin, related, kind, table)] = numbers
            table = None
        depth += line.count("{") - line.count("}")
        while pins and depth <= pins[-1][1]:
            pins.pop()
    if not arcs:
        raise SystemExit(f"compare views: FAIL, no timing arcs read from {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs and values of two Liberty timing views.")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = read_view(arguments.before)
    after = read_view(arguments.after)
    print(f"compare views: {len(before)} tables in {arguments.before}, {len(after)} in {arguments.after}")

    # Arcs: pins, related pins and timing types
    arcs_before = {key[:3] for key in before}
    arcs_after = {key[:3] for key in after}
    for arc in sorted(arcs_before - arcs_after, key=str):
        print(f"compare views: only in the first: {arc}")
    for arc in sorted(arcs_after - arcs_before, key=str):
        print(f"compare views: only in the second: {arc}")
    same_arcs = arcs_before == arcs_after
    print(f"compare views: arcs {'the same' if same_arcs else 'differ'} ({len(arcs_before)} and {len(arcs_after)})")

    # Values of the tables both hold, the minimum period apart
    worst = (0.0, None)
    for key in sorted(set(before) & set(after), key=str):
        if key[2] == "minimum_period" or len(before[key]) != len(after[key]):
            continue
        for first, second in zip(before[key], after[key]):
            if abs(second - first) > worst[0]:
                worst = (abs(second - first), key)
    print(f"compare views: largest change of a value {worst[0]:.1f} ps at {worst[1]}")
    periods = {(before.get(key, ["-"])[0], after.get(key, ["-"])[0])
               for key in set(before) | set(after) if key[2] == "minimum_period"}
    for first, second in sorted(periods, key=str):
        print(f"compare views: minimum period {first} -> {second} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
