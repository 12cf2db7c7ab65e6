#!/usr/bin/env python3
"""Check the spare cell groups of a layout against the spare table."""

import argparse
import re
import sys
from collections import Counter
from math import inf
from pathlib import Path

PREFIX = "spare_"
SHOWN = 10
TRACE_DEPTH = 64
SCAN_ENABLE = "scan_en"


class SpareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# spare table

def read_table(path):
    if not path.is_file():
        raise SpareError(f"{path} is missing")
    kinds = {}
    regions = {}
    groups = []
    limit = None
    clock_limits = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "kind" and len(words) == 4:
                count = int(words[3])
                if count <= 0 or words[2] in kinds.get(words[1], {}):
                    raise ValueError
                kinds.setdefault(words[1], {})[words[2]] = count
            elif words[0] == "region" and len(words) == 8:
                box = tuple(float(value) for value in words[3:7])
                if box[0] >= box[2] or box[1] >= box[3] or words[1] in regions:
                    raise ValueError
                regions[words[1]] = {"kind": words[2], "box": box, "clocks": words[7].split(",")}
            elif words[0] == "group" and len(words) == 4:
                groups.append((words[1], float(words[2]), float(words[3])))
            elif words[:2] == ["limit", "distance"] and len(words) == 3 and limit is None:
                limit = float(words[2])
            elif words[0] == "limit" and words[1].startswith("distance_") and len(words) == 3:
                clock_limits[words[1][len("distance_"):]] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            raise SpareError(f"{path} line {number} is not read: {line.strip()}")
    if not kinds or not regions or not groups or limit is None:
        raise SpareError(f"{path} lacks kinds, regions, groups or the distance limit")
    for name, region in regions.items():
        if region["kind"] not in kinds:
            raise SpareError(f"{path}: region {name} has the unknown kind {region['kind']}")
    numbered = []
    index = Counter()
    for region, x, y in groups:
        if region not in regions:
            raise SpareError(f"{path}: a group in the unknown region {region}")
        numbered.append({"name": f"{region}_{index[region]}", "region": region, "aim": (x, y)})
        index[region] += 1
    return {"kinds": kinds, "regions": regions, "groups": numbered, "limit": limit, "clock_limits": clock_limits}


# edit list of a metal-only ECO

def read_edits(path):
    """Connections of an edit list by instance pin, and the function noted
    for each spare taken into use."""
    if not path.is_file():
        raise SpareError(f"{path} is missing")
    edits = {}
    uses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("# use "):
            words = stripped.split(None, 3)
            if len(words) >= 3:
                uses[plain(words[2])] = words[3] if len(words) > 3 else ""
        words = stripped.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) == 5 and words[2] == "pin":
            target = ("pin", plain(words[3]), words[4])
        elif len(words) == 4 and words[2] == "net":
            target = ("net", plain(words[3]))
        else:
            raise SpareError(f"{path} line {number} is not an edit: {stripped}")
        edits[(plain(words[0]), words[1])] = target
    return edits, uses


# cell library

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise SpareError(f"{path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise SpareError(f"{path}: macro {match.group(1)} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        raise SpareError("no cells in the LEF files")
    return masters


def inputs(master):
    return sorted(pin for pin, direction in master["pins"].items() if direction == "INPUT")


def outputs(master):
    return sorted(pin for pin, direction in master["pins"].items() if direction == "OUTPUT")


def is_register(master):
    return master["pins"].get("CLK") == "INPUT" and any(master["pins"].get(pin) == "OUTPUT" for pin in ("Q", "QN"))


def is_stage(master):
    """One input and one output: a buffer, inverter or delay cell."""
    return len(inputs(master)) == 1 and len(outputs(master)) == 1


def is_tie(master):
    return not inputs(master) and len(outputs(master)) == 1


# layout

def statements(handle, name, first):
    """Words of each '- ...' statement of a DEF section up to END; for NETS,
    only the words before the first '+'."""
    words = None
    skipping = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if stripped != f"END {name}" or words is not None:
                raise SpareError(f"section {name} ends inside a statement or with '{stripped}'")
            return
        if words is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SpareError(f"section {name} has '{stripped[:60]}' outside a statement")
            words = []
            skipping = False
        if not skipping:
            part = stripped.split()
            if first and "+" in part:
                part = part[:part.index("+")]
                skipping = True
            words.extend(part)
        if stripped.endswith(";"):
            if words and words[-1] == ";":
                words.pop()
            yield words
            words = None
    raise SpareError(f"section {name} has no END")


def read_def(path):
    if not path.is_file():
        raise SpareError(f"{path} is missing")
    layout = {"scale": None, "die": None, "components": {}, "ports": {}, "nets": {}}
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["scale"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise SpareError("DIEAREA is not one rectangle")
                layout["die"] = tuple(numbers)
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                declared = int(words[1])
                count = 0
                for statement in statements(handle, section, section == "NETS"):
                    count += 1
                    if section == "COMPONENTS":
                        read_component(layout, statement)
                    elif section == "PINS":
                        read_port(layout, statement)
                    else:
                        read_net(layout, statement)
                if count != declared:
                    raise SpareError(f"{section} declares {declared} entries, {count} were read")
                seen.add(section)
    missing = {"COMPONENTS", "PINS", "NETS"} - seen
    if missing or layout["scale"] is None or layout["die"] is None:
        raise SpareError(f"{path} lacks {', '.join(sorted(missing) or ['UNITS or DIEAREA'])}")

    # each instance pin and port on its net
    layout["pin_net"] = {}
    layout["port_net"] = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                layout["port_net"][pin] = net
            else:
                layout["pin_net"][(instance, pin)] = net
    return layout


def read_component(layout, words):
    if len(words) < 3:
        raise SpareError(f"component '{' '.join(words)}' has no master")
    place = None
    status = "UNPLACED"
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            status = words[index + 1]
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            except (IndexError, ValueError):
                raise SpareError(f"component {words[1]} has an unreadable place")
    layout["components"][plain(words[1])] = {"master": words[2], "status": status, "place": place}


def read_port(layout, words):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    layout["ports"][plain(words[1])] = direction


def read_net(layout, words):
    if len(words) < 2 or (len(words) - 2) % 4:
        raise SpareError(f"net '{' '.join(words[:6])}' has unreadable connections")
    connections = []
    for index in range(2, len(words), 4):
        opening, instance, pin, closing = words[index:index + 4]
        if opening != "(" or closing != ")" or instance == "*":
            raise SpareError(f"net {words[1]} has an unreadable connection")
        connections.append((plain(instance), pin) if instance != "PIN" else ("PIN", plain(pin)))
    layout["nets"][plain(words[1])] = connections


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.components = layout["components"]
        unknown = sorted({cell["master"] for cell in self.components.values()} - set(masters))
        if unknown:
            raise SpareError(f"masters not in the LEF files: {', '.join(unknown[:SHOWN])}")
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                if instance != "PIN" and instance not in self.components:
                    raise SpareError(f"net {net} connects {instance}, which is not a component")
                if instance == "PIN" and pin not in layout["ports"]:
                    raise SpareError(f"net {net} connects port {pin}, which is not a pin")

    def master(self, instance):
        return self.masters[self.components[instance]["master"]]

    def net(self, instance, pin):
        return self.layout["pin_net"].get((instance, pin))

    def is_driver(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.layout["ports"].get(pin) == "INPUT"
        return self.master(instance)["pins"].get(pin) == "OUTPUT"

    def drivers(self, net):
        return [item for item in self.layout["nets"].get(net, []) if self.is_driver(item)]

    def loads(self, net, source):
        return [item for item in self.layout["nets"].get(net, []) if item != source]

    def root(self, net):
        """Port at the root of a net through buffers and inverters, as
        (port, inversions, stages), or raise with the reason."""
        inversions = 0
        stages = 0
        for _ in range(TRACE_DEPTH):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                raise SpareError(f"net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, inversions, stages
            master = self.master(instance)
            if not is_stage(master):
                raise SpareError(f"net {net} comes from {instance} ({self.components[instance]['master']})")
            if "INV" in self.components[instance]["master"]:
                inversions += 1
            stages += 1
            net = self.net(instance, inputs(master)[0])
            if net is None:
                raise SpareError(f"{instance} has an open input")
        raise SpareError(f"net {net} is more than {TRACE_DEPTH} stages from a port")

    def clock(self, instance, known):
        """Clock port of a register, through buffers, inverters and clock
        gates, or None; known caches it by net."""
        net = self.net(instance, "CLK")
        seen = []
        for _ in range(TRACE_DEPTH):
            if net is None:
                break
            if net in known:
                break
            seen.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                break
            driver, pin = drivers[0]
            if driver == "PIN":
                known[net] = pin
                break
            master_name = self.components[driver]["master"]
            master = self.master(driver)
            if master_name.startswith("ICG"):
                net = self.net(driver, "CLK")
            elif is_stage(master):
                net = self.net(driver, inputs(master)[0])
            else:
                break
        port = known.get(net)
        for item in seen:
            known[item] = port
        return port

    def box(self, instance):
        cell = self.components[instance]
        if cell["place"] is None:
            return None
        x, y, orient = cell["place"]
        width, height = (round(size * self.layout["scale"]) for size in self.master(instance)["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height


# checks

class Item:
    def __init__(self, title):
        self.title = title
        self.problems = []
        self.summary = ""

    def fail(self, text):
        self.problems.append(text)

    def line(self):
        if self.problems:
            more = f" and {len(self.problems) - 1} more" if len(self.problems) > 1 else ""
            return f"FAIL {self.title}: {self.problems[0]}{more}"
        return f"PASS {self.title}: {self.summary}"


def spare_cells(table, netlist):
    """Spare instances by group, and names that fit no group."""
    names = "|".join(sorted((re.escape(name) for name in table["regions"]), key=len, reverse=True))
    pattern = re.compile(rf"^{re.escape(PREFIX)}({names})_(\d+)_([^_]+)_(\d+)$")
    groups = {group["name"]: [] for group in table["groups"]}
    strays = []
    for instance in sorted(netlist.components):
        if not instance.startswith(PREFIX):
            continue
        match = pattern.match(instance)
        group = f"{match.group(1)}_{match.group(2)}" if match else None
        if group not in groups or netlist.components[instance]["master"].split("_")[0] != match.group(3):
            strays.append(instance)
            continue
        groups[group].append(instance)
    return groups, strays


def check_counts(table, netlist, groups, strays, report):
    item = Item("counts")
    for instance in strays[:SHOWN]:
        item.fail(f"{instance} ({netlist.components[instance]['master']}) fits no group of the table")
    found = {}
    expected = {}
    for group in table["groups"]:
        mix = table["kinds"][table["regions"][group["region"]]["kind"]]
        have = Counter(netlist.components[instance]["master"] for instance in groups[group["name"]])
        for master in sorted(set(mix) | set(have)):
            if have[master] != mix.get(master, 0):
                item.fail(f"group {group['name']} has {have[master]} {master}, the table {mix.get(master, 0)}")
            found[(group["region"], master)] = found.get((group["region"], master), 0) + have[master]
            expected[(group["region"], master)] = expected.get((group["region"], master), 0) + mix.get(master, 0)

    masters = []
    for mix in table["kinds"].values():
        masters += [master for master in mix if master not in masters]
    masters += sorted({master for _, master in found} - set(masters))
    regions = list(table["regions"])
    report.append("Spare cells by master and region (found/table)")
    report.append("")
    report.append(f"{'master':26s}" + "".join(f"{region:>13s}" for region in regions) + f"{'total':>13s}")
    for master in masters:
        cells = [f"{found.get((region, master), 0)}/{expected.get((region, master), 0)}" for region in regions]
        total = f"{sum(found.get((region, master), 0) for region in regions)}/" \
                f"{sum(expected.get((region, master), 0) for region in regions)}"
        report.append(f"{master:26s}" + "".join(f"{cell:>13s}" for cell in cells) + f"{total:>13s}")
    found_total = sum(found.values())
    expected_total = sum(expected.values())
    report.append(f"{'all':26s}" + "".join(
        f"{sum(found.get((region, master), 0) for master in masters)}/"
        f"{sum(expected.get((region, master), 0) for master in masters)}".rjust(13) for region in regions)
        + f"{found_total}/{expected_total}".rjust(13))
    report.append("")
    item.summary = f"{found_total} cells in {len(table['groups'])} groups as the table"
    return item


def check_places(table, netlist, groups, report):
    item = Item("places")
    scale = netlist.layout["scale"]
    report.append("Group places (um): cells' bounding box, its centre and its distance from the aim")
    report.append("")
    report.append(f"{'group':16s}{'cells':>6s}{'lower left':>20s}{'upper right':>20s}{'centre':>20s}{'aim':>20s}{'off':>7s}")
    for group in table["groups"]:
        x0, y0, x1, y1 = (round(value * scale) for value in table["regions"][group["region"]]["box"])
        boxes = []
        for instance in groups[group["name"]]:
            cell = netlist.components[instance]
            box = netlist.box(instance)
            if box is None:
                item.fail(f"{instance} is not placed")
                continue
            boxes.append(box)
            if cell["status"] != "FIXED":
                item.fail(f"{instance} is {cell['status']}, not FIXED")
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                item.fail(f"{instance} at ({box[0] / scale:g}, {box[1] / scale:g}) um lies outside region {group['region']}")
        if not boxes:
            report.append(f"{group['name']:16s}{0:6d}")
            continue
        low = (min(box[0] for box in boxes) / scale, min(box[1] for box in boxes) / scale)
        high = (max(box[2] for box in boxes) / scale, max(box[3] for box in boxes) / scale)
        centre = ((low[0] + high[0]) / 2, (low[1] + high[1]) / 2)
        off = abs(centre[0] - group["aim"][0]) + abs(centre[1] - group["aim"][1])
        places = "".join(f"({x:.3f}, {y:.3f})".rjust(20) for x, y in (low, high, centre, group["aim"]))
        report.append(f"{group['name']:16s}{len(boxes):6d}{places}{off:7.2f}")
    report.append("")
    item.summary = "every spare FIXED inside its region"
    return item


def check_inputs(table, netlist, groups, edits):
    ties = Item("inputs tied")
    clocks = Item("clocks")
    scan = Item("scan inputs")
    tied = 0
    on_leaf = 0
    on_port = 0
    scan_flops = 0

    # Scan enable as the design's own scan flops take it.
    styles = Counter()
    for instance, cell in netlist.components.items():
        master = netlist.masters[cell["master"]]
        if "SE" in master["pins"] and is_register(master) and not instance.startswith(PREFIX):
            net = netlist.net(instance, "SE")
            try:
                port, inversions, _ = netlist.root(net) if net else (None, 0, 0)
                styles[(port, inversions % 2) if port else None] += 1
            except SpareError:
                styles[None] += 1
    design_enable = styles.most_common(1)[0][0] if styles else None
    if design_enable is None or design_enable[0] != SCAN_ENABLE:
        scan.fail(f"the design's scan flops take SE from {design_enable}, not from port {SCAN_ENABLE}")

    # A port whose net clocks no register of the design has its tree.
    trees = set()
    for port, net in netlist.layout["port_net"].items():
        connections = netlist.layout["nets"][net]
        if not any(pin == "CLK" and not instance.startswith(PREFIX) and is_register(netlist.master(instance))
                                   for instance, pin in connections if instance != "PIN"):
            trees.add(port)

    for group in table["groups"]:
        members = groups[group["name"]]
        tie_low = [item for item in members if netlist.components[item]["master"].startswith("TIELO")]
        tie_high = [item for item in members if netlist.components[item]["master"].startswith("TIEHI")]
        expected_clocks = table["regions"][group["region"]]["clocks"]
        flop_clocks = []
        for instance in members:
            master = netlist.master(instance)
            if is_tie(master):
                continue
            for pin in inputs(master):
                if (instance, pin) in edits:
                    continue
                net = netlist.net(instance, pin)
                where = f"{instance}/{pin}"
                if net is None:
                    (clocks if pin == "CLK" else scan if pin in ("SI", "SE") else ties).fail(f"{where} is open")
                    continue
                if pin == "CLK" and is_register(master):
                    try:
                        port, inversions, stages = netlist.root(net)
                    except SpareError as error:
                        clocks.fail(f"{where}: {error}")
                        continue
                    flop_clocks.append(port)
                    if inversions % 2:
                        clocks.fail(f"{where} takes {port} inverted")
                    elif stages:
                        on_leaf += 1
                    elif port in trees:
                        clocks.fail(f"{where} sits on the port net {port}, not on a leaf of its tree")
                    else:
                        on_port += 1
                elif pin == "SE" and is_register(master):
                    try:
                        port, inversions, _ = netlist.root(net)
                        enable = (port, inversions % 2)
                    except SpareError as error:
                        enable = error
                    if enable != design_enable:
                        scan.fail(f"{where} is not on the design's scan enable, {design_enable}, but on {enable}")
                elif pin == "SI" and is_register(master):
                    scan_flops += 1
                    if not scan_source(netlist, net):
                        sources = ", ".join(f"{item[0]}/{item[1]}" for item in netlist.drivers(net)) or "nothing"
                        scan.fail(f"{where} is on net {net} from {sources}, not on a scan path")
                else:
                    wanted = tie_high if pin in ("SETN", "RESETN") else tie_low
                    level = "TIEHI" if pin in ("SETN", "RESETN") else "TIELO"
                    drivers = netlist.drivers(net)
                    if len(wanted) != 1 or len(drivers) != 1 or drivers[0][0] != wanted[0]:
                        sources = ", ".join(f"{item[0]}/{item[1]}" for item in drivers) or "nothing"
                        ties.fail(f"{where} is on net {net} from {sources}, not from the group's {level}")
                    else:
                        tied += 1
        if sorted(flop_clocks) != sorted(expected_clocks[index % len(expected_clocks)] for index in range(len(flop_clocks))):
            clocks.fail(f"group {group['name']} flops take {', '.join(sorted(flop_clocks))}, the table {', '.join(expected_clocks)} in turn")
    ties.summary = f"{tied} inputs on their group's tie cells"
    clocks.summary = f"{on_leaf + on_port} flop clocks on their region's clock, {on_leaf} on a tree leaf, " \
                     f"{on_port} on a port without a tree"
    scan.summary = f"{scan_flops} scan spares with SI on a scan path and SE on {SCAN_ENABLE}"
    return [ties, clocks, scan]


def scan_source(netlist, net):
    """True when a net comes from a scan input port or a chain element, through buffers."""
    for _ in range(TRACE_DEPTH):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return False
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin.startswith("scan_in")
        master = netlist.master(instance)
        if is_register(master) and ("SI" in master["pins"] or instance.startswith("scan_lockup_")):
            return True
        if not is_stage(master):
            return False
        net = netlist.net(instance, inputs(master)[0])
        if net is None:
            return False
    return False


def scan_loads(netlist, net, source, depth=0):
    """Loads of a net that are not scan path inputs; empty when all are."""
    wrong = []
    for instance, pin in netlist.loads(net, source):
        if instance == "PIN" or depth > TRACE_DEPTH:
            wrong.append((instance, pin))
            continue
        master = netlist.master(instance)
        if pin == "SI" and is_register(master):
            continue
        if (instance.startswith("scan_lockup_") and pin == "D") or (instance.startswith("scan_out_gate_") and pin == "A"):
            continue
        if is_stage(master) and pin in master["pins"] and master["pins"][pin] == "INPUT":
            output = outputs(master)[0]
            onward = netlist.net(instance, output)
            if onward and netlist.loads(onward, (instance, output)):
                wrong += scan_loads(netlist, onward, (instance, output), depth + 1)
                continue
        wrong.append((instance, pin))
    return wrong


def reaches_chain(netlist, net, source, depth=0):
    """Whether a net reaches a scan path input, directly or through buffers and inverters."""
    for instance, pin in netlist.loads(net, source):
        if instance == "PIN" or depth > TRACE_DEPTH:
            continue
        master = netlist.master(instance)
        if pin == "SI" and is_register(master):
            return True
        if (instance.startswith("scan_lockup_") and pin == "D") or (instance.startswith("scan_out_gate_") and pin == "A"):
            return True
        if is_stage(master) and pin in master["pins"] and master["pins"][pin] == "INPUT":
            output = outputs(master)[0]
            onward = netlist.net(instance, output)
            if onward and reaches_chain(netlist, onward, (instance, output), depth + 1):
                return True
    return False


def check_outputs(table, netlist, groups, in_use):
    item = Item("outputs")
    gates = 0
    scan_flops = 0
    for group in table["groups"]:
        for instance in groups[group["name"]]:
            master = netlist.master(instance)
            if is_tie(master):
                continue
            if instance in in_use:
                # A flop in use still shifts in its chain; its new loads are the edit list's.
                if is_register(master) and "SI" in master["pins"]:
                    for pin in outputs(master):
                        net = netlist.net(instance, pin)
                        if not net or not reaches_chain(netlist, net, (instance, pin)):
                            item.fail(f"{instance}/{pin} drives no chain")
                continue
            for pin in outputs(master):
                net = netlist.net(instance, pin)
                loads = netlist.loads(net, (instance, pin)) if net else []
                where = f"{instance}/{pin}"
                if is_register(master) and "SI" in master["pins"]:
                    wrong = scan_loads(netlist, net, (instance, pin)) if net else []
                    if not loads:
                        item.fail(f"{where} drives no chain")
                    elif wrong:
                        item.fail(f"{where} drives {wrong[0][0]}/{wrong[0][1]}, off the scan path")
                    else:
                        scan_flops += 1
                elif loads:
                    item.fail(f"{where} drives {len(loads)} loads on net {net}, first {loads[0][0]}/{loads[0][1]}")
                else:
                    gates += 1
    item.summary = f"{gates} outputs open, {scan_flops} scan spares driving only the scan path"
    return item


def check_distances(table, netlist, groups, report, in_use):
    item = Item("distance")
    scale = netlist.layout["scale"]
    spares = {instance for members in groups.values() for instance in members}

    def centre(instance):
        box = netlist.box(instance)
        return ((box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale) if box else None

    # spare positions by type: flops by clock, and each gate master
    clocks = {}
    types = {}
    for mix in table["kinds"].values():
        for master in mix:
            if master in netlist.masters and not is_register(netlist.masters[master]) and not is_tie(netlist.masters[master]):
                types.setdefault(master, [])
    for instance in spares:
        # a spare in use is no longer free for the next change
        if instance in in_use:
            continue
        place = centre(instance)
        master_name = netlist.components[instance]["master"]
        master = netlist.masters[master_name]
        if place is None:
            continue
        if is_register(master):
            clock = netlist.clock(instance, clocks)
            types.setdefault(f"flop on {clock}", []).append(place)
        elif master_name in types:
            types[master_name].append(place)

    registers = []
    for instance, cell in netlist.components.items():
        if instance in spares or instance.startswith(PREFIX) or instance.startswith("scan_lockup_"):
            continue
        if is_register(netlist.masters[cell["master"]]):
            place = centre(instance)
            if place is None:
                item.fail(f"register {instance} is not placed")
                continue
            registers.append((instance, place, netlist.clock(instance, clocks)))
    if not registers:
        item.fail("no registers in the layout")
        return item
    limit = table["limit"]
    unclocked = [name for name, _, clock in registers if clock is None]
    if unclocked:
        item.fail(f"{len(unclocked)} registers with no clock port found, first {unclocked[0]}")

    # A register needs a spare flop of its own clock, and a spare of every
    # gate type; each type has its limit.
    limits = {}
    nearest = {}
    for name, places in types.items():
        clock = name[len("flop on "):] if name.startswith("flop on ") else None
        limits[name] = table["clock_limits"].get(clock, limit) if clock else limit
        if not places:
            item.fail(f"no spare {name} in the layout")
        nearest[name] = [(min(abs(x - sx) + abs(y - sy) for sx, sy in places) if places else inf)
                         if clock is None or register_clock == clock else None
                         for _, (x, y), register_clock in registers]
    for clock in sorted({clock for _, _, clock in registers if clock} - {name[len("flop on "):] for name in types if name.startswith("flop on ")}):
        item.fail(f"no spare flop on {clock}")

    # each register to the first region of the table that holds it
    home = []
    for _, (x, y), _ in registers:
        for region, data in table["regions"].items():
            x0, y0, x1, y1 = data["box"]
            if x0 <= x <= x1 and y0 <= y <= y1:
                home.append(region)
                break
        else:
            home.append("outside")

    report.append(f"Distance from each of {len(registers)} registers to the nearest spare of each type, "
                  f"flops of the register's own clock (um, centre to centre)")
    report.append("")
    report.append(f"{'type':26s}{'limit':>7s}{'spares':>7s}{'worst':>9s}{'over':>6s}  register")
    worst = {}
    for name, distance in nearest.items():
        measured = [index for index, value in enumerate(distance) if value is not None]
        if not measured:
            continue
        index = max(measured, key=distance.__getitem__)
        over = sum(1 for position in measured if distance[position] > limits[name])
        report.append(f"{name:26s}{limits[name]:7g}{len(types[name]):7d}{distance[index]:9.2f}{over:6d}  {registers[index][0]}")
        if over:
            item.fail(f"{over} registers farther than {limits[name]:g} um from a spare {name}, "
                      f"worst {registers[index][0]} at {distance[index]:.2f} um")
        if limits[name] not in worst or distance[index] > worst[limits[name]][0]:
            worst[limits[name]] = (float(distance[index]), name, index)
    report.append("")
    report.append("Worst by region of the register (the first region of the table that holds it)")
    report.append("")
    report.append(f"{'region':16s}{'registers':>10s}{'worst':>9s}  {'type':26s}register")
    for region in list(table["regions"]) + ["outside"]:
        members = [index for index, name in enumerate(home) if name == region]
        if not members:
            continue
        best = max(((float(nearest[name][index]), name, index) for name in nearest for index in members
                    if nearest[name][index] is not None))
        report.append(f"{region:16s}{len(members):10d}{best[0]:9.2f}  {best[1]:26s}{registers[best[2]][0]}")
    report.append("")
    item.summary = "; ".join(f"worst {value:.2f} um (limit {bound:g}) from {registers[index][0]} to a spare {name}"
                             for bound, (value, name, index) in sorted(worst.items())) + f", {len(registers)} registers"
    return item


def check_in_use(netlist, groups, edits, uses, report):
    item = Item("in use")
    spares = {instance for members in groups.values() for instance in members}
    in_use = set()
    for (instance, pin), target in sorted(edits.items()):
        if instance not in netlist.components:
            item.fail(f"the edit list names {instance}, which is not in the layout")
            continue
        if instance.startswith(PREFIX):
            if instance not in spares:
                item.fail(f"the edit list names {instance}, which fits no group of the table")
                continue
            in_use.add(instance)
        if pin not in netlist.master(instance)["pins"]:
            item.fail(f"the edit list names {instance}/{pin}, which its master lacks")
            continue
        if target[0] == "pin":
            if target[1] not in netlist.components:
                item.fail(f"the edit of {instance}/{pin} names {target[1]}, which is not in the layout")
                continue
            wanted = netlist.net(target[1], target[2])
        else:
            wanted = target[1]
        found = netlist.net(instance, pin)
        if wanted is None or found != wanted:
            item.fail(f"{instance}/{pin} is on net {found}, the edit list joins it to {wanted}")
    for instance in sorted(uses):
        if instance not in in_use:
            item.fail(f"the edit list notes {instance} in use but edits none of its pins")
    report.append(f"Spares in use ({len(in_use)})")
    report.append("")
    for instance in sorted(in_use):
        cell = netlist.components[instance]
        report.append(f"  {instance:36s}{cell['master']:28s}{uses.get(instance, '')}")
    report.append("")
    functional = sum(1 for instance, _ in edits if not instance.startswith(PREFIX))
    item.summary = f"{len(in_use)} spares in use and {functional} functional pins as the edit list"
    return item, in_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--in-use", type=Path, help="edit list of a metal-only ECO whose spares are in use")
    args = parser.parse_args()

    report = [f"Spare cells of {args.def_file} against {args.table}", ""]
    if args.in_use:
        report[0] += f", spares of {args.in_use} in use"
    try:
        table = read_table(args.table)
        netlist = Netlist(read_def(args.def_file), read_lefs(args.lef))
        for master in {master for mix in table["kinds"].values() for master in mix}:
            if master not in netlist.masters:
                raise SpareError(f"table master {master} is not in the LEF files")
        groups, strays = spare_cells(table, netlist)
        edits, uses = read_edits(args.in_use) if args.in_use else ({}, {})
        items = [check_counts(table, netlist, groups, strays, report), check_places(table, netlist, groups, report)]
        in_use = set()
        if args.in_use:
            use_item, in_use = check_in_use(netlist, groups, edits, uses, report)
            items.append(use_item)
        items += check_inputs(table, netlist, groups, edits)
        items.append(check_outputs(table, netlist, groups, in_use))
        items.append(check_distances(table, netlist, groups, report, set()))

        # Coverage left for the next change, reported only: taking spares
        # into use must shrink it, and the limit holds for the layout as built.
        if in_use:
            free_report = []
            free = check_distances(table, netlist, groups, free_report, in_use)
            report.append("Free spares only, the spares in use left out (for the next change, not checked)")
            report.append("")
            report += free_report
            report += [f"  {problem}" for problem in free.problems] or [f"  {free.summary}"]
            report.append("")
    except (SpareError, OSError, UnicodeDecodeError, ValueError) as error:
        verdict = f"FAIL spare cells: {error}"
        items = []
    else:
        failed = [item for item in items if item.problems]
        if failed:
            verdict = f"FAIL spare cells: {', '.join(item.title for item in failed)} failed; " + failed[0].line()[5:]
        else:
            verdict = f"PASS spare cells: {items[0].summary}, {items[-1].summary}"
            if args.in_use:
                verdict += f", {items[2].summary}"

    lines = []
    for item in items:
        lines.append(item.line())
        lines += [f"  {problem}" for problem in item.problems[1:SHOWN]]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report + lines + [verdict]) + "\n")
    for line in [item.line() for item in items] + [verdict]:
        print(line)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
