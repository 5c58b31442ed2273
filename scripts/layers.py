#!/usr/bin/env python3
"""Shapes on TopMetal2 and TopVia2, which belong to the chip, in a GDS or DEF."""

import re
import sys

# IHP SG13G2 GDS layers
CHIP_LAYERS = {134: "TopMetal2", 133: "TopVia2"}


def gds_shapes(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}")
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CHIP_LAYERS:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            if count == 1:
                first = f"{shapes.shape().to_s()} in {shapes.cell().name}"
            shapes.next()
        if count:
            found[f"{CHIP_LAYERS[info.layer]} {info.layer}/{info.datatype}"] = (count, first)
    return found


def def_shapes(path):
    with open(path) as text:
        content = text.read()
    names = "|".join(CHIP_LAYERS.values())
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", content, re.S | re.M)
    chip_vias = set()
    if vias:
        for statement in vias.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match and re.search(rf"\b({names})\b", statement):
                chip_vias.add(match.group(1))
    found = {}
    for section in ("PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", content, re.S | re.M)
        if not body:
            continue
        count, first = 0, None
        for statement in body.group(1).split(";"):
            words = set(re.findall(r"[\w\[\]$.]+", statement))
            if words & set(CHIP_LAYERS.values()) or words & chip_vias:
                count += 1
                first = first or " ".join(statement.split()[:6])
        if count:
            found[section] = (count, first)
    if not re.search(r"^COMPONENTS \d+ ;", content, re.M):
        raise ValueError(f"no COMPONENTS section in {path}")
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: layers.py LAYOUT.gds|LAYOUT.def")
        return 2
    path = sys.argv[1]
    if path.endswith(".gds"):
        found = gds_shapes(path)
    elif path.endswith(".def"):
        found = def_shapes(path)
    else:
        print(f"layers: unknown layout format {path}")
        return 2
    total = sum(count for count, _ in found.values())
    for where, (count, first) in sorted(found.items()):
        print(f"MISS {count} items on {where}, such as {first}")
    print(f"FIGURE chip_layer_shapes {total}")
    if total:
        print(f"layers: FAIL, {total} items on TopMetal2 or TopVia2")
        return 1
    print("layers: PASS, nothing on TopMetal2 or TopVia2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ImportError, RuntimeError, ValueError) as error:
        print(f"layers: cannot read the layout: {type(error).__name__}: {error}")
        sys.exit(2)
