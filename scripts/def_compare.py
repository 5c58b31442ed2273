#!/usr/bin/env python3
"""An ECO's final DEF against its start: kept cells in place, every new or changed net a spare tie or repair net."""

import argparse
import hashlib
import json
import os
import re
import sys

from spare_cells import CELL_OF_KIND, SPARE_NAME, TIE_NET

NOT_KEPT = ("sg13g2_fill_", "sg13g2_decap_")
SECTIONS = {"COMPONENTS", "SPECIALNETS", "NETS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
# net options that may follow the wiring and are no part of it
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
               "SHIELDNET", "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "VPIN", "SUBNET", "XTALK"}
SHOWN = 10


class InputError(Exception):
    pass


def statements(path):
    """Yield (section, tokens) for every statement of COMPONENTS, SPECIALNETS and NETS, one at a time."""
    section, tokens = None, []
    seen = set()
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if words and words[0] in SECTIONS:
                    section = words[0]
                    seen.add(section)
                continue
            if not tokens and line.lstrip().startswith("END "):
                if line.split()[1:2] != [section]:
                    raise InputError(f"{path}: {line.strip()} inside {section}")
                section = None
                continue
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                if tokens[0] != "-":
                    raise InputError(f"{path}: unparsed statement in {section}: {' '.join(tokens[:8])}")
                yield section, tokens
                tokens = []
    if section is not None or tokens:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    missing = SECTIONS - seen
    if missing:
        raise InputError(f"{path}: no {', '.join(sorted(missing))} section")


def read_component(tokens):
    """Return name, master and (x, y, orient) of a component, or None for a place if it is unplaced."""
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens[3:], 3):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise InputError(f"unparsed place of {name}: {' '.join(tokens)}")
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5], token)
            break
    return name, master, place


def digest(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=16).digest(), "big")


def read_net(tokens):
    """Return name, the set of (instance, pin) connections, and an order-free digest of the wiring."""
    name = tokens[1]
    connections = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.add((tokens[index + 1], tokens[index + 2]))
        index = close + 1

    # The writer may list a net's segments in any order, so each segment is hashed alone, with its
    # wiring type, and the hashes are summed: two wirings match when they hold the same segments.
    segments, kind = [], None
    for position in range(index, len(tokens) - 1):
        token = tokens[position]
        if token == "+":
            continue
        plus = tokens[position - 1] == "+"
        if plus and token in WIRING:
            kind = token
            segments.append([kind])
        elif plus and token in NET_OPTIONS:
            kind = None
        elif kind and token == "NEW":
            segments.append([kind])
        elif kind:
            segments[-1].append("+ " + token if plus else token)
    wiring = sum(digest(" ".join(segment)) for segment in segments) % (1 << 128)
    return name, connections, (wiring, len(segments))


def connection_digest(connections):
    return digest(" ".join(f"{instance}/{pin}" for instance, pin in sorted(connections)))


def read_start(path):
    """Kept components, fill counts and a digest of every net of the start DEF."""
    kept, fill = {}, {}
    nets = {}
    for section, tokens in statements(path):
        if section == "COMPONENTS":
            name, master, place = read_component(tokens)
            if master.startswith(NOT_KEPT):
                fill[master] = fill.get(master, 0) + 1
            else:
                kept[name] = (master, place)
        else:
            name, connections, wiring = read_net(tokens)
            key = (section, name)
            if key in nets:
                raise InputError(f"{path}: {section} {name} twice")
            nets[key] = (connection_digest(connections), wiring)
    return kept, fill, nets


def read_repair_list(path):
    if not path:
        return set(), "no repair list given"
    # A missing list allows nothing, so it can only make the check stricter.
    if not os.path.exists(path):
        return set(), f"no repair list at {path}, so no repair cell is allowed"
    names = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) > 1:
                raise InputError(f"{path}: one instance name a line, not: {line.strip()}")
            if words:
                names.add(words[0])
    return names, f"{len(names)} repair cells listed in {path}"


def spare_fault(name, master):
    match = SPARE_NAME.match(name)
    if not match:
        return f"{name} ({master}) is neither a spare nor a listed repair cell"
    kind = match.group(2)
    if master != CELL_OF_KIND[kind]:
        return f"{name} is {master}, where the {kind} spare cell is {CELL_OF_KIND[kind]}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the released layout's final DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--repair-list", help="the ECO's repair cells, one instance a line")
    parser.add_argument("--signoff-report", help="the ECO's sign-off report.json, whose nets_rerouted must match")
    arguments = parser.parse_args()

    repairs, repair_note = read_repair_list(arguments.repair_list)
    kept, start_fill, start_nets = read_start(arguments.start)

    faults = {"moved": [], "removed": [], "master": [], "added": [], "nets": [], "ties": [], "repairs": []}
    final_fill = {}
    added, status_changed, seen = [], 0, set()
    tie_nets, repair_nets, changed = set(), set(), {"added": [], "removed": [], "connections": [], "wiring": []}

    for section, tokens in statements(arguments.final):
        if section == "COMPONENTS":
            name, master, place = read_component(tokens)
            if master.startswith(NOT_KEPT):
                final_fill[master] = final_fill.get(master, 0) + 1
                if name in kept:
                    faults["master"].append(f"{name}: {kept[name][0]} became {master}")
                    seen.add(name)
                continue
            if name not in kept:
                added.append(name)
                if name in repairs:
                    continue
                fault = spare_fault(name, master)
                if fault:
                    faults["added"].append(fault)
                continue
            seen.add(name)
            start_master, start_place = kept[name]
            if master != start_master:
                faults["master"].append(f"{name}: {start_master} became {master}")
            if place is None or start_place is None:
                if place != start_place:
                    faults["moved"].append(f"{name}: placed {start_place} and now {place}")
            elif place[:3] != start_place[:3]:
                faults["moved"].append(f"{name} ({master}): ({start_place[0]} {start_place[1]}) {start_place[2]} "
                                       f"to ({place[0]} {place[1]}) {place[2]}")
            elif place[3] != start_place[3]:
                status_changed += 1
            continue

        name, connections, wiring = read_net(tokens)
        key = (section, name)
        label = name if section == "NETS" else f"{name} (special)"
        start = start_nets.pop(key, None)
        on_repair = any(instance in repairs for instance, _ in connections)
        if start is None:
            kind = "added"
        elif start[0] != connection_digest(connections):
            kind = "connections"
        elif start[1] != wiring:
            kind = "wiring"
        else:
            continue
        changed[kind].append(label)
        tie = TIE_NET.match(name) if section == "NETS" else None
        if tie and kind == "added":
            tie_nets.add(name)
            strangers = sorted(f"{instance}/{pin}" for instance, pin in connections
                               if not instance.startswith(f"spare_{tie.group(1)}_"))
            if strangers:
                faults["ties"].append(f"{name} reaches {', '.join(strangers[:3])}"
                                      + (f" and {len(strangers) - 3} more" if len(strangers) > 3 else ""))
        elif on_repair:
            repair_nets.add(label)
        else:
            faults["nets"].append(f"{label}: {'new' if kind == 'added' else kind + ' changed'}")

    for section, name in start_nets:
        label = name if section == "NETS" else f"{name} (special)"
        changed["removed"].append(label)
        faults["nets"].append(f"{label}: removed")
    for name in sorted(set(kept) - seen):
        faults["removed"].append(f"{name} ({kept[name][0]})")
    missing_repairs = sorted(repairs - set(added))
    for name in missing_repairs:
        faults["repairs"].append(f"{name} is listed as a repair cell but is no new cell of {arguments.final}")

    # report
    print(f"Final {arguments.final} against start {arguments.start}")
    print(repair_note)
    print()
    spares = [name for name in added if SPARE_NAME.match(name)]
    print(f"{'components':<34} {'count':>8}")
    rows = [
        ("kept cells in the start", len(kept)),
        ("kept cells moved", len(faults["moved"])),
        ("kept cells removed", len(faults["removed"])),
        ("kept cells with another master", len(faults["master"])),
        ("kept cells placed to fixed or back", status_changed),
        ("cells added", len(added)),
        ("  spare cells", len(spares)),
        ("  repair cells", len(set(added) & repairs)),
    ]
    for label, count in rows:
        print(f"{label:<34} {count:>8}")
    print()
    print(f"{'fill and decap':<34} {'start':>8} {'final':>8}")
    for master in sorted(set(start_fill) | set(final_fill)):
        print(f"{master:<34} {start_fill.get(master, 0):>8} {final_fill.get(master, 0):>8}")
    print()
    print(f"{'nets':<34} {'count':>8}")
    for label, kind in (("added", "added"), ("removed", "removed"), ("connections changed", "connections"),
                        ("wiring changed", "wiring")):
        print(f"{label:<34} {len(changed[kind]):>8}")
    total = sum(len(names) for names in changed.values())
    print(f"{'changed nets':<34} {total:>8}")
    print(f"{'  spare tie nets':<34} {len(tie_nets):>8}")
    print(f"{'  nets on repair cells':<34} {len(repair_nets):>8}")
    print(f"{'  neither':<34} {len(faults['nets']):>8}")
    print(f"FIGURE def_changed_nets {total}")
    print(f"FIGURE def_tie_nets {len(tie_nets)}")
    print(f"FIGURE def_repair_nets {len(repair_nets)}")
    print(f"FIGURE def_added_cells {len(added)}")

    misses = []
    titles = {
        "moved": "kept cells moved", "removed": "kept cells removed", "master": "kept cells with another master",
        "added": "added cells that are no spare", "nets": "changed nets that are no tie or repair net",
        "ties": "tie nets that reach beyond their cluster's spares", "repairs": "listed repair cells not added",
    }
    for kind, names in faults.items():
        if names:
            shown = "; ".join(names[:SHOWN]) + (f"; and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
            misses.append(f"{len(names)} {titles[kind]}: {shown}")
    if arguments.signoff_report:
        with open(arguments.signoff_report) as text:
            rerouted = json.load(text)["figures"]["nets_rerouted"]
        print(f"sign-off nets_rerouted {rerouted} in {arguments.signoff_report}")
        if rerouted != total:
            misses.append(f"the sign-off counts {rerouted} rerouted nets, this comparison {total}")
    else:
        print("sign-off nets_rerouted not compared: no report given")

    for text in misses:
        print("MISS", text)
    if misses:
        print(f"def compare: FAIL, {len(misses)} misses")
        return 1
    print(f"def compare: PASS, {len(kept)} kept cells unmoved, {len(added)} cells added, "
          f"{total} changed nets ({len(tie_nets)} tie, {len(repair_nets)} repair)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"def compare: {error}")
        sys.exit(2)
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"def compare: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
