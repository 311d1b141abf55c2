#!/usr/bin/env python3
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

LAYERS = ["M%d" % n for n in range(1, 10)]


def solve(netlist):
    """Operating point of the network by ngspice, as a dictionary of node voltages."""
    with tempfile.TemporaryDirectory() as folder:
        deck = os.path.join(folder, "grid.sp")
        raw = os.path.join(folder, "grid.raw")
        with open(netlist) as source, open(deck, "w") as target:
            for line in source:
                if not re.match(r"\.(OP|SAVE|END|OPTION)", line, re.IGNORECASE):
                    target.write(line)
            target.write(".options klu\n.control\nset filetype=binary\nop\nwrite %s\nquit\n.endc\n.end\n" % raw)
        result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(raw):
            sys.exit("ngspice failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        data = open(raw, "rb").read()
    start = data.index(b"Binary:\n") + len(b"Binary:\n")
    names = []
    for line in data[:start].decode().split("Variables:\n")[1].splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            names.append(fields[1][2:-1])
    values = np.frombuffer(data[start:start + 8 * len(names)], dtype="<f8")
    return dict(zip(names, values))


def read_network(netlist):
    neighbours = collections.defaultdict(list)
    sources = {}
    for line in open(netlist):
        fields = line.split()
        if not fields or fields[0][0] in "*.":
            continue
        kind = fields[0][0].upper()
        if kind == "R":
            a, b = fields[1].lower(), fields[2].lower()
            resistance = float(fields[3].split("=")[1])
            neighbours[a].append((b, resistance))
            neighbours[b].append((a, resistance))
        elif kind == "V":
            sources[fields[1].lower()] = float(fields[4])
        elif kind not in "I":
            sys.exit("unread line in %s: %s" % (netlist, line.strip()))
    if not sources:
        sys.exit("no voltage source in " + netlist)
    return neighbours, sources


def layer(node):
    return node.split("_")[1].upper()


def place(node):
    fields = node.split("_")
    return int(fields[2]) / 1000.0, int(fields[3]) / 1000.0


def level(a, b):
    lower, upper = sorted([layer(a), layer(b)], key=LAYERS.index)
    if lower == upper:
        return lower
    return "V%s" % lower[1:] if LAYERS.index(upper) == LAYERS.index(lower) + 1 else "%s-%s" % (lower, upper)


def walk(start, voltage, neighbours, sources, supply):
    """Follows the branch that brings the most current into each node, from the pin to a source."""
    drop = lambda node: abs(supply - voltage[node])
    parts = collections.defaultdict(float)
    node, seen = start, set()
    while node not in sources:
        if node in seen:
            sys.exit("walk from %s returned to %s" % (start, node))
        seen.add(node)
        current, upstream = max(((drop(node) - drop(other)) / resistance, other)
                                for other, resistance in neighbours[node])
        parts[level(node, upstream)] += drop(node) - drop(upstream)
        node = upstream
    return drop(start), parts


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: grid_layers.py NETLIST NET [worst | macro | box:X0,Y0,X1,Y1 | NODE ...]")
    netlist, net, starts = sys.argv[1], sys.argv[2], sys.argv[3:] or ["worst"]
    neighbours, sources = read_network(netlist)
    voltage = solve(netlist)
    supply = max(sources.values(), key=abs)
    pins = [node for node in voltage if node.startswith("itermnode")]
    drop = lambda node: abs(supply - voltage[node])

    # ROWS
    order = []
    for name in LAYERS:
        order += [name, "V" + name[1:]]
    rows = []
    for start in starts:
        if start == "worst":
            node = max(pins, key=drop)
        elif start == "macro":
            macros = [pin for pin in pins if any(layer(other) == "M4" for other, _ in neighbours[pin])]
            node = max(macros, key=drop)
        elif start.startswith("box:"):
            x0, y0, x1, y1 = map(float, start[4:].split(","))
            inside = [pin for pin in pins if x0 <= place(pin)[0] <= x1 and y0 <= place(pin)[1] <= y1]
            if not inside:
                sys.exit("no instance pin in " + start)
            node = max(inside, key=drop)
        else:
            node = start.lower()
        total, parts = walk(node, voltage, neighbours, sources, supply)
        rows.append((node, total, parts))

    # TABLE
    keys = order + sorted({key for _, _, parts in rows for key in parts} - set(order))
    used = [key for key in keys if any(abs(parts.get(key, 0.0)) >= 5e-5 for _, _, parts in rows)]
    print("%-6s %-16s %7s " % ("net", "pin (um)", "total") + " ".join("%6s" % key for key in used))
    for node, total, parts in rows:
        x, y = place(node)
        print("%-6s %-16s %7.1f " % (net, "%.1f,%.1f" % (x, y), total * 1e3)
              + " ".join("%6.1f" % (parts.get(key, 0.0) * 1e3) for key in used))


if __name__ == "__main__":
    main()
