#!/usr/bin/env python3
"""Own checks of a release run, from their make output, against the design's rows of the pending list.

The groups that run the checks print '== NAME' before each check and end with a line such as
's8 checks failed: NAME ...' or 's8 checks passed'. Everything from one header to the next, or to
the closing line, is that check's output."""

import argparse
import re
import sys

HEADER = re.compile(r"^== (\S+)\s*$")
CLOSING = re.compile(r"^(\S.*) checks (passed|failed)\b:?(.*)$")
VERDICT = re.compile(r"^([a-z][\w .,'/-]*?): (PASS|FAIL)\b")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)")
MAKE_ERROR = re.compile(r"^g?make(?:\[(\d+)\])?: \*\*\* (.*)$")
FAILED_TARGET = re.compile(r"^\[(?:.*: )?([^\]]+)\] (.+)$")
ROW = re.compile(r"^(\S+)\s+(\w+)\s+(<=|>=)\s+(\S+)\s+(\S.*)$")
# A check's own FAIL verdict comes with exit status 1. Status 2 (inputs unread), a signal or a
# time-out means that the check could not run, which no row covers.
VERDICT_STATUS = "Error 1"


class InputError(Exception):
    pass


class Row:
    def __init__(self, key, figure, relation, bound, cause):
        self.key = key
        self.design, self.check = key.split("/", 1)
        self.figure = figure
        self.relation = relation
        self.bound = bound
        self.cause = cause

    def holds(self, value):
        return value <= self.bound if self.relation == "<=" else value >= self.bound


# what counts against a check in each state, for its MISS line
STATE_TEXT = {"FAIL": "failed", "NO VERDICT": "printed no verdict line", "NOT RUN": "could not run",
              "BAD EXIT": "exited with a failure though every verdict line passes"}


class Check:
    def __init__(self, name):
        self.name = name
        self.verdicts = []
        self.figures = {}
        self.failures = []
        self.named_failed = False

    def leaf_failures(self):
        return [failure for failure in self.failures if not failure[3]]

    def failing_verdicts(self):
        return [line for line, word in self.verdicts if word == "FAIL"]

    def state(self):
        """PASS, FAIL (its own verdict, which a row can cover), or another reason that it failed."""
        if not self.verdicts:
            return "NO VERDICT"
        statuses = [status for _, _, status, _ in self.leaf_failures()]
        if any(status != VERDICT_STATUS for status in statuses):
            return "NOT RUN"
        if self.failing_verdicts():
            return "FAIL"
        if statuses or self.named_failed:
            return "BAD EXIT"
        return "PASS"

    def summary(self):
        shown = (self.failing_verdicts() or [line for line, _ in self.verdicts[-1:]] or [""])[0]
        if len(self.verdicts) > 1:
            shown += f" (and {len(self.verdicts) - 1} more)"
        return shown

    def make_errors(self):
        return ", ".join(f"{target or 'make'} {status}" for _, target, status, _ in self.leaf_failures())

    def failure(self):
        errors = self.make_errors()
        return f"{self.name} {STATE_TEXT[self.state()]}" + (f" ({errors})" if errors else "")


def read_pending(path):
    """The project's rows as Row objects; rows with a colon in the key are the sign-off's."""
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            match = ROW.match(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: row {words[0]} is not 'DESIGN/CHECK FIGURE <= or >= BOUND CAUSE'")
            key, figure, relation, bound, cause = match.groups()
            if "/" not in key:
                raise InputError(f"{path}:{number}: row {key} names no design (DESIGN/CHECK)")
            try:
                rows.append(Row(key, figure, relation, float(bound), cause))
            except ValueError:
                raise InputError(f"{path}:{number}: row {key} has no number as its bound: {bound}")
    return rows


def read_log(path):
    """Checks in the order of the log, failures that no check holds, and the groups' closing lines.

    Make reports a failed sub-make's targets before the target whose recipe ran it, so a failure
    at a deeper level since the last one at this level or above is one of its causes. A check's
    leaf failures tell whether it could run; the rest is their propagation."""
    checks, stray, closings = [], [], []
    current, after_closing, open_failures = None, None, []
    group_start = 0
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                current = Check(header.group(1))
                checks.append(current)
                after_closing, open_failures = None, []
                continue
            closing = CLOSING.match(line)
            if closing and (current is not None or group_start < len(checks)):
                names = closing.group(3).split() if closing.group(2) == "failed" else []
                after_closing = {"line": line, "number": number, "failed": closing.group(2) == "failed",
                                 "names": names, "checks": checks[group_start:], "exits": []}
                closings.append(after_closing)
                group_start = len(checks)
                current, open_failures = None, []
                continue
            verdict = VERDICT.match(line)
            if verdict:
                if current is not None:
                    current.verdicts.append((line, verdict.group(2)))
                elif verdict.group(2) == "FAIL":
                    stray.append((verdict.group(1), f"line {number} '{line}' stands outside every check"))
                continue
            figure = FIGURE.match(line)
            if figure and current is not None:
                current.figures.setdefault(figure.group(1), []).append(figure.group(2))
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
            if current is not None:
                current.failures.append(failure)
            elif after_closing is not None and after_closing["failed"]:
                after_closing["exits"].append(failure)
            else:
                stray.append((failure[1] or "make", f"line {number} '{line}' belongs to no check"))
    if current is not None or group_start < len(checks):
        last = checks[-1].name
        stray.append((last, f"the log ends in check {last} without a group's closing line, "
                            f"so the checks stopped there"))
    return checks, stray, closings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="make output of the own checks")
    parser.add_argument("pending", help="the pending list")
    parser.add_argument("--design", required=True,
                        help="the sign-off's name of the design judged, such as ingoda_tae_s8")
    parser.add_argument("--status", type=int, required=True,
                        help="0 if every make run of the own checks exited 0, else 1")
    arguments = parser.parse_args()

    rows = read_pending(arguments.pending)
    checks, stray, closings = read_log(arguments.log)
    ours = [row for row in rows if row.design == arguments.design]
    others = [row.key for row in rows if row.design != arguments.design]

    misses = list(stray)
    for closing in closings:
        names = {check.name: check for check in closing["checks"]}
        for name in closing["names"]:
            if name in names:
                names[name].named_failed = True
            else:
                misses.append((name, f"'{closing['line']}' names {name}, which ran as no check of its group"))
        if closing["exits"] and not closing["names"]:
            misses.append(("group", f"'{closing['line']}' names no check, though its group failed"))

    print(f"own checks of {arguments.design}")
    for check in checks:
        print(f"  {check.name:26} {check.state():10} {check.summary()}")
    if not checks:
        print("  (none)")
        misses.append(("own checks", "no own check ran"))
    if others:
        print(f"rows of other designs, not judged here: {', '.join(others)}")

    listed, covered = [], set()
    for row in ours:
        matching = [check for check in checks if check.name == row.check]
        if not matching:
            misses.append((row.key, f"{row.key} is listed, but no check {row.check} ran"))
            continue
        for check in matching:
            covered.add(id(check))
            state = check.state()
            if state == "PASS":
                misses.append((row.key, f"{row.key} is listed but passed, so its row must go"))
                continue
            if state != "FAIL":
                misses.append((row.key, f"{check.failure()}, which its row does not cover"))
                continue
            values = check.figures.get(row.figure, [])
            if not values:
                misses.append((row.key, f"{check.name} failed and printed no FIGURE {row.figure}, which its row holds"))
                continue
            try:
                worse = [value for value in values if not row.holds(float(value))]
            except ValueError:
                misses.append((row.key, f"{check.name} printed FIGURE {row.figure} {', '.join(values)}, not a number"))
                continue
            if worse:
                misses.append((row.key, f"{check.name} failed with {row.figure} {', '.join(worse)}, beyond its row's "
                                        f"{row.relation} {row.bound:g}"))
                continue
            listed.append(row.key)
            print(f"LISTED {row.key}: {row.figure} {', '.join(values)}, row {row.relation} {row.bound:g}: {row.cause}")

    for check in checks:
        state = check.state()
        if id(check) in covered or state == "PASS":
            continue
        misses.append((check.name, check.failure() + (" and is not listed" if state == "FAIL" else "")))
    if arguments.status and not any(check.failures for check in checks) and not stray \
            and not any(closing["exits"] for closing in closings):
        misses.append(("make", "a make run failed without naming a target"))
    for _, text in misses:
        print(f"MISS {text}")

    if misses:
        names = list(dict.fromkeys(name for name, _ in misses))
        print(f"OWN CHECKS FAIL: {', '.join(names)} (see MISS above)")
        return 1
    if listed:
        print(f"OWN CHECKS OPEN: all that failed is listed in {arguments.pending}: {', '.join(listed)}")
        return 0
    print(f"OWN CHECKS PASS: all {len(checks)} own checks of {arguments.design} passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, InputError) as error:
        print(f"OWN CHECKS FAIL: cannot read the inputs: {error}")
        sys.exit(2)
