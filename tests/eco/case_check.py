# ECO bench cases, each alone

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))


def say(message):
    print(f"eco cases: {message}", flush=True)


def design_files(path, key):
    """RTL or bench files of a design description, as absolute paths"""
    with open(os.path.join(PROJECT, path)) as handle:
        design = json.load(handle)
    files = design["files"] if key == "rtl" else design["bench"]["files"]
    return [os.path.join(PROJECT, name) for name in files]


def verdict(lines, status):
    """BENCH PASS, BENCH FAIL on egress mismatches alone, or another ending, from a run's log"""
    summary = next((line for line in lines if line.startswith("SUMMARY ")), "")
    counts = re.search(r"(\d+) ingress beats, (\d+) egress beats.*, (\d+) mismatched beats, (\d+) errors", summary)
    if not counts:
        return "broken", "no SUMMARY line"
    ingress, egress, mismatched, errors = (int(value) for value in counts.groups())
    described = f"ingress beats {ingress}, mismatched egress beats {mismatched} of {egress}, errors {errors}"
    if ingress == 0:
        return "broken", f"no ingress beat, {described}"
    if status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines:
        return "pass", f"BENCH PASS, {described}"
    if "BENCH FAIL" not in lines:
        return "broken", f"simulator exit {status} without BENCH PASS or BENCH FAIL"

    # A failure counts only when every error is an egress mismatch
    others = [line for line in lines if line.startswith("ERROR") and not re.match(r"ERROR \[[^]]*\] egress: ", line)]
    if mismatched == 0 or others:
        reason = others[0] if others else "no mismatched beat"
        return "broken", f"BENCH FAIL for another reason ({reason}), {described}"
    return "fail", f"BENCH FAIL, {described}"


def main():
    parser = argparse.ArgumentParser(description="Run each case alone on two RTL versions")
    parser.add_argument("work", help="scratch folder")
    parser.add_argument("--simulate", required=True, help="simulator command that runs flathead_pme_tb from files.f in its folder")
    parser.add_argument("--cases", required=True, help="folder of the vectors")
    parser.add_argument("--bench", required=True, help="design description whose bench files are used on both sides")
    parser.add_argument("--models", required=True, help="folder of the memory models")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit's cells that the RTL instantiates")
    parser.add_argument("--fail", required=True, help="design description whose RTL must fail every case")
    parser.add_argument("--pass", dest="passing", required=True, help="design description whose RTL must pass every case")
    parser.add_argument("--case", action="append", default=[], help="RUN:CASE, the bench run that plays the case")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    cases = os.path.abspath(args.cases)

    # Check the inputs before any run
    if not args.case:
        say("FAIL, no case given")
        return 1
    missing = []
    for entry in args.case:
        if ":" not in entry:
            say(f"FAIL, {entry} is not RUN:CASE")
            return 1
        name = entry.split(":", 1)[1]
        missing += [f"{name}.p0.{direction}.hex" for direction in ("in", "out")
                    if not os.path.isfile(os.path.join(cases, f"{name}.p0.{direction}.hex"))]
    if missing:
        say(f"FAIL, missing in {os.path.relpath(cases, PROJECT)}: {', '.join(missing)}")
        return 1
    try:
        bench = design_files(args.bench, "bench")
        sides = [("fail", design_files(args.fail, "rtl")), ("pass", design_files(args.passing, "rtl"))]
    except (OSError, KeyError, ValueError) as error:
        say(f"FAIL, design description not read: {error}")
        return 1
    models = sorted(os.path.join(args.models, name) for name in os.listdir(args.models) if name.endswith(".v"))
    say(f"{len(args.case)} cases from {os.path.relpath(cases, PROJECT)}, each run on two RTL versions")

    # One run for each case and side
    results = []
    for wanted, rtl in sides:
        label = os.path.relpath(rtl[0], PROJECT).split("rtl/")[0] + "rtl"
        for entry in args.case:
            run, name = entry.split(":", 1)
            folder = os.path.join(work, wanted, name)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "files.f"), "w") as handle:
                handle.write("\n".join(models + args.cells + rtl + bench) + "\n")
            command = f"{args.simulate} +test={run} +case={name} +cases={cases}"
            process = subprocess.run(command, shell=True, cwd=folder, stdout=subprocess.PIPE,
                                     stderr=subprocess.STDOUT, text=True)
            with open(os.path.join(folder, "simulation.log"), "w") as log:
                log.write(process.stdout)
            lines = [line.rstrip() for line in process.stdout.splitlines()]
            outcome, detail = verdict(lines, process.returncode)
            good = outcome == wanted
            say(f"{name} (+test={run}) on {label}: {detail}; {wanted.upper()} required, "
                f"{'as required' if good else 'NOT as required'}")
            results.append(good)

    passed = all(results)
    say(f"{sum(results)} of {len(results)} runs as required, logs in {os.path.relpath(work, PROJECT)}")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
