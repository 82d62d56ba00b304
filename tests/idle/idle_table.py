#!/usr/bin/env python3
# Idle power table

import os
import sys

LEVELS = ("pme_lane", "pme_mask", "flathead_pme")
PARTITIONS = {"pme_lane": 4, "pme_mask": 1}
FIELDS = ("own_mw", "macros_mw", "clock_mw", "registers_mw", "other_mw", "gates", "layout")

# The sign-off's fixed term per memory, which the idle figure leaves out
FIXED_MW = {"pme_lane": 3.0, "pme_mask": 2.0, "flathead_pme": 1.0}


def fail(message):
    print(f"idle table: {message}")
    sys.exit(1)


def read_report(path):
    report = {"memories": 0}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "memory" and len(words) == 3:
                report["memories"] += int(words[2])
            elif words[0] in FIELDS and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] not in ("level", "registers", "checked_pins", "macro_leakage_mw",
                                  "partition_views_mw", "partition"):
                fail(f"unparsed line in {path}: {line.rstrip()}")
    missing = [field for field in FIELDS if field not in report]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return report


def main():
    folder = sys.argv[1]
    releases = sorted(name for name in os.listdir(folder)
                      if os.path.isdir(os.path.join(folder, name)) and name != "run")
    if not releases:
        fail(f"no release analysed in {folder}")

    print("Idle power, tables loaded, ENABLE set, no packets: static idle estimate at TT, mW")
    print()
    header = f"{'release':8} {'level':13} {'idle':>7} {'own':>7} {'macros':>7} {'clock':>7} " \
             f"{'regs':>7} {'other':>7} {'fixed':>6} {'gates':>5}  layout"
    print(header)
    for release in releases:
        reports = {}
        for level in LEVELS:
            path = os.path.join(folder, release, f"{level}.txt")
            if os.path.exists(path):
                reports[level] = read_report(path)
        for level in LEVELS:
            if level not in reports:
                print(f"{release:8} {level:13} {'not routed':>7}")
                continue
            report = reports[level]
            own = float(report["own_mw"])
            idle = own
            if level == "flathead_pme":
                if not all(part in reports for part in PARTITIONS):
                    fail(f"release {release}: the top needs both partitions' figures")
                idle += sum(count * float(reports[part]["own_mw"]) for part, count in PARTITIONS.items())
            fixed = FIXED_MW[level] * report["memories"]
            print(f"{release:8} {level:13} {idle:7.2f} {own:7.2f} {float(report['macros_mw']):7.2f} "
                  f"{float(report['clock_mw']):7.2f} {float(report['registers_mw']):7.2f} "
                  f"{float(report['other_mw']):7.2f} {fixed:6.1f} {report['gates']:>5}  {report['layout']}")
    print()
    print("idle: the level with its partitions; own: its own cells; fixed: the sign-off's")
    print("fixed term per memory, not included in idle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
