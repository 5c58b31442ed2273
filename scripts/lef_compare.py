#!/usr/bin/env python3
"""Compare the size and pins of two releases' LEF abstracts."""

import argparse
import sys


def read_abstract(path):
    """Return the macro's size and, by pin name, its statements, and the obstruction statements."""
    size, pins, obstructions = None, {}, []
    pin, in_obstruction = None, False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif pin:
                pins[pin].append(" ".join(words))
            elif in_obstruction:
                obstructions.append(" ".join(words))
    if size is None or not pins:
        raise ValueError(f"{path} holds no macro with pins")
    return size, pins, obstructions


def antenna_apart(statements):
    shape = [statement for statement in statements if not statement.startswith("ANTENNA")]
    return shape, [statement for statement in statements if statement.startswith("ANTENNA")]


def pin_sides(size, pins):
    """By pin name: its direction, use, layers and the outline edges that its shapes touch."""
    width, height = (float(value) for value in size.split()[:3:2])
    sides = {}
    for name, statements in pins.items():
        layers, edges, kind = set(), set(), []
        layer = None
        for statement in statements:
            words = statement.rstrip(" ;").split()
            if words[0] in ("DIRECTION", "USE"):
                kind.append(" ".join(words[:2]))
            elif words[0] == "LAYER":
                layer = words[1]
                layers.add(layer)
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[-4:])
                touched = [edge for edge, hit in (("west", x1 <= 1.0), ("south", y1 <= 1.0),
                                                  ("east", x2 >= width - 1.0), ("north", y2 >= height - 1.0)) if hit]
                edges.update(touched or ["notch"])
        sides[name] = (" ".join(sorted(kind)), " ".join(sorted(layers)), " ".join(sorted(edges)))
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the earlier release's LEF abstract")
    parser.add_argument("after", help="the later release's LEF abstract")
    parser.add_argument("--antenna-listed", action="store_true",
                        help="list the pins whose antenna areas changed, and compare the rest of each pin")
    parser.add_argument("--names-and-sides", action="store_true",
                        help="compare only each pin's name, direction, use, layers and the edges it lies on, "
                             "as for a block laid out afresh on another outline")
    arguments = parser.parse_args()
    try:
        before, after = (read_abstract(path) for path in (arguments.before, arguments.after))
    except (OSError, ValueError) as error:
        print(f"lef compare: {error}")
        sys.exit(2)
    misses, antenna = [], []
    if arguments.names_and_sides:
        # A block laid out afresh keeps only each pin's kind, layers and edges.
        pins_before, pins_after = pin_sides(before[0], before[1]), pin_sides(after[0], after[1])
    else:
        pins_before, pins_after = before[1], after[1]
        if before[0] != after[0]:
            misses.append(f"size {before[0]} became {after[0]}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            misses.append(f"pin {name} is gone")
        elif name not in pins_before:
            misses.append(f"pin {name} is new")
        elif arguments.names_and_sides:
            if pins_before[name] != pins_after[name]:
                misses.append(f"pin {name} was {pins_before[name]}, now {pins_after[name]}")
        elif arguments.antenna_listed:
            # A net routed again behind a pin changes the pin's antenna areas and nothing of its shape.
            (shape_before, antenna_before), (shape_after, antenna_after) = (antenna_apart(before[1][name]),
                                                                           antenna_apart(after[1][name]))
            if shape_before != shape_after:
                misses.append(f"pin {name} changed")
            elif antenna_before != antenna_after:
                antenna.append(name)
        elif before[1][name] != after[1][name]:
            misses.append(f"pin {name} changed")
    if not arguments.names_and_sides:
        shapes = sum(1 for statements in after[1].values() for statement in statements
                     if statement.startswith(("RECT", "POLYGON")))
        print(f"FIGURE lef_pins {len(after[1])}")
        print(f"FIGURE lef_pin_shapes {shapes}")
        # The obstructions follow the block's own wiring, which an ECO changes, so they are counted only.
        print(f"FIGURE lef_obstructions {len(before[2])} before, {len(after[2])} after")
    if arguments.antenna_listed and not arguments.names_and_sides:
        print(f"FIGURE lef_pins_antenna_changed {len(antenna)}")
        for name in antenna:
            print(f"ANTENNA pin {name}: antenna areas changed")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        what = "pins differ in name, kind, layer or edge" if arguments.names_and_sides else "differences"
        print(f"lef compare: FAIL, {len(misses)} {what}")
        sys.exit(1)
    if arguments.names_and_sides:
        print(f"lef compare: PASS, {len(pins_after)} pins with equal names, kinds, layers and edges")
    else:
        print(f"lef compare: PASS, size and {len(after[1])} pins with {shapes} shapes are equal")

if __name__ == "__main__":
    main()
