#!/usr/bin/env python3
"""Per-metal factors that bring the flow's extraction of a layout to the sign-off's, by least squares over its nets."""

import argparse
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STEP = 1.5


def read_spef(path):
    """{net: (capacitance in pF, resistance in ohms)}, with couplings counted whole on each side."""
    scale, names, nets = None, {}, {}
    section, net = None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT" and (float(words[1]), words[2].upper()) != (1.0, "OHM"):
                raise ValueError(f"{path}: resistance unit {words[1]} {words[2]} unknown")
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]), 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "names" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
            elif section == "*RES" and len(words) == 4:
                nets[net][1] += float(words[3])
    if scale is None or not nets:
        raise ValueError(f"{path} has no *C_UNIT line or no *D_NET")
    return {net: (capacitance * scale, resistance) for net, (capacitance, resistance) in nets.items()}


def fit(target, kit, raised):
    """Factors k with target = kit + sum((k - 1) * share), each metal's share read from its raised extraction."""
    shares = numpy.array([(raised[:, column] - kit) / (STEP - 1.0) for column in range(raised.shape[1])]).T
    rest = kit - shares.sum(axis=1)
    factors = numpy.linalg.lstsq(shares, target - rest, rcond=None)[0]
    return factors, shares @ factors + rest, shares.sum(axis=0)


def spread(values, target):
    ratios = values / target
    return numpy.percentile(ratios, [1, 50, 99])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the calibration extractions of flow/extraction_calibration.tcl")
    parser.add_argument("signoff_spef", help="the sign-off's SPEF of the same layout at nominal capacitance")
    arguments = parser.parse_args()

    signoff = read_spef(arguments.signoff_spef)
    kit = read_spef(f"{arguments.folder}/kit.spef")
    if set(kit) != set(signoff):
        different = sorted(set(kit) ^ set(signoff))
        raise ValueError(f"{len(different)} nets in one extraction only, such as {different[0]}")
    nets = sorted(signoff)

    rows, settings = [], {}
    for column, quantity in enumerate(("capacitance", "resistance")):
        raised = []
        for layer in LAYERS:
            extraction = read_spef(f"{arguments.folder}/{quantity}_{layer}.spef")
            raised.append([extraction[net][column] for net in nets])
        target = numpy.array([signoff[net][column] for net in nets])
        before = numpy.array([kit[net][column] for net in nets])
        # Nets without resistance (a port straight on a pin) carry no information on it.
        used = target > 0 if quantity == "resistance" else numpy.ones(len(nets), bool)
        factors, after, totals = fit(target[used], before[used], numpy.array(raised).T[used])
        settings[quantity] = factors
        for layer, factor, total in zip(LAYERS, factors, totals):
            rows.append((quantity, layer, total / totals.sum(), factor))
        low, middle, high = spread(before[used], target[used])
        print(f"{quantity}: flow over sign-off before {before[used].sum() / target[used].sum():.4f} "
              f"(nets {low:.3f} / {middle:.3f} / {high:.3f} at 1st / 50th / 99th percentile)")
        low, middle, high = spread(after, target[used])
        print(f"{quantity}: flow over sign-off after  {after.sum() / target[used].sum():.4f} "
              f"(nets {low:.3f} / {middle:.3f} / {high:.3f})")

    print(f"{'quantity':12} {'layer':7} {'share':>6} {'factor':>7}")
    for quantity, layer, share, factor in rows:
        print(f"{quantity:12} {layer:7} {share:6.3f} {factor:7.3f}")
    for quantity in ("capacitance", "resistance"):
        pairs = " ".join(f"{layer} {factor:.3f}" for layer, factor in zip(LAYERS, settings[quantity]))
        print(f"set extraction_{quantity} {{{pairs}}}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, numpy.linalg.LinAlgError) as error:
        print(f"extraction calibration: cannot read the inputs: {error!r}")
        sys.exit(2)
