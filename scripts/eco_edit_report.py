#!/usr/bin/env python3
# ECO edit tables

import argparse
import collections
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


def read_instances(path):
    """Master and pin connections of every instance of a routed netlist"""
    if not os.path.isfile(path):
        raise SystemExit(f"eco edit report: no {path}")
    text = open(path).read()
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (re.sub(r"_ASAP7_75t_\w+$", "", match.group(1)), pins)
    if not instances:
        raise SystemExit(f"eco edit report: no instance read from {path}")
    return instances


def spare_state(instances):
    """Spare gates and flops by type, each used or free"""
    state = {}
    for name, (master, pins) in instances.items():
        if not SPARE.match(name) or master.startswith("TIE"):
            continue
        inputs = [net for pin, net in pins.items() if pin not in ("Y", "QN", "CLK")]
        output = [net for pin, net in pins.items() if pin in ("Y", "QN") and net]
        free = not output and all(re.match(r"spare_\d+_low$", net) for net in inputs)
        state[name] = (master, free)
    return state


def main():
    parser = argparse.ArgumentParser(description="Tables of a metal-only ECO: cells touched, spares used and left.")
    parser.add_argument("before", help="routed netlist before the edit")
    parser.add_argument("after", help="routed netlist after the edit")
    parser.add_argument("log", help="the ECO stage's log")
    arguments = parser.parse_args()

    before = read_instances(arguments.before)
    after = read_instances(arguments.after)
    if set(before) != set(after):
        raise SystemExit("eco edit report: the netlists hold different instances")
    changed = [name for name in sorted(after) if before[name] != after[name]]
    resized = [name for name in changed if before[name][0] != after[name][0]]
    spares_before = spare_state(before)
    spares_after = spare_state(after)
    used = [name for name, (master, free) in spares_after.items() if spares_before[name][1] and not free]

    log = open(arguments.log).read()
    moves = re.findall(r"FLW-0978\] Moved (\S+) from (\S+) to (\S+) \((\w+)\)", log)
    rerouted = re.findall(r"^eco: reroute (\S+)", log, re.M)
    if not moves or not rerouted:
        raise SystemExit(f"eco edit report: no pin move or rerouted net in {arguments.log}")

    print(f"cells whose pins changed: {len(changed)}, of which resized {len(resized)}")
    print(f"spares taken: {len(used)}; pins moved: {len(moves)}; nets rerouted by the edit: {len(rerouted)}")
    print()
    print("pins moved")
    for pin, old, new, operation in moves:
        print(f"  {pin:20s} {old:10s} -> {new:12s} {operation}")
    print()
    print("spares taken by type and cluster")
    by_type = collections.defaultdict(list)
    for name in used:
        by_type[spares_after[name][0]].append(int(SPARE.match(name).group(1)))
    for master in sorted(by_type):
        clusters = collections.Counter(by_type[master])
        listed = ", ".join(f"{cluster}" + (f" (x{count})" if count > 1 else "")
                           for cluster, count in sorted(clusters.items()))
        print(f"  {master:8s} {len(by_type[master]):3d}  clusters {listed}")
    print()
    print("spares by type: before the edit free, taken, left")
    totals = collections.Counter(master for master, free in spares_before.values())
    free_before = collections.Counter(master for master, free in spares_before.values() if free)
    free_after = collections.Counter(master for master, free in spares_after.values() if free)
    for master in sorted(totals):
        print(f"  {master:8s} {totals[master]:4d} placed, {free_before[master]:4d} free before,"
              f" {free_before[master] - free_after[master]:3d} taken, {free_after[master]:4d} left")
    print(f"  all      {sum(totals.values()):4d} placed, {sum(free_before.values()):4d} free before,"
          f" {sum(free_before.values()) - sum(free_after.values()):3d} taken, {sum(free_after.values()):4d} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
