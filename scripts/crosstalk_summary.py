#!/usr/bin/env python3
"""Worst slack at coupling factor 1 and under the crosstalk bound, by mode and corner."""

import argparse
import json
import os
import sys

CHECKS = ("setup", "hold")
FIGURES = ("setup", "hold", "setup_tns", "setup_misses", "hold_tns", "hold_misses")
# The probe's late and early capacitance must lie the same distance from its grounded one, within
# rounding of the report's five digits and this share of the coupling.
PROBE_TOLERANCE = 0.01


def read_figures(words, path):
    if len(words) != 1 + 2 * len(FIGURES) or tuple(words[1::2]) != FIGURES:
        raise ValueError(f"unparsed line in {path}: {' '.join(words)}")
    return {key: float(value) for key, value in zip(words[1::2], words[2::2])}


def check_probe(words, path):
    """Return the probe's net and coupling, after checking that each side took its own factor."""
    if len(words) != 9 or words[2] != "factor1" or words[5] != "early" or words[7] != "late":
        raise ValueError(f"unparsed line in {path}: {' '.join(words)}")
    net = words[1]
    grounded_min, grounded_max, early, late = (float(words[index]) for index in (3, 4, 6, 8))
    coupling = grounded_max - early
    allowed = 2e-5 + PROBE_TOLERANCE * coupling
    if abs(grounded_min - grounded_max) > 2e-5:
        raise ValueError(f"{path}: probe {net} differs between sides at factor 1 ({grounded_min} and {grounded_max} pF)")
    if coupling <= 0 or abs((late - grounded_max) - coupling) > allowed:
        raise ValueError(f"{path}: probe {net} is not grounded plus twice the coupling late and without it "
                         f"early ({early}, {grounded_max}, {late} pF)")
    return net, grounded_max, early, late


def read_session(folder, session):
    path = f"{folder}/crosstalk_{session}.rpt"
    header, runs, probe = None, {}, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "mode" and len(words) == 6 and words[2] == "corner" and words[4] == "database":
                header = f"{words[1]}_{words[3]}"
            elif words[0] == "clock" and len(words) == 4 and words[2] == "period":
                float(words[3])
            elif words[0] in ("factor1", "bound"):
                runs[words[0]] = read_figures(words, path)
            elif words[0] == "probe":
                probe = check_probe(words, path)
            else:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
    if header != session:
        raise ValueError(f"{path} is not the report of {session}")
    if set(runs) != {"factor1", "bound"} or probe is None:
        raise ValueError(f"{path} lacks its factor 1, bound or probe line")
    for check in CHECKS:
        with open(f"{folder}/crosstalk_{session}_{check}.json") as text:
            paths = json.load(text)["checks"]
        if runs["bound"][f"{check}_misses"] > 0 and not paths:
            raise ValueError(f"{session}: no {check} path for its misses")
    for suffix in ("paths.rpt", "windows.tsv", "endpoints.tsv"):
        if os.path.getsize(f"{folder}/crosstalk_{session}_{suffix}") == 0:
            raise ValueError(f"{folder}/crosstalk_{session}_{suffix} is empty")
    return runs, probe


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the sessions' reports")
    parser.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session")
    parser.add_argument("--strict", action="store_true", help="fail on a miss under the bound")
    arguments = parser.parse_args()

    rows, problems = [], []
    for session in arguments.sessions:
        try:
            rows.append((session, *read_session(arguments.reports, session)))
        except (OSError, KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
            problems.append(f"{session}: {error}")

    print(f"{'mode':8} {'corner':6} {'setup f1':>9} {'bound':>9} {'TNS':>9} {'misses':>6}  "
          f"{'hold f1':>9} {'bound':>9} {'TNS':>9} {'misses':>6}")
    misses = {"setup": 0, "hold": 0}
    for session, runs, _ in rows:
        mode, corner = session.split("_")
        factor1, bound = runs["factor1"], runs["bound"]
        cells = []
        for check in CHECKS:
            cells.append(f"{factor1[check]:9.4f} {bound[check]:9.4f} {bound[check + '_tns']:9.4f} "
                         f"{int(bound[check + '_misses']):6d}")
            misses[check] += int(bound[check + "_misses"])
        print(f"{mode:8} {corner:6} {cells[0]}  {cells[1]}")

    print()
    for session, _, (net, grounded, early, late) in rows:
        print(f"probe {session} {net}: wire {grounded:.5f} pF at factor 1, {early:.5f} early, {late:.5f} late")
    for session, runs, _ in rows:
        for check in CHECKS:
            count = int(runs["bound"][f"{check}_misses"])
            if count:
                print(f"MISS {session} {check}: {count} endpoints under the bound, worst "
                      f"{runs['bound'][check]:.4f} ns, TNS {runs['bound'][check + '_tns']:.4f} ns")
    for check in CHECKS:
        worst = min((runs["bound"][check] for _, runs, _ in rows), default=None)
        print(f"FIGURE crosstalk_{check}_misses {misses[check]}")
        if worst is not None:
            print(f"FIGURE crosstalk_worst_{check}_ns {worst:.4f}")
    for problem in problems:
        print(f"FAULT {problem}")

    total = misses["setup"] + misses["hold"]
    if problems:
        print("crosstalk: FAIL, a report is missing or does not parse")
        return 2
    if total and arguments.strict:
        print(f"crosstalk: FAIL, {misses['setup']} setup and {misses['hold']} hold misses under the bound")
        return 1
    if total:
        print(f"crosstalk: {misses['setup']} setup and {misses['hold']} hold misses under the bound, "
              "measured and not failing")
        return 0
    print("crosstalk: PASS, no miss under the bound")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"crosstalk: cannot read the inputs: {error}")
        print("crosstalk: FAIL")
        sys.exit(2)
