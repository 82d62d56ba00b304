# Flathead-PME reference model

import argparse
import bisect
import sys
from collections import deque
from dataclasses import dataclass

import patterns
import tablec
from patterns import is_digit, is_separator
from tablec import (entry_card_live, entry_default, entry_has_default, entry_ident_live,
                    type_parts, word_attach, word_label, word_target, word_type)

MATCH_SLOTS = 11
CARD, IDENT, GUARD, OPEN_AT_END = 0, 1, 2, 3
GUARD_COUNT = 31
LEADING_DIGITS = 6
PACKET_LIMIT = 9216
BEAT_BYTES = 16
MASK_BYTE = 0x2A


class Tables:
    """Table contents as the lane holds them, walked as the lane walks them."""

    def __init__(self, transition, associated, root):
        self.transition = list(transition)
        self.associated = list(associated)
        self.root = list(root)

    @classmethod
    def from_compiled(cls, compiled):
        return cls(compiled.transition, compiled.associated, compiled.root)

    @classmethod
    def from_writes(cls, writes):
        return cls(*tablec.apply_ring_writes(writes))

    def step(self, state, attach, byte):
        # Copy 0 at the state's own base
        word = self.transition[(state + byte) % 1024]
        if word_type(word) and word_label(word) == byte:
            return word_target(word), word_type(word), word_attach(word)

        # Copy 1 at the default's base
        entry = self.associated[attach]
        if entry_has_default(entry):
            word = self.transition[(entry_default(entry) + byte) % 1024]
            if word_type(word) and word_label(word) == byte:
                return word_target(word), word_type(word), word_attach(word)

        # Root table
        word = self.root[byte]
        return word_target(word), word_type(word), word_attach(word)


def double(digit):
    return 2 * digit if digit < 5 else 2 * digit - 9


# Flow state

@dataclass(frozen=True)
class FlowState:
    state: int = 0
    attach: int = 0
    carry: int = 0
    count: int = 0
    luhn_a: int = 0
    luhn_b: int = 0

    def pack(self):
        return (self.state << 22) | (self.attach << 14) | (self.carry << 13) \
            | (self.count << 8) | (self.luhn_a << 4) | self.luhn_b

    @classmethod
    def unpack(cls, value):
        return cls((value >> 22) & 0xFFF, (value >> 14) & 0xFF, (value >> 13) & 1,
                   (value >> 8) & 0x1F, (value >> 4) & 0xF, value & 0xF)


# Match tracking of one context

@dataclass
class Slot:
    kind: int
    first: int
    count: int
    luhn_a: int
    luhn_b: int
    prov_valid: bool = False
    prov_end: int = 0
    prov_mask: bool = False
    conf_valid: bool = False
    conf_end: int = 0
    conf_mask: bool = False
    grouped: bool = False
    form_unknown: bool = False


def ident_form_breaks(count, grouped, form_unknown, digit):
    """True when an identifier's byte breaks its own form.

    Separators stand only after the third and fifth digits, both or neither.
    A restored slot does not know whether a separator followed its third
    digit, so its form is unknown and its kind part alone decides.
    """
    if digit:
        return count == 5 and grouped
    if count == 3:
        return grouped
    if count == 5:
        return not grouped and not form_unknown
    return True


def ident_form_step(count, grouped, form_unknown, digit, ident_part):
    """Form after a byte that the identifier survives: (grouped, form_unknown).

    An identifier that opens at a digit shows that the byte before it was not
    a digit. At a restored slot's first byte, that byte was a separator after
    the carried digits.
    """
    if not digit and count == 3:
        return True, False
    if not digit and count == 5:
        return False, False
    if digit and ident_part == 2 and form_unknown:
        return count == 3, False
    return grouped, form_unknown


class Context:
    def __init__(self, tables, saved, match_slots=MATCH_SLOTS):
        self.tables = tables
        self.state = saved.state
        self.attach = saved.attach
        self.slots = [None] * match_slots
        self.guard = False
        self.guard_first = 0
        self.history = []
        self.spans = []
        self.guard_events = 0

        # Restore carried candidates
        if saved.carry and saved.count == GUARD_COUNT:
            self.guard = True
        elif saved.carry:
            entry = tables.associated[saved.attach]
            if entry_card_live(entry) and saved.count <= patterns.CARD_DIGITS_MAX:
                self.open_slot(CARD, 0, saved.count, saved.luhn_a, saved.luhn_b)
            if entry_ident_live(entry) and saved.count <= patterns.IDENT_DIGITS:
                self.open_slot(IDENT, 0, saved.count, saved.luhn_a, saved.luhn_b, form_unknown=True)

    def open_slot(self, kind, first, count, luhn_a, luhn_b, form_unknown=False):
        for index, slot in enumerate(self.slots):
            if slot is None:
                self.slots[index] = Slot(kind, first, count, luhn_a, luhn_b, form_unknown=form_unknown)
                return True
        return False

    def close_slot(self, index):
        slot = self.slots[index]
        if slot.conf_valid and slot.conf_mask:
            self.spans.append((slot.kind, slot.first, slot.conf_end))
        self.slots[index] = None

    def active(self):
        return [(i, s) for i, s in enumerate(self.slots) if s is not None]

    def byte(self, address, byte):
        self.state, code, self.attach = self.tables.step(self.state, self.attach, byte)
        card_part, ident_part = type_parts(code)
        digit = is_digit(byte)

        # Points
        for _, slot in self.active():
            if slot.prov_valid:
                if not digit:
                    slot.conf_valid = True
                    slot.conf_end = slot.prov_end
                    slot.conf_mask = slot.prov_mask
                slot.prov_valid = False

        # Kind ends, and identifiers whose own form breaks
        for index, slot in self.active():
            if slot.kind == CARD:
                if card_part == 0:
                    self.close_slot(index)
            elif ident_part == 0 or ident_form_breaks(slot.count, slot.grouped, slot.form_unknown, digit):
                self.close_slot(index)
            else:
                slot.grouped, slot.form_unknown = ident_form_step(
                    slot.count, slot.grouped, slot.form_unknown, digit, ident_part)

        # Guard end. A guard that ends at its own first byte masks nothing.
        if self.guard and card_part == 0 and ident_part == 0:
            if address > self.guard_first:
                self.spans.append((GUARD, self.guard_first, address - 1))
            self.guard = False

        if not digit:
            return
        value = byte - 0x30

        # Digit history
        self.history = (self.history + [address])[-5:]

        # Counts, Luhn sums and provisional points. A card's spans start at its
        # seventh digit, so its first six stay in clear.
        for _, slot in self.active():
            slot.count += 1
            slot.luhn_a, slot.luhn_b = (slot.luhn_b + value) % 10, (slot.luhn_a + double(value)) % 10
            if slot.kind == CARD and slot.count == LEADING_DIGITS + 1:
                slot.first = address
            if slot.kind == CARD:
                accepting = 12 <= slot.count <= patterns.CARD_DIGITS_MAX and slot.luhn_a == 0
            else:
                accepting = slot.count == patterns.IDENT_DIGITS and ident_part == 3
            if accepting:
                slot.prov_valid = True
                slot.prov_mask = len(self.history) == 5
                slot.prov_end = self.history[0] if slot.prov_mask else 0

        # Length ends
        for index, slot in self.active():
            limit = patterns.CARD_DIGITS_MAX if slot.kind == CARD else patterns.IDENT_DIGITS
            if slot.count > limit:
                self.close_slot(index)

        # Opens
        for kind, part in ((CARD, card_part), (IDENT, ident_part)):
            if part == 2 and not self.open_slot(kind, address, 1, value, double(value)):
                if not self.guard:
                    self.guard = True
                    self.guard_first = address
                    self.guard_events += 1

    def end(self, last):
        active = [s for _, s in self.active()]
        for slot in active:
            if slot.kind == IDENT or slot.count > LEADING_DIGITS:
                self.spans.append((OPEN_AT_END, slot.first, last))
        if self.guard:
            self.spans.append((GUARD, self.guard_first, last))

        if not active and not self.guard:
            return FlowState(self.state, self.attach)
        # Compare first addresses with counts, since a restored slot takes the
        # packet's first byte as its start, which a candidate opening there
        # shares. A card's first address has moved to its seventh digit, so a
        # card past its sixth digit and an identifier that began with it differ.
        starts = {(s.first, s.count) for s in active}
        if self.guard or len(starts) > 1:
            return FlowState(self.state, self.attach, 1, GUARD_COUNT, 0, 0)
        slot = active[0]
        return FlowState(self.state, self.attach, 1, slot.count, slot.luhn_a, slot.luhn_b)


def scan_packet(tables, saved, payload, match_slots=MATCH_SLOTS):
    """Scan one packet; return its spans, the flow's new state and guard entries."""
    context = Context(tables, saved, match_slots)
    for address, byte in enumerate(payload):
        context.byte(address, byte)
    following = context.end(len(payload) - 1)
    return context.spans, following, context.guard_events


def apply_spans(payload, spans):
    bitmap = bytearray(len(payload))
    for _, first, last in spans:
        for address in range(first, last + 1):
            bitmap[address] = 1
    return bytes(MASK_BYTE if bitmap[i] and is_digit(b) else b for i, b in enumerate(payload))


# Beats

@dataclass(frozen=True)
class Beat:
    data: bytes
    flow: int = 0
    count: int = BEAT_BYTES
    sop: bool = False
    eop: bool = False

    def pack(self):
        value = int.from_bytes(self.data.ljust(BEAT_BYTES, b"\0"), "little")
        return value | (self.flow << 128) | (self.count << 139) \
            | (int(self.sop) << 144) | (int(self.eop) << 145)

    @classmethod
    def unpack(cls, value):
        data = (value & ((1 << 128) - 1)).to_bytes(BEAT_BYTES, "little")
        return cls(data, (value >> 128) & 0x7FF, (value >> 139) & 0x1F,
                   bool((value >> 144) & 1), bool((value >> 145) & 1))


def packet_beats(flow, payload, padding=b"\0"):
    beats = []
    for offset in range(0, len(payload), BEAT_BYTES):
        chunk = payload[offset:offset + BEAT_BYTES]
        last = offset + BEAT_BYTES >= len(payload)
        data = chunk + padding * (BEAT_BYTES - len(chunk))
        beats.append(Beat(data[:BEAT_BYTES], flow, len(chunk) if last else BEAT_BYTES,
                          offset == 0, last))
    return beats


# Whole block

class Block:
    def __init__(self, tables, match_slots=MATCH_SLOTS):
        self.tables = tables
        self.match_slots = match_slots
        self.flows = {}
        self.counters = dict.fromkeys(("PKT_IN", "PKT_OUT", "BEAT_DROP", "PKT_CUT", "GUARD"), 0)
        self.spans = []

    def clear_flows(self):
        self.flows = {}

    def load_tables(self, tables):
        self.tables = tables

    def take(self, beats):
        """Ingress: rebuild packets under the malformed-input rules."""
        packets = []
        flow, payload, cut = None, None, False
        for beat in beats:
            if payload is None:
                if not beat.sop:
                    self.counters["BEAT_DROP"] += 1
                    continue
                flow, payload, cut = beat.flow, bytearray(), False
                self.counters["PKT_IN"] += 1
            elif beat.sop:
                self.counters["BEAT_DROP"] += 1
            count = beat.count if beat.eop else BEAT_BYTES
            if count == 0 or count > BEAT_BYTES:
                count = BEAT_BYTES
            room = PACKET_LIMIT - len(payload)
            if count > room and not cut:
                cut = True
                self.counters["PKT_CUT"] += 1
            payload += beat.data[:min(count, room)]
            if beat.eop:
                packets.append((flow, bytes(payload)))
                payload = None
        return packets

    def scan(self, flow, payload):
        saved = FlowState.unpack(self.flows.get(flow, 0))
        spans, following, guard_events = scan_packet(self.tables, saved, payload, self.match_slots)
        self.flows[flow] = following.pack()
        self.counters["GUARD"] += guard_events
        self.spans.append((flow, spans))
        return apply_spans(payload, spans)

    def run(self, beats):
        """Egress stream of a phase, in arrival order."""
        egress = []
        for flow, payload in self.take(beats):
            egress += packet_beats(flow, self.scan(flow, payload))
            self.counters["PKT_OUT"] += 1
        return egress


def mask_flow_packets(tables, payloads, match_slots=MATCH_SLOTS):
    """Masked payloads of one flow's packets, from a cleared flow."""
    block = Block(tables, match_slots)
    return [block.scan(0, payload) for payload in payloads], block


# Direct check of the masking rules, without the DFA

def card_walk(pattern, text, start):
    """Yield (position, digits) while a card candidate's groups stay valid.

    The length is not checked here, as in the tables: a card stays live past
    19 digits, and only its slot ends it at the 20th.
    """
    group, after_separator, digits = 1, False, 1
    yield start, digits
    for position in range(start + 1, len(text)):
        byte = text[position]
        if is_digit(byte):
            group = 1 if after_separator else group + 1
            after_separator = False
            digits += 1
        elif is_separator(byte) and not after_separator and group >= pattern["min_group"]:
            after_separator = True
        else:
            return
        yield position, digits


def ident_walk(pattern, text, start):
    """Yield (position, digits, accepts) along an identifier candidate."""
    threads = {(form, 0, 1) for form in range(len(pattern["forms"]))}
    digits = 1
    for position in range(start, len(text)):
        if position > start:
            byte = text[position]
            following = set()
            for form, group, count in threads:
                sizes = pattern["forms"][form]
                if is_digit(byte) and count < sizes[group]:
                    following.add((form, group, count + 1))
                elif is_separator(byte) and count == sizes[group] and group + 1 < len(sizes):
                    following.add((form, group + 1, 0))
            threads = following
            if not threads:
                return
            digits += is_digit(byte)
        accepts = any(g == len(pattern["forms"][f]) - 1 and c == pattern["forms"][f][-1]
                      for f, g, c in threads)
        yield position, digits, accepts


@dataclass
class Candidate:
    kind: int
    start: int
    alive: set           # positions where the candidate is live
    readings: list       # (last digit position, fifth-latest digit position)


def find_candidates(pattern_set, text):
    candidates = []
    digit_positions = [i for i, b in enumerate(text) if is_digit(b)]
    rank = {p: i for i, p in enumerate(digit_positions)}
    for pattern in pattern_set:
        kind = CARD if pattern["kind"] == "card" else IDENT
        for start, byte in enumerate(text):
            if not is_digit(byte) or chr(byte) not in pattern["first_digits"]:
                continue
            if start > 0 and is_digit(text[start - 1]) and not pattern["open_inside_run"]:
                continue
            alive, readings = set(), []
            if kind == CARD:
                for position, digits in card_walk(pattern, text, start):
                    alive.add(position)
                    low, high = pattern["lengths"]
                    if is_digit(text[position]) and low <= digits <= high:
                        values = [text[p] - 0x30 for p in digit_positions
                                  if start <= p <= position]
                        if not pattern["luhn"] or luhn_valid(values):
                            readings.append((position, digit_positions[rank[position] - 4]))
            else:
                for position, _, accepts in ident_walk(pattern, text, start):
                    alive.add(position)
                    if accepts:
                        readings.append((position, digit_positions[rank[position] - 4]))
            candidates.append(Candidate(kind, start, alive, readings))
    return candidates


def luhn_valid(values):
    total = 0
    for index, value in enumerate(reversed(values)):
        total += sum(divmod(2 * value, 10)) if index % 2 else value
    return total % 10 == 0


def direct_masks(pattern_set, payloads):
    """Masked payloads of one flow's packets, straight from the masking rules."""
    text = b"".join(payloads)
    candidates = find_candidates(pattern_set, text)
    live = {CARD: [False] * len(text), IDENT: [False] * len(text)}
    for candidate in candidates:
        for position in candidate.alive:
            live[candidate.kind][position] = True

    # An identifier stays open while its own reading holds. A card stays open
    # until no card is live or it outgrows its length, since the tables do not
    # count card digits.
    def open_until(candidate):
        if candidate.kind == IDENT:
            return max(candidate.alive)
        digits = 0
        for position in range(candidate.start, len(text)):
            digits += is_digit(text[position])
            if position > candidate.start and not live[CARD][position]:
                return position - 1
            if digits > patterns.CARD_DIGITS_MAX:
                return position - 1
        return len(text) - 1

    closing = {id(c): open_until(c) for c in candidates}

    # A card is masked from its seventh digit, which may lie past the text
    digit_positions = [i for i, b in enumerate(text) if is_digit(b)]

    def masked_from(candidate):
        if candidate.kind != CARD:
            return candidate.start
        seventh = bisect.bisect_left(digit_positions, candidate.start) + LEADING_DIGITS
        return digit_positions[seventh] if seventh < len(digit_positions) else len(text)

    # The first address and digit count that a lane holds for an open candidate
    def held_start(candidate, first, last):
        digits = bisect.bisect_right(digit_positions, last) - bisect.bisect_left(digit_positions, candidate.start)
        address = masked_from(candidate) if digits > LEADING_DIGITS else candidate.start
        return max(address, first), digits

    masked = []
    offset = 0
    carried, carried_guard = [], False
    for payload in payloads:
        first, last = offset, offset + len(payload) - 1
        bitmap = [False] * len(text)

        def mark(low, high):
            for position in range(max(low, first), high + 1):
                bitmap[position] = True

        tracked = carried + [c for c in candidates if first <= c.start <= last]

        # Confirmed readings of tracked candidates
        for candidate in tracked:
            for end, fifth in candidate.readings:
                confirmed = end + 1 <= last and not is_digit(text[end + 1])
                if confirmed and closing[id(candidate)] >= end and fifth >= first:
                    mark(masked_from(candidate), fifth)

        # Guard carried from the previous packet
        guard_open = False
        if carried_guard:
            quiet = next((p for p in range(first, last + 1)
                          if not live[CARD][p] and not live[IDENT][p]), None)
            if quiet is None:
                mark(first, last)
                guard_open = True
            else:
                mark(first, quiet - 1)

        # Candidates open at the packet end
        still_open = [c for c in tracked if closing[id(c)] >= last]
        for candidate in still_open:
            mark(masked_from(candidate), last)
        starts = {held_start(c, first, last) for c in still_open}
        carried_guard = guard_open or len(starts) > 1
        carried = [] if carried_guard else still_open

        masked.append(bytes(MASK_BYTE if bitmap[first + i] and is_digit(b) else b
                            for i, b in enumerate(payload)))
        offset += len(payload)
    return masked


# Most candidates open at once

def byte_representatives(tables, states):
    groups = {}
    for byte in range(256):
        key = (is_digit(byte),) + tuple(tables.step(s, a, byte) for s, a in states)
        groups.setdefault(key, byte)
    return sorted(groups.values())


def reachable_states(tables):
    seen = {(0, 0)}
    pending = [(0, 0)]
    while pending:
        state, attach = pending.pop()
        for byte in range(256):
            target, _, following = tables.step(state, attach, byte)
            if (target, following) not in seen:
                seen.add((target, following))
                pending.append((target, following))
    return sorted(seen)


def slot_step(tables, node, byte):
    """One byte on (state, attach, open slots), slots unlimited.

    A slot is held as (kind, digits, grouped, form unknown); cards keep both
    form flags clear.
    """
    state, attach, slots = node
    state, code, attach = tables.step(state, attach, byte)
    card_part, ident_part = type_parts(code)
    digit = is_digit(byte)
    kept = []
    for kind, count, grouped, form_unknown in slots:
        if kind == CARD and card_part == 0:
            continue
        if kind == IDENT:
            if ident_part == 0 or ident_form_breaks(count, grouped, form_unknown, digit):
                continue
            grouped, form_unknown = ident_form_step(count, grouped, form_unknown, digit, ident_part)
        if digit:
            count += 1
            limit = patterns.CARD_DIGITS_MAX if kind == CARD else patterns.IDENT_DIGITS
            if count > limit:
                continue
        kept.append((kind, count, grouped, form_unknown))
    if digit:
        if card_part == 2:
            kept.append((CARD, 1, False, False))
        if ident_part == 2:
            kept.append((IDENT, 1, False, False))
    return state, attach, tuple(sorted(kept))


def packet_end_node(tables, node):
    """Carry at a packet end as the flow state holds it, then restore."""
    state, attach, slots = node
    counts = {count for _, count, _, _ in slots}
    if len(counts) != 1:
        return state, attach, ()
    count = counts.pop()
    entry = tables.associated[attach]
    restored = []
    if entry_card_live(entry) and count <= patterns.CARD_DIGITS_MAX:
        restored.append((CARD, count, False, False))
    if entry_ident_live(entry) and count <= patterns.IDENT_DIGITS:
        restored.append((IDENT, count, False, True))
    return state, attach, tuple(sorted(restored))


def most_open_candidates(tables, packet_ends=True):
    """Exhaustive search over DFA state and open slots; returns (most, example, nodes).

    Slots are unlimited and held as (kind, digits). Candidates that began at
    one digit have equal counts, so a packet end may carry exactly when all
    counts agree. The example text marks packet ends with None.
    """
    states = reachable_states(tables)
    representatives = byte_representatives(tables, states)
    start = (0, 0, ())
    parent = {start: None}
    pending = deque([start])
    best = start
    while pending:
        node = pending.popleft()
        if len(node[2]) > len(best[2]):
            best = node
        moves = [(byte, slot_step(tables, node, byte)) for byte in representatives]
        if packet_ends:
            moves.append((None, packet_end_node(tables, node)))
        for byte, following in moves:
            if following not in parent:
                parent[following] = (node, byte)
                pending.append(following)

    steps = []
    node = best
    while parent[node] is not None:
        node, byte = parent[node]
        steps.insert(0, byte)
    return len(best[2]), steps, len(parent)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a text.")
    parser.add_argument("text", nargs="*", help="packets of one flow, in order")
    parser.add_argument("--set", default="shipped", choices=sorted(patterns.PATTERN_SETS))
    parser.add_argument("--slots", action="store_true",
                        help="search the most candidates the set holds open at once")
    arguments = parser.parse_args()

    print(f"compiling pattern set {arguments.set}")
    compiled = tablec.compile_set(arguments.set)
    tables = Tables.from_compiled(compiled)
    for key, value in compiled.statistics().items():
        print(f"  {key:32s} {value}")

    if arguments.slots:
        print("searching DFA state x open slots, one packet")
        most, steps, nodes = most_open_candidates(tables, packet_ends=False)
        print(f"  most open candidates {most} over {nodes} nodes, reached by {bytes(steps)!r}")
        print("searching again with packet ends and restores")
        most_carried, steps, nodes = most_open_candidates(tables)
        print(f"  most open candidates {most_carried} over {nodes} nodes")
        print(f"  MATCH_SLOTS {MATCH_SLOTS}")
        if max(most, most_carried) > MATCH_SLOTS:
            print("pattern set can overflow MATCH_SLOTS")
            return 1

    payloads = [t.encode() for t in arguments.text]
    if payloads:
        masked, block = mask_flow_packets(tables, payloads)
        direct = direct_masks(patterns.PATTERN_SETS[arguments.set], payloads)
        for index, (before, after, check) in enumerate(zip(payloads, masked, direct)):
            print(f"packet {index}: {before.decode()!r}")
            print(f"   model: {after.decode()!r}")
            if check != after:
                print(f"  direct: {check.decode()!r}  (differs)")
        print(f"  spans {block.spans}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
