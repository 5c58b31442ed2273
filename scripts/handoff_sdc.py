#!/usr/bin/env python3
"""Hand-off SDC of one mode: the signed-off constraints with every mean-arrival budget tied to a register clock pin."""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")

HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"\[at_mean_arrival\s+(\S+?)\]")


class InputError(Exception):
    pass


def read_arrivals(path):
    """Return {clock: {pin: arrival in ns}} from one corner session's list."""
    arrivals = {}
    with open(path) as text:
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] != "pin":
                raise InputError(f"unparsed line in {path}: {line.rstrip()}")
            arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3])
    if not arrivals:
        raise InputError(f"{path} lists no register clock pin")
    return arrivals


def choose(by_corner, clock):
    """Per corner, the mean arrival, the pin nearest it and that pin's offset; and the best single pin's worst offset."""
    chosen, common = {}, None
    for corner in CORNERS:
        pins = by_corner[corner].get(clock)
        if not pins:
            raise InputError(f"{clock} reaches no register at the {corner} corner")
        mean = sum(pins.values()) / len(pins)
        offset, pin = min((abs(value - mean), pin) for pin, value in pins.items())
        chosen[corner] = (len(pins), mean, pin, pins[pin] - mean)
        common = set(pins) if common is None else common & set(pins)
    single = min(max(abs(by_corner[corner][clock][pin] - chosen[corner][1]) for corner in CORNERS) for pin in common)
    return chosen, single


def escaped(pin):
    # Bit indices in a register's name are escaped, so that no reader takes them as a pattern.
    return pin.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the signed-off SDC of the mode")
    parser.add_argument("target", help="the hand-off SDC")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--arrivals", required=True, action="append", metavar="CORNER=FILE",
                        help="register clock arrivals of one corner, from flow/handoff_arrivals.tcl")
    parser.add_argument("--layout", required=True, help="the layout that the arrivals were measured on")
    parser.add_argument("--derivation", required=True, help="table of the chosen pins, their means and offsets")
    arguments = parser.parse_args()

    by_corner = {}
    for item in arguments.arrivals:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise InputError(f"--arrivals wants CORNER=FILE with a corner of {', '.join(CORNERS)}: {item}")
        by_corner[corner] = read_arrivals(path)
    missing = [corner for corner in CORNERS if corner not in by_corner]
    if missing:
        raise InputError(f"no arrivals of the {', '.join(missing)} corner")

    with open(arguments.source) as text:
        lines = text.read().splitlines()
    helpers = [index for index, line in enumerate(lines) if HELPER.match(line)]
    if len(helpers) != 1:
        raise InputError(f"{arguments.source}: expected one line that sources the sign-off's sdc.tcl, found {len(helpers)}")
    references = {clock for line in lines for clock in AT_MEAN.findall(line)}
    if not references:
        raise InputError(f"{arguments.source}: no at_mean_arrival")
    # A clock given as a variable stands for every clock of the mode.
    if any(clock.startswith("$") for clock in references):
        clocks = sorted(by_corner[CORNERS[0]])
    else:
        clocks = sorted(references)

    chosen = {clock: choose(by_corner, clock) for clock in clocks}

    block = [
        "# reference pins",
        "# A budget against the registers' mean clock arrival counts from the clock pin of the register",
        "# nearest that mean at the corner being timed, as in the sign-off. That register changes with",
        "# the corner, so set ingoda_tae_corner to slow, typ or fast before this file is read.",
        "if {![info exists ::ingoda_tae_corner] || $::ingoda_tae_corner ni {slow typ fast}} {",
        '  error "set ingoda_tae_corner to slow, typ or fast before reading this file"',
        "}",
        "array set reference_pin [dict get {",
    ]
    for corner in CORNERS:
        pins = " ".join(f"{clock} {{{escaped(chosen[clock][0][corner][2])}}}" for clock in clocks)
        block.append(f"  {corner} {{{pins}}}")
    block.append("} $::ingoda_tae_corner]")
    body = lines[:helpers[0]] + block + lines[helpers[0] + 1:]
    body = [AT_MEAN.sub(lambda match: f"[list -clock {match.group(1)} -reference_pin [get_pins $reference_pin({match.group(1)})]]", line)
            for line in body]
    if any("at_mean_arrival" in line or "mean_clock_arrival" in line for line in body):
        raise InputError(f"{arguments.source}: a mean-arrival call is left that this script does not rewrite")
    if any(re.match(r"^\s*(source|include|read_sdc)\s", line) for line in body):
        raise InputError(f"{arguments.source}: reads another file, which the hand-off would not carry")

    heading = [
        f"# Generated by scripts/handoff_sdc.py from {arguments.source}, with reference pins measured on",
        f"# {arguments.layout}. Rebuild it with make handoff rather than editing it.",
        "# Set the Tcl variable clock_tree_built to 1 before reading it, to propagate the clocks.",
    ]
    with open(arguments.target, "w") as text:
        text.write("\n".join(heading + body) + "\n")

    with open(arguments.derivation, "w") as text:
        text.write("mode\tclock\tcorner\tsinks\tmean_ns\tpin\toffset_ns\n")
        for clock in clocks:
            per_corner, single = chosen[clock]
            for corner in CORNERS:
                sinks, mean, pin, offset = per_corner[corner]
                text.write(f"{arguments.mode}\t{clock}\t{corner}\t{sinks}\t{mean:.6f}\t{pin}\t{offset:+.6f}\n")
            text.write(f"{arguments.mode}\t{clock}\tall\t\t\t\t{single:.6f}\n")
            worst = max(abs(per_corner[corner][3]) for corner in CORNERS)
            print(f"handoff sdc: {arguments.mode} {clock}, pins at most {worst * 1000:.2f} ps from the mean, "
                  f"the best single pin {single * 1000:.2f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"handoff sdc: {error}")
        sys.exit(1)
    except (OSError, ValueError, IndexError) as error:
        print(f"handoff sdc: cannot read the inputs: {type(error).__name__}: {error}")
        sys.exit(2)
