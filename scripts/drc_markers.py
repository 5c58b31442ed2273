#!/usr/bin/env python3
"""Markers of one run of the kit's DRC deck, by rule, with a few locations of each."""

import re
import sys

import klayout.db  # binds the shape types that the report holds
import klayout.rdb as rdb

EXAMPLES = 3

if len(sys.argv) != 4:
    sys.exit("usage: drc_markers.py REPORT.lyrdb DECK.log SUMMARY.txt")
report_path, log_path, summary_path = sys.argv[1:]

# A run that stopped early leaves a report that looks clean, so the deck's closing line decides.
with open(log_path) as log:
    finished = re.search(r"KLayout DRC run for tables '([^']*)' completed", log.read())
if not finished:
    sys.exit(f"drc markers: {log_path} has no completion line, the deck did not finish")

database = rdb.ReportDatabase()
try:
    database.load(report_path)
except RuntimeError as error:
    sys.exit(f"drc markers: {report_path} could not be read ({error})")
# Deep mode can leave a marker in a child cell, in that cell's coordinates, so its cell is named.
def place(item):
    cell = database.cell_by_id(item.cell_id()).name()
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge", "path"):
            if getattr(value, "is_" + kind)():
                shape = getattr(value, kind)()
                box = shape if kind == "box" else shape.bbox()
                where = f"({box.center().x:.3f}, {box.center().y:.3f})"
                return where if cell == database.top_cell_name else f"{cell} {where}"
    return "(no shape)"


markers = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    markers.setdefault(rule, []).append(item)

lines = [f"tables: {finished.group(1)}", f"markers: {sum(len(found) for found in markers.values())}"]
for rule in sorted(markers):
    found = markers[rule]
    places = [place(item) for item in found[:EXAMPLES]]
    lines.append(f"{rule:<12} {len(found):>7}  {'  '.join(places)}")
with open(summary_path, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if markers else 0)
