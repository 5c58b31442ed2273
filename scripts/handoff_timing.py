#!/usr/bin/env python3
"""Worst slack from the hand-off views against the sign-off's, by mode and corner."""

import argparse
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture")
CHECKS = ("setup", "hold")
TOLERANCE_NS = 0.005


def read_session(path):
    """Return the mode, the corner and the worst setup and hold slack of one session's report."""
    slack, header = {}, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "mode" and len(words) >= 4 and words[2] == "corner":
                header = words[1], words[3]
                continue
            if len(words) != 2 or words[0] not in CHECKS:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            slack[words[0]] = float(words[1])
    if header is None:
        raise ValueError(f"{path} lacks its mode and corner line")
    if set(slack) != set(CHECKS):
        raise ValueError(f"{path} lacks a setup or hold line")
    return header[0], header[1], slack


def sdc_read(path):
    """The SDC named on a session's first line, or None where it read its mode's."""
    with open(path) as text:
        words = text.readline().split()
    return dict(zip(words[4::2], words[5::2])).get("sdc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the hand-off sessions' reports")
    parser.add_argument("signoff", help="the sign-off's report.json of the same layout")
    parser.add_argument("--modes", nargs="+", default=list(MODES), help="modes to compare, all three unless given")
    parser.add_argument("--scenario-sdc", metavar="TOP",
                        help="each session must have read the SDC of its own mode and corner, TOP_MODE_CORNER.sdc")
    arguments = parser.parse_args()
    reports, signoff_json = arguments.reports, arguments.signoff
    modes = arguments.modes
    unknown = [mode for mode in modes if mode not in MODES]
    if unknown:
        raise ValueError(f"unknown modes {', '.join(unknown)}")
    with open(signoff_json) as text:
        figures = json.load(text)["figures"]

    rows, problems = [], []
    for mode in modes:
        for corner, name in CORNERS.items():
            path = f"{reports}/handoff_timing_{mode}_{corner}.rpt"
            try:
                read_mode, read_corner, session = read_session(path)
                sdc = sdc_read(path)
            except (OSError, ValueError) as error:
                problems.append(f"no hand-off figure for {mode} {corner}: {error}")
                session = {}
            if session and arguments.scenario_sdc:
                wanted = f"{arguments.scenario_sdc}_{mode}_{corner}.sdc"
                if (read_mode, read_corner, sdc) != (mode, corner, wanted):
                    problems.append(f"{path} read {sdc or 'the SDC of its mode'} as {read_mode} {read_corner}, "
                                    f"not {wanted}")
                    session = {}
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                signed = figures.get(key)
                if signed is None:
                    problems.append(f"no sign-off figure {key} in {signoff_json}")
                handoff = session.get(check)
                difference = None if signed is None or handoff is None else handoff - float(signed)
                rows.append((mode, corner, check, handoff, signed, difference))
                if difference is not None and abs(difference) > TOLERANCE_NS:
                    problems.append(f"{mode} {corner} {check}: the hand-off reads {difference * 1000:+.1f} ps "
                                    f"against the sign-off, beyond {TOLERANCE_NS * 1000:.0f} ps")

    def shown(value, form):
        return "missing" if value is None else format(value, form)

    print(f"{'mode':8} {'corner':6} {'check':6} {'hand-off':>10} {'sign-off':>10} {'diff ps':>8}")
    for mode, corner, check, handoff, signed, difference in rows:
        print(f"{mode:8} {corner:6} {check:6} {shown(handoff, '10.4f')} {shown(signed, '10.4f')} "
              f"{shown(None if difference is None else difference * 1000, '+8.2f')}")
    known = [abs(row[5]) for row in rows if row[5] is not None]
    if known:
        print(f"FIGURE handoff_timing_difference_ps {max(known) * 1000:.2f}")
    for problem in problems:
        print(f"MISS {problem}")
    print(f"handoff timing: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"handoff timing: cannot read the inputs: {error!r}")
        print("handoff timing: FAIL")
        sys.exit(2)
