#!/usr/bin/env python3
"""The static drop of sign-off runs against the first one: worst nodes, narrow Metal1 links, rail steps."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# A Metal1 resistor this narrow across and this long along y is a sliver left where two pin
# shapes overlap by a few nanometres, and carries the rail's current as if it were a wire.
NARROW_UM = 0.011
LONG_UM = 0.5
STEP_MV = 0.3
RISE_MV = (0.1, 0.5, 1.0)
SHOWN = 8
FILL_PREFIX = "FILLER_"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: not a number: {text!r}") from None


def read_rows(path, header):
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            raise InputError(f"{path}: header {first} is not {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields, expected {len(header)}")
            yield line, row


def read_log(path):
    figures = {}
    with open(need(path)) as handle:
        for text in handle:
            match = re.match(r"\s*(Total power|Supply voltage|Worstcase IR drop|Average IR drop|Number of resistors)\s*:\s*(\S+)", text)
            if match:
                figures[match.group(1)] = number(match.group(2), path, 0)
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Number of resistors"):
        if key not in figures:
            raise InputError(f"{path}: no '{key}' line")
    return figures


def read_power(path):
    by_class = Counter()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}: header {first} is not {header}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line}: {len(fields)} fields, expected {len(header)}")
            kind = "decap" if "_decap_" in fields[1] else "fill" if "_fill_" in fields[1] else "cells"
            by_class[kind] += number(fields[5], path, line)
    if not by_class:
        raise InputError(f"{path}: no instances")
    return by_class


def read_components(path):
    cells = {}
    row_ys = set()
    inside = False
    with open(need(path)) as handle:
        for text in handle:
            if text.startswith("ROW "):
                fields = text.split()
                row_ys.add(int(fields[4]))
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.lstrip().startswith("-"):
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        raise InputError(f"{path}: no placed components")
    ys = sorted(row_ys)
    steps = {b - a for a, b in zip(ys, ys[1:]) if b > a}
    if not steps:
        raise InputError(f"{path}: no rows")
    return cells, min(steps)


class Run:
    def __init__(self, folder, net, sheet_ohms):
        self.folder = folder
        ir = os.path.join(folder, "ir")
        self.log = read_log(os.path.join(ir, f"{net}.log"))
        self.power = read_power(os.path.join(folder, "power", "instances.tsv"))
        self.read_currents(os.path.join(ir, f"{net}.current.csv"), sheet_ohms)
        self.read_voltages(os.path.join(ir, f"{net}.voltage.csv"))

    def read_currents(self, path, sheet_ohms):
        self.pairs = Counter()
        self.narrow = []
        for line, row in read_rows(path, CURRENT_HEADER):
            x0, y0, x1, y1, amps = (number(row[i], path, line) for i in (1, 2, 4, 5, 6))
            self.pairs[(row[0], row[3])] += 1
            if row[0] == row[3] == "Metal1":
                across, along = abs(x1 - x0), abs(y1 - y0)
                if 0 < across <= NARROW_UM and along >= LONG_UM:
                    ohms = sheet_ohms * along / across
                    self.narrow.append((amps * ohms * 1e3, ohms, amps, x0, y0, x1, y1))
        if not self.pairs:
            raise InputError(f"{path}: no resistors")
        self.narrow.sort(reverse=True)

    def read_voltages(self, path):
        supply = self.log["Supply voltage"]
        self.drops = {}
        for line, row in read_rows(path, VOLTAGE_HEADER):
            volts = number(row[5], path, line)
            self.drops[row[0].replace("\\", "")] = (abs(supply - volts) * 1e3, number(row[3], path, line),
                                                     number(row[4], path, line))
        if not self.drops:
            raise InputError(f"{path}: no terminals")
        self.worst = max(self.drops.items(), key=lambda item: item[1][0])


def rail_steps(run, cells, row_height):
    rails = defaultdict(list)
    for name, (drop, _x, _y) in run.drops.items():
        if name not in cells:
            continue
        master, x, y, orient = cells[name]
        # a power rail runs along the top of an unflipped row, ground along its bottom
        top = (orient in ("N", "FN")) == (run.log["Supply voltage"] > 0)
        rail = y + row_height if top else y
        rails[rail].append((x, name, master, drop))
    steps = []
    for rail, members in rails.items():
        members.sort()
        for left, right in zip(members, members[1:]):
            change = right[3] - left[3]
            if abs(change) > STEP_MV:
                steps.append((abs(change), rail, left, right, change))
    steps.sort(reverse=True)
    return steps


def report(runs, net, with_def):
    first = runs[0]
    print(f"net {net}")
    for run in runs:
        name, (drop, x, y) = run.worst
        narrow_hot = sum(1 for item in run.narrow if item[2] > 1e-6)
        print(f"\nrun {run.folder}")
        print(f"  power check {sum(run.power.values()) * 1e3:.2f} mW, of it decap cells {run.power['decap'] * 1e6:.1f} uW;"
              f" drop analysis {run.log['Total power'] * 1e3:.1f} mW")
        print(f"  worst drop {run.log['Worstcase IR drop'] * 1e3:.3f} mV (log), {drop:.3f} mV at {name} ({x:.2f}, {y:.2f})")
        print(f"  resistors {int(run.log['Number of resistors'])}: "
              + ", ".join(f"{a}-{b} {n}" for (a, b), n in sorted(run.pairs.items())))
        print(f"  narrow Metal1 links {len(run.narrow)}, {narrow_hot} carrying over 1 uA")
        for millivolts, ohms, amps, x0, y0, x1, y1 in run.narrow[:SHOWN]:
            print(f"    ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})  {ohms:6.1f} ohm  {amps * 1e6:5.1f} uA  {millivolts:.3f} mV")
        if with_def:
            cells, row_height = read_components(os.path.join(run.folder, "layout", "final.def"))
            steps = rail_steps(run, cells, row_height)
            print(f"  rail steps over {STEP_MV} mV between neighbours: {len(steps)}")
            for _size, rail, left, right, change in steps[:SHOWN]:
                print(f"    rail y {rail / 1000:.2f} x {right[0] / 1000:.2f}: {left[2]} {left[1]} {left[3]:.3f} mV"
                      f" -> {right[2]} {right[1]} {right[3]:.3f} mV ({change:+.3f})")
    for run in runs[1:]:
        shared = [name for name in first.drops if name in run.drops and not name.startswith(FILL_PREFIX)]
        if not shared:
            raise InputError(f"{run.folder}: no terminal in common with {first.folder}")
        rises = sorted(((run.drops[name][0] - first.drops[name][0], name) for name in shared), reverse=True)
        print(f"\n{run.folder} against {first.folder}: {len(shared)} cell terminals in both")
        print("  " + ", ".join(f"rise over {limit} mV {sum(1 for rise, _ in rises if rise > limit)}" for limit in RISE_MV)
              + f", fall over {RISE_MV[0]} mV {sum(1 for rise, _ in rises if rise < -RISE_MV[0])}")
        calm = [name for rise, name in rises if abs(rise) <= RISE_MV[0]]
        if calm:
            worst = max(calm, key=lambda name: run.drops[name][0])
            print(f"  worst where the change is under {RISE_MV[0]} mV: {worst} {run.drops[worst][0]:.3f} mV"
                  f" ({first.drops[worst][0]:.3f} before)")
        for rise, name in rises[:SHOWN]:
            _drop, x, y = run.drops[name]
            print(f"    {name} ({x:.2f}, {y:.2f}) {first.drops[name][0]:.3f} -> {run.drops[name][0]:.3f} mV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of the design, the reference first")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--sheet-ohms", type=float, default=0.135, help="Metal1 sheet resistance, ohm/sq")
    parser.add_argument("--no-def", action="store_true", help="skip the rail steps, which read each final DEF")
    args = parser.parse_args()
    if len(args.runs) < 2:
        parser.error("give at least two runs")
    runs = [Run(folder, args.net, args.sheet_ohms) for folder in args.runs]
    report(runs, args.net, not args.no_def)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ir_compare: {error}", file=sys.stderr)
        sys.exit(2)
