#!/usr/bin/env python3
"""M6 signal tracks in use over the input band and the capture row of a routed DEF.

Counts, at vertical cuts every 0.5 um, the M6 signal wires that cross the cut between the core's bottom and
the capture row's top, and prints the busiest cut. The floorplan check gives the tracks that the grid leaves free.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top", type=float, required=True, help="top of the capture row, um")
    parser.add_argument("--bottom", type=float, default=1.08, help="bottom of the core, um")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        print(f"{args.def_file}: no NETS section")
        return 1
    spans = []
    for x1, y, x2 in re.findall(r"(?:ROUTED|NEW) M6 (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) \*", section[1]):
        y = float(y) / units
        if args.bottom <= y <= args.top and x2 != "*":
            spans.append(sorted((float(x1) / units, float(x2) / units)))
    if not spans:
        print(f"{args.def_file}: no M6 signal wires over the strip")
        return 1
    right = max(span[1] for span in spans)
    busiest, where = 0, 0.0
    x = 0.0
    while x <= right:
        count = sum(1 for a, b in spans if a <= x <= b)
        if count > busiest:
            busiest, where = count, x
        x += 0.5
    print(f"{len(spans)} M6 signal wires over the strip, at most {busiest} across one cut (x {where:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
