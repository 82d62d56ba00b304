#!/usr/bin/env python3
# Match slot edit finder

import argparse
import glob
import gzip
import os
import re
import sys

import numpy as np

SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL|ASYNC)")
TIES = {"TIELOx1": 0, "TIEHIx1": 1}
ALL = np.uint64(2**64 - 1)
COUNT_BITS = range(43, 48)
IDENT_BIT = 63
ACTIVE_BIT = 66
SLOT = re.compile(r"^u_track\.g_stage\[0\]\.g_slot\[(\d+)\]\.")


def short(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_[RLS]*VT_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    if not functions:
        raise SystemExit(f"find_edit: no Liberty files read from {lib_dir}")
    return functions


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, function, "eval")


def read_netlist(path):
    instances = {}
    text = open(path).read()
    header, body = text.split(");", 1)
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", match.group(3), re.S):
            net = connection.group(2).strip()
            if net.startswith("{"):
                nets = [name.strip().lstrip("\\") for name in net[1:-1].split(",")]
                for index, name in enumerate(nets):
                    pins[f"{connection.group(1)}[{len(nets) - 1 - index}]"] = name
            else:
                pins[connection.group(1)] = net.lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    inputs = []
    for match in re.finditer(r"\binput\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in (part.strip().lstrip("\\") for part in match.group(4).split(",")):
            if match.group(1):
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                inputs.append(name)
    return instances, inputs


class Logic:
    """Logic between registers, simulated 64 patterns a word"""

    def __init__(self, path, functions):
        self.instances, self.inputs = read_netlist(path)
        self.registers, self.gates, self.macros, self.ties, self.cells = {}, {}, {}, [], []
        for name, (master, pins) in self.instances.items():
            kind = short(master)
            if master not in functions:
                self.macros[name] = pins
            elif kind.startswith(("FILLER", "DECAP", "TAP")):
                continue
            elif kind in TIES:
                self.ties.append((pins, TIES[kind]))
            elif kind.startswith("ICG"):
                self.gates[name] = pins
            elif SEQUENTIAL.match(kind):
                self.registers[name] = pins
            else:
                outputs = [pin for pin in pins if pin in functions[master]]
                if outputs:
                    code = {pin: compile_function(functions[master][pin]) for pin in outputs}
                    inputs = [pin for pin in pins if pin not in functions[master]]
                    self.cells.append((name, master, pins, outputs, inputs, code))
        self.driver = {}
        self.readers = {}
        for index, (name, master, pins, outputs, inputs, code) in enumerate(self.cells):
            for pin in outputs:
                self.driver[pins[pin]] = index
            for pin in inputs:
                self.readers.setdefault(pins[pin], []).append(index)
        self.order = self.sort()
        self.position = {index: rank for rank, index in enumerate(self.order)}

    def sort(self):
        state = [0] * len(self.cells)
        order = []
        for start in range(len(self.cells)):
            stack = [(start, 0)]
            while stack:
                index, next_input = stack.pop()
                if state[index] == 2:
                    continue
                state[index] = 1
                name, master, pins, outputs, inputs, code = self.cells[index]
                for position in range(next_input, len(inputs)):
                    driver = self.driver.get(pins[inputs[position]])
                    if driver is not None and state[driver] == 0:
                        stack += [(index, position + 1), (driver, 0)]
                        break
                else:
                    state[index] = 2
                    order.append(index)
        return order

    def sources(self):
        keys = ["reg:" + name for name in self.registers]
        keys += ["port:" + net for net in self.inputs]
        for name, pins in self.macros.items():
            keys += [f"mem:{name}/{pin}" for pin in pins if pin.startswith(("rd_out", "Q"))]
        return keys

    def run(self, values, width):
        zero = np.zeros(width, dtype=np.uint64)
        nets = {}
        for pins, value in self.ties:
            for net in pins.values():
                nets[net] = ~zero if value else zero
        for net in self.inputs:
            nets[net] = values.get("port:" + net, zero)
        for name, pins in self.registers.items():
            state = values.get("reg:" + name, zero)
            if "QN" in pins:
                nets[pins["QN"]] = ~state
            if "Q" in pins:
                nets[pins["Q"]] = state
        for name, pins in self.macros.items():
            for pin, net in pins.items():
                if f"mem:{name}/{pin}" in values:
                    nets[net] = values[f"mem:{name}/{pin}"]
        for pins in self.gates.values():
            nets[pins["GCLK"]] = zero
        return self.evaluate(nets, self.order, width)

    def evaluate(self, nets, cells, width, pin_value=None):
        zero = np.zeros(width, dtype=np.uint64)
        for index in cells:
            name, master, pins, outputs, inputs, code = self.cells[index]
            inputs_now = {pin: nets.get(pins[pin], zero) for pin in inputs}
            if pin_value and pin_value[0] == index:
                inputs_now[pin_value[1]] = pin_value[2]
            for pin in outputs:
                nets[pins[pin]] = eval(code[pin], {}, {"v": inputs_now})
        return nets

    def observed(self):
        points = {}
        for name, pins in self.registers.items():
            if "D" in pins:
                points["D:" + name] = pins["D"]
        for name, pins in self.gates.items():
            points["EN:" + name] = pins["ENA"]
        for name, pins in self.macros.items():
            for pin, net in pins.items():
                if not pin.startswith(("rd_out", "Q", "clk")):
                    points[f"M:{name}/{pin}"] = net
        return points

    def fanout(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            for index in self.readers.get(stack.pop(), []):
                if index not in seen:
                    seen.add(index)
                    name, master, pins, outputs, inputs, code = self.cells[index]
                    stack += [pins[pin] for pin in outputs]
        return seen

    def fanin(self, net, depth):
        found = {}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for each in frontier:
                index = self.driver.get(each)
                if index is None:
                    continue
                name, master, pins, outputs, inputs, code = self.cells[index]
                for pin in inputs:
                    if pins[pin] not in found:
                        found[pins[pin]] = level
                        following.append(pins[pin])
            frontier = following
        return found


def register(stage, slot, bit):
    field = f"body[{bit}]" if bit < 64 else f"flags[{bit - 64}]"
    return f"u_track.g_stage[{stage}].g_slot[{slot}].{field}$_DFF_P_"


def patterns(keys, slot, width, rng, count):
    """Random states, with the slot stepped on a digit at the given count in half of them"""
    def word():
        return rng.integers(0, 2**63, size=width, dtype=np.uint64) * np.uint64(2) + \
            rng.integers(0, 2, size=width, dtype=np.uint64)
    values = {key: word() for key in keys}
    values["port:scan_en"] = np.zeros(width, dtype=np.uint64)
    chosen = word()
    for position, bit in enumerate(COUNT_BITS):
        key = "reg:" + register(0, slot, bit)
        values[key] = (values[key] & ~chosen) | (chosen if (count >> position) & 1 else 0)
    values["reg:" + register(0, slot, IDENT_BIT)] &= word()
    values["reg:" + register(0, slot, ACTIVE_BIT)] |= word()
    for name, wanted in (("event_valid", 1), ("event_end", 0), ("event_is_digit", 1), ("event_first", 0)):
        key = f"reg:u_loop.{name}$_DFF_P_"
        values[key] = values[key] | word() if wanted else values[key] & word()
    return values


def find_slot(routed, patched, slot, width, seed, count):
    rng = np.random.default_rng(seed + slot)
    values = patterns(routed.sources(), slot, width, rng, count)
    before = routed.run(values, width)
    wanted = patched.run(values, width)
    points = routed.observed()
    wanted_points = {key: wanted[net] for key, net in patched.observed().items()}
    missing = sorted(set(wanted_points) - set(points))
    if missing:
        raise SystemExit(f"find_edit: the routed netlist lacks {missing[:5]}")
    differ = [key for key in wanted_points if f"g_slot[{slot}]" in key
              and not np.array_equal(before[points[key]], wanted_points[key])]
    if not differ:
        raise SystemExit(f"find_edit: slot {slot} shows no difference, so the patterns miss the change")
    print(f"find_edit: slot {slot}: {len(differ)} points differ")
    by_net = {}
    for key, net in points.items():
        by_net.setdefault(net, []).append(key)
    cone = {}
    for key in differ:
        for net, level in routed.fanin(points[key], 14).items():
            cone[net] = min(level, cone.get(net, 99))

    # Count leaves: the registers, or for slots 0 and 1 the nets that equal them outside a restore
    restore = values["reg:u_loop.event_valid$_DFF_P_"] & ~values["reg:u_loop.event_end$_DFF_P_"] \
        & values["reg:u_loop.event_first$_DFF_P_"]
    leaves = []
    for bit in COUNT_BITS:
        state = values["reg:" + register(0, slot, bit)]
        if slot >= 2:
            leaves.append((routed.registers[register(0, slot, bit)]["QN"], False, state))
            continue
        for net in sorted(cone, key=lambda each: (cone[each], each)):
            for direct in (True, False):
                value = before[net] if direct else ~before[net]
                if np.all(((value ^ state) & ~restore) == 0) and not np.array_equal(value, state):
                    leaves.append((net, direct, value))
                    break
            if len(leaves) == bit - COUNT_BITS[0] + 1:
                break
        else:
            raise SystemExit(f"find_edit: slot {slot}: no net carries count bit {bit - 43}")
    term = np.full(width, ALL, dtype=np.uint64)
    for position, (net, direct, value) in enumerate(leaves):
        term &= value if (count >> position) & 1 else ~value

    # Try the count term on each input pin in the cone, ORed in or masked out
    found = []
    for net, level in sorted(cone.items(), key=lambda item: (item[1], item[0])):
        for reader in routed.readers.get(net, []):
            name, master, pins, outputs, inputs, code = routed.cells[reader]
            cells = routed.fanout([pins[pin] for pin in outputs]) | {reader}
            changed = {pins[pin] for pin in outputs}
            for index in cells:
                changed |= {routed.cells[index][2][pin] for pin in routed.cells[index][3]}
            affected = [key for each in changed for key in by_net.get(each, [])]
            if not set(differ) <= set(affected):
                continue
            order = sorted(cells, key=routed.position.__getitem__)
            for pin in [pin for pin in inputs if pins[pin] == net]:
                for operation in ("or", "andnot"):
                    value = before[net] | term if operation == "or" else before[net] & ~term
                    after = routed.evaluate(dict(before), order, width, (reader, pin, value))
                    if all(np.array_equal(after[points[key]], wanted_points[key]) for key in affected):
                        found.append((level, len(routed.readers[net]), name, pin, operation, master))
    if not found:
        raise SystemExit(f"find_edit: slot {slot}: no single pin takes the count-{count} term")
    level, readers, name, pin, operation, master = min(found)
    literals = []
    for position, (net, direct, value) in enumerate(leaves):
        literal_direct = direct == bool((count >> position) & 1)
        literals.append((net, int(literal_direct)))
    print(f"find_edit: slot {slot}: {operation} into {name}/{pin} ({len(found)} candidates)")
    return name, pin, operation, literals, master


def main():
    parser = argparse.ArgumentParser(description="Find where each match slot takes a card point at one more count.")
    parser.add_argument("routed", help="routed netlist of the lane")
    parser.add_argument("patched", help="netlist of the patched RTL's synthesis")
    parser.add_argument("--count", type=int, required=True, choices=range(0, 32), metavar="COUNT",
                        help="slot count before the step at which the patched RTL adds a card point")
    parser.add_argument("--libs", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lib/NLDM"))
    parser.add_argument("--width", type=int, default=64, help="words of 64 patterns")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.libs)
    routed = Logic(arguments.routed, functions)
    patched = Logic(arguments.patched, functions)
    print(f"find_edit: {len(routed.cells)} routed and {len(patched.cells)} synthesized gates")

    slots = sorted({int(match.group(1)) for match in map(SLOT.match, routed.registers) if match})
    if not slots:
        raise SystemExit("find_edit: the routed netlist holds no match slot register")
    print(f"find_edit: {len(slots)} match slots, card point added at a count of {arguments.count}")

    edits = [find_slot(routed, patched, slot, arguments.width, arguments.seed, arguments.count) for slot in slots]
    lines = [f"# Card point at a count of {arguments.count}", "",
             "# Generated by eco/find_edit.py from the routed lane's netlist and the patched",
             f"# RTL's synthesis. Each slot takes its count-{arguments.count} term at one input pin.", "",
             "# Take the spares on each pin's path first, so that they are the nearest"]
    lines += [f"reserve_pin_gates {{{name}}} {pin} {operation}" for name, pin, operation, literals, master in edits]
    lines.append("")
    for slot, (name, pin, operation, literals, master) in zip(slots, edits):
        terms = " ".join("{%s %d}" % (net, direct) for net, direct in literals)
        lines += [f"# Slot {slot}: {short(master)} {name}, pin {pin}",
                  f"add_product {{{name}}} {pin} {operation} {{{terms}}}", ""]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines).rstrip() + "\n")
    print(f"find_edit: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
