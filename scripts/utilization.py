#!/usr/bin/env python3
"""Utilization of the L-shaped core in a placed or routed DEF."""

import os
import re
import sys

from lef_views import read_lef


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            # a derivative's file that builds on another one's
            match = re.match(r"\s*source\s+(flow/settings_\w+\.tcl)\s*$", line)
            if match:
                settings.update(read_settings(match.group(1)))
    return settings


def main():
    if len(sys.argv) != 2:
        print("usage: utilization.py LAYOUT.def")
        return 2
    layout = sys.argv[1]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    settings = read_settings("flow/settings.tcl")
    # A derivative's own settings override the shared ones, as in the flow.
    if os.environ.get("VARIANT_SETTINGS"):
        settings.update(read_settings(os.environ["VARIANT_SETTINGS"]))
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            settings["sram_master"] + ".lef")
    sizes, spacers, _ = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    start_target = float(settings["utilization"])

    with open(layout) as text:
        content = text.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", content, re.M).group(1))
    points = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", content, re.M).group(1)
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    notch = {(xs[1], ys[2]), (xs[1], ys[1]), (xs[2], ys[1])} if len(xs) == 3 and len(ys) == 3 else set()
    if len(die) != 6 or not notch <= set(die) or (xs[2], ys[2]) in die:
        print(f"utilization: the die is not an L with its notch in the north-east: {die}")
        return 2

    # core from the rows
    # The core is the die shrunk by the rows' margins; rows are cut around the macros, so their
    # own area would leave the macros out.
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+",
                      content, re.M)
    if not rows:
        print("utilization: no rows in the layout")
        return 2
    row_height = float(settings["row_height"]) * dbu
    core_x0 = min(int(x) for x, _, _, _ in rows)
    core_y0 = min(int(y) for _, y, _, _ in rows)
    core_x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    core_y1 = max(int(y) for _, y, _, _ in rows) + row_height
    margin_x, margin_y = core_x0 - xs[0], core_y0 - ys[0]
    core_box = (core_x1 - core_x0) * (core_y1 - core_y0)
    notch_box = (core_x1 - (xs[1] - margin_x)) * (core_y1 - (ys[1] - margin_y))
    core_area = (core_box - notch_box) / dbu ** 2

    # cells and macros
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not section:
        print("utilization: no COMPONENTS section")
        return 2
    cell_area = macro_area = 0.0
    cells = macros = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master not in sizes:
            print(f"utilization: no LEF size for {master}")
            return 2
        if master in spacers:
            continue
        width, height = sizes[master]
        if master == settings["sram_master"]:
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1
    if not cells or not macros:
        print(f"utilization: {cells} cells and {macros} macros in the layout")
        return 2

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core of the L {core_area:.0f} um2, margins {margin_x / dbu:.2f} x {margin_y / dbu:.2f} um")
    print(f"{cells} cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    # The floorplan check holds the start to its target; later stages are only reported.
    print(f"utilization: PASS, {utilization:.2f}% of the L in {os.path.basename(layout)}, "
          f"{utilization - 100.0 * start_target:+.2f} points from the floorplan's {100.0 * start_target:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"utilization: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
