import argparse
import os
import re
import sys
from collections import defaultdict

MACRO_NAME = re.compile(r"u_cache_([ab])\.g_way\[(\d+)\]\.u_(data|check|tag)\.u_macro$")
REGISTER_NAME = re.compile(r"^(.*?)((\[\d+\])*)(\$_[A-Za-z0-9_]+_)?$")


def fail(message):
    print(f"clock arrival: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    table = {"macro_pins": [], "sinks": {}, "exchanges": [], "failures": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("corner", "database", "parasitics", "libraries") and len(fields) == 2:
            table[kind] = fields[1]
        elif kind == "skew" and len(fields) == 4:
            table["skew"] = (float(fields[1]), fields[2], fields[3])
        elif kind == "insertion" and len(fields) == 3:
            table["insertion"] = (float(fields[1]), fields[2])
        elif kind == "limits" and len(fields) == 3:
            table["limits"] = (float(fields[1]), float(fields[2]))
        elif kind == "macro_pin" and len(fields) == 5:
            table["macro_pins"].append((fields[1], fields[2], fields[3], fields[4]))
        elif kind == "sink" and len(fields) == 4:
            table["sinks"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "exchange" and len(fields) == 4 and fields[3] in ("launch", "capture"):
            table["exchanges"].append((fields[1], fields[2], fields[3]))
        elif kind == "failure" and len(fields) == 2:
            table["failures"].append(fields[1])
        else:
            fail(f"{path} line {number} is not understood: {line[:80]}")
    for key in ("corner", "database", "parasitics", "libraries", "skew", "insertion", "limits"):
        if key not in table:
            fail(f"{path} has no {key} line")
    if len(table["macro_pins"]) != 32:
        fail(f"{path} lists {len(table['macro_pins'])} macro clock pins, not 32")
    if not table["exchanges"]:
        fail(f"{path} lists no flop that exchanges data with a macro")
    return table


def short_macro(name):
    match = MACRO_NAME.search(name)
    if not match:
        return name
    cache, way, kind = match.groups()
    return f"{cache.upper()} {kind} {way}"


def macro_list(names):
    ways = defaultdict(list)
    for name in names:
        short = short_macro(name)
        parts = short.split()
        if len(parts) == 3:
            ways[(parts[0], parts[1])].append(int(parts[2]))
        else:
            ways[(short, "")].append(None)
    items = []
    for (cache, kind), numbers in sorted(ways.items()):
        numbers = sorted(numbers) if kind else numbers
        if kind == "":
            items.append(cache)
        elif numbers == list(range(min(numbers), max(numbers) + 1)) and len(numbers) > 1:
            items.append(f"{cache} {kind} {min(numbers)}-{max(numbers)}")
        else:
            items.append(f"{cache} {kind} " + ", ".join(str(number) for number in sorted(numbers)))
    return ", ".join(items)


def register_of(flop):
    return REGISTER_NAME.match(flop).group(1)


def flop_arrivals(table):
    arrivals = {}
    for sink, (arrival, _) in table["sinks"].items():
        arrivals[sink.rsplit("/", 1)[0]] = arrival
    return arrivals


def span(values):
    if not values:
        return "-"
    if min(values) == max(values):
        return f"{min(values):.1f}"
    return f"{min(values):.1f}-{max(values):.1f}"


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hand-off table of clock arrival at the macros and their flops")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--tables", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--note", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    manifest = {}
    for line in open(args.manifest).read().splitlines():
        if line.strip():
            key, _, value = line.partition(" ")
            manifest[key] = value.strip()
    slow, fast = (read_table(path) for path in args.tables)
    if (slow["corner"], fast["corner"]) != ("SS", "FF"):
        fail(f"tables are for corners {slow['corner']} and {fast['corner']}, not SS and FF")
    for table in (slow, fast):
        table["database"] = os.path.realpath(table["database"])
    if slow["database"] != fast["database"]:
        fail(f"the corners were read on different databases ({slow['database']}, {fast['database']})")
    if os.path.realpath(manifest.get("database", "")) != slow["database"]:
        fail(f"the views come from {manifest.get('database')}, the clock tables from {slow['database']}")
    if sorted(slow["exchanges"]) != sorted(fast["exchanges"]):
        fail("the corners differ in the flops that exchange data with the macros")

    corners = (("SS", slow), ("FF", fast))
    flops = {corner: flop_arrivals(table) for corner, table in corners}
    skew_limit, insertion_limit = slow["limits"]
    text = [
        ".. Generated by make handoff from scripts/clock_table.tcl (SS and FF) and scripts/clock_arrival.py."
        " Do not edit.",
        "",
        "=========================",
        "Clock arrival at l1c_pair",
        "=========================",
        "",
        f"Written from {manifest.get('run', 'an unnamed run')}. Database ``{manifest.get('database')}`` (sha256"
        f" {manifest.get('sha256', '-')[:16]}). Parasitics at SS from ``{slow['parasitics']}``, at FF from"
        f" ``{fast['parasitics']}``. Libraries {slow['libraries']}, and the same at FF.",
        "",
        "Arrivals are late arrivals of the rising edge of ``clk`` in ps, counted from the ``clk`` port, with the"
        " constraints' derates and propagated clocks. The SRAM models are typical only and have no internal clock"
        " path, so the figures at macro pins are estimates.",
        "",
    ]
    if args.note:
        text += [args.note, ""]

    rows = []
    for corner, table in corners:
        sinks = table["sinks"]
        earliest = min(value[0] for value in sinks.values())
        latest = max(value[0] for value in sinks.values())
        skew = table["skew"][0]
        insertion = table["insertion"][0]
        verdict = "within limits" if skew <= skew_limit and insertion <= insertion_limit else "**limit missed**"
        rows.append([corner, f"{len(sinks) - 32:,} flops, 32 macro pins", f"{earliest:.1f}", f"{latest:.1f}",
                     f"{skew:.1f}", f"{insertion:.1f}", verdict])
    text += ["Skew and insertion", "------------------", ""]
    text += simple_table("Skew over core-domain flops and macro clock pins, insertion to every sink (ps)",
                         ["Corner", "Sinks", "Earliest", "Latest", f"Skew (limit {skew_limit:.0f})",
                          f"Insertion (limit {insertion_limit:.0f})", "Result"], rows)
    for corner, table in corners:
        text.append(f"* {corner}: earliest at ``{table['skew'][1]}``, latest at ``{table['skew'][2]}``.")
    text.append("")

    exchanges = defaultdict(lambda: {"launch": set(), "capture": set()})
    for macro, flop, direction in slow["exchanges"]:
        exchanges[macro][direction].add(flop)
    rows = []
    for macro, master, pin, _ in slow["macro_pins"]:
        arrival = {corner: table["sinks"].get(f"{macro}/{pin}") for corner, table in corners}
        row = [f"``{macro}``", pin] + [f"{arrival[c][0]:.1f}" if arrival[c] else "-" for c in ("SS", "FF")]
        for direction in ("launch", "capture"):
            members = exchanges[macro][direction]
            row.append(str(len(members)))
            row += [span([flops[c][flop] for flop in members if flop in flops[c]]) for c in ("SS", "FF")]
        rows.append(row)
    text += ["Macro clock pins", "----------------", "",
             "For each macro clock pin, its arrival and the number and arrival range of the flops that launch into"
             " the macro's data inputs and of those that capture its outputs, through logic alone.",
             ""]
    text += simple_table("Arrival at every macro clock pin and at its exchanging flops (ps)",
                         ["Macro", "Pin", "SS", "FF", "Launching", "SS", "FF", "Capturing", "SS", "FF"], rows)

    groups = defaultdict(lambda: {"flops": set(), "macros": set()})
    for macro, flop, direction in slow["exchanges"]:
        group = groups[(register_of(flop), direction)]
        group["flops"].add(flop)
        group["macros"].add(macro)
    rows = []
    for (register, direction), group in sorted(groups.items()):
        rows.append([f"``{register}``", str(len(group["flops"])), direction, macro_list(group["macros"])]
                    + [span([flops[c][flop] for flop in group["flops"] if flop in flops[c]]) for c in ("SS", "FF")])
    text += ["Exchanging registers", "--------------------", "",
             "Every flop of the table above, by register (the bits of one word of the RTL). Macros are named by cache,"
             " array and way.", ""]
    text += simple_table("Arrival at the flops that exchange data with the macros (ps)",
                         ["Register", "Flops", "Direction", "Macros", "SS", "FF"], rows)

    failures = [f"{corner}: {message}" for corner, table in corners for message in table["failures"]]
    if failures:
        text += ["Failures of the clock table", "---------------------------", ""]
        text += [f"* {message}" for message in failures] + [""]

    with open(args.output, "w") as output:
        output.write("\n".join(text))
    print(f"clock arrival: {len(slow['macro_pins'])} macro clock pins, {len(rows)} registers, written to {args.output}")


if __name__ == "__main__":
    main()
