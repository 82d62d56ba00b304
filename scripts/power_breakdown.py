#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import collections
import json
import os
import sys

PARTS = ("clock", "sequential", "combinational", "macro")


def module_of(instance, depth):
    # Keep the first levels of the hierarchy, and treat a flattened name as its own group
    parts = instance.replace("\\", "").split(".")
    if len(parts) == 1:
        return "(top level cells)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description="Print a run's power figures and its largest consumers by module.")
    parser.add_argument("run", help="sign-off output folder, holding report.json and power/instances.tsv")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a module")
    parser.add_argument("--top", type=int, default=8, help="modules to list")
    arguments = parser.parse_args()

    # Read the figures, which must all be there
    with open(os.path.join(arguments.run, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw",) + tuple(f"{part}_power_mw" for part in PARTS) if name not in figures]
    if missing:
        print(f"power breakdown: {arguments.run} has no {', '.join(missing)}")
        return 1
    print(f"power {figures['power_mw']:.2f} mW: " +
          ", ".join(f"{part} {figures[f'{part}_power_mw']:.2f}" for part in PARTS))

    # Sum each instance's power under its module
    path = os.path.join(arguments.run, "power", "instances.tsv")
    totals = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            print(f"power breakdown: unexpected header in {path}")
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"power breakdown: line {number} of {path} has {len(fields)} fields")
                return 1
            totals[module_of(fields[0], arguments.depth)] += float(fields[-1]) * 1e3
    for module, milliwatts in totals.most_common(arguments.top):
        print(f"  {module:40s} {milliwatts:7.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
