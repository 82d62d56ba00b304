# Bound monitor mutant test

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

import monitor_check

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))


def say(message):
    print(f"monitor mutants: {message}", flush=True)


def expectation(patch):
    """The Expect line in the patch's header, as a pattern"""
    with open(patch) as handle:
        for line in handle:
            if line.startswith("diff ") or line.startswith("--- "):
                break
            if line.startswith("Expect: "):
                return re.compile(line[len("Expect: "):].strip())
    return None


def runs(patch):
    """The bench runs that the patch's Run lines name, else the monitor check's own"""
    named = []
    with open(patch) as handle:
        for line in handle:
            if line.startswith("diff ") or line.startswith("--- "):
                break
            if line.startswith("Run: "):
                named.append(line[len("Run: "):].strip())
    return named or monitor_check.RUNS


def main():
    parser = argparse.ArgumentParser(description="Require the monitor check to fail on each mutant patch")
    parser.add_argument("work", help="folder of the mutated copies and their logs")
    parser.add_argument("--simulate", required=True, help="simulator command that runs flathead_pme_tb from files.f")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit's cells that the RTL instantiates")
    parser.add_argument("--patches", default=os.path.join(HERE, "mutants"), help="folder of the mutant patches")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    patches = sorted(glob.glob(os.path.join(args.patches, "*.patch")))
    if not patches:
        say(f"FAIL, no patch in {args.patches}")
        return 1

    # Each mutant on its own copy of rtl/
    results = []
    for patch in patches:
        name = os.path.splitext(os.path.basename(patch))[0]
        expected = expectation(patch)
        if expected is None:
            results.append((name, False, "no Expect line in the patch"))
            continue
        copy = os.path.join(work, name)
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        shutil.copytree(os.path.join(PROJECT, "rtl"), os.path.join(copy, "rtl"))
        with open(patch) as handle:
            applied = subprocess.run(["patch", "-p1", "-d", copy], stdin=handle, capture_output=True, text=True)
        if applied.returncode != 0:
            results.append((name, False, "patch does not apply: " + applied.stdout.strip().splitlines()[-1]))
            continue
        say(f"{name}: patched copy in {copy}")
        passed, faults = monitor_check.check(os.path.join(copy, "run"), args.simulate, os.path.join(copy, "rtl"),
                                             args.cells, echo=False, stop_on_fault=True, runs=runs(patch))
        matching = [line for line in faults if expected.search(line)]
        if passed:
            results.append((name, False, "monitor check passed"))
        elif not matching:
            first = faults[0] if faults else "no monitor fault"
            results.append((name, False, f"failed without the expected message, first: {first}"))
        else:
            results.append((name, True, matching[0]))

    # Unmutated RTL, on every run that a patch names
    clean_runs = []
    for patch in patches:
        clean_runs += [run for run in runs(patch) if run not in clean_runs]
    say("unmutated RTL")
    clean_passed, clean_faults = monitor_check.check(os.path.join(work, "unmutated"), args.simulate,
                                                     os.path.join(PROJECT, "rtl"), args.cells, echo=False,
                                                     runs=clean_runs)

    for name, caught, detail in results:
        say(f"{name}: {'caught' if caught else 'MISSED'}, {detail}")
    say(f"unmutated: {'passed' if clean_passed else 'FAILED'}"
        + (f", first fault: {clean_faults[0]}" if clean_faults else ""))
    caught = sum(1 for _, caught, _ in results if caught)
    passed = caught == len(results) and clean_passed
    say(f"{caught} of {len(results)} mutants caught, unmutated RTL {'passes' if clean_passed else 'fails'}")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
