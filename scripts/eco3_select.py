#!/usr/bin/env python3
"""Nets that ECO 3 routes again: clock nets by their coupling, data victims on paths near a miss
under the crosstalk bound, and nets near their noise threshold."""

import argparse
import collections
import json
import sys

LEAF_PREFIX = "clknet_leaf_"


def read_def_nets(path):
    """Clock nets and the nets on a top-level pin, from the DEF's NETS and PINS sections."""
    clocks, ports, section = [], set(), None
    with open(path) as text:
        for line in text:
            if line.startswith(("PINS ", "NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "PINS" and " + NET " in line:
                ports.add(line.split(" + NET ")[1].split()[0])
            elif section == "NETS" and line.startswith("    - "):
                name = line.split()[1]
                header = line
                while "+ USE" not in header and not header.rstrip().endswith(";"):
                    header = next(text)
                if "+ USE CLOCK" in header:
                    clocks.append(name)
    if not clocks:
        raise ValueError(f"{path}: no clock net")
    return clocks, ports


def read_coupling(path, wanted):
    """Total and coupling capacitance in pF of the wanted nets, from a SPEF."""
    names, total, coupling = {}, {}, collections.Counter()
    scale, section, net = None, None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                if net in wanted:
                    total[net] = float(words[2])
                section = None
            elif key in ("*CAP", "*RES", "*CONN"):
                section = key
            elif key == "*END":
                section = None
            elif section == "names" and len(words) == 2:
                names[key] = words[1]
            elif section == "*CAP" and len(words) == 4 and net in wanted:
                coupling[net] += float(words[3])
    if scale is None:
        raise ValueError(f"{path} has no *C_UNIT line")
    missing = wanted - set(total)
    if missing:
        raise ValueError(f"{path} lacks {len(missing)} nets, such as {sorted(missing)[0]}")
    return {net: (total[net] * scale, coupling[net] * scale) for net in wanted}


def clock_changes(arguments):
    clocks, _ = read_def_nets(arguments.layout)
    capacitance = read_coupling(arguments.spef, set(clocks))
    rows, leaves = [], 0
    for net in sorted(clocks):
        total, coupling = capacitance[net]
        share = coupling / total if total > 0 else 0.0
        if net.startswith(LEAF_PREFIX):
            leaves += 1
            if share < arguments.leaf_share:
                continue
        rows.append((net, share))
    for net, share in rows:
        print(f"{net} clock double_spacing")
    print(f"eco3-select: {len(clocks)} clock nets, {len(clocks) - leaves} above the leaves, "
          f"{len(rows) - (len(clocks) - leaves)} of {leaves} leaves at a coupling share of "
          f"{arguments.leaf_share} or more", file=sys.stderr)


def near_paths(folder, sessions, setup_margin, hold_margin):
    """Paths whose slack under the bound, setup without the shared clock path's extra credit, is
    below the margin."""
    found = []
    for session in sessions:
        with open(f"{folder}/{session}_factor1_setup.json") as text:
            factor1 = {check["endpoint"]: check for check in json.load(text)["checks"]}
        with open(f"{folder}/{session}_bound_setup.json") as text:
            for check in json.load(text)["checks"]:
                same = factor1.get(check["endpoint"])
                credit = same["crpr"] if same and same["startpoint"] == check["startpoint"] else 0.0
                slack = (check["slack"] - (check["crpr"] - credit)) * 1e9
                if slack < setup_margin:
                    found.append(("setup", session, slack, check))
        with open(f"{folder}/{session}_bound_hold.json") as text:
            for check in json.load(text)["checks"]:
                slack = check["slack"] * 1e9
                if slack < hold_margin:
                    found.append(("hold", session, slack, check))
    return found


def victim_changes(arguments):
    _, ports = read_def_nets(arguments.layout)
    paths = near_paths(arguments.paths, arguments.sessions, arguments.setup_margin, arguments.hold_margin)
    on_paths = set()
    for _, _, _, check in paths:
        for pin in check["source_path"]:
            if pin.get("net") and "capacitance" in pin:
                on_paths.add(pin["net"])
    capacitance = read_coupling(arguments.spef, on_paths)
    chosen = {}
    for side, session, slack, check in sorted(paths, key=lambda path: path[2]):
        for pin in check["source_path"]:
            net = pin.get("net")
            if net not in on_paths or net in ports or net in chosen:
                continue
            total, coupling = capacitance[net]
            if coupling * 1e3 >= arguments.min_coupling and coupling / total >= arguments.min_share:
                chosen[net] = (side, session, slack, check["endpoint"], total, coupling)
    for net, (side, session, slack, endpoint, total, coupling) in sorted(chosen.items()):
        print(f"{net} victim double_spacing")
        print(f"# {net}: {coupling * 1e3:.2f} of {total * 1e3:.2f} fF coupled, on the {side} path to {endpoint} "
              f"in {session} ({slack:+.3f} ns)", file=sys.stderr)
    print(f"eco3-select: {len(paths)} paths near a miss "
          f"({sum(1 for path in paths if path[0] == 'setup')} setup, {sum(1 for path in paths if path[0] == 'hold')} hold), "
          f"{len(chosen)} victims", file=sys.stderr)


NOISE_COLUMNS = ("class", "net", "corner", "worst_mode", "driver", "receivers", "coupling_pF", "switching_pF",
                 "total_pF", "fastest_slew_ns", "share_V", "rate_V", "peak_V", "threshold_V", "ratio", "status")


def noise_changes(arguments):
    _, ports = read_def_nets(arguments.layout)
    listed = set()
    for path in arguments.listed:
        with open(path) as text:
            listed.update(line.split()[0] for line in text if line.strip() and not line.startswith("#"))
    chosen, table = {}, False
    with open(arguments.report) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if tuple(words) == NOISE_COLUMNS:
                table = True
                continue
            if not table:
                continue
            if not line.strip():
                break
            if len(words) != len(NOISE_COLUMNS):
                raise ValueError(f"{arguments.report}: unparsed line {line.strip()}")
            ratio, net = float(words[14]), words[1]
            if ratio >= arguments.min_ratio and net not in ports and net not in listed:
                chosen[net] = max(ratio, chosen.get(net, 0.0))
    if not table:
        raise ValueError(f"{arguments.report} has no table of nets")
    for net, ratio in sorted(chosen.items()):
        print(f"{net} victim double_spacing")
        print(f"# {net}: noise peak {ratio:.3f} of its threshold", file=sys.stderr)
    print(f"eco3-select: {len(chosen)} nets at {arguments.min_ratio} of their noise threshold or more", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    clocks = commands.add_parser("clocks", help="clock nets to route under the wider spacing")
    clocks.add_argument("layout", help="DEF of the layout")
    clocks.add_argument("spef", help="its SPEF at the slow corner")
    clocks.add_argument("--leaf-share", type=float, default=0.1, help="coupling share from which a leaf net is taken")
    victims = commands.add_parser("victims", help="data nets to route under the wider spacing")
    victims.add_argument("layout", help="DEF of the layout")
    victims.add_argument("paths", help="folder of the path sessions' reports")
    victims.add_argument("spef", help="its SPEF at the slow corner")
    victims.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session")
    victims.add_argument("--setup-margin", type=float, default=0.15, help="ns")
    victims.add_argument("--hold-margin", type=float, default=0.03, help="ns")
    victims.add_argument("--min-share", type=float, default=0.25)
    victims.add_argument("--min-coupling", type=float, default=0.5, help="fF")
    noise = commands.add_parser("noise", help="nets near their noise threshold")
    noise.add_argument("layout", help="DEF of the layout")
    noise.add_argument("report", help="the noise bound's report on it")
    noise.add_argument("--listed", nargs="*", default=[], help="change lists whose nets are taken already")
    noise.add_argument("--min-ratio", type=float, default=0.8, help="share of the threshold")
    arguments = parser.parse_args()
    try:
        if arguments.command == "clocks":
            clock_changes(arguments)
        elif arguments.command == "victims":
            victim_changes(arguments)
        else:
            noise_changes(arguments)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"eco3-select: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
