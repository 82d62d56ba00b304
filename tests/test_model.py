# Reference model tests

import os
import random
import re
import subprocess
import sys
import tempfile
import time

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")
sys.path.insert(0, MODEL)

import gen_cases
import patterns
import pme_model
import tablec
from pme_model import Beat, Block, FlowState, Tables, mask_flow_packets
from tablec import TableError, make_word

SHIPPED = Tables.from_compiled(tablec.compile_set("shipped"))
OVERFLOW = Tables.from_compiled(tablec.compile_set("overflow"))
DENSE = Tables.from_compiled(tablec.compile_set("dense"))
FILL = Tables.from_compiled(tablec.compile_set("fill"))
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def masked(text, tables=SHIPPED):
    return mask_flow_packets(tables, [text.encode()])[0][0].decode()


def masked_flow(texts, tables=SHIPPED):
    result, block = mask_flow_packets(tables, [t.encode() for t in texts])
    return [r.decode() for r in result], block


def digits_in_clear(before, after):
    return [i for i, (b, a) in enumerate(zip(before, after)) if b.isdigit() and a == b]


# Review cases

@test
def separator_after_card():
    for text, expected in (
            ("4111 1111 1111 1111 exp 12/25.", "4111 11** **** 1111 exp 12/25."),
            ("4111-1111-1111-1111-x", "4111-11**-****-1111-x"),
            ("4111 1111 1111 1111 123 cvv", "4111 11** **** 1111 123 cvv")):
        got = masked(text)
        expect(got == expected, f"{text!r} gave {got!r}")


@test
def failing_long_reading_keeps_passing_one():
    got = masked("4111111111111111 123;")
    expect(got == "411111******1111 123;", f"gave {got!r}")


@test
def identifier_inside_longer_number():
    got = masked("4111111111111112 ok")
    expect(got == "4111111111111112 ok", f"gave {got!r}")


@test
def identifier_forms():
    for text, expected in (("123-45-6789 ok", "***-**-6789 ok"),
                           ("123 45-6789.", "*** **-6789."),
                           ("123456789;", "*****6789;"),
                           ("1234567890;", "1234567890;"),
                           ("923-45-6789 ok", "923-45-6789 ok"),
                           ("12-345-6789 ok", "12-345-6789 ok")):
        got = masked(text)
        expect(got == expected, f"{text!r} gave {got!r}")


def luhn_sum(digits):
    total = 0
    for position, digit in enumerate(reversed(digits)):
        total += (0, 2, 4, 6, 8, 1, 3, 5, 7, 9)[digit] if position % 2 else digit
    return total % 10


@test
def luhn_both_parities():
    rng = random.Random(7)
    for length in range(12, 20):
        body = [rng.randint(2, 6)] + [rng.randint(0, 9) for _ in range(length - 2)]
        check = next(c for c in range(10) if luhn_sum(body + [c]) == 0)
        number = "".join(map(str, body + [check]))
        got = masked(f"n {number} x")
        expected = f"n {number[:6]}{'*' * (length - 10)}{number[-4:]} x"
        expect(got == expected, f"length {length}: {got!r}")
        wrong = number[:-1] + str((check + 1) % 10)
        expect(masked(f"n {wrong} x") == f"n {wrong} x", f"length {length} bad Luhn masked")

    # Check that a Luhn-valid run of 11 digits is never a card
    for _ in range(20):
        body = [rng.randint(2, 6)] + [rng.randint(0, 9) for _ in range(9)]
        check = next(c for c in range(10) if luhn_sum(body + [c]) == 0)
        number = "".join(map(str, body + [check]))
        for text in (f"n {number} x", f"n {number[:4]} {number[4:8]} {number[8:]} x"):
            expect(masked(text) == text, f"11 digits {text!r} masked as {masked(text)!r}")


# Expected egress of every flow of the 12-digit cases, packet by packet
TWELVE_DIGIT_MASKS = {
    "twelve_alone": [["card 411111**1117 ok"], ["pay 601100**0004;"]],
    "twelve_grouped": [["Card 4000 90** 9004 exp 12/25."], ["Card 4000-90**-9004-exp"],
                       ["Card 411111 **1117 ok"], ["Card 5200 00**0007."]],
    "twelve_split": [["ref 4000 90", "** 9004 ok"], ["ref 4000 90*", "* 9004 ok"],
                     ["ref ******", "**1117 ok"]],
    "twelve_luhn": [["bad 400090009005 ok"], ["bad 4000 9000 9005 ok"], ["good 400090**9004 ok"]],
    "twelve_inside": [["run 4000 90** 9004 1234 ok"], ["run 411111**1117 1234567 ok"],
                      ["run 4111 11** 1117 1111 111 ok"]],
    "twelve_eleven": [["short 40009000908 ok"], ["short 4000 9000 908 ok"], ["good 5200 00** 0007 ok"]],
    "twelve_ident": [["both *****5**8 012 x"], ["both *****5**8-012 ok"]],
}


@test
def twelve_digit_cards():
    expect(sorted(TWELVE_DIGIT_MASKS) == sorted(gen_cases.TWELVE_DIGIT_CASES), "case names differ")
    release_card = dict(patterns.CARD, lengths=(13, patterns.CARD_DIGITS_MAX))
    for name, flows in gen_cases.TWELVE_DIGIT_CASES.items():
        differs = False
        for parts, expected in zip(flows, TWELVE_DIGIT_MASKS[name]):
            got, _ = masked_flow(parts)
            expect(got == expected, f"{name}: {parts} gave {got}")

            # Mask again under the rule of 13 to 19 digits, which must differ somewhere in the case
            release = pme_model.direct_masks((release_card, patterns.IDENTIFIER), [p.encode() for p in parts])
            differs |= [r.decode() for r in release] != got
        expect(differs, f"{name} masks alike with 13 to 19 digits")

    # Check that every reading past 12 digits in twelve_inside fails Luhn
    for (text,) in gen_cases.TWELVE_DIGIT_CASES["twelve_inside"]:
        readings = []
        for group in re.finditer(r"\d+", text):
            digits = re.sub(r"\D", "", text[:group.end()])
            if len(digits) >= 12:
                readings.append(digits)
        expect(len(readings) >= 2 and len(readings[0]) == 12, f"{text!r}: readings {readings}")
        expect(luhn_sum([int(d) for d in readings[0]]) == 0, f"{text!r}: 12-digit reading fails Luhn")
        failing = [r for r in readings[1:] if luhn_sum([int(d) for d in r]) == 0]
        expect(not failing, f"{text!r}: longer readings {failing} pass Luhn")

    # Check that the split card is carried with six and seven digits
    for parts, count in zip(gen_cases.TWELVE_DIGIT_CASES["twelve_split"], (6, 7, 6)):
        _, saved, _ = pme_model.scan_packet(SHIPPED, FlowState(), parts[0].encode())
        expect(saved.carry and saved.count == count, f"{parts[0]!r}: saved {saved}")


@test
def card_split_at_every_group_boundary():
    text = "ref 4000 9000 9000 9005 ok"
    whole = masked(text)
    expect(whole == "ref 4000 90** **** 9005 ok", f"unsplit gave {whole!r}")
    for cut in range(5, 23):
        if text[cut] != " " and text[cut - 1] != " ":
            continue
        parts, block = masked_flow([text[:cut], text[cut:]])

        # An identifier is still open at the end of the first group and masks it
        expected = whole if cut > 8 else "ref ****" + whole[8:]
        expect("".join(parts) == expected, f"cut at {cut}: {parts}")

    # Identifiers open at every group of this card, so a cut carries guard
    text = "ref 4111 1111 1111 1111 ok"
    for cut in range(5, 23):
        parts, _ = masked_flow([text[:cut], text[cut:]])
        leaks = [i for i in digits_in_clear(text, "".join(parts)) if 11 <= i < 18]
        expect(not leaks, f"cut at {cut}: digits {leaks} in clear")


@test
def two_open_candidates_carry_guard():
    for first, second in (("ref 2234 4111", " 1111 1111 1111 x"),
                          ("ref 4111 1111", " 1111 1111 x")):
        _, saved, _ = pme_model.scan_packet(SHIPPED, FlowState(), first.encode())
        expect(saved.carry == 1 and saved.count == pme_model.GUARD_COUNT,
               f"{first!r}: saved {saved}")
        parts, _ = masked_flow([first, second])
        expect(not digits_in_clear(second, parts[1]), f"{second!r} gave {parts[1]!r}")


@test
def carried_luhn_sum_decides_next_packet():
    cases = gen_cases.carried_sum_cases(SHIPPED, random.Random(11))
    sums = set()
    for first, second in cases:
        _, saved, _ = pme_model.scan_packet(SHIPPED, FlowState(), first.encode())
        sums.add(saved.luhn_a)
        right = gen_cases.masked_after(SHIPPED, saved, second.encode()).decode()
        expect("*" in right, f"{first!r} then {second!r}: nothing masked in the second packet")
        wrong = FlowState(saved.state, saved.attach, 1, saved.count, (saved.luhn_a + 4) % 10, saved.luhn_b)
        got = gen_cases.masked_after(SHIPPED, wrong, second.encode()).decode()
        expect(got != right, f"{first!r} then {second!r}: a sum off by four masks alike")
    expect(sums == set(range(10)), f"carried sums {sorted(sums)}")


@test
def carried_card_and_identifier_at_packet_start():
    parts, _ = masked_flow(["x 4111 1111 ", "0123", "45678 ok"])
    expect(parts[2] == "***** ok", f"third packet gave {parts[2]!r}")


@test
def identifier_broken_before_packet_end():
    # Check each flow from a cleared flow table, every egress byte
    for parts, expected in (
            (["x 052-309", "-45-6789 x"], ["x 052-***", "-**-6789 x"]),
            (["x 123 456", " 78-9012 x"], ["x 123 ***", " **-9012 x"]),
            (["x 052-", "309", "-45-6789 x"], ["x ***-", "***", "-**-6789 x"]),
            (["x 052", "-309", "-45-6789 x"], ["x ***", "-***", "-**-6789 x"])):
        got, block = masked_flow(parts)
        expect(got == expected, f"{parts} gave {got}")
        expect(block.counters["GUARD"] == 0, f"{parts}: guard entered")

    # Check that only the identifier that began at the 3 is carried
    for first in ("x 052-309", "x 123 456"):
        _, saved, _ = pme_model.scan_packet(SHIPPED, FlowState(), first.encode())
        expect(saved.carry == 1 and saved.count == 3, f"{first!r}: saved {saved}")

    # Cut identifiers beside broken ones after every byte
    for text in ("x 052-309-45-6789 x", "x 123 456 78-9012 x", "id 12-345 678 90-1234 x"):
        for cut in range(1, len(text)):
            parts = [text[:cut].encode(), text[cut:].encode()]
            got, _ = mask_flow_packets(SHIPPED, parts)
            direct = pme_model.direct_masks(patterns.PATTERN_SETS["shipped"], parts)
            expect(got == direct, f"cut at {cut}:\n model  {got}\n direct {direct}")
    expect(masked("x 052-309-45-6789 x") == "x 052-***-**-6789 x", "unsplit identifier")


@test
def leading_six_digits_in_clear():
    for text, expected in (
            ("thirteen 4222222222222 ok", "thirteen 422222***2222 ok"),
            ("grouped 4222 2222 22222 ok", "grouped 4222 22** *2222 ok"),
            ("amex 3782-822463-10005 ok", "amex 3782-82****-*0005 ok"),
            ("both 412345678 3456 1110 x", "both *****5*** **** 1110 x"),
            ("seven 4000900 090009005 ok", "seven 400090* *****9005 ok"),
            ("fails 4000 9000 9000 9006 ok", "fails 4000 9000 9000 9006 ok")):
        got = masked(text)
        expect(got == expected, f"{text!r} gave {got!r}")

    # A card open at a packet end masks nothing before its seventh digit
    for parts, expected in (
            (["ref 4000 90", "00 9000 9005 ok"], ["ref 4000 90", "** **** 9005 ok"]),
            (["ref 4000 900", "0 9000 9005 ok"], ["ref 4000 90*", "* **** 9005 ok"]),
            (["ref 4000 9000 9000 9005", " ok"], ["ref 4000 90** **** ****", " ok"]),
            (["ref 2234 4000", " 9000 9000 9005 x"], ["ref 2234 ****", " **** **** **** x"]),
            (["ref 40", "00 9000 9000 9005 ok"], ["ref **", "00 90** **** 9005 ok"]),
            (["ref 41111", "11111111111 x"], ["ref *****", "1******1111 x"]),
            (["ref 411111", "111", "1111111 x"], ["ref ******", "***", "***1111 x"])):
        got, _ = masked_flow(parts)
        expect(got == expected, f"{parts} gave {got}")

    # A card past its sixth digit and an identifier open beside it carry guard
    for parts in (["ref 4111111", "111111111 x"], ["ref 4111111", "11", "1111111 x"]):
        _, block = masked_flow(parts[:1])
        saved = FlowState.unpack(block.flows[0])
        expect(saved.carry and saved.count == pme_model.GUARD_COUNT, f"{parts[0]!r}: saved {saved}")
        got, _ = masked_flow(parts)
        expect(not digits_in_clear(parts[-1], got[-1]), f"{parts} gave {got}")

    # Every cut after the first group and before the last four digits masks as the whole
    text = "ref 4000 9000 9000 9005 ok"
    whole = masked(text)
    for cut in range(9, 20):
        parts, _ = masked_flow([text[:cut], text[cut:]])
        expect("".join(parts) == whole, f"cut at {cut}: {parts}")


@test
def overflow_set_guards_every_digit():
    rng = random.Random(3)
    guard_total = 0
    for _ in range(300):
        text = "".join(rng.choice("0123456789" * 4 + " -x") for _ in range(rng.randint(5, 70)))
        cuts = sorted(rng.sample(range(1, len(text)), rng.randint(0, 2)))
        parts = [text[a:b] for a, b in zip([0] + cuts, cuts + [len(text)])]
        got, block = masked_flow(parts, OVERFLOW)
        ideal = pme_model.direct_masks(patterns.PATTERN_SETS["overflow"],
                                       [p.encode() for p in parts])
        guard_total += block.counters["GUARD"]
        for part, model_part, ideal_part in zip(parts, got, ideal):
            leaks = [i for i, (m, d) in enumerate(zip(model_part, ideal_part.decode()))
                     if d == "*" and m != "*"]
            expect(not leaks, f"{parts}: model leaves {leaks} of {part!r} in clear")

        # Every digit of a run past the slots' reach is masked
        joined = "".join(got)
        run = 0
        for index, byte in enumerate(text):
            if byte.isdigit():
                run += 1
                expect(run <= pme_model.MATCH_SLOTS or joined[index] == "*",
                       f"{parts}: digit {index} in clear")
            elif byte not in " -" or (index and text[index - 1] in " -"):
                run = 0
    expect(guard_total > 0, "no guard entry")


def slots_after(tables, text, digit):
    """Open slots of a context just after the given digit of the text, counted from 1."""
    context = pme_model.Context(tables, FlowState())
    seen = 0
    for address, byte in enumerate(text.encode()):
        context.byte(address, byte)
        seen += chr(byte).isdigit()
        if seen == digit:
            break
    return context.slots


@test
def high_slots_hold_cards_and_identifiers():
    for text in gen_cases.SIX_OPEN_TEXTS:
        slots = slots_after(SHIPPED, text, 17)
        expect(slots[5] is not None and slots[5].kind == pme_model.IDENT, f"{text!r}: slot 5 {slots[5]}")
        expect(masked(text) == text, f"{text!r} is masked")
    for text in gen_cases.SLOT8_CARD_TEXTS:
        slots = slots_after(DENSE, text, 8)
        expect(slots[8] is not None and slots[8].kind == pme_model.CARD and slots[8].count == 1,
               f"{text!r}: slot 8 {slots[8]}")
        spans, _, _ = pme_model.scan_packet(DENSE, FlowState(), text.encode())
        fourteenth = text.index(" ") + 14
        starting = [span for span in spans if span[1] == fourteenth]
        expect(starting == [(pme_model.CARD, fourteenth, starting[0][2])] if starting else False,
               f"{text!r}: spans from digit 14 {starting}")
    for text in gen_cases.SLOT7_IDENT_TEXTS:
        slots = slots_after(DENSE, text, 7)
        expect(slots[7] is not None and slots[7].kind == pme_model.IDENT and slots[7].count == 1,
               f"{text!r}: slot 7 {slots[7]}")


def masked_with_moved_sum(tables, text, slot, digit, offset):
    """Mask of a text whose slot has its Luhn sum moved by offset after the given digit."""
    context = pme_model.Context(tables, FlowState())
    seen = 0
    for address, byte in enumerate(text.encode()):
        context.byte(address, byte)
        if chr(byte).isdigit():
            seen += 1
            if seen == digit:
                context.slots[slot].luhn_a = (context.slots[slot].luhn_a + offset) % 10
    context.end(len(text) - 1)
    return pme_model.apply_spans(text.encode(), context.spans).decode()


@test
def fill_set_puts_a_card_in_slot_8():
    for text in gen_cases.SLOT8_FILL_TEXTS:
        slots = slots_after(FILL, text, 9)
        kinds = [slot.kind if slot else None for slot in slots]
        expect(kinds[:9] == [pme_model.IDENT] * 8 + [pme_model.CARD] and slots[8].count == 1,
               f"{text!r}: slots {kinds}")
        got, block = masked_flow([text], FILL)
        expect(block.counters["GUARD"] == 0, f"{text!r} enters guard")

        # No identifier accepts in this set, so the card's own rule gives the whole mask
        ideal = pme_model.direct_masks((patterns.FILL_CARD,), [text.encode()])[0].decode()
        expect(got[0] == ideal, f"{text!r} gave {got[0]!r}, the card alone {ideal!r}")

        # A sum moved two digits before the card's end moves its final sum. Every
        # wrong sum unmasks a passing card, and exactly one masks the failing card.
        last = sum(c.isdigit() for c in text)
        changed = [masked_with_moved_sum(FILL, text, 8, last - 2, offset) != got[0] for offset in range(1, 10)]
        wanted = 9 if "*" in got[0] else 1
        expect(sum(changed) == wanted, f"{text!r}: {sum(changed)} of 9 wrong sums change the mask")


@test
def dense_set_covers_direct_rules():
    rng = random.Random(13)
    most, _, _ = pme_model.most_open_candidates(DENSE, packet_ends=False)
    expect(most > pme_model.MATCH_SLOTS, f"dense set holds only {most} open")
    guard_total = 0
    for _ in range(300):
        text = "".join(rng.choice("0123456789" * 4 + " -x") for _ in range(rng.randint(5, 70)))
        got, block = masked_flow([text], DENSE)
        ideal = pme_model.direct_masks(patterns.PATTERN_SETS["dense"], [text.encode()])[0].decode()
        guard_total += block.counters["GUARD"]
        leaks = [i for i, (m, d) in enumerate(zip(got[0], ideal)) if d == "*" and m != "*"]
        expect(not leaks, f"{text!r}: model leaves {leaks} in clear")
    expect(guard_total > 0, "no guard entry")


@test
def model_matches_direct_rules():
    rng = random.Random(11)
    alphabet = "0123456789" * 4 + "  --x."
    checked = 0
    for trial in range(4000):
        if trial % 2:
            text = "".join(rng.choice(alphabet) for _ in range(rng.randint(1, 80)))
        else:
            text = gen_cases.filler_text(rng, rng.randint(20, 200)).decode()
        cuts = sorted(rng.sample(range(1, len(text)), min(len(text) - 1, rng.randint(0, 4))))
        parts = [text[a:b].encode() for a, b in zip([0] + cuts, cuts + [len(text)])]
        got, _ = mask_flow_packets(SHIPPED, parts)
        direct = pme_model.direct_masks(patterns.PATTERN_SETS["shipped"], parts)
        expect(got == direct, f"{parts}\n model  {got}\n direct {direct}")
        checked += len(text)
    print(f"    {checked} bytes in 4000 flows agree")


@test
def most_open_candidates_fit_slots():
    most, steps, nodes = pme_model.most_open_candidates(SHIPPED, packet_ends=False)
    carried, _, carried_nodes = pme_model.most_open_candidates(SHIPPED)
    print(f"    most open {most} in one packet ({nodes} nodes), {carried} across packet "
          f"ends ({carried_nodes} nodes), MATCH_SLOTS {pme_model.MATCH_SLOTS}")
    expect(max(most, carried) <= pme_model.MATCH_SLOTS, "shipped set overflows the slots")

    # Replay the example and count open slots
    example = bytes(steps)
    context = pme_model.Context(SHIPPED, FlowState(), match_slots=16)
    for address, byte in enumerate(example):
        context.byte(address, byte)
    expect(len(context.active()) == most, f"example {example!r} holds {len(context.active())}")
    _, _, events = pme_model.scan_packet(SHIPPED, FlowState(), example + b".")
    expect(events == 0, "example enters guard with MATCH_SLOTS slots")


@test
def spans_stay_inside_packets():
    rng = random.Random(13)
    for _ in range(500):
        text = gen_cases.filler_text(rng, rng.randint(10, 120))
        cuts = sorted(rng.sample(range(1, len(text)), rng.randint(0, 3)))
        saved = FlowState()
        for a, b in zip([0] + cuts, cuts + [len(text)]):
            spans, saved, _ = pme_model.scan_packet(SHIPPED, saved, text[a:b])
            bad = [s for s in spans if not 0 <= s[1] <= s[2] < b - a]
            expect(not bad, f"{text[a:b]!r}: spans {bad}")

    # A carried guard that ends at the packet's first byte masks nothing
    parts, _ = masked_flow(["ref 2234 4111", ". ok 123"])
    expect(parts[1] == ". ok ***", f"gave {parts[1]!r}")


# Table compiler

def shipped_image():
    compiled = tablec.compile_set("shipped")
    return compiled, list(compiled.transition), list(compiled.associated), list(compiled.root)


def renumber(words, old, new):
    result = []
    for word in words:
        if tablec.word_type(word) and tablec.word_target(word) == old:
            word = (word & ~(0xFFF << 12)) | (new << 12)
        result.append(word)
    return result


def expect_rejected(transition, associated, root, reason):
    try:
        tablec.check_tables(transition, associated, root)
    except TableError as error:
        print(f"    rejected {reason}: {error}")
        return
    raise AssertionError(f"accepted a table with {reason}")


@test
def compiled_images_pass_and_load():
    for name, variant in (("shipped", "main"), ("shipped", "alt"), ("overflow", "main"), ("dense", "main"),
                          ("fill", "main")):
        compiled = tablec.compile_set(name, variant)
        writes = tablec.compiled_writes(compiled)
        expect(len(writes) == 1795, f"{name}: {len(writes)} writes")
        loaded = tablec.apply_ring_writes(writes)
        expect(loaded == (compiled.transition, compiled.associated, compiled.root),
               f"{name} {variant}: ring image does not load back")
        tablec.check_tables(*loaded)


@test
def alt_numbering_masks_alike():
    alt = Tables.from_compiled(tablec.compile_set("shipped", "alt"))
    expect(alt.root != SHIPPED.root, "alt numbering equals the shipped one")
    rng = random.Random(5)
    for _ in range(200):
        text = gen_cases.filler_text(rng, 120)
        expect(mask_flow_packets(SHIPPED, [text])[0] == mask_flow_packets(alt, [text])[0],
               f"{text!r}")


@test
def address_rule_edgeless_state():
    compiled, transition, associated, root = shipped_image()
    edge_state = next(s for s in range(1, len(compiled.dfa)) if compiled.edges[s])
    edgeless = next(s for s in range(1, len(compiled.dfa)) if not compiled.edges[s])
    clash = compiled.number[edge_state] + 1024
    transition = renumber(transition, compiled.number[edgeless], clash)
    root = renumber(root, compiled.number[edgeless], clash)
    expect_rejected(transition, associated, root, "an edge-less state on an edge base")


@test
def address_rule_root():
    transition = [0] * 1024
    associated = [0] * 256
    root = [make_word(b, 0, 1, 0) for b in range(256)]
    root[0x31] = make_word(0x31, 1024, 5, 0)
    transition[0x31] = make_word(0x31, 1024, 5, 0)
    expect_rejected(transition, associated, root, "a state with edges on the root's base")


@test
def address_rule_two_edge_states():
    transition = [0] * 1024
    associated = [0] * 256
    root = [make_word(b, 0, 1, 0) for b in range(256)]
    root[0x31] = make_word(0x31, 5, 5, 0)
    root[0x32] = make_word(0x32, 1029, 5, 0)
    transition[5 + 0x20] = make_word(0x20, 0, 1, 0)
    transition[5 + 0x2D] = make_word(0x2D, 0, 1, 0)
    expect_rejected(transition, associated, root, "two states on one edge base")


@test
def default_depth_and_entries():
    compiled, transition, associated, root = shipped_image()
    user = next(a for a, e in enumerate(associated) if tablec.entry_has_default(e))
    target = tablec.entry_default(associated[user])
    target_state = compiled.number.index(target)
    deep = list(associated)
    deep[compiled.attach[target_state]] |= 1 << 12 | compiled.number[1]
    expect_rejected(transition, deep, root, "a D1 with its own default")

    bad = list(associated)
    bad[0] = tablec.make_entry(0, 0, 1, 0)
    expect_rejected(transition, bad, root, "a non-zero entry 0")

    empty = list(root)
    empty[0x41] = 0
    expect_rejected(transition, associated, empty, "an empty root word")


@test
def capacity_limits():
    edges = [[]] + [[0x20, 0x2D] + list(range(0x30, 0x3A)) for _ in range(100)]
    try:
        tablec.pack_bases(edges, range(1, len(edges)), 1)
    except TableError as error:
        print(f"    rejected 1,200 edges: {error}")
    else:
        raise AssertionError("packed 1,200 edges into 1,024 words")


@test
def checker_command_exits_non_zero():
    compiled, transition, associated, root = shipped_image()
    edgeless = next(s for s in range(1, len(compiled.dfa)) if not compiled.edges[s])
    edge_state = next(s for s in range(1, len(compiled.dfa)) if compiled.edges[s])
    clash = compiled.number[edge_state] + 3072
    transition = renumber(transition, compiled.number[edgeless], clash)
    root = renumber(root, compiled.number[edgeless], clash)
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.hex")
        bad = os.path.join(folder, "bad.hex")
        tablec.write_ring_image(good, tablec.compiled_writes(compiled))
        tablec.write_ring_image(bad, tablec.ring_writes(transition, associated, root))
        command = [sys.executable, os.path.join(MODEL, "tablec.py"), "--check"]
        passed = subprocess.run(command + [good], capture_output=True)
        failed = subprocess.run(command + [bad], capture_output=True)
    expect(passed.returncode == 0, f"good image: {passed.stderr.decode()}")
    expect(failed.returncode != 0, "bad image passed the command")


def case_packets(path):
    with open(path) as lines:
        beats = [Beat.unpack(int(line, 16)) for line in lines]
    return Block(SHIPPED).take(beats)


@test
def vectors_are_current():
    cases = os.path.join(MODEL, "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        print("    regenerating vectors into a scratch folder")
        kept_folder, gen_cases.CASES = gen_cases.CASES, folder
        with open(os.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                gen_cases.main()
            finally:
                sys.stdout = stdout
                gen_cases.CASES = kept_folder
        names = sorted(n for n in os.listdir(folder) if n.endswith(".hex"))
        expect(len(names) == 65, f"{len(names)} files generated")
        for name in names:
            with open(os.path.join(folder, name)) as fresh:
                with open(os.path.join(cases, name)) as kept:
                    expect(fresh.read() == kept.read(), f"{name} differs from the model")


@test
def vectors_match_direct_rules():
    cases = os.path.join(MODEL, "..", "tests", "cases")
    shipped = patterns.PATTERN_SETS["shipped"]
    dense = patterns.PATTERN_SETS["dense"]
    checked = 0
    for name in sorted(os.listdir(cases)):
        if not name.endswith(".in.hex"):
            continue
        # The queue-fill phase runs on the dense tables and has a test of its own
        if name.startswith("overflow.p1"):
            continue
        base = os.path.join(cases, name[:-len(".in.hex")])
        ingress = case_packets(base + ".in.hex")
        egress = case_packets(base + ".out.hex")
        expect([f for f, _ in ingress] == [f for f, _ in egress], f"{name}: flow order")
        flows = {}
        for index, (flow, payload) in enumerate(ingress):
            flows.setdefault(flow, []).append(index)
        for flow, indices in flows.items():
            payloads = [ingress[i][1] for i in indices]
            pattern_set = dense if name.startswith("overflow") else shipped

            # No identifier of the fill set accepts, so its cases are held to the card alone
            if name.startswith("overflow.p2") or name.startswith("ninth_digit"):
                pattern_set = (patterns.FILL_CARD,)
            direct = pme_model.direct_masks(pattern_set, payloads)
            for i, ideal in zip(indices, direct):
                got = egress[i][1]
                if pattern_set is dense:
                    leaks = [k for k in range(len(got)) if ideal[k] == 0x2A and got[k] != 0x2A]
                    expect(not leaks, f"{name} packet {i}: {leaks} in clear")
                else:
                    expect(got == ideal, f"{name} packet {i}:\n {got!r}\n {ideal!r}")
                checked += len(got)
    print(f"    {checked} egress bytes agree with the direct rules")


def case_spans(path):
    block = Block(SHIPPED)
    with open(path) as lines:
        block.run([Beat.unpack(int(line, 16)) for line in lines])
    return block.spans


@test
def span_dense_phase_loads_the_bitmap_port():
    base = os.path.join(MODEL, "..", "tests", "cases", "adjacent.p1")
    ingress = case_packets(base + ".in.hex")
    egress = case_packets(base + ".out.hex")
    flows = [flow for flow, _ in ingress]
    expect(len(ingress) == 64, f"{len(ingress)} packets")
    expect(all(len(payload) == 1500 for _, payload in ingress), "packets are not 1,500 bytes")
    expect(flows == gen_cases.FLOWS16 * 4, "flows are not sixteen in round-robin order")
    spans = case_spans(base + ".in.hex")
    runs = 0
    for (_, payload), (_, masked_payload), (_, packet_spans) in zip(ingress, egress, spans):
        expect(b"*" not in payload, "a mask byte in the ingress text")
        expect(len(packet_spans) == 150, f"{len(packet_spans)} spans in a packet, not one every 10 bytes")
        count = sum(1 for i, byte in enumerate(masked_payload)
                    if byte == 0x2A and (i == 0 or masked_payload[i - 1] != 0x2A))
        expect(count == len(packet_spans), f"{count} masked runs for {len(packet_spans)} spans")
        runs += count
    print(f"    {runs} spans in {len(ingress)} packets, one masked run each")


def listed_spans(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines]


@test
def dense_phases_list_the_model_spans():
    cases = os.path.join(MODEL, "..", "tests", "cases")
    for phase, group in ((1, None), (2, gen_cases.CARD_DENSE_GROUP), (3, gen_cases.DENSEST_GROUP)):
        base = os.path.join(cases, f"adjacent.p{phase}")
        ingress = case_packets(base + ".in.hex")
        expect([flow for flow, _ in ingress] == gen_cases.FLOWS16 * 4, f"p{phase}: flows are not four rounds")
        if group is not None:
            payload = (group * 301)[:1500]
            expect(all(p == payload for _, p in ingress), f"p{phase}: a packet is not {group!r} repeated")
        spans = [len(records) for _, records in case_spans(base + ".in.hex")]
        listed = listed_spans(base + ".spans.hex")
        expect(listed == spans, f"p{phase}: listed spans {listed[:4]} differ from the model's {spans[:4]}")
        window = sum(spans[16:32]) / (16 * 1500)
        expect(window >= 0.1, f"p{phase}: {window:.4f} spans a byte in the window")
        print(f"    p{phase}: {min(spans)} to {max(spans)} spans a packet, {window:.4f} a byte in packets 16 to 31")


@test
def bench_images_load_the_compiled_tables():
    cases = os.path.join(MODEL, "..", "tests", "cases")
    for name, pattern_set, variant in (("shipped", "shipped", "main"), ("alt", "shipped", "alt"),
                                       ("dense", "dense", "main"), ("fill", "fill", "main")):
        compiled = tablec.compile_set(pattern_set, variant)
        writes = tablec.read_ring_image(os.path.join(cases, f"tables_{name}.hex"))
        loaded = tablec.apply_ring_writes(writes)
        expect(loaded == (compiled.transition, compiled.associated, compiled.root),
               f"tables_{name}.hex does not load the compiled tables")

        # Entries left out must be ones that no word refers to
        entries = sum(1 for address, _ in writes if address == tablec.REG_TABLE_DATA) - 1024 - 256
        attach = {tablec.word_attach(w) for w in compiled.transition + compiled.root if tablec.word_type(w)}
        expect(entries % 2 == 0 and max(attach) < entries // 2, f"tables_{name}.hex leaves out a used entry")
        if name == "alt":
            expect(entries == 512, f"tables_alt.hex writes {entries} associated words, not all 512")
        print(f"    tables_{name}.hex: {len(writes)} writes, {entries // 2} associated entries")


@test
def queue_fill_phase_masks_every_identifier():
    base = os.path.join(MODEL, "..", "tests", "cases", "overflow.p1")
    ingress = case_packets(base + ".in.hex")
    egress = case_packets(base + ".out.hex")
    expect([flow for flow, _ in ingress] == gen_cases.FLOWS16 * 3, "flows are not three rounds of the workload flows")
    dense = patterns.PATTERN_SETS["dense"]
    identifiers = 0
    for (_, payload), (_, masked_payload) in zip(ingress, egress):
        ideal = pme_model.direct_masks(dense, [payload])[0]
        leaks = [k for k in range(len(payload)) if ideal[k] == 0x2A and masked_payload[k] != 0x2A]
        expect(not leaks, f"{payload!r}: {leaks} in clear")

        # Check that the leading digits of every identifier are masked
        for match in re.finditer(rb"\d{3}-\d{2}-\d{4}", payload):
            head = masked_payload[match.start():match.start() + 6]
            expect(head == b"***-**", f"{payload[match.start():match.end()]!r} leaves as {head!r}")
            identifiers += 1
    expect(identifiers == 48 * 30, f"{identifiers} identifiers, not 30 in each packet")
    print(f"    {identifiers} identifiers masked among the dense runs")


@test
def reset_check_packets_depend_on_beat_order():
    cases = os.path.join(MODEL, "..", "tests", "cases")
    bait = case_packets(os.path.join(cases, "core_reset.p2.in.hex"))
    expect(len(bait) == 16 and len({f for f, _ in bait}) == 16, "bait is not one packet per flow over 16 flows")
    expect(all(len(p) <= 16 and not any(chr(b).isdigit() for b in p) for _, p in bait),
           "bait packets are not one beat without digits")
    ingress = case_packets(os.path.join(cases, "core_reset.p3.in.hex"))
    egress = case_packets(os.path.join(cases, "core_reset.p3.out.hex"))
    expect(len({f for f, _ in ingress}) == 16, "check packets do not cover sixteen flows")
    for (_, payload), (_, wanted) in zip(ingress, egress):
        expect(len(payload) == 32, f"{len(payload)} bytes, not two beats")
        spans, _, _ = pme_model.scan_packet(SHIPPED, FlowState(), payload[16:] + payload[:16])
        swapped = pme_model.apply_spans(payload, spans)
        expect(swapped != wanted, f"{payload!r}: beats taken out of order give the same mask")
        expect(b"*" in wanted[:16] and b"*" in wanted[16:], f"{wanted!r}: a beat without masked digits")


# Block model

@test
def malformed_input():
    beats = [Beat(b"4111111111111111", 3), Beat(b"stray", 3, 5, False, True)]
    beats += pme_model.packet_beats(4, b"x 4111 1111 1111 1111 and so on to two beats")
    beats[3] = Beat(beats[3].data, 9, 16, True, beats[3].eop)
    beats += pme_model.packet_beats(5, b"a" * 9300)
    beats.append(Beat(b"0123456789abcdef", 6, 0, True, True))
    beats.append(Beat(b"0123456789abcdef", 7, 17, True, True))
    block = Block(SHIPPED)
    egress = block.run(beats)
    counters = block.counters
    expect(counters["BEAT_DROP"] == 3, f"BEAT_DROP {counters['BEAT_DROP']}")
    expect(counters["PKT_CUT"] == 1, f"PKT_CUT {counters['PKT_CUT']}")
    expect(counters["PKT_IN"] == 4 and counters["PKT_OUT"] == 4, f"{counters}")
    lengths = []
    for beat in egress:
        if beat.sop:
            lengths.append((beat.flow, 0))
        lengths[-1] = (lengths[-1][0], lengths[-1][1] + beat.count)
    expect(lengths == [(4, 44), (5, 9216), (6, 16), (7, 16)], f"{lengths}")
    expect(egress[0].data.startswith(b"x 4111 11**"), f"{egress[0].data!r}")


@test
def flows_are_kept_apart_and_cleared():
    block = Block(SHIPPED)
    beats = pme_model.packet_beats(1, b"a 4000 9000") + pme_model.packet_beats(2, b"b 123")
    beats += pme_model.packet_beats(1, b" 9000 9005 x") + pme_model.packet_beats(2, b"-45-6789 y")
    beats += pme_model.packet_beats(1, b"c 4000 9000")
    egress = block.run(beats)
    text = b"".join(b.data[:b.count] for b in egress)
    expect(text == b"a 4000 90**b *** **** 9005 x-**-6789 yc 4000 90**", f"{text!r}")
    block.clear_flows()
    egress = block.run(pme_model.packet_beats(1, b" 9000 9005 x"))
    expect(egress[0].data[:12] == b" 9000 9005 x", "flow not cleared")


@test
def flow_state_round_trip():
    rng = random.Random(2)
    for _ in range(1000):
        value = rng.getrandbits(34)
        expect(FlowState.unpack(value).pack() == value, f"{value:#x}")
    expect(FlowState().pack() == 0, "cleared flow is not zero")


def main():
    failures = 0
    started = time.time()
    print(f"running {len(TESTS)} model tests")
    for function in TESTS:
        name = function.__name__
        print(f"  {name} ...", flush=True)
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"  {name} FAILED: {type(error).__name__}: {error}")
        else:
            print(f"  {name} ok")
    print(f"{len(TESTS) - failures} passed, {failures} failed in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
