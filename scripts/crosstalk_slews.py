#!/usr/bin/env python3
"""Slew of every victim net on the paths within the margin of a miss under the corrected crosstalk bound,
beside the slews of its aggressors. The bound's factors of 0 and 2 hold only while an aggressor switches no
faster than its victim, so a victim slower than an aggressor that can switch in the mode is flagged."""

import argparse
import collections
import json
import sys

from crosstalk_analysis import Parasitics, Session, read_windows, sessions_by_spef
from crosstalk_summary import read_json_documents

MARGINS = {"setup": 0.05, "hold": 0.01}
# A flagged victim whose faster aggressors carry this share of its load is counted apart.
MAJOR_SHARE = 0.1


def path_slews(path):
    """The slowest transition on each net of the path in ns, its role and its load in pF."""
    slews, roles, loads = {}, {}, {}
    for section, role in (("source_clock_path", "launch clock"), ("source_path", "data"),
                          ("target_clock_path", "capture clock")):
        for point in path.get(section) or []:
            net = point.get("net")
            if not net or "slew" not in point:
                continue
            slews[net] = max(slews.get(net, 0.0), float(point["slew"]) * 1e9)
            roles.setdefault(net, role)
            if "capacitance" in point:
                loads[net] = max(loads.get(net, 0.0), float(point["capacitance"]) * 1e12)
    return slews, roles, loads


def fastest(row):
    """An aggressor's fastest transition in ns, from its driver under the bound."""
    values = [float(row[key]) for key in ("slew_min", "slew") if row.get(key) not in (None, "")]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the crosstalk folder, with the sessions' reports/")
    parser.add_argument("--spef-dir", required=True, help="folder of the SPEF files the sessions read")
    parser.add_argument("--top", default="ingoda_tae", help="the block, which names the SPEF files")
    parser.add_argument("--sessions", nargs="+", required=True, help="mode_corner of every session")
    arguments = parser.parse_args()

    sessions = [Session(arguments.folder, name, arguments.spef_dir, arguments.top) for name in arguments.sessions]
    near = {}
    for session in sessions:
        near[session.name] = [(check, path) for check in MARGINS for path in session.paths[check]
                              if session.slack(path, check) < MARGINS[check]]

    parasitics = {}
    for group in sessions_by_spef(session for session in sessions if near[session.name]):
        victims = set()
        for session in group:
            for _, path in near[session.name]:
                victims.update(path_slews(path)[0])
        loaded = Parasitics(group[0].spef, victims)
        for session in group:
            parasitics[session.name] = loaded

    totals = collections.Counter()
    for session in sessions:
        report_path = f"{arguments.folder}/reports/crosstalk_{session.name}_slews.rpt"
        flagged_victims = set()
        with open(report_path, "w") as report:
            report.write(f"slews under the bound, {session.name}: paths within {MARGINS['setup']} ns (setup, corrected) "
                         f"and {MARGINS['hold']} ns (hold) of a miss\n")
            for check, path in near[session.name]:
                report.write(f"\n{check} {path['startpoint']} to {path['endpoint']} "
                             f"slack {session.slack(path, check):.4f} ns\n")
                slews, roles, loads = path_slews(path)
                for victim, slew in sorted(slews.items(), key=lambda item: -item[1]):
                    aggressors = parasitics[session.name].coupling.get(victim, {})
                    if not aggressors:
                        continue
                    faster = []
                    lines = []
                    for aggressor, value in sorted(aggressors.items(), key=lambda item: -item[1]):
                        row = session.windows.get(aggressor)
                        held = row is not None and row["value"] in ("0", "1")
                        speed = fastest(row) if row else None
                        state = f"held at {row['value']}" if held else "can switch"
                        shown = "unknown" if speed is None else f"{speed:.3f} ns"
                        lines.append(f"    aggressor {aggressor} {value:.4f} pF, slew {shown}, {state}")
                        if not held and (speed is None or speed < slew):
                            faster.append((aggressor, value, speed))
                    mark = "SLOW" if faster else "ok"
                    report.write(f"  {mark} victim {victim} ({roles[victim]}) slew {slew:.3f} ns, "
                                 f"{sum(aggressors.values()):.4f} pF coupling, {len(faster)} of {len(aggressors)} "
                                 f"aggressors faster and free to switch\n")
                    report.write("\n".join(lines) + "\n")
                    totals["victims"] += 1
                    if faster:
                        totals["flagged"] += 1
                        share = sum(value for _, value, _ in faster)
                        flagged_victims.add(victim)
                        if loads.get(victim) and share >= MAJOR_SHARE * loads[victim]:
                            totals["major"] += 1
                        quickest = min(faster, key=lambda entry: entry[2] if entry[2] is not None else -1.0)
                        print(f"SLOW {session.name} {check} {path['endpoint']} victim {victim} ({roles[victim]}) "
                              f"slew {slew:.3f} ns, load {loads.get(victim, 0.0):.4f} pF, "
                              f"{share:.4f} of {sum(aggressors.values()):.4f} pF coupling from faster "
                              f"switching aggressors, fastest {quickest[0]} "
                              f"{'unknown' if quickest[2] is None else format(quickest[2], '.3f') + ' ns'}")
        totals["paths"] += len(near[session.name])
        print(f"session {session.name}: {len(near[session.name])} paths within the margin, "
              f"{len(flagged_victims)} victims slower than a switching aggressor, report {report_path}")
    print(f"FIGURE crosstalk_slew_paths {totals['paths']}")
    print(f"FIGURE crosstalk_slew_victims {totals['victims']}")
    print(f"FIGURE crosstalk_slew_flagged {totals['flagged']}")
    print(f"FIGURE crosstalk_slew_flagged_major {totals['major']}")
    print(f"crosstalk slews: PASS, {totals['paths']} paths within the margin of a miss, {totals['flagged']} of "
          f"{totals['victims']} victims slower than an aggressor that can switch, {totals['major']} of them with "
          f"{MAJOR_SHARE:.0%} of their load from such aggressors")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"crosstalk slews: cannot read the inputs: {type(error).__name__}: {error}")
        print("crosstalk slews: FAIL")
        sys.exit(2)
