#!/usr/bin/env python3
"""An ECO's final DEF against its start: kept cells in place, every new or changed net a spare tie or repair net,
or with --metal-only every component and power wire kept but for shields, and every changed net classed."""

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
    segments = wiring_segments(tokens, index)
    wiring = sum(digest(" ".join(segment)) for segment in segments) % (1 << 128)
    return name, connections, (wiring, len(segments))


def wiring_segments(tokens, index):
    """The wiring from tokens[index] on, one list of tokens a segment, each led by its wiring type."""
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
    return segments


def connections_end(tokens):
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    return index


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


# metal-only change
# Classes of a changed net in the class file: a clock net under a wider rule or shielded, a data
# victim routed again, a hold repair and a split wire. Only the last two may change connections.
CLASSES = {"clock_rule": "clock rule", "victim": "victim", "hold": "hold", "split": "split"}
RECONNECTED = {"hold", "split"}
CHANGES = {"added": "net added", "removed": "net removed", "connections": "connections changed"}
BESIDE = "moved beside another"
TIE = "spare tie"
GROUND = "VSS"
POWER_NETS = ("VDD", "VSS")
SHIELD_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def read_classes(path):
    """{net: (class, [spare cells])} from the class file; a missing file lists no net."""
    if not path or not os.path.exists(path):
        where = f"at {path}" if path else "given"
        return {}, f"no net class file {where}, so a changed net is classed only as a spare tie or moved beside another"
    classes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2 or words[1] not in CLASSES:
                raise InputError(f"{path} line {number}: want NET CLASS [SPARE ...] with a class of "
                                 f"{', '.join(CLASSES)}, got: {line.strip()}")
            if words[0] in classes:
                raise InputError(f"{path} line {number}: {words[0]} is listed twice")
            classes[words[0]] = (words[1], words[2:])
    return classes, f"{len(classes)} nets classed in {path}"


def read_whole(path):
    """Components {name: (master, place)} and nets {(section, name): (connections, wiring, segments, geometry)}."""
    components, nets = {}, {}
    for section, tokens in statements(path):
        if section == "COMPONENTS":
            name, master, place = read_component(tokens)
            if name in components:
                raise InputError(f"{path}: component {name} twice")
            components[name] = (master, place)
            continue
        name, connections, wiring = read_net(tokens)
        if (section, name) in nets:
            raise InputError(f"{path}: {section} {name} twice")
        segments = wiring_segments(tokens, connections_end(tokens)) if section == "SPECIALNETS" else None
        nets[(section, name)] = (frozenset(connections), wiring, segments, geometry_digest(tokens))
    return components, nets


def geometry_digest(tokens):
    """The wiring's digest without the router's taper marks, which note where a net leaves its
    non-default rule near a pin and do not change a shape."""
    segments = wiring_segments(tokens, connections_end(tokens))
    kept = []
    for segment in segments:
        words, skip = [], False
        for token in segment:
            if skip:
                skip = False
            elif token == "TAPER":
                continue
            elif token == "TAPERRULE":
                skip = True
            else:
                words.append(token)
        kept.append(words)
    return sum(digest(" ".join(segment)) for segment in kept) % (1 << 128)


def special_shape(segment):
    """(layer, shape, [(x, y)], via) of a special wiring segment, or None where it holds more than a path."""
    tokens = segment[1:]
    if len(tokens) < 2:
        return None
    layer, shape, points, via = tokens[0], None, [], None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+ SHAPE":
            shape = tokens[index + 1]
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            coordinates = tokens[index + 1:close]
            if len(coordinates) != 2:
                return None
            last = points[-1] if points else (None, None)
            x = last[0] if coordinates[0] == "*" else int(coordinates[0])
            y = last[1] if coordinates[1] == "*" else int(coordinates[1])
            if x is None or y is None:
                return None
            points.append((x, y))
            index = close + 1
        elif index == len(tokens) - 1 and points:
            via = token
            index += 1
        else:
            return None
    return layer, shape, points, via, int(tokens[1]) if tokens[1].isdigit() else None


def wire_boxes(layer, points, width):
    """The rectangles of a path's pieces, each widened by half the wire's width."""
    half = width / 2
    boxes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def inside(box, boxes):
    layer, x1, y1, x2, y2 = box
    return any(other[0] == layer and other[1] <= x1 and other[2] <= y1 and x2 <= other[3] and y2 <= other[4]
               for other in boxes)


def touches(point, boxes):
    x, y = point
    return any(box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes)


def special_changes(start_nets, final_nets, units):
    """Shield wires and vias added to VSS, and every other change of a special net."""
    grid = []
    for (section, name), (_, _, segments, _) in start_nets.items():
        if section != "SPECIALNETS" or name not in POWER_NETS:
            continue
        for segment in segments:
            shape = special_shape(segment)
            if shape and len(shape[2]) > 1 and shape[4] is not None:
                grid += wire_boxes(shape[0], shape[2], shape[4])

    shields, vias, faults = [], [], []
    names = {name for section, name in list(start_nets) + list(final_nets) if section == "SPECIALNETS"}
    for name in sorted(names):
        start = start_nets.get(("SPECIALNETS", name))
        final = final_nets.get(("SPECIALNETS", name))
        if start is None or final is None:
            faults.append(f"special net {name} {'added' if start is None else 'removed'}")
            continue
        if start[0] != final[0]:
            faults.append(f"special net {name}: connections changed")
        before = {}
        for segment in start[2]:
            key = " ".join(segment)
            before[key] = before.get(key, 0) + 1
        added = []
        for segment in final[2]:
            key = " ".join(segment)
            if before.get(key):
                before[key] -= 1
            else:
                added.append(segment)
        removed = sum(before.values())
        if removed:
            faults.append(f"special net {name}: {removed} segments removed")
        pending = []
        for segment in added:
            shape = special_shape(segment)
            if name != GROUND or shape is None:
                faults.append(f"special net {name}: segment added: {' '.join(segment)[:100]}")
            elif len(shape[2]) > 1 and shape[3] is None and shape[0] in SHIELD_LAYERS and shape[4]:
                boxes = wire_boxes(shape[0], shape[2], shape[4])
                if all(inside(box, grid) for box in boxes):
                    faults.append(f"special net {name}: wire added on the grid's own shapes: {' '.join(segment)[:100]}")
                else:
                    shields.append((shape, boxes))
            elif len(shape[2]) == 1 and shape[3]:
                pending.append((shape, segment))
            else:
                faults.append(f"special net {name}: segment added that is no shield wire: {' '.join(segment)[:100]}")
        # A shield's vias land on a shield wire.
        shield_boxes = [box for _, boxes in shields for box in boxes]
        for shape, segment in pending:
            if touches(shape[2][0], shield_boxes):
                vias.append(shape)
            else:
                faults.append(f"special net {name}: via added off every shield wire: {' '.join(segment)[:100]}")
    return shields, vias, faults


def metal_only(arguments):
    classes, class_note = read_classes(arguments.net_classes)
    start_components, start_nets = read_whole(arguments.start)
    final_components, final_nets = read_whole(arguments.final)
    with open(arguments.start) as text:
        units = next((int(line.split()[3]) for line in text if line.startswith("UNITS DISTANCE MICRONS")), None)
    if not units:
        raise InputError(f"{arguments.start}: no UNITS DISTANCE MICRONS")

    # components
    misses = []
    component_faults = []
    for name in sorted(set(start_components) | set(final_components)):
        before, after = start_components.get(name), final_components.get(name)
        if before is None:
            component_faults.append(f"{name} ({after[0]}) added")
        elif after is None:
            component_faults.append(f"{name} ({before[0]}) removed")
        elif before != after:
            component_faults.append(f"{name}: {before[0]} {before[1]} became {after[0]} {after[1]}")

    # special nets
    shields, vias, special_faults = special_changes(start_nets, final_nets, units)

    # nets
    rows = []
    marks_only = set()
    net_faults = []
    spares_on_nets = {}
    new_spare_pins = set()
    names = {name for section, name in list(start_nets) + list(final_nets) if section == "NETS"}
    for name in sorted(names):
        start = start_nets.get(("NETS", name))
        final = final_nets.get(("NETS", name))
        if start and final and start[:2] == final[:2]:
            continue
        if start is None:
            change = "added"
        elif final is None:
            change = "removed"
        elif start[0] != final[0]:
            change = "connections"
        else:
            change = "wiring"
        gained = (final[0] if final else frozenset()) - (start[0] if start else frozenset())
        lost = (start[0] if start else frozenset()) - (final[0] if final else frozenset())
        for instance, pin in gained:
            if SPARE_NAME.match(instance):
                new_spare_pins.add(instance)
        for instance, _ in final[0] if final else ():
            if SPARE_NAME.match(instance):
                spares_on_nets.setdefault(name, set()).add(instance)

        tie = TIE_NET.match(name)
        listed = classes.get(name)
        if listed:
            kind = listed[0]
            label = CLASSES[kind]
            if change != "wiring" and kind not in RECONNECTED:
                net_faults.append(f"{name}: {CHANGES[change]}, but classed {label}, not hold or split")
        elif tie and lost and not gained and all(instance.startswith(f"spare_{tie.group(1)}_") for instance, _ in lost):
            # A spare taken into use leaves its cluster's tie net.
            label = TIE
        elif change == "wiring":
            label = BESIDE
        else:
            label = "unclassed"
            net_faults.append(f"{name}: {CHANGES[change]} and no hold or split class in the class file")
        if change == "wiring" and start[3] == final[3]:
            marks_only.add(name)
        rows.append((name, label, change, listed[1] if listed else []))

    changed = {name for name, *_ in rows}
    unchanged = sorted(set(classes) - changed)
    for name in sorted(classes):
        for spare in classes[name][1]:
            if not SPARE_NAME.match(spare):
                net_faults.append(f"{name}: {spare} is listed as a spare cell but is none")
            elif spare not in spares_on_nets.get(name, set()):
                net_faults.append(f"{name}: spare {spare} is listed but not on the net")
    listed_spares = {spare for _, spares in classes.values() for spare in spares}
    for spare in sorted(new_spare_pins - listed_spares):
        net_faults.append(f"spare {spare} joins a net, but the class file names it on none")

    # report
    print(f"Final {arguments.final} against start {arguments.start}, metal and via layers only")
    print(class_note)
    print()
    print(f"{'components':<34} {'count':>8}")
    print(f"{'in the start':<34} {len(start_components):>8}")
    print(f"{'in the final':<34} {len(final_components):>8}")
    print(f"{'added, removed or changed':<34} {len(component_faults):>8}")
    print()
    # A shield is a new VSS wire on Metal1 to Metal5 that is not wholly inside a shape of the start's
    # power grid, and a new VSS via is a shield's when it lands on such a wire.
    length = {}
    for shape, boxes in shields:
        points = shape[2]
        length[shape[0]] = length.get(shape[0], 0) + sum(abs(x2 - x1) + abs(y2 - y1)
                                                         for (x1, y1), (x2, y2) in zip(points, points[1:]))
    print(f"{'special nets':<34} {'count':>8}")
    print(f"{'VSS shield wires added':<34} {len(shields):>8}")
    for layer in sorted(length):
        print(f"{'  ' + layer + ' um':<34} {length[layer] / units:>8.1f}")
    print(f"{'VSS shield vias added':<34} {len(vias):>8}")
    print(f"{'other changes':<34} {len(special_faults):>8}")
    print()
    counts = {}
    for _, label, _, _ in rows:
        counts[label] = counts.get(label, 0) + 1
    print(f"{'changed nets by class':<34} {'count':>8}")
    for label in list(CLASSES.values()) + [TIE, BESIDE, "unclassed"]:
        print(f"{label:<34} {counts.get(label, 0):>8}")
    print(f"{'classed but unchanged':<34} {len(unchanged):>8}")
    print()
    for name, label, change, spares in rows:
        print(f"NET {name} {label.replace(' ', '_')} {change}" + (f" {' '.join(spares)}" if spares else ""))
    for shape, _ in shields:
        print(f"SHIELD VSS {shape[0]} " + " ".join(f"({x / units:g} {y / units:g})" for x, y in shape[2]))
    for name in unchanged:
        print(f"UNCHANGED {name}: classed {CLASSES[classes[name][0]]} but routed and connected as in the start")
    for name in sorted(marks_only):
        print(f"MARKS {name}: only the router's taper marks changed, every shape is as in the start")
    print(f"FIGURE def_changed_nets {len(rows)}")
    print(f"FIGURE def_changed_nets_shapes {len(rows) - len(marks_only)}")
    for label in list(CLASSES.values()) + [TIE, BESIDE]:
        print(f"FIGURE def_changed_nets_{label.replace(' ', '_')} {counts.get(label, 0)}")
    print(f"FIGURE def_shield_wires {len(shields)}")

    titles = [(component_faults, "components added, removed or changed"),
              (special_faults, "special net changes that are no shield"), (net_faults, "net faults")]
    count = sum(len(faults) for faults, _ in titles)
    for faults, title in titles:
        if faults:
            shown = "; ".join(faults[:SHOWN]) + (f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
            misses.append(f"{len(faults)} {title}: {shown}")
    if arguments.signoff_report:
        with open(arguments.signoff_report) as text:
            rerouted = json.load(text)["figures"]["nets_rerouted"]
        print(f"sign-off nets_rerouted {rerouted} in {arguments.signoff_report}")
        # A net whose record changed only by taper marks may or may not count as rerouted.
        if not len(rows) - len(marks_only) <= rerouted <= len(rows):
            misses.append(f"the sign-off counts {rerouted} rerouted nets, this comparison "
                          f"{len(rows) - len(marks_only)} with changed shapes and {len(rows)} changed records")
            count += 1
    else:
        print("sign-off nets_rerouted not compared: no report given")
    for text in misses:
        print("MISS", text)
    if misses:
        print(f"def compare: FAIL, {count} faults")
        return 1
    print(f"def compare: PASS, components and special nets kept but for {len(shields)} shield wires, "
          f"{len(rows)} changed nets classed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the released layout's final DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--repair-list", help="the ECO's repair cells, one instance a line")
    parser.add_argument("--signoff-report", help="the ECO's sign-off report.json, whose nets_rerouted must match")
    parser.add_argument("--metal-only", action="store_true",
                        help="a change in metal and via layers only: every component kept, "
                             "shields the only new power wires")
    parser.add_argument("--net-classes", metavar="FILE",
                        help="with --metal-only, the changed nets: NET CLASS [SPARE ...] a line")
    arguments = parser.parse_args()
    if arguments.metal_only:
        if arguments.repair_list:
            parser.error("--metal-only adds no cell, so it takes no repair list")
        return metal_only(arguments)
    if arguments.net_classes:
        parser.error("--net-classes goes with --metal-only")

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
