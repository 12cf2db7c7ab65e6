#!/usr/bin/env python3
"""Write the IR sources for sign-off: the points on the top-layer supply straps under each VDD and VSS bump.

The bumps of both rails share one array on a 50 um pitch, its first site 25 um in from the die's lower left corner in
x and y. The rails alternate over the array like the squares of a chessboard, so the four nearest sites of every bump
belong to the other rail. A bump feeds every strap of its net that crosses its pad, at points 3 um apart along the
strap inside the pad.
"""
import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
FIRST = 25.0

# rail by the parity of a site's column plus row
EVEN_SITES = "VDD"
ODD_SITES = "VSS"

PAD = 16.0
STEP = 3.0
ALONG = (-2, -1, 0, 1, 2)


def read_def(path):
    """Die box in um, and {net: [(layer, x1, y1, x2, y2, width)]} of the special wires."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)[1]
    wires = {}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coordinates) != 2:
                continue
            (x1, y1), (x2, y2) = coordinates
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            wires.setdefault(net, []).append((layer, *(float(value) / units for value in (x1, y1, x2, y2, width))))
    return die, wires


def sites(die, net):
    """Centres of the bumps of one net, in um."""
    found = []
    column = 0
    x = die[0] + FIRST
    while x <= die[2]:
        row = 0
        y = die[1] + FIRST
        while y <= die[3]:
            if (EVEN_SITES if (column + row) % 2 == 0 else ODD_SITES) == net:
                found.append((x, y))
            row += 1
            y += PITCH
        column += 1
        x += PITCH
    return found


def feed_points(bumps, straps):
    """Points on the straps under each of one net's bumps."""
    points = []
    for x, y in bumps:
        for layer, x1, y1, x2, y2, _ in straps:
            if x1 == x2 and abs(x1 - x) <= PAD / 2:
                points += [(layer, x1, y + k * STEP) for k in ALONG if min(y1, y2) <= y + k * STEP <= max(y1, y2)]
            elif y1 == y2 and abs(y1 - y) <= PAD / 2:
                points += [(layer, x + k * STEP, y1) for k in ALONG if min(x1, x2) <= x + k * STEP <= max(x1, x2)]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--layer", default="M9", help="the supply layer that the bumps land on")
    args = parser.parse_args()

    die, wires = read_def(args.def_file)
    header = [f"# IR sources under the supply bumps, written by scripts/power_bumps.py from the layout's {args.layer} straps",
              f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; regenerate with make bumps after the outline or grid changes"]
    sources = ["[power.sources]"]
    summary = []
    for net in ("VDD", "VSS"):
        bumps = sites(die, net)
        straps = [wire for wire in wires.get(net, []) if wire[0] == args.layer]
        points = feed_points(bumps, straps)
        if not points:
            print(f"no {args.layer} strap of {net} lies under any bump")
            return 1
        header.append(f"# {net} bumps (um): " + ", ".join(f"({x:g}, {y:g})" for x, y in bumps))
        summary.append(f"{net} {len(bumps)} bumps, {len(points)} points")
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        sources.append(f"{net} = [{entries}]")
    lines = header + sources
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {'; '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
