#!/usr/bin/env python3
"""A metal-only ECO's figures against its release's, each difference held to a rule derived from the two layouts."""

import argparse
import glob
import hashlib
import json
import os
import re
from collections import defaultdict

from release_compare_common import (RUN_TIME, SAME, InputError, Rule, add_release_arguments, compare_figures, energy,
                                    kept_rules, number, power_sum, print_rules, print_verdict, read_figures,
                                    read_masters, run, same)

# The hand-off timing check holds a session on the hand-off parasitics within 5 ps of the sign-off
# on each layout, so a change read on them may stray by twice that from the sign-off's change.
HANDOFF_NS = 0.005
SIGNOFF_NS = 2 * HANDOFF_NS
# own reports print 1 ps, and each of the two readings rounds by half of it
PRINTED_NS = 0.001
PRINTED_PCT = 0.001
KIT_CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
CHECK_CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}
SIGNOFF_MODES = ("func", "shift", "capture")
CLOCK_MODES = ("func", "shift")
CLOCK_REPORT_CORNERS = ("slow", "fast")
# A layout's wire is measured from its DEF in database units, and the sign-off prints to 0.01 um.
WIRE_ROUNDING_UM = 0.01
# the least agreement of two extractions of one layout that the capacitance rule allows
EXTRACTION_AGREEMENT = 1e-6
IR_PRINTED_MV = 0.001


# layouts
def read_wiring(path):
    """Return database units a micron and {net: ({layer: length}, vias)} of a DEF's NETS."""
    units = None
    wiring = {}
    with open(path) as text:
        inside = False
        statement = []
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                if units is None:
                    raise InputError(f"{path} has no UNITS line")
                return units, wiring
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, lengths, vias = net_wiring(statement)
                wiring[name] = ({layer: length / units for layer, length in lengths.items()}, vias)
                statement = []
    raise InputError(f"{path} has no complete NETS section")


def net_wiring(tokens):
    """Length on each layer in database units and the via count of one NETS statement."""
    if tokens[0] != "-":
        raise InputError(f"unparsed net statement: {' '.join(tokens[:6])}")
    name = tokens[1]
    lengths = defaultdict(int)
    vias = 0
    index = 2
    layer, last = None, None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
            layer, last = tokens[index + 1], None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            # a patch or a jump of the router, no wire of its own
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = close + 1
        elif token in ("TAPER", "MASK"):
            index += 1 if token == "TAPER" else 2
        elif token in ("STYLE", "TAPERRULE"):
            index += 2
        elif token in ("+", ";"):
            layer = None
            index += 1
        else:
            vias += 1
            index += 1
    return name, lengths, vias


def wiring_changes(before, after):
    """Sum of the rises and of the falls of wire on each layer, and of vias, over the nets that changed."""
    rises, falls = defaultdict(float), defaultdict(float)
    via_rise = via_fall = 0
    changed = 0
    for name in set(before) | set(after):
        old_lengths, old_vias = before.get(name, ({}, 0))
        new_lengths, new_vias = after.get(name, ({}, 0))
        moved = False
        total = 0.0
        for layer in set(old_lengths) | set(new_lengths):
            change = new_lengths.get(layer, 0.0) - old_lengths.get(layer, 0.0)
            if change:
                moved = True
            total += change
            if change > 0:
                rises[layer] += change
            else:
                falls[layer] += change
        if total > 0:
            rises["all"] += total
        else:
            falls["all"] += total
        change = new_vias - old_vias
        via_rise += max(change, 0)
        via_fall += min(change, 0)
        changed += moved or change != 0
    return rises, falls, via_rise, via_fall, changed


def read_spef_capacitance(path):
    """Return {net: total capacitance in pF} of a SPEF file."""
    scale = None
    names = {}
    totals = {}
    with open(path) as text:
        in_map = False
        for line in text:
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = float(words[2]) * scale
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                factor = {"PF": 1.0, "FF": 1e-3}.get(unit.upper())
                if factor is None:
                    raise InputError(f"{path}: capacitance unit {unit} unknown")
                scale = float(value) * factor
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if scale is None or not totals:
        raise InputError(f"{path} has no *C_UNIT line or no *D_NET")
    return totals


def capacitance_changes(before, after):
    missing = set(before) ^ set(after)
    if missing:
        raise InputError(f"nets in one extraction only: {', '.join(sorted(missing)[:5])}")
    rise = sum(max(after[net] - before[net], 0.0) for net in before)
    fall = sum(min(after[net] - before[net], 0.0) for net in before)
    return rise, fall, sum(before.values()), sum(after.values())


def read_power_slopes(path):
    """{cell: {(edge, axis): largest change of a rise's or fall's internal energy}} of a Liberty file, in pJ a pF
    of load and a ns of input slew. A cell whose energies are scalar has slopes of 0."""
    with open(path) as text:
        content = text.read()
    templates = {}
    for match in re.finditer(r"power_lut_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", content, re.S):
        templates[match.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", match.group(2))
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
    starts = [(match.start(), match.group(1)) for match in cell_start.finditer(content)]
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(content), None)]):
        slopes = {("rise", "load"): 0.0, ("fall", "load"): 0.0, ("rise", "slew"): 0.0, ("fall", "slew"): 0.0}
        block = content[start:end]
        for match in re.finditer(r"(rise|fall)_power\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", block, re.S):
            edge, template, body = match.groups()
            if template == "scalar":
                continue
            if template not in templates:
                raise InputError(f"{path}: power table template {template} unknown")
            indices = [[float(value) for value in index.split(",")]
                       for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
            if len(indices) == 1:
                rows = [[value] for value in rows[0]]
                indices.append([0.0])
            for axis, variable in enumerate(templates[template]):
                kind = {"total_output_net_capacitance": "load", "input_transition_time": "slew",
                        "input_net_transition": "slew"}.get(variable)
                if kind is None:
                    raise InputError(f"{path}: power table variable {variable} unknown")
                for first in range(len(indices[0]) - (axis == 0)):
                    for second in range(len(indices[1]) - (axis == 1)):
                        step = (first + 1, second) if axis == 0 else (first, second + 1)
                        run = indices[axis][step[axis]] - indices[axis][(first, second)[axis]]
                        rise = rows[step[0]][step[1]] - rows[first][second]
                        slopes[(edge, kind)] = max(slopes[(edge, kind)], abs(rise / run))
        cells[cell] = slopes
    if not cells:
        raise InputError(f"{path} has no cells")
    return cells


def read_voltage(path):
    with open(path) as text:
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", text.read())
    if not match:
        raise InputError(f"{path} has no nom_voltage")
    return float(match.group(1))


# timer sessions
def read_timing(path):
    """Clock sinks {pin: (clock, late, early, slew)}, clock tree pins {pin: slew}, endpoints {pin: (setup, hold)}
    and the worst setup and hold slack."""
    sinks, tree, endpoints, inputs = {}, {}, {}, {}
    worst = None
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0].startswith("#"):
                continue
            if words[0] == "sink" and len(words) == 6:
                sinks[words[1]] = (words[2], *(reading(word) for word in words[3:]))
            elif words[0] == "tree" and len(words) == 4:
                tree[words[1]] = reading(words[3])
            elif words[0] == "end" and len(words) == 4:
                endpoints[words[1]] = (reading(words[2]), reading(words[3]))
            elif words[0] == "input" and len(words) == 3:
                inputs[words[1]] = float(words[2])
            elif words[0].startswith("worst ") and len(words[0].split()) == 3:
                worst = tuple(float(word) for word in words[0].split()[1:])
            else:
                raise InputError(f"unparsed line in {path}: {line.strip()}")
    if not sinks or not endpoints or worst is None:
        raise InputError(f"{path} lacks clock sinks, endpoints or its closing line")
    return sinks, tree, endpoints, worst, inputs


def reading(word):
    return None if word == "-" else float(word)


def spread(values):
    values = list(values)
    if not values:
        raise InputError("no change to measure")
    return min(values), max(values)


def pairs(before, after, what):
    """Changes of the readings that both sessions have, and a fault for any reading in one session only."""
    changes = []
    for key in before:
        old, new = before[key], after.get(key)
        if (old is None) != (new is None):
            raise InputError(f"{what} {key} is timed in one layout only")
        if old is not None:
            changes.append(new - old)
    if set(after) - set(before):
        raise InputError(f"{what} {sorted(set(after) - set(before))[0]} is in one layout only")
    return changes


def clock_statistics(sinks, domains=None):
    """For each clock, or each domain of the functional mode: first, mean, last and spread of the late
    arrivals, the mean of the arrivals without derates (halfway between late and early) and the largest slew.
    Spare flops, whose clock pins are tied, reach no clock and are left out."""
    groups = defaultdict(list)
    for pin, (clock, late, early, slew) in sinks.items():
        if clock == "-" or late is None:
            continue
        group = domains.get(pin, "-") if domains is not None else clock
        groups[group].append((late, (late + early) / 2, slew))
        groups["all"].append((late, (late + early) / 2, slew))
    statistics = {}
    for group, rows in groups.items():
        late = [row[0] for row in rows]
        statistics[group] = {"first": min(late), "mean": sum(late) / len(late), "last": max(late),
                             "spread": max(late) - min(late), "centre": sum(row[1] for row in rows) / len(rows),
                             "slew": max(row[2] for row in rows)}
    return statistics


class Sessions:
    """What the two layouts' timer sessions on one kind of parasitics give: the change of every statistic
    that a figure takes, and the ranges of change at the clock pins and endpoints that cause it."""

    def __init__(self, before_dir, after_dir, kind, modes, corners):
        self.change = {}
        self.input_slew = None
        self.arrivals = {}
        self.slew = {}
        self.setup = {}
        self.hold = {}
        domains = {}
        for mode in modes:
            for corner in corners:
                name = f"{kind}_{mode}_{corner}.tsv"
                old_sinks, old_tree, old_ends, old_worst, old_inputs = read_timing(os.path.join(before_dir, name))
                new_sinks, new_tree, new_ends, new_worst, new_inputs = read_timing(os.path.join(after_dir, name))
                if old_inputs or new_inputs:
                    if set(old_inputs) != set(new_inputs):
                        raise InputError(f"{name}: the cell inputs differ between the layouts")
                    self.input_slew = {pin: new_inputs[pin] - old_inputs[pin] for pin in old_inputs}
                for pin, row in old_sinks.items():
                    if pin not in new_sinks or new_sinks[pin][0] != row[0]:
                        raise InputError(f"clock sink {pin} in {name} changed its clock or is missing")
                if mode == "func":
                    domains = {pin: row[0] for pin, row in old_sinks.items()}
                self.change[("worst", mode, corner, "setup")] = new_worst[0] - old_worst[0]
                self.change[("worst", mode, corner, "hold")] = new_worst[1] - old_worst[1]
                for grouping, group_domains in (("clock", None), ("domain", domains or None)):
                    old = clock_statistics(old_sinks, group_domains)
                    new = clock_statistics(new_sinks, group_domains)
                    if set(old) != set(new):
                        raise InputError(f"{name}: the clocks differ between the layouts")
                    for group, values in old.items():
                        for statistic, value in values.items():
                            self.change[(grouping, mode, corner, group, statistic)] = new[group][statistic] - value
                self.arrivals[(mode, corner)] = spread(
                    new_sinks[pin][index] - row[index] for pin, row in old_sinks.items()
                    if row[0] != "-" and row[1] is not None for index in (1, 2))
                slews = pairs({pin: row[3] for pin, row in old_sinks.items()},
                              {pin: row[3] for pin, row in new_sinks.items()}, "clock pin")
                slews += pairs(old_tree, new_tree, "clock tree pin")
                self.slew[(mode, corner)] = spread(slews)
                self.setup[(mode, corner)] = spread(pairs({pin: row[0] for pin, row in old_ends.items()},
                                                          {pin: row[0] for pin, row in new_ends.items()}, "endpoint"))
                self.hold[(mode, corner)] = spread(pairs({pin: row[1] for pin, row in old_ends.items()},
                                                         {pin: row[1] for pin, row in new_ends.items()}, "endpoint"))

    def changed(self, *key):
        if key not in self.change:
            raise InputError(f"the timer sessions give no {' '.join(key)}")
        return self.change[key]

    @staticmethod
    def union(ranges):
        ranges = list(ranges)
        return min(low for low, _ in ranges), max(high for _, high in ranges)


# rules
def shifted(low, high, margin=0.0):
    def bounds(name, before, after, context):
        return before + low - margin, before + high + margin
    return bounds


def difference_of(low, high, margin=0.0):
    """A difference of two arrivals that each move within low to high."""
    return shifted(low - high, high - low, margin)


def changed_nets(name, before, after, context):
    return context["changed_nets"]


def zero(name, before, after, context):
    return 0.0, 0.0


def exactly_same(name, before, after, context):
    return before - abs(before) * SAME, before + abs(before) * SAME


def wire(name, before, after, context):
    layer = "all" if name == "wire_length_um" else name[len("wire_length_"):-len("_um")]
    change = context["wire_rises"].get(layer, 0.0) + context["wire_falls"].get(layer, 0.0)
    return before + change - WIRE_ROUNDING_UM, before + change + WIRE_ROUNDING_UM


def vias(name, before, after, context):
    change = context["via_rise"] + context["via_fall"]
    return before + change, before + change


def capacitance(name, before, after, context):
    corner = KIT_CORNERS[name[len("wire_capacitance_"):-len("_pf")]]
    rise, fall, scale = context["capacitance"][corner]
    value = before + scale * (rise + fall)
    margin = max(abs(scale - 1.0), EXTRACTION_AGREEMENT) * before
    return value - margin, value + margin


def switching(name, before, after, context):
    return before + context["switching_fall"], before + context["switching_rise"]


def internal(name, before, after, context):
    return before + context["internal_fall"], before + context["internal_rise"]


def power_group(name, before, after, context):
    return (before + context["switching_fall"] + context["internal_fall"],
            before + context["switching_rise"] + context["internal_rise"])


def ir_drop(name, before, after, context):
    moved = max(context["switching_rise"] + context["internal_rise"],
                -context["switching_fall"] - context["internal_fall"])
    share = moved / context["before"]["power_mw"]
    margin = before * share + (IR_PRINTED_MV if name == "ir_drop_mv" else IR_PRINTED_MV / 12.0)
    return before - margin, before + margin


def moved_by(change, margin):
    def bounds(name, before, after, context):
        return before + change - margin, before + change + margin
    return bounds


def signoff_clock(name, before, after, context):
    clock, mode, kit_corner = re.fullmatch(r"clock_arrival_(\w+?)_(func|shift|capture)_(\w+)_ns", name).groups()
    change = context["signoff_sessions"].changed("clock", mode, KIT_CORNERS[kit_corner], clock, "centre")
    return moved_by(change, SIGNOFF_NS)(name, before, after, context)


def signoff_slack(check):
    def bounds(name, before, after, context):
        mode, kit_corner = re.fullmatch(rf"{check}_slack_(func|shift|capture)_(\w+)_ns", name).groups()
        change = context["signoff_sessions"].changed("worst", mode, KIT_CORNERS[kit_corner], check)
        return moved_by(change, SIGNOFF_NS)(name, before, after, context)
    return bounds


def worst_of(pattern, largest=False):
    """A figure that the report takes as the worst of its other figures, each held by its own rule."""
    def bounds(name, before, after, context):
        values = [value for key, value in context["after"].items() if re.fullmatch(pattern, key)]
        if not values:
            raise InputError(f"no figure {pattern} for {name}")
        value = max(values) if largest else min(values)
        return value, value
    return bounds


def signoff_skew(name, before, after, context):
    low, high = Sessions.union(context["signoff_sessions"].arrivals.values())
    return difference_of(low, high, SIGNOFF_NS)(name, before, after, context)


def signoff_slew(name, before, after, context):
    change = context["signoff_sessions"].changed("clock", "func", "typ", "all", "slew")
    return moved_by(1000 * change, 1000 * SIGNOFF_NS)(name, before, after, context)


def tree_figure(name, before, after, context):
    match = re.fullmatch(r"clock_(skew|insertion)_(func|shift)_(slow|typical|fast)_(\w+)_ns", name)
    figure, mode, corner, clock = match.groups()
    statistic = "spread" if figure == "skew" else "last"
    change = context["tree_sessions"].changed("clock", mode, CHECK_CORNERS[corner], clock, statistic)
    return moved_by(change, PRINTED_NS)(name, before, after, context)


def report_figure(name, before, after, context):
    sessions = context["report_sessions"]
    match = re.fullmatch(r"clock_report_(func|shift)_(slow|fast)_(\w+)_(first|mean|last|spread)", name)
    if match:
        mode, corner, domain, column = match.groups()
        change = sessions.changed("domain", mode, corner, domain, column)
        return moved_by(change, PRINTED_NS)(name, before, after, context)
    match = re.fullmatch(r"sram_advance_(func|shift)_(slow|fast)_\S+", name)
    low, high = sessions.arrivals[(match.group(1), match.group(2))]
    return difference_of(low, high, PRINTED_NS)(name, before, after, context)


def hold_check_slack(name, before, after, context):
    mode, corner = re.fullmatch(r"hold_slack_(func|shift|capture)_(slow|typical|fast)_ns", name).groups()
    change = context["signoff_sessions"].changed("worst", mode, CHECK_CORNERS[corner], "hold")
    return moved_by(change, SIGNOFF_NS + PRINTED_NS)(name, before, after, context)


KEPT = "a metal-only change keeps every cell, the netlist and the constraints"
SESSIONS = "timer sessions on both layouts"
HANDOFF_REASON = (SESSIONS + " on their hand-off parasitics, which the hand-off timing check holds within "
                  f"{1000 * HANDOFF_NS:g} ps of the sign-off on each")

RULES = [
    # sign-off: kept
    *kept_rules("the RTL, the bench and the synthesized netlist are released 1.2's",
                "the outline, the rows and the SRAMs are kept",
                "the constraints are the same files on the same netlist"),
    Rule("same-cells", "sign-off", r"placed_cells|cell_area_um2|utilisation_pct",
         "equal", KEPT + ", fill and spares included", same, False),
    Rule("leakage", "sign-off", r"leakage_power_mw",
         "equal", "leakage depends on the cells and the workload's states, both kept", exactly_same, False),
    Rule("zero", "sign-off", r"cells_(added|removed|resized|moved)|router_violations|drc_violations|pad_power_mw",
         "0", "the frozen check counts from 1.2's DEF, the ECO routes clean and the block has no pads", zero, False),
    RUN_TIME,

    # sign-off: the rerouted nets
    Rule("frozen-nets", "sign-off", r"nets_rerouted",
         "between the DEF comparison's nets with changed shapes and its changed net records",
         "both count the nets whose wiring differs from 1.2's; a record that gained only the router's "
         "taper marks keeps every shape", changed_nets, False),
    Rule("wire", "sign-off", r"wire_length_um",
         "+ the changed nets' own change of wire",
         "every other net keeps its wire; lengths from both DEFs, which give 1.2's figure to 0.01 um", wire, False),
    Rule("wire-layer", "sign-off", r"wire_length_\w+_um",
         "+ the changed nets' own change of wire on the layer", "as the total, layer by layer", wire, False),
    Rule("vias", "sign-off", r"vias",
         "+ the changed nets' own change of vias", "every other net keeps its vias; counts from both DEFs",
         vias, False),
    Rule("capacitance", "sign-off", r"wire_capacitance_\w+_pf",
         "+ every net's change of capacitance x 1.2's sign-off / hand-off ratio, +/- that ratio's distance from 1",
         "both DEFs extracted as for the hand-off; a spaced net also takes coupling off its neighbours",
         capacitance, False),
    Rule("switching", "sign-off", r"switching_power_mw",
         "+ V^2 x fastest clock frequency x the rises and falls of capacitance at typical",
         "a clock net makes two transitions a period and a data net no more, so each pF moves at most C V^2 f",
         switching, False),
    Rule("internal", "sign-off", r"internal_power_mw",
         "+ fastest clock frequency x (the Liberty's largest energy a pF x the rises and falls of capacitance, "
         "+/- each cell's largest energy a ns x the change of its inputs' slews)",
         "a cell's internal energy moves with its load and its input slew, one rise and one fall a period at most "
         "(the SRAM's energies are constant)", internal, False),
    Rule("power-total", "sign-off", r"power_mw",
         "internal + switching + leakage", "each part is held by its own rule", power_sum, False),
    Rule("power-group", "sign-off", r"(clock|sequential|combinational|macro)_power_mw",
         "+ the switching and internal allowances", "a group's change is a share of the same nets' and cells' changes",
         power_group, False),
    Rule("energy", "sign-off", r"workload_energy_nj",
         "power x workload time", "the workload is the same", energy, False),
    Rule("ir", "sign-off", r"ir_drop_(mv|pct)",
         "moves at most with the switching and internal allowances over 1.2's power",
         "the grid and cells are kept, and static drop follows the current", ir_drop, False),
    Rule("clock", "sign-off", r"clock_arrival_\w+",
         f"+ the change of the clock's mean sink arrival, +/- {1000 * SIGNOFF_NS:g} ps", HANDOFF_REASON,
         signoff_clock, False),
    Rule("latency", "sign-off", r"clock_latency_ns",
         "the largest clock arrival", "the report takes the latest of its clock arrivals",
         worst_of(r"clock_arrival_\w+", largest=True), False),
    Rule("skew", "sign-off", r"clock_skew_ns|port_skew_ns",
         f"+/- the spread of the clock pins' arrival changes, +/- {1000 * SIGNOFF_NS:g} ps",
         "a skew is a difference of two arrivals, each of which moves within that spread", signoff_skew, False),
    Rule("clock-slew", "sign-off", r"clock_slew_ps",
         f"+ the change of the largest clock pin slew in func at typical, +/- {1000 * SIGNOFF_NS:g} ps",
         HANDOFF_REASON, signoff_slew, False),
    Rule("setup", "sign-off", r"setup_slack_(func|shift|capture)_\w+",
         f"+ the change of the worst setup slack, +/- {1000 * SIGNOFF_NS:g} ps",
         HANDOFF_REASON + "; each endpoint moves by its capture clock's change less its launch clock's and "
                          "data path's", signoff_slack("setup"), False),
    Rule("hold", "sign-off", r"hold_slack_(func|shift|capture)_\w+",
         f"+ the change of the worst hold slack, +/- {1000 * SIGNOFF_NS:g} ps",
         HANDOFF_REASON + "; as setup, on the early side", signoff_slack("hold"), False),
    Rule("worst-slack", "sign-off", r"(setup|hold)_slack_ns",
         "the worst of the modes and corners", "the report takes the worst of its slacks",
         lambda name, before, after, context: worst_of(name[:-len("ns")] + r"\w+_ns")(name, before, after, context),
         False),

    # own clock reports
    Rule("sinks", "clock tree", r"clock_sinks_\w+", "equal", "the clock trees keep their cells and sinks", same,
         False),
    Rule("tree", "clock tree", r"clock_(skew|insertion)_\w+",
         f"+ the change of the clock's latest late sink arrival or of their spread, +/- {1000 * PRINTED_NS:g} ps",
         f"{SESSIONS} on the check's own extraction, printed to 1 ps", tree_figure, False),
    Rule("report-sinks", "clock report", r"clock_report_\w+_sinks",
         "equal", "the clock trees keep their cells and sinks", same, False),
    Rule("report-arrival", "clock report", r"clock_report_\w+_(first|mean|last|spread)",
         f"+ the change of the domain's first, mean or last late sink arrival or spread, +/- "
         f"{1000 * PRINTED_NS:g} ps", f"{SESSIONS} extracted as the report extracts, printed to 1 ps",
         report_figure, False),
    Rule("advance", "clock report", r"sram_advance_\S+",
         f"+/- the spread of the clock pins' late arrival changes, +/- {1000 * PRINTED_NS:g} ps",
         "an advance is a difference of arrivals, each of which moves within that spread", report_figure, False),

    # own hold-repair report
    Rule("hold-cells", "hold repair", r"hold_(cells|area)_\w+|hold_standard_cell_area_um2|hold_repair_\w*pct",
         "equal", "no cell is added, removed or resized, so every pass keeps its cells and share", same, False),
    Rule("hold-slack", "hold repair", r"hold_slack_\w+",
         f"+ the change of the worst hold slack, +/- {1000 * (SIGNOFF_NS + PRINTED_NS):g} ps",
         "the hand-off views' worst slack; " + HANDOFF_REASON + ", printed to 1 ps",
         hold_check_slack, False),
]


def check_layout(report_path, layout, required):
    """The sign-off report must name the layout's DEF among its inputs, by content."""
    with open(report_path) as text:
        inputs = json.load(text).get("inputs")
    if not inputs:
        if required:
            raise InputError(f"{report_path} names no inputs, so its figures cannot be tied to {layout}")
        return "not named"
    digest = hashlib.sha256()
    with open(layout, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        raise InputError(f"{report_path} signs off another layout than {layout}")
    return "the same DEF"


def check_age(layout, folders):
    """Own reports older than the layout were made on an earlier one."""
    built = os.path.getmtime(layout)
    for pattern in ("clock_tree_*.rpt", "hold_repair.log", "clocks_*.rpt"):
        for folder in folders:
            for path in glob.glob(os.path.join(folder, pattern)):
                if os.path.getmtime(path) < built:
                    raise InputError(f"{path} is older than {layout}, so it reports an earlier layout")


def read_def_compare(path):
    with open(path) as text:
        content = text.read()
    verdict = re.search(r"^def compare: (PASS|FAIL)", content, re.M)
    count = re.search(r"^FIGURE def_changed_nets (\d+)$", content, re.M)
    shapes = re.search(r"^FIGURE def_changed_nets_shapes (\d+)$", content, re.M)
    if not verdict or not count or not shapes:
        raise InputError(f"{path} has no verdict or no count of changed nets")
    if verdict.group(1) != "PASS":
        raise InputError(f"the DEF comparison failed, see {path}")
    return int(shapes.group(1)), int(count.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side, release in (("before", "1.2"), ("after", "1.3")):
        add_release_arguments(parser, side, release, "sign-off figures or report")
        parser.add_argument(f"--{side}-timing", required=True,
                            help=f"release {release}'s timer session tables (KIND_MODE_CORNER.tsv)")
        parser.add_argument(f"--{side}-parasitics", required=True,
                            help=f"release {release}'s hand-off extraction, with %% for the corner")
    parser.add_argument("--def-compare", required=True, help="report of the DEF comparison with --metal-only")
    parser.add_argument("--liberty", required=True, action="append",
                        help="Liberty of the power check's corner, the cells' first (for the voltage), then the SRAM's")
    parser.add_argument("--labels", default="1.2,1.3", help="names of the two releases")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")

    # figures
    # The earlier release's figures may be its run record, which names no layout. Its own reports may
    # be older than a layout that was written again unchanged, so only the new release's are dated.
    before_tie = check_layout(arguments.before_signoff, arguments.before_layout, False)
    after_tie = check_layout(arguments.after_signoff, arguments.after_layout, True)
    check_age(arguments.after_layout, (arguments.after_checks, arguments.after_reports))
    sources, (before_verdict, after_verdict) = read_figures(arguments)
    before_signoff, after_signoff = sources["sign-off"]
    for key in ("power_mw", "period_ns", "workload_ns", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in before_signoff:
            raise InputError(f"{labels[0]}'s sign-off figures lack {key}, which the rules need")
    context = {"before": before_signoff, "after": after_signoff}

    # what the layouts give
    context["changed_nets"] = read_def_compare(arguments.def_compare)
    _, before_wiring = read_wiring(arguments.before_layout)
    _, after_wiring = read_wiring(arguments.after_layout)
    rises, falls, via_rise, via_fall, wired = wiring_changes(before_wiring, after_wiring)
    context.update({"wire_rises": rises, "wire_falls": falls, "via_rise": via_rise, "via_fall": via_fall})

    context["capacitance"] = {}
    for kit_corner, corner in KIT_CORNERS.items():
        before_caps = read_spef_capacitance(arguments.before_parasitics.replace("%", corner))
        after_caps = read_spef_capacitance(arguments.after_parasitics.replace("%", corner))
        rise, fall, before_total, _ = capacitance_changes(before_caps, after_caps)
        signoff_key = f"wire_capacitance_{kit_corner}_pf"
        if signoff_key not in before_signoff:
            raise InputError(f"{labels[0]}'s sign-off figures lack {signoff_key}")
        context["capacitance"][corner] = (rise, fall, before_signoff[signoff_key] / before_total)
    voltage = read_voltage(arguments.liberty[0])
    frequency_ghz = 1.0 / before_signoff["period_ns"]
    rise, fall, scale = context["capacitance"]["typ"]
    # pF x V^2 x GHz gives mW
    context["switching_rise"] = scale * rise * voltage ** 2 * frequency_ghz
    context["switching_fall"] = scale * fall * voltage ** 2 * frequency_ghz

    context["signoff_sessions"] = Sessions(arguments.before_timing, arguments.after_timing, "handoff",
                                           SIGNOFF_MODES, ("slow", "typ", "fast"))
    context["tree_sessions"] = Sessions(arguments.before_timing, arguments.after_timing, "check",
                                        CLOCK_MODES, ("slow", "typ", "fast"))
    context["report_sessions"] = Sessions(arguments.before_timing, arguments.after_timing, "flow",
                                          CLOCK_MODES, CLOCK_REPORT_CORNERS)

    # Internal energy moves with a cell's load and with its input slew, one rise and one fall a period
    # at most on every net, like the switching.
    slopes = {}
    for path in arguments.liberty:
        slopes.update(read_power_slopes(path))
    input_slew = context["signoff_sessions"].input_slew
    if input_slew is None:
        raise InputError("no session lists the slew at every cell input")
    masters = {name.replace("\\", ""): master for name, master in read_masters(arguments.after_layout).items()}
    slew_energy = 0.0
    for pin, change in input_slew.items():
        master = masters.get(pin.rpartition("/")[0])
        if master not in slopes:
            raise InputError(f"no internal power of {master} for {pin} in the Liberty files")
        slew_energy += abs(change) * (slopes[master][("rise", "slew")] + slopes[master][("fall", "slew")])
    load_energy = max(slope[("rise", "load")] + slope[("fall", "load")] for slope in slopes.values())
    load = load_energy * scale * frequency_ghz
    slew = slew_energy * frequency_ghz
    context["internal_rise"] = load * rise + slew
    context["internal_fall"] = load * fall - slew

    # rules
    print_rules(f"Rules for release {labels[1]} against {labels[0]}, a change in metal and via layers only", RULES,
                labels)

    print()
    print("What the two layouts give")
    print(f"  changed nets, DEF comparison       {context['changed_nets'][0]} with changed shapes, {context['changed_nets'][1]} records")
    print(f"  nets whose wire or vias changed    {wired}")
    for layer in sorted(set(rises) | set(falls)):
        print(f"  wire {layer:<12} um rises {rises.get(layer, 0.0):12.2f}  falls {falls.get(layer, 0.0):12.2f}")
    print(f"  vias                  rises {via_rise:12d}  falls {via_fall:12d}")
    for corner, (rise, fall, scale) in context["capacitance"].items():
        print(f"  capacitance {corner:<4} pF      rises {rise:12.4f}  falls {fall:12.4f}"
              f"  sign-off / hand-off {scale:.4f}")
    print(f"  internal energy of a rise and a fall: at most {load_energy:.4f} pJ a pF of load; "
          f"{slew_energy:.4f} pJ from the slews of {sum(1 for change in input_slew.values() if change)} cell inputs "
          f"that moved at typical, by {sum(abs(change) for change in input_slew.values()):.4f} ns in all")
    print(f"  internal power mW     rises {context['internal_rise']:12.4f}  falls {context['internal_fall']:12.4f}")
    print(f"  switching power mW    rises {context['switching_rise']:12.4f}  falls {context['switching_fall']:12.4f}"
          f"  at {voltage:g} V and {1000 * frequency_ghz:.1f} MHz")
    for label, sessions in (("hand-off parasitics", context["signoff_sessions"]),
                            ("clock tree check's extraction", context["tree_sessions"]),
                            ("flow extraction", context["report_sessions"])):
        print(f"  changes in ns on the {label}: clock pin arrivals, endpoint slacks, clock pin slews, worst slack")
        for key in sorted(sessions.arrivals):
            ranges = [sessions.arrivals[key], sessions.setup[key], sessions.hold[key], sessions.slew[key]]
            worst = [sessions.change[("worst", *key, check)] for check in ("setup", "hold")]
            print(f"    {' '.join(key):<14} arrival {ranges[0][0]:+.4f} to {ranges[0][1]:+.4f}"
                  f"  setup {ranges[1][0]:+.4f} to {ranges[1][1]:+.4f}  hold {ranges[2][0]:+.4f} to {ranges[2][1]:+.4f}"
                  f"  slew {ranges[3][0]:+.4f} to {ranges[3][1]:+.4f}  worst {worst[0]:+.4f} {worst[1]:+.4f}")
    print(f"sign-off verdicts: {labels[0]} {before_verdict}, {labels[1]} {after_verdict}; layouts named by the "
          f"reports: {labels[0]} {before_tie}, {labels[1]} {after_tie}")

    misses, compared, moved = compare_figures(sources, RULES, context, labels, 37)
    print()
    print("Largest relative changes")
    for share, source, name, old, new in sorted(moved, reverse=True)[:10]:
        print(f"  {source:<13} {name:<48} {number(old):>14} to {number(new):<14} {100 * share:8.2f}%")
    print()
    return print_verdict(compared, misses, labels, len(moved))


if __name__ == "__main__":
    run(main)
