#!/usr/bin/env python3
"""Keep the frozen exceptions of the ECO's sign-off configuration equal to the cells the ECO removed."""

# The functional ECO sweeps the gates of the rebuilt registers' old fan-in,
# and lists each in its change report. Sign-off's [frozen] table must name
# every one of them under except, and nothing else. --check compares and
# changes nothing.

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# removed cells, written by scripts/eco_frozen_except.py from the ECO's change report\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="the ECO's reports/5_eco_changes.txt")
    parser.add_argument("--config", default="signoff/dpde_eco.toml")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    removed = []
    for line in Path(args.changes).read_text().splitlines():
        match = re.match(r"^removed (?!cells )(\S+)$", line)
        if match:
            removed.append(match.group(1).replace("\\", ""))
    counted = re.search(r"^removed cells (\d+)$", Path(args.changes).read_text(), re.M)
    if not counted or int(counted.group(1)) != len(removed):
        print(f"FAIL frozen exceptions: {args.changes} does not list its removed cells in full")
        return 1

    config = Path(args.config).read_text()
    pattern = re.compile(r"(?:" + re.escape(BEGIN) + r")?except = \[[^\]]*\]\n", re.S)
    if len(pattern.findall(config)) != 1:
        print(f"FAIL frozen exceptions: no single except list in {args.config}")
        return 1
    listed = "".join(f'  "{name}",\n' for name in sorted(removed))
    block = BEGIN + "except = [\n" + listed + "]\n"
    current = pattern.search(config).group(0)
    if args.check:
        if current != block:
            print(f"FAIL frozen exceptions: {args.config} does not list the {len(removed)} removed cells; run make eco-frozen-list")
            return 1
        print(f"PASS frozen exceptions: {len(removed)} removed cells listed")
        return 0
    Path(args.config).write_text(config.replace(current, block))
    print(f"{args.config}: {len(removed)} removed cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
