#!/usr/bin/env python3
"""List the spare cells of a layout for the ECO team, one CSV row a cell."""

import argparse
import csv
import os
import subprocess
import sys
import tempfile
from pathlib import Path

from check_spares import Netlist, SpareError, is_register, read_def, read_edits, read_lefs, read_table, spare_cells

COLUMNS = ("instance", "master", "group", "region", "x_um", "y_um", "orientation", "clock", "chain", "position")
USE_COLUMNS = ("in_use", "function")


def settings_lefs(settings_file):
    """LEF files named by the layout settings."""
    script = f"source {settings_file}\nputs [concat $tech_lef $cell_lefs $macro_lefs]\n"
    # The settings make a report folder under BUILD_DIR, so they get a scratch one.
    with tempfile.TemporaryDirectory() as scratch:
        environment = dict(os.environ, BUILD_DIR=scratch)
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not result.stdout.split():
        raise SpareError(f"{settings_file} gives no LEF files: {result.stderr.strip()[:200]}")
    return [Path(name) for name in result.stdout.split()]


def read_chains(path):
    """Chain and position of each scan flop of a scan chain file."""
    if not path.is_file():
        raise SpareError(f"{path} is missing")
    places = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "chain" or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[0].isdigit():
            raise SpareError(f"{path} line {number} is not read: {line.strip()}")
        if words[1] == "lockup":
            continue
        places[words[2].replace("\\", "")] = (int(words[0]), int(words[1]))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scan", type=Path, help="scan chain file of the same layout, for the chain and position of each scan spare")
    parser.add_argument("--lef", type=Path, nargs="+", help="LEF files (default: those of the layout settings)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--in-use", type=Path, help="edit list of a metal-only ECO, whose spares are marked in use")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        lefs = args.lef or settings_lefs(args.settings)
        netlist = Netlist(read_def(args.def_file), read_lefs(lefs))
        groups, strays = spare_cells(table, netlist)
        if strays:
            raise SpareError(f"{len(strays)} spare cells fit no group of the table, first {strays[0]}")
        chains = read_chains(args.scan) if args.scan else {}
        edits, uses = read_edits(args.in_use) if args.in_use else ({}, {})
        spares = {instance for members in groups.values() for instance in members}
        connections = {}
        for (instance, pin), target in edits.items():
            if instance.startswith("spare_"):
                if instance not in spares:
                    raise SpareError(f"{args.in_use} edits {instance}, which is no spare of the layout")
                connections.setdefault(instance, []).append(f"{pin}={' '.join(target[1:])}")

        scale = netlist.layout["scale"]
        rows = []
        for group in table["groups"]:
            for instance in groups[group["name"]]:
                cell = netlist.components[instance]
                if cell["place"] is None:
                    raise SpareError(f"{instance} is not placed")
                x, y, orient = cell["place"]
                clock = ""
                chain = position = ""
                if is_register(netlist.master(instance)):
                    net = netlist.net(instance, "CLK")
                    if net is None:
                        raise SpareError(f"{instance} has no clock")
                    clock = netlist.root(net)[0]
                    if "SI" in netlist.master(instance)["pins"] and args.scan:
                        if instance not in chains:
                            raise SpareError(f"{instance} is in no chain of {args.scan}")
                        chain, position = chains[instance]
                row = (instance, cell["master"], group["name"], group["region"], f"{x / scale:.3f}",
                       f"{y / scale:.3f}", orient, clock, chain, position)
                if args.in_use:
                    # the function noted in the edit list, else the connections it makes
                    used = instance in connections
                    function = uses.get(instance) or "; ".join(sorted(connections.get(instance, [])))
                    row += ("yes" if used else "no", function if used else "")
                rows.append(row)
    except (SpareError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"spare list: {error}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# spare cells of {args.def_file.name} for metal-only ECOs, written by scripts/spare_list.py\n")
        handle.write("# x_um and y_um give the lower left corner; position 0 is next to the chain's scan_in\n")
        writer = csv.writer(handle, lineterminator="\n")
        if args.in_use:
            handle.write(f"# in_use and function from {args.in_use}\n")
        writer.writerow(COLUMNS + (USE_COLUMNS if args.in_use else ()))
        writer.writerows(rows)
    flops = sum(1 for row in rows if row[7])
    used = f", {sum(1 for row in rows if row[10] == 'yes')} in use" if args.in_use else ""
    print(f"spare list: {len(rows)} cells in {len(table['groups'])} groups, {flops} flops{used}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
