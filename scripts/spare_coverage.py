#!/usr/bin/env python3
"""Distance from every logic cell, SRAM pin edge and clock domain's registers to its nearest spare cluster,
or with --by-kind to the nearest unused spare of each kind."""

import argparse
import math
import os
import re
import sys

import numpy as np

from lef_views import read_lef
from spare_cells import CELL_OF_KIND, GATE_KIND, SPARE_NAME, cluster_kinds, cluster_mix

RADIUS = 100.0
EDGE_STEP = 5.0
BIN_UM = 10.0
CLOCK_PORTS = ("clk_core", "clk_pkt", "clk_ref", "clk_ring")
TEST_MODE_PORT = "test_mode"


# registers, and the cells that a clock passes through
REGISTER = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_MUX = re.compile(r"sg13g2_mux2_")


def lef_paths():
    stdcell = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
    return [stdcell, sram]


def read_pins(paths):
    """Return {macro: {pin: direction}}, {macro: [signal pin boxes]} in um, and the cells without logic."""
    directions, boxes, physical = {}, {}, set()
    macro = pin = use = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro], boxes[macro] = {}, []
                elif macro and not pin and words[:1] == ["CLASS"]:
                    if words[1] == "ENDCAP" or words[2:3] in (["SPACER"], ["ANTENNACELL"], ["WELLTAP"]):
                        physical.add(macro)
                elif macro and words[:1] == ["PIN"]:
                    pin, use = words[1], "SIGNAL"
                elif macro and words[:1] == ["OBS"]:
                    pin = None
                elif pin and words[:1] == ["DIRECTION"]:
                    directions[macro][pin] = words[1]
                elif pin and words[:1] == ["USE"]:
                    use = words[1]
                elif pin and words[:1] == ["RECT"] and use == "SIGNAL":
                    boxes[macro].append(tuple(float(value) for value in words[1:5]))
                elif words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = pin = None
    return directions, boxes, physical


def read_layout(path):
    """Placed components and net terminals of a DEF, coordinates in um."""
    components, nets = {}, {}
    dbu = None
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = int(match.group(1))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                    statement = None
                continue
            if line.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                if not match:
                    raise ValueError(f"component not placed or not read: {statement.strip()[:80]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
                statement = ""

            # Terminals come before the first option; the wiring after it is skipped.
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    statement = line
                    name = line.split()[1]
                elif statement is None:
                    continue
                else:
                    statement += line
                head = re.split(r"\s\+\s|;", statement, maxsplit=1)
                if len(head) == 2 or statement.rstrip().endswith(";"):
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                    statement = None
    if dbu is None or not components or not nets:
        raise ValueError(f"no units, components or nets in {path}")
    return components, nets


def centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def place_point(component, sizes, px, py):
    """A point of a macro's own frame, placed with the component's orientation."""
    master, x, y, orient = component
    width, height = sizes[master]
    # The floorplan only flips the SRAMs, so a rotated one stops the measurement.
    flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
    if orient not in flips:
        raise ValueError(f"macro orientation {orient} is not handled")
    return x + flips[orient][0], y + flips[orient][1]


class Connectivity:
    """Drivers and sinks of each net, and the clock port behind a net in functional mode."""

    def __init__(self, components, nets, directions):
        self.components = components
        self.nets = nets
        self.net_of = {}
        self.driver = {}
        for net, terminals in nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if pin in CLOCK_PORTS or pin == TEST_MODE_PORT:
                        self.driver[net] = (instance, pin)
                    continue
                master = components.get(instance, (None,))[0]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        self.sources = {}

    def loads(self, net):
        return len(self.nets[net]) - (1 if net in self.driver else 0)

    def static_level(self, net):
        """Value of a select net in functional mode, with test_mode low, or None."""
        inverted = False
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance == "PIN":
                return int(inverted) if pin == TEST_MODE_PORT else None
            master = self.components.get(instance, ("",))[0]
            if not CLOCK_BUFFER.match(master):
                return None
            inverted ^= master.startswith("sg13g2_inv")
            net = self.net_of.get((instance, "A"))
        return None

    def source(self, net):
        """(clock port, gated) of a clock net in functional mode, or None where it ends elsewhere."""
        if net in self.sources:
            return self.sources[net]
        self.sources[net] = None
        result = None
        instance, pin = self.driver.get(net, (None, None))
        master = self.components.get(instance, ("",))[0]
        if instance == "PIN":
            result = (pin, False) if pin in CLOCK_PORTS else None
        elif CLOCK_BUFFER.match(master):
            result = self.source(self.net_of.get((instance, "A")))
        elif CLOCK_GATE.match(master):
            upstream = self.source(self.net_of.get((instance, "CLK")))
            result = (upstream[0], True) if upstream else None
        elif CLOCK_MUX.match(master):
            level = self.static_level(self.net_of.get((instance, "S")))
            if level is not None:
                result = self.source(self.net_of.get((instance, "A1" if level else "A0")))
        self.sources[net] = result
        return result


def read_design(layout):
    paths = lef_paths()
    sizes, _, blocks = read_lef(paths)
    directions, pin_boxes, physical = read_pins(paths)
    components, nets = read_layout(layout)
    unknown = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(unknown[:5])}")
    return {"sizes": sizes, "physical": physical, "blocks": blocks, "directions": directions,
            "pin_boxes": pin_boxes, "components": components, "nets": nets,
            "connectivity": Connectivity(components, nets, directions)}


def clusters_of(design):
    """{cluster: [spare instance names]}; a spare_ name outside the naming rule is an error."""
    clusters = {}
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise ValueError(f"spare instance {name} does not follow spare_<cluster>_<kind><n>")
        clusters.setdefault(match.group(1), []).append(name)
    return clusters


def register_domains(design):
    """{register: clock port} of every placed non-spare register, and the registers left untraced."""
    domains, untraced = {}, []
    connectivity = design["connectivity"]
    for name, component in design["components"].items():
        if not REGISTER.match(component[0]) or name.startswith("spare_"):
            continue
        source = connectivity.source(connectivity.net_of.get((name, "CLK")))
        if source:
            domains[name] = source[0]
        else:
            untraced.append(name)
    return domains, untraced


def clock_roots(design):
    """{clock port: net} of the output of each functional clock's mux, where its tree starts."""
    components = design["components"]
    connectivity = design["connectivity"]
    roots = {}
    for port in CLOCK_PORTS:
        net = connectivity.net_of.get(("PIN", port))
        muxes = [instance for instance, pin in design["nets"].get(net, [])
                 if instance in components and CLOCK_MUX.match(components[instance][0]) and pin in ("A0", "A1")]
        if len(muxes) != 1:
            raise ValueError(f"{port} enters {len(muxes)} clock muxes, not one")
        root = connectivity.net_of.get((muxes[0], "X"))
        if not root or connectivity.source(root) != (port, False):
            raise ValueError(f"the output of {muxes[0]} does not carry {port} with test_mode low")
        roots[port] = root
    return roots


def region_domain(point, registers, radius=RADIUS):
    """The domain of most registers within radius of a point, or of the nearest register.

    registers is a pair of arrays: register centres (n x 2) and their clock ports (n)."""
    centres, ports = registers
    distance = np.hypot(centres[:, 0] - point[0], centres[:, 1] - point[1])
    near = ports[distance <= radius]
    if not len(near):
        return str(ports[int(np.argmin(distance))]), 0
    names, counts = np.unique(near, return_counts=True)
    return str(names[int(np.argmax(counts))]), int(counts.max())


def register_points(design, domains):
    components, sizes = design["components"], design["sizes"]
    names = sorted(domains)
    centres = np.array([centre(components[name], sizes) for name in names]).reshape(-1, 2)
    return centres, np.array([domains[name] for name in names])


def pin_edge_points(design, name):
    """Points every EDGE_STEP um along the macro's side that holds its signal pins."""
    component = design["components"][name]
    master = component[0]
    width, height = design["sizes"][master]
    boxes = design["pin_boxes"][master]
    if not boxes:
        raise ValueError(f"no signal pins in the LEF of {master}")
    sides = {
        "south": [box for box in boxes if box[1] <= 0.0],
        "north": [box for box in boxes if box[3] >= height],
        "west": [box for box in boxes if box[0] <= 0.0],
        "east": [box for box in boxes if box[2] >= width],
    }
    side = max(sides, key=lambda key: len(sides[key]))
    along = [value for box in sides[side] for value in ((box[0], box[2]) if side in ("south", "north") else (box[1], box[3]))]
    start, end = min(along), max(along)
    steps = max(1, math.ceil((end - start) / EDGE_STEP))
    points = []
    for step in range(steps + 1):
        position = start + (end - start) * step / steps
        local = {"south": (position, 0.0), "north": (position, height),
                 "west": (0.0, position), "east": (width, position)}[side]
        points.append(place_point(component, design["sizes"], *local))
    return points


def nearest(point, centres):
    best, best_cluster = math.inf, None
    x, y = point
    for cluster, (cx, cy) in centres.items():
        distance = (x - cx) ** 2 + (y - cy) ** 2
        if distance < best:
            best, best_cluster = distance, cluster
    return math.sqrt(best), best_cluster


def lattice_count(points, radius, offsets=8):
    """Fewest cells of a hexagonal lattice of circumradius radius that hold all points, over shifts."""
    pitch_x, pitch_y = math.sqrt(3) * radius, 3.0 * radius
    best = None
    for step_x in range(offsets):
        for step_y in range(offsets):
            shift_x, shift_y = pitch_x * step_x / offsets, pitch_y * step_y / offsets
            cells = set()
            for x, y in points:
                # axial coordinates of pointy-top hexagons, rounded in cube coordinates
                x, y = x + shift_x, y + shift_y
                q = (math.sqrt(3) / 3 * x - y / 3) / radius
                r = 2 / 3 * y / radius
                cube = [q, r, -q - r]
                rounded = [round(value) for value in cube]
                errors = [abs(rounded[index] - cube[index]) for index in range(3)]
                if errors[0] > errors[1] and errors[0] > errors[2]:
                    rounded[0] = -rounded[1] - rounded[2]
                elif errors[1] > errors[2]:
                    rounded[1] = -rounded[0] - rounded[2]
                cells.add((rounded[0], rounded[1]))
            best = len(cells) if best is None else min(best, len(cells))
    return best, offsets * offsets


def plain(name):
    return name.replace("\\", "")


def coverage_targets(design):
    """Targets as (group, name, point): logic cells, SRAM pin edges and the registers by domain."""
    components = design["components"]
    sizes = design["sizes"]
    targets = []
    logic = 0
    for name, component in components.items():
        master = component[0]
        if master in design["physical"] or master in design["blocks"] or name.startswith("spare_"):
            continue
        logic += 1
        targets.append(("logic cells", name, centre(component, sizes)))
    srams = sorted(name for name, component in components.items() if component[0] in design["blocks"])
    for name in srams:
        for x, y in pin_edge_points(design, name):
            targets.append((f"pin edge {name}", f"({x:.1f}, {y:.1f})", (x, y)))
    domains, untraced = register_domains(design)
    for name, port in domains.items():
        targets.append((f"domain {port}", name, centre(components[name], sizes)))
    return targets, logic, srams, domains, untraced


def clock_driver(design, net):
    """The cell and pin that drive a clock net, traced back through the tree's buffers."""
    connectivity = design["connectivity"]
    for _ in range(64):
        instance, pin = connectivity.driver.get(net, (None, None))
        if instance is None or instance == "PIN" or not CLOCK_BUFFER.match(design["components"][instance][0]):
            return instance, pin
        net = connectivity.net_of.get((instance, "A"))
    return None, None


def clock_loads(design, net):
    """The pins that a clock net reaches, through the tree's buffers."""
    components = design["components"]
    connectivity = design["connectivity"]
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" or connectivity.driver.get(net) == (instance, pin):
                continue
            if CLOCK_BUFFER.match(components[instance][0]):
                pending += [connectivity.net_of[(instance, output)] for output in ("X", "Y")
                            if (instance, output) in connectivity.net_of]
            else:
                found.append((instance, pin))
    return found


# spare use
# A spare is unused while every input sits on its own cluster's tie nets and no output drives
# anything. A tie cell is unused while its output drives its own cluster's tie net alone. A spare
# clock gate is unused while its enables are tied low, its clock comes from a domain's ungated
# tree (or its tie-low net) and its output clocks its own cluster's flops alone, which may take
# their clock from it.
def spare_use(design):
    """{spare: reason} of every spare that the layout uses; the others are free."""
    connectivity = design["connectivity"]
    nets = design["nets"]
    used = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
        own_tie = {"tielo": f"spare_{cluster}_lo", "tiehi": f"spare_{cluster}_hi"}.get(kind)
        gated = f"spare_{cluster}_gclk"
        for pin, direction in sorted(design["directions"][component[0]].items()):
            net = connectivity.net_of.get((name, pin))
            if kind == GATE_KIND and direction == "INPUT":
                if pin == "CLK":
                    source = connectivity.source(net) if net else None
                    if net != f"spare_{cluster}_lo" and (not source or source[1]):
                        used[name] = f"CLK on {plain(net) if net else 'no net'}, no ungated clock"
                elif net != f"spare_{cluster}_lo":
                    used[name] = f"{pin} on {plain(net) if net else 'no net'}"
            elif kind == GATE_KIND and direction == "OUTPUT":
                strangers = [f"{instance}/{load}" for instance, load in (clock_loads(design, net) if net else [])
                             if not (load == "CLK" and instance.startswith(f"spare_{cluster}_dff"))]
                if net and (net != gated or strangers):
                    used[name] = f"{pin} drives {plain(net)}"
            elif direction == "INPUT" and kind == "dff" and pin == "CLK" and net and \
                    clock_driver(design, net) == (f"spare_{cluster}_{GATE_KIND}0", "GCLK"):
                continue
            elif direction == "INPUT" and net not in ties:
                used[name] = f"{pin} on {plain(net) if net else 'no net'}"
            elif direction == "OUTPUT" and own_tie:
                strangers = [instance for instance, _ in nets.get(net, [])
                             if not instance.startswith(f"spare_{cluster}_")]
                if net != own_tie or strangers:
                    used[name] = f"{pin} drives {plain(net) if net else 'no net'}"
            elif direction == "OUTPUT" and net and len(nets[net]) > 1:
                used[name] = f"{pin} drives {plain(net)}"
            if name in used:
                break
    return used


def free_spares(design, kind, used):
    """{spare: centre} of the unused spares of one kind."""
    found = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match and match.group(2) == kind and name not in used:
            found[name] = centre(component, design["sizes"])
    return found


def nearest_two(points, sources, chunk=8192):
    """Per point, the distance to the nearest source, its index, and the distance to the second."""
    count = len(points)
    first = np.full(count, np.inf)
    second = np.full(count, np.inf)
    owner = np.full(count, -1)
    if not len(sources):
        return first, owner, second
    for low in range(0, count, chunk):
        block = points[low:low + chunk]
        distance = np.sqrt(((block[:, None, :] - sources[None, :, :]) ** 2).sum(axis=2))
        if distance.shape[1] > 1:
            order = np.argpartition(distance, 1, axis=1)[:, :2]
            rows = np.arange(len(block))
            pair = distance[rows[:, None], order]
            swap = pair[:, 1] < pair[:, 0]
            order[swap] = order[swap][:, ::-1]
            first[low:low + chunk] = distance[rows, order[:, 0]]
            second[low:low + chunk] = distance[rows, order[:, 1]]
            owner[low:low + chunk] = order[:, 0]
        else:
            first[low:low + chunk] = distance[:, 0]
            owner[low:low + chunk] = 0
    return first, owner, second


def bins_of(points):
    return {(int(x // BIN_UM), int(y // BIN_UM)) for x, y in points}


def regions_of(bins):
    """Bins merged into groups that touch at a side or corner, each as (x1, y1, x2, y2) in um and its bin count."""
    left = set(bins)
    regions = []
    while left:
        stack = [left.pop()]
        members = []
        while stack:
            bx, by = stack.pop()
            members.append((bx, by))
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)):
                neighbour = (bx + step[0], by + step[1])
                if neighbour in left:
                    left.remove(neighbour)
                    stack.append(neighbour)
        xs = [bx for bx, _ in members]
        ys = [by for _, by in members]
        regions.append((min(xs) * BIN_UM, min(ys) * BIN_UM, (max(xs) + 1) * BIN_UM, (max(ys) + 1) * BIN_UM,
                        len(members)))
    return sorted(regions)


def read_allowances(path):
    """[(kind, x1, y1, x2, y2, reason)] of the regions that a kind may lose; every line gives a reason."""
    allowances = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 6 or (words[0] not in cluster_kinds(True) and words[0] != "*"):
                raise ValueError(f"{path} line {number}: want KIND X1 Y1 X2 Y2 REASON, got: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            allowances.append((words[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), " ".join(words[5:])))
    return allowances


def allowed(kind, bin_xy, allowances):
    x, y = (bin_xy[0] + 0.5) * BIN_UM, (bin_xy[1] + 0.5) * BIN_UM
    for index, (who, x1, y1, x2, y2, _) in enumerate(allowances):
        if who in (kind, "*") and x1 <= x <= x2 and y1 <= y <= y2:
            return index
    return None


def measure_by_kind(layout, radius, kinds):
    """Per kind: spares, used, worst distance and where, and the bins holding a target beyond radius."""
    design = read_design(layout)
    targets, _, _, _, untraced = coverage_targets(design)
    if untraced:
        raise ValueError(f"{len(untraced)} registers of {layout} not traced to a clock port")
    points = np.array([point for _, _, point in targets])
    used = spare_use(design)
    results = {}
    for kind in kinds:
        sources = free_spares(design, kind, used)
        total = sum(1 for name in design["components"]
                    if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == kind)
        if not total:
            raise ValueError(f"no {kind} spare in {layout}")
        first, _, _ = nearest_two(points, np.array(list(sources.values())).reshape(-1, 2))
        index = int(np.argmax(first))
        beyond = bins_of(points[first > radius])
        results[kind] = {"spares": total, "used": total - len(sources), "worst": float(first[index]),
                         "at": tuple(points[index]), "beyond": beyond}
    return results, len(targets), used


def by_kind(arguments):
    radius = arguments.radius
    kinds = cluster_kinds(arguments.gates)
    allowances = read_allowances(arguments.allowances) if arguments.allowances else []
    layouts = [("before", arguments.layout)] + ([("after", arguments.after)] if arguments.after else [])
    measured = {}
    for label, layout in layouts:
        results, count, used = measure_by_kind(layout, radius, kinds)
        measured[label] = results
        print(f"{label}: {layout}, {count} targets, {len(used)} spares used")
        for name in sorted(used):
            print(f"  used {name}: {used[name]}")

    heading = f"{'kind':<6} {'cell':<16}"
    for label, _ in layouts:
        heading += f" {label + ' free':>12} {'worst um':>9} {'bins out':>9}"
    print()
    print(heading)
    for kind in kinds:
        row = f"{kind:<6} {CELL_OF_KIND[kind]:<16}"
        for label, _ in layouts:
            result = measured[label][kind]
            free = result["spares"] - result["used"]
            row += f" {free:>7}/{result['spares']:<4} {result['worst']:>9.1f} {len(result['beyond']):>9}"
        print(row)
    for label, _ in layouts:
        prefix = "" if label == "before" else "after_"
        for kind in kinds:
            print(f"FIGURE spare_kind_{prefix}worst_um_{kind} {measured[label][kind]['worst']:.1f}")

    # regions beyond the radius, and those lost between the layouts
    misses, used_allowances = [], set()
    for label, _ in layouts:
        for kind in kinds:
            for x1, y1, x2, y2, count in regions_of(measured[label][kind]["beyond"]):
                print(f"BEYOND {label} {kind}: ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}) um, {count} bins")
    # A single layout is measured only; the check is the comparison of two.
    if not arguments.after:
        bins = sum(len(result["beyond"]) for result in measured["before"].values())
        print(f"spare coverage by kind: measured, {bins} bins of a kind beyond {radius:g} um, "
              f"judged only against a later layout (--after)")
        return 0
    lost_total = 0
    for kind in kinds:
        lost = measured["after"][kind]["beyond"] - measured["before"][kind]["beyond"]
        lost_total += len(lost)
        for x1, y1, x2, y2, count in regions_of(lost):
            print(f"LOST {kind}: ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}) um, {count} bins")
        for bin_xy in sorted(lost):
            index = allowed(kind, bin_xy, allowances)
            if index is None:
                misses.append((kind, bin_xy))
            else:
                used_allowances.add(index)
    print(f"FIGURE spare_kind_lost_bins {lost_total}")
    for index, (kind, x1, y1, x2, y2, reason) in enumerate(allowances):
        state = "applies" if index in used_allowances else "not needed"
        print(f"ALLOWED {kind} ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um, {state}: {reason}")

    for kind in kinds:
        bins = [bin_xy for who, bin_xy in misses if who == kind]
        if bins:
            shown = ", ".join(f"({bx * BIN_UM:.0f}, {by * BIN_UM:.0f})" for bx, by in bins[:5])
            print(f"MISS {kind}: {len(bins)} bins no longer reached within {radius:g} um and not allowed, "
                  f"first at {shown}")
    if misses:
        print(f"spare coverage by kind: FAIL, {len(misses)} bins lost beyond {radius:g} um without an allowance")
        return 1
    print(f"spare coverage by kind: PASS, no bin lost beyond {radius:g} um without an allowance")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--radius", type=float, default=RADIUS, help="largest distance in um")
    parser.add_argument("--gates", action="store_true", help="every cluster holds a spare clock gate")
    parser.add_argument("--lattice", type=float, metavar="RADIUS",
                        help="count the cells of a hexagonal lattice that hold the targets, clusters unused")
    parser.add_argument("--by-kind", action="store_true",
                        help="distance from every target to the nearest unused spare of each kind")
    parser.add_argument("--after", metavar="DEF",
                        help="with --by-kind, the layout after an ECO, judged against the first")
    parser.add_argument("--allowances", metavar="FILE",
                        help="with --by-kind, regions that a kind may lose: KIND X1 Y1 X2 Y2 REASON a line, in um")
    args = parser.parse_args()
    if (args.after or args.allowances) and not args.by_kind:
        parser.error("--after and --allowances go with --by-kind")
    if args.by_kind:
        return by_kind(args)

    design = read_design(args.layout)
    components = design["components"]
    sizes = design["sizes"]

    # targets: logic cells, SRAM pin edges, registers by domain
    targets, logic, srams, domains, untraced = coverage_targets(design)
    if untraced:
        print(f"spare coverage: FAIL, {len(untraced)} registers not traced to a clock port, "
              f"first {plain(untraced[0])}")
        return 1
    counts = {}
    for port in domains.values():
        counts[port] = counts.get(port, 0) + 1
    missing = [port for port in CLOCK_PORTS if port not in counts]
    if missing:
        print(f"spare coverage: FAIL, no register of {', '.join(missing)} found")
        return 1
    print(f"{logic} logic cells, {len(srams)} SRAMs every {EDGE_STEP:g} um of pin edge, "
          f"{len(domains)} registers in {len(counts)} domains")

    if args.lattice:
        points = [point for key, _, point in targets if not key.startswith("domain")]
        count, shifts = lattice_count(points, args.lattice)
        print(f"FIGURE spare_lattice_clusters {count}")
        print(f"spare coverage: a hexagonal lattice of {args.lattice:g} um needs {count} clusters "
              f"to hold every target (fewest of {shifts} shifts)")
        return 0

    # clusters
    clusters = clusters_of(design)
    if not clusters:
        print(f"spare coverage: FAIL, no spare cluster in {os.path.basename(args.layout)}")
        return 1
    # Only a cluster that holds the whole mix, no more and no less, counts toward coverage.
    wanted = {}
    for kind, _, count in cluster_mix(args.gates):
        wanted[kind] = count
    incomplete = {}
    for cluster, names in clusters.items():
        held = {}
        for name in names:
            kind = SPARE_NAME.match(name).group(2)
            held[kind] = held.get(kind, 0) + 1
        if held != wanted:
            differences = [f"{kind} {held.get(kind, 0)} of {wanted.get(kind, 0)}"
                           for kind in sorted(set(held) | set(wanted)) if held.get(kind, 0) != wanted.get(kind, 0)]
            incomplete[cluster] = ", ".join(differences)
    centres = {}
    for cluster, names in clusters.items():
        if cluster in incomplete:
            continue
        points = [centre(components[name], sizes) for name in names]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spare_cells = sum(len(names) for names in clusters.values())
    print(f"{len(clusters)} clusters, {spare_cells} spare cells"
          f"{', each with a spare clock gate' if args.gates else ''}")
    for cluster in sorted(incomplete)[:20]:
        print(f"MISS cluster {cluster} is incomplete: {incomplete[cluster]}")
    if not centres:
        print(f"spare coverage: FAIL, no complete spare cluster in {os.path.basename(args.layout)}")
        return 1

    # distances
    worst = {}
    misses = []
    for key, target, point in targets:
        distance, cluster = nearest(point, centres)
        for group in (key, "all targets"):
            if distance > worst.get(group, (-1.0,))[0]:
                worst[group] = (distance, target, cluster)
        if distance > args.radius:
            misses.append((distance, key, target, cluster))

    print(f"{'target':<52} {'worst (um)':>10}  cluster  at")
    keys = (["all targets", "logic cells"] + [f"pin edge {name}" for name in srams]
            + [f"domain {port}" for port in CLOCK_PORTS])
    for key in keys:
        distance, target, cluster = worst[key]
        print(f"{plain(key):<52} {distance:>10.1f}  {cluster:<7}  {plain(target)}")
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_cells {spare_cells}")
    print(f"FIGURE spare_coverage_worst_um {worst['all targets'][0]:.1f}")
    for distance, key, target, cluster in sorted(misses, reverse=True)[:20]:
        print(f"MISS {plain(key)}: {plain(target)} {distance:.1f} um from cluster {cluster}")
    if misses or incomplete:
        print(f"spare coverage: FAIL, {len(misses)} targets beyond {args.radius:g} um of a complete cluster, "
              f"{len(incomplete)} incomplete clusters")
        return 1
    print(f"spare coverage: PASS, every target within {args.radius:g} um of a complete cluster")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"spare coverage: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
