#!/usr/bin/env python3
"""Power of a finished layout by kind of cell and by unit, and its feedback-hold flops by enable."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque
from itertools import combinations
from random import Random

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("clk_core", "clk_pkt", "clk_ref", "clk_ring", "scan_clk")
TEST_CLOCK = "scan_clk"
CLOCK_MUX_NAME = r"(^|\.)mux_cell$"
SPARE_NAME = r"^spare_\d+_"
FEEDBACK_DEPTH = 3
ENABLE_LEVELS = 3
ENABLE_PAIR_LIMIT = 40
ENABLE_PATTERNS = 512
ENABLE_COVER = 0.5
GATE_FLOPS = 8
TEST_SIGNALS = ("test_scan_in", "test_scan_enable")
GROUP_SIZES = ((0, 7, "under 8"), (8, 15, "8 to 15"), (16, None, "16 or more"))
SIGNOFF_TOLERANCE_MW = 0.01

KINDS = [
    ("flop", "flip-flops"),
    ("gated_flop", "flip-flops behind a clock gate"),
    ("clock_tree", "clock tree (buffers, inverters, muxes)"),
    ("clock_gate", "clock gates"),
    ("data_buffer", "data buffers and delay cells"),
    ("logic", "other logic"),
    ("sram", "SRAMs"),
    ("spare", "spare cells"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("decap", "decap"),
    ("fill", "fill"),
]
PHYSICAL = {"antenna", "decap", "fill"}
FLOPS = {"flop", "gated_flop"}
CLOCK = {"clock_tree", "clock_gate"}

NO_UNIT = "(no unit: clock tree, repair, top level)"
NO_ENABLE = "(no enable net found)"
SPARE_UNIT = "(spare cells)"
PHYSICAL_UNIT = "(fill, decap, antenna)"


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n"]*)[ \t]*;?'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:"[^"]*"|[^)])*)\)\s*;?'
    r'|(?P<end>\}))', re.S)


def read_liberty_groups(path):
    with open(need(path)) as source:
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
            raise InputError(f"{path}: cannot parse Liberty near {text[position:position + 60]!r}")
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
                raise InputError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise InputError(f"{path}: unclosed group")
    return root


def bus_base(pin):
    return pin.split("[", 1)[0]


def read_cell(group):
    cell = {"name": group["name"], "pins": {}, "next_state": None, "sequential": False,
            "clock_gate": "clock_gating_integrated_cell" in group["attrs"], "memory": False, "test_pins": set()}
    for child in group["groups"]:
        if child["type"] in ("ff", "latch", "ff_bank", "latch_bank"):
            cell["sequential"] = True
            cell["next_state"] = child["attrs"].get("next_state") or child["attrs"].get("data_in")
        elif child["type"] == "memory":
            cell["memory"] = True
        elif child["type"] == "test_cell":
            for pin in child["groups"]:
                if pin["type"] == "pin" and pin["attrs"].get("signal_type") in TEST_SIGNALS:
                    cell["test_pins"].add(pin["name"])
        elif child["type"] in ("pin", "bus"):
            attrs = child["attrs"]
            cell["pins"][bus_base(child["name"])] = {
                "direction": attrs.get("direction", ""),
                "clock": attrs.get("clock", "") == "true" or attrs.get("clock_gate_clock_pin", "") == "true",
                "function": attrs.get("function", "").replace(" ", ""),
            }
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in read_liberty_groups(path)["groups"]:
            for group in library["groups"]:
                if group["type"] == "cell" and group["name"] not in cells:
                    cells[group["name"]] = read_cell(group)
    return cells


# Boolean functions of Liberty, for the buffers and the selects

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise InputError(f"cannot parse Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = either()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise InputError(f"cannot parse Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if index != len(tokens):
        raise InputError(f"cannot parse Liberty function {text!r}")
    return tree


def function_pins(node, found=None):
    found = set() if found is None else found
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


def has_xor(node):
    return node[0] == "xor" or any(isinstance(child, tuple) and has_xor(child) for child in node[1:])


# cell kinds from the Liberty

def describe_cell(cell):
    """Role of a library cell: memory, clock_gate, sequential, buffer, inverter, tie, physical, logic."""
    name = cell["name"]
    inputs = sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input")
    outputs = sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "output")
    description = {"inputs": inputs, "outputs": outputs, "trees": {}, "data_pins": [], "clock_pins": [],
                   "functions": {pin: cell["pins"][pin]["function"] for pin in outputs}}
    description["clock_pins"] = sorted(pin for pin, info in cell["pins"].items() if info["clock"])
    if cell["memory"] or name.startswith("RM_IHPSG13_"):
        description["role"] = "memory"
    elif cell["clock_gate"]:
        description["role"] = "clock_gate"
    elif cell["sequential"]:
        description["role"] = "sequential"
        if not description["clock_pins"]:
            raise InputError(f"cannot classify cell {name}: sequential without a clock pin")
        if cell["next_state"]:
            used = function_pins(parse_function(cell["next_state"]))
            description["data_pins"] = sorted(used - cell["test_pins"] - set(description["clock_pins"]))
    elif not outputs:
        lowered = name.lower()
        role = next((word for word in ("antenna", "decap", "fill", "tap") if word in lowered), None)
        if role is None:
            raise InputError(f"cannot classify cell {name}: no output and not fill, decap, tap or antenna")
        description["role"] = "fill" if role == "tap" else role
    else:
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if not function:
                raise InputError(f"cannot classify cell {name}: output {pin} has no function")
            description["trees"][pin] = parse_function(function)
        used = set().union(*(function_pins(tree) for tree in description["trees"].values()))
        if not used and not inputs:
            description["role"] = "tie"
        elif len(outputs) == 1 and len(inputs) == 1 and used == set(inputs):
            tree = description["trees"][outputs[0]]
            description["role"] = "buffer" if tree[0] == "pin" else "inverter"
        else:
            description["role"] = "logic"
            description["xor"] = any(has_xor(tree) for tree in description["trees"].values())
    return description


# netlist

VERILOG_TOKEN = re.compile(
    r"\s*(?:\\(?P<escaped>\S+)|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<mark>\S))")


class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.matches = VERILOG_TOKEN.finditer(text)
        self.current = None
        self.advance()

    def advance(self):
        match = next(self.matches, None)
        if match is None:
            self.current = (None, None, len(self.text))
            return
        kind = match.lastgroup
        self.current = ("name" if kind in ("escaped", "word") else kind, match.group(kind), match.start())

    def fail(self, message):
        line = self.text.count("\n", 0, self.current[2]) + 1
        raise InputError(f"{self.path}:{line}: {message} (at {self.current[1]!r})")

    def take(self, kind=None, value=None):
        token_kind, token_value, _ = self.current
        if (kind and token_kind != kind) or (value is not None and token_value != value):
            self.fail(f"expected {value or kind}")
        self.advance()
        return token_value

    def at(self, value):
        return self.current[1] == value


def read_range(tokens):
    if not tokens.at("["):
        return None
    tokens.take("mark", "[")
    high = int(tokens.take("number"))
    tokens.take("mark", ":")
    low = int(tokens.take("number"))
    tokens.take("mark", "]")
    return high, low


def bits_of(name, span):
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(tokens, ranges):
    """Bits of a connection, most significant first."""
    if tokens.at("{"):
        tokens.take("mark", "{")
        bits = read_expression(tokens, ranges)
        while tokens.at(","):
            tokens.take("mark", ",")
            bits += read_expression(tokens, ranges)
        tokens.take("mark", "}")
        return bits
    if tokens.current[0] == "number":
        value = tokens.take("number")
        if "'" not in value:
            tokens.fail("unsized constant")
        width = int(value.split("'")[0])
        return [f"const:{value}"] * width
    name = tokens.take("name")
    if tokens.at("["):
        tokens.take("mark", "[")
        high = int(tokens.take("number"))
        if tokens.at(":"):
            tokens.take("mark", ":")
            low = int(tokens.take("number"))
            tokens.take("mark", "]")
            return bits_of(name, (high, low))
        tokens.take("mark", "]")
        return [f"{name}[{high}]"]
    if name in ranges:
        return bits_of(name, ranges[name])
    return [name]


def read_netlist(path):
    with open(need(path)) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = Tokens(text, path)
    tokens.take("name", "module")
    top = tokens.take("name")
    while not tokens.at(";"):
        if tokens.current[0] is None:
            tokens.fail("unterminated module header")
        tokens.advance()
    tokens.take("mark", ";")

    ports = {}
    ranges = {}
    instances = {}
    while not tokens.at("endmodule"):
        kind, value, _ = tokens.current
        if kind is None:
            tokens.fail("no endmodule")
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            tokens.advance()
            span = read_range(tokens)
            while True:
                name = tokens.take("name")
                if span:
                    ranges[name] = span
                if value != "wire":
                    for bit in bits_of(name, span) if span else [name]:
                        ports[bit] = value
                if tokens.at(";"):
                    break
                tokens.take("mark", ",")
            tokens.take("mark", ";")
        elif kind == "name" and value == "assign":
            tokens.fail("assign statements are not read; write the netlist without them")
        elif kind == "name":
            cell = tokens.take("name")
            if tokens.at("#"):
                tokens.fail("parameters on an instance are not read")
            name = tokens.take("name")
            if name in instances:
                tokens.fail(f"instance {name} twice")
            tokens.take("mark", "(")
            pins = {}
            while not tokens.at(")"):
                tokens.take("mark", ".")
                pin = tokens.take("name")
                tokens.take("mark", "(")
                bits = [] if tokens.at(")") else read_expression(tokens, ranges)
                tokens.take("mark", ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens.at(","):
                    tokens.take("mark", ",")
            tokens.take("mark", ")")
            tokens.take("mark", ";")
            instances[name] = (cell, pins)
        else:
            tokens.fail("cannot parse statement")
    tokens.take("name", "endmodule")
    if tokens.current[0] is not None:
        tokens.fail("more than one module; the breakdown reads a flat netlist")
    return top, ports, instances


# sign-off table

def read_table(path):
    rows = {}
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != TABLE_HEADER:
            raise InputError(f"{path}:1: header {first} is not {TABLE_HEADER}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                raise InputError(f"{path}:{line}: cannot parse: {len(fields)} fields, "
                                 f"expected {len(TABLE_HEADER)}")
            try:
                numbers = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{line}: cannot parse: not a number in {fields[2:]}") from None
            if abs(sum(numbers[:3]) - numbers[3]) > 1e-9 + 1e-6 * abs(numbers[3]):
                raise InputError(f"{path}:{line}: total {numbers[3]} is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{line}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], numbers)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# connectivity

class Design:
    def __init__(self, ports, instances, cells):
        self.instances = instances
        self.describe = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell in sorted({cell for cell, _ in instances.values()}):
            if cell not in cells:
                raise InputError(f"cannot classify cell {cell}: not in the Liberty files")
            self.describe[cell] = describe_cell(cells[cell])
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell, pins) in instances.items():
            library = cells[cell]["pins"]
            for pin, net in pins.items():
                info = library.get(bus_base(pin))
                if info is None:
                    raise InputError(f"instance {name}: cell {cell} has no pin {pin}")
                if net.startswith("const:"):
                    continue
                if info["direction"] == "output":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers ({self.driver[net][0]} and {name})")
                    self.driver[net] = (name, pin)
                elif info["direction"] == "input":
                    self.loads[net].append((name, pin))

    def role(self, name):
        return self.describe[self.instances[name][0]]["role"]

    def output_net(self, name):
        outputs = self.describe[self.instances[name][0]]["outputs"]
        return self.instances[name][1].get(outputs[0]) if len(outputs) == 1 else None


def trace_clocks(design, clock_mux):
    """Clock nets with the ports that reach them and whether a gate lies between, the clock pins
    reached, and the loads that a clock meets outside the tree."""
    roots = defaultdict(set)
    gated = defaultdict(bool)
    sinks = {}
    strays = []
    for port in CLOCK_PORTS:
        if port not in design.driver:
            raise InputError(f"no clock port {port} in the netlist")
        queue = deque([(port, False)])
        seen = set()
        while queue:
            net, behind_gate = queue.popleft()
            if (net, behind_gate) in seen:
                continue
            seen.add((net, behind_gate))
            roots[net].add(port)
            gated[net] |= behind_gate
            for name, pin in design.loads.get(net, []):
                cell = design.instances[name][0]
                description = design.describe[cell]
                role = description["role"]
                onward = None
                if role in ("buffer", "inverter"):
                    onward = (design.output_net(name), behind_gate)
                elif role == "logic" and clock_mux.search(name) and pin in ("A0", "A1"):
                    onward = (design.output_net(name), behind_gate)
                elif role == "clock_gate" and pin in description["clock_pins"]:
                    onward = (gate_output(design, name), True)
                elif role in ("sequential", "memory") and pin in description["clock_pins"]:
                    sinks.setdefault(name, {})[pin] = net
                else:
                    strays.append((port, net, name, pin))
                if onward and onward[0]:
                    queue.append(onward)
    return roots, gated, sinks, strays


def gate_output(design, name):
    cell, pins = design.instances[name]
    outputs = design.describe[cell]["outputs"]
    if "GCLK" in outputs:
        return pins.get("GCLK")
    if len(outputs) == 1:
        return pins.get(outputs[0])
    raise InputError(f"cannot find the gated clock output of {name} ({cell})")


def domain_of(ports):
    functional = sorted(ports - {TEST_CLOCK})
    if functional:
        return "+".join(functional)
    return TEST_CLOCK if ports else "none"


def classify(design, roots, gated, clock_mux, spare):
    kinds = {}
    for name, (cell, pins) in design.instances.items():
        description = design.describe[cell]
        role = description["role"]
        if spare.search(name):
            kind = "spare"
        elif role == "memory":
            kind = "sram"
        elif role == "clock_gate":
            kind = "clock_gate"
        elif role == "sequential":
            clock_nets = [net for pin, net in pins.items() if pin in description["clock_pins"]]
            kind = "gated_flop" if any(gated.get(net) for net in clock_nets) else "flop"
        elif role in ("buffer", "inverter"):
            source = pins.get(description["inputs"][0])
            kind = "clock_tree" if source in roots else "data_buffer"
        elif role == "logic":
            output = design.output_net(name)
            kind = "clock_tree" if clock_mux.search(name) and output in roots else "logic"
        elif role in ("tie", "antenna", "decap", "fill"):
            kind = role
        else:
            raise InputError(f"cannot classify instance {name} ({cell})")
        kinds[name] = kind
    return kinds


def unit_of(name, kind):
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])
    if kind == "spare":
        return SPARE_UNIT
    if kind in PHYSICAL:
        return PHYSICAL_UNIT
    return NO_UNIT


# feedback-hold flops

def path_cell_allowed(design, name, through_xor):
    description = design.describe[design.instances[name][0]]
    if description["role"] in ("buffer", "inverter"):
        return True
    if description["role"] != "logic" or len(description["outputs"]) != 1:
        return False
    return through_xor or not description["xor"]


# A flop holds through feedback when its own output comes back to its data input through a few
# buffers, inverters and and-or selects. An XOR on the way is arithmetic (a counter's increment),
# not a select, so it ends the path unless asked otherwise.
def feedback_path(design, name, depth, through_xor):
    """Shortest path of cells from the flop's output to its own data input, as [(cell, input pin)]
    from the output side, or None."""
    cell, pins = design.instances[name]
    description = design.describe[cell]
    outputs = {pins[pin] for pin in description["outputs"] if pin in pins}
    for pin in description["data_pins"]:
        start = pins.get(pin)
        if start is None:
            continue
        if start in outputs:
            return []
        queue = deque([(start, [])])
        while queue:
            net, path = queue.popleft()
            if len(path) == depth or net not in design.driver:
                continue
            driver, _ = design.driver[net]
            if driver is None or not path_cell_allowed(design, driver, through_xor):
                continue
            driver_cell, driver_pins = design.instances[driver]
            for input_pin in design.describe[driver_cell]["inputs"]:
                source = driver_pins.get(input_pin)
                step = [(driver, input_pin)] + path
                if source in outputs:
                    return step
                if source is not None:
                    queue.append((source, step))
    return None


def unbuffered(design, net):
    """The net behind any chain of buffers and inverters that drives `net`."""
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        name, _ = design.driver[net]
        if name is None or design.role(name) not in ("buffer", "inverter"):
            break
        cell, pins = design.instances[name]
        net = pins.get(design.describe[cell]["inputs"][0])
    return net


def input_cone(design, start):
    """Levels of the nets in front of `start` (logic cells counted, buffers and inverters free) and
    the nets where the cone stops: ports, flops, and logic ENABLE_LEVELS deep."""

    def expands(net, level):
        driver = design.driver.get(net)
        name = driver[0] if driver else None
        if name is None or len(design.describe[design.instances[name][0]]["outputs"]) != 1:
            return False
        role = design.role(name)
        return role in ("buffer", "inverter") or (role == "logic" and level < ENABLE_LEVELS)

    levels = {start: 0}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        if not expands(net, levels[net]):
            continue
        name = design.driver[net][0]
        cell, pins = design.instances[name]
        free = design.role(name) in ("buffer", "inverter")
        for pin in design.describe[cell]["inputs"]:
            source = pins.get(pin)
            step = levels[net] + (0 if free else 1)
            if source is not None and (source not in levels or levels[source] > step):
                levels[source] = step
                if free:
                    queue.appendleft(source)
                else:
                    queue.append(source)
    return levels, {net for net, level in levels.items() if not expands(net, level)}


def evaluate_bits(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate_bits(node[1], values, mask)
    left, right = evaluate_bits(node[1], values, mask), evaluate_bits(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def simulate(design, nets, values, mask):
    """Values of `nets` as bit vectors, one bit a pattern, from the values given for the leaves."""
    values = dict(values)

    def value(net):
        if net not in values:
            name, pin = design.driver[net]
            cell, pins = design.instances[name]
            description = design.describe[cell]
            inputs = {input_pin: value(pins[input_pin]) if input_pin in pins else 0
                      for input_pin in description["inputs"]}
            values[net] = evaluate_bits(description["trees"][pin], inputs, mask)
        return values[net]

    for net in nets:
        value(net)
    return values


# The enable is found by value, not by shape: synthesis spreads a hold mux over several and-or
# cells, and the select of one of them is often data. We simulate the logic in front of the data
# input on random patterns, once with the flop at 0 and once at 1, which gives the patterns in
# which it holds whatever its value. A net of that logic is a candidate enable when one of its
# values implies a hold. Where no net alone does, pairs of nets are tried (a load and a clear
# that synthesis never joined in one net).
def hold_candidates(design, name):
    """Candidate enables as {net or "net,net": (share of the hold patterns covered, level)}."""
    cell, pins = design.instances[name]
    description = design.describe[cell]
    outputs = {pins[pin]: description["functions"].get(pin, "") in ("IQN", "!IQ", "IQ'")
               for pin in description["outputs"] if pin in pins}
    random = Random(name)
    mask = (1 << ENABLE_PATTERNS) - 1
    found = {}
    for data_pin in description["data_pins"]:
        start = pins.get(data_pin)
        if start is None or start in outputs:
            continue
        levels, leaves = input_cone(design, start)
        leaf_values = {net: random.getrandbits(ENABLE_PATTERNS) for net in sorted(leaves) if net not in outputs}
        low = simulate(design, levels, dict(leaf_values, **{net: mask if inverted else 0
                                                             for net, inverted in outputs.items()}), mask)
        high = simulate(design, levels, dict(leaf_values, **{net: 0 if inverted else mask
                                                              for net, inverted in outputs.items()}), mask)
        hold = ~low[start] & high[start] & mask
        if not hold:
            continue
        patterns = bin(hold).count("1")

        # nets that do not follow the flop's own value, named by their unbuffered source
        candidates = {}
        for net in levels:
            if net in outputs or low[net] != high[net]:
                continue
            source = unbuffered(design, net)
            if source in levels and low[source] in (low[net], mask ^ low[net]):
                net = source
            if net not in candidates or levels[net] < candidates[net][0]:
                candidates[net] = (levels[net], low[net])
        for net, (level, bits) in candidates.items():
            for value in (bits, mask ^ bits):
                if value and not value & ~hold:
                    covered = bin(value).count("1") / patterns
                    if covered > found.get(net, (0.0, 0))[0]:
                        found[net] = (covered, level)
        if found:
            continue
        ordered = sorted(candidates.items(), key=lambda item: (item[1][0], item[0]))[:ENABLE_PAIR_LIMIT]
        for (first, (first_level, first_bits)), (second, (second_level, second_bits)) in combinations(ordered, 2):
            for one in (first_bits, mask ^ first_bits):
                for two in (second_bits, mask ^ second_bits):
                    both = one & two
                    if both and not both & ~hold:
                        key = f"{first},{second}"
                        covered = bin(both).count("1") / patterns
                        if covered > found.get(key, (0.0, 0))[0]:
                            found[key] = (covered, first_level + second_level)
    return found


def choose_enables(candidates, group_of):
    """One enable a flop, among the candidates that cover at least ENABLE_COVER of its hold
    patterns. Of those shared by a gate's worth of flops in its unit and domain, the widest cover
    wins, so that a stream's own decode beats a strobe common to all streams. Without such, the
    most shared wins, so that a short counter takes its enable, not a carry of its own."""
    shared = defaultdict(int)
    for name, found in candidates.items():
        for net, (covered, _) in found.items():
            if covered >= ENABLE_COVER:
                shared[(group_of(name), net)] += 1
    chosen = {}
    for name, found in candidates.items():
        if not found:
            chosen[name] = NO_ENABLE
            continue
        good = {net: value for net, value in found.items() if value[0] >= ENABLE_COVER} or found
        count = {net: shared[(group_of(name), net)] for net in good}
        wide = [net for net in good if count[net] >= GATE_FLOPS]
        if wide:
            chosen[name] = min(wide, key=lambda net: (-good[net][0], -count[net], good[net][1], net))
        else:
            chosen[name] = min(good, key=lambda net: (-count[net], -good[net][0], good[net][1], net))
    return chosen


# report

def milliwatts(value):
    return value * 1e3


def mw(value, digits=3):
    return f"{round(value * 1e3, digits) + 0.0:.{digits}f}"


def write_tsv(path, header, rows, source):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/power_breakdown.py from {source}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def register_name(name):
    """Register of a flop instance: its path without the unit, bit index and synthesis suffix."""
    local = name.split(".", 1)[1] if "." in name else name
    return re.sub(r"\[\d+\]", "[*]", local.split("$", 1)[0]).removesuffix("[*]")


def register_list(members, shown=3):
    registers = sorted({register_name(name) for name in members})
    more = f" and {len(registers) - shown} more" if len(registers) > shown else ""
    return ", ".join(registers[:shown]) + more


def check_match(table, design):
    """Fail on an instance in one input and not the other, or with another cell; return the
    physical cells of the netlist that the table leaves out."""
    instances = design.instances
    absent = sorted(name for name in table if name not in instances)
    if absent:
        raise InputError(f"{len(absent)} instances of the table are not in the netlist, "
                         f"first {', '.join(absent[:5])}")
    unlisted = [name for name in instances if name not in table]
    unlisted_physical = [name for name in unlisted if design.role(name) in PHYSICAL]
    unlisted_logic = sorted(set(unlisted) - set(unlisted_physical))
    if unlisted_logic:
        raise InputError(f"{len(unlisted_logic)} instances of the netlist other than fill, decap, tap or antenna "
                         f"are not in the table, first {', '.join(unlisted_logic[:5])}")
    mismatched = sorted(name for name, (cell, _) in table.items() if instances[name][0] != cell)
    if mismatched:
        name = mismatched[0]
        raise InputError(f"{len(mismatched)} instances have another cell in the table than in the netlist, "
                         f"first {name} ({table[name][0]} against {instances[name][0]})")
    return unlisted_physical


def share(value, grand):
    return f"{100 * value / grand:.2f}"


def kind_rows(table, kinds, total):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, numbers) in table.items():
        entry = sums[kinds[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += numbers[index]
    rows = []
    for kind, label in KINDS:
        count, internal, switching, leakage, kind_total = sums.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([label, count, mw(internal), mw(switching), mw(leakage, 4), mw(kind_total),
                     share(kind_total, total[3])])
    rows.append(["total", len(table), mw(total[0]), mw(total[1]), mw(total[2], 4), mw(total[3]), "100.00"])
    return rows


def unit_rows(table, kinds, grand):
    sums = defaultdict(lambda: {"cells": 0, "flops": 0, "flop": 0.0, "clock": 0.0, "logic": 0.0, "sram": 0.0})
    for name, (_, numbers) in table.items():
        kind = kinds[name]
        entry = sums[unit_of(name, kind)]
        entry["cells"] += 1
        if kind in FLOPS:
            entry["flops"] += 1
        part = "flop" if kind in FLOPS else "clock" if kind in CLOCK else "sram" if kind == "sram" else "logic"
        entry[part] += numbers[3]
    rows = []
    for unit, entry in sums.items():
        unit_total = entry["flop"] + entry["clock"] + entry["logic"] + entry["sram"]
        rows.append([unit, entry["cells"], entry["flops"], mw(entry["flop"]), mw(entry["clock"]),
                     mw(entry["logic"]), mw(entry["sram"]), mw(unit_total), share(unit_total, grand)])
    return sorted(rows, key=lambda row: -float(row[7]))


def flop_domain(design, roots, name):
    cell, pins = design.instances[name]
    clock_nets = [pins.get(pin) for pin in design.describe[cell]["clock_pins"]]
    return domain_of(set().union(*(roots.get(net, set()) for net in clock_nets)))


def find_feedback(design, table, kinds, roots, flops, depth, through_xor):
    feedback = {}
    candidates = {}
    for name in flops:
        path = feedback_path(design, name, depth, through_xor)
        if path is None:
            continue
        feedback[name] = {
            "unit": unit_of(name, kinds[name]),
            "domain": flop_domain(design, roots, name),
            "gated": kinds[name] == "gated_flop",
            "depth": len(path),
            "power": table[name][1][3],
        }
        candidates[name] = hold_candidates(design, name)
    enables = choose_enables(candidates, lambda name: (feedback[name]["unit"], feedback[name]["domain"]))
    for name, enable in enables.items():
        feedback[name]["enable"] = enable
    return feedback


def feedback_rows(flops, feedback, group_of, table, kinds, grand):
    sums = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name in flops:
        power = table[name][1][3]
        entry = sums[group_of(name)]
        entry[0] += 1
        entry[1] += kinds[name] == "gated_flop"
        entry[3] += power
        if name in feedback:
            entry[2] += 1
            entry[4] += power
    rows = []
    for group, (count, gated, held, power, held_power) in sorted(sums.items(), key=lambda item: -item[1][4]):
        rows.append([group, count, gated, held, mw(power), mw(held_power), share(held_power, grand)])
    totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    rows.append(["total", totals[0], totals[1], totals[2], mw(totals[3]), mw(totals[4]), share(totals[4], grand)])
    return rows


def group_rows(feedback):
    groups = defaultdict(list)
    for name, entry in feedback.items():
        if entry["enable"] != NO_ENABLE:
            groups[(entry["unit"], entry["domain"], entry["enable"])].append(name)
    rows = []
    for (unit, domain, enable), members in groups.items():
        power = sum(feedback[name]["power"] for name in members)
        behind_gate = sum(feedback[name]["gated"] for name in members)
        rows.append([unit, domain, enable, len(members), behind_gate, power, register_list(members)])
    return sorted(rows, key=lambda row: (row[0], -row[3], row[2]))


def table_lines(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  " + "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                             for index, (value, width) in enumerate(zip(row, widths)))
            for row in [header] + rows]


KIND_HEADER = ["kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
UNIT_HEADER = ["unit", "cells", "flops", "flops_mw", "clock_mw", "logic_mw", "sram_mw", "total_mw", "share_pct"]
FEEDBACK_HEADER = ["flops", "gated_flops", "feedback_flops", "flops_mw", "feedback_mw", "feedback_share_pct"]
GROUP_HEADER = ["unit", "domain", "enable", "width", "gated", "power_mw", "registers"]
FLOP_HEADER = ["flop", "unit", "domain", "enable", "path_cells", "gated", "power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with every cell (repeat)")
    parser.add_argument("--signoff-report", help="the sign-off's report.json, whose power_mw the table must give")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--clock-mux", default=CLOCK_MUX_NAME, help="instance names of the clock muxes (regex)")
    parser.add_argument("--spare", default=SPARE_NAME, help="instance names of the spare cells (regex)")
    parser.add_argument("--depth", type=int, default=FEEDBACK_DEPTH, help="most cells on a feedback path")
    parser.add_argument("--through-xor", action="store_true", help="let a feedback path pass XOR cells")
    args = parser.parse_args()

    table = read_table(args.table)
    cells = read_liberty(args.liberty)
    top, ports, instances = read_netlist(args.netlist)
    design = Design(ports, instances, cells)
    unlisted_physical = check_match(table, design)
    clock_mux, spare = re.compile(args.clock_mux), re.compile(args.spare)
    roots, gated, sinks, strays = trace_clocks(design, clock_mux)
    kinds = classify(design, roots, gated, clock_mux, spare)
    total = [sum(numbers[index] for _, numbers in table.values()) for index in range(4)]
    grand = total[3]

    lines = [f"power breakdown of {top}: {len(table):,} instances in {args.table}, netlist {args.netlist}",
             f"total {milliwatts(grand):.2f} mW (internal {milliwatts(total[0]):.2f}, "
             f"switching {milliwatts(total[1]):.2f}, leakage {milliwatts(total[2]):.3f})"]
    if args.signoff_report:
        with open(need(args.signoff_report)) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            raise InputError(f"{args.signoff_report}: no power_mw figure")
        difference = milliwatts(grand) - figures["power_mw"]
        lines.append(f"sign-off power_mw {figures['power_mw']:.2f}, table total differs by {difference:+.4f} mW")
        if abs(difference) > SIGNOFF_TOLERANCE_MW:
            raise InputError(f"the table's total {milliwatts(grand):.3f} mW is not the sign-off's "
                             f"{figures['power_mw']:.3f} mW")
    else:
        lines.append("sign-off total not compared (no report given)")
    if unlisted_physical:
        lines.append(f"{len(unlisted_physical):,} fill, decap, tap or antenna instances of the netlist "
                     "are not in the table")
    lines.append(f"clock nets {len(roots):,}, clock pins reached {sum(len(pins) for pins in sinks.values()):,}, "
                 f"clock loads outside the tree {len(strays)}")
    for port, net, name, pin in strays[:10]:
        lines.append(f"  {port}: {net} reaches {name}/{pin} ({design.instances[name][0]})")

    by_kind = kind_rows(table, kinds, total)
    by_unit = unit_rows(table, kinds, grand)
    lines += ["", "by kind"] + table_lines(KIND_HEADER, by_kind)
    lines += ["", "by unit"] + table_lines(UNIT_HEADER, by_unit)

    # feedback-hold flops
    flops = sorted(name for name, kind in kinds.items() if kind in FLOPS)
    feedback = find_feedback(design, table, kinds, roots, flops, args.depth, args.through_xor)
    feedback_power = sum(entry["power"] for entry in feedback.values())
    feedback_by_unit = feedback_rows(flops, feedback, lambda name: unit_of(name, kinds[name]), table, kinds, grand)
    feedback_by_domain = feedback_rows(flops, feedback, lambda name: flop_domain(design, roots, name),
                                       table, kinds, grand)
    groups = group_rows(feedback)
    through = "buffers, inverters and any logic" if args.through_xor else "buffers, inverters and and-or selects"
    lines += ["", f"feedback-hold flops (output back to own data input within {args.depth} cells, through "
              f"{through}): {len(feedback):,} of {len(flops):,} flops, {milliwatts(feedback_power):.2f} mW "
              f"({100 * feedback_power / grand:.1f}% of the total)"]
    depths = defaultdict(int)
    for entry in feedback.values():
        depths[entry["depth"]] += 1
    lines.append("  by path length: " + ", ".join(f"{depth} cells {count:,}"
                                                  for depth, count in sorted(depths.items())))
    lines += ["by unit"] + table_lines(["unit"] + FEEDBACK_HEADER, feedback_by_unit)
    lines += ["by domain"] + table_lines(["domain"] + FEEDBACK_HEADER, feedback_by_domain)
    lines += ["", f"enable groups: {len(groups):,} (same unit, domain and enable net)"]
    for low, high, label in GROUP_SIZES:
        members = [row for row in groups if row[3] >= low and (high is None or row[3] <= high)]
        flop_count = sum(row[3] for row in members)
        power = milliwatts(sum(row[5] for row in members))
        lines.append(f"  {label:>10}: {len(members):5,} groups, {flop_count:6,} flops, {power:7.3f} mW")
    lone = [entry for entry in feedback.values() if entry["enable"] == NO_ENABLE]
    lines.append(f"  {len(lone):,} feedback flops ({milliwatts(sum(entry['power'] for entry in lone)):.3f} mW) "
                 f"have no net within {ENABLE_LEVELS} logic levels of their data input that implies a hold; "
                 "they are in no group")

    os.makedirs(args.out, exist_ok=True)
    source = f"{os.path.basename(args.table)} and {os.path.basename(args.netlist)}"
    group_table = [row[:5] + [mw(row[5], 4)] + row[6:] for row in groups]
    flops_rows = [[name, entry["unit"], entry["domain"], entry["enable"], entry["depth"], int(entry["gated"]),
                   mw(entry["power"], 5)] for name, entry in sorted(feedback.items())]
    for name, header, rows in (("power_by_kind", KIND_HEADER, by_kind), ("power_by_unit", UNIT_HEADER, by_unit),
                               ("feedback_by_unit", ["unit"] + FEEDBACK_HEADER, feedback_by_unit),
                               ("feedback_by_domain", ["domain"] + FEEDBACK_HEADER, feedback_by_domain),
                               ("feedback_groups", GROUP_HEADER, group_table),
                               ("feedback_flops", FLOP_HEADER, flops_rows)):
        write_tsv(os.path.join(args.out, f"{name}.tsv"), header, rows, source)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
