# ECO touch count

import argparse
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def say(message):
    print(f"eco touched: {message}", flush=True)


def tokens_of(text):
    """Tokens of structural Verilog, comments removed; anything else is a fault"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in re.finditer(r"\S+", text):
        word = match.group(0)
        if word.startswith("\\"):
            tokens.append(word)
            continue
        start = 0
        while start < len(word):
            piece = TOKEN.match(word, start)
            if not piece:
                raise ValueError(f"unread text '{word[start:start + 40]}' near character {match.start() + start}")
            tokens.append(piece.group(0))
            start = piece.end()
    return tokens


class Netlist:
    """Instances of one flat module, each with its cell and the net on every pin bit"""

    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokens_of(handle.read())
        self.at = 0
        self.instances = {}
        self.read_module()

    def next(self):
        if self.at >= len(self.tokens):
            raise ValueError("the file ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise ValueError(f"'{wanted}' expected, '{token}' found at token {self.at}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def read_module(self):
        self.expect("module")
        self.name = self.next()
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "assign"):
                self.skip_statement()
            else:
                self.read_instance(token)
        if self.at != len(self.tokens):
            raise ValueError(f"text after endmodule at token {self.at}")

    def read_net(self):
        """One bit, a bus bit or a concatenation, as a list of bit names"""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.read_net()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise ValueError(f"',' or '}}' expected in a concatenation, '{token}' found")
        if token == ")":
            self.at -= 1
            return []
        if self.tokens[self.at] == "[":
            self.next()
            bit = self.next()
            self.expect("]")
            return [f"{token}[{bit}]"]
        return [token]

    def read_instance(self, master):
        name = self.next()
        if name in self.instances:
            raise ValueError(f"instance {name} appears twice")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise ValueError(f"pin connection expected in {name}, '{token}' found")
            pin = self.next()
            self.expect("(")
            bits = self.read_net()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        self.expect(";")
        self.instances[name] = (master, pins)


def logic_instances(netlist):
    return {name: entry for name, entry in netlist.instances.items() if not PHYSICAL_ONLY.match(entry[0])}


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO touched")
    parser.add_argument("frozen", help="netlist written from the frozen routed database")
    parser.add_argument("eco", help="netlist written from the ECO's routed database")
    parser.add_argument("--limit", type=float, required=True, help="largest share touched, in percent")
    parser.add_argument("--list", type=int, default=20, help="touched instances listed of each kind")
    args = parser.parse_args()

    # Read both netlists
    netlists = []
    for path in (args.frozen, args.eco):
        if not os.path.isfile(path):
            say(f"FAIL, no netlist at {path}")
            return 1
        try:
            netlists.append(Netlist(path))
        except (ValueError, UnicodeDecodeError) as fault:
            say(f"FAIL, {path} is not read: {fault}")
            return 1
        say(f"read {len(netlists[-1].instances)} instances of {netlists[-1].name} from {path}")
    frozen_netlist, eco_netlist = netlists
    if frozen_netlist.name != eco_netlist.name:
        say(f"FAIL, the netlists hold different modules, {frozen_netlist.name} and {eco_netlist.name}")
        return 1

    # Fill, decap and tap cells hold no logic and do not count
    frozen = logic_instances(frozen_netlist)
    eco = logic_instances(eco_netlist)
    if not frozen:
        say("FAIL, the frozen netlist has no logic instance")
        return 1
    say(f"counting logic instances: {len(frozen)} frozen, {len(eco)} after the ECO "
        "(fill, decap and tap cells left out, spare and tie cells counted)")

    # Added, removed, resized and reconnected instances
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    resized = []
    reconnected = []
    for name in sorted(set(frozen) & set(eco)):
        frozen_master, frozen_pins = frozen[name]
        eco_master, eco_pins = eco[name]
        if frozen_master != eco_master:
            resized.append(name)
        elif frozen_pins != eco_pins:
            reconnected.append(name)
    for kind, names in (("added", added), ("removed", removed), ("resized", resized),
                        ("reconnected", reconnected)):
        shown = ", ".join(names[:args.list]) + (", ..." if len(names) > args.list else "")
        say(f"{len(names)} {kind}" + (f": {shown}" if names else ""))

    # Judge the share of the frozen instances
    touched = len(added) + len(removed) + len(resized) + len(reconnected)
    share = 100.0 * touched / len(frozen)
    say(f"{touched} of {len(frozen)} instances touched, {share:.3f}%, limit {args.limit:g}%")
    if share > args.limit:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
