#!/usr/bin/env python3
"""Own checks of a release run, from their make output, against the project's rows of the pending list."""

import argparse
import re
import sys

VERDICT = re.compile(r"^([a-z][\w .,'/-]*?): (PASS|FAIL)\b")
MAKE_ERROR = re.compile(r"^g?make(?:\[(\d+)\])?: \*\*\* (.*)$")
FAILED_TARGET = re.compile(r"^\[(?:.*: )?([^\]]+)\] (.+)$")
# A listed miss covers its check's own verdict only, which the project's checks give as exit status 1.
# Status 2 (inputs unread), a signal or a time-out means that the check could not run.
LISTED_STATUS = "Error 1"


class InputError(Exception):
    pass


def read_pending(path):
    """The project's rows {key: figure and cause}; rows with a colon in the key are the sign-off's."""
    rows = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            if len(words) < 2:
                raise InputError(f"{path}:{number}: row {words[0]} gives no figure and cause")
            rows[words[0]] = " ".join(words[1].split())
    return rows


def read_log(path):
    """Verdict lines, and the failed make targets as [level, target, status, children] in the order of the log.
    Make reports a failed sub-make's targets before the target whose recipe ran it, so a failure at a
    deeper level since the last one at this level or above is one of its causes."""
    verdicts, failures, open_failures = [], [], []
    with open(path, errors="replace") as text:
        for line in text:
            line = line.rstrip("\n")
            verdict = VERDICT.match(line)
            if verdict:
                verdicts.append(line)
                continue
            error = MAKE_ERROR.match(line)
            if not error:
                continue
            level, message = int(error.group(1) or 0), error.group(2)
            if message.startswith("Waiting for unfinished jobs") or message.endswith("(ignored)"):
                continue
            target = FAILED_TARGET.match(message)
            failure = [level, target.group(1) if target else None, target.group(2) if target else message, []]
            while open_failures and open_failures[-1][0] > level:
                failure[3].insert(0, open_failures.pop())
            open_failures.append(failure)
            failures.append(failure)
    return verdicts, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="make output of the own checks")
    parser.add_argument("pending", help="the pending list")
    parser.add_argument("--status", type=int, required=True,
                        help="0 if every make run of the own checks exited 0, else 1")
    arguments = parser.parse_args()

    rows = read_pending(arguments.pending)
    verdicts, failures = read_log(arguments.log)

    print("own check results")
    for line in verdicts:
        print(f"  {line}")
    if not verdicts:
        print("  (none)")

    listed, misses, failed = [], [], set()
    for _, target, status, children in failures:
        if children:
            continue
        failed.add(target)
        if target is None:
            named = re.search(r"'([^']+)'", status)
            misses.append((named.group(1) if named else "make", f"make stopped: {status}"))
        elif target in rows and status == LISTED_STATUS:
            listed.append(target)
            print(f"LISTED {target}: {rows[target]}")
        elif target in rows:
            misses.append((target, f"{target} could not run ({status}), which its row does not cover"))
        else:
            misses.append((target, f"{target} failed ({status}) and is not listed"))
    if arguments.status and not failures:
        misses.append(("make", "a make run failed without naming a target"))
    for key in rows:
        if key not in failed:
            misses.append((key, f"{key} is listed but did not fail, so its row must go"))
    for _, text in misses:
        print(f"MISS {text}")

    if misses:
        print(f"OWN CHECKS FAIL: {', '.join(name for name, _ in misses)} (see MISS above)")
        return 1
    if listed:
        print(f"OWN CHECKS OPEN: all that failed is listed in {arguments.pending}: {', '.join(listed)}")
        return 0
    print("OWN CHECKS PASS: every own check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, InputError, ValueError) as error:
        print(f"OWN CHECKS FAIL: cannot read the inputs: {error}")
        sys.exit(2)
