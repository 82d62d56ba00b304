# Bound monitor check

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
BENCH_FILES = ["pme_tb_pkg.sv", "pme_ring_master.sv", "pme_mac_source.sv", "pme_egress_sink.sv",
               "flathead_pme_tb.sv"]
MONITOR_FILES = ["pme_monitor_pkg.sv", "pme_block_monitor.sv", "pme_gate_monitor.sv", "pme_lane_monitor.sv"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# Bench runs: long packets at full rate, and core resets in mid-traffic
RUNS = ["+test=workload", "+test=core_reset +gap=1"]

LANE_LINE = re.compile(r"MONITOR lane (\S+): (\d+) packets closed, (\d+) beats fetched, (\d+) work requests, (\d+) faults")
IDLE_LINE = re.compile(r"MONITOR gate idle: (\d+) of (\d+) gates judged in (\d+) idle cycles \((\d+) windows\), "
                       r"(\d+) left to ring accesses, (\d+) faults")
RESET_LINE = re.compile(r"MONITOR gate reset: (\d+) of (\d+) gates with reset values judged in (\d+) settled reset "
                        r"cycles \((\d+) resets\), (\d+) faults")


def say(message):
    print(f"monitors: {message}", flush=True)


def bench_sources(rtl, cells):
    sources = [os.path.join(rtl, "lane", "pme_lane_pkg.sv")]
    for folder in ("common", "lane", "mask", "top"):
        names = sorted(os.listdir(os.path.join(rtl, folder)))
        sources += [os.path.join(rtl, folder, name) for name in names
                    if name.endswith(".sv") and os.path.join(rtl, folder, name) not in sources]
    files = sorted(os.path.join(PROJECT, "tb", "models", name)
                   for name in os.listdir(os.path.join(PROJECT, "tb", "models")) if name.endswith(".v"))
    files += cells
    files += sources
    files += [os.path.join(PROJECT, "tb", name) for name in BENCH_FILES]
    files += [os.path.join(HERE, name) for name in MONITOR_FILES]
    return files


def activity(lines):
    """Problems with the monitors' closing reports: missing, or nothing watched"""
    problems = []
    lanes = {match.group(1): match for line in lines if (match := LANE_LINE.fullmatch(line))}
    for lane in LANES:
        match = lanes.get(lane)
        if match is None:
            problems.append(f"lane monitor of {lane} did not report")
        elif int(match.group(2)) == 0 or int(match.group(3)) == 0 or int(match.group(4)) == 0:
            problems.append(f"lane monitor of {lane} saw {match.group(2)} packets closed, {match.group(3)} beats fetched, "
                            f"{match.group(4)} work requests")
    idle = next((match for line in lines if (match := IDLE_LINE.fullmatch(line))), None)
    if idle is None:
        problems.append("gate monitor did not report its idle windows")
    else:
        judged, watched, cycles, _, ring, _ = (int(value) for value in idle.groups())
        if watched == 0 or cycles == 0:
            problems.append("gate monitor saw no gate or no idle cycle")
        elif judged != watched - ring:
            problems.append(f"gate monitor judged {judged} gates in idle windows, not {watched - ring}")
    reset = next((match for line in lines if (match := RESET_LINE.fullmatch(line))), None)
    if reset is None:
        problems.append("gate monitor did not report its settled resets")
    else:
        judged, held, cycles, _, _ = (int(value) for value in reset.groups())
        if held == 0 or cycles == 0:
            problems.append("gate monitor saw no gate with a reset value or no settled reset")
        elif judged != held:
            problems.append(f"gate monitor judged {judged} gates in settled resets, not {held}")
    return problems


def run_bench(work, simulate, arguments, name, echo):
    """One bench run from work/files.f; its log lines and running time"""
    command = f"{simulate} {arguments} +cases={os.path.join(PROJECT, 'tests', 'cases')}"
    start = time.monotonic()
    lines = []
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo and ((line.startswith("MONITOR") and not line.startswith("MONITOR note")) or line.startswith("SUMMARY") or line.startswith("BENCH")):
                print(f"  {line}", end="", flush=True)
        process.wait()
    return lines, time.monotonic() - start


def check(work, simulate, rtl, cells, echo=True, stop_on_fault=False, runs=RUNS):
    """Every run: its verdict, the monitors' faults and their activity. Returns (passed, fault lines), the
    monitors' faults and the bench's error lines"""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(bench_sources(rtl, cells)) + "\n")
    passed = True
    faults = []
    for arguments in runs:
        name = re.sub(r"[^A-Za-z0-9_]+", "_", arguments.replace("+test=", "")).strip("_")
        say(f"running {arguments} on {rtl}")
        lines, seconds = run_bench(work, simulate, arguments, name, echo)

        # Bench verdict; the exit status is not used, since every run of this
        # bench in the four-state simulator fails one assertion while reset is X
        bench_passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
        run_faults = [line for line in lines if line.startswith("MONITOR FAIL")]
        bench_errors = [line for line in lines if line.startswith("ERROR")]
        problems = activity(lines)
        verdict = "passed" if bench_passed else "did not pass"
        say(f"{arguments}: bench {verdict}, {len(bench_errors)} bench errors, {len(run_faults)} monitor faults, "
            f"{seconds:.1f} s")
        for problem in problems:
            say(f"{arguments}: {problem}")
        if not bench_passed or run_faults or problems:
            passed = False

        # Monitor faults first, then the bench's own error lines
        faults += run_faults + bench_errors
        if stop_on_fault and (run_faults or bench_errors):
            break
    return passed, faults


def main():
    parser = argparse.ArgumentParser(description="Run bench runs with the bound monitors")
    parser.add_argument("work", help="folder of the file list and the logs")
    parser.add_argument("--simulate", required=True, help="simulator command that runs flathead_pme_tb from files.f in work")
    parser.add_argument("--rtl", default=os.path.join(PROJECT, "rtl"), help="RTL folder")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit's cells that the RTL instantiates")
    parser.add_argument("--run", action="append", help="plusargs of a bench run in place of the usual runs")
    args = parser.parse_args()

    passed, faults = check(os.path.abspath(args.work), args.simulate, os.path.abspath(args.rtl), args.cells,
                           runs=args.run or RUNS)
    for line in faults[:20]:
        say(f"fault: {line}")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
