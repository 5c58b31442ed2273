#!/usr/bin/env python3
"""Unused spares of one kind near a point, best first by the coverage of their kind once taken."""

import argparse
import math
import sys

import numpy as np

from spare_cells import SPARE_NAME, cluster_kinds
from spare_coverage import RADIUS, coverage_targets, free_spares, nearest_two, plain, read_design, spare_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("kind", choices=cluster_kinds(True), help="kind of spare cell")
    parser.add_argument("x", type=float, help="x of the point in um")
    parser.add_argument("y", type=float, help="y of the point in um")
    parser.add_argument("reach", type=float, help="largest distance from the point in um")
    parser.add_argument("--radius", type=float, default=RADIUS, help="coverage rule in um")
    arguments = parser.parse_args()

    design = read_design(arguments.layout)
    targets, _, _, _, untraced = coverage_targets(design)
    if untraced:
        print(f"spare pick: {len(untraced)} registers not traced to a clock port, first {plain(untraced[0])}")
        return 2
    points = np.array([point for _, _, point in targets])
    used = spare_use(design)
    spares = free_spares(design, arguments.kind, used)
    if not spares:
        print(f"spare pick: no unused {arguments.kind} spare in {arguments.layout}")
        return 1
    names = list(spares)
    first, owner, second = nearest_two(points, np.array([spares[name] for name in names]))

    # Taking a spare moves the targets that it served to their second-nearest spare.
    worst_now = float(first.max())
    at = points[int(np.argmax(first))]
    served_worst = np.full(len(names), -np.inf)
    np.maximum.at(served_worst, owner, first)
    ranked = np.argsort(served_worst)[::-1]
    rows = []
    for index, name in enumerate(names):
        x, y = spares[name]
        distance = math.hypot(x - arguments.x, y - arguments.y)
        if distance > arguments.reach:
            continue
        others = served_worst[ranked[0]] if ranked[0] != index else served_worst[ranked[1]] if len(names) > 1 else 0.0
        served = owner == index
        moved = second[served]
        worst = max(float(others), float(moved.max()) if len(moved) else 0.0)
        beyond = int((first[~served] > arguments.radius).sum() + (moved > arguments.radius).sum())
        rows.append((worst, distance, name, x, y, beyond))
    rows.sort()

    kind_count = sum(1 for name in design["components"]
                     if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == arguments.kind)
    beyond = int((first > arguments.radius).sum())
    print(f"{arguments.kind} spares: {len(spares)} unused of {kind_count}; worst coverage now {worst_now:.1f} um "
          f"at ({at[0]:.1f}, {at[1]:.1f}), {beyond} targets beyond {arguments.radius:g} um")
    print(f"{len(rows)} within {arguments.reach:g} um of ({arguments.x:g}, {arguments.y:g}), best first")
    print(f"{'spare':<20} {'x_um':>9} {'y_um':>9} {'distance_um':>12} {'worst_if_taken_um':>18} {'targets_beyond':>15}")
    for worst, distance, name, x, y, beyond in rows:
        print(f"{name:<20} {x:>9.2f} {y:>9.2f} {distance:>12.1f} {worst:>18.1f} {beyond:>15}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"spare pick: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
