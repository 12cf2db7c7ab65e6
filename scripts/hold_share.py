#!/usr/bin/env python3
"""Share of the standard-cell area that hold repair added (instances named hold*), held under 10%."""
import argparse
import re
import sys
from pathlib import Path

from unit_cells import PHYSICAL, instances, liberty_areas

LIMIT = 0.10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas (repeat)")
    parser.add_argument("--out", help="write the figures here too")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    total = 0.0
    hold = 0.0
    hold_count = 0
    unknown = set()
    for cell, name in instances(args.netlist):
        if cell in ("module", "input", "output", "wire", "assign") or cell.startswith(PHYSICAL):
            continue
        if cell not in areas:
            unknown.add(cell)
            continue
        if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            continue
        total += areas[cell]
        if re.match(r"\\?hold\d+$", name):
            hold += areas[cell]
            hold_count += 1
    if unknown:
        print(f"hold share: FAIL, cells with no area in the given Liberty: {sorted(unknown)[:10]}")
        return 1
    if total == 0.0:
        print(f"hold share: FAIL, no standard cells in {args.netlist}")
        return 1

    share = hold / total
    report = (f"hold buffers: {hold_count} cells, {hold:.1f} um2 of {total:.1f} um2 of standard cells, "
              f"{100 * share:.1f}% (limit {100 * LIMIT:.0f}%)\n")
    print(report, end="")
    if args.out:
        Path(args.out).write_text(report)
    if share >= LIMIT:
        print("hold share: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
