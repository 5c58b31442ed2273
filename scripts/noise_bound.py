#!/usr/bin/env python3
"""Noise bound on the nets where a glitch changes state, from the sessions of flow/noise.tcl."""

import argparse
import collections
import heapq
import itertools
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Supply, temperature and transistor corner of each timing corner, as the Liberty names them.
CORNERS = {
    "slow": {"supply": 1.08, "temperature": 125, "section": "mos_ss"},
    "typ": {"supply": 1.20, "temperature": 25, "section": "mos_tt"},
    "fast": {"supply": 1.32, "temperature": -40, "section": "mos_ff"},
}
CLOCK_PORTS = ("clk_core", "clk_pkt", "clk_ref", "clk_ring", "scan_clk")
RESET_PORTS = ("rst_core_n", "rst_pkt_n", "rst_ref_n", "rst_ring_n")
TEST_PORTS = ("scan_en", "test_mode")
RESET_SYNCHRONIZERS = ("u_core_reset", "u_pkt_reset", "u_ref_reset", "u_ring_reset")
PPS_SYNCHRONIZER = "u_local_time.pps_sync"
CLASSES = ("clock", "reset_pin", "reset_synchronized", "reset_tied", "test", "synchronizer_input")
FIRST_STAGE = re.compile(r"^(?P<synchronizer>.+)\.first_stage(\[\d+\])?\$_DFF\w*$")
SPARE_TIE = re.compile(r"^spare_\w+_(lo|hi)$")
SWEEP_STEP = 0.004


class ParseError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n"]*)[ \t]*;?'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:"[^"]*"|[^)])*)\)\s*;?'
    r'|(?P<end>\}))', re.S)


def read_liberty(path):
    """Cells with their pins' direction, capacitance, function and delay tables."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}: unparsed Liberty text near {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("simple")] = match.group("value").strip().strip('"')
        elif match.group("complex"):
            stack[-1]["attrs"][match.group("complex")] = match.group("complex_args")
        else:
            stack.pop()
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise ParseError(f"{path}: unclosed group")
    cells = {}
    for library in root["groups"]:
        for cell in library["groups"]:
            if cell["type"] == "cell":
                cells[cell["name"]] = read_cell(cell)
    return cells


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_cell(group):
    cell = {"pins": {}, "sequential": False, "clock_gate": "clock_gating_integrated_cell" in group["attrs"]}
    pin_groups = []
    for child in group["groups"]:
        if child["type"] in ("ff", "latch", "statetable"):
            cell["sequential"] = True
        elif child["type"] == "pin":
            pin_groups.append((child, {}))
        elif child["type"] == "bus":
            pin_groups += [(pin, child["attrs"]) for pin in child["groups"] if pin["type"] == "pin"]
            if not any(pin["type"] == "pin" for pin in child["groups"]):
                pin_groups.append((child, {}))
    for pin_group, bus_attrs in pin_groups:
        attrs = dict(bus_attrs, **pin_group["attrs"])
        capacitance = max(float(attrs.get(key, 0.0)) for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
        slopes = []
        for timing in pin_group["groups"]:
            if timing["type"] != "timing":
                continue
            for table in timing["groups"]:
                if table["type"] not in ("cell_rise", "cell_fall") or "index_2" not in table["attrs"]:
                    continue
                loads = numbers(table["attrs"]["index_2"])
                values = numbers(table["attrs"]["values"])
                if not values or len(values) % len(loads):
                    raise ParseError(f"delay table of {pin_group['name']} does not match its loads")
                # A holding driver's input is still, so the row of the fastest input transition
                # gives its resistance. The steepest step along the loads is taken.
                delays = values[:len(loads)]
                for column in range(1, len(loads)):
                    slopes.append((delays[column] - delays[column - 1]) / (loads[column] - loads[column - 1]))
        cell["pins"][pin_group["name"]] = {
            "direction": attrs.get("direction", ""),
            "capacitance": capacitance,
            "function": attrs.get("function", "").replace(" ", ""),
            "clock": attrs.get("clock", "") == "true",
            # Delay per load in ns/pF, so the holding resistance below is in kohm.
            "resistance": max(slopes) / math.log(2) if slopes else None,
        }
    return cell


# sessions

def read_session(path):
    """Nets with their driver and loads, from one session's table."""
    nets = collections.defaultdict(lambda: {"driver": None, "loads": []})
    rows = 0
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if number == 1:
                if not line.startswith("# mode "):
                    raise ParseError(f"{path}:1: no session header")
                header = line
                continue
            if number == 2:
                if line != "net\tpin\tcell\tdirection\tvalue\tslew_min_rise\tslew_min_fall":
                    raise ParseError(f"{path}:2: unexpected columns")
                continue
            if line.startswith("end "):
                if int(line.split()[1]) != rows:
                    raise ParseError(f"{path}: {rows} rows but the session wrote {line.split()[1]}")
                return header, nets
            fields = line.split("\t")
            if len(fields) == 7 and fields[3] == "output":
                net, pin, cell, _, value, rise, fall = fields
                if value not in ("0", "1", "X") or nets[net]["driver"] is not None:
                    raise ParseError(f"{path}:{number}: bad or second driver: {line}")
                slews = [float(slew) for slew in (rise, fall)]
                nets[net]["driver"] = {"pin": pin, "cell": cell, "value": value, "slew": min(slews)}
            elif len(fields) == 4 and fields[3] in ("input", "inout", "internal"):
                nets[fields[0]]["loads"].append({"pin": fields[1], "cell": fields[2]})
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line}")
            rows += 1
    raise ParseError(f"{path}: no end line, the session did not finish")


def split_pin(pin):
    if "/" not in pin:
        return pin, None
    instance, name = pin.rsplit("/", 1)
    return instance, name


# the listed nets

def cell_kind(cells, cell):
    """buffer, inverter or None, from the Liberty function of a one-input, one-output cell."""
    if cell not in cells:
        return None
    pins = cells[cell]["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0]["function"].replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


def select_nets(nets, cells):
    """Every net of the list with its class, and the counts that show the list is whole."""
    outputs = collections.defaultdict(dict)
    inputs = collections.defaultdict(dict)
    for net, record in nets.items():
        if record["driver"]:
            instance, name = split_pin(record["driver"]["pin"])
            outputs[instance][name] = net
        for load in record["loads"]:
            instance, name = split_pin(load["pin"])
            if name is not None:
                inputs[instance][name] = net
    cell_of = {}
    for record in nets.values():
        for pin in ([record["driver"]] if record["driver"] else []) + record["loads"]:
            cell_of[split_pin(pin["pin"])[0]] = pin["cell"]

    listed = {}
    problems = []

    also = collections.defaultdict(set)

    # A net of two classes, such as a synchronized reset that a synchronizer of another domain
    # samples, is reported under the first and names the second.
    def add(net, net_class):
        if net in listed and listed[net] != net_class:
            also[net].add(net_class)
        listed.setdefault(net, net_class)

    def through(load):
        """The net that a pass-through cell drives from this input, or None at a receiver."""
        instance, name = split_pin(load["pin"])
        cell = load["cell"]
        if cell_kind(cells, cell):
            return outputs[instance].get(next(iter(pin for pin, data in cells[cell]["pins"].items() if data["direction"] == "output")))
        return None

    def forward(roots, net_class, clock_tree=False):
        queue = list(roots)
        while queue:
            net = queue.pop()
            if net in listed:
                continue
            add(net, net_class)
            for load in nets[net]["loads"]:
                instance, name = split_pin(load["pin"])
                cell = load["cell"]
                following = through(load)
                if following is None and clock_tree and cell in cells:
                    if cell.startswith("sg13g2_mux2") and name in ("A0", "A1"):
                        following = outputs[instance].get("X")
                    elif cells[cell]["clock_gate"] and name == "CLK":
                        following = outputs[instance].get("GCLK")
                if following:
                    queue.append(following)

    # clock trees
    for port in CLOCK_PORTS:
        if port not in nets:
            problems.append(f"clock port {port} missing")
        forward([port], "clock", clock_tree=True)

    # scan enable and test mode with their buffer trees
    for port in TEST_PORTS:
        if port not in nets:
            problems.append(f"test port {port} missing")
        forward([port], "test")

    # every register clear, traced back through buffers and inverters to its source
    clears = {}
    for instance, pins in inputs.items():
        if "RESET_B" in pins:
            clears[instance] = pins["RESET_B"]
    sources = collections.Counter()
    for instance, net in sorted(clears.items()):
        chain = [net]
        while True:
            driver = nets[chain[-1]]["driver"]
            if driver is None:
                problems.append(f"clear of {instance} has no driver")
                break
            driver_instance, driver_pin = split_pin(driver["pin"])
            if cell_kind(cells, driver["cell"]):
                chain.append(next(iter(inputs[driver_instance].values())))
                continue
            break
        if driver is None:
            continue
        if driver["cell"] == "port":
            net_class = "reset_pin"
            if driver["pin"] not in RESET_PORTS or not instance.startswith(RESET_SYNCHRONIZERS):
                problems.append(f"clear of {instance} comes from port {driver['pin']}")
        elif driver["cell"].startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            net_class = "reset_tied"
            if SPARE_TIE.match(chain[-1]):
                sources["spare"] += 1
                continue
        else:
            # the test-mode gate after a reset synchronizer's second stage, with the buffers that
            # repair may have put between them
            gate_inputs = inputs[driver_instance]
            stages = []
            for net in gate_inputs.values():
                path = [net]
                while nets[path[-1]]["driver"] and cell_kind(cells, nets[path[-1]]["driver"]["cell"]):
                    path.append(next(iter(inputs[split_pin(nets[path[-1]]["driver"]["pin"])[0]].values())))
                origin = nets[path[-1]]["driver"]
                if origin and any(split_pin(origin["pin"])[0] == f"{synchronizer}.second_stage$_DFF_PN0_"
                                  for synchronizer in RESET_SYNCHRONIZERS):
                    stages += path
            if not stages or not any(listed.get(net) == "test" for net in gate_inputs.values()):
                problems.append(f"clear of {instance} comes from {driver['pin']} ({driver['cell']}), "
                                "neither a reset pin, a reset synchronizer's test-mode gate nor a tie cell")
                continue
            net_class = "reset_synchronized"
            chain += stages
        sources[net_class] += 1
        for net in chain:
            add(net, net_class)

    # first stages of the synchronizers
    first_stages = collections.Counter()
    for instance in sorted(inputs):
        match = FIRST_STAGE.match(instance)
        if match and "D" in inputs[instance]:
            first_stages[match.group("synchronizer")] += 1
            add(inputs[instance]["D"], "synchronizer_input")
    for synchronizer in RESET_SYNCHRONIZERS + (PPS_SYNCHRONIZER,):
        if not first_stages[synchronizer]:
            problems.append(f"no first stage found for {synchronizer}")

    # counts against the netlist
    counts = {}
    clock_pins = [(instance, name) for instance, pins in inputs.items() for name in pins
                  if cell_of.get(instance) in cells and cells[cell_of[instance]]["pins"].get(name, {}).get("clock")
                  and not cells[cell_of[instance]]["clock_gate"]]
    spare_clocks = [pin for pin in clock_pins if SPARE_TIE.match(inputs[pin[0]][pin[1]])]
    tied_clocks = [pin for pin in clock_pins if pin not in spare_clocks
                   and nets[inputs[pin[0]][pin[1]]]["driver"]["cell"].startswith(("sg13g2_tielo", "sg13g2_tiehi"))]
    unreached = [pin for pin in clock_pins if pin not in spare_clocks + tied_clocks
                 and listed.get(inputs[pin[0]][pin[1]]) != "clock"]
    expected = len(clock_pins) - len(spare_clocks) - len(tied_clocks)
    counts["register and SRAM clock pins"] = (expected - len(unreached), expected)
    counts["spare register clock pins on tie nets (not listed)"] = (len(spare_clocks), len(spare_clocks))
    tied_kinds = sorted({f"{cell_of[instance]}/{name}" for instance, name in tied_clocks})
    counts[f"clock pins on tie cells (not listed): {' '.join(tied_kinds)}"] = (len(tied_clocks), len(tied_clocks))
    gates = [instance for instance in inputs if cells.get(cell_of.get(instance), {}).get("clock_gate")]
    gates_reached = [instance for instance in gates if listed.get(inputs[instance].get("CLK")) == "clock"]
    counts["clock gate clock pins"] = (len(gates_reached), len(gates))
    unreached += [(instance, "CLK") for instance in gates if instance not in gates_reached]
    clears_listed = sum(1 for net in clears.values() if net in listed)
    counts["register clears"] = (clears_listed, len(clears) - sources["spare"])
    counts["spare register clears on tie nets (not listed)"] = (sources["spare"], sources["spare"])
    for port in RESET_PORTS:
        counts[f"clears from {port}"] = (sum(1 for instance, net in clears.items() if listed.get(net) == "reset_pin"
                                             and instance.startswith(port.replace("rst_", "u_").replace("_n", "_reset"))), 2)
    counts["synchronizer first stages"] = (sum(first_stages.values()), sum(first_stages.values()))
    scan_enables = [(instance, pins["SCE"]) for instance, pins in inputs.items() if "SCE" in pins]
    spare_enables = [pin for pin in scan_enables if SPARE_TIE.match(pin[1])]
    counts["scan enable pins"] = (sum(1 for pin in scan_enables if listed.get(pin[1]) == "test"),
                                  len(scan_enables) - len(spare_enables))
    for name, (found, expected) in counts.items():
        if found != expected:
            problems.append(f"{name}: {found} listed of {expected}")
    for instance, name in unreached[:20]:
        problems.append(f"clock pin {instance}/{name} is reached by no listed clock net")
    return listed, also, counts, problems


# parasitics

def read_spef(path, wanted):
    """Ground and coupling capacitance and resistors of the wanted nets, in pF and ohm."""
    names = {}
    pin_nets = {}
    sections = {}
    capacitance_unit = resistance_unit = None
    scale = {"PF": 1.0, "FF": 1e-3, "F": 1e12}
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    words = line.split()
                    if not words:
                        continue
                    if not words[0].startswith("*") or words[0].startswith("*PORTS") or words[0].startswith("*D_NET"):
                        break
                    names[words[0]] = words[1].replace("\\", "")
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1].replace("\\", ""))
                section = None
                part = None
                keep = net in wanted
                if keep:
                    section = {"id": words[1], "pins": [], "caps": [], "resistors": []}
                    sections[net] = section
                for line in lines:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in ("*CONN", "*CAP", "*RES"):
                        part = words[0]
                        continue
                    if words[0] == "*END":
                        break
                    if part == "*CONN":
                        if words[0] not in ("*I", "*P"):
                            raise ParseError(f"{path}: unparsed line in {net}: {line.strip()}")
                        pin_nets[words[1]] = net
                        if keep:
                            section["pins"].append(words[1])
                    elif keep and part == "*CAP":
                        if len(words) == 3:
                            section["caps"].append((words[1], None, float(words[2])))
                        elif len(words) == 4:
                            section["caps"].append((words[1], words[2], float(words[3])))
                        else:
                            raise ParseError(f"{path}: unparsed line in {net}: {line.strip()}")
                    elif keep and part == "*RES":
                        if len(words) != 4:
                            raise ParseError(f"{path}: unparsed line in {net}: {line.strip()}")
                        section["resistors"].append((words[1], words[2], float(words[3])))
    if capacitance_unit is None or resistance_unit is None:
        raise ParseError(f"{path}: no *C_UNIT or *R_UNIT")

    def node_net(node):
        if node in pin_nets:
            return pin_nets[node]
        base = node.rsplit(":", 1)[0] if ":" in node else node
        return names.get(base, base.replace("\\", ""))

    def node_name(node):
        head, _, tail = node.partition(":")
        return names.get(head, head.replace("\\", "")) + (f"/{tail}" if tail else "")

    parasitics = {}
    for net, section in sections.items():
        own = set(section["pins"])
        ground = collections.defaultdict(float)
        couplings = []
        for first, second, value in section["caps"]:
            value *= capacitance_unit
            if second is None:
                ground[first] += value
                continue
            first_net, second_net = node_net(first), node_net(second)
            if first_net == net or first in own:
                victim, aggressor_net = first, second_net
            elif second_net == net or second in own:
                victim, aggressor_net = second, first_net
            else:
                raise ParseError(f"{path}: coupling {first} {second} in {net} touches neither side")
            if aggressor_net == net:
                ground[victim] += value
            elif value > 0:
                couplings.append((victim, aggressor_net, value))
        parasitics[net] = {
            "pins": {node: node_name(node) for node in section["pins"]},
            "ground": dict(ground),
            "couplings": couplings,
            "resistors": [(first, second, value * resistance_unit) for first, second, value in section["resistors"]],
        }
    missing = [net for net in wanted if net not in parasitics]
    return parasitics, missing


def path_resistance(parasitics, root):
    """Resistance from the driver's node to every node, the shortest way round any loop."""
    neighbours = collections.defaultdict(list)
    for first, second, value in parasitics["resistors"]:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))
    distance = {root: 0.0}
    pending = [(0.0, root)]
    while pending:
        here, node = heapq.heappop(pending)
        if here > distance.get(node, math.inf):
            continue
        for other, value in neighbours[node]:
            if here + value < distance.get(other, math.inf):
                distance[other] = here + value
                heapq.heappush(pending, (here + value, other))
    return distance


# thresholds

def read_subcircuits(path):
    circuits = {}
    current = None
    with open(path) as spice:
        for line in spice:
            words = line.split()
            if not words:
                continue
            if words[0].lower() == ".subckt":
                current = {"ports": words[2:], "devices": []}
                circuits[words[1]] = current
            elif words[0].lower() == ".ends":
                current = None
            elif current is not None and words[0][0] in "Xx" and len(words) >= 6:
                current["devices"].append({"drain": words[1], "gate": words[2], "source": words[3],
                                           "model": words[5]})
    return circuits


def first_stage_nodes(circuit, pin):
    """Outputs of the stages that the pin drives: from each transistor that it gates, along the
    channels through stacked transistors to the first node that joins a PMOS and an NMOS."""
    kinds = collections.defaultdict(set)
    channels = collections.defaultdict(set)
    for device in circuit["devices"]:
        kind = "p" if "pmos" in device["model"] else "n"
        kinds[device["drain"]].add(kind)
        kinds[device["source"]].add(kind)
        channels[device["drain"]].add(device["source"])
        channels[device["source"]].add(device["drain"])
    pending = [node for device in circuit["devices"] if device["gate"] == pin
               for node in (device["drain"], device["source"])]
    seen = set()
    nodes = set()
    while pending:
        node = pending.pop()
        if node in seen or node in ("VDD", "VSS"):
            continue
        seen.add(node)
        if kinds[node] == {"p", "n"}:
            nodes.add(node)
        else:
            pending += channels[node]
    return sorted(nodes)


def write_deck(template, paths, cell, pin, cells, circuit, corner, folder):
    """A deck with one instance of the cell for each state of its other inputs."""
    supply = CORNERS[corner]["supply"]
    others = [name for name, data in cells[cell]["pins"].items() if data["direction"] == "input" and name != pin]
    outputs = [name for name, data in cells[cell]["pins"].items() if data["direction"] == "output"]
    for name in others + outputs + [pin]:
        if name not in circuit["ports"]:
            raise ParseError(f"{cell} has no port {name} in the kit's netlist")
    states = [0.0, supply] if cells[cell]["sequential"] or cells[cell]["clock_gate"] else [None]
    nodes = first_stage_nodes(circuit, pin)
    if not nodes:
        raise ParseError(f"no transistor of {cell} is gated by {pin}")
    lines = []
    probes = []
    count = 0
    for levels in itertools.product(("VSS", "VDD"), repeat=len(others)):
        for state in states:
            count += 1
            instance = f"x{count}"
            connection = {pin: "in", "VDD": "VDD", "VSS": "VSS"}
            connection.update(zip(others, levels))
            for name in outputs:
                connection[name] = f"{instance}_{name}"
            lines.append(f"{instance} {' '.join(connection[port] for port in circuit['ports'])} {cell}")
            if state is not None:
                lines += [f".nodeset v({instance}_{name})={state}" for name in outputs]
            for node in nodes:
                probes.append(f"v({connection[node]})" if node in circuit["ports"] else f"v({instance}.{node})")
    rising = os.path.join(folder, f"{cell}_{pin}_{corner}_rising.txt")
    falling = os.path.join(folder, f"{cell}_{pin}_{corner}_falling.txt")
    fields = dict(paths, section=CORNERS[corner]["section"], temperature=CORNERS[corner]["temperature"],
                  supply=supply, step=SWEEP_STEP, instances="\n".join(lines), nodes=" ".join(probes),
                  rising=rising, falling=falling)
    deck = os.path.join(folder, f"{cell}_{pin}_{corner}.sp")
    text = template.format(**fields)
    if os.path.exists(deck) and os.path.exists(falling):
        with open(deck) as previous:
            if previous.read() == text:
                return None, rising, falling
    with open(deck, "w") as target:
        target.write(text)
    return deck, rising, falling


def unity_gain(path, supply, rising):
    """The input's distance from its held rail where any first-stage node first reaches a gain of 1."""
    with open(path) as data:
        header = data.readline().split()
        rows = [[float(value) for value in line.split()] for line in data if line.strip()]
    if len(rows) < 10 or any(len(row) != len(header) for row in rows):
        raise ParseError(f"{path}: incomplete sweep")
    best = None
    for column in range(1, len(header)):
        for previous, row in zip(rows, rows[1:]):
            step = row[0] - previous[0]
            if step and abs((row[column] - previous[column]) / step) >= 1.0:
                margin = previous[0] if rising else supply - previous[0]
                best = margin if best is None else min(best, margin)
                break
    if best is None:
        raise ParseError(f"{path}: no node of the first stage reaches a gain of 1")
    return best


def measure_threshold(job):
    deck, rising, falling, supply = job
    # A deck equal to the one of the sweeps in the folder is not run again.
    if deck is None:
        return min(unity_gain(rising, supply, True), unity_gain(falling, supply, False))
    for path in (rising, falling):
        if os.path.exists(path):
            os.remove(path)
    result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(rising) or not os.path.exists(falling):
        raise ParseError(f"ngspice failed on {deck}: {result.stdout[-400:]} {result.stderr[-400:]}")
    return min(unity_gain(rising, supply, True), unity_gain(falling, supply, False))


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    paths = {
        "models": os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "cells": os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "osdi": os.path.join(kit, "libs.tech/ngspice/osdi/psp103.osdi"),
    }
    for path in paths.values():
        if not os.path.exists(path):
            raise ParseError(f"kit file {path} missing")
    return paths


def thresholds_for(kinds, cells_by_corner, corners, args):
    """Unity-gain margin of every receiving pin kind at every corner, in volts."""
    paths = kit_paths()
    circuits = read_subcircuits(paths["cells"])
    with open(args.deck) as source:
        template = source.read()
    folder = os.path.join(args.noise_dir, "thresholds")
    os.makedirs(folder, exist_ok=True)
    jobs = {}
    for corner in corners:
        for cell, pin in sorted(kinds):
            if cell not in circuits:
                continue
            deck, rising, falling = write_deck(template, paths, cell, pin, cells_by_corner[corner], circuits[cell],
                                               corner, folder)
            jobs[(cell, pin, corner)] = (deck, rising, falling, CORNERS[corner]["supply"])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        values = dict(zip(jobs, pool.map(measure_threshold, jobs.values())))
    return values


# check by simulation

def held_values(driver):
    """The values at which the driver can hold its net: a tie cell has one."""
    if driver["cell"].startswith("sg13g2_tielo"):
        return ["0"]
    if driver["cell"].startswith("sg13g2_tiehi"):
        return ["1"]
    return ["0", "1"]


def write_glitch_deck(template, net, nets, parasitics, root, cells, circuits, corner, held, folder):
    """The victim's network with its holding driver, and a ramp on every switching aggressor."""
    supply = CORNERS[corner]["supply"]
    driver = nets[net]["driver"]
    names = {}

    def node(name):
        if name not in names:
            names[name] = f"n{len(names) + 1}"
        return names[name]

    lines = []
    cell = "sg13g2_buf_4" if driver["cell"] == "port" else driver["cell"]
    kind = cell_kind(cells, cell)
    low, high = ("VSS", "VDD") if held == "0" else ("VDD", "VSS")
    if driver["cell"].startswith(("sg13g2_tielo", "sg13g2_tiehi")) or (kind and cell in circuits):
        # The kit's cell holds the net, its input at the level that gives the held value.
        ports = {name: data for name, data in cells[cell]["pins"].items()}
        connection = {"VDD": "VDD", "VSS": "VSS"}
        for name, data in ports.items():
            if data["direction"] == "output":
                connection[name] = node(root)
            elif data["direction"] == "input":
                connection[name] = low if kind == "buffer" else high
        lines.append(f"xdriver {' '.join(connection[port] for port in circuits[cell]['ports'])} {cell}")
        how = cell
    else:
        resistance = cells[cell]["pins"][split_pin(driver["pin"])[1]]["resistance"]
        lines.append(f"rdriver {node(root)} {'0' if held == '0' else 'VDD'} {resistance * 1000.0:.3f}")
        how = f"{resistance:.3f} kohm"
    for index, (first, second, value) in enumerate(parasitics["resistors"]):
        lines.append(f"r{index} {node(first)} {node(second)} {max(value, 1e-3):.4f}")
    for index, (name, value) in enumerate(sorted(parasitics["ground"].items())):
        lines.append(f"cg{index} {node(name)} 0 {value:.6g}p")
    probes = []
    for pin_node, pin in parasitics["pins"].items():
        load = next((load for load in nets[net]["loads"] if load["pin"] == pin), None)
        if load is not None and load["cell"] != "port":
            lines.append(f"cl{len(probes)} {node(pin_node)} 0 {cells[load['cell']]['pins'][split_pin(pin)[1]]['capacitance']:.6g}p")
            probes.append(node(pin_node))
    sources = {}
    start = 0.05
    longest = 0.0
    for index, (victim, aggressor, value) in enumerate(parasitics["couplings"]):
        source = nets[aggressor]["driver"]
        if source["value"] in ("0", "1"):
            lines.append(f"cq{index} {node(victim)} 0 {value:.6g}p")
            continue
        if aggressor not in sources:
            # a linear ramp with the aggressor's 20-80% slew
            ramp = source["slew"] / 0.6
            longest = max(longest, ramp)
            sources[aggressor] = f"a{len(sources) + 1}"
            before, after = (0.0, supply) if held == "0" else (supply, 0.0)
            lines.append(f"v{sources[aggressor]} {sources[aggressor]} 0 pwl(0 {before} {start}n {before} "
                         f"{start + ramp:.5f}n {after})")
        lines.append(f"cc{index} {node(victim)} {sources[aggressor]} {value:.6g}p")
    if not probes:
        raise ParseError(f"{net} has no receiver to probe")
    output = os.path.join(folder, f"{re.sub(r'[^A-Za-z0-9_]', '_', net)}_{corner}_{held}.txt")
    step = max(min(0.002, longest / 50 if longest else 0.002), 0.0002)
    fields = dict(kit_paths(), section=CORNERS[corner]["section"], temperature=CORNERS[corner]["temperature"],
                  supply=supply, network="\n".join([f"* {net} held {held} by {how}"] + lines),
                  step=f"{step}n", stop=f"{start + longest + 10.0:.3f}n",
                  measures=f"wrdata {output} " + " ".join(f"v({probe})" for probe in probes))
    deck = output[:-4] + ".sp"
    with open(deck, "w") as target:
        target.write(template.format(**fields))
    return deck, output, supply, held


def simulate_glitch(job):
    deck, output, supply, held = job
    if os.path.exists(output):
        os.remove(output)
    result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.exists(output):
        raise ParseError(f"ngspice failed on {deck}: {result.stdout[-400:]} {result.stderr[-400:]}")
    peak = 0.0
    with open(output) as data:
        for line in data:
            values = [float(value) for value in line.split()]
            if not values:
                continue
            # wrdata writes time and value in pairs
            voltages = values[1::2]
            peak = max(peak, max(voltages) if held == "0" else supply - min(voltages))
    return peak


# bound

def bound(net, record, parasitics, nets, cells, thresholds, corner, distances):
    """Glitch peak and threshold of one listed net at one mode and corner, in volts."""
    supply = CORNERS[corner]["supply"]
    driver = record["driver"]
    if driver is None:
        raise ParseError(f"listed net {net} has no driver")
    if driver["cell"] == "port":
        # The constraints drive every input through sg13g2_buf_4.
        holding_cell, holding_pin = "sg13g2_buf_4", "X"
    else:
        holding_cell, holding_pin = driver["cell"], split_pin(driver["pin"])[1]
    holding = cells[holding_cell]["pins"][holding_pin]["resistance"]

    pin_capacitance = 0.0
    for load in record["loads"]:
        if load["cell"] != "port":
            pin_capacitance += cells[load["cell"]]["pins"][split_pin(load["pin"])[1]]["capacitance"]
    ground = sum(parasitics["ground"].values())
    coupling = sum(value for _, _, value in parasitics["couplings"])
    total = ground + coupling + pin_capacitance

    switching = 0.0
    fastest = None
    aggressors = collections.defaultdict(float)
    charge = collections.defaultdict(float)
    current = collections.defaultdict(float)
    for node, aggressor, value in parasitics["couplings"]:
        source = nets.get(aggressor, {}).get("driver")
        if source is None:
            raise ParseError(f"aggressor {aggressor} of {net} has no driver in the session")
        aggressors[aggressor] += value
        if source["value"] in ("0", "1"):
            continue
        if source["slew"] <= 0:
            raise ParseError(f"aggressor {aggressor} of {net} has no slew")
        switching += value
        fastest = source["slew"] if fastest is None else min(fastest, source["slew"])
        charge[aggressor] += value
        if holding is not None:
            if node not in distances:
                raise ParseError(f"node {node} of {net} is not connected to its driver")
            # kohm x pF / ns, with the wire's ohms in kohm
            current[aggressor] += (holding + distances[node] / 1000.0) * value / source["slew"]

    # Each switching aggressor adds the smaller of its two bounds, and all of them add up.
    share = sum(supply * value / total for value in charge.values())
    if holding is None:
        rate = math.inf
        peak = share
    else:
        rate = sum(supply * value for value in current.values())
        peak = sum(min(supply * charge[name] / total, supply * current[name]) for name in charge)

    receivers = collections.Counter()
    limit = math.inf
    for load in record["loads"]:
        name = split_pin(load["pin"])[1]
        kind = (load["cell"], name)
        receivers[f"{load['cell'].replace('sg13g2_', '')}/{name}"] += 1
        # An output port's receiver is the chip's, so the block holds none of its own to it.
        if load["cell"] != "port":
            limit = min(limit, thresholds[kind][corner])
    return {
        "driver": holding_cell if driver["cell"] == "port" else driver["cell"],
        "receivers": ",".join(f"{kind}:{count}" for kind, count in sorted(receivers.items())),
        "coupling": coupling, "switching": switching, "total": total,
        "slew": fastest, "share": share, "rate": rate, "peak": peak, "threshold": limit,
        "holding": holding,
        "aggressors": [(name, value, nets[name]["driver"]) for name, value in
                       sorted(aggressors.items(), key=lambda item: -item[1])[:4]],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("noise_dir")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of a corner, with {corner} in the name")
    parser.add_argument("--liberty", nargs="+", required=True, help="corner=file, the cells' and the SRAM's")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--glitch-deck", help="template of the glitch simulation")
    parser.add_argument("--verify", type=int, default=0, help="nets of each class to simulate")
    args = parser.parse_args()

    failures = []
    liberty = collections.defaultdict(dict)
    for item in args.liberty:
        corner, _, path = item.partition("=")
        liberty[corner].update(read_liberty(path))

    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.noise_dir, "sessions", f"noise_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                raise ParseError(f"session {mode} {corner} left no table ({path})")
            header, nets = read_session(path)
            if f"mode {mode} corner {corner} " not in header:
                raise ParseError(f"{path} is not the table of {mode} {corner}")
            sessions[(mode, corner)] = nets

    reference = sessions[(args.modes[0], args.corners[0])]
    listed, also, counts, problems = select_nets(reference, liberty[args.corners[0]])
    failures += problems
    for key, nets in sessions.items():
        if set(nets) != set(reference):
            failures.append(f"session {key[0]} {key[1]} holds other nets than {args.modes[0]} {args.corners[0]}")

    # receiving kinds and their thresholds
    # A cell without an output, such as an antenna diode, passes no glitch on and is no receiver.
    kinds = set()
    no_output = collections.Counter()
    passive = set()
    for net in listed:
        for load in reference[net]["loads"]:
            if load["cell"] == "port":
                continue
            pins = liberty[args.corners[0]][load["cell"]]["pins"]
            if not any(data["direction"] == "output" for data in pins.values()):
                no_output[load["cell"]] += 1
                passive.add((load["cell"], split_pin(load["pin"])[1]))
                continue
            kinds.add((load["cell"], split_pin(load["pin"])[1]))
    measured = thresholds_for(kinds, liberty, args.corners, args)
    thresholds = collections.defaultdict(dict)
    for (cell, pin, corner), value in measured.items():
        thresholds[(cell, pin)][corner] = value
    for kind in passive:
        thresholds[kind] = {corner: math.inf for corner in args.corners}
    # The kit has no transistor netlist of the SRAM's clock input that the deck can use, so its clock
    # pins take the lowest margin measured on a register clock pin at the same corner.
    assumed = []
    clock_margin = {corner: min((value for (cell, pin), by_corner in thresholds.items()
                                 if liberty[corner][cell]["pins"][pin]["clock"] for value in [by_corner[corner]]),
                                default=None) for corner in args.corners}
    for cell, pin in sorted(kinds):
        if (cell, pin) in thresholds:
            continue
        if liberty[args.corners[0]][cell]["pins"][pin]["clock"] and None not in clock_margin.values():
            thresholds[(cell, pin)] = dict(clock_margin)
            assumed.append(f"{cell}/{pin}")
        else:
            failures.append(f"no transistor netlist for receiver {cell}/{pin}")

    print(f"noise bound of {len(listed)} nets, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")
    print()
    for (cell, pin), by_corner in sorted(thresholds.items()):
        if (cell, pin) in passive:
            continue
        note = " assumed" if f"{cell}/{pin}" in assumed else ""
        print(f"THRESHOLD {cell}/{pin} " + " ".join(f"{corner} {by_corner[corner]:.3f}" for corner in args.corners) + note)
    print()
    for name, (found, expected) in counts.items():
        print(f"COUNT {name}: {found} of {expected}")
    for cell, count in sorted(no_output.items()):
        print(f"NOT A RECEIVER {cell}: {count} pins on the nets, a cell without an output")
    print()

    results = []
    kept = {}
    for corner in args.corners:
        spef = args.spef.format(corner=corner)
        if not os.path.exists(spef):
            raise ParseError(f"parasitics {spef} missing")
        parasitics, missing = read_spef(spef, set(listed))
        for net in missing:
            failures.append(f"listed net {net} has no parasitics in {spef}")
        for net in sorted(listed):
            if net in missing:
                continue
            driver = reference[net]["driver"]
            root = next((node for node, name in parasitics[net]["pins"].items()
                         if driver and name == driver["pin"]), None)
            if root is None:
                failures.append(f"driver of {net} not found in {spef}")
                continue
            distances = path_resistance(parasitics[net], root)
            kept[(net, corner)] = (parasitics[net], root, distances)
            for mode in args.modes:
                nets = sessions[(mode, corner)]
                figures = bound(net, nets[net], parasitics[net], nets, liberty[corner], thresholds, corner, distances)
                results.append((listed[net], net, mode, corner, figures))

    reported = {(net, corner) for _, net, _, corner, _ in results}
    for net in sorted(listed):
        for corner in args.corners:
            if (net, corner) not in reported:
                failures.append(f"listed net {net} is missing from the report at {corner}")

    # one line a net and corner, at the mode with the highest ratio
    worst_mode = {}
    for net_class, net, mode, corner, figures in results:
        figures["ratio"] = figures["peak"] / figures["threshold"]
        key = (net, corner)
        if key not in worst_mode or figures["ratio"] > worst_mode[key][2]["ratio"]:
            worst_mode[key] = (net_class, mode, figures)
    header = ("class", "net", "corner", "worst_mode", "driver", "receivers", "coupling_pF", "switching_pF",
              "total_pF", "fastest_slew_ns", "share_V", "rate_V", "peak_V", "threshold_V", "ratio", "status")
    print("\t".join(header))
    worst = collections.defaultdict(dict)
    over = collections.defaultdict(dict)
    order = sorted(worst_mode, key=lambda key: (CLASSES.index(worst_mode[key][0]), key[0], args.corners.index(key[1])))
    for net, corner in order:
        net_class, mode, figures = worst_mode[(net, corner)]
        ratio = figures["ratio"]
        status = "ok" if ratio <= 1.0 else "OVER"
        if status == "OVER":
            over[net_class].setdefault(net, []).append(f"{mode} {corner} {ratio:.3f}")
        if corner not in worst[net_class] or ratio > worst[net_class][corner][0]:
            worst[net_class][corner] = (ratio, net, mode, figures)
        slew = f"{figures['slew']:.4f}" if figures["slew"] is not None else "-"
        rate = f"{figures['rate']:.4f}" if math.isfinite(figures["rate"]) else "-"
        print("\t".join([net_class, net, corner, mode, figures["driver"], figures["receivers"],
                         f"{figures['coupling']:.5f}", f"{figures['switching']:.5f}", f"{figures['total']:.5f}",
                         slew, f"{figures['share']:.4f}", rate, f"{figures['peak']:.4f}",
                         f"{figures['threshold']:.3f}", f"{ratio:.3f}", status]))
    print()

    # the largest aggressors of every net within 10% of its threshold
    for net, corner in order:
        net_class, mode, figures = worst_mode[(net, corner)]
        if figures["ratio"] > 0.9 and corner == max(args.corners, key=lambda other: worst_mode[(net, other)][2]["ratio"]):
            listing = ", ".join(f"{name} {value:.5f} pF {driver['cell']} "
                                f"{'held ' + driver['value'] if driver['value'] in ('0', '1') else 'slew %.4f ns' % driver['slew']}"
                                for name, value, driver in figures["aggressors"])
            print(f"AGGRESSORS {net} {mode} {corner}: {listing}")
    for net in sorted(also):
        print(f"ALSO {net} {listed[net]} is also {' '.join(sorted(also[net]))}")
    print()

    # the bound against a simulation of the worst nets of each class
    if args.verify:
        circuits = read_subcircuits(kit_paths()["cells"])
        with open(args.glitch_deck) as source:
            template = source.read()
        folder = os.path.join(args.noise_dir, "glitches")
        os.makedirs(folder, exist_ok=True)
        jobs = []
        for net_class in CLASSES:
            ranked = sorted(((figures["ratio"], net, corner, mode) for (net, corner), (other_class, mode, figures)
                             in worst_mode.items() if other_class == net_class), reverse=True)
            chosen = []
            for ratio, net, corner, mode in ranked:
                if net not in [item[1] for item in chosen]:
                    chosen.append((ratio, net, corner, mode))
                if len(chosen) == args.verify:
                    break
            for ratio, net, corner, mode in chosen:
                parasitics, root, distances = kept[(net, corner)]
                nets = sessions[(mode, corner)]
                for held in held_values(nets[net]["driver"]):
                    jobs.append((net_class, net, corner, mode, held, write_glitch_deck(
                        template, net, nets, parasitics, root, liberty[corner], circuits, corner, held, folder)))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            peaks = list(pool.map(simulate_glitch, [job[5] for job in jobs]))
        for (net_class, net, corner, mode, held, _), simulated in zip(jobs, peaks):
            figures = worst_mode[(net, corner)][2]
            verdict = "below" if simulated <= figures["peak"] else "ABOVE"
            print(f"SIMULATED {net_class} {net} {mode} {corner} held {held}: {simulated:.4f} V, bound {figures['peak']:.4f} V "
                  f"{verdict}, threshold {figures['threshold']:.3f} V")
            if verdict == "ABOVE":
                failures.append(f"{net} simulated glitch {simulated:.4f} V above its bound {figures['peak']:.4f} V at {corner}")
        print()

    for net_class in CLASSES:
        count = sum(1 for value in listed.values() if value == net_class)
        if not worst[net_class]:
            failures.append(f"class {net_class} has no net")
            continue
        figures_by_corner = " ".join(f"{corner} {worst[net_class][corner][0]:.3f}" for corner in args.corners)
        ratio, net, mode, corner, = max((value[0], value[1], value[2], corner) for corner, value in worst[net_class].items())
        print(f"SUMMARY {net_class} nets {count} worst ratio {figures_by_corner} (worst {net} {mode} {corner}) "
              f"over {len(over[net_class])}")
        for net, cases in sorted(over[net_class].items()):
            failures.append(f"{net} ({net_class}) peak over threshold: {', '.join(cases)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"noise bound: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("noise bound: FAIL")
        sys.exit(1)
