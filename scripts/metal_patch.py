#!/usr/bin/env python3
"""Reduce a full synthesis of changed RTL to a patch of spare cells on a routed layout."""

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import SpareError, read_lefs, read_table  # noqa: E402

SCAN_ENABLE = "scan_en"
TEST_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")
PREFIX = "spare_"
NET_PREFIX = "metal_eco_"

# Patterns come in segments, and every source takes its own bias in each
# segment, so that wide decodes and rare conditions are exercised.
SEGMENT_BITS = 256
SEGMENTS = 32
PATTERNS = SEGMENT_BITS * SEGMENTS
MASK = (1 << PATTERNS) - 1
BIASES = ("1/2", "1/2", "1/4", "3/4", "1/16", "15/16", "1/64", "63/64")

# A net matches by its signature only when each value occurs in at least
# this many patterns; nets that are nearly constant are rebuilt from their
# fan-in instead, and the own check repeats the simulation on fresh patterns.
RARE = 64

# A rare net may still match an old net that is proved equal to it over
# every value of their common sources, when these are few.
PROOF_SOURCES = 20
PROOF_NETS = 5000
PROOF_CANDIDATES = 8

PLACEMENT_ROUNDS = 4
REMAP_ROUNDS = 40

# Where several old nets share a signature, one whose cone holds a reset
# port is taken only when no other will do: the reset ports' paths through
# the synchronizer bypass are the slowest into the control unit.
RESET_PORTS = ("rst_n", "reg_rst_n")

# Rectification: a changed sink is rewritten as one gate after its old net,
# whose other input is a product of at most this many nets of the cones.
PRODUCT_NETS = 4
PRODUCT_STARTS = 40
PRODUCTS_KEPT = 6
OLD_FANIN_DEPTH = 6
SELECTION_ROUNDS = 4
FORMS = ("O & X", "O & !X", "O | X", "O | !X", "O ^ X", "S ? Y : O")

# Delay of each spare function at SS, in ps: at one load, and added per
# further load. Fitted to the metal ECO's own timing paths (NOR2xp33 at
# three loads 80, OR2x2 at one load 55) and scaled by drive for the rest.
GATE_DELAY = {
    "INV": (18, 6), "BUF": (30, 4), "NAND2": (30, 10), "NOR2": (45, 15), "AND2": (45, 3), "OR2": (50, 3),
    "NAND3": (40, 14), "NOR3": (60, 20), "AOI21": (45, 14), "OAI21": (40, 12), "AOI22": (50, 15),
    "OAI22": (50, 15), "XOR2": (55, 12),
}
WIRE_PS_PER_UM = 1.0
HOP_PS = 8.0
# Old drivers are mostly small cells sized for their own short loads, so a
# wire from an old net to a spare costs more.
OLD_WIRE_PS_PER_UM = 3.0
# Every pin that the patch adds to an old net slows that net's driver. Where
# the driver's master is in the Liberty files, the slowdown is its delay per
# fF at 40 ps input slew times the added pins and wire; ports and unknown
# masters take the flat figure.
LOAD_PS = 4.0
PIN_FF = 0.6
WIRE_FF_PER_UM = 0.13
UNPLACED_UM = 8.0
# A slowed net on the critical path of a leaf also slows the stage after it
# through its slew; fitted to u_control._0662_ and _0663_ in the metal ECO.
SLEW_SHARE = 0.4
SLACK_TARGET = 20.0
# An old driver whose new pins and wire would add more than this delay gets
# its new loads behind one spare buffer, to keep its slew under the limit;
# a NOR3xp33 driving a spare 37 um away reached 354 ps against 320 ps
DRIVE_GUARD_PS = 50.0
DRIVE_ROUNDS = 3
# Literals of a product must arrive this long before the sink's required
# time, less the target, to leave room for two gates and their wires.
PRODUCT_ROOM = 130.0
TIMING_FANIN_DEPTH = 10
CRITICAL_WEIGHT = 6.0


class PatchError(Exception):
    pass


# Liberty

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
LIBERTY_KEYS = {"direction", "function", "next_state", "clocked_on", "clear", "preset", "data_in", "enable",
                "clock_gating_integrated_cell"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.kind = None
        self.gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
        stack = []
        cell = None
        for line in lines:
            if "{" in line:
                match = LIBERTY_GROUP.match(line)
                if not match:
                    stack.append(("", ""))
                    continue
                group, argument = match.groups()
                name = argument.strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and group in ("ff", "latch"):
                    cell.kind = group
                    cell.state = {"vars": [item.strip() for item in name.split(",")]}
                elif cell is not None and group == "statetable":
                    cell.kind = cell.kind or "statetable"
                if "}" in line:
                    stack.pop()
                continue
            if "}" in line:
                for _ in range(line.count("}")):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
                continue
            if cell is None or ":" not in line:
                continue
            match = LIBERTY_ATTRIBUTE.match(line)
            if not match or match.group(1) not in LIBERTY_KEYS:
                continue
            attribute, value = match.group(1), match.group(2).strip('"').strip()
            kind, name = stack[-1]
            if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                if attribute == "direction":
                    cell.pins[name] = value
                elif attribute == "function":
                    cell.functions[name] = value
            elif kind in ("ff", "latch") and attribute in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable"):
                cell.state[attribute] = value
            elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.kind = "icg"
    for cell in cells.values():
        cell.pins = {pin: direction for pin, direction in cell.pins.items() if direction in ("input", "output")}
        cell.gate = cell.kind is None and bool(cell.outputs()) and all(pin in cell.functions for pin in cell.outputs())
    return cells


def read_drives(paths):
    """Delay per fF of load (ps/fF) of every cell, the worst arc at 40 ps
    input slew between 1.44 and 5.76 fF."""
    drives = {}
    table = re.compile(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                       r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            worst = None
            for slews, loads, values in table.findall(chunk):
                slews = [float(item) for item in slews.split(",")]
                loads = [float(item) for item in loads.split(",")]
                rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                if len(loads) < 2 or len(rows) != len(slews):
                    continue
                row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - 40.0))]
                low = min(range(len(loads)), key=lambda index: abs(loads[index] - 1.44))
                high = min(range(len(loads)), key=lambda index: abs(loads[index] - 5.76))
                if high <= low:
                    high = min(low + 1, len(loads) - 1)
                    low = high - 1
                slope = (row[high] - row[low]) / (loads[high] - loads[low])
                worst = slope if worst is None else max(worst, slope)
            if worst is not None:
                drives[name] = worst
    return drives


# Boolean expressions of Liberty, compiled for words of patterns

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("op", symbol))
    tokens = [token for token in tokens if token != ("op", "")]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == ("op", "!"):
            node = ("not", primary())
        elif token == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise PatchError(f"unbalanced expression '{text}'")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise PatchError(f"unread expression '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, primary())
            elif token is not None and (token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise PatchError(f"unread expression '{text}'")
    return tree


def expression_names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_names(child) for child in tree[1:]))


def compile_expression(text, names):
    """A function of the named words; ones are all-ones words of the mask given."""
    tree = parse_expression(text)
    arguments = {name: f"a{index}" for index, name in enumerate(names)}

    def code(node):
        if node[0] == "var":
            if node[1] not in arguments:
                raise PatchError(f"expression '{text}' names {node[1]}")
            return arguments[node[1]]
        if node[0] == "const":
            return "m" if node[1] else "0"
        if node[0] == "not":
            return f"(m ^ {code(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return f"({code(node[1])} {operator} {code(node[2])})"

    return eval(f"lambda m, {', '.join(arguments.values()) or '_=0'}: {code(tree)}")


class Model:
    """Simulation view of a library cell."""

    def __init__(self, cell):
        self.cell = cell
        self.outputs = {}
        self.inverting = False
        if cell.gate:
            for pin in cell.outputs():
                names = sorted(expression_names(parse_expression(cell.functions[pin])))
                self.outputs[pin] = (names, compile_expression(cell.functions[pin], names))
        elif cell.kind in ("ff", "latch"):
            state = cell.state
            data = state.get("next_state") or state.get("data_in")
            if not data:
                raise PatchError(f"{cell.name} has no next state")
            self.data_names = sorted(expression_names(parse_expression(data)))
            self.data = compile_expression(data, self.data_names)
            self.controls = [pin for key in ("clear", "preset") if key in state
                             for pin in sorted(expression_names(parse_expression(state[key])))]
            # The cell inverts when its data pin high stores a low state.
            probe = {name: (1 if name == data_pin(self.data_names) else 0) for name in self.data_names}
            self.inverting = self.data(1, *(probe[name] for name in self.data_names)) == 0
            for pin in cell.outputs():
                names = sorted(expression_names(parse_expression(cell.functions.get(pin, state["vars"][0]))))
                self.outputs[pin] = (names, compile_expression(cell.functions.get(pin, state["vars"][0]), names))

    def register_outputs(self, value, mask=MASK):
        """Output words of a register that holds value."""
        first = value ^ mask if self.inverting else value
        variables = dict(zip(self.cell.state["vars"], (first, first ^ mask)))
        return {pin: function(mask, *(variables[name] for name in names)) for pin, (names, function) in self.outputs.items()}

    def output_inverted(self, pin):
        return self.register_outputs(MASK)[pin] == 0


def data_pin(names):
    candidates = [name for name in names if name not in ("SE", "SI")]
    return candidates[0] if len(candidates) == 1 else None


# Verilog netlists (flat, as synthesis and the layout tool write them)

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ITEM = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*))\s*(?:\[(\d+)\])?\s*")


def database_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


def read_item(text):
    text = text.strip()
    if not text:
        return None
    if re.fullmatch(r"\d+'[bB][01]", text):
        return ("const", int(text[-1]))
    match = ITEM.fullmatch(text)
    if not match:
        raise PatchError(f"unread net '{text}'")
    escaped, plain, bit = match.groups()
    name = database_name(escaped, True) if escaped else plain
    return f"{name}[{bit}]" if bit is not None else name


def read_expression(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise PatchError(f"unread concatenation '{text[:60]}'")
        items = []
        current = ""
        for part in re.findall(r"\\\S+\s|[^,\\]+|,", text[1:-1]):
            if part == ",":
                items.append(current)
                current = ""
            else:
                current += part
        items.append(current)
        return [read_item(item) for item in items]
    return [read_item(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise PatchError(f"{path}: unread statement '{statement.strip()[:80]}'")
            master, name, connections = match.groups()
            name = database_name(name[1:].strip(), True) if name.startswith("\\") else name
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                items = read_expression(expression)
                if len(items) == 1:
                    if items[0] is not None:
                        pins[pin] = items[0]
                else:
                    for index, item in enumerate(reversed(items)):
                        if item is not None:
                            pins[f"{pin}[{index}]"] = item
            self.instances[name] = (master, pins)


def pin_direction(cell, pin):
    return cell.pins.get(pin) or cell.pins.get(pin.split("[")[0])


# The simulation graph of one netlist

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.models = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = []
        self.boxes = {}
        self.icgs = {}
        self.constants = {}
        for name, (master, pins) in netlist.instances.items():
            if not pins:
                continue
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f"{netlist.path}: {name} is a {master}, which no Liberty file holds")
            model = self.models.get(master) or self.models.setdefault(master, Model(cell))
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                direction = pin_direction(cell, pin)
                if direction == "output":
                    if net in self.drivers:
                        raise PatchError(f"{netlist.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            if cell.gate:
                self.gates.append(name)
                if all(not model.outputs[pin][0] for pin in model.outputs):
                    self.constants[name] = {pin: model.outputs[pin][1](1) for pin in model.outputs}
            elif cell.kind in ("ff", "latch"):
                self.registers[name] = model
            elif cell.kind == "icg":
                self.icgs[name] = model
            else:
                self.boxes[name] = model
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, ("PIN", port))
        self.order = self.sort_gates()

    def arrivals(self):
        """Gate levels from registers and ports to each net, and whether its
        cone holds a reset port."""
        info = {port: (port in RESET_PORTS, 0) for port, direction in self.netlist.ports.items() if direction == "input"}
        for name in self.order:
            pins = self.pins(name)
            for pin, (names, _) in self.models[self.master(name)].outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                inputs = [info.get(pins.get(other), (False, 0)) for other in names if isinstance(pins.get(other), str)]
                info[net] = (any(reset for reset, _ in inputs), 1 + max((level for _, level in inputs), default=0))
        return info

    def pins(self, name):
        return self.netlist.instances[name][1]

    def master(self, name):
        return self.netlist.instances[name][0]

    def sort_gates(self):
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in self.gates:
            cell = self.cells[self.master(name)]
            sources = set()
            for pin in cell.inputs():
                net = self.pins(name).get(pin)
                driver = self.drivers.get(net) if isinstance(net, str) else None
                if driver and driver[0] in self.netlist.instances and self.cells[self.master(driver[0])].gate:
                    sources.add(driver[0])
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if not waiting[user]:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = sorted(name for name, count in waiting.items() if count)[:3]
            raise PatchError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        return order

    def clock_port(self, name, pin="CLK"):
        """Clock port of a register pin through buffers, inverters and
        clock gates, and the clock gates passed."""
        net = self.pins(name).get(pin)
        gates = []
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates
            if driver[0] == "PIN":
                return driver[1], gates
            cell = self.cells[self.master(driver[0])]
            if cell.kind == "icg":
                gates.append(driver[0])
                net = self.pins(driver[0]).get("CLK")
            elif cell.gate and len(cell.inputs()) == 1:
                net = self.pins(driver[0]).get(cell.inputs()[0])
            else:
                return None, gates
        return None, gates

    def simulate(self, source, alias=None):
        """Words of every net; source(key) gives the word of a source."""
        alias = alias or {}
        values = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = 0 if port == SCAN_ENABLE else source(("port", port))
        for name, model in self.registers.items():
            words = model.register_outputs(source(("reg", alias.get(name, name))))
            for pin, net in self.pins(name).items():
                if pin in words:
                    values[net] = words[pin]
        for group in (self.icgs, self.boxes):
            for name, model in group.items():
                cell = model.cell
                for pin, net in self.pins(name).items():
                    if pin_direction(cell, pin) == "output":
                        values[net] = source(("out", name, pin))
        for name in self.order:
            pins = self.pins(name)
            model = self.models[self.master(name)]
            for pin, (names, function) in model.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                arguments = []
                for input_pin in names:
                    item = pins.get(input_pin)
                    arguments.append((MASK if item[1] else 0) if isinstance(item, tuple) else values.get(item, 0))
                values[net] = function(MASK, *arguments)
        return values

    def sink_words(self, values, alias=None):
        """Word of every sink: a register's next state, its set and reset,
        clock gate and macro inputs and the output ports."""
        alias = alias or {}
        sinks = {}

        def word(item):
            if item is None:
                return 0
            if isinstance(item, tuple):
                return MASK if item[1] else 0
            return values.get(item, 0)

        for name, model in self.registers.items():
            pins = self.pins(name)
            state = model.data(MASK, *(word(pins.get(pin)) for pin in model.data_names))
            key = alias.get(name, name)
            sinks[("reg", key, "next")] = state ^ MASK if model.inverting else state
            for pin in model.controls:
                sinks[("reg", key, pin)] = word(pins.get(pin))
        for group in (self.icgs, self.boxes):
            for name, model in group.items():
                for pin, net in self.pins(name).items():
                    if pin_direction(model.cell, pin) == "input" and pin != "CLK":
                        sinks[("in", name, pin)] = word(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not TEST_OUTPUTS.match(port):
                sinks[("port", port)] = word(port)
        return sinks


def pattern_source(seed):
    cache = {}

    def source(key):
        if key not in cache:
            generator = random.Random(f"{seed}/{'/'.join(map(str, key))}")
            word = 0
            for segment in range(SEGMENTS):
                bias = generator.choice(BIASES)
                bits = generator.getrandbits(SEGMENT_BITS)
                if bias != "1/2":
                    ones, total = (int(part) for part in bias.split("/"))
                    depth = {4: 2, 16: 4, 64: 6}[total]
                    for _ in range(depth - 1):
                        other = generator.getrandbits(SEGMENT_BITS)
                        bits = bits | other if ones > total // 2 else bits & other
                word |= bits << (segment * SEGMENT_BITS)
            cache[key] = word
        return cache[key]

    return source


def rare(word):
    ones = bin(word).count("1")
    return min(ones, PATTERNS - ones) < RARE


def read_arrivals(path):
    """Arrival and required time (ps) of each pin of the base layout."""
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3 or line.startswith("#"):
            continue
        pins[words[0]] = tuple(None if word == "-" else float(word) for word in words[1:])
    if not pins:
        raise PatchError(f"{path} holds no arrival times")
    return pins


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if values else None


# Layout

class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lefs([Path(path) for path in lef_paths])
        self.places = {}
        self.ports = {}
        scale = None
        section = None
        statement = ""
        with open(def_path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                    section = words[0]
                    statement = ""
                elif words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                elif section:
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        self.read_statement(section, statement.split(), scale)
                        statement = ""
        self.scale = scale

    def read_statement(self, section, words, scale):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        if place is None:
            return
        if section == "PINS":
            self.ports[words[1]] = place[:2]
            return
        name, master = words[1], words[2]
        width, height = self.masters[master]["size"] if master in self.masters else (0.0, 0.0)
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.places[name] = (place[0] + width / 2, place[1] + height / 2, master)

    def centre(self, name):
        place = self.places.get(name)
        return place[:2] if place else None


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


# Truth tables and their decomposition into AND and XOR nodes

def variable_word(index, count):
    """Word over all 2**count assignments that is the value of input index."""
    step = 1 << index
    word = ((1 << step) - 1) << step
    length = 2 * step
    while length < 1 << count:
        word |= word << length
        length *= 2
    return word


def cofactor(table, count, index, value):
    result = 0
    position = 0
    for assignment in range(1 << count):
        if (assignment >> index & 1) == value:
            result |= (table >> assignment & 1) << position
            position += 1
    return result


def depends(table, count, index):
    return cofactor(table, count, index, 0) != cofactor(table, count, index, 1)


class Graph:
    """AND and XOR nodes with inverted edges, hashed so that equal nodes are
    one; node 0 is the constant 0."""

    def __init__(self):
        self.nodes = [("const",)]
        self.table = {}
        self.decompositions = {}

    def leaf(self, key):
        return self.intern(("leaf", key))

    def intern(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]

    def conjunction(self, one, other):
        if one[0] == 0:
            return (0, 0) if not one[1] else other
        if other[0] == 0:
            return (0, 0) if not other[1] else one
        if one == other:
            return one
        if one[0] == other[0]:
            return (0, 0)
        first, second = sorted((one, other))
        return (self.intern(("and", first, second)), 0)

    def disjunction(self, one, other):
        node, inverted = self.conjunction((one[0], one[1] ^ 1), (other[0], other[1] ^ 1))
        return (node, inverted ^ 1)

    def exclusive(self, one, other):
        if one[0] == 0:
            return (other[0], other[1] ^ one[1])
        if other[0] == 0:
            return (one[0], one[1] ^ other[1])
        if one[0] == other[0]:
            return (0, one[1] ^ other[1])
        inverted = one[1] ^ other[1]
        first, second = sorted(((one[0], 0), (other[0], 0)))
        return (self.intern(("xor", first, second)), inverted)

    def function(self, table, edges):
        """Edge of the function table of the given input edges."""
        count = len(edges)
        full = (1 << (1 << count)) - 1
        table &= full
        keep = [index for index in range(count) if depends(table, count, index)]
        if len(keep) < count:
            for index in reversed(range(count)):
                if index not in keep:
                    table = cofactor(table, count, index, 0)
                    count -= 1
            edges = [edges[index] for index in keep]
        if count == 0:
            return (0, table & 1)
        if count == 1:
            return edges[0] if table == 0b10 else (edges[0][0], edges[0][1] ^ 1)
        split = self.split(table, count)
        if split:
            operator, first, first_table, second, second_table = split
            one = self.function(first_table, [edges[index] for index in first])
            other = self.function(second_table, [edges[index] for index in second])
            return {"and": self.conjunction, "or": self.disjunction, "xor": self.exclusive}[operator](one, other)

        # no disjoint split: Shannon expansion on the first input
        high = self.function(cofactor(table, count, 0, 1), edges[1:])
        low = self.function(cofactor(table, count, 0, 0), edges[1:])
        return self.disjunction(self.conjunction(edges[0], high), self.conjunction((edges[0][0], edges[0][1] ^ 1), low))

    def restrict(self, edge, values, memo=None):
        """Edge with the given leaf nodes set to constants."""
        memo = {} if memo is None else memo
        here, inverted = edge
        entry = self.nodes[here]
        if here in values:
            return (0, values[here] ^ inverted)
        if entry[0] in ("leaf", "const"):
            return edge
        if here not in memo:
            one = self.restrict(entry[1], values, memo)
            other = self.restrict(entry[2], values, memo)
            memo[here] = self.conjunction(one, other) if entry[0] == "and" else self.exclusive(one, other)
        result = memo[here]
        return (result[0], result[1] ^ inverted)

    def leaves_of(self, edge):
        seen = set()
        found = set()
        stack = [edge[0]]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            entry = self.nodes[node]
            if entry[0] == "leaf":
                found.add(node)
            elif entry[0] in ("and", "xor"):
                stack += [entry[1][0], entry[2][0]]
        return found

    def split(self, table, count):
        """Disjoint split f = g(S1) op h(S2), smallest S1 first."""
        key = (table, count)
        if key in self.decompositions:
            return self.decompositions[key]
        result = None
        for size in range(1, count // 2 + 1):
            for first in itertools.combinations(range(count), size):
                second = [index for index in range(count) if index not in first]
                rows = []
                for high in range(1 << size):
                    row = 0
                    for low in range(1 << len(second)):
                        assignment = 0
                        for position, index in enumerate(first):
                            assignment |= (high >> position & 1) << index
                        for position, index in enumerate(second):
                            assignment |= (low >> position & 1) << index
                        row |= (table >> assignment & 1) << low
                    rows.append(row)
                distinct = sorted(set(rows))
                if len(distinct) != 2:
                    continue
                ones = (1 << (1 << len(second))) - 1
                zero, other = distinct
                if zero == 0:
                    operator, kept = "and", other
                elif other == ones:
                    operator, kept = "or", zero
                elif zero ^ other == ones:
                    operator, kept = "xor", zero
                else:
                    continue
                selector = 0
                for high, row in enumerate(rows):
                    if row != kept:
                        selector |= 1 << high
                if operator == "and":
                    selector = sum(1 << high for high, row in enumerate(rows) if row == kept)
                result = (operator, list(first), selector, second, kept)
                break
            if result:
                break
        self.decompositions[key] = result
        return result


# Spare masters as patterns over a two-input AND

SLOT_WIDTH = {"L": 1, "S": 2, "F": 2}
PATTERNS_AND = [
    ("AND2", 0, (("L", 0), ("L", 0))),
    ("NAND2", 1, (("L", 0), ("L", 0))),
    ("NOR2", 0, (("L", 1), ("L", 1))),
    ("OR2", 1, (("L", 1), ("L", 1))),
    ("NAND3", 1, (("L", 0), ("F", 0))),
    ("NOR3", 0, (("L", 1), ("F", 1))),
    ("AOI21", 0, (("S", 0), ("L", 1))),
    ("OAI21", 1, (("S", 1), ("L", 0))),
    ("AOI22", 0, (("S", 0), ("S", 0))),
    ("OAI22", 1, (("S", 1), ("S", 1))),
]
FALLBACK = ("INV", "NAND2", "NOR2")


def pattern_table(inverted, slots):
    count = sum(SLOT_WIDTH[kind] for kind, _ in slots)
    words = [variable_word(index, count) for index in range(count)]
    full = (1 << (1 << count)) - 1
    result = full
    position = 0
    for kind, flip in slots:
        if kind == "L":
            term = words[position] ^ (full if flip else 0)
        else:
            term = (words[position] ^ (full if flip else 0)) & (words[position + 1] ^ (full if flip else 0))
            if kind == "S":
                term ^= full
        result &= term
        position += SLOT_WIDTH[kind]
    return result ^ (full if inverted else 0), count


def master_pins(model, table, count):
    """Input pins of a gate model in the order of the pattern's inputs, or None."""
    outputs = list(model.outputs)
    if len(outputs) != 1:
        return None
    names, function = model.outputs[outputs[0]]
    if len(names) != count:
        return None
    words = [variable_word(index, count) for index in range(count)]
    full = (1 << (1 << count)) - 1
    for order in itertools.permutations(range(count)):
        if function(full, *(words[order[index]] for index in range(count))) == table:
            pins = [None] * count
            for index, name in enumerate(names):
                pins[order[index]] = name
            return pins, outputs[0]
    return None


class Library:
    """The spare masters of the table, by pattern."""

    def __init__(self, table, cells):
        self.gates = {}
        masters = [master for mix in table["kinds"].values() for master in mix]
        models = {master: Model(cells[master]) for master in masters if master in cells}
        for master in masters:
            if master not in cells:
                raise PatchError(f"spare master {master} is in no Liberty file")
        shapes = [(name, inverted, slots) for name, inverted, slots in PATTERNS_AND]
        shapes += [("INV", None, None), ("BUF", None, None), ("XOR2", None, None)]
        for name, inverted, slots in shapes:
            if name == "INV":
                table, count = 0b01, 1
            elif name == "BUF":
                table, count = 0b10, 1
            elif name == "XOR2":
                table, count = 0b0110, 2
            else:
                table, count = pattern_table(inverted, slots)
            for master, model in models.items():
                if not model.cell.gate:
                    continue
                found = master_pins(model, table, count)
                if found:
                    self.gates[name] = (master, found[0], found[1])
                    break
        for name in FALLBACK:
            if name not in self.gates:
                raise PatchError(f"the spare table has no {name}")


# Mapping the new logic onto spare patterns

class Mapper:
    def __init__(self, graph, roots, library, available, banned):
        self.graph = graph
        self.library = library
        self.available = available
        self.banned = banned
        self.fanout = Counter()
        seen = set()
        stack = [edge[0] for edge in roots]
        for edge in roots:
            self.fanout[edge[0]] += 1
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            entry = graph.nodes[node]
            if entry[0] in ("and", "xor"):
                for child in entry[1:]:
                    self.fanout[child[0]] += 1
                    stack.append(child[0])
        self.best = {}
        for node in sorted(seen):
            self.solve(node)

    def provide(self, edge, flip):
        node, inverted = edge
        polarity = inverted ^ flip
        entry = self.graph.nodes[node]
        if entry[0] == "leaf":
            return 0 if self.available[entry[1]][polarity] else 1
        if entry[0] == "const":
            return 0 if polarity == 0 else 1
        if self.fanout[node] > 1:
            return self.best[node][polarity][0] - min(self.best[node][0][0], self.best[node][1][0])
        return self.best[node][polarity][0]

    def single_and(self, edge, inverted):
        entry = self.graph.nodes[edge[0]]
        return entry[0] == "and" and edge[1] == inverted and self.fanout[edge[0]] == 1

    def solve(self, node):
        entry = self.graph.nodes[node]
        if entry[0] in ("leaf", "const"):
            return
        direct = [(float("inf"), None), (float("inf"), None)]
        if entry[0] == "xor":
            if "XOR2" in self.library.gates and "XOR2" not in self.banned.get(node, ()):
                for flips in itertools.product((0, 1), repeat=2):
                    cost = 1 + self.provide(entry[1], flips[0]) + self.provide(entry[2], flips[1])
                    polarity = flips[0] ^ flips[1]
                    if cost < direct[polarity][0]:
                        direct[polarity] = (cost, ("XOR2", (entry[1], entry[2]), flips))
            else:
                # XOR2 from four NAND2
                for polarity in (0, 1):
                    cost = 4 + self.provide(entry[1], 0) + self.provide(entry[2], 0) + (polarity == 1)
                    direct[polarity] = (cost, ("XOR4", (entry[1], entry[2]), polarity))
        else:
            for name, inverted, slots in PATTERNS_AND:
                if name not in self.library.gates or name in self.banned.get(node, ()):
                    continue
                for children in ((entry[1], entry[2]), (entry[2], entry[1])):
                    cost = 1
                    for (kind, flip), child in zip(slots, children):
                        if kind == "L":
                            cost += self.provide(child, flip)
                        elif self.single_and(child, 1 if kind == "S" else 0):
                            grand = self.graph.nodes[child[0]]
                            cost += self.provide(grand[1], flip) + self.provide(grand[2], flip)
                        else:
                            cost = None
                            break
                    if cost is not None and cost < direct[inverted][0]:
                        direct[inverted] = (cost, (name, children, None))
        result = []
        for polarity in (0, 1):
            if direct[polarity][0] <= direct[1 - polarity][0] + 1:
                result.append(direct[polarity])
            else:
                result.append((direct[1 - polarity][0] + 1, ("INV", None, None)))
        self.best[node] = result


class Patch:
    """Gates of the patch as built from the mapped graph."""

    def __init__(self, graph, mapper):
        self.graph = graph
        self.mapper = mapper
        self.gates = []
        self.wires = {}

    def gate(self, kind, inputs, node=None, function=""):
        self.gates.append({"kind": kind, "inputs": inputs, "node": node, "function": function})
        return ("gate", len(self.gates) - 1)

    def edge(self, edge, flip=0):
        return self.wire(edge[0], edge[1] ^ flip)

    def wire(self, node, polarity):
        key = (node, polarity)
        if key in self.wires:
            return self.wires[key]
        entry = self.graph.nodes[node]
        if entry[0] == "const":
            if polarity:
                result = self.gate("INV", [("const", 0)], node)
            else:
                result = ("const", 0)
        elif entry[0] == "leaf":
            leaf = entry[1]
            if self.mapper.available[leaf][polarity]:
                result = ("leaf", leaf, polarity)
            else:
                result = self.gate("INV", [self.wire(node, 1 - polarity)], node)
        else:
            cost, (name, children, extra) = self.mapper.best[node][polarity]
            if name == "INV":
                result = self.gate("INV", [self.wire(node, 1 - polarity)], node)
            elif name == "XOR2":
                result = self.gate("XOR2", [self.edge(children[0], extra[0]), self.edge(children[1], extra[1])], node)
            elif name == "XOR4":
                one, other = self.edge(children[0]), self.edge(children[1])
                middle = self.gate("NAND2", [one, other], node)
                left = self.gate("NAND2", [one, middle], node)
                right = self.gate("NAND2", [other, middle], node)
                result = self.gate("NAND2", [left, right], node)
                if extra:
                    result = self.gate("INV", [result], node)
            else:
                slots = PATTERN_SLOTS[name]
                inputs = []
                for (kind, flip), child in zip(slots, children):
                    if kind == "L":
                        inputs.append(self.edge(child, flip))
                    else:
                        grand = self.graph.nodes[child[0]]
                        inputs += [self.edge(grand[1], flip), self.edge(grand[2], flip)]
                result = self.gate(name, inputs, node)
        self.wires[key] = result
        return result


PATTERN_SLOTS = {name: slots for name, _, slots in PATTERNS_AND}


# The patch

class Change:
    def __init__(self, args):
        self.args = args
        self.table = read_table(Path(args.table))
        self.cells = read_liberty(args.lib)
        self.drives = read_drives(args.lib) if args.arrivals else {}
        self.library = Library(self.table, self.cells)
        print(f"metal patch: {len(self.cells)} library cells read", flush=True)
        self.old = Design(Netlist(args.old), self.cells)
        self.new = Design(Netlist(args.new), self.cells)
        print(f"metal patch: {len(self.old.netlist.instances)} cells in {args.old}, "
              f"{len(self.new.netlist.instances)} in {args.new}", flush=True)
        self.layout = Layout(args.def_file, args.lef)
        self.timing = read_arrivals(args.arrivals) if args.arrivals else None
        self.target = args.slack_target
        self.shortfalls = []

    # timing of the base

    def net_arrival(self, net):
        driver = self.old.drivers.get(net)
        if self.timing is None or driver is None:
            return None
        pin = driver[1] if driver[0] == "PIN" else f"{driver[0]}/{driver[1]}"
        return (self.timing.get(pin) or (None, None))[0]

    def unit_timing(self, name):
        """Median arrival at the register outputs and median required time
        at the register inputs of the unit that a new register joins."""
        prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
        outputs = []
        required = []
        for other, model in self.old.registers.items():
            if not other.startswith(prefix) or other.startswith(PREFIX):
                continue
            for pin in model.outputs:
                arrival = (self.timing.get(f"{other}/{pin}") or (None, None))[0]
                if arrival is not None:
                    outputs.append(arrival)
            pin = data_pin(model.data_names)
            if pin:
                value = (self.timing.get(f"{other}/{pin}") or (None, None))[1]
                if value is not None:
                    required.append(value)
        return median(outputs), median(required)

    def required(self, key):
        if self.timing is None:
            return None
        if key[0] == "reg" and key[1] in self.new_registers:
            return self.new_registers[key[1]]["required"]
        if key[0] == "reg":
            pin = data_pin(self.old.registers[key[1]].data_names) if key[2] == "next" else key[2]
            return (self.timing.get(f"{key[1]}/{pin}") or (None, None))[1]
        if key[0] == "in":
            return (self.timing.get(f"{key[1]}/{key[2]}") or (None, None))[1]
        return None

    def leaf_arrival(self, leaf, polarity):
        if leaf[0] == "register":
            return self.new_registers[leaf[1]]["arrival"] or 0.0
        entry = self.leaves.get(leaf)
        choice = entry and (entry["pos"] if polarity == 0 else entry["neg"])
        if not choice:
            return 0.0
        return self.net_arrival(choice[0]) or 0.0

    def predict(self, patch, roots, places=None):
        """Predicted arrival (ps) at each root: (key, wire, where) with the
        gates at the given places, or, without places, with the Manhattan
        distance from each old net to the root and a fixed wire per gate."""
        fanout = Counter()
        added = Counter()
        loads = defaultdict(list)
        for index, gate in enumerate(patch.gates):
            for wire in gate["inputs"]:
                if wire and wire[0] in ("gate", "flop"):
                    fanout[wire[1]] += 1
                elif wire and wire[0] == "leaf":
                    added[(wire[1], wire[2])] += 1
                    self.add_load(loads, wire, places.get(index) if places else None)
        for _, wire, where in roots:
            if wire[0] in ("gate", "flop"):
                fanout[wire[1]] += 1
            elif wire[0] == "leaf":
                added[(wire[1], wire[2])] += 1
                self.add_load(loads, wire, where if places else None)
        slowed = {net: self.load_delay(net, points) for net, points in loads.items()}

        def source_place(wire):
            if wire[0] in ("gate", "flop"):
                return places.get(wire[1]) if places else None
            if wire[0] == "leaf" and wire[1][0] != "register":
                net = self.leaf_net(wire)
                return self.place_of_net(self.old, net[0]) if net else None
            return None

        def arrival(wire, point, memo, where):
            if wire is None or wire[0] == "const":
                return 0.0
            if wire[0] == "leaf":
                if wire[1][0] == "register":
                    return (self.new_registers[wire[1][1]]["arrival"] or 0.0) + WIRE_PS_PER_UM * self.hop(source_place(wire), point)
                net = self.leaf_net(wire)
                place = source_place(wire)
                base = self.leaf_arrival(wire[1], wire[2])
                if net and self.driver_drive(net[0]) is not None:
                    late = sum(slowed.get(other, 0.0) for other in self.critical_path(net[0]))
                    return base + slowed.get(net[0], 0.0) + (1.0 + SLEW_SHARE) * late
                base += LOAD_PS * added[(wire[1], wire[2])]
                if places is None:
                    return base + OLD_WIRE_PS_PER_UM * (distance(place, where) if place and where else 0.0)
                return base + OLD_WIRE_PS_PER_UM * self.hop(place, point)
            index = wire[1]
            gate = patch.gates[index]
            if index not in memo:
                if gate["kind"] == "FLOP":
                    memo[index] = self.new_registers[gate["register"]]["arrival"] or 0.0
                else:
                    here = places.get(index) if places else None
                    latest = max((arrival(item, here, memo, where) for item in gate["inputs"]), default=0.0)
                    base, step = GATE_DELAY.get(gate["kind"], (50, 15))
                    memo[index] = latest + base + step * max(fanout[index] - 1, 0) + (HOP_PS if places is None else 0.0)
            return memo[index] + (WIRE_PS_PER_UM * self.hop(places.get(index), point) if places else 0.0)

        shared = {}
        result = {}
        for key, wire, where in roots:
            result[key] = arrival(wire, where, shared if places else {}, where)
        return result

    @staticmethod
    def hop(one, other):
        return distance(one, other) if one and other else 0.0

    def add_load(self, loads, wire, point):
        net = self.leaf_net(wire)
        if net:
            loads[net[0]].append(point)

    def driver_drive(self, net):
        driver = self.old.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        return self.drives.get(self.old.master(driver[0]))

    def load_delay(self, net, points):
        """Delay (ps) that the pins and wires of the patch add to an old net's driver."""
        drive = self.driver_drive(net)
        if drive is None:
            return LOAD_PS * len(points)
        place = self.place_of_net(self.old, net)
        load = 0.0
        for point in points:
            far = distance(place, point) if place and point else UNPLACED_UM
            load += PIN_FF + WIRE_FF_PER_UM * far
        return drive * load

    def critical_path(self, net):
        """Old nets before this one on its latest path in the base, through
        gates only, up to the timing depth."""
        if not hasattr(self, "paths"):
            self.paths = {}
        if net in self.paths:
            return self.paths[net]
        path = []
        current = net
        for _ in range(TIMING_FANIN_DEPTH):
            driver = self.old.drivers.get(current)
            if driver is None or driver[0] == "PIN" or driver[0] not in self.old.netlist.instances:
                break
            cell = self.cells.get(self.old.master(driver[0]))
            if cell is None or not cell.gate:
                break
            timed = []
            for pin in cell.inputs():
                other = self.old.pins(driver[0]).get(pin)
                arrival = self.net_arrival(other) if isinstance(other, str) else None
                if arrival is not None:
                    timed.append((arrival, other))
            if not timed:
                break
            current = max(timed)[1]
            if current in path or current == net:
                break
            path.append(current)
        self.paths[net] = tuple(path)
        return self.paths[net]

    def slacks(self, arrivals):
        result = {}
        for key, arrival in arrivals.items():
            required = self.required(key)
            if required is not None:
                result[key] = required - arrival
        return result

    def shortfall(self, slacks):
        return round(sum(max(0.0, self.target - slack) for slack in slacks.values()), 1)

    # positions

    def place_of_net(self, design, net):
        driver = design.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return self.layout.ports.get(driver[1])
        return self.layout.centre(driver[0])

    # spares of the layout

    def read_spares(self):
        names = "|".join(sorted((re.escape(name) for name in self.table["regions"]), key=len, reverse=True))
        pattern = re.compile(rf"^{PREFIX}({names})_(\d+)_([^_]+)_(\d+)$")
        self.spares = {}
        busy = []
        for name, (master, pins) in self.old.netlist.instances.items():
            match = pattern.match(name)
            if not match:
                continue
            region, group = match.group(1), f"{match.group(1)}_{match.group(2)}"
            place = self.layout.centre(name)
            if place is None:
                raise PatchError(f"spare {name} is not placed in {self.args.def_file}")
            cell = self.cells[master]
            tie = f"{PREFIX}{group}_tie_lo"
            entry = {"master": master, "region": region, "group": group, "place": place, "tie": tie}
            if cell.kind == "ff":
                port, gated = self.old.clock_port(name)
                entry["clock"] = port
                if pins.get("D") != tie:
                    busy.append(name)
                    continue
            elif cell.gate and cell.inputs():
                if any(pins.get(pin) != tie for pin in cell.inputs()) or \
                        any(pins.get(pin) for pin in cell.outputs()):
                    busy.append(name)
                    continue
            else:
                continue
            self.spares[name] = entry
        if not self.spares:
            raise PatchError(f"no free spare cells in {self.args.old}")
        self.busy_spares = busy

    # sources and sinks

    def signatures(self, seed):
        source = pattern_source(seed)
        old_values = self.old.simulate(source)
        new_values = self.new.simulate(source)
        return old_values, new_values, self.old.sink_words(old_values), self.new.sink_words(new_values)

    def compare(self):
        self.old_values, self.new_values, old_sinks, new_sinks = self.signatures(self.args.seed)
        self.changed = []
        self.added = []
        for key, word in new_sinks.items():
            if key[0] == "reg" and key[1] not in self.old.registers:
                if key[2] == "next":
                    self.added.append(key[1])
                continue
            if key not in old_sinks:
                raise PatchError(f"sink {' '.join(key[1:])} of the new netlist is not in the old one")
            if old_sinks[key] != word:
                self.changed.append(key)
        self.removed = sorted(name for name in self.old.registers
                              if name not in self.new.registers and not name.startswith(PREFIX)
                              and not name.startswith("scan_lockup_"))
        self.changed.sort()
        self.added.sort()

        # old nets by signature, either polarity, clock nets and spare ties left out
        clock_words = set()
        for name in self.old.registers:
            port, _ = self.old.clock_port(name)
            if port:
                clock_words.add(self.canonical(self.old_values[port])[0])
        self.index = defaultdict(list)
        for net, word in self.old_values.items():
            driver = self.old.drivers.get(net)
            if driver is None or driver[0].startswith(PREFIX) or rare(word):
                continue
            key, polarity = self.canonical(word)
            if key in clock_words:
                continue
            self.index[key].append((net, polarity))
        self.arrival = self.old.arrivals()
        self.proofs = []
        self.rewrite_proofs = []

    def rank(self, net, far):
        """Order of old nets of one signature: near enough, earliest where
        the base's arrivals are known, else free of the reset ports, fewest
        levels, nearest."""
        reset, level = self.arrival.get(net, (False, 0))
        if self.timing is not None:
            arrival = self.net_arrival(net)
            return (far > self.table["limit"], arrival is None, (arrival or 0.0) + WIRE_PS_PER_UM * far, reset, level, far)
        return (far > self.table["limit"], reset, level, far)

    @staticmethod
    def canonical(word):
        return (word ^ MASK, 1) if word & 1 else (word, 0)

    # the cone of each changed sink

    def sink_net(self, key):
        """Net of a sink in the new netlist and the place of its cell in the old one."""
        if key[0] == "reg":
            name = key[1]
            model = self.new.registers[name]
            pin = data_pin(model.data_names) if key[2] == "next" else key[2]
            return self.new.pins(name).get(pin), pin
        if key[0] == "in":
            return self.new.pins(key[1]).get(key[2]), key[2]
        return key[1], None

    def cut(self):
        self.graph = Graph()
        self.leaves = {}
        self.available = {}
        self.memo = {}
        self.roots = []
        self.new_registers = {}
        for name in self.added:
            model = self.new.registers[name]
            clock, gates = self.new.clock_port(name)
            controls = [pin for pin in model.controls if not self.is_inactive(name, pin)]
            if controls:
                raise PatchError(f"new register {name} uses {', '.join(controls)}, and no spare flop takes a set or reset")
            if clock is None:
                raise PatchError(f"new register {name} has no clock port")
            self.new_registers[name] = {"clock": clock, "gates": gates, "master": self.new.master(name)}
            if self.timing is not None:
                arrival, required = self.unit_timing(name)
                self.new_registers[name].update(arrival=arrival, required=required)

        for key in self.changed + [("reg", name, "next") for name in self.added]:
            net, pin = self.sink_net(key)
            if key[0] == "reg" and key[1] in self.added:
                where = self.unit_centre(key[1])
            elif key[0] == "port":
                where = self.layout.ports.get(key[1])
            else:
                where = self.layout.centre(key[1])
            self.where = where
            if net is None:
                raise PatchError(f"sink {' '.join(key[1:])} is open in the new netlist")
            edge = self.walk(net) if isinstance(net, str) else (0, net[1])
            if key[0] == "reg" and key[1] in self.new_registers and self.new_registers[key[1]]["gates"]:
                edge = self.hold_path(key[1], edge)
            self.roots.append((key, pin, edge, where))

    def unit_centre(self, name):
        """Centre of the old registers of the unit that a new register joins."""
        prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
        points = [self.layout.centre(other) for other in self.old.registers
                  if other.startswith(prefix) and not other.startswith(PREFIX)]
        points = [point for point in points if point]
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def is_inactive(self, name, pin):
        item = self.new.pins(name).get(pin)
        word = MASK if isinstance(item, tuple) and item[1] else self.new_values.get(item, 0) if isinstance(item, str) else 0
        model = self.new.registers[name]
        state = model.cell.state
        for attribute in ("clear", "preset"):
            if attribute in state and pin in expression_names(parse_expression(state[attribute])):
                names = sorted(expression_names(parse_expression(state[attribute])))
                active = compile_expression(state[attribute], names)(MASK, *(word if other == pin else 0 for other in names))
                return active == 0
        return False

    def hold_path(self, name, edge):
        """Next state of a register behind clock gates, on the ungated spare
        flop: the gates' enables select the new value or its own."""
        enable = (0, 1)
        for gate in self.new_registers[name]["gates"]:
            for pin in ("ENA", "E"):
                net = self.new.pins(gate).get(pin)
                if isinstance(net, str):
                    enable = self.graph.conjunction(enable, self.walk(net))
                    break
            else:
                raise PatchError(f"clock gate {gate} in front of new register {name} has no enable pin")
        state = self.register_leaf(name, self.new.registers[name].output_inverted(self.register_pin(name)))
        return self.graph.disjunction(self.graph.conjunction(enable, edge),
                                      self.graph.conjunction((enable[0], enable[1] ^ 1), state))

    def register_pin(self, name):
        model = self.new.registers[name]
        return sorted(model.outputs)[0]

    def register_leaf(self, name, inverted_output):
        """Edge of a new register's state r (its flop's QN is the complement)."""
        key = ("register", name)
        if key not in self.available:
            self.available[key] = (1, 0)
        node = self.graph.leaf(key)
        return (node, 1)

    def walk(self, net):
        if net in self.memo:
            return self.memo[net]
        word = self.new_values.get(net, 0)
        driver = self.new.drivers.get(net)
        edge = None
        if not rare(word):
            edge = self.old_leaf(word)
        else:
            edge = self.proved_leaf(net)
        if edge is None and driver is not None:
            name, pin = driver
            if name == "PIN":
                if net in self.old_values:
                    edge = self.named_leaf(net, 0)
            elif name in self.new.registers:
                if name in self.new.registers and name in self.added:
                    model = self.new.registers[name]
                    state = self.register_leaf(name, model.output_inverted(pin))
                    edge = (state[0], state[1] ^ (1 if model.output_inverted(pin) else 0))
                elif name in self.old.registers:
                    edge = self.old_register_leaf(name, pin)
            elif name in self.new.boxes or name in self.new.icgs:
                old_net = self.old.pins(name).get(pin) if name in self.old.netlist.instances else None
                if old_net:
                    edge = self.named_leaf(old_net, 0)
            elif name in self.new.constants:
                edge = (0, self.new.constants[name][pin])
            else:
                edge = self.gate_edge(name, pin)
        if edge is None:
            raise PatchError(f"net {net} of the new netlist has no counterpart in the old one")
        self.memo[net] = edge
        return edge

    def old_register_leaf(self, name, pin):
        new_model = self.new.registers[name]
        old_model = self.old.registers[name]
        want = new_model.output_inverted(pin)
        for old_pin, net in self.old.pins(name).items():
            if old_pin in old_model.outputs and net:
                return self.named_leaf(net, int(old_model.output_inverted(old_pin) != want))
        raise PatchError(f"register {name} drives nothing in the old netlist")

    def named_leaf(self, net, inverted):
        key = ("net", net)
        if key not in self.leaves:
            self.leaves[key] = {"pos": (net, 0), "neg": None}
            self.available[key] = (1, 0)
        return (self.graph.leaf(key), inverted)

    def old_leaf(self, word):
        key, polarity = self.canonical(word)
        candidates = self.index.get(key)
        if not candidates:
            return None
        best = [None, None]
        for net, net_polarity in candidates:
            place = self.place_of_net(self.old, net)
            far = distance(place, self.where) if place and self.where else 0.0
            slot = net_polarity ^ polarity
            rank = self.rank(net, far)
            if best[slot] is None or rank < best[slot][2]:
                best[slot] = (net, far, rank)
        best = [choice[:2] if choice else None for choice in best]
        leaf = ("class", key, polarity)
        if leaf not in self.leaves:
            self.leaves[leaf] = {"pos": best[0], "neg": best[1]}
            self.available[leaf] = (int(best[0] is not None), int(best[1] is not None))
        return (self.graph.leaf(leaf), 0)

    def proved_leaf(self, net):
        """Leaf of a rare net: old nets that agree with it on patterns drawn
        from both of its values, and are then proved equal over every value
        of their sources."""
        new_cone = cone(self.new, net)
        if new_cone is None:
            return None
        variables = sorted(set(new_cone.values()))
        if len(variables) > PROOF_SOURCES:
            return None
        truth = exhaustive(self.new, net, new_cone, variables)
        count = 1 << len(variables)
        onset = [assignment for assignment in range(count) if truth >> assignment & 1]
        if not onset or len(onset) == count:
            return None
        offset = [assignment for assignment in range(count) if not truth >> assignment & 1]
        generator = random.Random(f"{self.args.seed}/proof/{net}")
        samples = [generator.choice(onset) for _ in range(PATTERNS // 2)] + \
                  [generator.choice(offset) for _ in range(PATTERNS // 2)]
        drawn = {variable: int("".join("1" if sample >> index & 1 else "0" for sample in reversed(samples)), 2)
                 for index, variable in enumerate(variables)}
        random_source = pattern_source(f"{self.args.seed}/proof/{net}")
        values = self.old.simulate(lambda key: drawn[key] if key in drawn else random_source(key))
        target = (1 << (PATTERNS // 2)) - 1
        candidates = []
        for old_net, word in values.items():
            if word not in (target, target ^ MASK):
                continue
            driver = self.old.drivers.get(old_net)
            if driver is None or driver[0].startswith(PREFIX):
                continue
            place = self.place_of_net(self.old, old_net)
            far = distance(place, self.where) if place and self.where else 0.0
            candidates.append((self.rank(old_net, far), far, old_net, int(word != target)))
        candidates.sort()
        best = [None, None]
        tried = 0
        for _, far, old_net, inverted in candidates:
            if best[inverted] is not None or tried >= PROOF_CANDIDATES:
                continue
            tried += 1
            old_cone = cone(self.old, old_net)
            if old_cone is None:
                continue
            union = sorted(set(new_cone.values()) | set(old_cone.values()))
            if len(union) > PROOF_SOURCES:
                continue
            one = exhaustive(self.new, net, new_cone, union)
            other = exhaustive(self.old, old_net, old_cone, union)
            full = (1 << (1 << len(union))) - 1
            if one == (other ^ full if inverted else other):
                best[inverted] = (old_net, far)
                self.proofs.append((net, old_net, inverted, len(union)))
        if best == [None, None]:
            self.proofs.append((net, None, None, len(variables)))
            return None
        leaf = ("proved", net)
        self.leaves[leaf] = {"pos": best[0], "neg": best[1]}
        self.available[leaf] = (int(best[0] is not None), int(best[1] is not None))
        return (self.graph.leaf(leaf), 0)

    def gate_edge(self, name, pin):
        master = self.new.master(name)
        model = self.new.models[master]
        names, function = model.outputs[pin]
        pins = self.new.pins(name)
        edges = []
        for input_pin in names:
            item = pins.get(input_pin)
            if item is None or isinstance(item, tuple):
                edges.append((0, item[1] if item else 0))
            else:
                edges.append(self.walk(item))
        count = len(edges)
        full = (1 << (1 << count)) - 1
        table = function(full, *(variable_word(index, count) for index in range(count)))
        return self.graph.function(table, edges)

    # late selects of new registers

    def balance_registers(self):
        """Rebuild the next state of a new register as a 2:1 select on its
        latest old net where that is predicted to arrive earlier, so that the
        late net meets the flop through one or two gates."""
        self.balanced = []
        roots = []
        for key, pin, edge, where in self.roots:
            if key[0] == "reg" and key[1] in self.new_registers:
                edge = self.balance(key, edge, where)
            roots.append((key, pin, edge, where))
        self.roots = roots

    def balance(self, key, edge, where):
        def timed(candidate):
            mapper = Mapper(self.graph, [candidate], self.library, self.available, {})
            patch = Patch(self.graph, mapper)
            wire = patch.edge(candidate)
            return self.predict(patch, [(key, wire, where)])[key], len(patch.gates)

        leaves = []
        for node in self.graph.leaves_of(edge):
            leaf = self.graph.nodes[node][1]
            if leaf[0] == "register":
                continue
            arrival = max(self.leaf_arrival(leaf, polarity) for polarity in (0, 1) if self.available[leaf][polarity])
            leaves.append((arrival, node, leaf))
        if not leaves:
            return edge
        _, node, leaf = max(leaves)
        graph = self.graph

        # Leaves of other kinds can stand for the same old net, either way up.
        def nets(item):
            entry = self.leaves.get(item) or {}
            return {(choice[0], polarity) for polarity, choice in enumerate((entry.get("pos"), entry.get("neg"))) if choice}

        mine = nets(leaf)
        same = {node: 0}
        for _, other, other_leaf in leaves:
            theirs = nets(other_leaf)
            if other == node or not theirs:
                continue
            if mine & theirs:
                same[other] = 0
            elif mine & {(net, polarity ^ 1) for net, polarity in theirs}:
                same[other] = 1
        high = graph.restrict(edge, {other: 1 ^ flip for other, flip in same.items()})
        low = graph.restrict(edge, {other: flip for other, flip in same.items()})
        select = (node, 0)
        balanced = graph.disjunction(graph.conjunction(select, high), graph.conjunction((node, 1), low))
        before, after = timed(edge), timed(balanced)
        if after[0] < before[0]:
            net = (self.leaves[leaf]["pos"] or self.leaves[leaf]["neg"])[0]
            self.balanced.append((key, net, before, after))
            return balanced
        return edge

    # rectification of the changed sinks

    def rectify(self):
        """Rewrite each changed sink, where it can, as one gate after its old
        net, and keep the rewrites that map to the fewest spares."""
        self.rewrites = {}
        pool = self.literal_pool()
        sinks = {}
        for key, pin, edge, where in self.roots:
            if key in self.changed:
                sink = self.sink_forms(key, pin, where, pool)
                if sink:
                    sinks[key] = sink
        shared = [product for sink in sinks.values() for *_, products in sink["forms"] for product in products]
        options = {key: self.rewrite_options(key, sink, pool, shared) for key, sink in sinks.items()}
        choice = self.select(options)
        roots = []
        for key, pin, edge, where in self.roots:
            if choice.get(key) is not None:
                option = options[key][choice[key]]
                self.rewrites[key] = option
                edge = option["edge"]
            roots.append((key, pin, edge, where))
        self.roots = roots

    def old_fanin(self, net, depth):
        nets = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = self.old.drivers.get(item)
                if driver is None or driver[0] == "PIN" or driver[0] not in self.old.netlist.instances:
                    continue
                cell = self.cells[self.old.master(driver[0])]
                if not cell.gate:
                    continue
                for pin in cell.inputs():
                    other = self.old.pins(driver[0]).get(pin)
                    if isinstance(other, str) and other not in nets:
                        nets.add(other)
                        following.append(other)
            frontier = following
        return nets

    def literal_pool(self):
        """Nets that a rewrite may use, one per signature: the new nets of
        the walked cones and the old nets near each changed sink's old net."""
        entries = []
        for net, edge in self.memo.items():
            entries.append((self.new_values.get(net, 0), edge, ("new", net)))
        for key, pin, _, where in self.roots:
            if key not in self.changed:
                continue
            old_net = self.old_sink_net(key, pin)
            if old_net is None:
                continue
            self.where = where
            depth = TIMING_FANIN_DEPTH if self.timing is not None else OLD_FANIN_DEPTH
            for net in sorted(self.old_fanin(old_net, depth)):
                driver = self.old.drivers.get(net)
                if net not in self.old_values or driver is None or driver[0].startswith(PREFIX):
                    continue
                word = self.old_values[net]
                edge = None if rare(word) else self.old_leaf(word)
                entries.append((word, edge or self.named_leaf(net, 0), ("old", net)))
        pool = {}
        for word, edge, origin in entries:
            if word in (0, MASK):
                continue
            for polarity in (0, 1):
                literal = {"word": word ^ (MASK if polarity else 0), "edge": (edge[0], edge[1] ^ polarity),
                           "origin": origin, "inverted": polarity}
                literal["cost"] = self.edge_cost([literal["edge"]])
                literal["arrival"] = self.edge_arrival(literal["edge"]) if self.timing is not None else 0.0
                known = pool.get(literal["word"])
                if known is None or (literal["cost"], literal["arrival"], literal["origin"][0] == "new") < \
                        (known["cost"], known["arrival"], known["origin"][0] == "new"):
                    pool[literal["word"]] = literal
        return list(pool.values())

    def old_sink_net(self, key, pin):
        try:
            instance, old_pin = self.sink_pin(key, pin)
        except PatchError:
            return None
        net = self.old.pins(instance).get(old_pin) if instance in self.old.netlist.instances else None
        return net if isinstance(net, str) and net in self.old_values else None

    def edge_arrival(self, edge):
        mapper = Mapper(self.graph, [edge], self.library, self.available, {})
        patch = Patch(self.graph, mapper)
        wire = patch.edge(edge)
        return self.predict(patch, [("edge", wire, None)])["edge"]

    def edge_cost(self, edges):
        mapper = Mapper(self.graph, edges, self.library, self.available, {})
        patch = Patch(self.graph, mapper)
        for edge in edges:
            patch.edge(edge)
        return len(patch.gates)

    def products(self, need, forbid, pool, latest=None):
        """Products of pool nets that are one wherever need is and zero
        wherever forbid is, cheapest first; with a latest arrival, also the
        cheapest of the literals that arrive by then."""
        if latest is None:
            return self.cover(need, forbid, pool)
        early = [literal for literal in pool if literal["arrival"] <= latest]
        found = self.cover(need, forbid, early)
        signatures = {frozenset(id(literal) for literal in product["literals"]) for product in found}
        return found + [product for product in self.cover(need, forbid, pool)
                        if frozenset(id(literal) for literal in product["literals"]) not in signatures]

    def cover(self, need, forbid, pool):
        if not forbid:
            return []
        usable = [literal for literal in pool if literal["word"] & need == need and literal["word"] & forbid]
        usable.sort(key=lambda literal: (literal["cost"], -(forbid & ~literal["word"]).bit_count()))
        found = {}
        for first in usable[:PRODUCT_STARTS]:
            chosen = [first]
            left = forbid & first["word"]
            while left and len(chosen) < PRODUCT_NETS:
                best = max(usable, key=lambda literal: (left & ~literal["word"]).bit_count() / (literal["cost"] + 1))
                if not left & ~best["word"]:
                    break
                chosen.append(best)
                left &= best["word"]
            if left:
                continue
            for literal in list(chosen):
                others = [other for other in chosen if other is not literal]
                word = MASK
                for other in others:
                    word &= other["word"]
                if others and not word & forbid:
                    chosen = others
            word = MASK
            for literal in chosen:
                word &= literal["word"]
            signature = frozenset(id(literal) for literal in chosen)
            estimate = sum(literal["cost"] for literal in chosen) + len(chosen) - 1
            if signature not in found or estimate < found[signature]["estimate"]:
                found[signature] = {"literals": chosen, "word": word, "estimate": estimate}
        return sorted(found.values(), key=lambda item: (item["estimate"], len(item["literals"])))[:PRODUCTS_KEPT]

    def product_edge(self, literals):
        edge = (0, 1)
        for literal in literals:
            edge = self.graph.conjunction(edge, literal["edge"])
        return edge

    def sink_forms(self, key, pin, where, pool):
        """Old and new net of a changed sink and the one-gate forms that fit
        them, each with its products."""
        old_net = self.old_sink_net(key, pin)
        new_net = self.sink_net(key)[0]
        if old_net is None or not isinstance(new_net, str):
            return None
        self.where = where
        old, new = self.old_values[old_net], self.new_values.get(new_net, 0)
        edge = None if rare(old) else self.old_leaf(old)
        old_edge = edge or self.named_leaf(old_net, 0)
        graph = self.graph
        forms = []
        if not new & ~old:
            forms.append(("O & X", new, old & ~new, lambda y: graph.conjunction(old_edge, y)))
            forms.append(("O & !X", old & ~new, new, lambda y: graph.conjunction(old_edge, (y[0], y[1] ^ 1))))
        if not old & ~new:
            forms.append(("O | X", new & ~old, MASK & ~old & ~new, lambda y: graph.disjunction(old_edge, y)))
            forms.append(("O | !X", MASK & ~old & ~new, new & ~old, lambda y: graph.disjunction(old_edge, (y[0], y[1] ^ 1))))
        forms.append(("O ^ X", old ^ new, MASK & ~(old ^ new), lambda y: graph.exclusive(old_edge, y)))
        required = self.required(key)
        latest = required - self.target - PRODUCT_ROOM if required is not None else None
        return {"old_net": old_net, "new_net": new_net, "old": old, "new": new, "old_edge": old_edge,
                "leaf": self.graph.nodes[old_edge[0]][1],
                "forms": [(form, need, forbid, build, self.products(need, forbid, pool, latest)) for form, need, forbid, build in forms]}

    def rewrite_options(self, key, sink, pool, shared):
        """Rewrites of one changed sink: its own products and those found for
        the other sinks that fit it too, so that they can share gates."""
        old_net, new_net, old, new, old_edge, leaf = (sink[name] for name in ("old_net", "new_net", "old", "new", "old_edge", "leaf"))
        graph = self.graph
        options = []
        selects = []
        for form, need, forbid, build, products in sink["forms"]:
            seen = set()
            for product in products + shared:
                signature = frozenset(id(literal) for literal in product["literals"])
                if signature in seen or product["word"] & need != need or product["word"] & forbid:
                    continue
                seen.add(signature)
                selects.append(product)
                option = {"form": form, "edge": build(self.product_edge(product["literals"])), "old": old_net,
                          "leaf": leaf, "terms": [product["literals"]], "estimate": product["estimate"]}
                if self.accept(option, [product["word"]], key, new_net):
                    options.append(option)

        # 2:1 select: S ? Y : O, S one wherever the sink changed
        difference = old ^ new
        choices = []
        for select in selects + [{"literals": [literal], "word": literal["word"], "estimate": literal["cost"]} for literal in pool]:
            if select["word"] & difference != difference or select["word"] == MASK:
                continue
            covered = select["word"]
            for literal in pool:
                if (literal["word"] ^ new) & covered or not literal["word"] & covered or covered & ~literal["word"] == 0:
                    continue
                choices.append((select["estimate"] + literal["cost"] + 2, select, literal))
        choices.sort(key=lambda item: item[0])
        for estimate, select, literal in choices[:PRODUCTS_KEPT]:
            condition = self.product_edge(select["literals"])
            edge = graph.disjunction(graph.conjunction(condition, literal["edge"]),
                                     graph.conjunction((condition[0], condition[1] ^ 1), old_edge))
            option = {"form": "S ? Y : O", "edge": edge, "old": old_net, "leaf": leaf,
                      "terms": [select["literals"], [literal]], "estimate": estimate}
            if self.accept(option, [select["word"], literal["word"]], key, new_net):
                options.append(option)
        return options

    def accept(self, option, words, key, new_net):
        """A rewrite whose nets are rare stands only when it is proved over
        every value of its sources."""
        if not any(rare(word) for word in words):
            return True
        nets = [("new", new_net), ("old", option["old"])] + \
            [literal["origin"] for literals in option["terms"] for literal in literals]
        cones = []
        for origin, net in nets:
            design = self.new if origin == "new" else self.old
            sources = cone(design, net)
            if sources is None:
                self.rewrite_proofs.append((key, option["form"], None))
                return False
            cones.append((design, net, sources))
        variables = sorted(set().union(*(set(sources.values()) for _, _, sources in cones)))
        if len(variables) > PROOF_SOURCES:
            self.rewrite_proofs.append((key, option["form"], None))
            return False
        full = (1 << (1 << len(variables))) - 1
        truths = [exhaustive(design, net, sources, variables) for design, net, sources in cones]
        words = []
        for literals in option["terms"]:
            word = full
            for literal in literals:
                index = nets.index(literal["origin"])
                word &= truths[index] ^ (full if literal["inverted"] else 0)
            words.append(word)
        new, old = truths[0], truths[1]
        form = option["form"]
        if form == "S ? Y : O":
            rebuilt = (words[0] & words[1]) | (~words[0] & old & full)
        else:
            term = words[0] ^ (full if "!X" in form else 0)
            rebuilt = old & term if "&" in form else old | term if "|" in form else old ^ term
        proved = rebuilt == new
        self.rewrite_proofs.append((key, form, len(variables) if proved else None))
        return proved

    def wire_levels(self, patch):
        """Spare gate levels from any old net, and from each old leaf, to every wire."""
        depth = {}
        after = {}

        def levels(wire):
            if wire is None or wire[0] != "gate":
                return 0, ({wire[1]: 0} if wire and wire[0] == "leaf" else {})
            if wire[1] in depth:
                return depth[wire[1]], after[wire[1]]
            deepest = 0
            reach = {}
            for item in patch.gates[wire[1]]["inputs"]:
                level, leaves = levels(item)
                deepest = max(deepest, level)
                for leaf, count in leaves.items():
                    reach[leaf] = max(reach.get(leaf, 0), count)
            depth[wire[1]] = deepest + 1
            after[wire[1]] = {leaf: count + 1 for leaf, count in reach.items()}
            return depth[wire[1]], after[wire[1]]

        return levels

    def select(self, options):
        """Choice of rewrite per changed sink (None keeps the whole cone),
        changed one sink at a time while the spare count falls; ties go to
        the fewest gate levels after the old net."""

        def evaluate(choice):
            edges = []
            for key, pin, edge, where in self.roots:
                edges.append(options[key][choice[key]]["edge"] if choice.get(key) is not None else edge)
            mapper = Mapper(self.graph, edges, self.library, self.available, {})
            patch = Patch(self.graph, mapper)
            levels = self.wire_levels(patch)
            after = {}
            for (key, pin, _, _), edge in zip(self.roots, edges):
                if key not in choice:
                    continue
                wire = patch.edge(edge)
                depth, leaves = levels(wire)
                after[key] = leaves.get(options[key][choice[key]]["leaf"], 0) if choice[key] is not None else depth
            wires = [(key, patch.edge(edge), where) for (key, pin, _, where), edge in zip(self.roots, edges)]
            if self.timing is None:
                return (len(patch.gates),), after
            slacks = self.slacks(self.predict(patch, wires))
            return (self.shortfall(slacks), len(patch.gates)), after

        def order(key, index):
            if index is None:
                return (len(FORMS), 0)
            return (FORMS.index(options[key][index]["form"]), options[key][index]["estimate"])

        def descend(current):
            for _ in range(SELECTION_ROUNDS):
                moved = False
                for key in options:
                    best = None
                    for index in [None] + list(range(len(options[key]))):
                        trial = dict(current)
                        trial[key] = index
                        count, after = evaluate(trial)
                        rank = (count, after[key], order(key, index))
                        if best is None or rank < best[0]:
                            best = (rank, index)
                    if best[1] != current[key]:
                        current[key] = best[1]
                        moved = True
                if not moved:
                    break
            count, after = evaluate(current)
            return (count, sum(after.values())), current

        # Start once from the whole cones and once from each sink's cheapest
        # rewrite on its own; a product shared by several sinks is only seen
        # to pay from the second start.
        alone = {}
        for key in options:
            costs = [((self.edge_cost([option["edge"]]),) + order(key, index), index)
                     for index, option in enumerate(options[key])]
            alone[key] = min(costs)[1] if costs else None
        return min(descend({key: None for key in options}), descend(alone), key=lambda result: result[0])[1]

    # mapping and placement

    def build(self, banned):
        roots = [root[2] for root in self.roots]
        mapper = Mapper(self.graph, roots, self.library, self.available, banned)
        patch = Patch(self.graph, mapper)
        flops = {}
        for name, data in self.new_registers.items():
            gate = patch.gate("FLOP", [None], None, f"register {name}")
            patch.gates[gate[1]]["register"] = name
            patch.gates[gate[1]]["clock"] = data["clock"]
            flops[name] = gate
            patch.wires[(self.graph.leaf(("register", name)), 0)] = ("flop", gate[1])
        sinks = []
        for key, pin, edge, where in self.roots:
            wire = patch.edge(edge)
            if key[0] == "reg" and key[1] in flops:
                patch.gates[flops[key[1]][1]]["inputs"][0] = wire
            else:
                sinks.append((key, pin, wire, where))
        return patch, sinks

    def wire_place(self, patch, wire, places):
        if wire[0] in ("gate", "flop"):
            return places.get(wire[1])
        if wire[0] == "leaf":
            net = self.leaf_net(wire)
            return self.place_of_net(self.old, net[0]) if net else None
        return None

    def leaf_net(self, wire):
        """Old net of a leaf wire and its driver."""
        leaf, polarity = wire[1], wire[2]
        if leaf[0] == "register":
            return None
        entry = self.leaves[leaf]
        choice = entry["pos"] if polarity == 0 else entry["neg"]
        return choice

    def connections(self, patch, sinks):
        """For each gate, the wires and sink cells its pins join."""
        links = defaultdict(list)
        for index, gate in enumerate(patch.gates):
            for wire in gate["inputs"]:
                if wire is None:
                    continue
                links[index].append(("wire", wire))
                if wire[0] in ("gate", "flop"):
                    links[wire[1]].append(("wire", ("gate", index)))
        for key, pin, wire, where in sinks:
            if wire[0] in ("gate", "flop"):
                links[wire[1]].append(("point", where))
        return links

    def critical_links(self, patch, sinks, links):
        """Weights of the links of each gate: its latest input and the sink it
        drives pull it closer, so that the late paths get the short wires."""
        weights = {}
        if self.timing is None:
            return weights
        for index, gate in enumerate(patch.gates):
            inputs = [wire for wire in gate["inputs"] if wire is not None and wire[0] != "const"]
            if gate["kind"] == "FLOP" or not inputs:
                continue
            timed = [(self.predict(patch, [("wire", wire, None)])["wire"], wire) for wire in inputs]
            latest = max(timed, key=lambda item: item[0])[1]
            weights[(index, "wire", latest)] = CRITICAL_WEIGHT
            for kind, item in links[index]:
                if kind == "point":
                    weights[(index, kind, item)] = CRITICAL_WEIGHT
        return weights

    def place(self, patch, sinks):
        links = self.connections(patch, sinks)
        weights = self.critical_links(patch, sinks, links)
        places = {}
        centres = {}
        assigned = {}
        failures = []
        fallback_points = [where for _, _, _, where in sinks if where] or \
            [self.layout.centre(name) for name in self.changed_cells() if self.layout.centre(name)]
        default = (sum(point[0] for point in fallback_points) / len(fallback_points),
                   sum(point[1] for point in fallback_points) / len(fallback_points)) if fallback_points else (0.0, 0.0)
        for _ in range(PLACEMENT_ROUNDS):
            for index in range(len(patch.gates)):
                points = []
                for kind, item in links[index]:
                    point = item if kind == "point" else self.wire_place(patch, item, places)
                    if point:
                        points.append((point, weights.get((index, kind, item), 1.0)))
                total = sum(weight for _, weight in points)
                centres[index] = (sum(point[0] * weight for point, weight in points) / total,
                                  sum(point[1] * weight for point, weight in points) / total) if points else default
            used = set()
            criticality = self.gate_slacks(patch, sinks, places if assigned else None)
            assigned = {}
            failures = []
            order = sorted(range(len(patch.gates)),
                           key=lambda index: (patch.gates[index]["kind"] != "FLOP", criticality.get(index, 0.0), index))
            for index in order:
                gate = patch.gates[index]
                choice = self.nearest(gate, centres[index], used)
                if choice is None:
                    failures.append((index, None))
                    continue
                name, far, limit = choice
                if far > limit:
                    failures.append((index, (name, far, limit)))
                    continue
                used.add(name)
                assigned[index] = name
                places[index] = self.spares[name]["place"]
        return assigned, centres, failures

    def worst_predicted(self, patch, sinks):
        roots = [(key, wire, where) for key, pin, wire, where in sinks]
        for gate in patch.gates:
            if gate["kind"] == "FLOP":
                roots.append((("reg", gate["register"], "next"), gate["inputs"][0], None))
        slacks = self.slacks(self.predict(patch, roots))
        return (min(slacks.values(), default=0.0), -self.shortfall(slacks))

    def buffer_late_nets(self, patch, sinks):
        """Hang the new loads of an old net that lies on the latest path of
        another net the patch uses behind one spare buffer, where that is
        predicted to do better."""
        self.buffered = []
        if self.timing is None or "BUF" not in self.library.gates:
            return
        uses = defaultdict(list)
        for index, gate in enumerate(patch.gates):
            for slot, wire in enumerate(gate["inputs"]):
                if wire and wire[0] == "leaf":
                    net = self.leaf_net(wire)
                    if net:
                        uses[net[0]].append((index, slot, wire))
        leaves = set(uses) | {self.leaf_net(wire)[0] for _, _, wire, _ in sinks
                              if wire[0] == "leaf" and self.leaf_net(wire)}
        late = {other for net in leaves for other in self.critical_path(net)}
        for net in sorted(uses):
            if net not in late or len(uses[net]) < 2:
                continue
            before = self.worst_predicted(patch, sinks)
            buffer = patch.gate("BUF", [uses[net][0][2]], None)
            for index, slot, _ in uses[net]:
                patch.gates[index]["inputs"][slot] = buffer
            after = self.worst_predicted(patch, sinks)
            if after > before:
                self.buffered.append((net, len(uses[net]), before[0], after[0]))
                continue
            for index, slot, wire in uses[net]:
                patch.gates[index]["inputs"][slot] = wire
            patch.gates.pop()

    def guard_drives(self, patch, assigned):
        """Put a spare buffer in front of the new loads of every old net
        whose driver the placed patch would slow by more than the guard.
        Returns whether a buffer was added."""
        if not self.drives or "BUF" not in self.library.gates:
            return False
        self.guarded = getattr(self, "guarded", [])
        uses = defaultdict(list)
        for index, gate in enumerate(patch.gates):
            for slot, wire in enumerate(gate["inputs"]):
                if wire and wire[0] == "leaf":
                    net = self.leaf_net(wire)
                    if net:
                        uses[net[0]].append((index, slot, wire))
        added = False
        for net in sorted(uses):
            if any(patch.gates[index]["kind"] == "BUF" for index, _, _ in uses[net]) and len(uses[net]) == 1:
                continue
            points = [self.spares[assigned[index]]["place"] for index, _, _ in uses[net] if index in assigned]
            delay = self.load_delay(net, points)
            if delay <= DRIVE_GUARD_PS or self.driver_drive(net) is None:
                continue
            buffer = patch.gate("BUF", [uses[net][0][2]], None)
            for index, slot, _ in uses[net]:
                patch.gates[index]["inputs"][slot] = buffer
            self.guarded.append((net, len(uses[net]), delay))
            added = True
        return added

    def gate_slacks(self, patch, sinks, places):
        """Least predicted slack of the sinks that each gate reaches, so that
        the gates of the latest sinks take the nearest spares first."""
        result = {}
        if self.timing is None:
            return result
        roots = [(key, wire, where) for key, pin, wire, where in sinks]
        for index, gate in enumerate(patch.gates):
            if gate["kind"] == "FLOP":
                roots.append((("reg", gate["register"], "next"), gate["inputs"][0],
                              places.get(index) if places else None))
        slacks = self.slacks(self.predict(patch, roots, places))
        for key, wire, _ in roots:
            slack = slacks.get(key)
            if slack is None:
                continue
            stack = [wire]
            while stack:
                item = stack.pop()
                if not item or item[0] != "gate":
                    continue
                if result.get(item[1], float("inf")) <= slack:
                    continue
                result[item[1]] = slack
                stack.extend(patch.gates[item[1]]["inputs"])
        return result

    def changed_cells(self):
        return [key[1] for key in self.changed if key[0] in ("reg", "in")]

    def master_of(self, gate):
        if gate["kind"] == "FLOP":
            return None
        return self.library.gates[gate["kind"]][0]

    def nearest(self, gate, point, used):
        best = None
        if gate["kind"] == "FLOP":
            clock = gate["clock"]
            limit = self.table["clock_limits"].get(clock, self.table["limit"])
            for name, spare in self.spares.items():
                if name in used or spare.get("clock") != clock:
                    continue
                far = distance(point, spare["place"])
                if best is None or far < best[1]:
                    best = (name, far, limit)
            return best
        master = self.master_of(gate)
        for name, spare in self.spares.items():
            if name in used or spare["master"] != master:
                continue
            far = distance(point, spare["place"])
            if best is None or far < best[1]:
                best = (name, far, self.table["limit"])
        return best

    def solve(self):
        banned = defaultdict(set)
        for _ in range(REMAP_ROUNDS):
            patch, sinks = self.build(banned)
            self.buffer_late_nets(patch, sinks)
            assigned, centres, failures = self.place(patch, sinks)
            for _ in range(DRIVE_ROUNDS):
                if failures or not self.guard_drives(patch, assigned):
                    break
                assigned, centres, failures = self.place(patch, sinks)
            if not failures:
                return patch, sinks, assigned, centres
            progress = False
            for index, _ in failures:
                gate = patch.gates[index]
                if gate["kind"] not in FALLBACK and gate["kind"] != "FLOP" and gate["node"] is not None:
                    if gate["kind"] not in banned[gate["node"]]:
                        banned[gate["node"]].add(gate["kind"])
                        progress = True
            if not progress:
                break
        lines = []
        for index, found in failures[:10]:
            gate = patch.gates[index]
            what = f"register {gate['register']} on {gate['clock']}" if gate["kind"] == "FLOP" else gate["kind"]
            if found is None:
                lines.append(f"  no free spare for {what}")
            else:
                lines.append(f"  {what}: nearest free spare {found[0]} is {found[1]:.1f} um away, over the limit of {found[2]:g} um")
        raise PatchError(f"the change needs more spares than lie within the table's distance limit "
                         f"({len(failures)} cells not placed):\n" + "\n".join(lines))

    def placed_timing(self, patch, sinks, assigned):
        """Predicted arrival, required time and slack of every changed sink
        and new register, with the spares where they were assigned."""
        places = {index: self.spares[name]["place"] for index, name in assigned.items()}
        roots = [(key, wire, where) for key, pin, wire, where in sinks]
        for index, gate in enumerate(patch.gates):
            if gate["kind"] == "FLOP":
                roots.append((("reg", gate["register"], "next"), gate["inputs"][0], places[index]))
        arrivals = self.predict(patch, roots, places)
        rows = []
        for key, _, _ in roots:
            required = self.required(key)
            slack = required - arrivals[key] if required is not None else None
            rows.append((key, arrivals[key], required, slack))
        self.timing_rows = rows
        return rows

    # output

    def driver_reference(self, net):
        driver = self.old.drivers.get(net)
        if driver is None:
            raise PatchError(f"old net {net} has no driver")
        if driver[0] == "PIN":
            return f"net {net}"
        return f"pin {driver[0]} {driver[1]}"

    def write(self, patch, sinks, assigned, centres):
        names = {}
        counter = itertools.count()
        for index, gate in enumerate(patch.gates):
            if gate["kind"] != "FLOP":
                names[index] = f"{NET_PREFIX}{next(counter)}"

        def reference(wire):
            if wire[0] == "gate":
                return f"net {names[wire[1]]}"
            if wire[0] == "flop":
                return f"pin {assigned[wire[1]]} QN"
            if wire[0] == "leaf":
                net = self.leaf_net(wire)
                return self.driver_reference(net[0])
            return None

        def label(wire):
            if wire[0] == "gate":
                return names[wire[1]]
            if wire[0] == "flop":
                return f"{assigned[wire[1]]}/QN"
            if wire[0] == "leaf":
                return self.leaf_net(wire)[0]
            return "0"

        lines = [f"# generated by scripts/metal_patch.py from {self.args.new} against {self.args.old} "
                 f"and {self.args.def_file}, seed {self.args.seed}"]
        uses = []
        for index, gate in enumerate(patch.gates):
            spare = assigned[index]
            if gate["kind"] == "FLOP":
                uses.append(f"# use {spare} register {gate['register']}")
            else:
                master, pins, output = self.library.gates[gate["kind"]]
                inputs = ", ".join(label(wire) for wire in gate["inputs"])
                uses.append(f"# use {spare} {names[index]} = {gate['kind']}({inputs})")
        lines += uses
        lines.append("")
        for index, gate in enumerate(patch.gates):
            spare = assigned[index]
            lines.append(f"# {spare}")
            if gate["kind"] == "FLOP":
                target = reference(gate["inputs"][0])
                if target is None:
                    raise PatchError(f"register {gate['register']} has a constant next state")
                lines.append(f"{spare} D {target}")
                continue
            master, pins, output = self.library.gates[gate["kind"]]
            for pin, wire in zip(pins, gate["inputs"]):
                target = reference(wire)
                if target is not None:
                    lines.append(f"{spare} {pin} {target}")
            lines.append(f"{spare} {output} net {names[index]}")
        lines.append("")
        lines.append("# changed sinks of the base")
        self.rewired = []
        for key, pin, wire, where in sinks:
            instance, pin = self.sink_pin(key, pin)
            target = reference(wire)
            if target is None:
                raise PatchError(f"{instance}/{pin} is constant in the new netlist, which the patch does not build")
            lines.append(f"{instance} {pin} {target}")
            self.rewired.append((instance, pin, self.old.pins(instance).get(pin), label(wire)))
        self.names = names
        Path(self.args.edits).parent.mkdir(parents=True, exist_ok=True)
        Path(self.args.edits).write_text("\n".join(lines) + "\n")

    def sink_pin(self, key, pin):
        if key[0] == "port":
            net = key[1]
            driver = self.old.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                raise PatchError(f"output port {net} has no driving cell in the old netlist")
            model = self.old.models[self.old.master(driver[0])]
            names = model.outputs[driver[1]][0] if driver[1] in model.outputs else []
            if len(names) != 1:
                raise PatchError(f"output port {net} is driven by {driver[0]}, not by a buffer whose input could move")
            return driver[0], names[0]
        if key[0] == "reg" and key[2] == "next":
            return key[1], data_pin(self.old.registers[key[1]].data_names)
        return key[1], pin


# Proof of a rare match over every value of the sources

def source_variable(design, net):
    """Source variable of a net, or None where a gate drives it."""
    driver = design.drivers.get(net)
    if driver is None:
        return ("open", net)
    name, pin = driver
    if name == "PIN":
        return ("port", pin)
    if name in design.registers:
        return ("reg", name)
    if name in design.boxes or name in design.icgs:
        return ("out", name, pin)
    return None


def cone(design, net):
    """Source variable of each source net of a cone, or None when the cone is too large."""
    sources = {}
    seen = set()
    stack = [net]
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        if len(seen) > PROOF_NETS:
            return None
        variable = source_variable(design, item)
        if variable is not None:
            sources[item] = variable
            continue
        name, pin = design.drivers[item]
        for input_pin in design.models[design.master(name)].outputs[pin][0]:
            other = design.pins(name).get(input_pin)
            if isinstance(other, str):
                stack.append(other)
    return sources


def exhaustive(design, net, sources, variables):
    count = len(variables)
    mask = (1 << (1 << count)) - 1
    words = {variable: variable_word(index, count) for index, variable in enumerate(variables)}
    values = {}
    for item, variable in sources.items():
        if variable[0] == "reg":
            name = variable[1]
            pin = design.drivers[item][1]
            values[item] = design.registers[name].register_outputs(words[variable], mask)[pin]
        elif variable == ("port", SCAN_ENABLE):
            values[item] = 0
        else:
            values[item] = words[variable]

    def value(item):
        if item in values:
            return values[item]
        name, pin = design.drivers[item]
        names, function = design.models[design.master(name)].outputs[pin]
        arguments = []
        for input_pin in names:
            other = design.pins(name).get(input_pin)
            arguments.append((mask if other[1] else 0) if isinstance(other, tuple) else value(other) if other else 0)
        values[item] = function(mask, *arguments)
        return values[item]

    return value(net)


# Own check: the old netlist with the edits against the new netlist

def read_edits(path):
    edits = []
    uses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("# use "):
            words = stripped.split(None, 3)
            uses[words[2]] = words[3] if len(words) > 3 else ""
        stripped = stripped.split("#", 1)[0].strip()
        if not stripped:
            continue
        words = stripped.split()
        if len(words) == 5 and words[2] == "pin":
            edits.append((words[0], words[1], "pin", words[3], words[4]))
        elif len(words) == 4 and words[2] == "net":
            edits.append((words[0], words[1], "net", words[3], None))
        else:
            raise PatchError(f"{path} line {number} is not an edit: {stripped}")
    return edits, uses


def apply_edits(netlist, cells, edits):
    """The old netlist with the edits made in order, as the layout script makes them."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for name, pin, kind, target, target_pin in edits:
        if name not in instances:
            raise PatchError(f"edit of {name}, which is no cell of the old netlist")
        master, pins = instances[name]
        if pin_direction(cells[master], pin) is None:
            raise PatchError(f"edit of {name}/{pin}, which {master} lacks")
        if not name.startswith(PREFIX) and pin_direction(cells[master], pin) != "input":
            raise PatchError(f"edit of {name}/{pin}, an output of a functional cell")
        if kind == "pin":
            if target not in instances or target_pin not in instances[target][1]:
                raise PatchError(f"edit of {name}/{pin} names {target}/{target_pin}, which drives no net")
            pins[pin] = instances[target][1][target_pin]
        else:
            pins[pin] = target
    edited = Netlist.__new__(Netlist)
    edited.path = f"{netlist.path} with edits"
    edited.ports = netlist.ports
    edited.instances = instances
    return edited


def own_check(old_netlist, new, cells, edits_path, seed):
    edits, uses = read_edits(edits_path)
    alias = {}
    for spare, text in uses.items():
        words = text.split()
        if words[:1] == ["register"]:
            alias[spare] = words[1]
    edited = Design(apply_edits(old_netlist, cells, edits), cells)
    source = pattern_source(seed)
    old_sinks = edited.sink_words(edited.simulate(source, alias), alias)
    new_sinks = new.sink_words(new.simulate(source))
    mismatches = []
    for key, word in new_sinks.items():
        if key not in old_sinks:
            mismatches.append((key, "missing in the edited netlist"))
        elif old_sinks[key] != word:
            differ = bin(old_sinks[key] ^ word).count("1")
            mismatches.append((key, f"differs in {differ} of {PATTERNS} patterns"))
    return len(new_sinks), len(edits), mismatches


# Report

def format_key(key):
    if key[0] == "reg":
        return f"{key[1]} {'next state' if key[2] == 'next' else key[2]}"
    if key[0] == "in":
        return f"{key[1]}/{key[2]}"
    return f"port {key[1]}"


def timing_section(change):
    lines = ["Predicted setup at SS", ""]
    lines.append(f"  Arrivals of old nets are those of the base layout ({change.args.arrivals}). The pins and wire that the "
                 f"patch adds to an old net ({PIN_FF:g} fF a pin, {WIRE_FF_PER_UM:g} fF/um) slow its driver by the")
    lines.append(f"  driver's delay per fF in the Liberty files ({LOAD_PS:g} ps a pin for ports), and an old net "
                 f"slowed so on the latest path of another adds {1 + SLEW_SHARE:g} times that to it.")
    lines.append(f"  Spare gates add the delays below, and wires {WIRE_PS_PER_UM:g} ps per um of Manhattan distance "
                 f"between the assigned spares. A new register takes the median arrival at the outputs and")
    lines.append("  required time at the inputs of the old registers of its unit, because its spare flop is tied off in the base.")
    lines.append("")
    lines.append("  " + ", ".join(f"{kind} {base}+{step}/load" for kind, (base, step) in GATE_DELAY.items()) + " ps")
    lines.append("")
    for net, pins, before, after in getattr(change, "buffered", []):
        lines.append(f"  {net}: lies on the latest path of another net of the patch, so its {pins} new loads hang "
                     f"behind one spare buffer, worst predicted slack {before:+.0f} -> {after:+.0f} ps")
    if getattr(change, "buffered", None):
        lines.append("")
    for net, pins, delay in getattr(change, "guarded", []):
        lines.append(f"  {net}: its {pins} new loads would slow its driver by {delay:.0f} ps once placed, over the "
                     f"guard of {DRIVE_GUARD_PS:g} ps, so they hang behind one spare buffer")
    if getattr(change, "guarded", None):
        lines.append("")
    if change.balanced:
        for key, net, before, after in change.balanced:
            lines.append(f"  {format_key(key)}: rebuilt as a 2:1 select on {net}, predicted arrival "
                         f"{before[0]:.0f} -> {after[0]:.0f} ps, {before[1]} -> {after[1]} spares alone")
        lines.append("")
    lines.append(f"  {'sink':52s}{'arrival':>9s}{'required':>10s}{'slack':>8s}")
    worst = None
    short = []
    for key, arrival, required, slack in change.timing_rows:
        if slack is None:
            lines.append(f"  {format_key(key):52s}{arrival:9.1f}{'-':>10s}{'-':>8s}")
            continue
        lines.append(f"  {format_key(key):52s}{arrival:9.1f}{required:10.1f}{slack:+8.1f}")
        worst = slack if worst is None else min(worst, slack)
        if slack < change.target:
            short.append(key)
    lines.append("")
    change.worst_slack = worst
    lines.append(f"  Worst predicted slack {worst:+.1f} ps against a target of {change.target:+.0f} ps.")
    if short:
        lines.append(f"  {len(short)} sinks are predicted short of the target, and no candidate reached it for them; "
                     f"the choice with the least total shortfall, then the fewest spares, was taken.")
    lines.append("")
    return lines


def write_report(change, patch, sinks, assigned, centres, check):
    lines = [f"Metal-only patch of {change.args.new} against {change.args.old}",
             f"placement {change.args.def_file}, spare table {change.args.table}, seed {change.args.seed}", ""]
    lines.append(f"Signatures: {PATTERNS} patterns in {SEGMENTS} segments of {SEGMENT_BITS}, each source with its "
                 f"own bias per segment ({', '.join(sorted(set(BIASES)))} ones); scan_en held at 0.")
    lines.append(f"A net is matched by signature only when each value occurs in at least {RARE} patterns, and "
                 f"sources are matched by name. A rarer net is matched only to old nets that agree with it on "
                 f"{PATTERNS} patterns drawn half from each of its values and are then proved equal over every "
                 f"value of their sources (at most {PROOF_SOURCES}); otherwise it is rebuilt from its fan-in.")
    lines.append(f"The own check simulates the edited base and the new netlist on fresh patterns (seed {change.args.seed + 1}).")
    lines.append("")
    if change.proofs:
        lines.append("Rare nets of the new cones")
        lines.append("")
        for net, old_net, inverted, count in change.proofs:
            if old_net is None:
                lines.append(f"  {net}: no old net proved equal, rebuilt from its fan-in")
            else:
                lines.append(f"  {net} = {'!' if inverted else ''}{old_net} over {count} sources")
        lines.append("")

    lines.append(f"Free spares: {len(change.spares)}; spares already in use in the base, left out: "
                 f"{len(change.busy_spares)}{' (' + ', '.join(change.busy_spares[:5]) + ')' if change.busy_spares else ''}")
    lines.append("")
    lines.append(f"Changed sinks ({len(change.changed)})")
    lines.append("")
    for key in change.changed:
        lines.append(f"  {format_key(key)}")
    lines.append("")
    lines.append(f"New registers ({len(change.added)})")
    lines.append("")
    for name in change.added:
        data = change.new_registers[name]
        gated = f", behind {', '.join(data['gates'])}" if data["gates"] else ""
        lines.append(f"  {name} ({data['master']}, clock {data['clock']}{gated})")
    lines.append("")
    levels = change.wire_levels(patch)
    lines.append(f"Rewritten sinks ({len(change.rewrites)} of {len(change.changed)})")
    lines.append("")
    lines.append("  A changed sink is rebuilt as one gate after its old net O where a product X of nets of the cones")
    lines.append("  gives the new value on every pattern; otherwise its whole new cone is mapped. Levels count the")
    lines.append("  spare gates from O to the sink, or from the deepest old net for a whole cone.")
    lines.append("")
    lines.append(f"  {'sink':52s}{'form':12s}{'O':28s}{'levels':>7s}")
    for key, pin, wire, where in sinks:
        if key not in change.changed:
            continue
        depth, leaves = levels(wire)
        option = change.rewrites.get(key)
        if option is None:
            lines.append(f"  {format_key(key):52s}{'whole cone':12s}{'':28s}{depth:7d}")
            continue
        lines.append(f"  {format_key(key):52s}{option['form']:12s}{option['old']:28s}{leaves.get(option['leaf'], 0):7d}")
        for name, literals in zip(("X", "S") if len(option["terms"]) == 2 else ("X",), option["terms"]):
            if option["form"] == "S ? Y : O":
                name = "S" if name == "X" else "Y"
            terms = [f"{'!' if literal['inverted'] else ''}{literal['origin'][1]}"
                     f"{' (new)' if literal['origin'][0] == 'new' else ''}" for literal in literals]
            lines.append(f"      {name} = {' & '.join(terms)}")
    outcomes = Counter((key, form, count is not None) for key, form, count in change.rewrite_proofs)
    for (key, form, proved), number in sorted(outcomes.items()):
        lines.append(f"  {format_key(key)}: {number} '{form}' rewrites with rare nets "
                     + ("proved over their sources" if proved else f"left out, not provable over {PROOF_SOURCES} sources"))
    lines.append("")
    if change.removed:
        lines.append(f"Registers of the base that the new netlist lacks ({len(change.removed)}), left in place")
        lines.append("")
        for name in change.removed:
            lines.append(f"  {name}")
        lines.append("")

    def wire_points(index):
        gate = patch.gates[index]
        points = []
        for wire in gate["inputs"]:
            if wire is None:
                continue
            if wire[0] in ("gate", "flop"):
                points.append(change.spares[assigned[wire[1]]]["place"])
            elif wire[0] == "leaf":
                point = change.place_of_net(change.old, change.leaf_net(wire)[0])
                if point:
                    points.append(point)
        for other, other_gate in enumerate(patch.gates):
            if any(wire in (("gate", index), ("flop", index)) for wire in other_gate["inputs"] if wire):
                points.append(change.spares[assigned[other]]["place"])
        for key, pin, wire, where in sinks:
            if wire in (("gate", index), ("flop", index)) and where:
                points.append(where)
        return points

    if change.timing is not None:
        lines += timing_section(change)
    lines.append(f"Spares taken ({len(patch.gates)})")
    lines.append("")
    lines.append(f"  {'spare':36s}{'function':52s}{'group':16s}{'x um':>8s}{'y um':>8s}{'aim':>7s}{'pins':>7s}")
    worst = (0.0, None)
    for index, gate in enumerate(patch.gates):
        name = assigned[index]
        spare = change.spares[name]
        if gate["kind"] == "FLOP":
            function = f"register {gate['register']}"
        else:
            inputs = []
            for wire in gate["inputs"]:
                if wire[0] == "gate":
                    inputs.append(change.names[wire[1]])
                elif wire[0] == "flop":
                    inputs.append(f"{assigned[wire[1]]}/QN")
                elif wire[0] == "leaf":
                    inputs.append(change.leaf_net(wire)[0])
                else:
                    inputs.append("0")
            function = f"{change.names[index]} = {gate['kind']}({', '.join(inputs)})"
        aim = distance(centres[index], spare["place"])
        farthest = max((distance(point, spare["place"]) for point in wire_points(index)), default=0.0)
        if farthest > worst[0]:
            worst = (farthest, name)
        lines.append(f"  {name:36s}{function:52s}{spare['group']:16s}{spare['place'][0]:8.2f}{spare['place'][1]:8.2f}"
                     f"{aim:7.2f}{farthest:7.2f}")
    lines.append("")
    lines.append("  aim: distance from the centroid of the pins it joins; pins: farthest pin it joins (um, Manhattan)")
    lines.append("")

    by_master = Counter(change.spares[assigned[index]]["master"] for index in range(len(patch.gates)))
    by_region = Counter(change.spares[assigned[index]]["region"] for index in range(len(patch.gates)))
    lines.append("Spares used by master")
    lines.append("")
    for master, count in sorted(by_master.items()):
        free = sum(1 for spare in change.spares.values() if spare["master"] == master)
        lines.append(f"  {master:28s}{count:5d} of {free}")
    lines.append(f"  {'all':28s}{sum(by_master.values()):5d} of {len(change.spares)}")
    lines.append("")
    lines.append("Spares used by region")
    lines.append("")
    for region in change.table["regions"]:
        free = sum(1 for spare in change.spares.values() if spare["region"] == region)
        lines.append(f"  {region:28s}{by_region.get(region, 0):5d} of {free}")
    lines.append("")

    reused = {}
    for gate in patch.gates:
        for wire in gate["inputs"]:
            if wire and wire[0] == "leaf" and wire[1][0] != "register":
                net = change.leaf_net(wire)
                reused[net[0]] = net[1]
    for _, _, wire, _ in sinks:
        if wire[0] == "leaf":
            net = change.leaf_net(wire)
            reused[net[0]] = net[1]
    lines.append(f"Old nets reused ({len(reused)})")
    lines.append("")
    for net in sorted(reused):
        driver = change.old.drivers.get(net)
        lines.append(f"  {net:44s} from {driver[0]}/{driver[1]}" if driver[0] != "PIN" else f"  {net:44s} port")
    lines.append("")
    lines.append(f"Old sinks rewired ({len(change.rewired)})")
    lines.append("")
    for instance, pin, old_net, new_net in change.rewired:
        lines.append(f"  {instance}/{pin}: {old_net} -> {new_net}")
    lines.append("")
    total, edit_count, mismatches = check
    lines.append(f"Own check: {edit_count} edits applied to the base, {total} sinks of the new netlist compared, "
                 f"{len(mismatches)} differ")
    for key, text in mismatches[:20]:
        lines.append(f"  {format_key(key)}: {text}")
    lines.append("")
    summary = (f"{len(change.changed)} changed sinks ({len(change.rewrites)} rewritten after the old net), "
               f"{len(change.added)} new registers, {len(patch.gates)} spares "
               f"({', '.join(f'{count} {master.split(chr(95))[0]}' for master, count in sorted(by_master.items()))}), "
               f"regions {', '.join(f'{region} {count}' for region, count in sorted(by_region.items()))}, "
               f"worst pin distance {worst[0]:.2f} um ({worst[1]}), {len(reused)} old nets reused, "
               f"{len(change.rewired)} old sinks rewired"
               + (f", worst predicted slack {change.worst_slack:+.1f} ps" if change.timing is not None else ""))
    lines.append(("PASS" if not mismatches else "FAIL") + f" metal patch: {summary}")
    Path(change.args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(change.args.report).write_text("\n".join(lines) + "\n")
    return lines[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="final netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placement of the base layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--table", required=True, help="spare table")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list written for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--arrivals", help="arrival and required times of the base layout at SS, one pin a line")
    parser.add_argument("--slack-target", type=float, default=SLACK_TARGET,
                        help="setup slack (ps) that the patch is chosen to reach at every changed sink and new register")
    parser.add_argument("--check-only", action="store_true",
                        help="check the edit list given by --edits against the new netlist, without writing it")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        change = Change(args)
        if args.check_only:
            total, count, mismatches = own_check(change.old.netlist, change.new, change.cells, args.edits, args.seed + 1)
            for key, text in mismatches[:20]:
                print(f"  {format_key(key)}: {text}")
            verdict = "PASS" if not mismatches else "FAIL"
            print(f"{verdict} metal patch check: {count} edits of {args.edits}, {total} sinks compared, {len(mismatches)} differ")
            return 0 if not mismatches else 1
        change.read_spares()
        change.compare()
        print(f"metal patch: {len(change.changed)} changed sinks, {len(change.added)} new registers", flush=True)
        change.cut()
        if change.timing is not None:
            change.balance_registers()
        change.rectify()
        print(f"metal patch: {len(change.rewrites)} of {len(change.changed)} changed sinks rewritten after their old net",
              flush=True)
        patch, sinks, assigned, centres = change.solve()
        if change.timing is not None:
            for key, arrival, required, slack in change.placed_timing(patch, sinks, assigned):
                if slack is not None and slack < change.target:
                    print(f"metal patch: {format_key(key)} is predicted at {slack:+.1f} ps, short of the "
                          f"{change.target:+.0f} ps target; the candidate with the least shortfall is taken", flush=True)
        change.write(patch, sinks, assigned, centres)
        check = own_check(change.old.netlist, change.new, change.cells, args.edits, args.seed + 1)
        verdict = write_report(change, patch, sinks, assigned, centres, check)
    except (PatchError, SpareError, OSError, ValueError, KeyError) as error:
        print(f"metal patch: {error}", file=sys.stderr)
        return 1
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
