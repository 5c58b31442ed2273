#!/usr/bin/env python3
"""Misses under the corrected crosstalk bound against the named exceptions."""

import argparse
import os
import re
import sys

from crosstalk_summary import load

CHECKS = ("setup", "hold")


def pattern(text):
    """A name pattern in which only * and ? are wildcards, since names carry brackets."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + r"\Z")


def read_exceptions(path):
    exceptions = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 3)
            if len(words) < 4 or words[1] not in CHECKS + ("*",):
                raise ValueError(f"unparsed line {number} in {path}: {line.rstrip()}")
            endpoint, check, session, reason = words
            exceptions.append({"line": number, "endpoint": pattern(endpoint), "check": check,
                               "session": pattern(session), "reason": reason.strip(), "used": 0})
    return exceptions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the sessions' reports")
    parser.add_argument("exceptions", help="endpoint, check and session patterns, each with its reason")
    parser.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session that must have run")
    parser.add_argument("--signoff", required=True, help="the sign-off's report.json of the same layout")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--database", help="the layout's database, which every session must have read")
    layout.add_argument("--netlist", help="the layout's netlist, which every session must have read")
    arguments = parser.parse_args()
    kind = "database" if arguments.database else "netlist"
    read = arguments.database or arguments.netlist

    exceptions = read_exceptions(arguments.exceptions)
    results, problems = load(arguments.reports, arguments.sessions, arguments.signoff)
    # A report of another layout, or one older than the layout, is a session that did not run.
    changed = os.path.getmtime(read)
    for session, result in list(results.items()):
        found, path = result["layout"]
        if found != kind or os.path.realpath(path) != os.path.realpath(read) or result["written"] < changed:
            problems.append(f"{session}: the report is of {path} and not of {read} as it is now")
            del results[session]

    misses, excepted = [], []
    for session, result in results.items():
        for endpoint, row in sorted(result["endpoints"].items()):
            for check, slack in (("setup", row["corrected_setup"]), ("hold", row["bound_hold"])):
                if slack >= 0:
                    continue
                match = next((entry for entry in exceptions if entry["check"] in (check, "*")
                              and entry["endpoint"].match(endpoint) and entry["session"].match(session)), None)
                if match:
                    match["used"] += 1
                    excepted.append(f"EXCEPTED {session} {check} {endpoint} {slack:.4f} ns: {match['reason']} "
                                    f"(line {match['line']})")
                else:
                    misses.append(f"MISS {session} {check} {endpoint} {slack:.4f} ns")

    print("\n".join(excepted + misses))
    for entry in exceptions:
        if not entry["used"]:
            print(f"UNUSED exception on line {entry['line']} of {arguments.exceptions}: no miss matches it")
    for problem in problems:
        print(f"FAULT {problem}")
    print(f"FIGURE crosstalk_check_misses {len(misses)}")
    print(f"FIGURE crosstalk_check_excepted {len(excepted)}")
    print(f"FIGURE crosstalk_check_faults {len(problems)}")
    if problems or misses:
        print(f"crosstalk check: FAIL, {len(misses)} misses not excepted, {len(problems)} faults")
        return 1
    print(f"crosstalk check: PASS, {len(results)} sessions, {len(excepted)} excepted misses")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"crosstalk check: cannot read the inputs: {error}")
        print("crosstalk check: FAIL")
        sys.exit(2)
