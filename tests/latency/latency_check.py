# Restore latency check

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
TOP_RTL = os.path.join("rtl", "top", "flathead_pme.sv")
LIMIT_CYCLES = 9
BENCH_FILES = ["pme_tb_pkg.sv", "pme_ring_master.sv", "pme_mac_source.sv", "pme_egress_sink.sv",
               "flathead_pme_tb.sv"]


def say(message):
    print(f"latency: {message}", flush=True)


def call_arguments(text, start):
    """Top-level arguments of the call whose opening parenthesis is at `start`"""
    depth = 0
    arguments = []
    current = start + 1
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                arguments.append(text[current:position].strip())
                return arguments, position
        elif text[position] == "," and depth == 1:
            arguments.append(text[current:position].strip())
            current = position + 1
    raise ValueError("unbalanced call")


def tighten(text, bound):
    """The top's RTL with the restore bound cut to `bound` cycles and a probe beside each check"""

    # Bound: the request `bound` cycles back, loaded in any of the cycles since
    request_terms = re.findall(r"\$past\(request, (\d+)\)", text)
    loaded_terms = sorted(int(k) for k in re.findall(r"\$past\(loaded, (\d+)\)", text))
    if request_terms != [str(LIMIT_CYCLES)] or loaded_terms != list(range(1, LIMIT_CYCLES)):
        raise ValueError("restore_in_time no longer has the expected form")
    text = text.replace(f"$past(request, {LIMIT_CYCLES})", f"$past(request, {bound})")
    for cycles in range(bound, LIMIT_CYCLES):
        text = re.sub(rf"\s*\|\|\s*\$past\(loaded, {cycles}\)", "", text)

    # Probe: cycles from each uncontended request to its load, by the check's own terms
    call = text.index("assert property (restore_in_time(")
    (request, loaded), end = call_arguments(text, text.index("(restore_in_time(", call) + len("(restore_in_time"))
    end = text.index(";", end)
    text = text[:end] + ' else $error("restore_in_time failed: lane %0d context %0d", lane, ctx)' + text[end:]
    end = text.index(";", end) + 1
    probe = f"""
      int probe_wait = -1;
      always @(posedge clk) begin
        if (!core_reset_n) begin
          probe_wait <= -1;
        end else if (probe_wait >= 0) begin
          if ({loaded}) begin
            $display("LATENCY lane %0d context %0d: %0d cycles", lane, ctx, probe_wait + 1);
            probe_wait <= -1;
          end else begin
            probe_wait <= probe_wait + 1;
          end
        end else if ({request}) begin
          probe_wait <= 0;
        end
      end
"""
    return text[:end] + probe + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Run one bench run with the restore bound tightened")
    parser.add_argument("work", help="scratch folder")
    parser.add_argument("--simulate", required=True, help="simulator command that runs flathead_pme_tb from work/files.f")
    parser.add_argument("--bound", type=int, default=5, help="tightened bound in cycles")
    parser.add_argument("--rtl", default=os.path.join(PROJECT, TOP_RTL), help="top RTL to copy")
    parser.add_argument("--bench", default=os.path.join(PROJECT, "tb"), help="testbench folder")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit's cells that the RTL instantiates")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Scratch copy of the top, the rest of the RTL in place
    with open(args.rtl) as handle:
        original = handle.read()
    try:
        tightened = tighten(original, args.bound)
    except ValueError as error:
        say(f"FAIL, {error}")
        return 1
    copy = os.path.join(work, "flathead_pme.sv")
    with open(copy, "w") as handle:
        handle.write(tightened)
    say(f"bound cut from {LIMIT_CYCLES} to {args.bound} cycles in {copy}")

    sources = [os.path.join("rtl", "lane", "pme_lane_pkg.sv")]
    for folder in ("common", "lane", "mask", "top"):
        names = sorted(os.listdir(os.path.join(PROJECT, "rtl", folder)))
        sources += [os.path.join("rtl", folder, name) for name in names
                    if name.endswith(".sv") and os.path.join("rtl", folder, name) not in sources]
    files = sorted(os.path.join(PROJECT, "tb", "models", name)
                   for name in os.listdir(os.path.join(PROJECT, "tb", "models")) if name.endswith(".v"))
    files += args.cells
    files += [copy if source == TOP_RTL else os.path.join(PROJECT, source) for source in sources]
    files += [os.path.join(args.bench, name) for name in BENCH_FILES]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # One bench run
    say(f"running: {args.simulate}")
    lines = []
    with open(os.path.join(work, "simulation.log"), "w") as log:
        process = subprocess.Popen(args.simulate, shell=True, cwd=PROJECT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if not re.search(r"LATENCY lane|restore_in_time failed", line):
                print(f"  {line}", end="", flush=True)
        status = process.wait()

    # Latencies against the assertion's failures
    latencies = [int(match.group(1)) for line in lines
                 if (match := re.match(r"LATENCY lane \d context \d: (\d+) cycles", line))]
    failures = sum(1 for line in lines if "restore_in_time failed: lane" in line)
    over_bound = sum(1 for value in latencies if value > args.bound)
    bench_passed = "BENCH PASS" in lines
    say(f"simulator exit {status}, bench {'passed' if bench_passed else 'did not pass'}")
    if not latencies:
        say("FAIL, no uncontended request in this run")
        return 1
    histogram = ", ".join(f"{cycles} cycles: {count}"
                          for cycles, count in sorted(collections.Counter(latencies).items()))
    say(f"{len(latencies)} uncontended requests loaded after {histogram}")
    say(f"uncontended latency {min(latencies)} to {max(latencies)} cycles, limit {LIMIT_CYCLES}")
    say(f"tightened check failed {failures} times, {over_bound} requests took longer than {args.bound} cycles")

    passed = bench_passed and failures > 0 and failures == over_bound and max(latencies) <= LIMIT_CYCLES
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
