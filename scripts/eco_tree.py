#!/usr/bin/env python3
"""Make the patched copy of the sources that a functional ECO builds from."""

# The release's sources stay as they are. Their RTL, bench and design.json
# are copied under the ECO's build folder, each patch is applied there with
# no fuzz, and a design.json for the copy is written next to it, its paths
# counted from the project's root like the release's own.

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "design.json")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy, under the ECO's build folder")
    parser.add_argument("--design-out", required=True, help="design.json of the copy")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or list(out.rglob("*.rej")):
            print(f"FAIL eco tree: {patch} does not apply cleanly", file=sys.stderr)
            print(result.stderr, file=sys.stderr)
            return 1

    design = json.loads((out / "design.json").read_text())

    def moved(path):
        return str(out / path) if (out / path).exists() and path.split("/")[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    Path(args.design_out).write_text(json.dumps(design, indent=2) + "\n")
    changed = [path for path in design["files"] + design["bench"]["files"] if path.startswith(str(out))]
    print(f"eco tree: {len(args.patch)} patches applied, {len(changed)} source files taken from {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
