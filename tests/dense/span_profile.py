# Span path profile

import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))

# Take the model, RTL and bench from another copy of the sources when --root names it
ROOT = PROJECT
if "--root" in sys.argv[1:-1]:
    ROOT = os.path.abspath(sys.argv[sys.argv.index("--root") + 1])
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import tablec  # noqa: E402
from pme_model import Block, Tables  # noqa: E402

BUFFER_PACKETS = 21
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
BENCH_FILES = ["pme_tb_pkg.sv", "pme_ring_master.sv", "pme_mac_source.sv", "pme_egress_sink.sv",
               "flathead_pme_tb.sv"]
CARD_GROUP = b"4002 "
DENSEST_PERIOD = b" 2444"
WINDOW = 32
WORKLOAD_SEED = 1000

# Combine unit actions, one a cycle
ACTIONS = ["idle", "hit", "take_empty", "take_own", "take_pointer", "row", "flush", "done", "wait_slot",
           "wait_turn"]
TAKES = ["take_empty", "take_own", "take_pointer"]

# Probe lines and the keys that each must carry
LINE = re.compile(r"PROBE (window|port|combine|return|lane) ((?:\S+=\S+ ?)+)")
KEYS = {
    "window": ["first", "last", "from_ns", "to_ns", "cycles"],
    "port": ["cycles", "writeback_read", "row_read", "write", "clear", "egress", "idle", "idle_empty",
             "idle_done", "wait_write", "wait_clear", "wait_egress", "faults"],
    "combine": ["lane", "cycles"] + ACTIONS + ["spans_in", "done_in", "faults"],
    "return": ["lane", "cycles", "sum", "hist"],
    "lane": ["name", "cycles", "issue", "end", "span_wait", "pending_wait", "no_byte", "credit_wait", "sum",
             "hist", "faults"],
}
TEXT_KEYS = {"name", "hist"}
REAL_KEYS = {"from_ns", "to_ns"}


class ProfileError(Exception):
    pass


def say(message):
    print(f"span profile: {message}", flush=True)


# Vectors

def card_dense_packets(rounds):
    payload = (CARD_GROUP * (gen_cases.PACKET // len(CARD_GROUP) + 1))[:gen_cases.PACKET]
    return [(flow, payload) for _ in range(rounds) for flow in gen_cases.FLOWS16]


def workload_packets(rounds):
    """The workload's text, cards across the packet ends of every second flow, for more rounds"""
    rng = random.Random(WORKLOAD_SEED)
    size = gen_cases.PACKET
    texts = {flow: gen_cases.filler_text(rng, rounds * size, [size * k for k in range(1, rounds)] if index % 2 else [])
             for index, flow in enumerate(gen_cases.FLOWS16)}
    return [(flow, texts[flow][k * size:(k + 1) * size]) for k in range(rounds) for flow in gen_cases.FLOWS16]


def densest_packets(rounds):
    """The densest payload of the pattern set, every packet starting at the period's space"""
    payload = (DENSEST_PERIOD * (gen_cases.PACKET // len(DENSEST_PERIOD) + 1))[:gen_cases.PACKET]
    return [(flow, payload) for _ in range(rounds) for flow in gen_cases.FLOWS16]


PAYLOADS = {"card_dense": card_dense_packets, "densest": densest_packets, "workload": workload_packets}


def write_vectors(folder, case, packets):
    """Shipped tables, one phase of the packets, and the model's spans, rows and window pieces of each packet"""
    compiled = tablec.compile_set("shipped", "main")
    image = os.path.join(folder, "tables_shipped.hex")
    tablec.write_ring_image(image, tablec.compiled_writes(compiled))
    tables = Tables.from_writes(tablec.read_ring_image(image))
    beats_in = gen_cases.stream(packets)
    block = Block(tables)
    beats_out = block.run(beats_in)
    gen_cases.write_lines(os.path.join(folder, f"{case}.p0.in.hex"), [b.pack() for b in beats_in], 40)
    gen_cases.write_lines(os.path.join(folder, f"{case}.p0.out.hex"), [b.pack() for b in beats_out], 40)
    spans = [len(packet_spans) for _, packet_spans in block.spans]
    rows = [sum(last // 128 - first // 128 + 1 for _, first, last in packet_spans)
            for _, packet_spans in block.spans]
    pieces = [sum(last // WINDOW - first // WINDOW + 1 for _, first, last in packet_spans)
              for _, packet_spans in block.spans]
    say(f"{len(packets)} packets, {len(beats_in)} ingress beats, {len(beats_out)} egress beats, "
        f"{min(spans)} to {max(spans)} spans a packet by the model")
    return spans, rows, pieces


def bench_sources(cells, probe):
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
    files += [probe]
    return files


# Log

def figure(lines, name):
    for line in lines:
        match = re.fullmatch(rf"FIGURE {name} (-?[0-9.]+)", line)
        if match:
            return float(match.group(1))
    return None


def parse_probe(lines):
    """Probe lines by kind; raises ProfileError on a fault, a bad line or a missing one"""
    faults = [line for line in lines if line.startswith("PROBE FAIL")]
    if faults:
        raise ProfileError(f"the probe printed {len(faults)} fault lines, first: {faults[0]}")
    found = {kind: [] for kind in KEYS}
    for line in lines:
        if not line.startswith("PROBE "):
            continue
        match = LINE.fullmatch(line.strip())
        if match is None:
            raise ProfileError(f"unparsable probe line: {line}")
        kind = match.group(1)
        fields = dict(pair.split("=", 1) for pair in match.group(2).split())
        if sorted(fields) != sorted(KEYS[kind]):
            raise ProfileError(f"probe {kind} line has keys {sorted(fields)}, not {sorted(KEYS[kind])}: {line}")
        values = {}
        for key, text in fields.items():
            try:
                if key in REAL_KEYS:
                    values[key] = float(text)
                elif key == "hist":
                    values[key] = [int(value) for value in text.split(",")]
                    if len(values[key]) != 9:
                        raise ValueError
                elif key in TEXT_KEYS:
                    values[key] = text
                else:
                    values[key] = int(text)
            except ValueError:
                raise ProfileError(f"probe {kind} line has a bad value of {key}: {line}") from None
        found[kind].append(values)

    if not any(found.values()):
        raise ProfileError("the probe printed nothing")
    for kind, count in (("window", 1), ("port", 1), ("combine", 4), ("return", 4), ("lane", 4)):
        if len(found[kind]) != count:
            raise ProfileError(f"{len(found[kind])} probe {kind} lines, not {count}")
    for kind in ("combine", "return"):
        if sorted(entry["lane"] for entry in found[kind]) != [0, 1, 2, 3]:
            raise ProfileError(f"the {kind} lines do not name lanes 0 to 3 once each")
    if sorted(entry["name"] for entry in found["lane"]) != LANES:
        raise ProfileError(f"the lane lines name {sorted(entry['name'] for entry in found['lane'])}, not {LANES}")
    return found


def check_totals(probe):
    """Every probe counted the window's cycles, every breakdown adds up to them, and the port's
    reads are the ones that the combine units were granted"""
    cycles = probe["window"][0]["cycles"]
    if cycles <= 0:
        raise ProfileError("the window holds no cycles")
    port = probe["port"][0]
    combine = probe["combine"]
    problems = []
    entries = [("port", port)] + [(f"combine {e['lane']}", e) for e in combine] + \
              [(f"return {e['lane']}", e) for e in probe["return"]] + \
              [(f"lane {e['name']}", e) for e in probe["lane"]]
    for name, entry in entries:
        if entry["cycles"] != cycles:
            problems.append(f"{name} counted {entry['cycles']} cycles, the window {cycles}")
    uses = sum(port[key] for key in ("writeback_read", "row_read", "write", "clear", "egress", "idle"))
    if uses != cycles:
        problems.append(f"port uses add up to {uses} cycles, not {cycles}")
    if port["idle_empty"] + port["idle_done"] != port["idle"]:
        problems.append("idle port cycles do not split into empty and done")
    if abs(port["write"] - port["writeback_read"] - port["row_read"]) > 2:
        problems.append(f"the port wrote {port['write']} rows after {port['writeback_read'] + port['row_read']} reads")
    for entry in combine:
        actions = sum(entry[key] for key in ACTIONS)
        if actions != cycles:
            problems.append(f"combine {entry['lane']} actions add up to {actions} cycles, not {cycles}")
    writebacks = sum(entry["take_own"] + entry["take_pointer"] + entry["flush"] for entry in combine)
    if writebacks != port["writeback_read"]:
        problems.append(f"the combine units were granted {writebacks} write-backs, the port read {port['writeback_read']}")
    rows = sum(entry["row"] for entry in combine)
    if rows != port["row_read"]:
        problems.append(f"the combine units were granted {rows} whole rows, the port read {port['row_read']}")
    if port["writeback_read"] + port["row_read"] == 0 or sum(entry["spans_in"] for entry in combine) == 0:
        problems.append("the port saw no span")
    for name, entry in entries:
        if "hist" not in entry:
            continue
        if sum(entry["hist"]) != cycles:
            problems.append(f"{name} histogram holds {sum(entry['hist'])} cycles, not {cycles}")
        if sum(count * bin for bin, count in enumerate(entry["hist"])) != entry["sum"]:
            problems.append(f"{name} histogram does not match its sum")
    for entry in probe["lane"]:
        parts = entry["issue"] + entry["end"] + entry["span_wait"] + entry["pending_wait"] + entry["no_byte"]
        if parts != cycles:
            problems.append(f"lane {entry['name']} issue slots add up to {parts}, not {cycles}")
        if entry["issue"] == 0:
            problems.append(f"lane {entry['name']} issued no byte")
    if problems:
        raise ProfileError("; ".join(problems))


def check_window(lines, probe, first, count, period):
    """The bench and the probe measured the window that was asked for, over the same cycles"""
    rate = figure(lines, "payload_bytes_per_cycle")
    start = figure(lines, "payload_bytes_per_cycle_from_ns")
    stop = figure(lines, "payload_bytes_per_cycle_to_ns")
    window = next((match for line in lines
                   if (match := re.search(r"payload_bytes_per_cycle: packets (\d+) to (\d+), (\d+) bytes", line))), None)
    if rate is None or start is None or stop is None or window is None or stop <= start:
        raise ProfileError("the bench's window figures were not found in the log")
    bench_first, bench_last, payload_bytes = (int(value) for value in window.groups())
    if (bench_first, bench_last) != (first, first + count - 1):
        raise ProfileError(f"the bench measured packets {bench_first} to {bench_last}, "
                           f"not {first} to {first + count - 1}")
    own = probe["window"][0]
    if (own["first"], own["last"]) != (first, first + count - 1):
        raise ProfileError(f"the probe measured packets {own['first']} to {own['last']}, "
                           f"not {first} to {first + count - 1}")
    if abs(own["from_ns"] - start) > 0.05 or abs(own["to_ns"] - stop) > 0.05:
        raise ProfileError(f"the probe's window ({own['from_ns']:.1f} to {own['to_ns']:.1f} ns) is not the bench's "
                           f"({start:.1f} to {stop:.1f} ns)")
    cycles = round((stop - start) / period)
    if own["cycles"] != cycles:
        raise ProfileError(f"the probe counted {own['cycles']} cycles in a window of {cycles}")
    return rate, payload_bytes


# Report

def figures(probe, rate, payload_bytes, model):
    """Named figures of one run, in the order of the report"""
    cycles = probe["window"][0]["cycles"]
    port = probe["port"][0]
    combine = sorted(probe["combine"], key=lambda e: e["lane"])
    values = [("window_cycles", cycles), ("payload_bytes", payload_bytes), ("bytes_per_cycle", rate)]
    for key in ("writeback_read", "row_read", "write", "clear", "egress", "idle", "idle_empty"):
        values.append((f"port_{key}_share", port[key] / cycles))
    wait = port["wait_write"] + port["wait_clear"] + port["wait_egress"]
    values.append(("port_wait_share", wait / cycles))
    for key in ("wait_write", "wait_clear", "wait_egress"):
        values.append((f"port_{key}_share", port[key] / cycles))
    blocks = payload_bytes / WINDOW
    writebacks = sum(entry["take_own"] + entry["take_pointer"] + entry["flush"] for entry in combine)
    values.append(("writebacks_per_32_bytes", writebacks / blocks))
    values.append(("rows_per_32_bytes", port["row_read"] / blocks))
    values.append(("spans_per_cycle", sum(entry["spans_in"] for entry in combine) / cycles))
    values.append(("done_records", sum(entry["done_in"] for entry in combine)))
    values.append(("model_spans_per_byte", model[0] / payload_bytes))
    values.append(("model_pieces_per_byte", model[2] / payload_bytes))
    values.append(("model_rows_per_byte", model[1] / payload_bytes))
    for entry in combine:
        lane = entry["lane"]
        for key in ACTIONS + ["spans_in", "done_in"]:
            values.append((f"combine{lane}_{key}", entry[key]))
        pieces = entry["hit"] + sum(entry[key] for key in TAKES)
        values.append((f"combine{lane}_hit_share_of_pieces", entry["hit"] / pieces if pieces else 0.0))
        values.append((f"combine{lane}_wait_share", (entry["wait_slot"] + entry["wait_turn"]) / cycles))
    for entry in sorted(probe["return"], key=lambda e: e["lane"]):
        lane = entry["lane"]
        values.append((f"return{lane}_mean", entry["sum"] / cycles))
        values.append((f"return{lane}_full_share", entry["hist"][8] / cycles))
        values.append((f"return{lane}_hist", ",".join(str(count) for count in entry["hist"])))
    for entry in sorted(probe["lane"], key=lambda e: e["name"]):
        lane = entry["name"].removeprefix("u_")
        values.append((f"{lane}_queue_mean", entry["sum"] / cycles))
        values.append((f"{lane}_queue_hist", ",".join(str(count) for count in entry["hist"])))
        for key in ("issue", "span_wait", "pending_wait", "no_byte", "credit_wait"):
            values.append((f"{lane}_{key}_share", entry[key] / cycles))
    return values


def table(probe, payload, payload_bytes):
    """Plain-text table of the port, the combine units, the queues and the lanes"""
    cycles = probe["window"][0]["cycles"]
    port = probe["port"][0]
    rows = [f"bitmap port, {payload}, {cycles} cycles, {payload_bytes} payload bytes",
            f"  {'use':<34}{'cycles':>8}{'share':>8}"]
    for label, key in (("write-back read", "writeback_read"), ("whole-row read", "row_read"),
                       ("write", "write"), ("region clear", "clear"), ("egress read", "egress"),
                       ("idle", "idle"), ("  idle, no record", "idle_empty"),
                       ("  idle, packet-done record", "idle_done"),
                       ("request waiting, slot to a write", "wait_write"),
                       ("request waiting, slot to a clear", "wait_clear"),
                       ("request waiting, slot to egress", "wait_egress")):
        rows.append(f"  {label:<34}{port[key]:>8}{port[key] / cycles:>8.3f}")
    rows.append("")
    rows.append(f"  {'unit':<10}" + "".join(f"{key:>13}" for key in ACTIONS[1:]) + f"{'spans in':>10}")
    for entry in sorted(probe["combine"], key=lambda e: e["lane"]):
        rows.append(f"  {'combine' + str(entry['lane']):<10}" + "".join(f"{entry[key]:>13}" for key in ACTIONS[1:])
                    + f"{entry['spans_in']:>10}")
    rows.append("")
    rows.append(f"  {'queue':<10}{'mean':>6}  histogram of count 0..8 (cycles)")
    for entry in sorted(probe["return"], key=lambda e: e["lane"]):
        rows.append(f"  {'return' + str(entry['lane']):<10}{entry['sum'] / cycles:>6.2f}  "
                    + " ".join(f"{count:>6}" for count in entry["hist"]))
    for entry in sorted(probe["lane"], key=lambda e: e["name"]):
        rows.append(f"  {entry['name'].removeprefix('u_'):<10}{entry['sum'] / cycles:>6.2f}  "
                    + " ".join(f"{count:>6}" for count in entry["hist"]))
    rows.append("")
    rows.append(f"  {'lane':<10}{'issue':>8}{'span wait':>11}{'pending':>9}{'no byte':>9}{'end':>6}{'no credit':>11}")
    for entry in sorted(probe["lane"], key=lambda e: e["name"]):
        rows.append(f"  {entry['name'].removeprefix('u_'):<10}{entry['issue'] / cycles:>8.3f}"
                    f"{entry['span_wait'] / cycles:>11.3f}{entry['pending_wait'] / cycles:>9.3f}"
                    f"{entry['no_byte'] / cycles:>9.3f}{entry['end'] / cycles:>6.3f}{entry['credit_wait'] / cycles:>11.3f}")
    return rows


# Run

def run_bench(work, command):
    lines = []
    with open(os.path.join(work, "simulation.log"), "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("PROBE", "FIGURE", "SUMMARY", "BENCH", "ERROR")):
                print(f"  {line}", end="", flush=True)
        status = process.wait()
    return lines, status


def main():
    parser = argparse.ArgumentParser(description="Profile the span path in the card-dense, densest or workload run")
    parser.add_argument("work", help="folder of the vectors, the file list, the log and the figures")
    parser.add_argument("--payload", choices=sorted(PAYLOADS), default="card_dense")
    parser.add_argument("--simulate", help="simulator command that runs flathead_pme_tb from work/files.f")
    parser.add_argument("--log", help="judge this simulation log instead of running the bench")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit's cells that the RTL instantiates")
    parser.add_argument("--root", default=PROJECT, help="copy of the sources whose model, RTL and bench are run")
    parser.add_argument("--probe", default=os.path.join(HERE, "pme_span_probe.sv"), help="probe source with its binds")
    parser.add_argument("--period", type=float, default=1.0, help="clk period in ns")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of sixteen packets")
    parser.add_argument("--first", type=int, default=16, help="first packet of the window")
    parser.add_argument("--count", type=int, default=48, help="packets in the window")
    args = parser.parse_args()
    if not args.simulate and not args.log:
        parser.error("give --simulate or --log")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    case = f"profile_{args.payload}"

    # Vectors from the model
    say(f"writing {args.rounds} rounds of the {args.payload} payload")
    spans, rows, pieces = write_vectors(work, case, PAYLOADS[args.payload](args.rounds))
    if len(spans) < args.first + args.count + BUFFER_PACKETS + 1:
        say(f"FAIL, {len(spans)} packets leave ingress idle before the window closes")
        return 1
    window = slice(args.first, args.first + args.count)
    model = (sum(spans[window]), sum(rows[window]), sum(pieces[window]))

    # One bench run with the probes bound, or a log from one
    if args.log:
        say(f"reading {args.log}")
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    else:
        with open(os.path.join(work, "files.f"), "w") as handle:
            handle.write("\n".join(bench_sources(args.cells, os.path.abspath(args.probe))) + "\n")
        command = (f"{args.simulate} +test=workload +case={case} +cases={work} +period_ns={args.period:g} "
                   f"+measure_from={args.first} +measure_count={args.count}")
        say(f"running: {command}")
        lines, status = run_bench(work, command)
        say(f"simulator exit {status}")

    # Bench verdict; the exit status is not used, since every run of this
    # bench in the four-state simulator fails one assertion while reset is X
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        for line in lines[-5:]:
            say(f"log: {line}")
        say("FAIL, the bench did not pass" + (" (BENCH FAIL)" if "BENCH FAIL" in lines else " (no verdict)"))
        return 1

    # Probe figures over the bench's window
    try:
        probe = parse_probe(lines)
        check_totals(probe)
        rate, payload_bytes = check_window(lines, probe, args.first, args.count, args.period)
    except ProfileError as error:
        say(f"FAIL, {error}")
        return 1

    for row in table(probe, args.payload, payload_bytes):
        print(row, flush=True)
    values = figures(probe, rate, payload_bytes, model)
    with open(os.path.join(work, "figures.txt"), "w") as handle:
        for name, value in values:
            text = f"{value:.4f}" if isinstance(value, float) else str(value)
            line = f"SPAN_PROFILE {args.payload} {name} {text}"
            handle.write(line + "\n")
            print(line, flush=True)
    say(f"PASS, {args.payload}: {rate:.3f} payload bytes per cycle over packets {args.first} to "
        f"{args.first + args.count - 1}, figures in {os.path.join(work, 'figures.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
