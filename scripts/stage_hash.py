#!/usr/bin/env python3
"""Write a stage's input hash, touching the file only when the hash changes, so make redoes a stage on content alone."""
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hash_file")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--text", action="append", default=[], help="settings or tool versions that count too")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            print(f"stage input {name} is missing", file=sys.stderr)
            return 1
        digest.update(b"file\0" + name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    target = Path(args.hash_file)
    if target.is_file() and target.read_text() == line:
        return 0
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line)
    print(f"{target}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
