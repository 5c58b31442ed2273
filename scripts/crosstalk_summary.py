#!/usr/bin/env python3
"""Worst slack at coupling factor 1, under the crosstalk bound and under the bound without the shared clock
path's credit for setup, by mode and corner, with the factor-1 figures against the sign-off's."""

import argparse
import json
import os
import re
import sys

CHECKS = ("setup", "hold")
FIGURES = ("setup", "hold", "setup_tns", "setup_misses", "hold_tns", "hold_misses")
CORRECTED = ("setup", "setup_tns", "setup_misses", "examined", "pairs", "unmatched", "uncovered", "floor")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CORRELATION_NS = 0.005
# The probe's late and early capacitance must lie the same distance from its grounded one, within
# rounding of the report's five digits and this share of the coupling.
PROBE_TOLERANCE = 0.01
# The credit and slack printed in the path report have four digits.
REPORT_ROUNDING = 0.00015


def read_json_documents(path):
    """Paths of a file of JSON timing reports written one after another."""
    decoder = json.JSONDecoder()
    with open(path) as text:
        content = text.read()
    paths, position = [], 0
    while True:
        while position < len(content) and content[position].isspace():
            position += 1
        if position == len(content):
            return paths
        document, position = decoder.raw_decode(content, position)
        paths.extend(document["checks"])


def read_pairs(words, keys, path):
    if len(words) != 1 + 2 * len(keys) or tuple(words[1::2]) != keys:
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


def check_credit_path(words, report, path):
    """The worst path that loses credit, whose credit and slack the path report must show at factor 1 and
    then under the bound."""
    keys = ("bound_slack", "bound_crpr", "factor1_crpr", "factor1_slack", "corrected")
    if len(words) != 3 + 2 * len(keys) or tuple(words[3::2]) != keys:
        raise ValueError(f"unparsed line in {path}: {' '.join(words)}")
    figures = {key: float(value) for key, value in zip(words[3::2], words[4::2])}
    figures["startpoint"], figures["endpoint"] = words[1], words[2]
    with open(report) as text:
        content = text.read()
    credits = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism",
                                                     content, re.M)]
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \(", content, re.M)]
    if len(credits) != 2 or len(slacks) != 2:
        raise ValueError(f"{report} does not hold the path at factor 1 and under the bound")
    shown = {"factor1_crpr": credits[0], "bound_crpr": credits[1], "factor1_slack": slacks[0], "bound_slack": slacks[1]}
    for key, value in shown.items():
        if abs(value - figures[key]) > REPORT_ROUNDING:
            raise ValueError(f"{report} shows {key} {value}, the session {figures[key]}")
    expected = figures["bound_slack"] - figures["bound_crpr"] + figures["factor1_crpr"]
    if abs(expected - figures["corrected"]) > 3 * REPORT_ROUNDING:
        raise ValueError(f"{path}: corrected slack {figures['corrected']} is not {expected:.4f}")
    return figures


def read_session(folder, session):
    path = f"{folder}/crosstalk_{session}.rpt"
    header, runs, probe, credit_path, limit, layout = None, {}, None, None, None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            # The router's sessions read the layout's database, OpenSTA's its netlist, the hand-off's SDC and
            # three SPEF files.
            if (words[0] == "mode" and len(words) == 8 and words[2] == "corner" and words[4] == "database"
                    and words[6] == "parasitics"):
                header = f"{words[1]}_{words[3]}"
                layout = ("database", words[5])
            elif (words[0] == "mode" and len(words) == 14 and words[2] == "corner" and words[4] == "netlist"
                    and tuple(words[6::2]) == ("constraints", "parasitics", "late", "early")):
                header = f"{words[1]}_{words[3]}"
                layout = ("netlist", words[5])
            elif words[0] == "clock" and len(words) == 4 and words[2] == "period":
                float(words[3])
            elif words[0] in ("factor1", "bound"):
                runs[words[0]] = read_pairs(words, FIGURES, path)
            elif words[0] == "corrected":
                runs["corrected"] = read_pairs(words, CORRECTED, path)
            elif words[0] == "credit_limit" and len(words) == 4 and words[2] == "pin":
                limit = float(words[1])
            elif words[0] == "crpr_path":
                credit_path = check_credit_path(words, f"{folder}/crosstalk_{session}_crpr.rpt", path)
            elif words[0] == "probe":
                probe = check_probe(words, path)
            else:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
    if header != session:
        raise ValueError(f"{path} is not the report of {session}")
    if set(runs) != {"factor1", "bound", "corrected"} or probe is None or limit is None:
        raise ValueError(f"{path} lacks its factor 1, bound, corrected, credit or probe line")
    corrected = runs["corrected"]
    if corrected["unmatched"] or corrected["uncovered"]:
        raise ValueError(f"{path}: {int(corrected['unmatched'])} pairs not timed at factor 1 and "
                         f"{int(corrected['uncovered'])} endpoints whose worst startpoint was not found")
    if corrected["setup"] > runs["bound"]["setup"] + 1e-4:
        raise ValueError(f"{path}: corrected setup {corrected['setup']} is above the bound's")
    endpoints = read_endpoints(f"{folder}/crosstalk_{session}_endpoints.tsv")
    counted = {"setup": sum(1 for row in endpoints.values() if row["corrected_setup"] < 0),
               "hold": sum(1 for row in endpoints.values() if row["bound_hold"] < 0)}
    if counted["setup"] != corrected["setup_misses"] or counted["hold"] != runs["bound"]["hold_misses"]:
        raise ValueError(f"{session}: the endpoint list has {counted['setup']} setup and {counted['hold']} hold misses, "
                         f"the figures {int(corrected['setup_misses'])} and {int(runs['bound']['hold_misses'])}")
    for check in CHECKS:
        paths = read_json_documents(f"{folder}/crosstalk_{session}_{check}.json")
        if counted[check] and not paths:
            raise ValueError(f"{session}: no {check} path for its misses")
    check_gains(f"{folder}/crosstalk_{session}_crpr.tsv", limit)
    for suffix in ("paths.rpt", "windows.tsv", "crpr.tsv"):
        if os.path.getsize(f"{folder}/crosstalk_{session}_{suffix}") == 0:
            raise ValueError(f"{folder}/crosstalk_{session}_{suffix} is empty")
    return {"runs": runs, "probe": probe, "credit_path": credit_path, "limit": limit, "endpoints": endpoints,
            "layout": layout, "written": os.path.getmtime(path)}


def check_gains(path, limit):
    """Every pair's credit gain under the bound must lie between none and the session's largest gain at a
    clock pin, which decides the endpoints examined, and its corrected slack must follow from it."""
    with open(path) as text:
        header = text.readline().split()
        if header != ["endpoint", "startpoint", "bound_slack", "bound_crpr", "factor1_crpr", "factor1_slack", "corrected"]:
            raise ValueError(f"unparsed header in {path}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            bound_slack, bound_credit, factor1_credit, _, corrected = (float(value) for value in fields[2:])
            gain = bound_credit - factor1_credit
            if gain < -REPORT_ROUNDING or gain > limit + REPORT_ROUNDING:
                raise ValueError(f"{path}: {fields[1]} to {fields[0]} gains {gain:.4f} ns of credit, outside 0 to {limit:.4f}")
            if abs(bound_slack - gain - corrected) > 3 * REPORT_ROUNDING:
                raise ValueError(f"{path}: {fields[1]} to {fields[0]} corrected {corrected} is not {bound_slack - gain:.4f}")


def read_endpoints(path):
    """Examined endpoints with their slack under the bound, at factor 1 and corrected."""
    rows = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["endpoint", "bound_setup", "bound_hold", "factor1_setup", "factor1_hold", "corrected_setup"]:
            raise ValueError(f"unparsed header in {path}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            # An endpoint without a setup check has no corrected slack.
            rows[fields[0]] = {key: float("inf") if value == "none" else float(value)
                               for key, value in zip(header[1:], fields[1:])}
    return rows


def correlation(session, figures, signoff, signoff_path):
    """Factor-1 worst setup and hold against the sign-off's, in ns, and the problems found."""
    mode, corner = session.split("_")
    differences, problems = {}, []
    for check in CHECKS:
        key = f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns"
        if key not in signoff:
            problems.append(f"no sign-off figure {key} in {signoff_path}")
            continue
        differences[check] = figures[check] - float(signoff[key])
        if abs(differences[check]) > CORRELATION_NS:
            problems.append(f"{session} {check}: factor 1 reads {differences[check] * 1000:+.1f} ps against the "
                            f"sign-off, beyond {CORRELATION_NS * 1000:.0f} ps")
    return differences, problems


def load(folder, sessions, signoff_path):
    """Every session's figures and correlation, and the problems that fail the run."""
    results, problems = {}, []
    signoff = {}
    try:
        with open(signoff_path) as text:
            signoff = json.load(text)["figures"]
    except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
        problems.append(f"sign-off report {signoff_path}: {error!r}")
    for session in sessions:
        try:
            result = read_session(folder, session)
        except (OSError, KeyError, ValueError, TypeError, IndexError, json.JSONDecodeError) as error:
            problems.append(f"{session}: {error}")
            continue
        if signoff:
            result["correlation"], found = correlation(session, result["runs"]["factor1"], signoff, signoff_path)
            problems.extend(found)
        else:
            result["correlation"] = {}
        results[session] = result
    return results, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the sessions' reports")
    parser.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session")
    parser.add_argument("--signoff", required=True, help="the sign-off's report.json of the same layout")
    parser.add_argument("--strict", action="store_true", help="fail on a miss under the corrected bound")
    arguments = parser.parse_args()
    results, problems = load(arguments.reports, arguments.sessions, arguments.signoff)

    def shown(value, form):
        return "-" if value is None else format(value, form)

    print(f"{'mode':8} {'corner':6} {'setup f1':>9} {'bound':>9} {'corr.':>9} {'TNS':>9} {'misses':>6}  "
          f"{'hold f1':>9} {'bound':>9} {'TNS':>9} {'misses':>6}  {'setup ps':>8} {'hold ps':>8}")
    misses = {"setup": 0, "hold": 0}
    for session, result in results.items():
        mode, corner = session.split("_")
        factor1, bound, corrected = (result["runs"][key] for key in ("factor1", "bound", "corrected"))
        misses["setup"] += int(corrected["setup_misses"])
        misses["hold"] += int(bound["hold_misses"])
        picoseconds = {check: value * 1000 for check, value in result["correlation"].items()}
        print(f"{mode:8} {corner:6} {factor1['setup']:9.4f} {bound['setup']:9.4f} {corrected['setup']:9.4f} "
              f"{corrected['setup_tns']:9.4f} {int(corrected['setup_misses']):6d}  {factor1['hold']:9.4f} "
              f"{bound['hold']:9.4f} {bound['hold_tns']:9.4f} {int(bound['hold_misses']):6d}  "
              f"{shown(picoseconds.get('setup'), '+8.2f')} {shown(picoseconds.get('hold'), '+8.2f')}")

    print()
    for session, result in results.items():
        corrected = result["runs"]["corrected"]
        print(f"credit {session}: largest gain {result['limit']:.4f} ns, {int(corrected['examined'])} endpoints and "
              f"{int(corrected['pairs'])} startpoint pairs examined, the rest at least {corrected['floor']:.4f} ns")
        credit = result["credit_path"]
        if credit:
            print(f"credit {session} worst path losing credit {credit['startpoint']} to {credit['endpoint']}: "
                  f"{credit['bound_slack']:.4f} ns under the bound with {credit['bound_crpr']:.4f} ns credit, "
                  f"{credit['factor1_crpr']:.4f} ns credit at factor 1, corrected {credit['corrected']:.4f} ns")
    for session, result in results.items():
        net, grounded, early, late = result["probe"]
        print(f"probe {session} {net}: wire {grounded:.5f} pF at factor 1, {early:.5f} early, {late:.5f} late")
    for session, result in results.items():
        for check, figures in (("setup", result["runs"]["corrected"]), ("hold", result["runs"]["bound"])):
            count = int(figures[f"{check}_misses"])
            if count:
                print(f"MISS {session} {check}: {count} endpoints, worst {figures[check]:.4f} ns, "
                      f"TNS {figures[check + '_tns']:.4f} ns")
    for check in CHECKS:
        source = "corrected" if check == "setup" else "bound"
        worst = min((result["runs"][source][check] for result in results.values()), default=None)
        print(f"FIGURE crosstalk_{check}_misses {misses[check]}")
        if worst is not None:
            print(f"FIGURE crosstalk_worst_{check}_ns {worst:.4f}")
    known = [abs(value) for result in results.values() for value in result["correlation"].values()]
    if known:
        print(f"FIGURE crosstalk_correlation_ps {max(known) * 1000:.2f}")
    for problem in problems:
        print(f"FAULT {problem}")

    total = misses["setup"] + misses["hold"]
    if problems:
        print("crosstalk: FAIL, a report is missing, does not parse or does not match the sign-off")
        return 2
    if total and arguments.strict:
        print(f"crosstalk: FAIL, {misses['setup']} setup and {misses['hold']} hold misses under the corrected bound")
        return 1
    if total:
        print(f"crosstalk: {misses['setup']} setup and {misses['hold']} hold misses under the corrected bound, "
              "measured and not failing")
        return 0
    print("crosstalk: PASS, no miss under the corrected bound")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"crosstalk: cannot read the inputs: {error}")
        print("crosstalk: FAIL")
        sys.exit(2)
