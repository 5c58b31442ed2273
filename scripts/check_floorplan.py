#!/usr/bin/env python3
"""Hold the placed block and the flow settings to the floorplan and scan targets."""

import argparse
import csv
import os
import re
import sys

from floorplan_record import record

TARGET_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FORBIDDEN_LAYERS = {"TopMetal2", "TopVia2"}
SPARE_FLOP_NAME = re.compile(r"spare_\d{3}_dff\d+")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
            # a derivative's file that builds on another one's
            match = re.match(r"\s*source\s+(flow/settings_\w+\.tcl)\s*$", line)
            if match:
                settings.update(read_settings(match.group(1)))
    return settings


# The spare list's scan flops, by instance, with the cell that the list gives
def read_spare_flops(path):
    flops = {}
    with open(path, newline="") as text:
        rows = csv.DictReader(text)
        if not rows.fieldnames or not {"instance", "cell"} <= set(rows.fieldnames):
            raise ValueError(f"{path} has no instance and cell columns")
        for row in rows:
            if row["cell"].startswith("sg13g2_sdf"):
                if row["instance"] in flops:
                    raise ValueError(f"{path} lists {row['instance']} twice")
                flops[row["instance"]] = row["cell"]
    return flops


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"pins": {}}
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and words[:1] == ["DIRECTION"]:
                    macros[name]["pins"][pin] = words[1]
    return macros


def read_def(path):
    with open(path) as text:
        content = text.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", content).group(1)
    design["die"] = [tuple(int(v) for v in p) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    sections = dict(re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", content, re.S | re.M))
    for statement in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}
    for statement in sections["PINS"].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][match.group(1)] = {"net": match.group(2), "layers": [layer[0] for layer in layers],
                                         "direction": direction.group(1) if direction else None,
                                         "x": int(place.group(1)) if place else None,
                                         "y": int(place.group(2)) if place else None}
    for statement in sections["NETS"].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])
        routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
        design["nets"][match.group(1)] = {"terminals": terminals, "layers": routed}
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", sections["SPECIALNETS"]))
    design["special_vias"] = set(re.findall(r"\)\s+(\w+)\s*$", sections["SPECIALNETS"], re.M))
    return design


def synthesized_area(netlist, macros):
    area = 0.0
    with open(netlist) as text:
        for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text.read(), re.M):
            if master in macros:
                width, height = macros[master]["size"]
                area += width * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir", nargs="?", default="build/flow")
    parser.add_argument("--layout", help="a later layout's DEF, such as an ECO's final one, to check in place of "
                        "placed.def; the frozen floorplan and the synthesized area still come from flow_dir")
    parser.add_argument("--spare-list", help="spare list (CSV), whose scan flops stay off the chains")
    parser.add_argument("--settings", default=os.environ.get("VARIANT_SETTINGS") or None,
                        help="a derivative's settings file over flow/settings.tcl (default: $VARIANT_SETTINGS)")
    args = parser.parse_args()
    flow_dir = args.flow_dir
    misses = []

    def miss(text):
        misses.append(text)

    settings = read_settings("flow/settings.tcl")
    if args.settings:
        settings.update(read_settings(args.settings))
    fixed_notch = "notch_width" in settings
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            settings["sram_master"] + ".lef")
    macros = read_lef_macros([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    design = read_def(args.layout or os.path.join(flow_dir, "placed.def"))
    dbu = design["dbu"]
    components = design["components"]

    # outline and utilization
    xs = sorted({x for x, _ in design["die"]})
    ys = sorted({y for _, y in design["die"]})
    if len(design["die"]) != 6 or len(xs) != 3 or len(ys) != 3:
        miss(f"die is not an L: {design['die']}")
        xs, ys = [xs[0], (xs[0] + xs[-1]) // 2, xs[-1]], [ys[0], (ys[0] + ys[-1]) // 2, ys[-1]]
    width, height = (xs[2] - xs[0]) / dbu, (ys[2] - ys[0]) / dbu
    notch_x, notch_y = xs[1] / dbu, ys[1] / dbu
    corners = {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}
    if set(design["die"]) != corners:
        miss("the notch is not the north-east quarter")
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    synthesized = synthesized_area(os.path.join(flow_dir, "synth", "ingoda_tae.v"), macros)
    if fixed_notch:
        # A derivative keeps the notch's size and counts its spare cells into the L's share.
        notch = (float(settings["notch_width"]), float(settings["notch_height"]))
        if abs(width - notch_x - notch[0]) > 0.01 or abs(height - notch_y - notch[1]) > 0.01:
            miss(f"notch {width - notch_x:.2f} x {height - notch_y:.2f} um, not {notch[0]:.2f} x {notch[1]:.2f}")
        core_l = (width - 2 * margin_x) * (notch_y - 2 * margin_y) + (notch_x - 2 * margin_x) * (height - notch_y)
        spare_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                         for n, c in components.items() if n.startswith("spare_") and c["master"] in macros)
        if not spare_area:
            miss("no spare cells in the layout, whose share the L's utilization counts")
        utilization = (synthesized + spare_area) / core_l
    else:
        if abs(notch_x - width / 2) > 0.5 or abs(notch_y - height / 2) > 0.5:
            miss(f"the notch corner ({notch_x}, {notch_y}) is not the middle of the box")
        core_l = (width - 2 * margin_x) * (height / 2 - 2 * margin_y) + (width / 2 - 2 * margin_x) * height / 2
        utilization = synthesized / core_l
    if "utilization_max" in settings:
        # A release on an earlier outline may hold less than that outline was sized for.
        if utilization > float(settings["utilization_max"]):
            miss(f"utilization of the L at the floorplan {utilization:.4f}, over {settings['utilization_max']}")
    else:
        target, tolerance = float(settings["utilization"]), float(settings["utilization_tolerance"])
        if abs(utilization - target) > tolerance:
            miss(f"utilization of the L at the floorplan {utilization:.4f}, target {target} +/- {tolerance}")
    if (width, height) != (float(settings["die_width"]), float(settings["die_height"])):
        miss(f"die {width:.2f} x {height:.2f} um, frozen {settings['die_width']} x {settings['die_height']}")

    # frozen floorplan
    with open(settings.get("frozen_floorplan", "flow/frozen_floorplan.txt")) as text:
        frozen = [line.rstrip("\n") for line in text if not line.startswith("#")]
    rebuilt = record(os.path.join(flow_dir, "floorplan.def"))
    changed = sorted(set(frozen) ^ set(rebuilt))
    for line in changed[:10]:
        miss(f"floorplan differs from the frozen one: {'frozen' if line in frozen else 'rebuilt'} {line}")
    if not changed:
        print(f"floorplan equals the frozen one: die, {len(rebuilt)} lines of rows, macros and pins")
    placed = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                 for c in components.values() if c["master"] in macros)
    print(f"die {width:.2f} x {height:.2f} um, notch {width - notch_x:.2f} x {height - notch_y:.2f} um, "
          f"utilization of the L {utilization:.4f}{' with the spare cells' if fixed_notch else ' at the floorplan'}, "
          f"{placed / core_l:.4f} placed")

    # macros: stacks, orientation, channels, keep-outs
    sram = settings["sram_master"]
    sram_width, sram_height = macros[sram]["size"]
    srams = sorted((int(re.search(r"\[(\d+)\\?\]", n).group(1)), n, c) for n, c in components.items()
                   if c["master"] == sram)
    if not srams:
        miss("no SRAM macros")
    half = (len(srams) + 1) // 2
    channel, back = float(settings["pin_channel"]), float(settings["back_to_back"])
    boxes, fronts, boxes_of = [], [], {}
    for number, name, c in srams:
        if c["status"] not in ("FIXED", "FIRM"):
            miss(f"{name} is not fixed")
            continue
        box = (c["x"] / dbu, c["y"] / dbu, c["x"] / dbu + sram_width, c["y"] / dbu + sram_height)
        boxes.append(box)
        boxes_of[number] = box
        west = number < half
        orient = {"N": "R0", "FS": "MX"}.get(c["orient"], c["orient"])
        if orient not in ("R0", "MX"):
            miss(f"stream {number} faces {orient}, not R0 or MX")
            continue
        # The pins lie on the bottom edge at R0 and on the top edge at MX, and the strip of one
        # channel in front of them must be open core: a facing partner's channel or the logic.
        if orient == "R0":
            fronts.append((number, (box[0], box[1] - channel, box[2], box[1])))
        else:
            fronts.append((number, (box[0], box[3], box[2], box[3] + channel)))
        if west and (abs(box[0] - margin_x) > 0.01 or box[1] < notch_y - 0.01):
            miss(f"stream {number} is not flush west in the west arm beside the notch")
        if not west and "east_stack_x" in settings:
            if abs(box[0] - float(settings["east_stack_x"])) > 0.01 or box[3] > notch_y:
                miss(f"stream {number} is not at x {settings['east_stack_x']} in the south arm")
        elif not west and (abs(box[2] - (width - margin_x)) > 0.01 or box[3] > notch_y):
            miss(f"stream {number} is not flush east in the south arm")
    core_top = height - margin_y
    for number, front in fronts:
        arm_top = core_top if number < half else notch_y - margin_y
        if front[1] < margin_y - 0.01 or front[3] > arm_top + 0.01:
            miss(f"stream {number} has its pins toward the die edge")
        # A macro without a facing partner turns its pins to the logic: south in the north-west
        # stack, north in the south-east one.
        partnered = any(other != number and all(abs(a - b) < 0.01 for a, b in zip(front, strip))
                        for other, strip in fronts)
        toward_logic = front[3] <= boxes_of[number][1] + 0.01 if number < half else front[1] >= boxes_of[number][3] - 0.01
        if not partnered and not toward_logic:
            miss(f"stream {number} has no facing partner and its pins turn away from the logic")
        for box in boxes:
            if front[0] < box[2] and box[0] < front[2] and front[1] < box[3] - 0.01 and box[1] + 0.01 < front[3]:
                miss(f"stream {number} has its pins toward another macro's back")
    if "west_stack_top" in settings and boxes[:half]:
        top = max(box[3] for box in boxes[:half])
        if abs(top - float(settings["west_stack_top"])) > 0.01:
            miss(f"the north-west stack's top is at {top:.2f} um, not {settings['west_stack_top']}")
    for stack in (boxes[:half], boxes[half:]):
        stack = sorted(stack, key=lambda b: b[1])
        for lower, upper in zip(stack, stack[1:]):
            gap = upper[1] - lower[3]
            if abs(gap - channel) > 0.5 and abs(gap - back) > 0.5:
                miss(f"gap of {gap:.2f} um between stacked macros is neither channel nor back-to-back")
    keepout = float(settings["macro_keepout"])
    for name, c in components.items():
        if c["master"] == sram or c["master"] not in macros or c["x"] is None:
            continue
        cell_width, cell_height = macros[c["master"]]["size"]
        x0, y0 = c["x"] / dbu, c["y"] / dbu
        for box in boxes:
            if x0 < box[2] + keepout and x0 + cell_width > box[0] - keepout and \
               y0 < box[3] + keepout and y0 + cell_height > box[1] - keepout:
                miss(f"{name} lies in the keep-out of a macro")
                break
        if c["status"] is None:
            miss(f"{name} is not placed")

    # pin sides
    def side(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if x < 1.0:
            return "west" if y < notch_y else "west upper"
        if y < 1.0:
            return "south" if x < notch_x else "south east"
        if abs(x - notch_x) < 1.0 and y > notch_y:
            return "notch"
        if abs(y - notch_y) < 1.0 and x > notch_x:
            return "notch"
        return "elsewhere"
    groups = [(r"s_axis_.*|clk_pkt|rst_pkt_n", "notch"), (r"m_axis_.*", "south"),
              (r"clk_core|clk_ref|clk_ring|pps|rst_core_n|rst_ref_n|rst_ring_n|ring_.*|scan_.*|test_mode", "west")]
    corner_reach = 400.0
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            if set(pin["layers"]) != {"TopMetal1"}:
                miss(f"supply pin {name} on {sorted(set(pin['layers']))}, not TopMetal1")
            continue
        if pin["x"] is None:
            miss(f"pin {name} is not placed")
            continue
        if not set(pin["layers"]) <= TARGET_LAYERS:
            miss(f"pin {name} on {pin['layers']}")
        wanted = next((edge for pattern, edge in groups if re.fullmatch(pattern, name)), None)
        if wanted and side(pin) != wanted:
            miss(f"pin {name} on the {side(pin)} edge, not {wanted}")
        if wanted == "notch" and abs(pin["x"] / dbu - notch_x) + abs(pin["y"] / dbu - notch_y) > corner_reach:
            miss(f"pin {name} is over {corner_reach} um from the inner corner")

    # layers
    used = set().union(*(n["layers"] for n in design["nets"].values())) if design["nets"] else set()
    if not used <= TARGET_LAYERS:
        miss(f"signal wires on {sorted(used - TARGET_LAYERS)}")
    if (design["special_layers"] | design["special_vias"]) & FORBIDDEN_LAYERS or "TopMetal2" in str(design["special_vias"]):
        miss("supply shapes on TopMetal2")
    low, high = settings["signal_layers"].split("-")
    if low not in TARGET_LAYERS or high not in TARGET_LAYERS:
        miss(f"flow routes signals on {settings['signal_layers']}")

    # scan chains
    loads, drivers = {}, {}
    for net, data in design["nets"].items():
        for inst, pin in data["terminals"]:
            if inst == "PIN":
                drives = design["pins"][pin]["direction"] == "INPUT"
            else:
                drives = macros[components[inst]["master"]]["pins"].get(pin) == "OUTPUT"
            if drives:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, data in design["nets"].items():
        for terminal in data["terminals"]:
            net_of[terminal] = net
    is_buffer = re.compile(r"sg13g2_(buf|dlygate)")
    is_inverter = re.compile(r"sg13g2_inv")

    # Repair may hang a chain's next flop behind buffers or an inverter pair, so the walk passes
    # both and keeps the polarity.
    def forward(net):
        found, queue = [], [(net, 0)]
        while queue:
            net, inverted = queue.pop()
            for inst, pin in loads.get(net, []):
                if inst == "PIN" or pin == "SCD":
                    found.append((inst, pin, inverted))
                elif is_buffer.match(components[inst]["master"]):
                    queue.append((net_of.get((inst, "X")), inverted))
                elif is_inverter.match(components[inst]["master"]):
                    queue.append((net_of.get((inst, "Y")), 1 - inverted))
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            step = {"sg13g2_mux2": "A0", "sg13g2_slgcp": "CLK", "sg13g2_lgcp": "CLK"}
            pin = next((p for k, p in step.items() if master.startswith(k)), "A")
            net = net_of.get((inst, pin))
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain_flops = [n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    if plain_flops:
        miss(f"{len(plain_flops)} flops without a scan twin, such as {plain_flops[0]}")
    chain_clocks = settings["scan_chain_clocks"].split()
    on_chains = set()
    for index, clock in enumerate(chain_clocks):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain, domains = [], set()
        while net is not None:
            targets = forward(net)
            if any(inverted for inst, pin, inverted in targets if pin == "SCD" or pin.startswith("scan_out")):
                miss(f"chain {index} is inverted after {len(chain)} flops")
            flops = [inst for inst, pin, inverted in targets if pin == "SCD"]
            ports = [pin for inst, pin, inverted in targets if inst == "PIN" and pin.startswith("scan_out")]
            if ports:
                if ports != [f"scan_out[{index}]"] or flops:
                    miss(f"chain {index} ends on {ports} with {len(flops)} more flops")
                break
            if len(flops) != 1 or flops[0] in chain:
                miss(f"chain {index} forks or loops after {len(chain)} flops")
                break
            chain.append(flops[0])
            domains.add(clock_of(flops[0]))
            net = net_of.get((flops[0], "Q"))
        else:
            miss(f"chain {index} does not reach scan_out[{index}]")
        on_chains.update(chain)
        if domains != {clock}:
            miss(f"chain {index} has clocks {sorted(map(str, domains))}, expected {clock}")
        if chain:
            last = chain[-1]
            source = drivers.get(net_of.get((last, "D")))
            while source and source[0] != "PIN" and (is_buffer.match(components[source[0]]["master"]) or
                                                     is_inverter.match(components[source[0]]["master"])):
                source = drivers.get(net_of.get((source[0], "A")))
            if source and (source[0] == "PIN" or (source[0] in scan_flops and clock_of(source[0]) != clock)):
                miss(f"chain {index} ends on a synchronizer's first stage, {last}")
        print(f"chain {index}: {clock}, {len(chain)} flops")

    # spare flops
    # A spare flop is exempt only where the list names it, the layout holds it as the listed
    # cell and it is on no chain.
    spares = read_spare_flops(args.spare_list) if args.spare_list else {}
    for name, cell in sorted(spares.items()):
        if not SPARE_FLOP_NAME.fullmatch(name):
            miss(f"spare list names {name}, which is no spare flop name")
        elif name not in components:
            miss(f"spare flop {name} is not in the layout")
        elif components[name]["master"] != cell:
            miss(f"spare flop {name} is a {components[name]['master']}, listed as {cell}")
        elif name in on_chains:
            miss(f"spare flop {name} is on a chain")
    exempt = {name for name in spares if SPARE_FLOP_NAME.fullmatch(name)} & (scan_flops - on_chains)
    if spares:
        print(f"spare flops: {len(exempt)} of {len(spares)} listed are off the chains")
    off_chains = sorted(scan_flops - on_chains - exempt)
    if off_chains:
        miss(f"{len(off_chains)} scan flops are on no chain, such as {off_chains[0]}")

    for text in misses[:40]:
        print("MISS", text)
    if misses:
        print(f"floorplan: FAIL, {len(misses)} misses")
        return 1
    print("floorplan: PASS, floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, ValueError, IndexError, TypeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error!r}")
        sys.exit(2)
