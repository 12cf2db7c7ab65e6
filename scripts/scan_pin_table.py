#!/usr/bin/env python3
"""Write the scan pins' places on the north edge of a released layout as layout settings, so that a later layout of the block keeps them."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*- (scan_(?:in|out)\[\d+\]) \+ NET .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the released layout's final DEF")
    parser.add_argument("out", help="Tcl settings file to write")
    parser.add_argument("--release", required=True, help="name of the release, for the file's header")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins_section:
        print(f"FAIL scan pin table: {args.def_file} has no UNITS or PINS section")
        return 1
    dbu = int(units.group(1))
    places = {}
    for block in pins_section.group(1).split("\n    - ")[1:]:
        match = PIN.match("    - " + block)
        if match:
            name, layer = match.group(1), match.group(2)
            x = int(match.group(7)) / dbu
            places[name] = (x, layer)
    expected = {f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(16)}
    if set(places) != expected:
        print(f"FAIL scan pin table: found {len(places)} of the 32 scan pins in {args.def_file}")
        return 1

    lines = [f"# scan pins of {args.release} on the north edge (x of the pin's centre,",
             f"# um), written by scripts/scan_pin_table.py from its final DEF",
             "set scan_pin_x [dict create \\"]
    for name in sorted(places, key=lambda pin: places[pin][0]):
        tcl_name = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"  {tcl_name} {places[name][0]:.3f} \\")
    lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan pin table: 32 scan pins of {args.def_file} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
