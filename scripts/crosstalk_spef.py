#!/usr/bin/env python3
"""Copy of a SPEF file with every coupling capacitance scaled by one factor, for the crosstalk bound's
late (2) and early (0) parasitics."""

import argparse
import sys


def scale_net(lines, factor):
    """The lines of one *D_NET section with its couplings scaled and its total capacitance to match, and the
    number of couplings."""
    section = None
    added = 0.0
    count = 0
    scaled = []
    for line in lines:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            scaled.append(line)
            continue
        # A coupling names two nodes, a capacitance to ground one.
        if section == "*CAP" and len(words) == 4:
            value = float(words[3])
            added += value * (factor - 1.0)
            count += 1
            scaled.append(f"{words[0]} {words[1]} {words[2]} {value * factor:.7g}\n")
            continue
        if section == "*CAP" and len(words) != 3 and words:
            raise ValueError(f"unparsed capacitance line: {line.rstrip()}")
        scaled.append(line)
    header = lines[0].split()
    if len(header) != 3:
        raise ValueError(f"unparsed net header: {lines[0].rstrip()}")
    scaled[0] = f"{header[0]} {header[1]} {float(header[2]) + added:.7g}\n"
    return scaled, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="the extraction, couplings at factor 1")
    parser.add_argument("--factor", type=float, required=True, help="factor on every coupling capacitance")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if arguments.factor < 0:
        raise ValueError(f"factor {arguments.factor} is negative")

    nets = couplings = 0
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        first = source.readline()
        if not first.startswith("*SPEF"):
            raise ValueError(f"{arguments.spef} does not begin with *SPEF")
        target.write(first)
        target.write(f"// written by scripts/crosstalk_spef.py from {arguments.spef}, "
                     f"couplings times {arguments.factor:g}\n")
        net = None
        for line in source:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    lines, count = scale_net(net, arguments.factor)
                    target.writelines(lines)
                    couplings += count
                    nets += 1
                    net = None
            elif line.startswith("*D_NET"):
                net = [line]
            else:
                target.write(line)
        if net is not None:
            raise ValueError(f"{arguments.spef} ends inside {net[0].split()[1]}")
    if not nets:
        raise ValueError(f"{arguments.spef} has no *D_NET section")
    print(f"crosstalk spef: {nets} nets, {couplings} couplings times {arguments.factor:g} into {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"crosstalk spef: {error}")
        sys.exit(2)
