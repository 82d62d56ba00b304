# Scan shift check

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
TAIL_BITS = 256
THRESHOLDS = ("L", "SL")
FLOP_OUTPUT_DELAY_NS = "0.01"


def say(level, message):
    print(f"scan {level}: {message}", flush=True)


class Netlist:
    """Ports, instances and pin connections of one flat module"""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"\bmodule\s+(\w+)", text)
        if not header:
            raise ValueError(f"{path}: no module")
        self.name = header.group(1)
        self.ports = {}
        self.instances = {}
        self.loads = {}
        body = text[text.index(";", header.end()) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            self.read_statement(" ".join(statement.split()))

    def read_statement(self, statement):
        if not statement:
            return
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind != "wire":
                width = abs(int(high) - int(low)) + 1 if high else 1
                self.ports[name] = (kind, width)
            return
        if statement.startswith("assign "):
            target, source = (part.strip() for part in statement[7:].split("="))
            self.loads.setdefault(source, []).append(("assign", target))
            return
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise ValueError(f"unread statement: {statement[:120]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            nets = net_list(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def reach(netlist, net, boxes):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters"""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for name, pin in netlist.loads.get(current, []):
            if name == "assign":
                pending.append((pin, inversions))
                continue
            master = netlist.master(name)
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif is_buffer(master) and pin == "A":
                pending.append((netlist.pin(name, "Y"), inversions))
            elif is_inverter(master) and pin == "A":
                pending.append((netlist.pin(name, "Y"), inversions + 1))
            elif master in boxes and pin.startswith("scan_in["):
                found.append(("box", f"{name} {pin}", inversions))
    return found


def clock_root(netlist, drivers, net):
    """Follow a clock net back through buffers and clock gates to its port"""
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            return net

        # A clock gate passes every edge in shift, where scan_en drives its test enable
        net = netlist.pin(driver, "CLK" if is_clock_gate(netlist.master(driver)) else "A")
    return net


def trace_chain(netlist, index, boxes, drivers):
    """Walk chain `index` from scan_in to scan_out; returns a result record"""
    chain = {"index": index, "flops": [], "inversions": 0, "box": None, "clocks": set(), "fault": None}
    net = f"scan_in[{index}]"
    while True:
        targets = reach(netlist, net, boxes)
        if len(targets) != 1:
            names = ", ".join(target[1] for target in targets) or "nothing"
            chain["fault"] = f"after {len(chain['flops'])} flops, net {net} reaches {names}"
            return chain
        kind, name, inversions = targets[0]
        chain["inversions"] += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain["fault"] = f"ends at {name}"
            return chain
        if kind == "box":
            chain["box"] = name
            return chain
        if name in chain["flops"]:
            chain["fault"] = f"loops back to {name}"
            return chain
        chain["flops"].append(name)
        chain["inversions"] += 1
        chain["clocks"].add(clock_root(netlist, drivers, netlist.pin(name, "CLK")))
        net = netlist.pin(name, "QN")


def check_box_return(netlist, chain, boxes):
    """A chain that enters a partition must come back from the same bit to the same port"""
    instance, pin = chain["box"].split()
    net = netlist.pin(instance, pin.replace("scan_in", "scan_out"))
    targets = reach(netlist, net, boxes) if net else []
    wanted = f"scan_out[{chain['index']}]"
    if [target[1] for target in targets] != [wanted]:
        chain["fault"] = f"{instance} {pin.replace('scan_in', 'scan_out')} does not return to {wanted} alone"


def write_cell_models(cells_dir, path):
    """The kit's models for every threshold, with a small delay on flop outputs"""
    sources = sorted(glob.glob(os.path.join(cells_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise FileNotFoundError(f"no cell models in {cells_dir}")
    text = "".join(open(source).read() + "\n" for source in sources)

    # Zero-delay clock buffers after the tree can let a flop take its
    # neighbour's new value in the same shift, so every flop output lags
    # its clock by 10 ps
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #{FLOP_OUTPUT_DELAY_NS} (\1, \2);", text)
    with open(path, "w") as handle:
        handle.write(text)
        for threshold in THRESHOLDS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))


def write_box_stubs(netlist, boxes, path):
    """Partitions as empty modules: every pin an input, so nothing drives their outputs"""
    widths = {}
    for master, pins in netlist.instances.values():
        if master in boxes:
            for pin in pins:
                base, _, bit = pin.partition("[")
                width = int(bit[:-1]) + 1 if bit else 0
                widths.setdefault(master, {})
                widths[master][base] = max(widths[master].get(base, 0), width)
    with open(path, "w") as handle:
        for master, pins in sorted(widths.items()):
            handle.write(f"module {master} (\n  ")
            handle.write(",\n  ".join(
                f"input wire [{width - 1}:0] {pin}" if width else f"input wire {pin}"
                for pin, width in sorted(pins.items())))
            handle.write("\n);\nendmodule\n\n")


def write_bench_setup(netlist, chains, clocks, work):
    simulated = [chain for chain in chains if chain["box"] is None]
    ports = netlist.ports["scan_in"][1]
    cycles = max(len(chain["flops"]) for chain in simulated) + TAIL_BITS

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(os.path.join(work, "scan_setup.sv"), "w") as handle:
        handle.write(
            "package scan_setup;\n"
            f"  localparam int PORTS = {ports};\n"
            f"  localparam int CHAINS = {len(simulated)};\n"
            f"  localparam int CYCLES = {cycles};\n"
            f"  localparam int INDEX [CHAINS] = {array(chain['index'] for chain in simulated)};\n"
            f"  localparam int LENGTH [CHAINS] = {array(len(chain['flops']) for chain in simulated)};\n"
            f"  localparam bit INVERT [CHAINS] = {array(chain['inversions'] % 2 for chain in simulated)};\n"
            "endpackage\n")
    connections = [f".{clock}(clk)" for clock in sorted(clocks)]
    connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    with open(os.path.join(work, "scan_dut.sv"), "w") as handle:
        handle.write(
            "module scan_dut (\n"
            "  input  wire clk,\n"
            "  input  wire scan_en,\n"
            f"  input  wire [{ports - 1}:0] scan_in,\n"
            f"  output wire [{ports - 1}:0] scan_out\n"
            ");\n"
            f"  {netlist.name} dut ({', '.join(connections)});\n"
            "endmodule\n")
    return len(simulated), cycles


def run_simulation(command, work, log_path):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            print(f"  {line}", end="", flush=True)
        return process.wait(), lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("work", help="folder with netlist.v; the bench files and logs go there too")
    parser.add_argument("--simulate", required=True, help="simulator command that runs scan_shift_tb from work/files.f")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", default=os.path.join(PROJECT, "tb", "models"), help="folder of the memory models")
    parser.add_argument("--boxes", default="", help="partitions to leave as black boxes")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    boxes = set(args.boxes.split())

    # Read and trace
    netlist_path = os.path.join(work, "netlist.v")
    if not os.path.isfile(netlist_path):
        print(f"scan: FAIL, no netlist at {netlist_path}")
        return 1
    netlist = Netlist(netlist_path)
    level = netlist.name
    say(level, f"read {len(netlist.instances)} instances from {netlist_path}")
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        say(level, "FAIL, no scan_in or scan_out port")
        return 1
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        if is_buffer(master) or is_inverter(master):
            drivers[pins.get("Y")] = name
        elif is_clock_gate(master):
            drivers[pins.get("GCLK")] = name

    chains = []
    passing = {}
    for index in range(netlist.ports["scan_in"][1]):
        chain = trace_chain(netlist, index, boxes, drivers)
        if chain["box"] and not chain["fault"]:
            check_box_return(netlist, chain, boxes)
        chains.append(chain)
        if chain["fault"]:
            say(level, f"chain {index}: FAIL, {chain['fault']}")
        elif chain["box"]:
            passing.setdefault(chain["box"].split()[0], []).append(index)
        else:
            say(level, f"chain {index}: {len(chain['flops'])} flops on {', '.join(sorted(chain['clocks']))}, "
                       f"{chain['inversions'] - len(chain['flops'])} inverters between them")

    for instance, indexes in passing.items():
        say(level, f"chains {indexes[0]} to {indexes[-1]} pass through {instance} and back, not simulated here")

    # Every scan flop in exactly one chain but the spares, whose SI is tied
    failures = sum(1 for chain in chains if chain["fault"])
    tied = {pins.get(pin) for master, pins in netlist.instances.values() if master.startswith("TIE")
            for pin in ("H", "L")}
    scan_flops = {name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)}
    spares = {name for name in scan_flops if netlist.pin(name, "SI") in tied}
    chained = [name for chain in chains for name in chain["flops"]]
    say(level, f"{len(scan_flops)} scan flops, {len(chained)} in chains, {len(spares)} spares with SI tied")
    if len(chained) != len(set(chained)) or set(chained) != scan_flops - spares:
        say(level, f"FAIL, {len(scan_flops - spares - set(chained))} scan flops outside every chain")
        failures += 1

    # One clock port a chain
    for chain in chains:
        if len(chain["clocks"]) > 1:
            say(level, f"chain {chain['index']}: FAIL, flops of {len(chain['clocks'])} clocks")
            failures += 1
        elif chain["clocks"] and not chain["clocks"] <= set(netlist.ports):
            say(level, f"chain {chain['index']}: FAIL, clock {min(chain['clocks'])} is not traced to a port")
            failures += 1
    if failures:
        say(level, f"FAIL, {failures} faults in the chain structure, so nothing is simulated")
        return 1
    if all(chain["box"] for chain in chains):
        say(level, "FAIL, no chain of this level to simulate")
        return 1

    # Bench inputs
    clocks = set().union(*(chain["clocks"] for chain in chains))
    write_cell_models(args.cells, os.path.join(work, "cells.v"))
    files = [os.path.join(work, "cells.v")]
    macros = sorted({master for master, _ in netlist.instances.values()
                     if os.path.isfile(os.path.join(args.macros, master + ".v"))})
    files += [os.path.join(args.macros, master + ".v") for master in macros]
    if boxes:
        write_box_stubs(netlist, boxes, os.path.join(work, "boxes.v"))
        files.append(os.path.join(work, "boxes.v"))
    count, cycles = write_bench_setup(netlist, chains, clocks, work)
    files += [netlist_path, os.path.join(work, "scan_setup.sv"), os.path.join(work, "scan_dut.sv"),
              os.path.join(HERE, "scan_shift_tb.sv")]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    say(level, f"simulating {count} chains for {cycles} shifts, memories {', '.join(macros) or 'none'}")

    # Simulate and judge
    status, lines = run_simulation(args.simulate, work, os.path.join(work, "simulation.log"))
    results = [line for line in lines if re.match(r"chain \d+: .*(PASS|FAIL)$", line)]
    passed = status == 0 and "SCAN PASS" in lines and len(results) == count
    say(level, f"simulator exit {status}, {len(results)} of {count} chains reported")
    lengths = ", ".join(f"{chain['index']}: {len(chain['flops'])}" for chain in chains if chain["box"] is None)
    say(level, f"chain lengths {lengths}")
    say(level, "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
