#!/usr/bin/env python3
"""Hold-repair cells of the layout by corner, against the standard-cell area."""

import os
import re
import sys

from lef_views import read_lef

LIMIT_PCT = 8.0
CORNERS = ("slow", "typical", "fast", "slow and fast")

# Each repair pass of the flow names its cells with its own prefix. The SRAM input delay cells
# are sized at the slow corner, where the SRAM's input hold binds, and the pass on the routed
# wires mends both corners at once.
PASS_CORNER = {"hold_sram": "slow", "hold_slow": "slow", "hold_fast": "fast", "hold_groute": "slow and fast",
               "hold_routed": "slow and fast"}


def main():
    if len(sys.argv) < 4:
        print("usage: hold_repair.py LAYOUT.def REPORT HOLD_CELLS.rpt...")
        return 2
    layout, report, logs = sys.argv[1], sys.argv[2], sys.argv[3:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
    sizes, spacers, blocks = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    misses = []

    # passes as the flow logged them
    logged = {}
    for log in logs:
        with open(log) as text:
            for line in text:
                if not line.strip():
                    continue
                match = re.match(r"^(\w+)\s+(\S+)\s+([\d.]+)\s+(\S+)\s*$", line)
                if not match or match.group(1) not in PASS_CORNER:
                    print(f"hold repair: unparsed line in {log}: {line.rstrip()}")
                    return 2
                logged[match.group(4)] = match.group(1)

    # cells in the layout
    with open(layout) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not section:
        print(f"hold repair: no COMPONENTS in {layout}")
        return 2
    cell_area = 0.0
    passes = {name: [0, 0.0] for name in PASS_CORNER}
    found = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if master not in sizes:
            print(f"hold repair: no LEF size for {master}")
            return 2
        if master in spacers or master in blocks:
            continue
        width, height = sizes[master]
        cell_area += width * height
        prefix = next((p for p in PASS_CORNER if name.startswith(p + "_")), None)
        if prefix:
            passes[prefix][0] += 1
            passes[prefix][1] += width * height
            found.add(name)
        elif name.startswith("hold_"):
            misses.append(f"{name} has a hold-repair prefix that no pass owns")
    if cell_area == 0.0:
        print(f"hold repair: no standard cells in {layout}")
        return 2
    removed = len(set(logged) - found)
    unlogged = len(found - set(logged))
    if logged and not found:
        misses.append(f"none of the {len(logged)} logged hold cells is in the layout; their names were lost")

    # table by corner
    rows = []
    total_count, total_area = 0, 0.0
    for corner in CORNERS:
        names = [name for name, owner in PASS_CORNER.items() if owner == corner]
        count = sum(passes[name][0] for name in names)
        area = sum(passes[name][1] for name in names)
        total_count += count
        total_area += area
        rows.append((corner, ", ".join(names) or "none", count, area))
    share = 100.0 * total_area / cell_area
    if share > LIMIT_PCT:
        misses.append(f"hold-repair cells take {share:.2f}% of the standard-cell area, over {LIMIT_PCT:.0f}%")

    lines = [
        f"Hold-repair cells of {os.path.basename(layout)}",
        "",
        f"{'corner':<14} {'repair passes':<22} {'cells':>6} {'area um2':>10} {'share':>7}",
    ]
    for corner, names, count, area in rows:
        lines.append(f"{corner:<14} {names:<22} {count:>6} {area:>10.1f} {100.0 * area / cell_area:>6.2f}%")
    lines.append(f"{'all':<14} {'':<22} {total_count:>6} {total_area:>10.1f} {share:>6.2f}%")
    lines.append("")
    lines.append(f"Standard-cell area {cell_area:.1f} um2, fill and SRAMs left out. Limit {LIMIT_PCT:.0f}% of it.")
    lines.append("The typical corner has no repair pass of its own.")
    if removed or unlogged:
        lines.append(f"{removed} logged cells were removed after repair, {unlogged} in the layout are not in the log.")
    with open(report, "w") as text:
        text.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    for corner, _, _, area in rows:
        print(f"FIGURE hold_repair_{corner.replace(' and ', '_')}_pct {100.0 * area / cell_area:.3f}")
    print(f"FIGURE hold_repair_pct {share:.3f}")
    for text in misses:
        print("MISS", text)
    if misses:
        print(f"hold repair: FAIL, {len(misses)} misses")
        return 1
    print(f"hold repair: PASS, {share:.2f}% of the standard-cell area, report in {report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"hold repair: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
