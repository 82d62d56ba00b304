#!/usr/bin/env python3
# Release comparison tables

import argparse
import json
import os
import re
import sys

LEVELS = (("pme_lane", "signoff-pme_lane"), ("pme_mask", "signoff-pme_mask"), ("flathead_pme", "signoff-top"))

# Sign-off runs and layout folders of the ECO, which replace the lane's and
# the top's in a release made by a metal edit of the lane
ECO_RUNS = {"pme_lane": "signoff-pme_lane_eco", "flathead_pme": "signoff-top-eco"}
ECO_LAYOUTS = {"pme_lane": "pme_lane_eco", "flathead_pme": "flathead_pme_eco"}
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")


class Missing(Exception):
    pass


def read_report(build, folder):
    path = os.path.join(build, folder, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return json.load(handle)


def figure(report, name, scale=1.0, digits=1):
    value = report["figures"].get(name)
    if value is None:
        raise Missing(f"no figure {name} in {report['name']}'s report")
    return f"{value * scale:.{digits}f}"


def read_def(path):
    """Masters of the components, and the pins on each net"""
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        words = statement.split()

        # Section ends and headers stand at the start of a statement
        while words and words[0] in ("END", "COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = None if words[0] == "END" else words[0]
            words = words[2:]
        if not words:
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1]] = words[2]
        elif section == "NETS" and words[0] == "-":
            current = words[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            nets[current] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    masters = {name.replace("\\", ""): master for name, master in masters.items()}
    return masters, nets


def clock_network(masters, nets):
    """Tree cells below the clk port, clock gates, and registers behind the gates"""
    on_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            on_net[(instance, pin)] = net
    drives = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in ("Y", "GCLK"):
                drives[instance] = net

    start = [net for net, pins in nets.items() if ("PIN", "clk") in pins]
    if not start:
        raise Missing("no net on the clk port")
    tree, gates, behind = set(), set(), set()
    pending = [(net, False) for net in start]
    seen = set()
    while pending:
        net, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            master = masters.get(instance, "")
            if master.startswith("ICG") and pin == "CLK":
                gates.add(instance)
                if instance in drives:
                    pending.append((drives[instance], True))
            elif PASSING.match(master) and pin == "A":
                tree.add(instance)
                if instance in drives:
                    pending.append((drives[instance], gated))
            elif REGISTER.match(master) and pin == "CLK" and gated:
                behind.add(instance)
    registers = sum(1 for master in masters.values() if REGISTER.match(master))
    spares = sum(1 for name, master in masters.items() if REGISTER.match(master) and name.startswith("spare"))
    return len(tree), len(gates), len(behind), registers - spares


def flat_line(build, mode, corner, top="flathead_pme"):
    path = os.path.join(build, top, "flat", f"{mode}_{corner}.txt")
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"setup worst slack (\S+) ps, hold worst slack (\S+) ps", line)
            if match:
                return match.group(1), match.group(2)
    raise Missing(f"no slack line in {path}")


def tree_hold_buffers(build, level):
    """Buffers of the first hold repair after the tree, from the flow's log"""
    log = os.path.join(build, "orfs", "logs", "asap7", level, "base", "4_1_cts.log")
    if not os.path.isfile(log):
        raise Missing(f"no {log}")
    with open(log) as handle:
        for line in handle:
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                return f"{int(match.group(1)):,}"
    raise Missing(f"no hold repair line in {log}")


def spare_mix(masters):
    """Spare cells by type, tie cells apart"""
    counts = {}
    for instance, master in masters.items():
        if instance.startswith("spare_") and not master.startswith("TIE"):
            kind = master.split("_ASAP7")[0]
            counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        return "none"
    total = sum(counts.values())
    return f"{total:,}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))


def table(title, header, rows):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Print tables that compare two releases' builds, level by level.")
    parser.add_argument("--before", required=True, help="build folder of the earlier release")
    parser.add_argument("--after", required=True, help="build folder of the later release")
    parser.add_argument("--before-power", help="build folder whose runs measured the earlier release's power, if not --before")
    parser.add_argument("--names", nargs=2, default=("1.0", "1.1"), help="the two releases' names")
    parser.add_argument("--after-eco", action="store_true",
                        help="the later release is the ECO in the --after build: its lane and top runs and layouts")
    parser.add_argument("--before-eco", action="store_true",
                        help="the earlier release is the ECO in the --before build: its lane and top runs and layouts")
    arguments = parser.parse_args()
    builds = (arguments.before, arguments.after)
    first, second = arguments.names
    if arguments.after_eco and arguments.before_eco:
        print("release record: only one of the releases can be the ECO", file=sys.stderr)
        return 1
    eco_build = arguments.after if arguments.after_eco else arguments.before if arguments.before_eco else None
    # Both releases can stand in one build folder: spell the ECO's apart
    if eco_build and arguments.before == arguments.after:
        builds = (arguments.before, os.path.join(arguments.after, "."))
        eco_build = builds[1]

    def run_folder(build, level, folder):
        return ECO_RUNS.get(level, folder) if build == eco_build else folder

    def layout_folder(build, level):
        return ECO_LAYOUTS.get(level, level) if build == eco_build else level

    try:
        reports = {(build, level): read_report(build, run_folder(build, level, folder))
                   for build in builds for level, folder in LEVELS}
        networks = {(build, level): clock_network(*read_def(os.path.join(build, layout_folder(build, level), "final.def")))
                    for build in builds for level, _ in LEVELS}

        rows = []
        for level, _ in LEVELS:
            for build, name in zip(builds, (first, second)):
                report = reports[(build, level)]
                slacks = [figure(report, f"{kind}_slack_{mode}_{corner}_ns", 1e3)
                          for mode in ("func", "shift") for kind in ("setup", "hold") for corner in ("SS", "FF")]
                rows.append([f"``{level}`` {name}", report["verdict"], *slacks, figure(report, "ir_drop_pct", 1, 2)])
        table("Verdict, timing and IR drop",
              ["Level", "Verdict", "Setup func SS (ps)", "Setup func FF", "Hold func SS", "Hold func FF",
               "Setup shift SS", "Setup shift FF", "Hold shift SS", "Hold shift FF", "IR drop (%)"], rows)

        power_builds = (arguments.before_power or arguments.before, arguments.after)
        power_reports = {(build, level): read_report(build, run_folder(build, level, folder))
                         for build in power_builds for level, folder in LEVELS}
        rows = []
        for level, _ in LEVELS:
            for build, name in zip(power_builds, (first, second)):
                report = power_reports[(build, level)]
                rows.append([f"``{level}`` {name}", figure(report, "power_mw", 1, 2),
                             figure(report, "clock_power_mw", 1, 2), figure(report, "sequential_power_mw", 1, 2),
                             figure(report, "combinational_power_mw", 1, 2), figure(report, "macro_power_mw", 1, 2)])
        table("Power at line rate (mW)", ["Level", "Total", "Clock", "Sequential", "Combinational", "Macros"], rows)

        rows = []
        for level, _ in LEVELS:
            for build, name in zip(builds, (first, second)):
                report = reports[(build, level)]
                buffers, gates, behind, registers = networks[(build, level)]
                share = f"{100.0 * behind / registers:.1f}%" if registers else "-"
                rows.append([f"``{level}`` {name}", f"{int(report['figures']['placed_cells']):,}", f"{registers:,}",
                             str(gates), f"{behind:,} ({share})", str(buffers),
                             figure(report, "clock_latency_ns", 1e3), figure(report, "clock_skew_ns", 1e3)])
        table("Cells, clock gates and clock tree",
              ["Level", "Placed cells", "Registers", "Clock gates", "Registers behind a gate",
               "Tree buffers and inverters", "Insertion delay (ps)", "Skew (ps)"], rows)

        rows = []
        for level, _ in LEVELS:
            for build, name in zip(builds, (first, second)):
                report = reports[(build, level)]
                masters = read_def(os.path.join(build, layout_folder(build, level), "final.def"))[0]
                tree_repair = tree_hold_buffers(build, level)
                rows.append([f"``{level}`` {name}", tree_repair,
                             f"{sum(1 for instance in masters if instance.startswith('hold')):,}",
                             figure(report, "port_skew_ns", 1e3), spare_mix(masters)])
        table("Hold buffers, port skew and spares",
              ["Level", "Hold buffers after the tree", "Hold buffers in the layout", "Port skew (ps)",
               "Spare gates and flops"], rows)

        rows = []
        for mode in ("func", "shift"):
            for build, name in zip(builds, (first, second)):
                top = layout_folder(build, "flathead_pme")
                setup_ss, hold_ss = flat_line(build, mode, "SS", top)
                setup_ff, hold_ff = flat_line(build, mode, "FF", top)
                rows.append([f"``{mode}`` {name}", setup_ss, hold_ss, hold_ff])
        table("Flat timing (ps)", ["Mode and release", "Setup SS", "Hold SS", "Hold FF"], rows)
    except Missing as error:
        print(f"release record: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
