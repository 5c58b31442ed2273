#!/usr/bin/env python3
"""Release 1.2's figures against release 1.1's, each difference held to a rule that explains it."""

import argparse
import csv
import math
import os
import re
from collections import Counter

from spare_cells import SPARE_NAME, TIE_NET
from lef_views import read_lef
from release_compare_common import (RUN_TIME, SAME, InputError, Rule, add_release_arguments, compare_figures, energy,
                                    equals, kept_rules, power_sum, print_rules, print_verdict, read_figures,
                                    read_masters, run, same)

# Tie wires run beside released wires and add coupling that the sign-off's extraction counts as
# grounded. Every spare input has its own Metal2 access beside its cell, so a tie wire shares a
# track with a released wire for a few um at a time. At minimum Metal2 spacing that is about
# 0.08 fF a um, so 12 um of shared run adds 1 fF, which slows a drive-1 gate of the kit by
# 4.5 ps at the slow corner (its slow Liberty) and by less at fast. A path meets few such nets,
# so we allow 5 ps on every slack and clock arrival where only ties were added.
TIE_TOLERANCE_NS = 0.005
# own reports print 1 ps, so two readings may differ by one unit more
REPORTED_NS = TIE_TOLERANCE_NS + 0.001
COUPLING = "12 um of tie wire beside a released wire adds 1 fF, 4.5 ps on a drive-1 gate at slow"

# Sites are chosen around released wiring, so a tie net may detour. Its wire is held to twice the
# minimum spanning tree of its cells' centres, plus the pin access inside each cell.
DETOUR = 2.0
PIN_ACCESS_UM = 5.0
# a via to Metal2 at each pin and changes of layer along the way
VIAS_PER_TIE_PIN = 6

# A repair cell sits beside its capture flop and splits one net in two, both routed again locally.
REPAIR_WIRE_UM = 200.0
REPAIR_VIAS = 20
REPAIR_NETS = 2
# a delay cell's internal and switching power at the workload's data activity, rounded up
REPAIR_POWER_MW = 0.002

# Neither the spares nor the ties switch, so internal power moves only with the slews that the
# added coupling changes. Switching power rises with the capacitance on switching neighbours,
# which we allow at twice the mean activity of the block's wire.
INTERNAL_TOLERANCE = 0.005
SWITCHING_ACTIVITY_FACTOR = 2.0
SWITCHING_FALL = 0.001
# the tie wire's own coupling is counted on the tie net and again on its neighbour
CAPACITANCE_FACTOR = 2.0
# Static drop follows the total current, plus a margin for where the current is drawn. Leakage
# weighs far more than its share of power: the decap fill's 69.7 uW raised the drop from 1.00 to
# 1.81 mV in release 1.1's run, so a change of leakage is allowed 12 mV a mW on top.
IR_MARGIN = 0.02
IR_PER_LEAKAGE_MV = 12.0
AREA_TOLERANCE_UM2 = 0.01
PRINTED_AREA_UM2 = 0.1
PRINTED_PCT = 0.0011


# inputs
def read_leakage(path):
    """Return {cell: (lowest, highest) leakage in mW} over its states, from a Liberty file."""
    with open(path) as text:
        content = text.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', content)
    scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}.get(unit.group(1) if unit else None)
    if scale is None:
        raise InputError(f"{path}: no leakage unit that we know")
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
    starts = [(match.start(), match.group(1)) for match in cell_start.finditer(content)]
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(content), None)]):
        block = content[start:end]
        values = [float(value) for value in re.findall(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", block)]
        values += [float(value) for value in
                   re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+)", block)]
        if values:
            cells[cell] = (min(values) * scale, max(values) * scale)
    return cells


def read_spare_list(path, sizes):
    """Spare count, area, flops, tie nets, tie pins and the tie wire that the spare list allows."""
    with open(path, newline="") as text:
        reader = csv.DictReader(text)
        rows = list(reader)
    needed = {"instance", "cell", "cluster", "x_um", "y_um", "inputs"}
    if not needed <= set(reader.fieldnames or []):
        raise InputError(f"{path} lacks one of the columns {', '.join(sorted(needed))}")
    area, flops = 0.0, 0
    points = {}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != row["cluster"].zfill(3):
            raise InputError(f"{path}: {name} is no spare of cluster {row['cluster']}")
        if cell not in sizes:
            raise InputError(f"{path}: no LEF size for {cell}")
        width, height = sizes[cell]
        area += width * height
        flops += cell.startswith("sg13g2_sdf")
        centre = (float(row["x_um"]) + width / 2, float(row["y_um"]) + height / 2)
        nets = [pair.partition("=")[2] for pair in row["inputs"].split()]
        if match.group(2) in ("tielo", "tiehi"):
            nets.append(f"spare_{match.group(1)}_{match.group(2)[3:]}")
        for net in nets:
            tie = TIE_NET.match(net)
            if not tie or tie.group(1) != match.group(1):
                raise InputError(f"{path}: {name} has an input on {net}, not on its cluster's tie nets")
            points.setdefault(net, []).append(centre)
    span = sum(spanning_tree(net_points) for net_points in points.values())
    pins = sum(len(net_points) for net_points in points.values())
    return {"spares": len(rows), "spare_area": area, "spare_flops": flops, "tie_nets": len(points),
            "tie_pins": pins, "tie_span": span}


def spanning_tree(points):
    """Length in um of the rectilinear minimum spanning tree of the points."""
    if len(points) < 2:
        return 0.0
    distance = [math.inf] * len(points)
    joined = [False] * len(points)
    distance[0], length = 0.0, 0.0
    for _ in points:
        index = min((i for i in range(len(points)) if not joined[i]), key=distance.__getitem__)
        joined[index] = True
        length += distance[index]
        x, y = points[index]
        for other, (ox, oy) in enumerate(points):
            if not joined[other]:
                distance[other] = min(distance[other], abs(x - ox) + abs(y - oy))
    return length


def read_repair_list(path):
    if not path or not os.path.exists(path):
        return []
    with open(path) as text:
        return [line.strip() for line in text if line.strip()]


# rules
def added(count_key, area=False):
    def bounds(name, before, after, context):
        value = before + context[count_key]
        tolerance = AREA_TOLERANCE_UM2 if area else 0.0
        return value - tolerance, value + tolerance
    return bounds


def exactly(function, tolerance=0.0):
    def bounds(name, before, after, context):
        value = function(before, context)
        return value - tolerance, value + tolerance
    return bounds


def within(tolerance, repair_rises=False):
    def bounds(name, before, after, context):
        high = math.inf if repair_rises and context["repairs"] else before + tolerance
        return before - tolerance, high
    return bounds


def wire_total(name, before, after, context):
    grows = 1e-6 if context["tie_pins"] else 0.0
    return before + grows, before + context["wire_allowance"]


def wire_layer(name, before, after, context):
    return before - context["repairs"] * REPAIR_WIRE_UM, before + context["wire_allowance"]


def via_count(name, before, after, context):
    grows = 1 if context["tie_pins"] else 0
    return before + grows, before + context["via_allowance"]


def capacitance(name, before, after, context):
    per_um = before / context["before"]["wire_length_um"]
    grown = context["after"]["wire_length_um"] - context["before"]["wire_length_um"]
    return before * (1 - SAME), before + CAPACITANCE_FACTOR * per_um * max(grown, 0.0)


def leakage(name, before, after, context):
    return before + context["leakage_low"], before + context["leakage_high"]


def switching(name, before, after, context):
    return before * (1 - SWITCHING_FALL), before + context["switching_allowance"] + context["repair_power"]


def internal(name, before, after, context):
    margin = before * INTERNAL_TOLERANCE + context["repair_power"]
    return before - margin, before + margin


def power_group(name, before, after, context):
    margin = (before * INTERNAL_TOLERANCE + context["switching_allowance"] + context["leakage_span"]
              + context["repair_power"])
    return before - margin, before + margin


def ir_drop(name, before, after, context):
    old, new = context["before"], context["after"]
    power = abs(new["power_mw"] - old["power_mw"]) / old["power_mw"]
    leakage_mv = IR_PER_LEAKAGE_MV * abs(new["leakage_power_mw"] - old["leakage_power_mw"])
    margin = before * (IR_MARGIN + power + leakage_mv / old["ir_drop_mv"])
    return before - margin, before + margin


def hold_share(with_repairs):
    def bounds(name, before, after, context):
        old, new = context["before"]["cell_area_um2"], context["after"]["cell_area_um2"]
        area = before / 100.0 * old + (context["repair_area"] if with_repairs else 0.0)
        value = 100.0 * area / new
        return value - PRINTED_PCT, value + PRINTED_PCT
    return bounds


def eco2_pass(name, before, after, context):
    if name.startswith("hold_area_"):
        return equals("repair_area", PRINTED_AREA_UM2)(name, before, after, context)
    return equals("repairs")(name, before, after, context)


RULES = [
    # sign-off: kept as released
    *kept_rules("ECO 2 keeps the RTL, the bench and the synthesized netlist",
                "ECO 2 keeps the outline, the rows and the SRAMs",
                "the constraints are the same files; spare inputs are tied and outputs open, "
                "so the spares start, end and cross no timed path"),
    Rule("zero", "sign-off", r"cells_removed|cells_resized|cells_moved|router_violations|drc_violations|pad_power_mw",
         "equal (0)", "released cells are locked, the ECO routes clean and the block has no pads", same, False),
    RUN_TIME,

    # sign-off: the spares and repair cells
    Rule("frozen-added", "sign-off", r"cells_added",
         "spares + repair cells", "the frozen check counts from each release's own start", equals("added_cells"),
         False),
    Rule("frozen-nets", "sign-off", r"nets_rerouted",
         f"tie nets + {REPAIR_NETS} x repair cells",
         "tie nets are new, and each repair cell splits one released net", equals("rerouted_nets"), False),
    Rule("cells", "sign-off", r"placed_cells",
         "+ spares + repair cells", "fill and decap are not counted", added("added_cells"), False),
    Rule("area", "sign-off", r"cell_area_um2",
         "+ spare area + repair area", "LEF sizes of the spare list's and the repair list's cells",
         added("added_area", area=True), False),
    Rule("utilisation", "sign-off", r"utilisation_pct",
         "+ 100 x added area / core area", "cells and macros over the core, with the core kept",
         exactly(lambda before, context: before + 100.0 * context["added_area"] / context["after"]["core_area_um2"],
                 1e-6), False),
    Rule("wire", "sign-off", r"wire_length_um",
         f"grows, by at most {DETOUR:g} x tie trees + {PIN_ACCESS_UM:g} um a tie pin + {REPAIR_WIRE_UM:g} um a repair",
         "no released net is routed again; tie trees are spanning trees of the spare list's cells",
         wire_total, False),
    Rule("wire-layer", "sign-off", r"wire_length_\w+_um",
         f"no less, but {REPAIR_WIRE_UM:g} um a repair; grows at most as the total",
         "released wires stay on their layers", wire_layer, False),
    Rule("vias", "sign-off", r"vias",
         f"grows, by at most {VIAS_PER_TIE_PIN} a tie pin + {REPAIR_VIAS} a repair",
         "a via at each tie pin and changes of layer", via_count, False),
    Rule("capacitance", "sign-off", r"wire_capacitance_\w+_pf",
         f"grows, by at most {CAPACITANCE_FACTOR:g} x 1.1's mean pF a um x added wire",
         "coupling of a new tie wire counts on the tie net and on its neighbour", capacitance, False),
    Rule("leakage", "sign-off", r"leakage_power_mw",
         "+ leakage of cells added less cells removed, each between its lowest and highest state",
         "spares go where decap was; the typical Liberty gives each cell's leakage", leakage, False),
    Rule("switching", "sign-off", r"switching_power_mw",
         f"falls at most {100 * SWITCHING_FALL:g}%; grows at most {SWITCHING_ACTIVITY_FACTOR:g} x the "
         f"relative typical wire capacitance growth, + {1000 * REPAIR_POWER_MW:g} uW a repair",
         "ties do not switch, but their neighbours see more capacitance", switching, False),
    Rule("internal", "sign-off", r"internal_power_mw",
         f"within {100 * INTERNAL_TOLERANCE:g}%, + {1000 * REPAIR_POWER_MW:g} uW a repair",
         "spares do not switch; slews move a little with the added coupling", internal, False),
    Rule("power-total", "sign-off", r"power_mw",
         "internal + switching + leakage of 1.2", "each part is held by its own rule", power_sum, False),
    Rule("power-group", "sign-off", r"(clock|sequential|combinational|macro)_power_mw",
         f"within {100 * INTERNAL_TOLERANCE:g}% + the switching and leakage allowances + repairs",
         "a group holds a share of the same three parts", power_group, False),
    Rule("energy", "sign-off", r"workload_energy_nj",
         "power x workload time", "the workload is the same", energy, False),
    Rule("ir", "sign-off", r"ir_drop_(mv|pct)",
         f"moves with total power, + {100 * IR_MARGIN:g}%, + {IR_PER_LEAKAGE_MV:g} mV a mW of leakage change",
         "the grid is kept; static drop follows the current, and leakage more than its share", ir_drop, False),
    Rule("setup", "sign-off", r"setup_slack_\w+",
         f"within {1000 * TIE_TOLERANCE_NS:g} ps", COUPLING,
         within(TIE_TOLERANCE_NS), False),
    Rule("hold", "sign-off", r"hold_slack_\w+",
         f"within {1000 * TIE_TOLERANCE_NS:g} ps; may rise further with repair cells",
         COUPLING + "; repair delay cells add hold margin", within(TIE_TOLERANCE_NS, True), False),
    Rule("clock", "sign-off", r"clock_arrival_\w+|clock_latency_ns|clock_skew_ns|port_skew_ns",
         f"within {1000 * TIE_TOLERANCE_NS:g} ps", "the trees are kept; only coupling changes",
         within(TIE_TOLERANCE_NS), False),
    Rule("clock-slew", "sign-off", r"clock_slew_ps",
         f"within {1000 * TIE_TOLERANCE_NS:g} ps", "the trees are kept; only coupling changes",
         within(1000 * TIE_TOLERANCE_NS), False),

    # own clock reports
    Rule("sinks", "clock tree", r"clock_sinks_\w+",
         "equal", "spare flops have their clock pins tied low, so no tree gains a sink", same, False),
    Rule("tree", "clock tree", r"clock_(skew|insertion)_\w+",
         f"within {1000 * REPORTED_NS:g} ps", "coupling of the tie wires, printed to 1 ps", within(REPORTED_NS),
         False),
    Rule("report-sinks", "clock report", r"clock_report_\w+_sinks",
         "equal", "spare flops have their clock pins tied low, so no tree gains a sink", same, False),
    Rule("report-arrival", "clock report", r"clock_report_\w+_(first|mean|last|spread)|sram_advance_\S+",
         f"within {1000 * REPORTED_NS:g} ps", "coupling of the tie wires, printed to 1 ps", within(REPORTED_NS),
         False),

    # own hold-repair report
    Rule("hold-eco2", "hold repair", r"hold_(cells|area)_eco2\w*",
         "the repair list's cells and area", "ECO 2's own pass, new in 1.2", eco2_pass, True),
    Rule("hold-all", "hold repair", r"hold_cells_all",
         "+ repair cells", "released passes are kept", added("repairs"), False),
    Rule("hold-all-area", "hold repair", r"hold_area_all_um2",
         "+ repair area", "released passes are kept",
         exactly(lambda before, context: before + context["repair_area"], PRINTED_AREA_UM2), False),
    Rule("hold-pass", "hold repair", r"hold_(cells|area)_\w+",
         "equal", "released cells are kept", within(PRINTED_AREA_UM2 / 2), False),
    Rule("hold-base", "hold repair", r"hold_standard_cell_area_um2",
         "+ spare area + repair area", "the spares count in the standard-cell area",
         exactly(lambda before, context: before + context["added_area"], PRINTED_AREA_UM2), False),
    Rule("hold-share-eco", "hold repair", r"hold_repair_(slow_fast_)?pct",
         "(1.1's repair area + repair list's) / 1.2's cell area",
         "the spares dilute the share, and ECO 2's delay cells count in all passes and in slow and fast",
         hold_share(True), False),
    Rule("hold-share", "hold repair", r"hold_repair_\w+_pct",
         "1.1's repair area / 1.2's cell area", "the spares dilute the share", hold_share(False), False),
    Rule("hold-slack", "hold repair", r"hold_slack_\w+",
         f"within {1000 * REPORTED_NS:g} ps; may rise further with repair cells",
         "coupling of the tie wires, printed to 1 ps", within(REPORTED_NS, True), False),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side, release in (("before", "1.1"), ("after", "1.2")):
        add_release_arguments(parser, side, release, "sign-off report.json")
    parser.add_argument("--spare-list", required=True, help="the spare list (CSV)")
    parser.add_argument("--repair-list", help="ECO 2's repair cells, one instance a line")
    parser.add_argument("--liberty", required=True, help="Liberty of the power check's corner, for leakage")
    parser.add_argument("--labels", default="1.1,1.2", help="names of the two releases")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes, _, _ = read_lef([os.path.join(platform, "sg13g2_stdcell.lef")])

    # the spares and repairs that explain the differences
    context = read_spare_list(arguments.spare_list, sizes)
    repair_names = read_repair_list(arguments.repair_list)
    before_masters = read_masters(arguments.before_layout)
    after_masters = read_masters(arguments.after_layout)
    missing = [name for name in repair_names if name not in after_masters]
    if missing:
        raise InputError(f"repair cells not in {arguments.after_layout}: {', '.join(missing[:5])}")
    repair_area = sum(sizes[after_masters[name]][0] * sizes[after_masters[name]][1] for name in repair_names)
    context.update({
        "repairs": len(repair_names), "repair_area": repair_area,
        "added_cells": context["spares"] + len(repair_names),
        "added_area": context["spare_area"] + repair_area,
        "rerouted_nets": context["tie_nets"] + REPAIR_NETS * len(repair_names),
        "repair_power": REPAIR_POWER_MW * len(repair_names),
        "wire_allowance": DETOUR * context["tie_span"] + PIN_ACCESS_UM * context["tie_pins"]
        + REPAIR_WIRE_UM * len(repair_names),
        "via_allowance": VIAS_PER_TIE_PIN * context["tie_pins"] + REPAIR_VIAS * len(repair_names),
    })

    # leakage of every master whose count changed, decap and fill included
    liberty = read_leakage(arguments.liberty)
    counts = Counter(after_masters.values())
    counts.subtract(Counter(before_masters.values()))
    low = high = 0.0
    for master, change in counts.items():
        if not change:
            continue
        if master not in liberty:
            raise InputError(f"no leakage for {master} in {arguments.liberty}")
        least, most = liberty[master]
        low += change * (least if change > 0 else most)
        high += change * (most if change > 0 else least)
    context.update({"leakage_low": low, "leakage_high": high, "leakage_span": max(abs(low), abs(high))})

    # figures
    sources, (before_verdict, after_verdict) = read_figures(arguments)
    before_signoff, after_signoff = sources["sign-off"]
    context["before"], context["after"] = before_signoff, after_signoff
    for key in ("wire_length_um", "cell_area_um2", "core_area_um2", "power_mw", "workload_ns", "internal_power_mw",
                "switching_power_mw", "leakage_power_mw", "ir_drop_mv"):
        if key not in before_signoff or key not in after_signoff:
            raise InputError(f"a sign-off report lacks {key}, which the rules need")
    capacitance_key = next((key for key in before_signoff if key.startswith("wire_capacitance_typ")), None)
    if capacitance_key is None or capacitance_key not in after_signoff:
        raise InputError("a sign-off report lacks the typical wire capacitance, which the rules need")
    growth = (after_signoff[capacitance_key] - before_signoff[capacitance_key]) / before_signoff[capacitance_key]
    context["switching_allowance"] = before_signoff["switching_power_mw"] * SWITCHING_ACTIVITY_FACTOR * max(growth, 0.0)

    # rules
    print_rules(f"Rules for release {labels[1]} against {labels[0]}", RULES, labels)
    print()
    print("What the spare list and the layouts give")
    for key in ("spares", "spare_flops", "spare_area", "tie_nets", "tie_pins", "tie_span", "repairs", "repair_area",
                "wire_allowance", "via_allowance", "leakage_low", "leakage_high", "switching_allowance"):
        print(f"  {key:<20} {context[key]:.6g}")
    print(f"  repair list          {arguments.repair_list if repair_names else 'none'}")
    print(f"sign-off verdicts: {labels[0]} {before_verdict}, {labels[1]} {after_verdict}")

    misses, compared, _ = compare_figures(sources, RULES, context, labels, 33)
    print()
    return print_verdict(compared, misses, labels)


if __name__ == "__main__":
    run(main)
