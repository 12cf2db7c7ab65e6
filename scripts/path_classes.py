#!/usr/bin/env python3
"""Group the setup path ends that scripts/path_ends.tcl wrote by unit and path class, with counts and worst slack."""

import argparse
import re
import sys
from pathlib import Path

# (class, startpoint pattern, endpoint pattern), first match wins; names are
# the flat netlist's with bus indices kept
CLASSES = [
    ("Gram lane accumulate (old word + product to write data)", r"u_gram_port\.lane_old|gen_gram\[\d\]\.u_lane\.product", r"gen_gram\[\d\]\.u_lane\.wr_data"),
    ("Gram lane multiply, partial products", r"gen_gram\[\d\]\.u_lane\.[ab]_", r"gen_gram\[\d\]\.u_lane\.u_(re|im)\."),
    ("Gram lane multiply, product sum", r"gen_gram\[\d\]\.u_lane\.u_(re|im)\.", r"gen_gram\[\d\]\.u_lane\.product"),
    ("reflection lane accumulate (40-bit add and select)", r"", r"gen_reflect\[\d\]\.u_lane\.acc_"),
    ("reflection lane multiply", r"gen_reflect\[\d\]\.u_lane\.", r"gen_reflect\[\d\]\.u_lane\.u_(re|im)\."),
    ("reflection output into the basis", r"gen_reflect\[\d\]\.u_lane\.acc_", r"u_basis\."),
    ("basis multiply", r"u_basis\.", r"u_basis\.(u_mul|product|m2_value)"),
    ("basis, other", r"", r"u_basis\."),
    ("solver floating-point units", r"u_solver\.u_f|u_solver\.u_fmul|u_solver\.u_fadd", r"u_solver\."),
    ("solver control into its units", r"u_solver\.(step|phase|loop)", r"u_solver\.u_f"),
    ("solver control", r"u_solver\.", r"u_solver\."),
    ("macro read data", r"u_mem|gen_\w+_mem", r""),
    ("macro inputs", r"", r"u_mem|gen_\w+_mem"),
    ("ports", r"^(dfe_|reg_|scan_|t[dm])", r""),
    ("ports", r"", r"^(dfe_|reg_|scan_|t[dm])"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="path ends from scripts/path_ends.tcl")
    parser.add_argument("--near", type=float, default=20.0, help="also count ends met by less than this (ps)")
    args = parser.parse_args()

    lines = Path(args.ends).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        print(f"FAIL path classes: {args.ends} has no header line")
        return 1
    print(lines[0].lstrip("# "))
    groups = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            print(f"FAIL path classes: line {number} of {args.ends} does not parse")
            return 1
        slack = float(fields[0])
        group = groups.setdefault(classify(fields[1], fields[2]), {"failing": 0, "near": 0, "worst": None, "end": ""})
        if slack < 0:
            group["failing"] += 1
        elif slack < args.near:
            group["near"] += 1
        if group["worst"] is None or slack < group["worst"]:
            group["worst"] = slack
            group["end"] = fields[2]

    print(f"{'class':58} {'failing':>7} {'met <' + str(int(args.near)) + ' ps':>10} {'worst ps':>9}  worst endpoint")
    failing = 0
    for name, group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        failing += group["failing"]
        print(f"{name:58} {group['failing']:7d} {group['near']:10d} {group['worst']:9.1f}  {group['end']}")
    print(f"{failing} failing endpoints in {len(groups)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
