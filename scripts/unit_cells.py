#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit, from the module path that starts each instance name, and its Vt mix.

Tap, fill and decap cells carry no logic and are left out. The run fails when SLVT passes 32% of the cells.
"""
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

# Units in report order: the instance path that starts their cells' names.
UNITS = [
    ("datapath: capture", "u_datapath.u_capture"),
    ("datapath: read fan-in", "u_datapath.u_fanin"),
    ("datapath: coefficient cache", "u_datapath.u_cache"),
    ("datapath: reflection lanes", "u_datapath.gen_reflect"),
    ("datapath: basis", "u_datapath.u_basis"),
    ("datapath: Gram lanes", "u_datapath.gen_gram"),
    ("datapath: Gram store ports", "u_datapath.u_gram_port"),
    ("datapath: sequencer", "u_datapath.u_seq"),
    ("datapath: glue", "u_datapath"),
    ("solver", "u_solver"),
    ("coefficient link", "u_coef_link"),
    ("control", "u_control"),
    ("registers", "u_regs"),
    ("MBIST controller", "u_mbist"),
    ("TAP", "u_tap"),
    ("macro wrappers", ("gen_capture_mem", "u_coupling_mem", "gen_gram_mem", "u_solver_mem")),
    ("reset synchronizers", ("u_core_reset", "u_reg_reset")),
]
SLVT_LIMIT = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as text:
            cell = None
            for line in text:
                if found := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                    cell = found[1]
                elif cell and (found := re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)):
                    areas[cell] = float(found[1])
                    cell = None
    return areas


def instances(netlist):
    """(cell, instance) of each instance in the netlist's one module."""
    text = Path(netlist).read_text()
    return re.findall(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def unit_of(name):
    name = name.lstrip("\\")
    for label, prefixes in UNITS:
        for prefix in (prefixes,) if isinstance(prefixes, str) else prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return label
    return "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas (repeat)")
    parser.add_argument("--out", help="write the table here too")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    cells, area = collections.Counter(), collections.Counter()
    macros, flavours, unknown = collections.Counter(), collections.Counter(), set()
    for cell, name in instances(args.netlist):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell.startswith(PHYSICAL):
            continue
        if cell not in areas:
            unknown.add(cell)
            continue
        if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R", "_ASAP7_75t_SRAM")):
            macros[cell] += 1
            continue
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += areas[cell]
        flavours[cell.rsplit("_", 1)[1]] += 1
    if unknown:
        print(f"cells with no area in the given Liberty: {sorted(unknown)}")
        return 1

    total = sum(cells.values())
    lines = [f"{'unit':32} {'cells':>8} {'area um2':>10} {'share':>7}"]
    for label in [label for label, _ in UNITS] + ["top level"]:
        if cells[label]:
            lines.append(f"{label:32} {cells[label]:8d} {area[label]:10.1f} {100 * cells[label] / total:6.1f}%")
    lines.append(f"{'standard cells':32} {total:8d} {sum(area.values()):10.1f}")
    for cell, count in sorted(macros.items()):
        lines.append(f"{'macro ' + cell:32} {count:8d} {count * areas[cell]:10.1f}")
    slvt = flavours["SL"] / total if total else 0.0
    lines.append(f"Vt mix: {', '.join(f'{flavour} {count}' for flavour, count in sorted(flavours.items()))}; "
                 f"SLVT {100 * slvt:.1f}% of cells (limit {100 * SLVT_LIMIT:.0f}%)")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).write_text(report)
    if slvt > SLVT_LIMIT:
        print(f"SLVT share {100 * slvt:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
