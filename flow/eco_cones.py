#!/usr/bin/env python3
"""Cones of a functional ECO: the registers and outputs whose logic the patched netlist changes, and the gates that
feed them, written as a Tcl list for flow/function_eco_lib.tcl."""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fake)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FUNCTIONS = {}
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS[(cell, pin)] = match.group(1)
                bus = re.match(r"\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if bus:
                    pin = bus.group(1)
    return outputs


def leaf_value(key):
    """Random patterns in eight blocks, each with its own chance of a one (1/2, 1/4, 3/4, 1/16, 15/16, 1/256,
    255/256 and 1/2 again), so that wide decodes and compares also see their rare values."""
    generator = random.Random(repr(key))
    block = WIDTH // 8
    value = 0
    for index, (ands, invert) in enumerate(((1, False), (2, False), (2, True), (4, False), (4, True), (8, False),
                                            (8, True), (1, False))):
        word = (1 << block) - 1
        for _ in range(ands):
            word &= generator.getrandbits(block)
        if invert:
            word ^= (1 << block) - 1
        value |= word << (index * block)
    return value


def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group(0)}']", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"values": values}) & MASK


def is_output(outputs, cell, pin):
    return pin.split("[")[0] in outputs[cell]


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} holds assign statements, which this script does not read")
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\n(.*?)\);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif plain(net):
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                fail(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if is_output(outputs, cell, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs
        self.memo = {}
        self.alias = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def register_key(self, name):
        return self.alias.get(name, SUFFIX.sub("", name))

    def signature(self, net):
        """The net's value over WIDTH random patterns of the leaves: register and macro outputs, input ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) == "input":
                    self.memo[current] = leaf_value(("port", current))
                else:
                    fail(f"net {current} has no driver")
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            if self.is_sequential(name):
                self.memo[current] = leaf_value(("register", self.register_key(name), pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not is_output(self.outputs, cell, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if (cell, pin) not in FUNCTIONS:
                fail(f"no Liberty function for {cell} {pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = evaluate(FUNCTIONS[(cell, pin)], values)
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Data inputs of sequential cells and output ports, keyed by register name and pin."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_sequential(name):
                continue
            for pin, net in pins.items():
                if is_output(self.outputs, cell, pin) or pin == "CLK" or cell.startswith("ICG") and pin == "CLK":
                    continue
                points[(self.register_key(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released design")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--renamed", help="the patched netlist, written again with its unnamed registers named as "
                                          "their twins in the release")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    if set(old.ports) != set(new.ports):
        fail("the ports differ: " + " ".join(sorted(set(old.ports) ^ set(new.ports))))

    # Registers that synthesis left without a name are paired by the logic of their data input. Their outputs all
    # read alike in that first comparison.
    anonymous = re.compile(r"^_\d+_$")
    pairs = {}
    for netlist in (old, new):
        for name in netlist.instances:
            if netlist.is_sequential(name) and anonymous.match(name):
                netlist.alias[name] = "anonymous"
    for netlist in (old, new):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            if netlist.is_sequential(name) and anonymous.match(name):
                found.setdefault((cell, pins.get("CLK"), netlist.signature(pins["D"])), []).append(name)
        pairs[netlist] = found
    for netlist in (old, new):
        netlist.memo = {}
        netlist.alias = {}
    for key, names in pairs[new].items():
        olds = pairs[old].get(key, [])
        if len(names) == 1 and len(olds) == 1:
            new.alias[names[0]] = olds[0]
            print(f"eco_cones: unnamed register {names[0]} is the release's {olds[0]}")
        elif olds:
            fail(f"unnamed registers {names} cannot be paired with {olds}")

    if args.renamed:
        # Equivalence pairs registers by name, so an unnamed register takes its twin's name, and a gate of the
        # patched netlist that already has that name takes a suffix.
        renames = {}
        for name, twin in new.alias.items():
            renames[name] = twin
            if twin in new.instances and twin not in new.alias:
                renames[twin] = twin + "r"

        def rename(match):
            return match.group(1) + renames.get(match.group(2), match.group(2)) + match.group(3)

        text = Path(args.new).read_text()
        text = re.sub(r"^(\s*\w+\s+)(_\d+_)(\s*\()", rename, text, flags=re.M)
        Path(args.renamed).write_text(text)
        print(f"eco_cones: {len(new.alias)} unnamed registers renamed in {args.renamed}")

    old_registers = {old.register_key(n): n for n in old.instances if old.is_sequential(n)}
    new_registers = {new.register_key(n): n for n in new.instances if new.is_sequential(n)}
    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        fail("registers of the release are missing from the patched netlist: " + " ".join(gone[:20]))
    added = sorted(set(new_registers) - set(old_registers))

    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for key, net in sorted(new_points.items()):
        if key[0] != "port" and key[0] in added:
            changed.append(key)
            continue
        if key not in old_points:
            fail(f"endpoint {key} is not in the released netlist")
        if old.signature(old_points[key]) != new.signature(net):
            changed.append(key)
    for key in changed:
        if key[0] != "port" and key[0] not in added and not new.instances[new_registers[key[0]]][0].startswith("DFF"):
            fail(f"the ECO changes input {key[1]} of {key[0]}, which is not a plain register")

    # Gates of the changed cones, back to registers, macros, input ports and tie cells
    gates = []
    seen = set()
    stack = [new_points[key] for key in changed]
    for key in added:
        cell, pins = new.instances[new_registers[key]]
        if not cell.startswith("DFF"):
            fail(f"new register {key} is a {cell}")
    while stack:
        net = stack.pop()
        if net not in new.driver:
            continue
        name, pin = new.driver[net]
        if new.is_sequential(name) or name in seen:
            continue
        seen.add(name)
        gates.append(name)
        cell, pins = new.instances[name]
        stack.extend(n for p, n in pins.items() if not is_output(outputs, cell, p))

    def source(net):
        """How the database finds a net that a copied gate or register reads."""
        if net in new.driver:
            name, pin = new.driver[net]
            if name in seen:
                return ["new", net]
            if new.is_sequential(name):
                key = new.register_key(name)
                if key in added:
                    return ["new", net]
                return ["pin", old_registers[key], pin]
            fail(f"net {net} comes from {name}, which the ECO neither copies nor keeps")
        if new.ports.get(net) == "input":
            return ["port", net]
        fail(f"net {net} has no driver")

    def tcl(words):
        return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"

    lines = []
    for name in sorted(gates):
        cell, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if is_output(outputs, cell, pin):
                connections.append(tcl([pin, "new", net]))
            else:
                connections.append(tcl([pin] + source(net)))
        lines.append(f"gate {{{name}}} {cell} {{{' '.join(connections)}}}")
    for key in added:
        name = new_registers[key]
        cell, pins = new.instances[name]
        data = source(pins["D"])
        if new.ports.get(pins["CLK"]) != "input":
            fail(f"new register {name} is clocked by {pins['CLK']}, not by a port")
        lines.append(f"register {{{name}}} {cell} {tcl(data)} {{{pins['QN']}}} {{{pins['CLK']}}}")
    for key in changed:
        if key[0] == "port":
            lines.append(f"port {{{key[1]}}} {tcl(source(key[1]))}")
        elif key[0] not in added:
            name = old_registers[key[0]]
            lines.append(f"rewire {{{name}}} {key[1]} {tcl(source(new_points[key]))}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(added)} new registers, {len(changed) - len(added)} changed endpoints "
          f"({sum(1 for k in changed if k[0] == 'port')} ports), {len(gates)} gates copied")
    for key in changed:
        if key[0] == "port" or key[0] not in added:
            print(f"eco_cones: changed {key[0]} {key[1]}")


if __name__ == "__main__":
    main()
