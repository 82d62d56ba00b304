# Bench vector generator

import os
import random
import sys

import tablec
from pme_model import GUARD_COUNT, Beat, Block, FlowState, Tables, apply_spans, double, packet_beats, scan_packet

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PACKET = 1500
FLOWS16 = [(index * 131 + 5) % 2048 for index in range(16)]
PAD = b"9"

WORDS = ("order ref invoice total paid card acct id exp cvv ship to from qty unit price "
         "note call ext zip date time batch item code ssn tax name payee memo").split()


# Numbers

def luhn_digits(rng, length, valid=True):
    body = [rng.randint(2, 6)] + [rng.randint(0, 9) for _ in range(length - 2)]
    total = sum(double(d) if i % 2 == 0 else d for i, d in enumerate(reversed(body)))
    check = (10 - total % 10) % 10
    if not valid:
        check = (check + rng.randint(1, 9)) % 10
    return "".join(str(d) for d in body + [check])


GROUPINGS = {13: [(4, 4, 5), (13,)], 15: [(4, 6, 5), (15,)],
             16: [(4, 4, 4, 4), (16,), (8, 8)], 19: [(4, 4, 4, 4, 3), (19,), (4, 15)]}


def grouped(rng, digits, groups, separator=None):
    parts, position = [], 0
    for size in groups:
        parts.append(digits[position:position + size])
        position += size
    text = parts[0]
    for part in parts[1:]:
        text += (separator or rng.choice(" -")) + part
    return text


def card(rng, valid=True, length=None, separator=None):
    length = length or rng.choice([13, 15, 16, 16, 16, 19])
    return grouped(rng, luhn_digits(rng, length, valid=valid),
                   rng.choice(GROUPINGS[length]), separator)


def identifier(rng, valid=True):
    digits = str(rng.randint(0, 8)) + "".join(str(rng.randint(0, 9)) for _ in range(8))
    if not valid:
        return rng.choice([
            "9" + digits[1:],
            digits[:2] + "-" + digits[2:5] + "-" + digits[5:],
            digits + str(rng.randint(0, 9)),
        ])
    return rng.choice([
        digits,
        grouped(rng, digits, (3, 2, 4)),
        grouped(rng, digits, (3, 2, 4), " "),
        grouped(rng, digits, (3, 2, 4), "-"),
    ])


def plain_number(rng):
    return rng.choice([
        str(rng.randint(0, 999999)),
        f"{rng.randint(1, 12):02d}/{rng.randint(20, 35)}",
        f"${rng.randint(1, 9999)}.{rng.randint(0, 99):02d}",
        f"555-{rng.randint(0, 9999):04d}",
        f"{rng.randint(10, 23)}:{rng.randint(0, 59):02d}",
        "".join(str(rng.randint(0, 9)) for _ in range(rng.randint(10, 24))),
    ])


def token(rng):
    pick = rng.random()
    if pick < 0.50:
        return rng.choice(WORDS)
    if pick < 0.64:
        return plain_number(rng)
    if pick < 0.76:
        return card(rng)
    if pick < 0.82:
        return card(rng, valid=False)
    if pick < 0.93:
        return identifier(rng)
    return identifier(rng, valid=False)


def filler_text(rng, size, straddle=()):
    """Random text of exactly size bytes, with a card across each straddle offset."""
    text = ""
    pending = sorted(straddle)
    while len(text) < size:
        if pending and len(text) >= pending[0] - 40:
            number = card(rng, length=16)
            offset = pending.pop(0)
            start = max(offset - rng.randint(1, 15), len(text) + 2)
            text += " " + "." * (start - 2 - len(text)) + " " + number
        text += rng.choice([" ", " ", ", ", ". ", "\n", ": "]) + token(rng)
    return text[:size].encode()


# Output files

def write_lines(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def write_phase(case, phase, beats_in, beats_out, spans=None):
    base = os.path.join(CASES, f"{case}.p{phase}")
    write_lines(base + ".in.hex", [b.pack() for b in beats_in], 40)
    write_lines(base + ".out.hex", [b.pack() for b in beats_out], 40)
    if spans is not None:
        write_lines(base + ".spans.hex", spans, 4)
    return len(beats_in), len(beats_out)


def stream(packets):
    beats = []
    for flow, payload in packets:
        beats += packet_beats(flow, payload, PAD)
    return beats


class Case:
    """Phases of one bench run, with the flow table cleared before each."""

    def __init__(self, name, tables):
        self.name = name
        self.block = Block(tables)
        self.phases = []

    def phase(self, beats, tables=None, spans=False):
        if tables is not None:
            self.block.load_tables(tables)
        self.block.clear_flows()
        before = dict(self.block.counters)
        spans_before = len(self.block.spans)
        egress = self.block.run(beats)
        counted = {k: self.block.counters[k] - before[k] for k in before}

        # Span records of each packet, for the bench's span rate
        counts = [len(records) for _, records in self.block.spans[spans_before:]] if spans else None
        sizes = write_phase(self.name, len(self.phases), beats, egress, counts)
        self.phases.append((sizes, counted, sum(b.count for b in egress)))
        print(f"  {self.name}.p{len(self.phases) - 1}: {sizes[0]} beats in, {sizes[1]} out, "
              f"{self.phases[-1][2]} bytes, " + " ".join(f"{k}={v}" for k, v in counted.items()))


# Cases

def workload(tables, rng):
    texts = {f: filler_text(rng, 4 * PACKET, [PACKET * k for k in (1, 2, 3)] if i % 2 else [])
             for i, f in enumerate(FLOWS16)}
    packets = [(f, texts[f][k * PACKET:(k + 1) * PACKET]) for k in range(4) for f in FLOWS16]
    case = Case("workload", tables)
    case.phase(stream(packets))


def random_flows(tables, rng):
    order = [rng.choice(FLOWS16) for _ in range(64)]
    texts = {f: filler_text(rng, order.count(f) * PACKET) for f in FLOWS16}
    taken = dict.fromkeys(FLOWS16, 0)
    packets = []
    for flow in order:
        packets.append((flow, texts[flow][taken[flow] * PACKET:(taken[flow] + 1) * PACKET]))
        taken[flow] += 1
    case = Case("random_flows", tables)
    case.phase(stream(packets))


def split_cases(rng):
    """Packets of one flow each, split around every group boundary."""
    flows = []
    cards = ["4111 1111 1111 1111", "4000-9000-9000-9005", "3782 822463 10005",
             card(rng, length=16, separator=" "), card(rng, length=19, separator="-")]
    for number in cards:
        text = "ref " + number + " ok"
        for index, byte in enumerate(text):
            if byte in " -" and 4 <= index < 4 + len(number):
                flows.append([text[:index], text[index:]])
                flows.append([text[:index + 1], text[index + 1:]])

    # Two open candidates with different starts, the card second and then first
    flows.append(["ref 2234 4111", " 1111 1111 1111 x"])
    flows.append(["ref 2234 4111", ". ok 123-45-6789 x"])
    flows.append(["ref 4111 1111", " 1111 1111 x"])
    flows.append(["id 123 45", " 6789 ok"])
    flows.append(["id 123", "-45-6789 ok"])
    flows.append(["call 4111 1111 1111 1111", " 123 ok"])
    flows.append(["sum 4111111111111111", "1 ok"])

    # A carried card and an identifier opening at the next packet's first byte
    flows.append(["x 4111 1111 ", "0123", "45678 ok"])
    flows.append(["ref 4111 1111 1111", " 1111", " ok"])
    return flows + leading_split_cases()


# Cards whose first six digits stay in clear, cut after every byte, so that
# digits 1 to 6 or the seventh lie in either packet
LEADING_CARDS = ["4000 9000 9000 9005", "4222222222222", "3782-822463-10005"]

# A guard carried over a card's first digits, and a card and an identifier
# open together at a packet end, before and after the card's seventh digit
LEADING_FLOWS = [
    ["ref 2234 4000", " 9000 9000 9005 x"],
    ["ref 41111", "11111111111 x"],
    ["ref 4111111", "111111111 x"],
    ["ref 411111", "111", "1111111 x"],
    ["ref 4111111", "11", "1111111 x"],
    ["ref 4000 90", "00 9000 9005 ok"],
    ["ref 4000 9000 9000 9005", " ok"],
]


def leading_split_cases():
    flows = []
    for number in LEADING_CARDS:
        text = "ref " + number + " ok"
        for cut in range(5, 4 + len(number)):
            flows.append([text[:cut], text[cut:]])
    return flows + LEADING_FLOWS


def masked_after(tables, saved, payload):
    spans, _, _ = scan_packet(tables, saved, payload)
    return apply_spans(payload, spans)


def carried_sum_cases(tables, rng):
    """Valid cards split so that the next packet holds an even number of their digits,
    six or more. Its mask then rests on the carried sum for a check digit, which
    takes every value, those with bit 2 clear more often. In every other case an
    identifier that dies inside the card holds the lowest slot when the card opens,
    so the card is carried from a higher slot."""
    wanted = [value for value in range(10) for _ in range(4)]
    wanted += [value for value in (0, 1, 2, 3, 8, 9) for _ in range(2)]
    flows = []
    for index, value in enumerate(wanted):
        prefix = "ref " if index % 2 == 0 else "id 123 "
        while True:
            text = card(rng, length=rng.choice([13, 15, 16, 16, 19]))
            places = [position for position, byte in enumerate(text) if byte.isdigit()]
            later = rng.choice(range(6, len(places), 2))
            cut = places[len(places) - later]

            # Split mid-group, or before the separator ahead of the group
            if text[cut - 1] in " -" and rng.random() < 0.5:
                cut -= 1
            first = (prefix + text[:cut]).encode()
            second = (text[cut:] + rng.choice([" ok", ".", " exp 12/25"])).encode()
            _, saved, _ = scan_packet(tables, FlowState(), first)
            if not saved.carry or saved.count == GUARD_COUNT or saved.luhn_a != value:
                continue

            # Keep the split only if a sum that is off by four changes the mask
            wrong = FlowState(saved.state, saved.attach, 1, saved.count, (value + 4) % 10, saved.luhn_b)
            if masked_after(tables, saved, second) == masked_after(tables, wrong, second):
                continue
            flows.append([first.decode(), second.decode()])
            break
    return flows


def split(tables, rng):
    flows = split_cases(rng) + carried_sum_cases(tables, rng) + TWELVE_DIGIT_CASES["twelve_split"]
    numbers = [(index * 37 + 1) % 2048 for index in range(len(flows))]
    packets = []
    for round_index in range(max(len(f) for f in flows)):
        packets += [(n, f[round_index].encode()) for n, f in zip(numbers, flows)
                    if round_index < len(f)]
    case = Case("split", tables)
    case.phase(stream(packets))


SEPARATOR_TEXTS = [
    "Card 4111 1111 1111 1111 exp 12/25",
    "Card 4111-1111-1111-1111-exp",
    "Card 4111 1111 1111 1111 123 cvv",
    "Card 4111111111111111 123;",
    "Card 4111111111111112 end.",
    "Card 4111 1111 1111 1111",
    "ssn 123-45-6789 ok",
    "ssn 123 45 6789.",
    "ssn 123456789;",
    "ssn 1234567890;",
    "ssn 923-45-6789 ok",
    "ssn 12-345-6789 ok",
    "ssn 123-45 6789 ok",
    "amex 3782 822463 10005 ok",
    "amex 3782 8224 6310 005 ok",
    "short 4111 111 1111 1111 ok",
    "double 4111  1111 1111 1111 ok",
    "mixed 4111-1111 1111-1111 ok",
    "glued 4111111111111111x",
    "x4111111111111111 ok",
    "run 94111111111111111 ok",
    "nineteen 4000 0000 0000 0000 006 ok",
    "thirteen 4222222222222 ok",
    "two 4111 1111 1111 1111 5500 0000 0000 0004 ok",
    "ids 123-45-6789 234-56-7890 x",
    "late 4111 1111 1111 1111-",
    "thirteen 4222 2222 22222 ok",
    "both 412345678 3456 1110 x",
    "seven 4000900 090009005 ok",
    "bad 4000 9000 9000 9006 ok",
]

# Five cards and an identifier open at once, the identifier in slot 5. It
# counts nine digits where no identifier accepts, so it is not masked, and
# the cards fail Luhn.
SIX_OPEN_TEXTS = ["six 4260 2815 6083 2166 231-86-091 3 x", "six 2177 5741 3154 5280 385-28-084 1 x"]

# Dense tables. The cards from the first seven digits of these runs fail Luhn,
# and the card in slot 8 passes, so it masks from the run's 14th digit, which
# guard masks as well.
SLOT8_CARD_TEXTS = ["run 524273167232686563551 end", "run 5443732332493516438831 end"]

# Dense tables. An identifier opens in slot 7 after the dash and holds it while
# identifiers are live, which decides where guard starts.
SLOT7_IDENT_TEXTS = ["id 701073-504310399315 end", "id 605366-0626116957 end"]

# Fill tables. The eight digits ahead of each 9 open identifiers in slots 0
# to 7, so the card from the 9 takes slot 8 without guard, and its Luhn sum
# alone decides its mask. The sixth card fails Luhn.
SLOT8_FILL_TEXTS = [
    "ref 724364839756834858134 ok",
    "ref 728360569712 5655 3566 5360 ok",
    "ref 225311209273 5313 4374 7866 313 ok",
    "ref 444248179336283550861130 ok",
    "ref 082318239722 121801 82854 ok",
    "ref 014020139337 2754 7736 7624 ok",
    "ref 378046349682 548218374438649 ok",
]


# Cards of 12 digits, each case a list of flows and each flow a list of
# packets. Every case holds a valid 12-digit card, so that it fails where
# only 13 to 19 digits make a card: a 12-digit reading that fails Luhn and
# an 11-digit run that passes it are each paired with one. The longer
# readings in twelve_inside fail Luhn, so the 12-digit one decides.
TWELVE_DIGIT_CASES = {
    "twelve_alone": [["card 411111111117 ok"], ["pay 601100000004;"]],
    "twelve_grouped": [["Card 4000 9000 9004 exp 12/25."], ["Card 4000-9000-9004-exp"],
                       ["Card 411111 111117 ok"], ["Card 5200 00000007."]],
    "twelve_split": [["ref 4000 90", "00 9004 ok"], ["ref 4000 900", "0 9004 ok"],
                     ["ref 411111", "111117 ok"]],
    "twelve_luhn": [["bad 400090009005 ok"], ["bad 4000 9000 9005 ok"], ["good 400090009004 ok"]],
    "twelve_inside": [["run 4000 9000 9004 1234 ok"], ["run 411111111117 1234567 ok"],
                      ["run 4111 1111 1117 1111 111 ok"]],
    "twelve_eleven": [["short 40009000908 ok"], ["short 4000 9000 908 ok"], ["good 5200 0000 0007 ok"]],
    "twelve_ident": [["both 412345678 012 x"], ["both 412345678-012 ok"]],
}

# Cases of one packet a flow go into the separators run, the carried one into the split run
TWELVE_DIGIT_SEPARATORS = ("twelve_alone", "twelve_grouped", "twelve_luhn", "twelve_inside",
                           "twelve_eleven", "twelve_ident")


def twelve_digit(tables):
    """Each 12-digit case on its own, for runs of a single case."""
    for name, flows in TWELVE_DIGIT_CASES.items():
        numbers = [(index * 37 + 1) % 2048 for index in range(len(flows))]
        packets = []
        for round_index in range(max(len(f) for f in flows)):
            packets += [(n, f[round_index].encode()) for n, f in zip(numbers, flows)
                        if round_index < len(f)]
        case = Case(name, tables)
        case.phase(stream(packets))


# Runs of 9 to 26 digits without a 9 on the fill tables. Each digit opens
# an identifier in the lowest free slot and the tenth digit frees it again,
# so slot k holds the identifier at its ninth digit at the end of every run
# of 9 + k or 18 + k digits. No identifier is masked, because no word of the
# fill set marks one as accepting.
NINTH_DIGIT_LENGTHS = range(9, 27)


def ninth_digit(tables, rng):
    packets = []
    runs = 0
    for flow in FLOWS16:
        text = ""
        while len(text) < PACKET - 40:
            length = NINTH_DIGIT_LENGTHS[runs % len(NINTH_DIGIT_LENGTHS)]
            text += "x " + "".join(rng.choice("012345678") for _ in range(length)) + " "
            runs += 1
        packets.append((flow, text.encode()))
    case = Case("ninth_digit", tables)
    case.phase(stream(packets))


def separators(tables, rng):
    texts = SEPARATOR_TEXTS + SIX_OPEN_TEXTS + [f"rand {card(rng, valid=rng.random() < 0.7)} "
                               f"{rng.choice(['x', ' 12/25', '-', ' 123 x'])}"
                               for _ in range(16)]
    texts += [flow[0] for name in TWELVE_DIGIT_SEPARATORS for flow in TWELVE_DIGIT_CASES[name]]
    packets = [((index * 73 + 2) % 2048, t.encode()) for index, t in enumerate(texts)]
    case = Case("separators", tables)
    case.phase(stream(packets))


def overflow(tables, fill, rng):
    texts = [
        "digits 12345678901234567890123456789 end",
        "grouped 4111 1111 1111 1111 2222 3333 end",
        "short 12345678 end",
        "nine 123456789 end",
        "card 4111111111111111 in 000000004111111111111111 x",
    ]
    for _ in range(8):
        texts.append(" ".join("".join(str(rng.randint(0, 9)) for _ in range(rng.randint(1, 30)))
                              for _ in range(rng.randint(2, 6))) + " .")
    texts += SLOT8_CARD_TEXTS + SLOT7_IDENT_TEXTS
    packets = [((index * 91 + 3) % 2048, t.encode()) for index, t in enumerate(texts)]

    # Runs across packet ends of one flow
    packets += [(77, b"tail 1234567890123"), (77, b"4567890 end"),
                (78, b"x 12345"), (78, b"678901234 5678 y")]
    case = Case("overflow", tables)
    case.phase(stream(packets))

    # Full span return queues, on the same tables
    case.phase(stream(queue_fill_packets(rng)))

    # Cards in slot 8 without guard, on the fill tables
    packets = [((index * 91 + 5) % 2048, t.encode()) for index, t in enumerate(SLOT8_FILL_TEXTS)]
    case.phase(stream(packets), fill)


def adjacent(tables, rng):
    packets = []
    for index in range(12):
        flow = (index * 5 + 9) % 2048
        body = " ".join(identifier(rng) if rng.random() < 0.8 else card(rng, length=16)
                        for _ in range(rng.randint(4, 14)))
        if index % 3 == 0:
            body += " 4111 1111 1111 1111"
        elif index % 3 == 1:
            body += " 123-45-678"
        packets.append((flow, body.encode()))
    packets.append((500, ("123456789 " * 13)[:128].encode()))
    packets.append((501, b"123-45-6789 234-56-7890 345-67-8901 456-78-9012 4111111111111111"))
    case = Case("adjacent", tables)
    case.phase(stream(packets))
    case.phase(stream(span_rate_packets(rng)), spans=True)
    case.phase(stream(group_packets(CARD_DENSE_GROUP)), spans=True)
    case.phase(stream(group_packets(DENSEST_GROUP)), spans=True)


# A card opens at every group of the first and is carried as guard into a
# flow's later packets. The second, from the model's search for the most span
# records a byte, sends one more record a packet.
CARD_DENSE_GROUP = b"4002 "
DENSEST_GROUP = b" 2444"


def group_packets(group):
    """Four rounds of 1,500-byte packets over sixteen flows, each a repeated group."""
    payload = (group * (PACKET // len(group) + 1))[:PACKET]
    return [(flow, payload) for _ in range(4) for flow in FLOWS16]


def queue_fill_packets(rng):
    """Dense tables, three rounds over sixteen flows. A run of 20 digits opens a
    card at every digit and enters guard, so the lanes return spans faster than
    the bitmap port takes them and the mask's span return queues fill. The
    identifiers between the runs end the guard, so a record that a full queue
    loses or repeats can leave digits in clear or let a packet leave before
    its spans have landed."""
    def digit_run():
        return "x " + "".join(str(rng.randint(0, 9)) for _ in range(20)) + " "

    def grouped_identifier():
        digits = identifier_digits(rng)
        return f"{digits[:3]}-{digits[3:5]}-{digits[5:]} "

    return [(flow, "".join(digit_run() + grouped_identifier() + grouped_identifier() + grouped_identifier()
                           for _ in range(10)).encode()) for _ in range(3) for flow in FLOWS16]


def dense_identifiers(rng, size):
    """A 9-digit identifier every 10 bytes, each closed by a comma."""
    return "".join(identifier_digits(rng) + "," for _ in range(size // 10)).encode()


def identifier_digits(rng):
    return str(rng.randint(0, 8)) + "".join(str(rng.randint(0, 9)) for _ in range(8))


def span_rate_packets(rng):
    """Four rounds of 1,500-byte packets over sixteen flows, one span every 10 bytes.
    The bench measures the second round, while ingress still waits on the block."""
    return [(flow, dense_identifiers(rng, PACKET)) for _ in range(4) for flow in FLOWS16]


def malformed(tables, rng):
    beats = []

    # Beats before any start of packet
    beats.append(Beat(b"4111111111111111", 3, 16, False, False))
    beats.append(Beat(b"1234567890123456", 3, 5, False, True))
    beats += packet_beats(4, b"ref 4111 1111 1111 1111 ok, then 123-45-6789 done.", PAD)
    beats.append(Beat(b"stray beat 12345", 4, 16, False, False))

    # Start of packet inside a packet
    body = b"card 4111 1111 1111 1111 and more text to fill three beats."
    inside = packet_beats(6, body, PAD)
    inside[1] = Beat(inside[1].data, 1999, inside[1].count, True, inside[1].eop)
    beats += inside

    # A packet cut at 9,216 bytes
    long_text = filler_text(rng, 9216 + 300)
    beats += packet_beats(8, long_text, PAD)

    # Bad byte counts on the last beat
    for flow, count in ((10, 0), (11, 17), (12, 31)):
        for beat in packet_beats(flow, b"id 123-45-6789 card 4111111111111111 tail", PAD)[:-1]:
            beats.append(beat)
        beats.append(Beat(b"5500000000000004", flow, count, False, True))
    beats += packet_beats(13, b"last 4111-1111-1111-1111 ok", PAD)
    case = Case("malformed", tables)
    case.phase(beats)


def buffer_empty(tables, rng):
    """Lone one-beat packets, which the bench offers one at a time."""
    packets = [(FLOWS16[index % 16], b"lone beat packet") for index in range(40)]
    case = Case("buffer_empty", tables)
    case.phase(stream(packets))


def reload(tables, alt, rng):
    first = [(flow, filler_text(rng, 300)) for flow in (1, 2, 3, 4)]
    first.append((5, b"split card 4111 1111"))
    second = [(5, b" 1111 1111 ok and 5500 0000 0000 0004 x")]
    second += [(flow, filler_text(rng, 300)) for flow in (1, 2, 3, 4)]
    case = Case("reload", tables)
    case.phase(stream(first))
    case.phase(stream(second), alt)


def rate_rounds(rng):
    """Four rounds of 1,000-byte packets over sixteen flows. The bench measures
    the first three, 48 packets, which twelve contexts take in four turns."""
    return [(flow, filler_text(rng, 1000)) for _ in range(4) for flow in FLOWS16]


def core_reset(tables, rng):
    # Flows 2047 and 3 are saved with open candidates first, then sixteen flows of
    # long packets keep every context busy when the reset lands
    first = [(2047, b"open 4111 1111 1111"), (3, b"ref 4000 9000")]
    first += [(flow, filler_text(rng, PACKET)) for _ in range(3) for flow in FLOWS16]

    # After the reset, rounds over sixteen flows for the throughput check
    second = [(2047, b"1111 2222 3333 4444 x"), (3, b" 9000 9005 x")]
    second += rate_rounds(rng)
    case = Case("core_reset", tables)
    case.phase(stream(first))
    case.phase(stream(second))

    # One-beat packets without digits, cut by resets swept across their first
    # beats, and after each reset one packet with matches for every context
    case.phase(stream([(flow, b"no digits here. ") for flow in FLOWS16]))
    case.phase(stream([(flow, reset_check_text(rng)) for flow in FLOWS16]))


def reset_check_text(rng):
    """Two beats, an identifier in the first and a card across both, so that beats
    taken out of order change the mask."""
    return f"id {identifier_digits(rng)} {luhn_digits(rng, 16)} ok".encode()


def ring_reset(tables, rng):
    packets = [((i * 3) % 16, filler_text(rng, 400)) for i in range(16)]
    case = Case("ring_reset", tables)
    case.phase(stream(packets))


def short_reset(tables, rng):
    packets = [(i, filler_text(rng, 100)) for i in range(4)]
    packets += rate_rounds(rng)
    case = Case("short_reset", tables)
    case.phase(stream(packets))


def image_writes(compiled, every_entry):
    """Ring writes of a table set. A lane reads an associated entry only at an
    attach value that a table word holds, so the entries above the highest one
    are left out, which shortens every load. The alt image keeps all 256, so
    that the reload run writes every row of the associated table."""
    words = [w for w in compiled.transition + compiled.root if tablec.word_type(w)]
    highest = max(tablec.word_attach(w) for w in words)
    entries = compiled.associated if every_entry else compiled.associated[:highest + 1]
    return tablec.ring_writes(compiled.transition, entries, compiled.root)


def main():
    os.makedirs(CASES, exist_ok=True)
    images = {}
    for name, pattern_set, variant in (("shipped", "shipped", "main"), ("alt", "shipped", "alt"),
                                       ("dense", "dense", "main"), ("fill", "fill", "main")):
        compiled = tablec.compile_set(pattern_set, variant)
        path = os.path.join(CASES, f"tables_{name}.hex")
        tablec.write_ring_image(path, image_writes(compiled, every_entry=name == "alt"))
        images[name] = Tables.from_writes(tablec.read_ring_image(path))
        print(f"wrote tables_{name}.hex: " + ", ".join(
            f"{k} {v}" for k, v in compiled.statistics().items()))

    shipped = images["shipped"]
    steps = [
        ("workload", lambda rng: workload(shipped, rng)),
        ("random_flows", lambda rng: random_flows(shipped, rng)),
        ("split", lambda rng: split(shipped, rng)),
        ("separators", lambda rng: separators(shipped, rng)),
        ("overflow", lambda rng: overflow(images["dense"], images["fill"], rng)),
        ("adjacent", lambda rng: adjacent(shipped, rng)),
        ("malformed", lambda rng: malformed(shipped, rng)),
        ("reload", lambda rng: reload(shipped, images["alt"], rng)),
        ("core_reset", lambda rng: core_reset(shipped, rng)),
        ("ring_reset", lambda rng: ring_reset(shipped, rng)),
        ("short_reset", lambda rng: short_reset(shipped, rng)),
        ("buffer_empty", lambda rng: buffer_empty(shipped, rng)),
        ("twelve_digit", lambda rng: twelve_digit(shipped)),
        ("ninth_digit", lambda rng: ninth_digit(images["fill"], rng)),
    ]
    for seed, (name, generate) in enumerate(steps):
        print(f"generating {name}")
        generate(random.Random(1000 + seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
