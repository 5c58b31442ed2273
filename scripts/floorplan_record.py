#!/usr/bin/env python3
"""Die, rows, macros and pins of a floorplan DEF as plain lines, for the frozen floorplan."""

import hashlib
import re
import sys

HEADER = "# Frozen floorplan of the block, written by scripts/floorplan_record.py from {}.\n"


def record(def_path):
    with open(def_path) as text:
        content = text.read()
    lines = []
    die = re.search(r"^DIEAREA(.*?);", content, re.M).group(1)
    lines.append("die " + " ".join(re.findall(r"-?\d+", die)))

    # rows
    rows = [" ".join(line.split()[2:]) for line in re.findall(r"^ROW .*$", content, re.M)]
    digest = hashlib.sha256("\n".join(rows).encode()).hexdigest()[:16]
    lines.append(f"rows {len(rows)} sha256 {digest}")
    lines.append(f"row first {rows[0]}")
    lines.append(f"row last {rows[-1]}")

    # macros
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    for statement in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(RM_\S+).*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            lines.append("macro " + " ".join(match.groups()))

    # pins
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.S | re.M).group(1)
    for statement in pins.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            for shape in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                lines.append(f"pin {name.group(1)} " + " ".join(shape) + " at " + " ".join(place.groups()))
    return lines


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/floorplan.def"
    sys.stdout.write(HEADER.format(path) + "\n".join(record(path)) + "\n")


if __name__ == "__main__":
    main()
