#!/usr/bin/env python3
"""Markers of one run of the kit's DRC deck, by rule, with a few locations of each."""

import re
import sys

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
markers = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    boxes = [value.value().bbox() for value in item.each_value() if value.value() is not None]
    markers.setdefault(rule, []).append(boxes[0] if boxes else None)

lines = [f"tables: {finished.group(1)}", f"markers: {sum(len(found) for found in markers.values())}"]
for rule in sorted(markers):
    found = markers[rule]
    places = [f"({box.center().x:.3f}, {box.center().y:.3f})" for box in found[:EXAMPLES] if box]
    lines.append(f"{rule:<12} {len(found):>7}  {' '.join(places)}")
with open(summary_path, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if markers else 0)
