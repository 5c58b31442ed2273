#!/usr/bin/env python3
"""Hold-repair area of the final layout by pass and corner, against the standard-cell area."""

import os
import re
import sys

LIMIT = 0.08

# Each pass names its cells with a prefix; the SRAM input cells are sized at the slow corner.
PASSES = [("hold_sram", "SRAM inputs", "slow"), ("hold_slow", "hold repair", "slow"),
          ("hold_fast", "hold repair", "fast"), ("hold_groute", "global routes", "slow and fast"),
          ("hold_routed", "routed repair", "slow and fast")]


def cell_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:1] == ["CLASS"]:
                    if words[1] == "BLOCK":
                        sizes.pop(name, None)
                        name = None
    return sizes


def main():
    flow_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    sizes = cell_sizes([lef])
    with open(os.path.join(flow_dir, "final", "ingoda_tae.def")) as text:
        content = text.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    total = 0.0
    by_pass = {prefix: [0, 0.0] for prefix, _, _ in PASSES}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        total += sizes[master]
        for prefix in by_pass:
            if name.startswith(prefix + "_"):
                by_pass[prefix][0] += 1
                by_pass[prefix][1] += sizes[master]
    print(f"{'pass':<12} {'kind':<14} {'corner':<14} {'cells':>6} {'area um2':>10} {'share':>7}")
    hold = 0.0
    for prefix, kind, corner in PASSES:
        count, area = by_pass[prefix]
        hold += area
        print(f"{prefix:<12} {kind:<14} {corner:<14} {count:>6} {area:>10.1f} {100 * area / total:>6.2f}%")
    print(f"{'all passes':<42} {hold:>17.1f} {100 * hold / total:>6.2f}%")
    print(f"standard-cell area without fill {total:.1f} um2, limit {100 * LIMIT:.0f}%")
    return 0 if hold <= LIMIT * total else 1


if __name__ == "__main__":
    sys.exit(main())
