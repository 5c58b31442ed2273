#!/usr/bin/env python3
"""Judge the scan flush: every chain passes its pattern, and every scan flop but a spare is on one."""

import argparse
import re
import sys

from check_floorplan import SPARE_FLOP_NAME, read_spare_flops

CHAINS = 8
PATTERN_BITS = 256
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
IS_BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
IS_INVERTER = re.compile(r"sg13g2_inv")


def read_netlist(path):
    with open(path) as text:
        content = text.read()
    instances = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", content, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


# A spare flop is on a chain when its Q or Q_N reaches a scan input or scan_out, or its scan
# input is fed from a flop or from scan_in, through buffers and inverters either way.
def chained_spares(instances, spares):
    loads, drivers = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def reaches_chain(net):
        seen, queue = set(), [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                return True
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SCD":
                    return True
                if IS_BUFFER.match(cell) and "X" in pins:
                    queue.append(pins["X"])
                elif IS_INVERTER.match(cell) and "Y" in pins:
                    queue.append(pins["Y"])
        return False

    def fed_by_chain(net):
        for _ in range(64):
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            cell, pins = instances[driver[0]]
            if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
                return True
            if not (IS_BUFFER.match(cell) or IS_INVERTER.match(cell)) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    chained = []
    for name in spares:
        cell, pins = instances[name]
        outputs = [pins[pin] for pin in ("Q", "Q_N") if pin in pins]
        if any(reaches_chain(net) for net in outputs) or ("SCD" in pins and fed_by_chain(pins["SCD"])):
            chained.append(name)
    return chained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("netlist")
    parser.add_argument("--spare-list", help="spare list (CSV), whose scan flops stay off the chains")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    scan_flops = {name for name, (cell, pins) in instances.items() if cell.startswith("sg13g2_sdf")}
    with open(args.log) as text:
        content = text.read()

    misses = []
    lengths = {}
    for chain, length, compared, mismatches in re.findall(
            r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+)$", content, re.M):
        chain, length, compared, mismatches = map(int, (chain, length, compared, mismatches))
        lengths[chain] = length
        print(f"FIGURE scan_chain_{chain}_length {length}")
        if mismatches:
            misses.append(f"chain {chain}: {mismatches} of {compared} bits wrong")
        if compared < PATTERN_BITS:
            misses.append(f"chain {chain}: only {compared} bits compared")
    for line in re.findall(r"^chain \d+: no known bit.*$", content, re.M):
        misses.append(line)
    missing = sorted(set(range(CHAINS)) - set(lengths))
    if missing:
        misses.append(f"no result for chains {missing}")
    if not re.search(r"^scan flush done after \d+ cycles$", content, re.M):
        misses.append("the simulation did not finish")

    # spare flops
    spares = read_spare_flops(args.spare_list) if args.spare_list else {}
    present = []
    for name, cell in sorted(spares.items()):
        if not SPARE_FLOP_NAME.fullmatch(name):
            misses.append(f"spare list names {name}, which is no spare flop name")
        elif name not in instances:
            misses.append(f"spare flop {name} is not in the netlist")
        elif instances[name][0] != cell:
            misses.append(f"spare flop {name} is a {instances[name][0]}, listed as {cell}")
        else:
            present.append(name)
    for name in chained_spares(instances, present):
        misses.append(f"spare flop {name} is on a chain")
    if spares:
        print(f"FIGURE scan_spare_flops {len(present)}")

    # Every other scan flop sits on exactly one chain, so the lengths add up to their count.
    total = sum(lengths.values())
    expected = len(scan_flops) - len(present)
    print(f"FIGURE scan_flops_on_chains {total}")
    if expected <= 0 or total != expected:
        misses.append(f"chains hold {total} flops, the netlist has {len(scan_flops)} scan flops, "
                      f"{len(present)} of them spares")

    for text in misses:
        print("MISS", text)
    if misses:
        print(f"scan flush: FAIL, {len(misses)} misses")
        return 1
    spare_note = f", {len(present)} spare flops off the chains" if spares else ""
    print(f"scan flush: PASS, {CHAINS} chains, {total} flops{spare_note}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"scan flush: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
