#!/usr/bin/env python3
"""Write the spare list, a hand-off view of every spare cell, from a final DEF."""

# The CSV is generated from the layout and is never edited by hand.

import argparse
import csv
import math
import os
import sys

from spare_cells import GATE_KIND, SPARE_NAME, cluster_kinds
from spare_coverage import (CLOCK_BUFFER, CLOCK_PORTS, REGISTER, centre, clock_driver, clusters_of, read_design,
                            region_domain, register_domains, register_points, spare_use)

# The tree's leaves hold at most eight loads, the kit's fanout limit, so a spare flop may only
# join a leaf that has fewer.
MAX_LOADS = 8


def leaf_drivers(design):
    """{clock port: [(driver, loads, x, y)]} of the leaf buffers and inverters with room for a load, no gate above."""
    components = design["components"]
    connectivity = design["connectivity"]
    leaves = {port: [] for port in CLOCK_PORTS}
    for net, terminals in design["nets"].items():
        driver = connectivity.driver.get(net)
        if not driver or driver[0] == "PIN":
            continue
        instance = driver[0]
        if not CLOCK_BUFFER.match(components[instance][0]):
            continue
        if not any(pin == "CLK" and name in components and REGISTER.match(components[name][0])
                   and not name.startswith("spare_") for name, pin in terminals):
            continue
        source = connectivity.source(connectivity.net_of.get((instance, "A")))
        if not source or source[1]:
            continue
        loads = connectivity.loads(net)
        if loads < MAX_LOADS:
            x, y = centre(components[instance], design["sizes"])
            leaves[source[0]].append((instance, loads, x, y))
    return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("output", help="spare list, CSV")
    parser.add_argument("--gates", action="store_true",
                        help="every cluster has a spare clock gate, and its flops take their clock from it")
    args = parser.parse_args()

    design = read_design(args.layout)
    components = design["components"]
    sizes = design["sizes"]
    directions = design["directions"]
    connectivity = design["connectivity"]
    clusters = clusters_of(design)
    if not clusters:
        print(f"spare list: FAIL, no spare cell in {os.path.basename(args.layout)}")
        return 1
    gates = {cluster: [name for name in names if SPARE_NAME.match(name).group(2) == GATE_KIND]
             for cluster, names in clusters.items()}
    if not args.gates and any(gates.values()):
        print("spare list: FAIL, the layout has spare clock gates, which this build's spare list does not expect")
        return 1
    if args.gates:
        lacking = sorted(cluster for cluster, names in gates.items() if len(names) != 1)
        if lacking:
            print(f"spare list: FAIL, {len(lacking)} clusters without exactly one spare clock gate, "
                  f"first {', '.join(lacking[:5])}")
            return 1
    leaves = leaf_drivers(design)
    used = spare_use(design)

    # A flop is clocked by its cluster's gate, and the gate from its domain's tree. A gate whose
    # clock is tied low (a cluster added after the tree) is listed with its region's domain.
    regions = {}
    faults = []
    if args.gates:
        domains, _ = register_domains(design)
        registers = register_points(design, domains)
        for cluster, names in clusters.items():
            points = [centre(components[name], sizes) for name in names]
            regions[cluster] = region_domain((sum(x for x, _ in points) / len(points),
                                              sum(y for _, y in points) / len(points)), registers)[0]

    columns = ["instance", "cell", "cluster", "kind", "x_um", "y_um", "orient", "inputs", "outputs"]
    if args.gates:
        columns += ["domain", "gate"]
    for port in CLOCK_PORTS:
        columns += [f"{port}_driver", f"{port}_loads", f"{port}_distance_um"]
    rows = []
    floating = []
    area = 0.0
    access = {port: [] for port in CLOCK_PORTS}
    clocked = {}
    opened = []
    for cluster in sorted(clusters):
        order = {name: (cluster_kinds(True).index(SPARE_NAME.match(name).group(2)), int(SPARE_NAME.match(name).group(3)))
                 for name in clusters[cluster]}
        for name in sorted(order, key=order.get):
            master, x, y, orient = components[name]
            pins = directions[master]
            inputs, outputs = [], []
            for pin in sorted(pins):
                net = connectivity.net_of.get((name, pin))
                if pins[pin] == "INPUT":
                    inputs.append(f"{pin}={net or ''}")
                    if not net:
                        floating.append(f"{name}/{pin}")
                elif pins[pin] == "OUTPUT" and net:
                    outputs.append(f"{pin}={net}")
            if name in used:
                continue
            width, height = sizes[master]
            area += width * height
            kind = SPARE_NAME.match(name).group(2)
            row = {"instance": name, "cell": master, "cluster": cluster, "kind": kind,
                   "x_um": f"{x:.2f}", "y_um": f"{y:.2f}", "orient": orient,
                   "inputs": " ".join(inputs), "outputs": " ".join(outputs)}

            # clock of the spare flops and gates
            tied_low = connectivity.net_of.get((name, "CLK")) == f"spare_{cluster}_lo"
            if args.gates and kind == GATE_KIND:
                source = connectivity.source(connectivity.net_of.get((name, "CLK")))
                if source and not source[1]:
                    row["domain"] = source[0]
                    clocked.setdefault(source[0], [0, 0])[0] += 1
                elif tied_low:
                    row["domain"] = regions[cluster]
                    clocked.setdefault(regions[cluster], [0, 0])[1] += 1
                else:
                    faults.append(f"{name} has its clock on {connectivity.net_of.get((name, 'CLK'))}, "
                                  "neither an ungated clock nor its tie-low net")
            elif args.gates and master.startswith("sg13g2_sdf"):
                gate = gates[cluster][0]
                if clock_driver(design, connectivity.net_of.get((name, "CLK"))) != (gate, "GCLK"):
                    faults.append(f"{name} does not take its clock from {gate}")
                    continue
                row["gate"] = gate
                if gate in used:
                    opened.append(name)
                source = connectivity.source(connectivity.net_of.get((name, "CLK")))
                row["domain"] = source[0] if source else regions[cluster]
            if (master.startswith("sg13g2_sdf") and not args.gates) or (kind == GATE_KIND and tied_low):
                cx, cy = centre(components[name], sizes)
                for port in CLOCK_PORTS:
                    if not leaves[port]:
                        print(f"spare list: FAIL, no ungated leaf driver with fewer than {MAX_LOADS} loads in {port}")
                        return 1
                    driver, loads, dx, dy = min(leaves[port], key=lambda leaf: math.hypot(leaf[2] - cx, leaf[3] - cy))
                    distance = math.hypot(dx - cx, dy - cy)
                    access[port].append(distance)
                    row.update({f"{port}_driver": driver, f"{port}_loads": str(loads),
                                f"{port}_distance_um": f"{distance:.1f}"})
            rows.append(row)

    if floating:
        print(f"spare list: FAIL, {len(floating)} spare inputs on no net, first {', '.join(floating[:5])}")
        return 1
    if faults:
        print(f"spare list: FAIL, {len(faults)} spare clocks not as built, first {'; '.join(faults[:3])}")
        return 1
    with open(args.output, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=columns, restval="")
        writer.writeheader()
        writer.writerows(rows)

    flops = sum(1 for row in rows if row["cell"].startswith("sg13g2_sdf"))
    print(f"spare list: PASS, {len(rows)} spare cells in {len(clusters)} clusters, {area:.1f} um2, "
          f"{flops} flops, written to {args.output}")
    if used:
        print(f"spare list: {len(used)} used spares left out")
        for name in sorted(used):
            print(f"  used {name}: {used[name]}")
    if opened:
        print(f"spare list: {len(opened)} free spare flops behind a gate that a change opened, "
              f"{', '.join(opened[:5])}")
    if args.gates:
        for port in CLOCK_PORTS:
            on_tree, tied = clocked.get(port, [0, 0])
            gated_flops = sum(1 for row in rows if row.get("domain") == port and row["cell"].startswith("sg13g2_sdf"))
            print(f"  {port}: {on_tree + tied} spare gates, {on_tree} on the tree and {tied} with the clock tied low, "
                  f"{gated_flops} spare flops behind them")
    for port in CLOCK_PORTS:
        distances = access[port]
        if distances:
            print(f"  {port}: {len(leaves[port])} ungated leaves with fewer than {MAX_LOADS} loads, "
                  f"nearest at most {max(distances):.1f} um from a spare {'gate or flop' if args.gates else 'flop'} "
                  "with its clock tied low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"spare list: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
