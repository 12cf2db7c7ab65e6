#!/usr/bin/env python3
"""Write the design description of a speed grade: release 1.1's patched sources at another core clock period."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched sources")
    parser.add_argument("out", help="design.json of the speed grade")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    found = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(found) != 1:
        print(f"FAIL speed grade design: no clock {args.clock} in {args.design}", file=sys.stderr)
        return 1
    found[0]["period_ns"] = args.period_ns
    found[0]["target_ns"] = args.period_ns

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"speed grade design: {args.clock} at {args.period_ns} ns, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
