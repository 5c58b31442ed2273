#!/usr/bin/env python3
"""Tables of the integration notes from the hand-off views: port timing, clock insertion, reference pins and pins."""

import argparse
import json
import os
import re
import sys
import textwrap

import functional_margin
from scan_flush import CHAINS, IS_BUFFER, IS_INVERTER, OUTPUT_PINS, read_netlist

CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}

# Conditions at which the Liberty tables are read: transition on clock and data pins, and the
# functional SDC's load on every output.
TRANSITION_NS = 0.1
LOAD_PF = 0.02

# Port budgets as the functional SDC sets them: clock, period, and the input or output delay
# window at the pin (-min, -max), all in ns.
INTERFACES = (
    ("s_axis_tdata, tvalid, tlast", ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast"), "clk_pkt", 10.0, "in", 0.5, 4.0),
    ("s_axis_tready", ("s_axis_tready",), "clk_pkt", 10.0, "out", -0.5, 6.0),
    ("m_axis_tdata, tuser, tvalid", ("m_axis_tdata", "m_axis_tuser", "m_axis_tvalid"), "clk_core", 8.695, "out", -0.3, 4.35),
    ("ring_data_in, ring_frame_in", ("ring_data_in", "ring_frame_in"), "clk_ring", 40.0, "in", 0.0, 18.0),
    ("ring_data_out, ring_frame_out", ("ring_data_out", "ring_frame_out"), "clk_ring", 40.0, "out", 0.0, 18.0),
)
CLOCKS = ("clk_core", "clk_pkt", "clk_ref", "clk_ring")

# Test modes: the models of each at slow and fast unless given, and the port budgets on scan_clk
# (40 ns) as the shift and capture SDCs set them. Scan ports count from the edge at the scan_clk
# pin, functional ports from the registers' mean arrival, so their budget at the pin moves with the
# corner.
TEST_MODES = ("shift", "capture")
TEST_CORNERS = ("slow", "fast")
SCAN_PERIOD = 40.0
TEST_INTERFACES = (
    ("s_axis_tdata, tvalid, tlast", ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast"), "in", "mean", 0.0, 20.0),
    ("ring_data_in, ring_frame_in", ("ring_data_in", "ring_frame_in"), "in", "mean", 0.0, 20.0),
    ("scan_in", ("scan_in",), "in", "pin", 0.0, 10.0),
    ("s_axis_tready", ("s_axis_tready",), "out", "mean", 0.0, 20.0),
    ("m_axis_tdata, tuser, tvalid", ("m_axis_tdata", "m_axis_tuser", "m_axis_tvalid"), "out", "mean", 0.0, 20.0),
    ("ring_data_out, ring_frame_out", ("ring_data_out", "ring_frame_out"), "out", "mean", 0.0, 20.0),
    ("scan_out", ("scan_out",), "out", "pin", 0.0, 10.0),
)

# pins by interface, in the order of the table
PIN_GROUPS = (
    ("ingress", ("clk_pkt", "rst_pkt_n", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready", "s_axis_tdata")),
    ("egress", ("m_axis_tvalid", "m_axis_tuser", "m_axis_tdata")),
    ("core clock and reset", ("clk_core", "rst_core_n")),
    ("reference", ("clk_ref", "rst_ref_n", "pps")),
    ("register ring", ("clk_ring", "rst_ring_n", "ring_frame_in", "ring_data_in", "ring_frame_out", "ring_data_out")),
    ("test", ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out")),
)


class InputError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.+\-\[\]!\']+)|([(){}:;,])', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"Liberty: cannot read at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2) is not None:
            yield ("word", match.group(2))
        elif match.group(3) is not None:
            yield (match.group(3), match.group(3))


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments, self.attributes, self.groups = kind, arguments, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as text:
        stream = list(tokens(text.read()))
    position = 0

    def statement(parent):
        nonlocal position
        kind, name = stream[position]
        if kind != "word":
            raise InputError(f"{path}: unexpected {name!r}")
        position += 1
        if stream[position][0] == ":":
            value = stream[position + 1][1]
            position += 2
            if stream[position][0] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if stream[position][0] != "(":
            raise InputError(f"{path}: unexpected {stream[position][1]!r} after {name}")
        position += 1
        arguments = []
        while stream[position][0] != ")":
            if stream[position][0] != ",":
                arguments.append(stream[position][1])
            position += 1
        position += 1
        if stream[position][0] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position][0] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if stream[position][0] == ";":
                position += 1
            parent.attributes[name] = arguments

    top = Group("file", [])
    while position < len(stream):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(libraries[0].children("cell")) != 1:
        raise InputError(f"{path}: expected one library with one cell")
    return libraries[0]


def numbers(value):
    return [float(item) for item in ",".join(value if isinstance(value, list) else [value]).split(",") if item.strip()]


def interpolate(axis, point):
    """Return the two indices around point on axis and the weight of the second, clamped to the axis."""
    if len(axis) == 1:
        return 0, 0, 0.0
    point = min(max(point, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if point <= axis[index + 1]:
            return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, len(axis) - 1, 1.0


def lookup(table, templates, conditions):
    """Value of a table at the conditions, a dict from Liberty variable name to value."""
    if table.arguments == ["scalar"]:
        return numbers(table.attributes["values"])[0]
    template = templates[table.arguments[0]]
    variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
    axes = [numbers(table.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}"))) for n in (1, 2)[:len(variables)]]
    if len(variables) == 1:
        row = numbers(table.attributes["values"])
        low, high, weight = interpolate(axes[0], conditions[variables[0]])
        return row[low] * (1 - weight) + row[high] * weight
    rows = [numbers(row) for row in table.attributes["values"]]
    low1, high1, weight1 = interpolate(axes[0], conditions[variables[0]])
    low2, high2, weight2 = interpolate(axes[1], conditions[variables[1]])
    top = rows[low1][low2] * (1 - weight2) + rows[low1][high2] * weight2
    bottom = rows[high1][low2] * (1 - weight2) + rows[high1][high2] * weight2
    return top * (1 - weight1) + bottom * weight1


CONDITIONS = {
    "related_pin_transition": TRANSITION_NS,
    "constrained_pin_transition": TRANSITION_NS,
    "input_net_transition": TRANSITION_NS,
    "total_output_net_capacitance": LOAD_PF,
}


def read_model(path):
    """Return {pin: [(timing type, related pin, early, value)]} of the model at the conditions."""
    library = parse_liberty(path)
    units = (library.attributes.get("time_unit"), [unit.lower() for unit in library.attributes.get("capacitive_load_unit", [])])
    if units != ("1ns", ["1", "pf"]):
        raise InputError(f"{path}: units are not ns and pF")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cell = library.children("cell")[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            # The writer puts the early delays in the groups that carry an sdf_cond.
            early = "sdf_cond" in timing.attributes
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    arcs.setdefault(name, []).append((kind, related, early, lookup(table, templates, CONDITIONS)))
    return arcs


def bus_name(pin):
    return pin.split("[")[0]


def port_timing(models, direction):
    """Worst arcs of each interface at each corner, beside the budget that the functional SDC gives."""
    if direction == "in":
        head = ("setup", "at most", "hold", "at most")
    else:
        head = ("clock-to-output, max", "at most", "min", "at least")
    rule = "  ".join(["=" * 30, "=" * 8, "=" * 20, "=" * 8, "=" * 8, "=" * 8])
    lines = [rule, "  ".join([f"{'ports':<30}", f"{'corner':<8}"] + [f"{text:<{width}}" for text, width in zip(head, (20, 8, 8, 8))]).rstrip(), rule]
    for label, buses, clock, period, kind, low, high in INTERFACES:
        if kind != direction:
            continue
        for corner in CORNERS:
            arcs = [arc for pin, pin_arcs in models[corner].items() if bus_name(pin) in buses for arc in pin_arcs
                    if arc[1] == clock]
            if direction == "in":
                late = [value for timing, _, _, value in arcs if timing == "setup_rising"]
                early = [value for timing, _, _, value in arcs if timing == "hold_rising"]
                values = (max(late) if late else None, max(early) if early else None)
                budgets = (period - high, low)
            else:
                late = [value for timing, _, early, value in arcs if timing == "rising_edge" and not early]
                early = [value for timing, _, early, value in arcs if timing == "rising_edge" and early]
                values = (max(late) if late else None, min(early) if early else None)
                budgets = (period - high, 0.0 - low)
            if None in values:
                raise InputError(f"{corner} model: no {'setup or hold' if direction == 'in' else 'clock-to-output'} arc of {label} against {clock}")
            first = corner == CORNERS[0]
            cells = [f"{label if first else '':<30}", f"{CORNER_NAMES[corner]:<8}", f"{values[0]:<20.3f}",
                     f"{f'{budgets[0]:.3f}' if first else '':<8}", f"{values[1]:<8.3f}", f"{budgets[1]:.3f}" if first else ""]
            lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def clock_insertion(models):
    lines = [
        "==============  ========  ===========  ===========",
        "clock           corner    earliest     latest",
        "==============  ========  ===========  ===========",
    ]
    for clock in CLOCKS:
        for corner in CORNERS:
            arcs = models[corner].get(clock, [])
            earliest = [value for kind, _, _, value in arcs if kind == "min_clock_tree_path"]
            latest = [value for kind, _, _, value in arcs if kind == "max_clock_tree_path"]
            if not earliest or not latest:
                raise InputError(f"{corner} model: no clock tree path of {clock}")
            text = f"``{clock}``" if corner == CORNERS[0] else ""
            lines.append(f"{text:<14}  {CORNER_NAMES[corner]:<8}  {min(earliest):<11.3f}  {max(latest):.3f}")
    lines.append(lines[0])
    return lines


def read_reference_pins(paths):
    """Return {(mode, clock): {corner: (registers, mean, pin, offset)}} from the hand-off SDC writer's tables."""
    table = {}
    for path in paths:
        with open(path) as text:
            head = text.readline().rstrip("\n").split("\t")
            if head != ["mode", "clock", "corner", "sinks", "mean_ns", "pin", "offset_ns"]:
                raise InputError(f"{path}: not a table of reference pins")
            for line in text:
                mode, clock, corner, sinks, mean, pin, offset = line.rstrip("\n").split("\t")
                if corner == "all":
                    continue
                table.setdefault((mode, clock), {})[corner] = (int(sinks), float(mean), pin, float(offset))
    return table


def reference_pin_table(references):
    lines = [
        "=======  ==========  ========  =========  ==========  ====================================================================",
        "mode     clock       corner    registers  mean (ns)   reference pin, offset from the mean (ps)",
        "=======  ==========  ========  =========  ==========  ====================================================================",
    ]
    for (mode, clock), corners in references.items():
        for corner in CORNERS:
            if corner not in corners:
                raise InputError(f"no reference pin of {clock} in {mode} at the {corner} corner")
            sinks, mean, pin, offset = corners[corner]
            first = corner == CORNERS[0]
            cells = [f"{mode if first else '':<7}", f"{clock if first else '':<10}", f"{CORNER_NAMES[corner]:<8}",
                     f"{f'{sinks:,}' if first else '':<9}", f"{mean:<10.3f}", f"``{pin}``, {offset * 1000:+.2f}"]
            lines.append("  ".join(cells))
    lines.append(lines[0])
    return lines


def test_timing(models, references, direction, corners=TEST_CORNERS):
    """Worst arcs of each test-mode interface against scan_clk, beside the budget at the pin."""
    if direction == "in":
        head = ("setup", "at most", "hold", "at most")
    else:
        head = ("clock-to-output, max", "at most", "min", "at least")
    rule = "  ".join(["=" * 30, "=" * 8, "=" * 8, "=" * 20, "=" * 8, "=" * 8, "=" * 8])
    lines = [rule, "  ".join([f"{'ports':<30}", f"{'mode':<8}", f"{'corner':<8}"]
                             + [f"{text:<{width}}" for text, width in zip(head, (20, 8, 8, 8))]).rstrip(), rule]
    for label, buses, kind, against, low, high in TEST_INTERFACES:
        if kind != direction:
            continue
        for mode in TEST_MODES:
            for corner in corners:
                arcs = [arc for pin, pin_arcs in models[(mode, corner)].items() if bus_name(pin) in buses
                        for arc in pin_arcs if arc[1] == "scan_clk"]
                if against == "mean":
                    if (mode, "scan_clk") not in references:
                        raise InputError(f"no reference pins of scan_clk in {mode}")
                    shift = references[(mode, "scan_clk")][corner][1]
                else:
                    shift = 0.0
                if direction == "in":
                    late = [value for timing, _, _, value in arcs if timing == "setup_rising"]
                    early = [value for timing, _, _, value in arcs if timing == "hold_rising"]
                    values = (max(late) if late else None, max(early) if early else None)
                    budgets = (SCAN_PERIOD - high - shift, low + shift)
                else:
                    late = [value for timing, _, early, value in arcs if timing == "rising_edge" and not early]
                    early = [value for timing, _, early, value in arcs if timing == "rising_edge" and early]
                    values = (max(late) if late else None, min(early) if early else None)
                    budgets = (SCAN_PERIOD - high + shift, low + shift)
                if None in values:
                    raise InputError(f"{mode} {corner} model: no {'setup or hold' if direction == 'in' else 'clock-to-output'} "
                                     f"arc of {label} against scan_clk")
                first = mode == TEST_MODES[0] and corner == corners[0]
                cells = [f"{label if first else '':<30}", f"{mode if corner == corners[0] else '':<8}",
                         f"{CORNER_NAMES[corner]:<8}", f"{values[0]:<20.3f}", f"{budgets[0]:<8.3f}", f"{values[1]:<8.3f}",
                         f"{budgets[1]:.3f}"]
                lines.append("  ".join(cells).rstrip())
    lines.append(lines[0])
    return lines


# LEF

def read_outline(path, content):
    """Return the box's width and height, the L's corners and the notch's inner corner."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", content, re.M)
    outline = re.search(r"LAYER OVERLAP ;\s*POLYGON([^;]*);", content)
    if not size or not outline:
        raise InputError(f"{path}: no SIZE or no outline on the overlap layer")
    width, height = float(size.group(1)), float(size.group(2))
    points = numbers(outline.group(1).split())
    corners = list(zip(points[0::2], points[1::2]))
    inner = [(x, y) for x, y in corners if x not in (0.0, width) and y not in (0.0, height)]
    if len(inner) != 1:
        raise InputError(f"{path}: the outline is no L")
    return width, height, corners, inner[0]


def read_pins(path):
    with open(path) as text:
        content = text.read()
    width, height, _, (notch_x, notch_y) = read_outline(path, content)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", content, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        layer, *box = shapes[0]
        x1, y1, x2, y2 = map(float, box)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if x1 <= 0.0:
            edge, along = "west (x 0)", y
        elif y1 <= 0.0:
            edge, along = "south (y 0)", x
        elif abs(y2 - notch_y) < 0.01 and x >= notch_x:
            edge, along = f"notch south (y {notch_y:.2f})", x
        elif abs(x2 - notch_x) < 0.01 and y >= notch_y:
            edge, along = f"notch west (x {notch_x:.2f})", y
        elif x2 >= width:
            edge, along = f"east (x {width:.2f})", y
        elif y2 >= height:
            edge, along = f"north (y {height:.2f})", x
        else:
            raise InputError(f"{path}: pin {name} is on no edge")
        pins[name] = (edge, layer, along)
    return (width, height, notch_x, notch_y), pins


def bit(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def pin_table(pins):
    lines = [
        "==========================  ========================  ======  ===============  ===============  ============",
        "ports                       edge                      layer   first (um)       last (um)        pitch (um)",
        "==========================  ========================  ======  ===============  ===============  ============",
    ]
    listed = set()
    for interface, ports in PIN_GROUPS:
        lines.append(f"**{interface}**")
        for port in ports:
            members = sorted((name for name in pins if bus_name(name) == port), key=lambda name: bit(name) or 0)
            if not members:
                raise InputError(f"LEF: no pin {port}")
            listed.update(members)
            # A bus may turn a corner of the notch: one row for each edge.
            by_edge = {}
            for name in members:
                by_edge.setdefault(pins[name][:2], []).append(name)
            for (edge, layer), names in by_edge.items():
                places = [pins[name][2] for name in names]
                first, last = names[0], names[-1]
                label = port if len(members) == 1 else f"{port}[{bit(first)}:{bit(last)}]"
                first_text = f"{places[0]:.2f}" if len(names) == 1 else f"[{bit(first)}] {places[0]:.2f}"
                last_text = "" if len(names) == 1 else f"[{bit(last)}] {places[-1]:.2f}"
                ordered = sorted(places)
                steps = [b - a for a, b in zip(ordered, ordered[1:])]
                pitch = "" if not steps else (f"{sum(steps) / len(steps):.2f}" if max(steps) - min(steps) < 0.01
                                              else f"{min(steps):.2f} to {max(steps):.2f}")
                lines.append(f"{label:<26}  {edge:<24}  {layer:<6}  {first_text:<15}  {last_text:<15}  {pitch}".rstrip())
    unlisted = sorted(set(pins) - listed)
    if unlisted:
        raise InputError(f"LEF: pins in no interface: {', '.join(unlisted)}")
    lines.append(lines[0])
    return lines


# layout of a release laid out afresh

PROSE_WIDTH = 78
SRAM_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def outline_table(lef, netlist, report, top):
    """Bounding box, the L, the notch, the SRAM macros and the layout that the sign-off judged."""
    figures = report["figures"]
    layouts = [digest for path, digest in report["inputs"].items() if path.endswith(f"/final/{top}.def")]
    if len(layouts) != 1:
        raise InputError(f"the sign-off's report names {len(layouts)} final DEFs among its inputs")
    layout = layouts[0]
    with open(lef) as text:
        width, height, corners, (inner_x, inner_y) = read_outline(lef, text.read())
    missing = [(x, y) for x in (0.0, width) for y in (0.0, height) if (x, y) not in corners]
    if len(missing) != 1:
        raise InputError(f"{lef}: the outline lacks {len(missing)} corners of its box, an L lacks one")
    notch = sorted([inner_x, missing[0][0]]), sorted([inner_y, missing[0][1]])
    notch_width, notch_height = notch[0][1] - notch[0][0], notch[1][1] - notch[1][0]
    with open(netlist) as text:
        masters = [master for master, _ in SRAM_INSTANCE.findall(text.read())]
    if not masters or len(set(masters)) != 1:
        raise InputError(f"{netlist}: expected SRAM macros of one kind, found {sorted(set(masters)) or 'none'}")

    def point(x, y):
        return f"({x:g}, {y:g})" if x == 0 or y == 0 else f"({x:.2f}, {y:.2f})"

    rows = [
        ("bounding box", f"{width:.2f} x {height:.2f} um"),
        ("area of the L", f"{width * height - notch_width * notch_height:,.0f} um2"),
        ("outline", ", ".join(point(x, y) for x, y in corners)),
        ("notch", f"{point(notch[0][0], notch[1][0])} to {point(notch[0][1], notch[1][1])}, "
                  f"{notch_width:.2f} x {notch_height:.2f} um"),
        ("SRAM macros", f"{len(masters)} ``{masters[0]}``, {float(figures['macro_area_um2']):,.0f} um2"),
        ("layout", f"DEF with SHA-256 {layout[:16]}..., as the sign-off's report names it"),
    ]
    rule = f"{'=' * 16}  {'=' * max(len(value) for _, value in rows)}"
    lines = [rule, f"{'item':<16}  value", rule]
    lines += [f"{item:<16}  {value}" for item, value in rows]
    lines.append(rule)
    return lines


def supply_table(lef, report):
    """Supply straps by net and extent, then the sign-off's power and static drop."""
    with open(lef) as text:
        content = text.read()
    lines = [
        "===  ==========  ======  ==========  ==========  ========================  ====================",
        "net  layer       straps  width (um)  pitch (um)  centres, x (um)           y (um)",
        "===  ==========  ======  ==========  ==========  ========================  ====================",
    ]
    for net in ("VDD", "VSS"):
        body = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", content, re.S | re.M)
        if not body:
            raise InputError(f"{lef}: no pin {net}")
        straps = {}
        for layer, shapes in re.findall(r"LAYER (\S+) ;((?:\s*RECT\s+\S+ \S+ \S+ \S+ ;)+)", body.group(1)):
            for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shapes):
                x1, y1, x2, y2 = map(float, box)
                if x2 - x1 >= y2 - y1:
                    raise InputError(f"{lef}: {net} has a shape that is no vertical strap")
                # Straps are grouped by their top end, which the notch sets.
                straps.setdefault((layer, y2), []).append(((x1 + x2) / 2, x2 - x1, y1))
        if not straps:
            raise InputError(f"{lef}: {net} has no strap")
        for index, ((layer, y2), found) in enumerate(sorted(straps.items(), key=lambda item: -item[0][1])):
            centres = sorted(centre for centre, _, _ in found)
            y1 = min(bottom for _, _, bottom in found)
            widths = {round(width, 3) for _, width, _ in found}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = f"{steps.pop():.2f}" if len(steps) == 1 else ("" if not steps else "varies")
            width = f"{widths.pop():.2f}" if len(widths) == 1 else "varies"
            lines.append(f"{net if index == 0 else '':<3}  {layer:<10}  {len(centres):<6}  {width:<10}  {pitch:<10}  "
                         f"{f'{centres[0]:.2f} to {centres[-1]:.2f}':<24}  {y1:.2f} to {y2:.2f}")
    lines.append(lines[0])

    figures = report["figures"]
    items = {item["name"]: item["text"] for name in ("power", "ir") for item in report["checks"][name]["items"]}
    run = re.search(r" on the run test=(\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not run:
        raise InputError("the sign-off's report has no total power with its run")
    drops = {}
    for net in ("VDD", "VSS"):
        drop = re.match(r"^(\S+) % .*?, (\S+) mV", items.get(f"drop/{net}", ""))
        if not drop:
            raise InputError(f"the sign-off's report has no static drop of {net}")
        drops[net] = f"{float(drop.group(1)):.3f}% ({float(drop.group(2)):.2f} mV)"
    lines.append("")
    lines += textwrap.wrap(
        f"The sign-off puts the block's power at {float(figures['power_mw']):.2f} mW on its {run.group(1)} run "
        f"({run.group(2)}, {run.group(3)}), {float(figures['clock_power_mw']):.2f} mW of it in the clock trees and "
        f"{float(figures['macro_power_mw']):.2f} mW in the SRAMs, and the static drop at {drops['VDD']} on ``VDD`` "
        f"and {drops['VSS']} on ``VSS`` with every strap fed.", PROSE_WIDTH)
    return lines


def chain_table(netlist):
    """Flops of every scan chain, traced from scan_in through scan data pins to scan_out."""
    instances = read_netlist(netlist)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    def reach(net):
        """The scan flops whose SCD the net reaches through buffers and inverters, and the nets passed."""
        flops, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SCD":
                    flops.append(name)
                elif IS_BUFFER.match(cell) or IS_INVERTER.match(cell):
                    queue += [pins[output] for output in ("X", "Y") if output in pins]
        return flops, seen

    lengths = []
    for chain in range(CHAINS):
        net, length, visited = f"scan_in[{chain}]", 0, set()
        while True:
            flops, seen = reach(net)
            if not flops and f"scan_out[{chain}]" in seen:
                break
            if len(flops) != 1 or flops[0] in visited:
                raise InputError(f"{netlist}: chain {chain} branches or stops after {length} flops at net {net}")
            visited.add(flops[0])
            length += 1
            pins = instances[flops[0]][1]
            net = pins.get("Q", pins.get("Q_N"))
        lengths.append(length)
    lines = [
        "=====  ======  ========================",
        "chain  flops   ports",
        "=====  ======  ========================",
    ]
    lines += [f"{chain:<5}  {length:<6,}  scan_in[{chain}], scan_out[{chain}]" for chain, length in enumerate(lengths)]
    lines += [lines[0], ""]
    lines += textwrap.wrap(f"The chains hold {sum(lengths):,} flops. A full load takes {max(lengths):,} cycles, "
                           f"{max(lengths) * SCAN_PERIOD / 1000:.1f} us at {1000 / SCAN_PERIOD:g} MHz.", PROSE_WIDTH)
    return lines


def margin_table(reports, signoff):
    """Worst functional setup and hold of each corner without the scan paths, beside the sign-off's."""
    try:
        signed = functional_margin.signoff_figures(signoff)
        sessions = {}
        for path in reports:
            header, _, worst = functional_margin.read_report(path)
            sessions[header["corner"]] = worst
    except functional_margin.InputError as error:
        raise InputError(str(error)) from error
    rows, differing = [], {}
    for corner in CORNERS:
        for check in ("setup", "hold"):
            if corner not in sessions or (corner, check) not in signed:
                raise InputError(f"no functional margin or no sign-off figure of {check} at the {corner} corner")
            slack, start, end = sessions[corner][("functional", check)]
            signed_slack, signed_start, signed_end = signed[(corner, check)]
            rows.append((CORNER_NAMES[corner] if check == "setup" else "", check, f"{slack:+.3f}", f"{signed_slack:+.3f}",
                         f"``{start}`` to ``{end}``"))
            if (signed_start, signed_end) != (start, end):
                differing.setdefault(f"``{signed_start}`` to ``{signed_end}``", []).append(f"{CORNER_NAMES[corner]} {check}")
    rule = "  ".join(["=" * 8, "=" * 6, "=" * 10, "=" * 10, "=" * max(len(row[4]) for row in rows)])
    lines = [rule, "corner    check   functional  sign-off    worst functional path", rule]
    lines += [f"{corner:<8}  {check:<6}  {slack:<10}  {signed_slack:<10}  {path}"
              for corner, check, slack, signed_slack, path in rows]
    lines.append(rule)
    if differing:
        paths = [f"{path} ({' and '.join(cases)})" for path, cases in differing.items()]
        lines += [""] + textwrap.wrap("The sign-off's worst paths where they differ: " + ", ".join(paths) + ".",
                                      PROSE_WIDTH, break_long_words=False, break_on_hyphens=False)
    return lines


# page

def replace_block(page, name, lines, source):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}\n", re.S | re.M)
    if not pattern.search(page):
        raise InputError(f"the page has no block {name}")
    block = "\n".join([begin, f"   Written by scripts/integration_tables.py from {source}.", "", *lines, "", end]) + "\n"
    return pattern.sub(lambda _: block, page)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="the hand-off folder")
    parser.add_argument("page", help="the integration notes, rewritten in place")
    parser.add_argument("--top", default="ingoda_tae")
    parser.add_argument("--reference-pins", action="append", default=[], metavar="FILE",
                        help="table of one mode's reference pins, from scripts/handoff_sdc.py")
    parser.add_argument("--test-corners", nargs="+", choices=CORNERS, default=list(TEST_CORNERS),
                        help="corners of the test modes' models, slow and fast unless given")
    parser.add_argument("--release", help="write the blocks of this release's own section, named after it, with its "
                                          "outline, supply, scan chains and functional margin")
    parser.add_argument("--signoff", help="the sign-off's report.json of the layout, for --release")
    parser.add_argument("--functional-margin", nargs="+", default=[], metavar="REPORT",
                        help="the functional margin sessions' reports, one a corner, for --release")
    arguments = parser.parse_args()
    if arguments.release and not (arguments.signoff and arguments.functional_margin):
        parser.error("--release needs --signoff and --functional-margin")
    test_corners = tuple(corner for corner in CORNERS if corner in arguments.test_corners)

    top = arguments.top
    lef = os.path.join(arguments.views, f"{top}.lef")
    models = {corner: read_model(os.path.join(arguments.views, f"{top}_{corner}.lib")) for corner in CORNERS}
    test_models = {(mode, corner): read_model(os.path.join(arguments.views, f"{top}_{mode}_{corner}.lib"))
                   for mode in TEST_MODES for corner in test_corners}
    references = read_reference_pins(arguments.reference_pins)
    _, pins = read_pins(lef)
    liberty = f"{top}_slow.lib, _typ.lib and _fast.lib"
    test_files = [f"{mode}_{corner}.lib" for mode in TEST_MODES for corner in test_corners]
    test_liberty = f"{top}_{test_files[0]}, " + ", ".join(f"_{name}" for name in test_files[1:-1]) + f" and _{test_files[-1]}"
    blocks = [
        ("input timing", port_timing(models, "in"), liberty),
        ("output timing", port_timing(models, "out"), liberty),
        ("clock insertion", clock_insertion(models), liberty),
        ("pins", pin_table(pins), f"{top}.lef"),
        ("test input timing", test_timing(test_models, references, "in", test_corners), test_liberty),
        ("test output timing", test_timing(test_models, references, "out", test_corners), test_liberty),
    ]
    if arguments.release:
        with open(arguments.signoff) as text:
            report = json.load(text)
        netlist = os.path.join(arguments.views, f"{top}.v")
        blocks += [
            ("outline", outline_table(lef, netlist, report, top), f"{top}.lef, {top}.v and the sign-off's report"),
            ("supply", supply_table(lef, report), f"{top}.lef and the sign-off's report"),
            ("chains", chain_table(netlist), f"{top}.v"),
            ("functional margin", margin_table(arguments.functional_margin, arguments.signoff),
             "the functional margin sessions on the views and the sign-off's report"),
        ]
    else:
        blocks.append(("reference pins", reference_pin_table(references), "the hand-off SDC writer's tables"))

    with open(arguments.page) as text:
        page = text.read()
    prefix = f"{arguments.release} " if arguments.release else ""
    for name, lines, source in blocks:
        page = replace_block(page, prefix + name, lines, source)
    with open(arguments.page, "w") as text:
        text.write(page)
    print(f"integration tables: written into {arguments.page}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"integration tables: {error}")
        sys.exit(1)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"integration tables: cannot read the views: {type(error).__name__}: {error}")
        sys.exit(2)
