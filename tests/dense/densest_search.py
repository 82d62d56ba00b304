# Densest payload search

import argparse
import multiprocessing
import os
import random
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(PROJECT, "model"))

import patterns  # noqa: E402
import tablec  # noqa: E402
from pme_model import GUARD, OPEN_AT_END, Beat, Block, Context, FlowState, Tables, scan_packet  # noqa: E402

PACKET = 1500
WINDOW = 32
ROW = 128
ENTRIES = 4
DIGIT = "D"
SEPARATOR = " "
OTHER = "x"
CASES = os.path.join(PROJECT, "tests", "cases")

# The shipped set with cards opening at 0 and 1 as well. On payloads whose
# every digit is 0, each group start then opens both kinds and every card
# reading passes Luhn, which bounds what any digits can give on that shape.
patterns.PATTERN_SETS["densest_oracle"] = (dict(patterns.CARD, first_digits="0123456"), patterns.IDENTIFIER)

TABLES = {}


def say(message):
    print(f"densest: {message}", flush=True)


def load_tables():
    if not TABLES:
        TABLES["shipped"] = Tables.from_compiled(tablec.compile_set("shipped", "main"))
        TABLES["oracle"] = Tables.from_compiled(tablec.compile_set("densest_oracle", "main"))
    return TABLES


# Figures of one packet's spans

def window_pieces(first, last):
    return last // WINDOW - first // WINDOW + 1


def write_backs(spans):
    """Allocations of a four-entry window store fed in emission order, oldest out first."""
    held = []
    count = 0
    for _, first, last in spans:
        for window in range(first // WINDOW, last // WINDOW + 1):
            if window in held:
                continue
            if len(held) == ENTRIES:
                held.pop(0)
            held.append(window)
            count += 1
    return count


def shared_write_backs(scanned, contexts=4):
    """Allocations of one store that a lane's contexts share, one byte each in turn.

    Packets go to the contexts in rotation and each context starts a quarter
    packet after the one before it. A packet's end frees its entries.
    """
    events = []
    clock = [index * scanned[0][2] // contexts for index in range(contexts)]
    for number, (spans, emitted, length) in enumerate(scanned):
        context = number % contexts
        for order, ((_, first, last), address) in enumerate(zip(spans, emitted)):
            time = contexts * (clock[context] + address) + context
            for window in range(first // WINDOW, last // WINDOW + 1):
                events.append((time, 0, number, order, window))
        events.append((contexts * (clock[context] + length - 1) + context, 1, number, 0, None))
        clock[context] += length
    held = []
    count = 0
    for _, finish, number, _, window in sorted(events):
        if finish:
            held = [entry for entry in held if entry[0] != number]
            continue
        if (number, window) in held:
            continue
        if len(held) == ENTRIES:
            held.pop(0)
        held.append((number, window))
        count += 1
    return count


def figures(spans):
    return {
        "spans": len(spans),
        "pieces": sum(window_pieces(first, last) for _, first, last in spans),
        "writebacks": write_backs(spans),
        "rows": sum(last // ROW - first // ROW + 1 for _, first, last in spans),
    }


def add(total, part):
    for key, value in part.items():
        total[key] = total.get(key, 0) + value
    return total


def per_byte(total):
    return {key: total[key] / total["bytes"] for key in ("spans", "pieces", "writebacks", "rows")}


# Periodic payloads

def payload_of(unit, length):
    return (unit * (length // len(unit) + 1))[:length]


def steady_figures(tables, unit, length, packets=3):
    """One flow sends the same packet again and again; every packet but the first counts."""
    payload = payload_of(unit, length)
    saved = FlowState()
    total = {"bytes": 0}
    for index in range(packets):
        spans, saved, _ = scan_packet(tables, saved, payload)
        if index:
            add(total, figures(spans))
            total["bytes"] += len(payload)
    return per_byte(total)


def shapes(longest):
    """Primitive necklaces over digit, separator and other byte, no two non-digits adjacent.

    Two non-digits in a row end every candidate as one does, so such shapes
    only add bytes. A space stands for both separators, which the pattern set
    treats alike.
    """
    found = []
    for period in range(1, longest + 1):
        seen = set()

        def extend(prefix):
            if len(prefix) == period:
                text = "".join(prefix)
                if DIGIT not in text or (text[0] != DIGIT and text[-1] != DIGIT):
                    return
                rotations = [text[i:] + text[:i] for i in range(period)]
                if text != min(rotations) or text in seen:
                    return
                if any(rotations[i] == text for i in range(1, period)):
                    return
                seen.add(text)
                found.append(text)
                return
            for symbol in (DIGIT, SEPARATOR, OTHER):
                if symbol != DIGIT and prefix and prefix[-1] != DIGIT:
                    continue
                extend(prefix + [symbol])

        extend([])
    return found


def oracle_score(job):
    shape, length = job
    tables = load_tables()["oracle"]
    unit = shape.replace(DIGIT, "0").encode()
    return shape, steady_figures(tables, unit, length)


def fill(shape, digits):
    values = iter(digits)
    return "".join(str(next(values)) if symbol == DIGIT else symbol for symbol in shape).encode()


def digit_search(job):
    """Coordinate ascent on the digit values of one shape, from several starts."""
    shape, length, target, stop, seed = job
    tables = load_tables()["shipped"]
    positions = shape.count(DIGIT)
    rng = random.Random(seed)
    other = "writebacks" if target == "spans" else "spans"

    def score(digits):
        result = steady_figures(tables, fill(shape, digits), length)
        return (round(result[target], 9), round(result[other], 9)), result

    starts = [[4] * positions, [4] + [0] * (positions - 1)]
    starts += [[rng.randint(0, 9) for _ in range(positions)] for _ in range(2)]
    best_key, best_result, best_digits = None, None, None
    evaluations = 0
    for start in starts:
        digits = list(start)
        key, result = score(digits)
        evaluations += 1
        for _ in range(3):
            improved = False
            for index in range(positions):
                for value in range(10):
                    if value == digits[index]:
                        continue
                    trial = digits[:index] + [value] + digits[index + 1:]
                    trial_key, trial_result = score(trial)
                    evaluations += 1
                    if trial_key > key:
                        digits, key, result, improved = trial, trial_key, trial_result, True
            if not improved or key[0] >= stop - 1e-9:
                break
        if best_key is None or key > best_key:
            best_key, best_result, best_digits = key, result, digits
        if best_key[0] >= stop - 1e-9:
            break
    return shape, fill(shape, best_digits), best_result, evaluations


# Full-size verification with the block model

def emission(tables, saved, payload):
    """Spans of one packet with the byte address at which each left the context."""
    context = Context(tables, saved)
    emitted = []
    for address, byte in enumerate(payload):
        context.byte(address, byte)
        emitted += [address] * (len(context.spans) - len(emitted))
    following = context.end(len(payload) - 1)
    emitted += [len(payload) - 1] * (len(context.spans) - len(emitted))
    return context.spans, following, emitted


def block_figures(tables, packets, skip=0):
    """Figures over a list of (flow, payload) after the first skip packets, with the lag of
    slot spans and a cross-check of the spans against the block model."""
    block = Block(tables)
    saved = {}
    total = {"bytes": 0}
    most = {"spans": 0.0, "writebacks": 0.0}
    lag = 0
    scanned = []
    for index, (flow, payload) in enumerate(packets):
        block.scan(flow, payload)
        spans, saved[flow], emitted = emission(tables, saved.get(flow, FlowState()), payload)
        if spans != block.spans[-1][1]:
            raise RuntimeError(f"flow {flow}: spans differ between the block and the context")
        if index < skip:
            continue
        scanned.append((spans, emitted, len(payload)))
        part = figures(spans)
        add(total, part)
        total["bytes"] += len(payload)
        for key in most:
            most[key] = max(most[key], part[key] / len(payload))
        for (kind, first, _), address in zip(spans, emitted):
            if kind not in (GUARD, OPEN_AT_END):
                lag = max(lag, address - first)
    result = per_byte(total)
    result["shared"] = shared_write_backs(scanned) / total["bytes"]
    return result, most, lag, len(packets) - skip


def periodic_packets(unit, rounds=5):
    payload = payload_of(unit, PACKET)
    return [(0, payload)] * rounds


def case_packets(name):
    path = os.path.join(CASES, f"{name}.in.hex")
    with open(path) as handle:
        beats = [Beat.unpack(int(line, 16)) for line in handle if line.strip()]
    return Block(None).take(beats)


def line_of(name, unit, result, most, lag, packets):
    text = (f"spans_per_byte={result['spans']:.4f} pieces_per_byte={result['pieces']:.4f} "
            f"writebacks_per_byte={result['writebacks']:.4f} rows_per_byte={result['rows']:.4f} "
            f"shared_writebacks_per_byte={result['shared']:.4f} "
            f"max_packet_spans_per_byte={most['spans']:.4f} max_packet_writebacks_per_byte={most['writebacks']:.4f} "
            f"max_slot_span_lag={lag} packets={packets}")
    if unit is not None:
        text = f"payload={unit.decode()!r} period={len(unit)} " + text
    return f"{name} {text}"


# Log check

REQUIRED = ("DENSEST search", "DENSEST A ", "DENSEST C ", "DENSEST bound ", "DENSEST reference workload ",
            "DENSEST reference card_dense ", "DENSEST reference span_dense ", "DENSEST complete")


def check(log):
    if not os.path.exists(log):
        print(f"densest check: FAIL, no log {log}")
        return 1
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    missing = [key for key in REQUIRED if not any(line.startswith(key) for line in lines)]
    if missing:
        print("densest check: FAIL, missing " + ", ".join(repr(key.strip()) for key in missing))
        return 1
    for line in lines:
        if line.startswith(("DENSEST A ", "DENSEST C ", "DENSEST reference ")):
            values = dict(re.findall(r"(\w+)=([0-9.]+)(?=\s|$)", line))
            needed = ("spans_per_byte", "pieces_per_byte", "writebacks_per_byte", "rows_per_byte")
            if not all(key in values for key in needed) or "packets" not in values:
                print(f"densest check: FAIL, unparsed figures in: {line}")
                return 1
    bound = dict(re.findall(r"(\w+)=([0-9.]+)", next(line for line in lines if line.startswith("DENSEST bound "))))
    for line in lines:
        if line.startswith(("DENSEST A ", "DENSEST C ")):
            values = dict(re.findall(r"(\w+)=([0-9.]+)", line))
            if float(values["max_packet_spans_per_byte"]) > float(bound["spans_per_byte"]) + 1e-9 or \
                    float(values["max_packet_writebacks_per_byte"]) > float(bound["writebacks_per_byte"]) + 1e-9:
                print(f"densest check: FAIL, a verified figure exceeds the bound: {line}")
                return 1
    print("densest check: PASS, search complete and verified figures present")
    return 0


# Search

def main():
    parser = argparse.ArgumentParser(description="Search short periodic payloads for the densest span load")
    parser.add_argument("--out", help="folder for the log")
    parser.add_argument("--check", metavar="LOG", help="only check a log of an earlier run")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--period", type=int, default=16, help="longest period searched")
    parser.add_argument("--length", type=int, default=320, help="packet length while searching")
    parser.add_argument("--shapes", type=int, default=48, help="most shapes given a digit search for each score")
    parser.add_argument("--finalists", type=int, default=8, help="best of each score verified at 1,500 bytes")
    args = parser.parse_args()
    if args.check:
        return check(args.check)

    log_path = os.path.join(args.out or ".", "densest_search.log")
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    log = open(log_path, "w")

    def emit(line):
        print(line, flush=True)
        log.write(line + "\n")
        log.flush()

    began = time.time()
    tables = load_tables()
    if args.period < 1 or args.length < 2 * WINDOW:
        say(f"FAIL, nothing to search with period {args.period} and length {args.length}")
        return 1

    # Bound every shape with the oracle tables
    every = shapes(args.period)
    say(f"{len(every)} shapes of period 1 to {args.period}, packets of {args.length} bytes while searching")
    bounds = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for done, (shape, result) in enumerate(pool.imap_unordered(
                oracle_score, [(shape, args.length) for shape in every], chunksize=64), 1):
            bounds[shape] = result
            if done % 5000 == 0 or done == len(every):
                say(f"oracle: {done} of {len(every)} shapes")
    by_spans = sorted(every, key=lambda s: (-bounds[s]["spans"], -bounds[s]["writebacks"], len(s), s))
    by_writebacks = sorted(every, key=lambda s: (-bounds[s]["writebacks"], -bounds[s]["spans"], len(s), s))
    for name, order in (("spans", by_spans), ("writebacks", by_writebacks)):
        say(f"oracle top by {name}:")
        for shape in order[:8]:
            say(f"  {shape!r:16} spans {bounds[shape]['spans']:.4f} writebacks {bounds[shape]['writebacks']:.4f}")

    # Digit values for the shapes whose bound can beat the best found
    found = {}
    evaluations = 0
    unresolved = 0
    with multiprocessing.Pool(args.jobs) as pool:
        for target, order in (("spans", by_spans), ("writebacks", by_writebacks)):
            best = 0.0
            results = []
            chosen = order[:args.shapes]
            # Stop a shape's ascent once it reaches the oracle's figure
            jobs = [(shape, args.length, target, bounds[shape][target], index) for index, shape in enumerate(chosen)]
            for done, (shape, unit, result, count) in enumerate(pool.imap(digit_search, jobs), 1):
                evaluations += count
                results.append((shape, unit, result))
                best = max(best, result[target])
                if done % 8 == 0 or done == len(jobs):
                    say(f"digits by {target}: {done} of {len(jobs)} shapes, best {best:.4f}, {evaluations} evaluations")
            if target == "spans":
                unresolved = sum(1 for shape in every[:] if bounds[shape]["spans"] > best + 1e-9
                                 and shape not in chosen)
                say(f"digits by spans: {unresolved} shapes outside the search have a bound above {best:.4f}")
            results.sort(key=lambda item: (-item[2][target], -item[2]["writebacks" if target == "spans" else "spans"],
                                           len(item[1])))
            found[target] = results
            say(f"top by {target} at {args.length} bytes:")
            for shape, unit, result in results[:10]:
                say(f"  {unit.decode()!r:16} spans {result['spans']:.4f} pieces {result['pieces']:.4f} "
                    f"writebacks {result['writebacks']:.4f} rows {result['rows']:.4f}")

    # Verify the finalists at full size
    winners = {}
    for target in ("spans", "writebacks"):
        say(f"verifying the best {args.finalists} by {target} on {PACKET}-byte packets")
        verified = []
        other = "writebacks" if target == "spans" else "spans"
        for _, shape_unit, _ in found[target][:args.finalists]:
            # Take the rotation that does best, since it sets where the packet cuts the period
            rotations = {shape_unit[i:] + shape_unit[:i] for i in range(len(shape_unit))}
            scored = []
            for rotation in sorted(rotations):
                figure, _, _, _ = block_figures(tables["shipped"], periodic_packets(rotation), skip=1)
                scored.append(((-figure[target], -figure[other]), rotation))
            unit = min(scored)[1]
            result, most, lag, packets = block_figures(tables["shipped"], periodic_packets(unit), skip=1)
            first, _, _, _ = block_figures(tables["shipped"], periodic_packets(unit)[:1])
            say(f"  {unit.decode()!r:16} spans {result['spans']:.4f} writebacks {result['writebacks']:.4f} "
                f"(first packet of the flow {first['spans']:.4f}, {first['writebacks']:.4f})")
            verified.append(((-result[target], -result[other], len(unit)), result, most, lag, packets, unit))
        verified.sort(key=lambda item: item[0])
        winners[target] = verified[0]

        # Check that a hyphen gives what a space gives
        unit = winners[target][5]
        hyphen, _, _, _ = block_figures(tables["shipped"], periodic_packets(unit.replace(b" ", b"-")), skip=1)
        if hyphen != winners[target][1]:
            say(f"FAIL, {unit!r} with hyphens gives {hyphen}, with spaces {winners[target][1]}")
            return 1
        say(f"  {unit.replace(b' ', b'-').decode()!r} with hyphens gives the same figures")

    # References
    references = [
        ("workload", None, case_packets("workload.p0"), 0),
        ("card_dense", b"4002 ", periodic_packets(b"4002 "), 1),
        ("span_dense", None, case_packets("adjacent.p1"), 0),
    ]
    reference_lines = []
    for name, unit, packets, skip in references:
        result, most, lag, count = block_figures(tables["shipped"], packets, skip)
        reference_lines.append(line_of(f"DENSEST reference {name}", unit, result, most, lag, count))

    # Bound from the pattern set, for one 1,500-byte packet
    windows = -(-PACKET // WINDOW)
    span_bound = (PACKET // 5 + 9) / PACKET
    writeback_bound = 2 * windows / PACKET

    elapsed = time.time() - began
    emit(f"DENSEST search shapes={len(every)} period_max={args.period} search_length={args.length} "
         f"digit_searched={2 * args.shapes} evaluations={evaluations} unresolved={unresolved} seconds={elapsed:.0f}")
    for label, target in (("A", "spans"), ("C", "writebacks")):
        _, result, most, lag, packets, unit = winners[target]
        emit(line_of(f"DENSEST {label}", unit, result, most, lag, packets))
    emit(f"DENSEST bound spans_per_byte={span_bound:.4f} writebacks_per_byte={writeback_bound:.4f} "
         f"packet={PACKET} windows={windows}")
    for line in reference_lines:
        emit(line)
    emit("DENSEST complete")
    log.close()
    return check(log_path)


if __name__ == "__main__":
    sys.exit(main())
