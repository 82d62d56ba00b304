#!/usr/bin/env python3
# Idle activity from the testbench's run

import argparse
import collections
import re
import sys

GATE_LINE = re.compile(r"^IDLE GATE idle_tb\.dut\.(\S+)\.u_idle_probe (\d+) (\d+)$")
WINDOW_LINE = re.compile(r"^IDLE WINDOW (\d+) cycles")
RANGE = re.compile(r"^\[(-?\d+):(-?\d+)\]$")


def fail(message):
    print(f"idle activity: {message}")
    sys.exit(1)


def read_gates(log_path):
    gates = {}
    window = None
    done = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("IDLE GATE"):
                match = GATE_LINE.match(line)
                if not match:
                    fail(f"unparsed line in {log_path}: {line}")
                open_cycles, cycles = int(match.group(2)), int(match.group(3))
                if cycles == 0:
                    fail(f"gate {match.group(1)} counted no cycle")
                gates[match.group(1)] = open_cycles / cycles
            elif line.startswith("IDLE WINDOW"):
                match = WINDOW_LINE.match(line)
                if not match:
                    fail(f"unparsed line in {log_path}: {line}")
                window = int(match.group(1))
            elif line == "IDLE RUN DONE":
                done = True
    if not done:
        fail(f"{log_path} has no 'IDLE RUN DONE' line")
    if window is None:
        fail(f"{log_path} has no window line")
    return gates, window


def bit_names(name, size, index):
    # Name each bit of a variable the way synthesis names its registers
    if size == 1:
        return [name + index] if index else [name]
    match = RANGE.match(index)
    if not match:
        fail(f"variable {name} of {size} bits has no range")
    left, right = int(match.group(1)), int(match.group(2))
    step = -1 if left > right else 1
    return [f"{name}[{bit}]" for bit in range(left, right + step, step)]


def read_toggles(vcd_path):
    # Count each bit's changes after the first dump, per variable code
    variables = collections.defaultdict(list)
    sizes = {}
    scope = []
    values = {}
    toggles = collections.defaultdict(lambda: None)
    in_dump = False
    started = False
    with open(vcd_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                size, code, name = int(words[2]), words[3], words[4]
                index = words[5] if len(words) > 6 else ""
                if len(scope) < 2 or scope[:2] != ["idle_tb", "dut"]:
                    continue
                path = ".".join(scope[2:] + [name])
                variables[code].append(bit_names(path, size, index))
                sizes[code] = size
            elif head in ("$dumpvars", "$dumpoff", "$dumpon", "$dumpall"):
                in_dump = True
            elif head == "$end":
                in_dump = False
            elif head.startswith("#"):
                started = True
            elif head[0] in "bB":
                change(words[1], words[0][1:], sizes, values, toggles, in_dump or not started)
            elif head[0] in "01xXzZ":
                change(head[1:], head[0], sizes, values, toggles, in_dump or not started)
    result = {}
    for code, names in variables.items():
        counts = toggles[code] or [0] * sizes[code]
        for bits in names:
            for bit, name in enumerate(bits):
                result[name] = counts[bit]
    return result


def change(code, value, sizes, values, toggles, initial):
    size = sizes.get(code)
    if size is None:
        return
    value = value.lower().rjust(size, "0" if value[0] in "01" else value[0])[-size:]
    if not initial and code in values:
        old = values[code]
        counts = toggles[code]
        if counts is None:
            counts = toggles[code] = [0] * size
        for bit in range(size):
            if value[bit] != old[bit]:
                counts[bit] += 1
    values[code] = value


def main():
    parser = argparse.ArgumentParser(description="Write the gates' enable shares and the bits' toggle rates of the idle run.")
    parser.add_argument("log", help="the testbench's log")
    parser.add_argument("vcd", help="the window's dump")
    parser.add_argument("--gates", required=True, help="output: gate path and enable share")
    parser.add_argument("--bits", required=True, help="output: bit path and toggles per cycle")
    arguments = parser.parse_args()

    # Read the gates
    gates, window = read_gates(arguments.log)
    if not gates:
        fail(f"{arguments.log} names no gate")
    with open(arguments.gates, "w") as handle:
        for path in sorted(gates):
            handle.write(f"{path} {gates[path]:.6f}\n")
    opened = sum(1 for share in gates.values() if share > 0)
    print(f"idle activity: {len(gates)} gates over {window} cycles, {opened} opened at least once")

    # Read the bits, whose first value is the window's start
    bits = read_toggles(arguments.vcd)
    if not bits:
        fail(f"{arguments.vcd} holds no variable of the design")
    moving = 0
    with open(arguments.bits, "w") as handle:
        for path in sorted(bits):
            rate = bits[path] / window
            if rate > 0:
                moving += 1
            handle.write(f"{path} {rate:.6f}\n")
    print(f"idle activity: {len(bits)} bits, {moving} of them toggle in the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
