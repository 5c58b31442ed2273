#!/usr/bin/env python3
"""Functional setup and hold margin by corner, without the scan paths, beside the sign-off's worst figures."""

import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")
TOLERANCE_NS = 0.005
SIGNOFF_ITEM = re.compile(r"^(\S+) ns \(.*?\), (\S+) to (\S+)$")


class InputError(Exception):
    pass


def read_report(path):
    """Return the header fields, the exclusion counts and {(paths, check): (slack, start, end)} of one session."""
    header, excluded, worst = None, None, {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "mode" and len(fields) == 8:
                header = dict(zip(fields[0::2], fields[1::2]))
            elif fields[0] == "excluded" and len(fields) == 7:
                excluded = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0] in ("all", "functional") and len(fields) == 5 and fields[1] in CHECKS:
                worst[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
            else:
                raise InputError(f"unparsed line in {path}: {line.rstrip()}")
    if header is None or excluded is None:
        raise InputError(f"{path} lacks its header or its exclusion line")
    missing = [f"{paths} {check}" for paths in ("all", "functional") for check in CHECKS if (paths, check) not in worst]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return header, excluded, worst


def signoff_figures(path):
    """Return {(corner, check): (slack, start, end)} of the functional mode from the sign-off's report."""
    with open(path) as text:
        report = json.load(text)
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    signed = {}
    for corner, name in CORNERS.items():
        for check in CHECKS:
            key = f"{check}_slack_func_{name}_ns"
            item = items.get(f"{check}/func/{name}")
            match = SIGNOFF_ITEM.match(item or "")
            if key not in figures or not match:
                continue
            signed[(corner, check)] = (float(figures[key]), match.group(2), match.group(3))
    return signed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one session report a corner, functional_margin_CORNER.rpt")
    parser.add_argument("--signoff", required=True, help="the sign-off's report.json of the same layout")
    arguments = parser.parse_args()

    problems = []
    try:
        signed = signoff_figures(arguments.signoff)
    except (OSError, KeyError, TypeError, ValueError) as error:
        problems.append(f"cannot read the sign-off's report {arguments.signoff}: {error!r}")
        signed = {}

    sessions = {}
    for path in arguments.reports:
        try:
            header, excluded, worst = read_report(path)
        except (OSError, ValueError, InputError) as error:
            problems.append(str(error))
            continue
        corner = header.get("corner")
        if header.get("mode") != "func" or corner not in CORNERS:
            problems.append(f"{path} holds mode {header.get('mode')} at corner {corner}, not a functional corner")
            continue
        if corner in sessions:
            problems.append(f"two reports of the {corner} corner")
        if int(excluded["scan_inputs"]) == 0 or int(excluded["scan_data_pins"]) == 0:
            problems.append(f"{path}: the session found no scan inputs or no scan data pins")
        sessions[corner] = worst

    rows = []
    for corner in CORNERS:
        worst = sessions.get(corner)
        if worst is None:
            problems.append(f"no functional margin of the {corner} corner")
        for check in CHECKS:
            margin = worst[("functional", check)] if worst else None
            every = worst[("all", check)] if worst else None
            sign = signed.get((corner, check))
            if sign is None:
                problems.append(f"no sign-off figure of func {check} at {CORNERS[corner]}")
            if margin is not None:
                slack, start, end = margin
                if slack < 0:
                    problems.append(f"{corner} {check}: functional slack {slack:+.4f} ns, {start} to {end}")
                if start.startswith("scan_") or end.endswith("/SCD"):
                    problems.append(f"{corner} {check}: the functional path {start} to {end} is a scan path")
            if every is not None and sign is not None and abs(every[0] - sign[0]) > TOLERANCE_NS:
                problems.append(f"{corner} {check}: the session's worst slack over every path, {every[0]:.4f} ns, is "
                                f"{(every[0] - sign[0]) * 1000:+.1f} ps from the sign-off's, so they time different views")
            rows.append((corner, check, margin, sign))

    def slack(value):
        return "missing" if value is None else f"{value[0]:+.4f}"

    print(f"{'corner':6} {'check':6} {'functional':>10} {'sign-off':>10}  paths")
    for corner, check, margin, sign in rows:
        print(f"{corner:6} {check:6} {slack(margin):>10} {slack(sign):>10}  "
              f"functional {margin[1] + ' to ' + margin[2] if margin else 'missing'}")
        print(f"{'':37}sign-off   {sign[1] + ' to ' + sign[2] if sign else 'missing'}")
    for corner, check, margin, _ in rows:
        if margin is not None:
            print(f"FIGURE functional_{check}_slack_{corner}_ns {margin[0]:.4f}")
    for problem in problems:
        print(f"MISS {problem}")
    print(f"functional margin: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
