#!/usr/bin/env python3
"""Victims and aggressors of every path that misses under the corrected crosstalk bound, whether the aggressors
can switch in the victim's window, and the cause of each miss."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys

from crosstalk_summary import read_endpoints, read_json_documents

# Registers, latches, clock gates and keepers start a fan-in cone, and so do macros and tie cells.
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp|sighold|tie)")
CONE_LIMIT = 20000
# The ring's configuration is written only while its stream is disabled, and the time-set value only
# before it is armed.
STATIC = re.compile(r"u_register_ring\.(gen_bank\[\d+\]\.bank_(?!enable)|time_set_seconds\[)")
RESET = re.compile(r"(u_(core|pkt|ref|ring)_reset\.|rst_(core|pkt|ref|ring)_n$)")
CHECK_SIDES = {"setup": ("late", "early"), "hold": ("early", "late")}
BUS_BIT = re.compile(r"\[\d+\].*$")
# drive strengths that count as weak: the smallest of each cell and the delay cells
WEAK = re.compile(r"sg13g2_(dlygate\w+|\w+_1)$")
# load in farads from which a wire counts as long, about 250 um of signal wire
LONG_WIRE = 50e-15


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
                        raw[net].append((words[1], words[2], float(words[3])))
        if self.scale is None:
            raise ValueError(f"{path} has no *C_UNIT line")
        self.coupling = {}
        for victim, entries in raw.items():
            aggressors = collections.Counter()
            # Either node of a coupling may be the victim's own.
            for first, second, value in entries:
                ends = [self.node_net(node, names, pin_net) for node in (first, second)]
                other = ends[1] if ends[0] == victim else ends[0]
                if other != victim:
                    aggressors[other] += value * self.scale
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
    def __init__(self, folder, name, spef_dir, top):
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
        self.endpoints = read_endpoints(f"{reports}_endpoints.tsv")
        self.credits = {}
        with open(f"{reports}_crpr.tsv") as text:
            header = text.readline().split()
            for line in text:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                if len(row) != len(header):
                    raise ValueError(f"unparsed line in {reports}_crpr.tsv: {line.rstrip()}")
                self.credits[(row["endpoint"], start_key(row["startpoint"]))] = float(row["factor1_crpr"])
        self.paths, self.factor1_paths = {}, {}
        for check in CHECK_SIDES:
            self.paths[check] = read_json_documents(f"{reports}_{check}.json")
            self.factor1_paths[check] = {path_key(path): path
                                         for path in read_json_documents(f"{reports}_{check}_factor1.json")}
        self.spef = f"{spef_dir}/{top}_{self.corner}.spef"
        self.cones = {}

    def slack(self, path, check):
        """Slack of a path in ns, for setup without the credit that the bound added to its shared clock path."""
        slack = float(path["slack"]) * 1e9
        if check == "hold":
            return slack
        return slack - float(path.get("crpr", 0.0)) * 1e9 + self.credits[path_key(path)]

    def misses(self):
        """The worst path of every endpoint that misses, setup corrected and hold under the bound."""
        found = []
        for check, column in (("setup", "corrected_setup"), ("hold", "bound_hold")):
            for endpoint, row in self.endpoints.items():
                if row[column] >= 0:
                    continue
                paths = [path for path in self.paths[check] if path["endpoint"] == endpoint]
                if not paths:
                    raise ValueError(f"{self.name}: no {check} path to {endpoint}, which misses")
                found.append((check, min(paths, key=lambda path: self.slack(path, check))))
        return found

    def victims(self, path, check):
        """Nets of the path with the side and clock they are timed on. For hold the clock path that launch and
        capture share is left out, and for setup it is a victim of its own, since its credit is removed."""
        launch_side, capture_side = CHECK_SIDES[check]
        launch = [point["net"] for point in path.get("source_clock_path", []) if "net" in point]
        capture = [point["net"] for point in path.get("target_clock_path", []) if "net" in point]
        common = set(launch) & set(capture)
        nets = {}
        for point_net in launch:
            role = "common clock" if point_net in common else "launch clock"
            nets.setdefault(point_net, (role, launch_side, path.get("source_clock")))
        for point in path.get("source_path", []):
            if "net" in point:
                nets.setdefault(point["net"], ("data", launch_side, path.get("source_clock")))
        for point_net in capture:
            nets.setdefault(point_net, ("capture clock", capture_side, path.get("target_clock")))
        if check == "hold":
            return {net: role for net, role in nets.items() if net not in common}, len(common)
        return nets, 0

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



def start_key(pin):
    """A startpoint by its register or port, since the timer names a register's clock pin in one report and
    its output in another."""
    return pin.rsplit("/", 1)[0]


def path_key(path):
    return path["endpoint"], start_key(path["startpoint"])


def points(path, section):
    return path.get(section) or []


def last_arrival(path, section):
    found = points(path, section)
    return float(found[-1]["arrival"]) * 1e9 if found else 0.0


def split_loss(check, bound, factor1):
    """What the bound took from the path against factor 1, in ns, split into clock and data. Setup keeps no
    credit gain, and for hold the gain in credit is given back to the clock."""
    launch = last_arrival(bound, "source_clock_path") - last_arrival(factor1, "source_clock_path")
    capture = last_arrival(bound, "target_clock_path") - last_arrival(factor1, "target_clock_path")
    data = (float(bound["data_arrival_time"]) - float(factor1["data_arrival_time"])) * 1e9 - launch
    library = (float(bound.get("margin", 0.0)) - float(factor1.get("margin", 0.0))) * 1e9
    if check == "setup":
        return launch - capture, data + library
    credit = (float(bound.get("crpr", 0.0)) - float(factor1.get("crpr", 0.0))) * 1e9
    return capture - launch - credit, library - data


def stage_growth(bound, factor1):
    """How much each stage of the data path grew under the bound, in ns, as driver point, load point and
    growth. A stage within one net is its wire, driven by the first point, and any other is a cell arc whose
    output drives the next net, so each cell and the wire it drives count as one stage."""
    before = {point["pin"]: float(point["arrival"]) for point in points(factor1, "source_path")}
    path = points(bound, "source_path")
    stages = []
    for previous, point in zip(path, path[1:]):
        if point["pin"] not in before or previous["pin"] not in before:
            continue
        grown = ((float(point["arrival"]) - float(previous["arrival"]))
                 - (before[point["pin"]] - before[previous["pin"]])) * 1e9
        if previous.get("net") == point.get("net") and stages and stages[-1][0] is previous:
            stages[-1] = (previous, point, stages[-1][2] + grown)
        elif previous.get("net") == point.get("net"):
            stages.append((previous, point, grown))
        else:
            stages.append((point, point, grown))
    return stages


def bus(name):
    return BUS_BIT.sub("", name.rsplit("/", 1)[0] if "/" in name else name)


def name_cause(session, check, path, victims, parasitics):
    """The cause of a miss: clock coupling, a weak driver on a long wire, or early data beside its own bus."""
    factor1 = session.factor1_paths[check].get(path_key(path))
    if factor1 is None:
        raise ValueError(f"{session.name}: no factor-1 {check} path from {path['startpoint']} to {path['endpoint']}")
    clock, data = split_loss(check, path, factor1)
    loss = f"clock {clock:.3f} ns, data {data:.3f} ns"
    if clock >= data:
        coupled = sorted((net for net, (role, _, _) in victims.items() if role != "data"),
                         key=lambda net: -sum(parasitics.coupling.get(net, {}).values()))
        return "clock coupling", f"{loss}, most coupled clock net {coupled[0] if coupled else 'none'}"
    if check == "setup":
        stages = stage_growth(path, factor1)
        if not stages:
            raise ValueError(f"{session.name}: no stage of {path['startpoint']} to {path['endpoint']} matched at factor 1")
        driver, load, growth = max(stages, key=lambda stage: stage[2])
        total = sum(max(stage[2], 0.0) for stage in stages)
        weak = sum(max(stage[2], 0.0) for stage in stages if WEAK.match(stage[0].get("cell", "")))
        net = driver.get("net", "")
        detail = (f"{loss}, largest stage {driver.get('cell', 'port')} driving {net} "
                  f"({float(driver.get('capacitance', 0)) * 1e12:.4f} pF, "
                  f"{sum(parasitics.coupling.get(net, {}).values()):.4f} pF coupling, slew "
                  f"{float(load.get('slew', 0)) * 1e9:.3f} ns) {growth:.3f} ns slower, "
                  f"{weak / total if total else 0:.0%} of the data growth at weak drivers")
        detail += f", {len(stages)} of {len(points(path, 'source_path')) // 2} stages matched at factor 1"
        # A weak cell on a long wire that takes a quarter of the data's loss names the miss, and
        # otherwise the loss is spread over the path.
        if (WEAK.match(driver.get("cell", "")) and float(driver.get("capacitance", 0)) >= LONG_WIRE
                and growth >= 0.25 * data):
            return "weak driver on a long wire", detail
        return "coupling spread along the data path", detail
    own = bus(path["startpoint"])
    neighbours = collections.Counter()
    for net, (role, _, _) in victims.items():
        if role != "data":
            continue
        for aggressor, value in parasitics.coupling.get(net, {}).items():
            sources = parasitics.sources(aggressor) or []
            if any(bus(source) == own for source, _ in sources):
                neighbours[aggressor] += value
    if neighbours:
        listed = ", ".join(f"{net} {value:.4f} pF" for net, value in neighbours.most_common(3))
        return "early data beside its own bus", f"{loss}, {own} neighbours {listed}"
    return "early data", f"{loss}, no aggressor from {own}"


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
    slack = session.slack(path, check)
    figures = session.endpoints.get(endpoint, {})
    factor1 = figures.get(f"factor1_{check}")
    verdict = "candidate" if listed_switching else "excluded"
    share = switching / total if total else 0.0
    cause, detail = name_cause(session, check, path, victims, parasitics)
    label = "corrected bound" if check == "setup" else "bound"
    lines.append(f"{session.name} {check} {endpoint} from {path['startpoint']}: slack {slack:.4f} ns under the {label}, "
                 f"{'unknown' if factor1 is None else format(factor1, '.4f')} ns at factor 1: {verdict}, "
                 f"{share:.0%} of {total:.4f} pF coupling can switch, {common} common clock nets left out")
    lines.append(f"  cause {cause}: {detail}")
    lines.extend(body)
    return verdict, slack, figures, cause, detail


def sessions_by_spef(sessions):
    """The sessions in groups that read SPEF files of the same content, so that each is parsed once."""
    by_content = collections.defaultdict(list)
    for session in sessions:
        digest = hashlib.sha256()
        with open(session.spef, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        by_content[digest.hexdigest()].append(session)
    return list(by_content.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the crosstalk folder, with the sessions' reports/")
    parser.add_argument("--spef-dir", required=True, help="folder of the SPEF files the sessions read")
    parser.add_argument("--top", default="ingoda_tae", help="the block, which names the SPEF files")
    parser.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session")
    parser.add_argument("--victims", type=int, default=4, help="victims listed per endpoint")
    parser.add_argument("--aggressors", type=int, default=4, help="aggressors listed per victim")
    arguments = parser.parse_args()

    sessions = [Session(arguments.folder, name, arguments.spef_dir, arguments.top) for name in arguments.sessions]
    misses = {session.name: session.misses() for session in sessions}

    # one parse of each distinct SPEF, for the victims of every session that reads it
    parasitics = {}
    for group in sessions_by_spef(session for session in sessions if misses[session.name]):
        victims = set()
        for session in group:
            for check, path in misses[session.name]:
                victims.update(session.victims(path, check)[0])
        loaded = Parasitics(group[0].spef, victims)
        for session in group:
            parasitics[session.name] = loaded

    lines, outcomes = [], collections.defaultdict(list)
    causes = collections.defaultdict(list)
    for session in sessions:
        for check, path in misses[session.name]:
            verdict, slack, figures, cause, detail = analyse(session, check, path, parasitics[session.name], arguments, lines)
            outcomes[(check, path["endpoint"])].append((session, verdict, slack, figures))
            causes[cause].append(f"{session.name} {check} {path['endpoint']} {slack:.4f} ns: {detail}")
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
            room = min(min(figures.get("corrected_setup", math.inf), figures.get("factor1_setup", math.inf))
                       for _, _, _, figures in candidates)
            print(f"REPAIR hold {endpoint} margin ns: {', '.join(margins)}; setup slack at factor 1 and under the "
                  f"corrected bound at least {room:.4f} ns; in {', '.join(result[0].name for result in candidates)}")
        else:
            counts["setup kept"] += 1
            worst = min(candidates, key=lambda result: result[2])
            print(f"KEEP setup {endpoint} {worst[2]:.4f} ns under the corrected bound in {worst[0].name}, "
                  f"{worst[3].get('factor1_setup', math.nan):.4f} ns at factor 1")
    for cause, entries in sorted(causes.items()):
        for entry in entries:
            print(f"CAUSE {cause}: {entry}")
    for corner in corners:
        short = [-result[2] for (check, _), results in outcomes.items() if check == "hold"
                 for result in results if result[1] == "candidate" and result[0].corner == corner]
        print(f"FIGURE crosstalk_hold_margin_{corner}_ns {max(short, default=0.0):.4f}")
    for key in ("hold repair", "setup kept", "hold excluded", "setup excluded"):
        print(f"FIGURE crosstalk_{key.replace(' ', '_')} {counts[key]}")
    for cause in ("clock coupling", "weak driver on a long wire", "coupling spread along the data path",
                  "early data beside its own bus", "early data"):
        print(f"FIGURE crosstalk_cause_{cause.replace(' ', '_')} {len(causes.get(cause, []))}")
    print(f"crosstalk analysis: PASS, {counts['hold repair']} hold endpoints to repair, {counts['setup kept']} setup "
          f"endpoints kept with their figure, {counts['hold excluded'] + counts['setup excluded']} excluded")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"crosstalk analysis: cannot read the inputs: {type(error).__name__}: {error}")
        print("crosstalk analysis: FAIL")
        sys.exit(2)
