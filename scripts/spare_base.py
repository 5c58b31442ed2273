#!/usr/bin/env python3
"""Choose the spare clusters of a layout that places them with its logic, and a start place for every spare cell.

The centres come from a hexagonal lattice over the placed logic, each moved onto the logic cell
nearest to it, and more are added where a target is still beyond the design radius. The cells
start in three short rows around their centre, and detailed placement makes them legal. With
--top-up the layout's clusters stand, and clusters are added only where timing repair has left a
target beyond the design radius. With --gates every cluster also gets a clock gate that clocks the
cluster's flops. At placement the gate's clock pin goes on the clock root of the region's domain.
"""

import argparse
import csv
import math
import os
import sys

import numpy as np

from spare_cells import GATE_KIND, cluster_mix
from spare_coverage import (centre, clock_roots, clusters_of, coverage_targets, read_design, region_domain,
                            register_points)
from spare_sites import DESIGN_RADIUS_UM, TIED_HIGH, read_lef_cells

CLUSTER_ROWS = 3
ROW_UM = 3.78
SITE_UM = 0.48


def lattice(points, radius):
    """Pointy-top hexagon centres of circumradius radius over the points' box."""
    low, high = points.min(axis=0), points.max(axis=0)
    pitch_x, pitch_y = math.sqrt(3) * radius, 1.5 * radius
    centres = []
    row = 0
    y = low[1]
    while y <= high[1] + pitch_y:
        x = low[0] + (pitch_x / 2 if row % 2 else 0.0)
        while x <= high[0] + pitch_x:
            centres.append((x, y))
            x += pitch_x
        y += pitch_y
        row += 1
    return np.array(centres)


def choose_centres(logic, targets, radius, existing=None):
    if existing is None:
        centres = []
        for point in lattice(targets, radius):
            distance = np.hypot(*(targets - point).T)
            if distance.min() > radius:
                continue
            # The centre moves onto the logic cell nearest to it, so that it lies in the rows.
            nearest = np.argmin(np.hypot(*(logic - point).T))
            centres.append(tuple(logic[nearest]))
        centres = np.unique(np.array(centres), axis=0)
    else:
        centres = existing
    while True:
        distance = np.min(np.hypot(targets[:, None, 0] - centres[None, :, 0],
                                   targets[:, None, 1] - centres[None, :, 1]), axis=1)
        worst = int(np.argmax(distance))
        if distance[worst] <= radius:
            return centres, float(distance[worst])
        nearest = np.argmin(np.hypot(*(logic - targets[worst]).T))
        centres = np.vstack([centres, logic[nearest]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF after global placement")
    parser.add_argument("output", help="Tcl list of spare cells for the placement stage")
    parser.add_argument("--table", help="the same cells as CSV (instance, cell, cluster), for the scan checks")
    parser.add_argument("--top-up", action="store_true", help="keep the layout's clusters and add only what they miss")
    parser.add_argument("--gates", action="store_true", help="a spare clock gate in every cluster")
    args = parser.parse_args()

    design = read_design(args.layout)
    targets, logic_count, srams, domains, untraced = coverage_targets(design)
    logic = np.array([point for group, _, point in targets if group == "logic cells"])
    points = np.array([point for _, _, point in targets])
    first = 0
    if args.top_up:
        clusters = clusters_of(design)
        if not clusters:
            raise SystemExit(f"spare_base: no spare cluster in {args.layout} to top up")
        existing = np.array([np.mean([centre(design["components"][name], design["sizes"]) for name in names], axis=0)
                             for _, names in sorted(clusters.items())])
        centres, worst = choose_centres(logic, points, DESIGN_RADIUS_UM, existing)
        first = max(int(number) for number in clusters) + 1
        centres = centres[len(existing):]
    else:
        centres, worst = choose_centres(logic, points, DESIGN_RADIUS_UM)
        centres = centres[np.lexsort((centres[:, 0], centres[:, 1]))]

    # The region's domain is that of most registers within reach of the centre. The tree does not
    # exist yet at placement, so the gate's clock goes on the output of that domain's clock mux and
    # the tree builder takes it as a sink like any other gate. A cluster added after the tree has
    # its gate's clock tied low, as the flops' were before there were gates.
    regions = {}
    if args.gates:
        if untraced:
            raise SystemExit(f"spare_base: {len(untraced)} registers not traced to a clock port, first {untraced[0]}")
        registers = register_points(design, domains)
        roots = {} if args.top_up else clock_roots(design)
        for number, point in enumerate(centres, first):
            regions[number] = region_domain(point, registers)[0]

    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    mix = cluster_mix(args.gates)
    cells = read_lef_cells(lef, {cell for _, cell, _ in mix})
    members = [(f"{kind}{index}", cell) for kind, cell, count in mix for index in range(count)]
    row_width = sum(cells[cell]["size"][0] for _, cell in members) / 1000.0 / CLUSTER_ROWS

    area = 0.0
    rows = []
    clocks = []
    with open(args.output, "w") as out:
        out.write("# spare cells: instance master x y orient cluster, and each input's tie net; "
                  "generated by scripts/spare_base.py\n")
        for number, (cx, cy) in enumerate(centres, first):
            row, x = 0, cx - row_width / 2
            for suffix, cell in members:
                width = cells[cell]["size"][0] / 1000.0
                if x + width > cx + row_width / 2 + 1.0 and row < CLUSTER_ROWS - 1:
                    row, x = row + 1, cx - row_width / 2
                y = cy + (row - (CLUSTER_ROWS - 1) / 2) * ROW_UM
                tie_of = {pin: f"spare_{number:03d}_{'hi' if pin in TIED_HIGH else 'lo'}" for pin in cells[cell]["inputs"]}
                if args.gates and suffix.startswith("dff"):
                    tie_of["CLK"] = f"spare_{number:03d}_gclk"
                elif suffix.startswith(GATE_KIND):
                    tie_of["GCLK"] = f"spare_{number:03d}_gclk"
                    if not args.top_up:
                        del tie_of["CLK"]
                        # DEF escapes a name's brackets, which the database does not.
                        root = roots[regions[number]].replace("\\", "")
                        clocks.append(f"lappend spare_clocks [list spare_{number:03d}_{suffix} {{{root}}} {regions[number]}]\n")
                ties = " ".join(f"{pin} {tie_of[pin]}" for pin in sorted(tie_of))
                out.write(f"lappend spare_cells [list spare_{number:03d}_{suffix} {cell} "
                          f"{round(round(x / SITE_UM) * SITE_UM * 1000)} {round(y * 1000)} R0 {number:03d} [list {ties}]]\n")
                rows.append({"instance": f"spare_{number:03d}_{suffix}", "cell": cell, "cluster": f"{number:03d}"})
                x += width
                area += cells[cell]["size"][0] * cells[cell]["size"][1] / 1e6
        out.writelines(clocks)
    if args.table:
        with open(args.table, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=["instance", "cell", "cluster"])
            writer.writeheader()
            writer.writerows(rows)
    print(f"spare_base: {len(centres)} {'more ' if args.top_up else ''}clusters, {len(centres) * len(members)} cells, {area:.1f} um2, "
          f"every target within {worst:.1f} um of a centre ({logic_count} logic cells, {len(srams)} SRAMs)")
    if args.gates:
        by_domain = {}
        for domain in regions.values():
            by_domain[domain] = by_domain.get(domain, 0) + 1
        state = "clocks tied low until the stage puts them on a leaf of a tree" if args.top_up else "clocks on their domain's root"
        print(f"spare_base: {len(regions)} spare clock gates, {state}: "
              + ", ".join(f"{domain} {count}" for domain, count in sorted(by_domain.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
