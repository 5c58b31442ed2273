#!/usr/bin/env python3
"""Choose ECO 2's spare clusters and the site of every spare cell."""

import math
import re
import sys
from pathlib import Path

import numpy as np

from spare_cells import MIX

# pins tied high; every other input is tied low
TIED_HIGH = {"RESET_B"}

# coverage radius of the choice, below the 100 um rule to leave room for a cluster's own spread
DESIGN_RADIUS_UM = 88.0
COVERAGE_UM = 100.0

# a cluster is dropped where the others still reach every target within this
PRUNE_UM = 98.0

# a cell goes no further than this from its cluster's centre
CLUSTER_REACH_UM = 20.0

# In the channels between SRAMs a cluster may spread further, since little row is clear there.
WIDE_REACH_UM = 40.0

# There the flops, which need the longest clear run, may lie further still.
FLOP_REACH = 2.5

# half-width of the area kept free around a place where tie routing changed a released net
AVOID = 5000

# Metal1 spacing beside a wide wire and Metal2 spacing, and the Via1 landing on Metal2
METAL1_SPACING = 220
METAL2_SPACING = 210
VIA1_METAL2 = (100, 145)


def read_lef_cells(path, names):
    cells = {}
    name = pin = None
    direction = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1] if words[1] in names else None
            if name:
                cells[name] = {"size": None, "inputs": {}, "outputs": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            cells[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin, direction, layer = words[1], None, None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
            if direction == "OUTPUT":
                cells[name]["outputs"].append(pin)
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and direction == "INPUT" and layer == "Metal1":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            cells[name]["inputs"].setdefault(pin, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    missing = [cell for cell in names if cell not in cells or cells[cell]["size"] is None]
    if missing:
        sys.exit(f"spare_sites: no LEF view of {missing}")
    return cells


def read_table(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        rows.append(line.split())
    return rows


class Row:
    def __init__(self, fields):
        self.name = fields[0]
        self.x, self.y = int(fields[1]), int(fields[2])
        self.orient = fields[3]
        self.site = int(fields[4])
        self.count = int(fields[5])
        self.height = int(fields[6])
        self.end = self.x + self.site * self.count
        self.blocked = []
        self.metal2 = []

    def free(self):
        """Site-aligned free intervals of the row, from its blocked ones."""
        spans = []
        start = self.x
        for low, high in sorted(self.blocked):
            if low > start:
                spans.append((start, low))
            start = max(start, high)
        if self.end > start:
            spans.append((start, self.end))
        aligned = []
        for low, high in spans:
            low = self.x + math.ceil((low - self.x) / self.site) * self.site
            high = self.x + math.floor((high - self.x) / self.site) * self.site
            if high > low:
                aligned.append([low, high])
        return aligned


def transform(box, orient, x, y, width, height):
    x1, y1, x2, y2 = box
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"spare_sites: orientation {orient} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


# a row's orientation and its mirror image in x, which keeps the rails in place
MIRRORED = {"R0": "MY", "MX": "R180"}


def metal2_clear(row_index, rows, box):
    for index in (row_index - 1, row_index, row_index + 1):
        if 0 <= index < len(rows):
            for x1, y1, x2, y2 in rows[index].metal2:
                if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                    return False
    return True


def pins_reachable(row_index, rows, cell, x, orient):
    """Every input has a Via1 landing on Metal2, with spacing, clear of routed Metal2."""
    row = rows[row_index]
    width, height = cell["size"]
    half_x, half_y = VIA1_METAL2
    for pin, boxes in cell["inputs"].items():
        reachable = False
        for box in boxes:
            x1, y1, x2, y2 = transform(box, orient, x, row.y, width, height)
            centre_y = (y1 + y2) // 2
            for via_x in range(x1 + 80, x2 - 79, 120):
                landing = (via_x - half_x - METAL2_SPACING, centre_y - half_y - METAL2_SPACING,
                           via_x + half_x + METAL2_SPACING, centre_y + half_y + METAL2_SPACING)
                if metal2_clear(row_index, rows, landing):
                    reachable = True
                    break
            if reachable:
                break
        if not reachable:
            return False
    return True


def window_sum(grid, offsets, margin):
    """Sum of the grid over the offsets around each bin, with nothing beyond the edges."""
    padded = np.pad(grid, margin)
    total = np.zeros_like(grid)
    width, height = grid.shape
    for dx, dy in offsets:
        total += padded[margin + dx:margin + dx + width, margin + dy:margin + dy + height]
    return total


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spare_sites.py SITES_DIR CELL_LEF OUT_TCL [AVOID]")
    sites_dir, cell_lef, out_path = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    avoid = read_table(sys.argv[4]) if len(sys.argv) == 5 else []
    cells = read_lef_cells(cell_lef, {cell for kind, cell, count in MIX})

    # The cells of a cluster are placed widest first.
    cluster = sorted(MIX, key=lambda entry: -cells[entry[1]]["size"][0])

    rows = [Row(fields) for fields in read_table(sites_dir / "rows.txt")]
    rows.sort(key=lambda row: (row.y, row.x))
    row_at = {}
    for index, row in enumerate(rows):
        row_at.setdefault(row.y, []).append(index)
    height = rows[0].height
    base_y = min(row.y for row in rows)

    def rows_overlapping(y1, y2):
        first = max(0, (y1 - base_y) // height - 1)
        found = []
        for step in range(first, (y2 - base_y) // height + 2):
            for index in row_at.get(base_y + step * height, []):
                row = rows[index]
                if row.y < y2 and row.y + row.height > y1:
                    found.append(index)
        return found

    # cells: released ones block their sites, and logic cells are the coverage targets
    targets = []
    for name, master, kind, x1, y1, x2, y2, orient in read_table(sites_dir / "cells.txt"):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if kind == "CORE_SPACER":
            continue
        for index in rows_overlapping(y1, y2):
            rows[index].blocked.append((x1, x2))
        if kind == "CORE":
            targets.append(((x1 + x2) / 2, (y1 + y2) / 2))
    # Hard placement blockages keep the spares out as they kept the placer out.
    for kind, x1, y1, x2, y2 in read_table(sites_dir / "blockages.txt"):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if kind == "hard":
            for index in rows_overlapping(y1, y2):
                rows[index].blocked.append((x1, x2))
    # Places where an earlier round's ties made the router change a released net keep spares away.
    for net, x, y in avoid:
        x, y = int(x), int(y)
        for index in rows_overlapping(y - AVOID, y + AVOID):
            rows[index].blocked.append((x - AVOID, x + AVOID))
    if avoid:
        print(f"spare_sites: {len(avoid)} places avoided")
    for name, pin, x, y in read_table(sites_dir / "macro_pins.txt"):
        targets.append((int(x), int(y)))

    # routed metal
    # Metal1 of a signal net within a row's span between the rails blocks the sites beside it.
    # Metal2 is kept by row for the inputs' landings.
    for net, layer, x1, y1, x2, y2 in read_table(sites_dir / "metal.txt"):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if layer == "Metal1":
            if net in ("VDD", "VSS"):
                continue
            for index in rows_overlapping(y1, y2):
                row = rows[index]
                if y2 > row.y + 40 and y1 < row.y + row.height - 40:
                    row.blocked.append((x1 - METAL1_SPACING, x2 + METAL1_SPACING))
        else:
            for index in rows_overlapping(y1 - 500, y2 + 500):
                rows[index].metal2.append((x1, y1, x2, y2))

    free = [row.free() for row in rows]
    targets = np.array(targets, dtype=float) / 1000.0
    print(f"spare_sites: {len(rows)} rows, {len(targets)} coverage targets, "
          f"{sum(high - low for spans in free for low, high in spans) / 1e6:.0f} mm of clear row")

    # clear capacity by 10 um bin, for the choice of cluster centres
    bin_um = 10.0
    die_x = max(row.end for row in rows) / 1000.0
    die_y = max(row.y + row.height for row in rows) / 1000.0
    bins_x, bins_y = int(die_x // bin_um) + 1, int(die_y // bin_um) + 1
    capacity = np.zeros((bins_x, bins_y))
    wide = np.zeros((bins_x, bins_y))
    flop_width = cells["sg13g2_sdfrbp_1"]["size"][0]
    for index, spans in enumerate(free):
        by = int(rows[index].y / 1000.0 // bin_um)
        for low, high in spans:
            for bx in range(int(low / 1000.0 // bin_um), int(high / 1000.0 // bin_um) + 1):
                part = min(high, (bx + 1) * bin_um * 1000) - max(low, bx * bin_um * 1000)
                if part > 0:
                    capacity[bx, by] += part / 1000.0
            if high - low >= flop_width:
                wide[int((low + high) / 2000.0 // bin_um), by] += 1

    # candidate centres: enough clear row within reach for a whole cluster
    reach = int(CLUSTER_REACH_UM // bin_um) + 1
    needed = sum(cells[cell]["size"][0] * count for kind, cell, count in cluster) / 1000.0
    square = [(dx, dy) for dx in range(-reach + 1, reach) for dy in range(-reach + 1, reach)]
    local = window_sum(capacity, square, reach)
    local_wide = window_sum(wide, square, reach)
    candidate = (local >= 1.5 * needed) & (local_wide >= 2)

    # targets by bin
    counts = np.zeros((bins_x, bins_y))
    for x, y in targets:
        counts[int(x // bin_um), int(y // bin_um)] += 1
    radius_bins = int(DESIGN_RADIUS_UM // bin_um)
    disk = [(dx, dy) for dx in range(-radius_bins, radius_bins + 1) for dy in range(-radius_bins, radius_bins + 1)
            if math.hypot(dx, dy) * bin_um <= DESIGN_RADIUS_UM]

    def covered_by(bx, by):
        return [(bx + dx, by + dy) for dx, dy in disk if 0 <= bx + dx < bins_x and 0 <= by + dy < bins_y]

    def place_cluster(number, cx, cy, reach):
        """The cluster's cells, widest first, each on the clear site nearest the centre."""
        placed = []
        for kind, cell_name, count in cluster:
            cell = cells[cell_name]
            width = cell["size"][0]
            limit = reach * FLOP_REACH if kind == "dff" and reach > CLUSTER_REACH_UM else reach
            for n in range(count):
                best = None
                for index in rows_overlapping(int((cy - limit) * 1000), int((cy + limit) * 1000)):
                    row = rows[index]
                    dy = (row.y + row.height / 2) / 1000.0 - cy
                    if abs(dy) > limit:
                        continue
                    for span in free[index]:
                        low, high = span
                        if high - low < width:
                            continue
                        want = int(cx * 1000 - width / 2)
                        want = row.x + round((want - row.x) / row.site) * row.site
                        options = sorted({min(max(want, low), high - width), low, high - width},
                                         key=lambda x: abs(x + width / 2 - cx * 1000))
                        options += range(low, high - width + 1, 4 * row.site)
                        for x in options:
                            distance = math.hypot((x + width / 2) / 1000.0 - cx, dy)
                            if distance > limit or (best and distance >= best[0]):
                                continue
                            for orient in (row.orient, MIRRORED[row.orient]):
                                if pins_reachable(index, rows, cell, x, orient):
                                    best = (distance, index, span, x, orient)
                                    break
                if best is None:
                    for entry in placed:
                        give_back(entry[6], entry[2], entry[7])
                    return None
                distance, index, span, x, orient = best
                take(index, span, x, width)
                placed.append((f"spare_{number:03d}_{kind}{n}", cell_name, x, rows[index].y,
                               orient, number, index, width))
        return placed

    def take(index, span, x, width):
        low, high = span
        free[index].remove(span)
        if x - low >= rows[index].site:
            free[index].append([low, x])
        if high - (x + width) >= rows[index].site:
            free[index].append([x + width, high])
        free[index].sort()

    def give_back(index, x, width):
        free[index].append([x, x + width])
        free[index].sort()
        merged = []
        for low, high in free[index]:
            if merged and merged[-1][1] == low:
                merged[-1][1] = high
            else:
                merged.append([low, high])
        free[index] = merged

    # greedy covering of the target bins
    # A centre whose cluster does not fit is dropped, and its cells' sites are given back.
    uncovered = counts.copy()
    placements = []
    number = 0
    relaxed = None
    reach_um = CLUSTER_REACH_UM
    chosen = np.zeros_like(candidate)
    while uncovered.sum() > 0:
        score = window_sum(uncovered, disk, radius_bins)
        score[~candidate] = -1
        bx, by = np.unravel_index(np.argmax(score), score.shape)
        if score[bx, by] <= 0:
            # Bins that no candidate with room to spare reaches take centres with less clear row.
            if relaxed is None:
                relaxed = (capacity > 0) & ~chosen
                candidate = relaxed
                reach_um = WIDE_REACH_UM
                print(f"spare_sites: {int(uncovered.sum())} targets left for centres with less clear row")
                continue
            left = np.argwhere(uncovered > 0) * bin_um
            sys.exit(f"spare_sites: {int(uncovered.sum())} targets have no clear site within reach, "
                     f"x {left[:, 0].min():.0f} to {left[:, 0].max():.0f} um, y {left[:, 1].min():.0f} to {left[:, 1].max():.0f} um")
        candidate[bx, by] = False
        chosen[bx, by] = True
        placed = place_cluster(number, (bx + 0.5) * bin_um, (by + 0.5) * bin_um, reach_um)
        if placed is None:
            continue
        placements += [entry[:6] for entry in placed]
        for cx, cy in covered_by(bx, by):
            uncovered[cx, cy] = 0
        number += 1

    # coverage as placed, from each cluster's centroid
    # The greedy choice overlaps; a cluster whose targets all lie within the rule of others goes.
    centroids = {}
    for name, cell_name, x, y, orient, number in placements:
        width, height_cell = cells[cell_name]["size"]
        centroids.setdefault(number, []).append(((x + width / 2) / 1000.0, (y + height_cell / 2) / 1000.0))
    numbers = sorted(centroids)
    points = np.array([np.mean(centroids[number], axis=0) for number in numbers])
    distance = np.sqrt(((targets[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)).astype(np.float32)
    within = distance <= PRUNE_UM
    keep = np.ones(len(numbers), dtype=bool)
    for column in np.argsort(within.sum(axis=0)):
        keep[column] = False
        if not within[:, keep].any(axis=1).all():
            keep[column] = True
    kept = {numbers[column] for column in np.flatnonzero(keep)}
    worst = distance[:, keep].min(axis=1).max()
    print(f"spare_sites: {len(numbers)} clusters chosen, {len(kept)} kept")

    # clusters numbered again in order, with their cells
    renumber = {number: index for index, number in enumerate(sorted(kept))}
    placements = [(re.sub(r"^spare_\d+_", f"spare_{renumber[number]:03d}_", name), cell_name, x, y, orient,
                   renumber[number]) for name, cell_name, x, y, orient, number in placements if number in kept]
    centroids = {renumber[number]: members for number, members in centroids.items() if number in kept}
    points = np.array([np.mean(centroids[number], axis=0) for number in sorted(centroids)])
    spread = max(math.hypot(x - points[number][0], y - points[number][1])
                 for number, members in centroids.items() for x, y in members)
    area = sum(cells[cell_name]["size"][0] * cells[cell_name]["size"][1] for _, cell_name, *_ in placements) / 1e6
    print(f"spare_sites: {len(centroids)} clusters, {len(placements)} cells, {area:.1f} um2, "
          f"worst target {worst:.1f} um from a cluster, widest cluster spread {spread:.1f} um")
    if worst > COVERAGE_UM:
        sys.exit(f"spare_sites: a target is {worst:.1f} um from the nearest cluster")

    # the placement and tie list for the stage
    with open(out_path, "w") as out:
        out.write("# spare cells: instance master x y orient cluster, and each input's tie net; generated by scripts/spare_sites.py\n")
        for name, cell_name, x, y, orient, number in placements:
            ties = []
            for pin in sorted(cells[cell_name]["inputs"]):
                ties.append(f"{pin} spare_{number:03d}_{'hi' if pin in TIED_HIGH else 'lo'}")
            out.write(f"lappend spare_cells [list {name} {cell_name} {x} {y} {orient} {number:03d} [list {' '.join(ties)}]]\n")


if __name__ == "__main__":
    main()
