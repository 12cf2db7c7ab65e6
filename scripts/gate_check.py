#!/usr/bin/env python3
"""Gate-level checks of dpde: scan shift, memory BIST and four-state reset."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tests", "gate")
TIME_LIMIT_S = 1200


class CheckError(Exception):
    pass


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    macros = [os.path.join(ROOT, macro["model"]) for macro in design["macros"]]
    for path in rtl + macros:
        if not os.path.isfile(path):
            raise CheckError(f"missing design file {path}")
    return rtl, macros


# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions under other names, so a renamed copy is
# written into the build folder for each.
def cell_models(out_dir):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    source = os.path.join(platform, "verilog", "stdcell")
    originals = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v")))
    originals.append(os.path.join(source, "empty.v"))
    if len(originals) < 6 or not all(os.path.isfile(path) for path in originals):
        raise CheckError(f"cell models missing under {source}")

    cell_dir = os.path.join(out_dir, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    written = []
    for original in originals:
        with open(original) as handle:
            text = handle.read()
        base = os.path.splitext(os.path.basename(original))[0]
        for threshold in ("L", "SL"):
            target = os.path.join(cell_dir, f"{base}_{threshold}.v")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(target)
    return written


def scan_width(netlist):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not match:
        raise CheckError(f"{netlist} has no scan_in bus")
    return int(match.group(1)) + 1


# Every line of the chain table must parse, every chain from 0 to the
# width of scan_in must be listed once with all its positions, and the clock
# counts must add up to the length.
def read_chain_table(path, chains):
    if not os.path.isfile(path):
        raise CheckError(f"chain table {path} is missing")
    lengths = {}
    clock_counts = {}
    positions = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit():
                chain = int(fields[1])
                if fields[2] != f"scan_in[{chain}]" or fields[3] != f"scan_out[{chain}]":
                    problems.append(f"line {number}: chain {chain} names other ports")
                if chain in lengths or not fields[4].isdigit():
                    problems.append(f"line {number}: repeated chain or bad length")
                    continue
                lengths[chain] = int(fields[4])
                counts = []
                for item in fields[5].split(","):
                    clock, _, count = item.partition(":")
                    if not count.isdigit():
                        problems.append(f"line {number}: bad clock count '{item}'")
                        continue
                    counts.append((clock, int(count)))
                clock_counts[chain] = counts
                positions[chain] = []
            elif len(fields) == 4 and fields[0].isdigit() and fields[1] == "lockup":
                continue
            elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
                chain = int(fields[0])
                if chain not in positions:
                    problems.append(f"line {number}: position before its chain line")
                    continue
                positions[chain].append((int(fields[1]), fields[3]))
            else:
                problems.append(f"line {number}: not understood: {line.strip()}")

    for chain in range(chains):
        if chain not in lengths:
            problems.append(f"chain {chain} is not listed")
            continue
        length = lengths[chain]
        listed = sorted(position for position, _ in positions[chain])
        if listed != list(range(length)):
            problems.append(f"chain {chain}: {len(listed)} positions listed for length {length}")
        if sum(count for _, count in clock_counts[chain]) != length:
            problems.append(f"chain {chain}: clock counts {clock_counts[chain]} against length {length}")
    for chain in lengths:
        if chain >= chains:
            problems.append(f"chain {chain} has no scan port")
    if problems:
        raise CheckError("chain table: " + "; ".join(problems))
    return lengths


def write_file_list(out_dir, design, cells, bench):
    path = os.path.join(out_dir, "files.f")
    with open(path, "w") as handle:
        handle.write(f"+incdir+{BENCH_DIR}\n")
        for name in cells + design + [os.path.join(BENCH_DIR, bench)]:
            handle.write(name + "\n")
    return path


# A run passes only when the simulator exits 0 and the bench prints its
# PASS line and no FAIL line.
def simulate(simulator, file_list, top, seed, plusargs, log_path):
    command = shlex.split(simulator) + [file_list, top, str(seed)] + plusargs
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S,
                                check=False, cwd=ROOT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = f"time-out after {TIME_LIMIT_S} s\n"
        status = None
    except OSError as error:
        output = f"simulator did not start: {error}\n"
        status = None
    with open(log_path, "w") as handle:
        handle.write(output)

    lines = output.splitlines()
    failures = [line for line in lines if "GATE FAIL" in line]
    passed = [line for line in lines if line.startswith("GATE PASS")]
    for line in lines:
        if line.startswith(("chain ", "fault ", "clean ", "resets:")) or "GATE " in line:
            print("    " + line)
    if status != 0:
        if not failures:
            print("\n".join("    " + line for line in lines[-15:]))
        return False, f"simulator exit {status}, log {log_path}"
    if failures or not passed:
        return False, f"{len(failures)} failure lines, log {log_path}"
    return True, passed[-1]


def run_scan(args, rtl, macros):
    chains = scan_width(args.netlist)
    lengths = read_chain_table(args.chains, chains)
    out_dir = os.path.join(args.out, "scan")
    os.makedirs(out_dir, exist_ok=True)
    cells = cell_models(args.out)
    file_list = write_file_list(out_dir, macros + [os.path.abspath(args.netlist)], cells,
                                "gate_scan_tb.sv")
    plusargs = [f"+length_{chain}={lengths[chain]}" for chain in sorted(lengths)]
    plusargs.append(f"+seed={args.seed}")
    return [simulate(args.sim, file_list, "gate_scan_tb", args.seed, plusargs,
                     os.path.join(out_dir, "sim.log"))]


def run_bist(args, rtl, macros):
    out_dir = os.path.join(args.out, "bist")
    os.makedirs(out_dir, exist_ok=True)
    cells = cell_models(args.out)
    file_list = write_file_list(out_dir, macros + [os.path.abspath(args.netlist)], cells,
                                "gate_bist_tb.sv")
    return [simulate(args.sim, file_list, "gate_bist_tb", args.seed, [f"+seed={args.seed}"],
                     os.path.join(out_dir, "sim.log"))]


def run_reset(args, rtl, macros):
    targets = []
    if args.rtl:
        targets.append(("rtl", [], rtl + macros))
    if args.netlist:
        targets.append(("netlist", cell_models(args.out), macros + [os.path.abspath(args.netlist)]))
    if not targets:
        raise CheckError("reset needs --rtl, --netlist or both")
    results = []
    for name, cells, design in targets:
        out_dir = os.path.join(args.out, f"reset_{name}")
        os.makedirs(out_dir, exist_ok=True)
        file_list = write_file_list(out_dir, design, cells, "gate_reset_tb.sv")
        for seed in args.seeds:
            print(f"  {name}, seed {seed}")
            results.append(simulate(args.sim, file_list, "gate_reset_tb", seed, [f"+seed={seed}"],
                                    os.path.join(out_dir, f"seed{seed}.log")))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "bist", "reset"])
    parser.add_argument("--sim", required=True, help="simulation command, given FILES TOP SEED PLUSARGS")
    parser.add_argument("--out", required=True, help="folder for file lists, models and logs")
    parser.add_argument("--netlist", help="netlist of a layout stage")
    parser.add_argument("--chains", help="scan chain table of that layout")
    parser.add_argument("--rtl", action="store_true", help="reset check on the RTL as well")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()

    label = f"gate {args.check}"
    try:
        if args.check in ("scan", "bist") and not args.netlist:
            raise CheckError("--netlist is needed")
        if args.check == "scan" and not args.chains:
            raise CheckError("--chains is needed")
        if args.netlist and not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} is missing")
        os.makedirs(args.out, exist_ok=True)
        rtl, macros = design_files()
        runner = {"scan": run_scan, "bist": run_bist, "reset": run_reset}[args.check]
        results = runner(args, rtl, macros)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    failed = [message for passed, message in results if not passed]
    if failed:
        print(f"FAIL {label}: {len(failed)} of {len(results)} runs failed ({'; '.join(failed)})")
        return 1
    print(f"PASS {label}: {len(results)} runs ({results[-1][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
