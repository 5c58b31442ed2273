#!/usr/bin/env python3
"""Hold-repair cells of the layout by pass and corner, and the worst hold slack after repair."""

import argparse
import os
import re
import sys

from handoff_timing import read_session
from lef_views import read_lef

LIMIT_PCT = 8.0

# Each repair pass names its cells with its own prefix. The SRAM input delay cells are sized at the
# slow corner, where the SRAM's input hold binds, the passes on global routes and on routed wires
# mend the slow and fast corners at once, and the ECO works on the sign-off's parasitics.
PASSES = {
    "hold_sram": ("SRAM input delay cells", "slow"),
    "hold_slow": ("hold after the clock tree", "slow"),
    "hold_fast": ("hold after the clock tree", "fast"),
    "hold_groute": ("hold on global routes", "slow and fast"),
    "hold_routed": ("repair on routed wires", "slow and fast"),
    "eco_hold": ("ECO, hold", "sign-off corners"),
    "eco_fix": ("ECO, other repairs", "sign-off corners"),
    "eco_xtalk": ("ECO, crosstalk hold", "slow"),
    "eco1_hold": ("ECO 1, capture hold", "sign-off corners"),
    "eco2_hold": ("ECO 2, crosstalk hold", "slow and fast"),
}
CORNERS = ("slow", "typical", "fast", "slow and fast", "sign-off corners")
# ECO cells that mend other faults are listed, and only hold cells count against the limit.
NOT_HOLD = {"eco_fix"}
SLACK_CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}


class InputError(Exception):
    pass


def read_cell_lists(entries):
    """Return {cell name: pass} from the passes' lists, and the passes that a list was given for."""
    logged, covered = {}, set()
    for entry in entries:
        names, _, path = entry.partition("=")
        passes = set(names.split(","))
        unknown = passes - set(PASSES)
        if not path or unknown:
            raise InputError(f"cell list {entry}: give PASS[,PASS]=FILE with passes from {', '.join(PASSES)}")
        covered |= passes
        with open(path) as text:
            for line in text:
                if not line.strip():
                    continue
                match = re.match(r"^(\w+)\s+(\S+)\s+([\d.]+)\s+(\S+)\s*$", line)
                if not match or match.group(1) not in passes:
                    raise InputError(f"unparsed line in {path}: {line.rstrip()}")
                logged[match.group(4)] = match.group(1)
    return logged, covered


def read_slack(paths, modes):
    """Return {(corner, mode): worst hold slack in ns} from the sessions' reports, one mode and corner each."""
    slack = {}
    for path in paths:
        mode, corner, session = read_session(path)
        if corner not in SLACK_CORNERS:
            raise InputError(f"unknown corner {corner} in {path}")
        slack[(SLACK_CORNERS[corner], mode)] = session["hold"]
    missing = [f"{corner} {mode}" for corner in SLACK_CORNERS.values() for mode in modes
               if (corner, mode) not in slack]
    if missing:
        raise InputError(f"no worst hold slack for {', '.join(missing)}")
    return slack


def read_layout(layout, sizes, spacers, blocks):
    """Return the standard-cell area and, by cell name, the area of every cell that carries a pass's prefix."""
    with open(layout) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not section:
        raise InputError(f"no COMPONENTS in {layout}")
    cell_area, marked, strays = 0.0, {}, []
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        if master in spacers or master in blocks:
            continue
        width, height = sizes[master]
        cell_area += width * height
        owner = next((prefix for prefix in PASSES if name.startswith(prefix + "_")), None)
        if owner:
            marked[name] = (owner, width * height)
        elif name.startswith(("hold_", "eco_", "eco1_")):
            strays.append(name)
    if cell_area == 0.0:
        raise InputError(f"no standard cells in {layout}")
    return cell_area, marked, strays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--cells", action="append", default=[], metavar="PASS[,PASS]=FILE",
                        help="a repair stage's list of the cells that it added")
    parser.add_argument("--slack", action="append", default=[], metavar="FILE",
                        help="worst setup and hold of one mode and corner, from the final layout's views")
    parser.add_argument("--modes", default="func,shift,capture", help="modes whose worst hold slack is reported")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
    sizes, spacers, blocks = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    logged, covered = read_cell_lists(arguments.cells)
    modes = arguments.modes.split(",")
    slack = read_slack(arguments.slack, modes)
    cell_area, marked, strays = read_layout(arguments.layout, sizes, spacers, blocks)

    misses = [f"{name} has a repair prefix that no pass owns" for name in strays]
    for prefix in sorted({owner for owner, _ in marked.values()} - covered):
        misses.append(f"the layout holds {prefix} cells, but no list of that pass was given")
    if logged and not set(logged) & set(marked):
        misses.append(f"none of the {len(logged)} listed repair cells is in the layout; their names were lost")
    removed = len(set(logged) - set(marked))
    unlisted = len(set(marked) - set(logged))

    # by pass
    passes = {prefix: [0, 0.0] for prefix in PASSES}
    for owner, area in marked.values():
        passes[owner][0] += 1
        passes[owner][1] += area
    hold_count = sum(passes[prefix][0] for prefix in PASSES if prefix not in NOT_HOLD)
    hold_area = sum(passes[prefix][1] for prefix in PASSES if prefix not in NOT_HOLD)
    share = 100.0 * hold_area / cell_area
    if share > LIMIT_PCT:
        misses.append(f"hold-repair cells take {share:.2f}% of the standard-cell area, over {LIMIT_PCT:.0f}%")

    def row(label, what, corner, count, area):
        return f"{label:<12} {what:<26} {corner:<17} {count:>6} {area:>10.1f} {100.0 * area / cell_area:>6.2f}%"

    header = f"{'pass':<12} {'repairs':<26} {'corner':<17} {'cells':>6} {'area um2':>10} {'share':>7}"
    lines = [f"Hold-repair cells of {os.path.basename(arguments.layout)}", "", header]
    for prefix, (what, corner) in PASSES.items():
        if prefix in covered:
            lines.append(row(prefix, what, corner, *passes[prefix]))
        else:
            lines.append(f"{prefix:<12} {what:<26} {corner:<17} {'no such stage in this flow':>26}")
    lines.append(row("hold repair", "all passes but eco_fix", "", hold_count, hold_area))
    lines += ["", f"{'corner':<17} {'cells':>6} {'area um2':>10} {'share':>7}"]
    corner_shares = {}
    for corner in CORNERS:
        names = [prefix for prefix, (_, owner) in PASSES.items() if owner == corner and prefix not in NOT_HOLD]
        count = sum(passes[prefix][0] for prefix in names)
        area = sum(passes[prefix][1] for prefix in names)
        corner_shares[corner] = 100.0 * area / cell_area
        lines.append(f"{corner:<17} {count:>6} {area:>10.1f} {corner_shares[corner]:>6.2f}%")
    lines += [
        "",
        f"Standard-cell area {cell_area:.1f} um2, fill and SRAMs left out. Limit {LIMIT_PCT:.0f}% of it.",
        "The typical corner has no repair pass of its own.",
    ]
    if removed or unlisted:
        lines.append(f"{removed} listed cells were removed after their pass, {unlisted} in the layout are in no list.")
    lines += ["", "Worst hold slack of the final layout, each mode and corner in a session of its own (ns)", "",
              f"{'corner':<10}" + "".join(f" {mode:>8}" for mode in modes)]
    for corner in SLACK_CORNERS.values():
        lines.append(f"{corner:<10}" + "".join(f" {slack[(corner, mode)]:>+8.3f}" for mode in modes))
    with open(arguments.report, "w") as text:
        text.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    for corner, corner_share in corner_shares.items():
        print(f"FIGURE hold_repair_{corner.replace(' and ', '_').replace('sign-off corners', 'eco')}_pct {corner_share:.3f}")
    print(f"FIGURE hold_repair_pct {share:.3f}")
    for (corner, mode), value in slack.items():
        print(f"FIGURE hold_slack_{mode}_{corner}_ns {value:.3f}")
    for text in misses:
        print("MISS", text)
    if misses:
        print(f"hold repair: FAIL, {len(misses)} misses")
        return 1
    print(f"hold repair: PASS, {share:.2f}% of the standard-cell area, report in {arguments.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"hold repair: {error}")
        sys.exit(2)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"hold repair: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
