import argparse
import re
import sys
from collections import Counter, defaultdict

# write_sdc gives every port a line of its own for these commands, which makes the file about 700 kB. Lines that
# differ only in their port are joined into one command with a list of ports. The commands are independent per port,
# so the order between the joined groups does not matter.
GROUPED = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")
ONE_PORT = re.compile(r"^(?P<prefix>(?P<command>\S+) .*)\[get_ports \{(?P<port>[^{} ]+)\}\]$")


def fail(message):
    print(f"handoff sdc: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hand-off SDC with the per-port lines of write_sdc joined")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--comment", action="append", default=[], help="comment line to put first")
    parser.add_argument("--manifest", help="manifest of the views, put first as comments after --comment")
    args = parser.parse_args()
    if args.manifest:
        args.comment += open(args.manifest).read().splitlines()

    try:
        lines = open(args.input).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.input}: {error.strerror}")

    # GROUP
    groups = defaultdict(list)
    layout = []
    for line in lines:
        match = ONE_PORT.match(line)
        if match and match.group("command") in GROUPED:
            prefix = match.group("prefix")
            if prefix not in groups:
                layout.append(("group", prefix))
            groups[prefix].append(match.group("port"))
        else:
            layout.append(("line", line))
    if not groups:
        fail(f"{args.input} has no per-port line to join")

    # A port twice in one group, or a delay without -add_delay on one port in two groups, would make the order matter.
    for prefix, ports in groups.items():
        repeated = [port for port, count in Counter(ports).items() if count > 1]
        if repeated:
            fail(f"port {repeated[0]} appears twice under '{prefix.strip()}'")
    for command in ("set_input_delay", "set_output_delay"):
        owners = defaultdict(list)
        for prefix, ports in groups.items():
            if prefix.startswith(command + " ") and "-add_delay" not in prefix:
                for port in ports:
                    owners[port].append(prefix)
        for port, prefixes in owners.items():
            if len(prefixes) > 1:
                fail(f"{command} without -add_delay sets port {port} twice")

    # WRITE
    text = [f"# {comment}" if comment else "#" for comment in args.comment]
    for kind, item in layout:
        if kind == "line":
            text.append(item)
            continue
        ports = groups[item]
        text.append(f"{item}[get_ports {{{ports[0]}}}]" if len(ports) == 1 else f"{item}[get_ports {{\\")
        if len(ports) > 1:
            row = []
            for port in ports:
                if row and len("    " + " ".join(row + [port])) > 116:
                    text.append("    " + " ".join(row) + " \\")
                    row = []
                row.append(port)
            text.append("    " + " ".join(row) + "}]")

    # CHECK
    # Splitting the joined commands again must give back exactly the lines that were read.
    expanded = []
    body = iter(text[len(args.comment):])
    for line in body:
        if line.endswith("[get_ports {\\"):
            ports = []
            for row in body:
                ports += row.rstrip(" \\").removesuffix("}]").split()
                if row.endswith("}]"):
                    break
            expanded += [f"{line[:-2]}{{{port}}}]" for port in ports]
        else:
            expanded.append(line)
    if Counter(expanded) != Counter(lines):
        fail("the joined file does not expand to the lines that write_sdc wrote")

    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print(f"handoff sdc: {len(lines)} lines joined into {len(text)}, written to {args.output}")


if __name__ == "__main__":
    main()
