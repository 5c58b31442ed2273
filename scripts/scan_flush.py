#!/usr/bin/env python3
"""Judge the scan flush simulation: every chain passes its pattern, and every scan flop is on one."""

import re
import sys

CHAINS = 8
PATTERN_BITS = 256


def main():
    if len(sys.argv) != 3:
        print("usage: scan_flush.py SIMULATION.log NETLIST.v")
        return 2
    log, netlist = sys.argv[1:]
    with open(netlist) as text:
        scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text.read(), re.M))
    with open(log) as text:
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

    # Every scan flop sits on exactly one chain, so the lengths add up to the netlist's count.
    total = sum(lengths.values())
    print(f"FIGURE scan_flops_on_chains {total}")
    if scan_flops == 0 or total != scan_flops:
        misses.append(f"chains hold {total} flops, the netlist has {scan_flops} scan flops")

    for text in misses:
        print("MISS", text)
    if misses:
        print(f"scan flush: FAIL, {len(misses)} misses")
        return 1
    print(f"scan flush: PASS, {CHAINS} chains, {total} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scan flush: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
