"""Readers, rule table and figure comparison shared by the release comparisons."""

import json
import math
import os
import re
import sys
from collections import namedtuple

SAME = 1e-9
POWER_SUM_MW = 0.001
ENERGY_TOLERANCE = 1e-4

CLOCK_TREE_RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]
CLOCK_REPORT_RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]

Rule = namedtuple("Rule", "key source pattern text reason bounds new")


class InputError(Exception):
    pass


def add_release_arguments(parser, side, release, signoff):
    parser.add_argument(f"--{side}-signoff", required=True, help=f"release {release}'s {signoff}")
    parser.add_argument(f"--{side}-checks", required=True,
                        help=f"release {release}'s own-check folder (clock tree reports, hold_repair.log)")
    parser.add_argument(f"--{side}-reports", required=True,
                        help=f"release {release}'s flow reports (clocks_MODE_CORNER.rpt)")
    parser.add_argument(f"--{side}-layout", required=True, help=f"release {release}'s final DEF")


# inputs
def read_signoff(path):
    with open(path) as text:
        report = json.load(text)
    figures = report.get("figures")
    if not figures:
        raise InputError(f"{path} holds no figures")
    return {name: float(value) for name, value in figures.items()}, report.get("verdict", "none")


def read_clock_tree(folder):
    figures = {}
    for mode, corner in CLOCK_TREE_RUNS:
        path = os.path.join(folder, f"clock_tree_{mode}_{corner}.rpt")
        with open(path) as text:
            content = text.read()
        if not re.search(rf"^clock tree {mode} {corner}: PASS$", content, re.M):
            raise InputError(f"{path} has no passing verdict")
        for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", content, re.M):
            figures[name] = float(value)
        for domain, sinks in re.findall(r"^(\w+): (\d+) sinks,", content, re.M):
            figures[f"clock_sinks_{mode}_{corner}_{domain}"] = float(sinks)
    return figures


def read_clock_report(folder):
    figures = {}
    columns = ("sinks", "first", "mean", "last", "spread")
    for mode, corner in CLOCK_REPORT_RUNS:
        path = os.path.join(folder, f"clocks_{mode}_{corner}.rpt")
        with open(path) as text:
            lines = text.read().splitlines()
        if not lines or lines[0] != f"{mode} mode, {corner} corner, late arrivals in ns":
            raise InputError(f"{path} lacks its title line")
        rows = 0
        for line in lines[1:]:
            words = line.split()
            if not words or words == ["domain", *columns] or words == ["pin", "clock", "advance"]:
                continue
            if len(words) == 6:
                for column, value in zip(columns, words[1:]):
                    figures[f"clock_report_{mode}_{corner}_{words[0]}_{column}"] = float(value)
                rows += 1
            elif len(words) == 3:
                figures[f"sram_advance_{mode}_{corner}_{words[0]}"] = float(words[2])
            else:
                raise InputError(f"unparsed line in {path}: {line}")
        if not rows:
            raise InputError(f"{path} has no domain rows")
    return figures


def read_hold_repair(folder):
    path = os.path.join(folder, "hold_repair.log")
    with open(path) as text:
        content = text.read()
    if not re.search(r"^hold repair: PASS", content, re.M):
        raise InputError(f"{path} has no passing verdict")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", content, re.M):
        figures[name] = float(value)
    for name, cells, area in re.findall(r"^([a-z0-9]+_[a-z0-9_]+)\s+.*?\s(\d+)\s+([\d.]+)\s+[\d.]+%$", content, re.M):
        figures[f"hold_cells_{name}"] = float(cells)
        figures[f"hold_area_{name}_um2"] = float(area)
    total = re.search(r"^hold repair\s+all passes.*?\s(\d+)\s+([\d.]+)\s+[\d.]+%$", content, re.M)
    area = re.search(r"^Standard-cell area ([\d.]+) um2", content, re.M)
    if not total or not area:
        raise InputError(f"{path} lacks its total row or its standard-cell area")
    figures["hold_cells_all"] = float(total.group(1))
    figures["hold_area_all_um2"] = float(total.group(2))
    figures["hold_standard_cell_area_um2"] = float(area.group(1))
    return figures


def read_masters(path):
    """Return {instance: master} of a DEF's COMPONENTS, read up to their end."""
    masters = {}
    with open(path) as text:
        inside = False
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            words = line.split()
            if words[:1] == ["-"]:
                masters[words[1]] = words[2]
    raise InputError(f"{path} has no complete COMPONENTS section")


def read_figures(arguments):
    """Figures of both releases by source, and the two sign-off verdicts."""
    before_signoff, before_verdict = read_signoff(arguments.before_signoff)
    after_signoff, after_verdict = read_signoff(arguments.after_signoff)
    sources = {
        "sign-off": (before_signoff, after_signoff),
        "clock tree": (read_clock_tree(arguments.before_checks), read_clock_tree(arguments.after_checks)),
        "clock report": (read_clock_report(arguments.before_reports), read_clock_report(arguments.after_reports)),
        "hold repair": (read_hold_repair(arguments.before_checks), read_hold_repair(arguments.after_checks)),
    }
    return sources, (before_verdict, after_verdict)


# rules
def same(name, before, after, context):
    return before, before


def any_value(name, before, after, context):
    return -math.inf, math.inf


def equals(key, tolerance=0.0):
    def bounds(name, before, after, context):
        return context[key] - tolerance, context[key] + tolerance
    return bounds


def power_sum(name, before, after, context):
    figures = context["after"]
    value = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    return value - POWER_SUM_MW, value + POWER_SUM_MW


def energy(name, before, after, context):
    figures = context["after"]
    value = figures["power_mw"] * figures["workload_ns"] / 1000.0
    return value * (1 - ENERGY_TOLERANCE), value * (1 + ENERGY_TOLERANCE)


def kept_rules(rtl_reason, outline_reason, constraint_reason):
    """Rules of the sign-off figures that no release comparison lets move, each with the release's reason."""
    return [
        Rule("same-rtl", "sign-off",
             r"bench_.*|lines_percent|branches_percent|(control_)?mutants_percent|synth_cells|logic_cells|registers"
             r"|all_levels_cells|workload_ns",
             "equal", rtl_reason, same, False),
        Rule("same-outline", "sign-off", r"(die|core)_\w+|macro_area_um2", "equal", outline_reason, same, False),
        Rule("same-constraints", "sign-off",
             r"period_\w+|timed_endpoints|exceptions|excepted_endpoints|max_delays_ns|crossings",
             "equal", constraint_reason, same, False),
    ]


RUN_TIME = Rule("run-time", "sign-off", r"rtl_simulation_s",
                "any", "time of the simulator run, no property of the design", any_value, False)


def rule_for(rules, source, name):
    for rule in rules:
        if rule.source == source and re.fullmatch(rule.pattern, name):
            return rule
    return None


# report
def number(value):
    if value is None:
        return "-"
    return f"{value:.10g}"


def print_rules(title, rules, labels):
    print(title)
    print()
    print(f"{'rule':<17} {'source':<13} figures")
    print(f"{'':<31} {labels[1]} may be")
    print(f"{'':<31} because")
    for rule in rules:
        print()
        print(f"{rule.key:<17} {rule.source:<13} {rule.pattern}")
        print(f"{'':<31} {rule.text}")
        print(f"{'':<31} {rule.reason}")


def compare_figures(sources, rules, context, labels, allowed_width):
    """Print every figure of both releases against its rule. Returns the misses, the count of figures
    compared and (relative change, source, name, before, after) of every figure that moved."""
    misses = []
    compared = 0
    moved = []
    for source, (before, after) in sources.items():
        if not before or not after:
            raise InputError(f"no {source} figures in one of the releases")
        width = max(len(name) for name in set(before) | set(after))
        print()
        print(f"{source:<{width}} {labels[0]:>16} {labels[1]:>16} {'difference':>14}   "
              f"{labels[1] + ' allowed':<{allowed_width}} rule")
        for name in sorted(set(before) | set(after)):
            old, new = before.get(name), after.get(name)
            rule = rule_for(rules, source, name)
            verdict = "ok"
            allowed = ""
            if rule is None:
                verdict = "MISS"
                misses.append(f"{source} {name}: no rule explains it")
            elif new is None or (old is None and not rule.new):
                verdict = "MISS"
                misses.append(f"{source} {name}: missing in {labels[1] if new is None else labels[0]}")
            else:
                low, high = rule.bounds(name, old if old is not None else 0.0, new, context)
                allowed = f"{number(low)} to {number(high)}" if low != high else number(low)
                if not low - abs(low) * SAME <= new <= high + abs(high) * SAME:
                    verdict = "MISS"
                    misses.append(f"{source} {name}: {number(old)} to {number(new)}, rule {rule.key} allows {allowed}")
                if old is not None and old != new:
                    moved.append((abs(new - old) / max(abs(old), 1e-9), source, name, old, new))
            compared += 1
            difference = f"{new - old:+.6g}" if old is not None and new is not None else "-"
            print(f"{name:<{width}} {number(old):>16} {number(new):>16} {difference:>14}   "
                  f"{allowed:<{allowed_width}} {rule.key if rule else '-'} {verdict}")
    return misses, compared, moved


def print_verdict(compared, misses, labels, changed=None):
    print(f"FIGURE release_figures_compared {compared}")
    if changed is not None:
        print(f"FIGURE release_figures_changed {changed}")
    print(f"FIGURE release_figures_unexplained {len(misses)}")
    for text in misses:
        print("MISS", text)
    if misses:
        print(f"release compare: FAIL, {len(misses)} of {compared} figures unexplained")
        return 1
    print(f"release compare: PASS, {compared} figures of {labels[1]} explained against {labels[0]}")
    return 0


# An input that cannot be read or lacks what the rules need ends the comparison with status 2.
def run(main):
    try:
        sys.exit(main())
    except InputError as error:
        print(f"release compare: {error}")
        sys.exit(2)
    except (OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"release compare: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
