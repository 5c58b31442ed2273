#!/usr/bin/env python3
"""Flow-to-sign-off slack differences of the final layout, by mode and corner, against the margins."""

import json
import os
import sys

from check_floorplan import read_settings

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def read_flow(path):
    slack = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] in ("setup", "hold"):
                slack[words[0]] = float(words[1])
    if set(slack) != {"setup", "hold"}:
        raise ValueError(f"{path} lacks a setup or hold line")
    return slack


def main():
    reports, signoff_json = sys.argv[1], sys.argv[2]
    modes = sys.argv[3].split(",") if len(sys.argv) > 3 else ["func", "shift"]
    settings = read_settings("flow/settings.tcl")
    # A derivative's own settings override the shared ones, as in the flow.
    if os.environ.get("VARIANT_SETTINGS"):
        settings.update(read_settings(os.environ["VARIANT_SETTINGS"]))
    margins = {"setup": float(settings["correlation_setup"]), "hold": float(settings["correlation_hold"])}
    with open(signoff_json) as text:
        figures = json.load(text)["figures"]

    rows, worst = [], {"setup": None, "hold": None}
    for mode in modes:
        for corner, name in CORNERS.items():
            flow = read_flow(f"{reports}/corner_{mode}_{corner}.rpt")
            for check in ("setup", "hold"):
                signed = float(figures[f"{check}_slack_{mode}_{name}_ns"])
                difference = flow[check] - signed
                rows.append((mode, corner, check, flow[check], signed, difference))
                if worst[check] is None or difference > worst[check]:
                    worst[check] = difference

    print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>9} {'sign-off':>9} {'difference':>11}")
    for mode, corner, check, flow, signed, difference in rows:
        print(f"{mode:6} {corner:6} {check:6} {flow:9.3f} {signed:9.3f} {difference:+11.3f}")
    misses = 0
    for check in ("setup", "hold"):
        print(f"FIGURE correlation_{check}_ns {worst[check]:.3f}")
        if worst[check] > margins[check]:
            print(f"MISS the flow reads {worst[check]:.3f} ns more {check} slack than the sign-off, "
                  f"over the margin of {margins[check]:.3f} ns")
            misses += 1
    print(f"correlation: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"correlation: cannot read the inputs: {error!r}")
        print("correlation: FAIL")
        sys.exit(2)
