#!/usr/bin/env python3
"""Victims and aggressors of every path that misses under the crosstalk bound, and whether the aggressors
can switch in the victim's window."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys

# Registers, latches, clock gates and keepers start a fan-in cone, and so do macros and tie cells.
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp|sighold|tie)")
CONE_LIMIT = 20000
# The ring's configuration is written only while its stream is disabled, and the time-set value only
# before it is armed.
STATIC = re.compile(r"u_register_ring\.(gen_bank\[\d+\]\.bank_(?!enable)|time_set_seconds\[)")
RESET = re.compile(r"(u_(core|pkt|ref|ring)_reset\.|rst_(core|pkt|ref|ring)_n$)")
CHECK_SIDES = {"setup": ("late", "early"), "hold": ("early", "late")}


class Parasitics:
    """Connections of every net and the couplings of the victims, from one corner's SPEF."""

    def __init__(self, path, victims):
        self.scale = None
        names, pin_net, raw = {}, {}, collections.defaultdict(list)
        self.driver, self.inputs, self.cell = {}, collections.defaultdict(list), {}
        section, net = None, None
        with open(path) as text:
            for line in text:
                if line.startswith("*"):
                    words = line.split()
                    key = words[0]
                    if key == "*C_UNIT":
                        self.scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                    elif key == "*NAME_MAP":
                        section = "names"
                    elif key == "*D_NET":
                        net = self.unescape(names.get(words[1], words[1]))
                        section = None
                    elif key in ("*CONN", "*CAP", "*RES"):
                        section = key
                    elif key == "*END":
                        section = None
                    elif section == "names" and len(words) == 2:
                        names[words[0]] = words[1]
                    elif section == "*CONN" and key in ("*I", "*P"):
                        self.connect(words, net, names, pin_net)
                    continue
                if section == "*CAP" and net in victims:
                    words = line.split()
                    if len(words) == 4:
                        raw[net].append((words[2], float(words[3])))
        if self.scale is None:
            raise ValueError(f"{path} has no *C_UNIT line")
        self.coupling = {}
        for victim, entries in raw.items():
            aggressors = collections.Counter()
            for node, value in entries:
                aggressors[self.node_net(node, names, pin_net)] += value * self.scale
            self.coupling[victim] = aggressors

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    def connect(self, words, net, names, pin_net):
        node, direction = words[1], words[2]
        pin_net[node] = net
        if words[0] == "*P":
            if direction == "I":
                self.driver[net] = ("", self.unescape(names.get(node, node)))
            return
        instance_key, pin = node.rsplit(":", 1)
        instance = self.unescape(names.get(instance_key, instance_key))
        cell = words[4] if len(words) > 4 and words[3] == "*D" else ""
        self.cell[instance] = cell
        if direction == "O":
            self.driver[net] = (instance, pin)
        elif direction == "I":
            self.inputs[instance].append(net)

    def node_net(self, node, names, pin_net):
        if node in pin_net:
            return pin_net[node]
        key = node.rsplit(":", 1)[0]
        return self.unescape(names.get(key, key))

    def sources(self, net):
        """Registers, macros, tie cells and ports whose values reach the net through logic, each with the
        net it drives, or None where the cone is larger than the limit or has an undriven net."""
        found, seen, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            if current not in self.driver:
                return None
            instance, pin = self.driver[current]
            cell = self.cell.get(instance, "")
            if not instance or SEQUENTIAL.match(cell) or not cell.startswith("sg13g2_"):
                found.append((instance or pin, current))
                continue
            for source_net in self.inputs[instance]:
                if source_net not in seen:
                    seen.add(source_net)
                    queue.append(source_net)
            if len(seen) > CONE_LIMIT:
                return None
        return found


def number(text):
    value = float(text)
    return None if math.isinf(value) else value


def read_windows(path):
    windows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        for line in text:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(row) != len(header):
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            windows[row["net"]] = row
    return windows


def intervals(row):
    """Switching intervals of a net: one for data, one per edge for a clock net, widened by its slew."""
    slew = float(row["slew"])
    rise = (number(row["min_rise"]), number(row["max_rise"]))
    fall = (number(row["min_fall"]), number(row["max_fall"]))
    timed = [pair for pair in (rise, fall) if None not in pair]
    if not timed:
        return []
    if row["tree_clocks"]:
        return [(low - slew, high + slew) for low, high in timed]
    return [(min(low for low, _ in timed) - slew, max(high for _, high in timed) + slew)]


def overlap(first, second, period):
    """True if two intervals meet on a time axis that repeats with the clock's period."""
    (low1, high1), (low2, high2) = first, second
    if high1 - low1 >= period or high2 - low2 >= period:
        return True
    for shift in range(math.floor((low1 - high2) / period), math.ceil((high1 - low2) / period) + 1):
        if low2 + shift * period <= high1 and low1 <= high2 + shift * period:
            return True
    return False


def shown(spans):
    return ", ".join(f"{low:.2f}..{high:.2f}" for low, high in spans) or "none"


class Session:
    def __init__(self, folder, name):
        self.name = name
        self.mode, self.corner = name.split("_")
        reports = f"{folder}/reports/crosstalk_{name}"
        self.periods = {}
        with open(f"{reports}.rpt") as text:
            for line in text:
                words = line.split()
                if words and words[0] == "clock":
                    self.periods[words[1]] = float(words[3])
        self.windows = read_windows(f"{reports}_windows.tsv")
        self.endpoints = {}
        with open(f"{reports}_endpoints.tsv") as text:
            header = text.readline().split()
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise ValueError(f"unparsed line in {reports}_endpoints.tsv: {line.rstrip()}")
                self.endpoints[fields[0]] = {key: float(value) for key, value in zip(header[1:], fields[1:])}
        self.paths = {}
        for check in CHECK_SIDES:
            with open(f"{reports}_{check}.json") as text:
                self.paths[check] = json.load(text)["checks"]
        self.spef = f"{folder}/spef/{name}/{self.corner}.spef"
        self.cones = {}

    def victims(self, path, check):
        """Nets of the path with the side and clock they are timed on; the common clock path is left out."""
        launch_side, capture_side = CHECK_SIDES[check]
        launch = [point["net"] for point in path.get("source_clock_path", []) if "net" in point]
        capture = [point["net"] for point in path.get("target_clock_path", []) if "net" in point]
        common = set(launch) & set(capture)
        nets = {}
        for point_net in launch:
            nets.setdefault(point_net, ("launch clock", launch_side, path.get("source_clock")))
        for point in path.get("source_path", []):
            if "net" in point:
                nets.setdefault(point["net"], ("data", launch_side, path.get("source_clock")))
        for point_net in capture:
            nets.setdefault(point_net, ("capture clock", capture_side, path.get("target_clock")))
        return {net: role for net, role in nets.items() if net not in common}, len(common)

    def switching_clocks(self, net, parasitics):
        """Clocks of the sources in the net's fan-in that can switch, and a note of the quiet ones.
        A static configuration register, a reset, a tie cell or a constant of the mode is quiet, and an
        untimed source counts as the clock ''."""
        if net in self.cones:
            return self.cones[net]
        sources = parasitics.sources(net)
        if sources is None:
            self.cones[net] = None, ""
            return self.cones[net]
        clocks, quiet = set(), collections.Counter()
        for source, driven in sources:
            row = self.windows.get(driven)
            if STATIC.match(source):
                quiet["static configuration"] += 1
            elif RESET.match(source):
                quiet["reset"] += 1
            elif row is not None and row["value"] in ("0", "1"):
                quiet["constants"] += 1
            elif row is None or not (row["data_clocks"] or row["tree_clocks"]):
                clocks.add("")
            else:
                clocks.update((row["data_clocks"] or row["tree_clocks"]).split(","))
        note = ", ".join(f"{kind} ({count})" for kind, count in sorted(quiet.items()))
        self.cones[net] = clocks, note
        return self.cones[net]

    def judge(self, aggressor, victim_spans, clock, parasitics):
        """Whether the aggressor can switch while the victim does, and why."""
        row = self.windows.get(aggressor)
        if row is None:
            return True, "no timed driver"
        if row["value"] in ("0", "1"):
            return False, f"held at {row['value']} in {self.mode}"
        if row["tree_clocks"]:
            clocks = set(row["tree_clocks"].split(","))
        else:
            clocks, quiet = self.switching_clocks(aggressor, parasitics)
            if clocks is None:
                return True, "fan-in too large to trace"
            if not clocks:
                return False, f"fed only by {quiet}"
        spans = intervals(row)
        if "" in clocks or not spans:
            return True, "untimed, may switch at any time"
        if clock is None or not victim_spans:
            return True, f"victim window unknown, aggressor in {', '.join(sorted(clocks))}"
        foreign = sorted(clocks - {clock})
        if foreign:
            return True, f"asynchronous to {clock} ({', '.join(foreign)})"
        period = self.periods[clock]
        if any(overlap(own, theirs, period) for own in spans for theirs in victim_spans):
            return True, f"{clock} window {shown(spans)} meets the victim's"
        return False, f"{clock} window {shown(spans)} apart from the victim's"


def analyse(session, check, path, parasitics, arguments, lines):
    victims, common = session.victims(path, check)
    endpoint = path["endpoint"]
    ranked = sorted(victims, key=lambda net: -sum(parasitics.coupling.get(net, {}).values()))
    total = switching = 0.0
    listed_switching = False
    body = []
    for rank, victim in enumerate(ranked):
        role, side, clock = victims[victim]
        row = session.windows.get(victim)
        victim_spans = intervals(row) if row else []
        aggressors = parasitics.coupling.get(victim, collections.Counter())
        victim_coupling = sum(aggressors.values())
        listed = rank < arguments.victims and victim_coupling > 0
        if listed:
            body.append(f"  victim {victim} ({role}, {side}) coupling {victim_coupling:.4f} pF, "
                        f"{clock or 'no clock'} window {shown(victim_spans)}")
        for order, (aggressor, value) in enumerate(aggressors.most_common()):
            can_switch, reason = session.judge(aggressor, victim_spans, clock, parasitics)
            total += value
            switching += value if can_switch else 0.0
            if listed and order < arguments.aggressors:
                listed_switching |= can_switch
                body.append(f"    aggressor {aggressor} {value:.4f} pF: "
                            f"{'can switch' if can_switch else 'quiet'}, {reason}")
    slack = float(path["slack"]) * 1e9
    figures = session.endpoints.get(endpoint, {})
    factor1 = figures.get(f"factor1_{check}")
    verdict = "candidate" if listed_switching else "excluded"
    share = switching / total if total else 0.0
    lines.append(f"{session.name} {check} {endpoint} slack {slack:.4f} ns under the bound, "
                 f"{'unknown' if factor1 is None else format(factor1, '.4f')} ns at factor 1: {verdict}, "
                 f"{share:.0%} of {total:.4f} pF coupling can switch, {common} common clock nets left out")
    lines.extend(body)
    return verdict, slack, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the crosstalk folder, with reports/ and spef/ of the sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session")
    parser.add_argument("--victims", type=int, default=4, help="victims listed per endpoint")
    parser.add_argument("--aggressors", type=int, default=4, help="aggressors listed per victim")
    arguments = parser.parse_args()

    sessions = [Session(arguments.folder, name) for name in arguments.sessions]

    # one parse of each distinct SPEF, for the victims of every session that reads it
    by_content = collections.defaultdict(list)
    for session in sessions:
        if any(session.paths.values()):
            digest = hashlib.sha256()
            with open(session.spef, "rb") as data:
                for block in iter(lambda: data.read(1 << 22), b""):
                    digest.update(block)
            by_content[digest.hexdigest()].append(session)
    parasitics = {}
    for group in by_content.values():
        victims = set()
        for session in group:
            for check, paths in session.paths.items():
                for path in paths:
                    victims.update(session.victims(path, check)[0])
        loaded = Parasitics(group[0].spef, victims)
        for session in group:
            parasitics[session.name] = loaded

    lines, outcomes = [], collections.defaultdict(list)
    for session in sessions:
        for check in CHECK_SIDES:
            for path in session.paths[check]:
                verdict, slack, figures = analyse(session, check, path, parasitics[session.name], arguments, lines)
                outcomes[(check, path["endpoint"])].append((session, verdict, slack, figures))
    print("\n".join(lines))
    print()

    corners = list(dict.fromkeys(session.corner for session in sessions))
    counts = collections.Counter()
    for (check, endpoint), results in sorted(outcomes.items()):
        candidates = [result for result in results if result[1] == "candidate"]
        if not candidates:
            counts[f"{check} excluded"] += 1
            print(f"EXCLUDED {check} {endpoint} in {', '.join(result[0].name for result in results)}")
            continue
        if check == "hold":
            counts["hold repair"] += 1
            margins = []
            for corner in corners:
                short = [-slack for session, _, slack, _ in candidates if session.corner == corner]
                margins.append(f"{corner} {max(short):.4f}" if short else f"{corner} -")
            room = min(figures.get("bound_setup", math.inf) for _, _, _, figures in candidates)
            print(f"REPAIR hold {endpoint} margin ns: {', '.join(margins)}; setup slack under the bound "
                  f"{room:.4f} ns; in {', '.join(result[0].name for result in candidates)}")
        else:
            counts["setup kept"] += 1
            worst = min(candidates, key=lambda result: result[2])
            print(f"KEEP setup {endpoint} {worst[2]:.4f} ns under the bound in {worst[0].name}, "
                  f"{worst[3].get('factor1_setup', math.nan):.4f} ns at factor 1")
    for corner in corners:
        short = [-result[2] for (check, _), results in outcomes.items() if check == "hold"
                 for result in results if result[1] == "candidate" and result[0].corner == corner]
        print(f"FIGURE crosstalk_hold_margin_{corner}_ns {max(short, default=0.0):.4f}")
    for key in ("hold repair", "setup kept", "hold excluded", "setup excluded"):
        print(f"FIGURE crosstalk_{key.replace(' ', '_')} {counts[key]}")
    print(f"crosstalk analysis: {counts['hold repair']} hold endpoints to repair, {counts['setup kept']} setup "
          f"endpoints kept with their figure, {counts['hold excluded'] + counts['setup excluded']} excluded")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"crosstalk analysis: cannot read the inputs: {error}")
        print("crosstalk analysis: FAIL")
        sys.exit(2)
