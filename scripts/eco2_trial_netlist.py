#!/usr/bin/env python3
"""Write the netlist that a metal-only change means: the start netlist with the change description's connections."""

import argparse
import re
import sys

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def canonical(name):
    """The database's name of a Verilog or database identifier, escapes dropped."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def verilog_name(name):
    name = canonical(name)
    return name if PLAIN.match(name) else f"\\{name} "


def read_change(path):
    connections = []
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] != "connect":
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            connections.append((canonical(words[1]), words[2], canonical(words[3])))
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="netlist of the start layout")
    parser.add_argument("change", help="change description")
    parser.add_argument("output", help="intended netlist")
    args = parser.parse_args()

    connections = read_change(args.change)
    with open(args.start) as netlist:
        text = netlist.read()

    # statements, each with its own end
    pieces = STATEMENT_END.split(text)
    nets = set()
    instances = {}
    first_instance = None
    for index, piece in enumerate(pieces):
        words = piece.split()
        if not words:
            continue
        if words[0] == "wire" or words[0] in ("input", "output", "inout"):
            for name in " ".join(words[1:]).split(","):
                name = re.sub(r"\[\d+:\d+\]", "", name).strip()
                if name:
                    nets.add(canonical(name))
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(piece)
        if match:
            instances[canonical(match.group(2))] = index
            if first_instance is None:
                first_instance = index

    # connections of each changed cell
    changed = {}
    new_nets = []
    for instance, pin, net in connections:
        if instance not in instances:
            raise ValueError(f"no cell {instance} in {args.start}")
        changed.setdefault(instance, []).append((pin, net))
        if net not in nets and net not in new_nets:
            new_nets.append(net)

    for instance, edits in changed.items():
        index = instances[instance]
        match = INSTANCE.match(pieces[index])
        cell, name, body = match.groups()
        pins = [(pin, net) for pin, net in CONNECTION.findall(body)]
        order = [pin for pin, _ in pins]
        wiring = {pin: canonical(net) for pin, net in pins}
        for pin, net in edits:
            if pin not in wiring:
                order.append(pin)
            wiring[pin] = net
        lines = ",\n    ".join(f".{pin}({verilog_name(wiring[pin])})" for pin in order)
        leading = pieces[index][:len(pieces[index]) - len(pieces[index].lstrip())]
        pieces[index] = f"{leading}{cell} {name.rstrip()} ({lines})"
        print(f"intended netlist: {instance} ({cell}) " + " ".join(f"{pin}={net}" for pin, net in edits))

    # new nets, declared ahead of the first cell
    if new_nets:
        declarations = "".join(f" wire {verilog_name(net)};\n" for net in new_nets)
        leading = pieces[first_instance][:len(pieces[first_instance]) - len(pieces[first_instance].lstrip())]
        pieces[first_instance] = leading.rstrip(" ") + declarations + pieces[first_instance].lstrip("\n")

    with open(args.output, "w") as output:
        output.write(";".join(pieces))
    print(f"intended netlist: {len(connections)} connections on {len(changed)} cells, "
          f"{len(new_nets)} new nets, written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"intended netlist: {error}")
        sys.exit(1)
