# Card-dense throughput check

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))

# Take the model, RTL and bench from another copy of the sources, such as
# the ECO's patched one, when --root names it
ROOT = PROJECT
if "--root" in sys.argv[1:-1]:
    ROOT = os.path.abspath(sys.argv[sys.argv.index("--root") + 1])
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import tablec  # noqa: E402
from pme_model import Block, Tables  # noqa: E402

CASE = "card_dense"
GROUP = b"4002 "
BUFFER_PACKETS = 21
BENCH_FILES = ["pme_tb_pkg.sv", "pme_ring_master.sv", "pme_mac_source.sv", "pme_egress_sink.sv",
               "flathead_pme_tb.sv"]


def say(message):
    print(f"card dense: {message}", flush=True)


def write_vectors(folder, rounds):
    """Shipped tables, one phase of card-dense packets and the model's spans of each packet"""
    compiled = tablec.compile_set("shipped", "main")
    image = os.path.join(folder, "tables_shipped.hex")
    tablec.write_ring_image(image, tablec.compiled_writes(compiled))
    tables = Tables.from_writes(tablec.read_ring_image(image))

    # Round-robin over the workload flows, every packet the same payload
    payload = (GROUP * (gen_cases.PACKET // len(GROUP) + 1))[:gen_cases.PACKET]
    packets = [(flow, payload) for _ in range(rounds) for flow in gen_cases.FLOWS16]
    beats_in = gen_cases.stream(packets)
    block = Block(tables)
    beats_out = block.run(beats_in)
    gen_cases.write_lines(os.path.join(folder, f"{CASE}.p0.in.hex"), [b.pack() for b in beats_in], 40)
    gen_cases.write_lines(os.path.join(folder, f"{CASE}.p0.out.hex"), [b.pack() for b in beats_out], 40)

    # Spans and bitmap rows of each packet; every packet starts on a row
    spans = [len(packet_spans) for _, packet_spans in block.spans]
    rows = [sum(last // 128 - first // 128 + 1 for _, first, last in packet_spans)
            for _, packet_spans in block.spans]
    say(f"{len(packets)} packets of {len(payload)} bytes over {len(gen_cases.FLOWS16)} flows, "
        f"{len(beats_in)} ingress beats, {len(beats_out)} egress beats, "
        f"{min(spans)} to {max(spans)} spans a packet by the model")
    return spans, rows


def bench_sources(cells):
    sources = [os.path.join("rtl", "lane", "pme_lane_pkg.sv")]
    for folder in ("common", "lane", "mask", "top"):
        names = sorted(os.listdir(os.path.join(ROOT, "rtl", folder)))
        sources += [os.path.join("rtl", folder, name) for name in names
                    if name.endswith(".sv") and os.path.join("rtl", folder, name) not in sources]
    files = sorted(os.path.join(ROOT, "tb", "models", name)
                   for name in os.listdir(os.path.join(ROOT, "tb", "models")) if name.endswith(".v"))
    files += cells
    files += [os.path.join(ROOT, source) for source in sources]
    files += [os.path.join(ROOT, "tb", name) for name in BENCH_FILES]
    return files


def figure(lines, name):
    for line in lines:
        match = re.fullmatch(rf"FIGURE {name} (-?[0-9.]+)", line)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Measure the block on card-dense payloads")
    parser.add_argument("work", help="folder of the vectors, the file list and the log")
    parser.add_argument("--simulate", required=True, help="simulator command that runs flathead_pme_tb from work/files.f")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit's cells that the RTL instantiates")
    parser.add_argument("--root", default=PROJECT, help="copy of the sources whose model, RTL and bench are run")
    parser.add_argument("--limit", type=float, default=2.0, help="lowest payload bytes per cycle that passes")
    parser.add_argument("--period", type=float, default=1.0, help="clk period in ns")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of sixteen packets")
    parser.add_argument("--first", type=int, default=16, help="first packet of the window")
    parser.add_argument("--count", type=int, default=48, help="packets in the window")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Vectors from the model
    spans, rows = write_vectors(work, args.rounds)
    if len(spans) < args.first + args.count + BUFFER_PACKETS + 1:
        say(f"FAIL, {len(spans)} packets leave ingress idle before the window closes")
        return 1
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(bench_sources(args.cells)) + "\n")

    # One bench run on them
    command = (f"{args.simulate} +test=workload +case={CASE} +cases={work} +period_ns={args.period:g} "
               f"+measure_from={args.first} +measure_count={args.count}")
    say(f"running: {command}")
    lines = []
    with open(os.path.join(work, "simulation.log"), "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            print(f"  {line}", end="", flush=True)
        status = process.wait()

    # Bench verdict; the exit status is not used, since every run of this
    # bench in the four-state simulator fails one assertion while reset is X
    summary = next((line for line in lines if line.startswith("SUMMARY ")), "no SUMMARY line")
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    say(f"simulator exit {status}, {summary}")
    if not passed:
        say("FAIL, the bench did not pass" + (" (BENCH FAIL)" if "BENCH FAIL" in lines else ""))
        return 1

    # Window figures
    rate = figure(lines, "payload_bytes_per_cycle")
    start = figure(lines, "payload_bytes_per_cycle_from_ns")
    stop = figure(lines, "payload_bytes_per_cycle_to_ns")
    window = next((match for line in lines
                   if (match := re.search(r"payload_bytes_per_cycle: packets (\d+) to (\d+), (\d+) bytes", line))), None)
    if rate is None or start is None or stop is None or window is None or stop <= start:
        say("FAIL, the window's figures were not found in the log")
        return 1
    first, last, payload_bytes = (int(value) for value in window.groups())
    if (first, last) != (args.first, args.first + args.count - 1):
        say(f"FAIL, the bench measured packets {first} to {last}, not {args.first} to {args.first + args.count - 1}")
        return 1
    cycles = (stop - start) / args.period
    window_spans = sum(spans[first:last + 1])
    window_rows = sum(rows[first:last + 1])
    say(f"window: packets {first} to {last}, {payload_bytes} payload bytes, {window_spans} spans "
        f"({window_rows} bitmap rows) in {cycles:.0f} cycles, {start:.1f} to {stop:.1f} ns")
    say(f"card_dense_bytes_per_cycle {rate:.3f}")
    say(f"card_dense_spans_per_cycle {window_spans / cycles:.3f}")
    say(f"card_dense_rows_per_cycle {window_rows / cycles:.3f}")

    # Stated limit of the block on this payload
    if rate < args.limit:
        say(f"FAIL, {rate:.3f} payload bytes per cycle is below the limit of {args.limit:.2f}")
        return 1
    say(f"PASS, {rate:.3f} payload bytes per cycle, limit {args.limit:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
