#!/usr/bin/env python3
"""Keep the RTL file list of design.json in step with rtl/: the package first, then every other file by name."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def rtl_files():
    # Only committed files count, so that a checkout builds what design.json names.
    package = "rtl/dpde_pkg.sv"
    listed = subprocess.run(["git", "ls-files", "rtl/*.sv"], cwd=ROOT, capture_output=True, text=True, check=True)
    rest = sorted(listed.stdout.split())
    return [package] + [name for name in rest if name != package]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if design.json is out of date, and change nothing")
    args = parser.parse_args()

    path = ROOT / "design.json"
    design = json.loads(path.read_text())
    wanted = rtl_files()
    if design["files"] == wanted:
        return 0
    if args.check:
        missing = sorted(set(wanted) - set(design["files"]))
        extra = sorted(set(design["files"]) - set(wanted))
        print(f"design.json files are out of date: missing {missing}, extra {extra}; run scripts/design_files.py")
        return 1
    design["files"] = wanted
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.json now lists {len(wanted)} RTL files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
