#!/usr/bin/env python3
"""Write the edits of a functional ECO: the new fan-in cones of changed registers."""

# The new RTL is synthesized in full, and for each register named in the
# ECO's register list, and each register that the old netlist lacks, its
# fan-in cone is copied out of the new netlist down to registers, clock
# gates, macros, ports and the reset synchronizers. Those leaves exist in
# the routed database under the same names, so the layout script can hook
# the copied gates onto them. Synthesis does not keep gate names from one
# run to the next, so nothing else of the new netlist can be reused.

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
KEPT_PREFIXES = ("u_core_reset.", "u_reg_reset.")


class EcoError(Exception):
    pass


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions.setdefault(macro, {})
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    start = text.index("module ")
    body = text[start:]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    if re.search(r"^\s*assign\s", body, re.M):
        raise EcoError(f"{path}: assign statements are not handled")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\").strip()] = (master, pins)
    return cells, ports


def register_base(name):
    return name.split("$")[0]


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="list of changed registers, one name or name[* a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    old_cells, _ = read_netlist(args.old)
    new_cells, new_ports = read_netlist(args.new)

    def outputs(master):
        return [pin for pin, kind in directions.get(master, {}).items() if kind == "OUTPUT"]

    for name, (master, _) in new_cells.items():
        if master not in directions:
            raise EcoError(f"no LEF for {master} ({name})")

    driver = {}
    for name, (master, pins) in new_cells.items():
        for pin in outputs(master):
            if pin in pins:
                driver[pins[pin]] = (name, pin)

    def is_leaf_cell(name, master):
        return master.startswith(SEQUENTIAL) or master.startswith("fake") or name.startswith(KEPT_PREFIXES)

    old_registers = {register_base(n) for n, (m, _) in old_cells.items() if m.startswith(SEQUENTIAL)}
    new_registers = {register_base(n): n for n, (m, _) in new_cells.items() if m.startswith(("DFF", "SDF", "ASYNC"))}

    # registers to rebuild: the listed ones and every new one
    patterns = []
    for line in Path(args.registers).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    targets = set()
    for pattern in patterns:
        if pattern.endswith("[*"):
            matched = [b for b in new_registers if b.startswith(pattern[:-1])]
        else:
            matched = [b for b in new_registers if b == pattern]
        if not matched:
            raise EcoError(f"register list: {pattern} matches no register of the new netlist")
        targets.update(matched)
    added = sorted(b for b in new_registers if b not in old_registers)
    removed = sorted(b for b in old_registers if b not in {register_base(n) for n in new_cells})
    if removed:
        raise EcoError(f"registers removed by the change are not handled: {removed[:5]}")
    targets.update(added)

    # cones, shared gates once
    cone = []
    seen = set()
    leaves = {}

    def net_reference(net):
        if net in ("1'b0", "1'b1"):
            raise EcoError(f"constant {net} in a cone")
        if net in driver:
            cell, pin = driver[net]
            master = new_cells[cell][0]
            if is_leaf_cell(cell, master):
                if master.startswith(("DFF", "SDF", "ASYNC")):
                    reference = f"reg {register_base(cell)} {pin}"
                elif cell.startswith(KEPT_PREFIXES):
                    # the synchronizer's gates are named anew by each synthesis run
                    reference = f"output {cell.split('.')[0]}"
                else:
                    reference = f"pin {cell} {pin}"
                leaves[net] = reference
                return reference
            return f"net {net}"
        if net in new_ports or bus_base(net) in new_ports:
            leaves[net] = f"port {net}"
            return f"port {net}"
        raise EcoError(f"net {net} has no driver in the new netlist")

    def visit(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in driver:
                continue
            cell, _ = driver[current]
            master, pins = new_cells[cell]
            if is_leaf_cell(cell, master) or cell in seen:
                continue
            seen.add(cell)
            cone.append(cell)
            for pin, pin_net in pins.items():
                if directions[master].get(pin) == "INPUT":
                    stack.append(pin_net)

    for base in sorted(targets):
        visit(new_cells[new_registers[base]][1]["D"])

    lines = [
        "# functional ECO edits, written by scripts/eco_cones.py from the",
        f"# synthesized netlists {Path(args.old).name} (frozen) and {Path(args.new).name} (patched)",
        f"# {len(targets)} registers rebuilt, {len(added)} of them new; {len(cone)} gates copied",
    ]
    # a new register takes its clock from an old one of its unit on the same clock net
    for base in added:
        master, pins = new_cells[new_registers[base]]
        unit = base.rsplit(".", 1)[0] + "."
        siblings = sorted(b for b, n in new_registers.items()
                          if b.startswith(unit) and b in old_registers and new_cells[n][1].get("CLK") == pins.get("CLK"))
        if not siblings:
            raise EcoError(f"{base}: no old register of its unit on clock net {pins.get('CLK')}")
        lines.append(f"eco_new_register {{{new_registers[base]}}} {master} {{{siblings[0]}}}")
    for cell in sorted(cone):
        master, pins = new_cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f"{{{pin} {net_reference(net)}}}")
        lines.append(f"eco_new_gate {{{cell}}} {master} {{{' '.join(connections)}}}")
    for base in sorted(targets):
        master, pins = new_cells[new_registers[base]]
        lines.append(f"eco_rebind {{{base}}} {{{net_reference(pins['D'])}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(targets)} registers ({len(added)} new), {len(cone)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit(f"eco cones: {error}")
