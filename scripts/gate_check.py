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


def design_files(design_path="design.json"):
    with open(os.path.join(ROOT, design_path)) as handle:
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


# The hand-off chain definition must list every chain from 0 to the width of
# scan_in once, on its own ports, with all its positions, and its clock
# counts must add up to the length.
def read_scan_definition(path, chains):
    try:
        with open(path) as handle:
            definition = json.load(handle)
        listed = definition["chains"]
        enable = definition["scan_enable"]
        test_mode = definition["test_mode"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"scan definition {path} cannot be read: {error}")
    problems = []
    chain_plusargs = {}
    for chain in listed:
        try:
            number = chain["chain"]
            length = chain["length"]
            if number in chain_plusargs:
                problems.append(f"chain {number} listed twice")
            if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
                problems.append(f"chain {number} names other ports")
            positions = [flop["position"] for flop in chain["flops"]]
            if positions != list(range(length)):
                problems.append(f"chain {number}: {len(positions)} positions listed for length {length}")
            if sum(clock["flops"] for clock in chain["clock_order"]) != length:
                problems.append(f"chain {number}: clock counts against length {length}")
            chain_plusargs[number] = [f"+length_{number}={length}",
                                      f"+invert_{number}={int(bool(chain['scan_out_inverted']))}"]
        except (KeyError, TypeError) as error:
            problems.append(f"a chain entry lacks {error}")
    for number in range(chains):
        if number not in chain_plusargs:
            problems.append(f"chain {number} is not listed")
    for number in chain_plusargs:
        if not isinstance(number, int) or not 0 <= number < chains:
            problems.append(f"chain {number} has no scan port")
    if enable.get("port") != "scan_en" or enable.get("active") not in ("high", "low"):
        problems.append(f"scan enable {enable} is not scan_en, active high or low")
    if problems:
        raise CheckError("scan definition: " + "; ".join(problems))
    plusargs = [arg for number in sorted(chain_plusargs) for arg in chain_plusargs[number]]
    plusargs += [f"+scan_enable_level={int(enable['active'] == 'high')}",
                 f"+ir_length={test_mode['ir_length']}",
                 f"+capture_ir={test_mode['capture_ir']}",
                 f"+ir_scan_mode={test_mode['code']}"]
    return plusargs


# The instruction codes, register layouts, macro depths and run length of
# the hand-off instruction list, as the benches take them.
def tap_plusargs(path):
    try:
        with open(path) as handle:
            tap = json.load(handle)
        codes = {instruction["name"]: instruction["code"] for instruction in tap["instructions"]}
        registers = {register["name"]: register for register in tap["registers"]}
        status = {field["name"]: field for field in registers["MBIST_STATUS"]["fields"]}
        mode = {field["name"]: field for field in registers["MBIST_MODE"]["fields"]}
        macros = tap["macros"]
        plusargs = [
            f"+ir_length={tap['ir_length']}",
            f"+capture_ir={tap['capture_ir']}",
            f"+idcode={int(tap['idcode'], 16)}",
            f"+idcode_length={registers['IDCODE']['length']}",
            f"+ir_mbist_run={codes['MBIST_RUN']}",
            f"+ir_mbist_status={codes['MBIST_STATUS']}",
            f"+ir_mbist_mode={codes['MBIST_MODE']}",
            f"+status_length={registers['MBIST_STATUS']['length']}",
            f"+mode_length={registers['MBIST_MODE']['length']}",
            f"+run_cycles={tap['bist']['run_cycles']}",
            f"+macros={len(macros)}",
            f"+done_bit={status['done']['lsb']}",
            f"+refused_bit={status['refused']['lsb']}",
            f"+fail_lsb={status['fail[0]']['lsb']}",
            f"+address_lsb={status['first_fail[0]']['lsb']}",
            f"+address_width={status['first_fail[0]']['width']}",
            f"+inject_bit={mode['inject']['lsb']}",
            f"+inject_macro_lsb={mode['macro']['lsb']}",
            f"+inject_address_lsb={mode['address']['lsb']}",
        ]
        plusargs += [f"+depth_{macro['index']}={macro['depth']}" for macro in macros]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"TAP instruction list {path} cannot be read: {error}")
    return plusargs


def write_file_list(out_dir, design, cells, bench, helpers=()):
    path = os.path.join(out_dir, "files.f")
    with open(path, "w") as handle:
        handle.write(f"+incdir+{BENCH_DIR}\n")
        for name in cells + design + [os.path.join(BENCH_DIR, helper) for helper in helpers] + [os.path.join(BENCH_DIR, bench)]:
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


# Shift works with scan_en alone, so a wrong test-mode code would pass the
# bench. The definition's code is held to the instruction list instead.
def check_test_mode(definition_path, tap_path):
    with open(definition_path) as handle:
        test_mode = json.load(handle)["test_mode"]
    try:
        with open(tap_path) as handle:
            tap = json.load(handle)
        codes = {instruction["name"]: instruction["code"] for instruction in tap["instructions"]}
        wanted = (codes["SCAN_MODE"], tap["ir_length"], tap["capture_ir"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"TAP instruction list {tap_path} cannot be read: {error}")
    given = (test_mode["code"], test_mode["ir_length"], test_mode["capture_ir"])
    if given != wanted:
        raise CheckError(f"scan definition sets test mode with code, IR length and Capture-IR {given}, "
                         f"the TAP instruction list gives {wanted} for SCAN_MODE")


def run_scan(args, rtl, macros):
    chains = scan_width(args.netlist)
    plusargs = read_scan_definition(args.scan_definition, chains)
    check_test_mode(args.scan_definition, args.tap)
    out_dir = os.path.join(args.out, "scan")
    os.makedirs(out_dir, exist_ok=True)
    cells = cell_models(args.out)
    file_list = write_file_list(out_dir, macros + [os.path.abspath(args.netlist)], cells,
                                "gate_scan_tb.sv", ["scan_enable_protocol.sv"])
    plusargs.append(f"+seed={args.seed}")
    return [simulate(args.sim, file_list, "gate_scan_tb", args.seed, plusargs,
                     os.path.join(out_dir, "sim.log"))]


def run_bist(args, rtl, macros):
    plusargs = tap_plusargs(args.tap)
    out_dir = os.path.join(args.out, "bist")
    os.makedirs(out_dir, exist_ok=True)
    cells = cell_models(args.out)
    file_list = write_file_list(out_dir, macros + [os.path.abspath(args.netlist)], cells,
                                "gate_bist_tb.sv")
    return [simulate(args.sim, file_list, "gate_bist_tb", args.seed, plusargs + [f"+seed={args.seed}"],
                     os.path.join(out_dir, "sim.log"))]


def run_reset(args, rtl, macros):
    plusargs = tap_plusargs(args.tap)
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
            results.append(simulate(args.sim, file_list, "gate_reset_tb", seed, plusargs + [f"+seed={seed}"],
                                    os.path.join(out_dir, f"seed{seed}.log")))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "bist", "reset"])
    parser.add_argument("--sim", required=True, help="simulation command, given FILES TOP SEED PLUSARGS")
    parser.add_argument("--out", required=True, help="folder for file lists, models and logs")
    parser.add_argument("--netlist", help="netlist of a layout stage")
    parser.add_argument("--scan-definition", help="hand-off scan chain definition of that layout")
    parser.add_argument("--tap", help="hand-off TAP instruction list")
    parser.add_argument("--rtl", action="store_true", help="reset check on the RTL as well")
    parser.add_argument("--design", default="design.json", help="design description whose RTL the reset check reads")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()

    label = f"gate {args.check}"
    try:
        if args.check in ("scan", "bist") and not args.netlist:
            raise CheckError("--netlist is needed")
        if args.check == "scan" and not args.scan_definition:
            raise CheckError("--scan-definition is needed")
        if not args.tap:
            raise CheckError("--tap is needed")
        if args.netlist and not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} is missing")
        os.makedirs(args.out, exist_ok=True)
        rtl, macros = design_files(args.design)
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
