# Pattern table compiler

import argparse
import sys
from dataclasses import dataclass

import patterns
from patterns import is_digit, is_separator

TRANSITION_WORDS = 1024
ASSOCIATED_ENTRIES = 256
ROOT_WORDS = 256
STATE_LIMIT = 4096
ATTACH_LIMIT = 255

REG_TABLE_INDEX = 0x020
REG_TABLE_DATA = 0x021


class TableError(Exception):
    pass


# Word and entry fields

def make_word(label, target, type_code, attach):
    return (label << 24) | (target << 12) | (type_code << 8) | attach


def word_label(word):
    return (word >> 24) & 0xFF


def word_target(word):
    return (word >> 12) & 0xFFF


def word_type(word):
    return (word >> 8) & 0xF


def word_attach(word):
    return word & 0xFF


def make_entry(default, has_default, card_live, ident_live):
    return default | (has_default << 12) | (card_live << 13) | (ident_live << 14)


def entry_default(entry):
    return entry & 0xFFF


def entry_has_default(entry):
    return (entry >> 12) & 1


def entry_card_live(entry):
    return (entry >> 13) & 1


def entry_ident_live(entry):
    return (entry >> 14) & 1


def type_code(card, ident):
    return 1 + 4 * card + ident


def type_parts(code):
    # Lanes read the reserved codes 13 to 15 as code 1
    if code == 0 or code > 12:
        return 0, 0
    return (code - 1) // 4, (code - 1) % 4


# Candidate threads

def byte_classes(pattern_set):
    """Group bytes that every pattern treats alike."""
    classes = {}
    for byte in range(256):
        key = (is_digit(byte), is_separator(byte),
               tuple(chr(byte) in p["first_digits"] for p in pattern_set))
        classes.setdefault(key, []).append(byte)
    return list(classes.values())


def advance_thread(pattern, thread, byte):
    if "forms" in pattern:
        form, group, count = thread
        sizes = pattern["forms"][form]
        if is_digit(byte):
            return (form, group, count + 1) if count < sizes[group] else None
        if is_separator(byte) and count == sizes[group] and group + 1 < len(sizes):
            return (form, group + 1, 0)
        return None

    # Card-like thread: group length capped at min_group, 0 after a separator
    minimum = pattern["min_group"]
    if is_digit(byte):
        return min(thread + 1, minimum)
    if is_separator(byte) and thread == minimum:
        return 0
    return None


def opening_threads(pattern):
    if "forms" in pattern:
        return [(form, 0, 1) for form in range(len(pattern["forms"]))]
    return [1]


def thread_accepts(pattern, thread):
    if "forms" not in pattern:
        return False
    form, group, count = thread
    sizes = pattern["forms"][form]
    return group == len(sizes) - 1 and count == sizes[-1]


@dataclass(frozen=True)
class NfaState:
    threads: frozenset
    after_non_digit: bool
    opened: frozenset
    last_card: bool


def nfa_step(pattern_set, state, byte):
    threads = set()
    for index, thread in state.threads:
        following = advance_thread(pattern_set[index], thread, byte)
        if following is not None:
            threads.add((index, following))

    opened = set()
    last_card = state.last_card
    if is_digit(byte):
        for index, pattern in enumerate(pattern_set):
            may_open = state.after_non_digit or pattern["open_inside_run"]
            if may_open and chr(byte) in pattern["first_digits"]:
                opened.add(pattern["kind"])
                threads.update((index, t) for t in opening_threads(pattern))
        if opened:
            last_card = "card" in opened

    # Keep last_card only while both kinds are live, where it decides card_live
    kinds = {pattern_set[index]["kind"] for index, _ in threads}
    if kinds != {"card", "ident"}:
        last_card = False
    return NfaState(frozenset(threads), not is_digit(byte), frozenset(opened), last_card)


def nfa_outputs(pattern_set, state):
    """Type code and associated live bits, the Moore outputs of a state."""
    kinds = {pattern_set[index]["kind"] for index, _ in state.threads}
    accepts = any(thread_accepts(pattern_set[index], thread)
                  for index, thread in state.threads
                  if pattern_set[index]["kind"] == "ident")
    card = 2 if "card" in state.opened else (1 if "card" in kinds else 0)
    if "ident" in state.opened:
        ident = 2
    elif accepts:
        ident = 3
    else:
        ident = 1 if "ident" in kinds else 0

    # A card is restored only if it began at the latest candidate start,
    # which holds whenever no identifier is live beside it
    ident_live = "ident" in kinds
    card_live = "card" in kinds and (not ident_live or state.last_card)
    return type_code(card, ident), int(card_live), int(ident_live)


# Subset construction and minimisation

@dataclass
class Dfa:
    rows: list                  # rows[s][byte] -> state, root = 0
    outputs: list               # (type, card_live, ident_live)

    def __len__(self):
        return len(self.rows)


def build_dfa(pattern_set):
    classes = byte_classes(pattern_set)
    root = NfaState(frozenset(), True, frozenset(), False)
    index = {root: 0}
    order = [root]
    class_rows = []
    position = 0
    while position < len(order):
        state = order[position]
        position += 1
        row = []
        for members in classes:
            following = nfa_step(pattern_set, state, members[0])
            if following not in index:
                index[following] = len(order)
                order.append(following)
            row.append(index[following])
        class_rows.append(row)
    outputs = [nfa_outputs(pattern_set, s) for s in order]
    return minimise(class_rows, outputs, classes)


def minimise(class_rows, outputs, classes):
    block = {}
    for state, output in enumerate(outputs):
        block[state] = output
    count = len(set(block.values()))
    while True:
        signature = {s: (block[s],) + tuple(block[t] for t in class_rows[s])
                     for s in range(len(class_rows))}
        numbers = {}
        refined = {s: numbers.setdefault(signature[s], len(numbers))
                   for s in range(len(class_rows))}
        if len(numbers) == count:
            break
        block = refined
        count = len(numbers)

    # Renumber so that the root's block is state 0
    numbers = {}
    for state in range(len(class_rows)):
        numbers.setdefault(block[state], len(numbers))
    size = len(numbers)
    rows = [None] * size
    merged_outputs = [None] * size
    for state in range(len(class_rows)):
        merged = numbers[block[state]]
        if rows[merged] is None:
            row = [0] * 256
            for members, target in zip(classes, class_rows[state]):
                for byte in members:
                    row[byte] = numbers[block[target]]
            rows[merged] = row
            merged_outputs[merged] = outputs[state]
    return Dfa(rows, merged_outputs)


# Defaults

def row_difference(row, other):
    return [byte for byte in range(256) if row[byte] != other[byte]]


def choose_defaults(dfa):
    """Give each state the root or one D1 of root default, fewest edges."""
    size = len(dfa)
    root_row = dfa.rows[0]
    cost = [len(row_difference(dfa.rows[s], root_row)) for s in range(size)]
    default = [0] * size
    distance = {}

    def difference(state, other):
        key = (state, other)
        if key not in distance:
            distance[key] = len(row_difference(dfa.rows[state], dfa.rows[other]))
        return distance[key]

    # Move one state at a time to the default that saves the most edges
    while True:
        serving = {default[s] for s in range(size) if default[s]}
        best = (0, None, None)
        for state in range(1, size):
            if state in serving:
                continue
            for other in range(1, size):
                if other == state or default[other]:
                    continue
                saving = cost[state] - difference(state, other)
                if saving > best[0]:
                    best = (saving, state, other)
        saving, state, other = best
        if state is None:
            break
        default[state] = other
        cost[state] -= saving
    return default


def labelled_edges(dfa, default):
    edges = []
    for state in range(len(dfa)):
        if state == 0:
            edges.append([])
            continue
        base_row = dfa.rows[default[state]]
        edges.append(row_difference(dfa.rows[state], base_row))
    return edges


# Numbering and packing

@dataclass
class Compiled:
    name: str
    dfa: Dfa
    default: list
    edges: list
    number: list
    attach: list
    transition: list
    associated: list
    root: list

    def statistics(self):
        return {
            "states": len(self.dfa),
            "labelled edges": sum(len(e) for e in self.edges),
            "words used": sum(1 for w in self.transition if word_type(w)),
            "attach values used": len({a for a in self.attach if a}),
            "states with a non-root default": sum(1 for d in self.default if d),
            "states with labelled edges": sum(1 for e in self.edges if e),
            "most edges in one state": max(len(e) for e in self.edges),
        }


def pack_bases(edges, order, start):
    """Place every state's edges at (base + byte) mod 1024."""
    occupied = [False] * TRANSITION_WORDS
    taken_bases = {0}
    bases = {}
    for state in order:
        if not edges[state]:
            continue
        for step in range(TRANSITION_WORDS):
            base = (start + step) % TRANSITION_WORDS
            if base in taken_bases:
                continue
            if all(not occupied[(base + byte) % TRANSITION_WORDS] for byte in edges[state]):
                break
        else:
            raise TableError(f"state {state}: no room for {len(edges[state])} edges "
                             f"in {TRANSITION_WORDS} transition words")
        for byte in edges[state]:
            occupied[(base + byte) % TRANSITION_WORDS] = True
        taken_bases.add(base)
        bases[state] = base
    return bases


def number_states(edges, bases, edge_offset, other_offset):
    """Edge states keep their base; the rest avoid every base residue."""
    size = len(edges)
    number = [0] * size
    residues = set(bases.values())
    used = {0}
    for state, base in bases.items():
        number[state] = edge_offset + base
        used.add(number[state])
    candidate = other_offset
    for state in range(1, size):
        if state in bases:
            continue
        while candidate % TRANSITION_WORDS in residues or candidate in used:
            candidate += 1
        if candidate >= STATE_LIMIT:
            raise TableError(f"more than {STATE_LIMIT} states")
        number[state] = candidate
        used.add(candidate)
        candidate += 1
    return number


def assign_attach(dfa, default, number, order):
    entries = {make_entry(0, 0, 0, 0): 0}
    attach = [0] * len(dfa)
    for state in order:
        _, card_live, ident_live = dfa.outputs[state]
        has_default = 1 if default[state] else 0
        entry = make_entry(number[default[state]] if has_default else 0,
                           has_default, card_live, ident_live)
        if entry not in entries:
            entries[entry] = len(entries)
        attach[state] = entries[entry]
    if len(entries) - 1 > ATTACH_LIMIT:
        raise TableError(f"{len(entries) - 1} attach values, limit {ATTACH_LIMIT}")
    associated = [0] * ASSOCIATED_ENTRIES
    for entry, value in entries.items():
        associated[value] = entry
    return attach, associated


VARIANTS = {
    # edge state numbers, other state numbers, first base, packing order
    "main": (0, 1024, 1, "largest"),
    "alt": (2048, 3072, 517, "reverse"),
}


def compile_set(name, variant="main"):
    if name not in patterns.PATTERN_SETS:
        raise TableError(f"unknown pattern set {name}")
    dfa = build_dfa(patterns.PATTERN_SETS[name])
    if len(dfa) > STATE_LIMIT:
        raise TableError(f"{len(dfa)} states, limit {STATE_LIMIT}")
    default = choose_defaults(dfa)
    edges = labelled_edges(dfa, default)

    edge_offset, other_offset, start, ordering = VARIANTS[variant]
    order = sorted(range(1, len(dfa)), key=lambda s: (-len(edges[s]), s))
    if ordering == "reverse":
        order.reverse()
    bases = pack_bases(edges, order, start)
    number = number_states(edges, bases, edge_offset, other_offset)
    attach_order = order if ordering == "reverse" else range(len(dfa))
    attach, associated = assign_attach(dfa, default, number, attach_order)

    def word(byte, target):
        return make_word(byte, number[target], dfa.outputs[target][0], attach[target])

    transition = [0] * TRANSITION_WORDS
    for state, base in bases.items():
        for byte in edges[state]:
            transition[(base + byte) % TRANSITION_WORDS] = word(byte, dfa.rows[state][byte])
    root = [word(byte, dfa.rows[0][byte]) for byte in range(ROOT_WORDS)]

    label = name if variant == "main" else f"{name}-{variant}"
    compiled = Compiled(label, dfa, default, edges, number, attach, transition, associated, root)
    check_tables(transition, associated, root)
    return compiled


# Rule check of a table image

def table_states(transition, root):
    """Every state the image can reach: the root and every target."""
    states = {0: (1, 0)}
    conflicts = []
    for word in list(root) + [w for w in transition if word_type(w)]:
        target = word_target(word)
        outputs = (word_type(word), word_attach(word))
        if states.setdefault(target, outputs) != outputs:
            conflicts.append(target)
    return states, conflicts


def check_tables(transition, associated, root):
    """Raise TableError on the first rule that the image breaks."""
    if len(transition) != TRANSITION_WORDS or len(associated) != ASSOCIATED_ENTRIES \
            or len(root) != ROOT_WORDS:
        raise TableError("table sizes must be 1,024, 256 and 256")
    if associated[0] != 0:
        raise TableError("associated entry 0 must be zero")
    for attach, entry in enumerate(associated):
        if entry >> 15:
            raise TableError(f"associated entry {attach}: reserved bits set")
    for byte, word in enumerate(root):
        if word_type(word) == 0:
            raise TableError(f"root word {byte:#04x} is empty")
    for address, word in enumerate(list(transition) + list(root)):
        if word_type(word) > 12:
            raise TableError(f"word {address}: reserved type code {word_type(word)}")

    states, conflicts = table_states(transition, root)
    if conflicts:
        raise TableError(f"state {conflicts[0]} entered with different type or attach")
    if states[0] != (1, 0):
        raise TableError("the root must be entered with type 1 and attach 0")

    # Two-deep defaults
    for attach, entry in enumerate(associated):
        if not entry_has_default(entry):
            continue
        first_default = entry_default(entry)
        if first_default == 0:
            raise TableError(f"associated entry {attach}: D1 is the root")
        states.setdefault(first_default, None)
        outputs = states[first_default]
        if outputs is not None and entry_has_default(associated[outputs[1]]):
            raise TableError(f"associated entry {attach}: D1 {first_default} "
                             "has a default of its own")

    # Address rule
    owners = {}
    for address, word in enumerate(transition):
        if word_type(word):
            owners.setdefault((address - word_label(word)) % TRANSITION_WORDS, []).append(address)
    residues = {}
    for state in states:
        residues.setdefault(state % TRANSITION_WORDS, []).append(state)
    for residue, addresses in sorted(owners.items()):
        sharing = residues.get(residue, [])
        if not sharing:
            raise TableError(f"word {addresses[0]} belongs to no state (base {residue})")
        if len(sharing) > 1:
            names = ", ".join(str(s) for s in sorted(sharing))
            raise TableError(f"address rule: states {names} share base {residue} "
                             "and that base has labelled edges")


# Ring images

def ring_writes(transition, associated, root):
    writes = [(REG_TABLE_INDEX, 0 << 12)]
    writes += [(REG_TABLE_DATA, w) for w in transition]
    writes.append((REG_TABLE_INDEX, 1 << 12))
    for entry in associated:
        writes += [(REG_TABLE_DATA, entry & 0xFFFFFFFF), (REG_TABLE_DATA, entry >> 32)]
    writes.append((REG_TABLE_INDEX, 2 << 12))
    writes += [(REG_TABLE_DATA, w) for w in root]
    return writes


def write_ring_image(path, writes):
    with open(path, "w") as out:
        for address, data in writes:
            out.write(f"{address:04x}{data:08x}\n")


def read_ring_image(path):
    writes = []
    with open(path) as image:
        for line in image:
            line = line.strip()
            if line:
                value = int(line, 16)
                writes.append((value >> 32, value & 0xFFFFFFFF))
    return writes


def apply_ring_writes(writes, tables=None):
    """Load tables as a lane does, a full row at a time."""
    if tables is None:
        tables = ([0] * TRANSITION_WORDS, [0] * ASSOCIATED_ENTRIES, [0] * ROOT_WORDS)
    transition, associated, root = tables
    table, index = 0, 0
    staging = {0: [0] * 4, 1: [0] * 2}
    for address, data in writes:
        if address == REG_TABLE_INDEX:
            table, index = (data >> 12) & 3, data & 0x3FF
        elif address == REG_TABLE_DATA:
            if table == 0:
                staging[0][index % 4] = data
                if index % 4 == 3:
                    transition[index - 3:index + 1] = staging[0]
            elif table == 1:
                staging[1][index % 2] = data
                if index % 2 == 1 and index // 2 < ASSOCIATED_ENTRIES:
                    associated[index // 2] = staging[1][0] | (staging[1][1] << 32)
            elif table == 2 and index < ROOT_WORDS:
                root[index] = data
            index = (index + 1) & 0x3FF
        else:
            raise TableError(f"ring write to register {address:#05x} in a table image")
    return transition, associated, root


def compiled_writes(compiled):
    return ring_writes(compiled.transition, compiled.associated, compiled.root)


def main():
    parser = argparse.ArgumentParser(description="Compile or check pattern tables.")
    parser.add_argument("--set", default="shipped", choices=sorted(patterns.PATTERN_SETS))
    parser.add_argument("--variant", default="main", choices=sorted(VARIANTS))
    parser.add_argument("--out", help="write the ring image here")
    parser.add_argument("--check", metavar="IMAGE", help="check a ring image and exit")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            print(f"checking {arguments.check}")
            check_tables(*apply_ring_writes(read_ring_image(arguments.check)))
            print("table image passes every rule")
            return 0
        print(f"compiling pattern set {arguments.set} ({arguments.variant} numbering)")
        compiled = compile_set(arguments.set, arguments.variant)
    except TableError as error:
        print(f"table error: {error}", file=sys.stderr)
        return 1

    print(f"table set {compiled.name}")
    for key, value in compiled.statistics().items():
        print(f"  {key:32s} {value}")
    if arguments.out:
        write_ring_image(arguments.out, compiled_writes(compiled))
        print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
