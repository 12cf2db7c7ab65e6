#!/usr/bin/env python3
"""Runs the gate-level checks on bad copies of a netlist and its scan chain definition.

Each copy carries one fault that its check must report: a chain definition
one flop short, a scan input cut inside a chain, a memory whose write enable is
cut, and the link's valid flop fed from its own output, so that no reset
reaches it. The run passes when every check fails on its fault.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def short_chain(definition, out, chain):
    with open(definition) as handle:
        data = json.load(handle)
    entry = next((item for item in data["chains"] if item["chain"] == chain), None)
    if entry is None:
        sys.exit(f"chain {chain} not in {definition}")
    entry["length"] -= 1
    entry["flops"].pop()
    entry["clock_order"][-1]["flops"] -= 1
    entry["scan_out_inverted"] = not entry["scan_out_inverted"]
    with open(out, "w") as handle:
        json.dump(data, handle, indent=1)


def chain_flop(definition, chain, position):
    with open(definition) as handle:
        data = json.load(handle)
    for item in data["chains"]:
        if item["chain"] == chain:
            for flop in item["flops"]:
                if flop["position"] == position:
                    return flop["instance"]
    sys.exit(f"chain {chain} has no position {position}")


def instance_span(text, pattern):
    match = re.search(r"^ \S+ (" + pattern + r")\s+\(", text, re.M)
    if not match:
        sys.exit(f"no instance matches {pattern}")
    return match.start(), text.index(");", match.start()) + 2


def pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\((\{[^}]*\}|[^()]*)\)")


def pin_net(text, pattern, pin):
    start, end = instance_span(text, pattern)
    match = pin_pattern(pin).search(text[start:end])
    if not match:
        sys.exit(f"pin {pin} not found on {pattern}")
    return match.group(1)


# An escaped name keeps the space that ends it.
def tie(text, pattern, pin, net):
    start, end = instance_span(text, pattern)
    body, count = pin_pattern(pin).subn(lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"pin {pin} not found on {pattern}")
    return text[:start] + body + text[end:]


def escaped(name):
    return re.escape("\\" + name + " ")


# A fault counts as caught when its check fails with a message about it.
def check(args, name, check_args, expected):
    command = [sys.executable, os.path.join(ROOT, "scripts", "gate_check.py")] + check_args
    command += ["--sim", args.sim, "--out", os.path.join(args.out, name)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    lines = result.stdout.splitlines()
    verdict = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    reports = [line.strip() for line in lines if "GATE FAIL" in line and expected in line]
    print(f"  {name}: {verdict[-1] if verdict else 'no verdict'}")
    if reports:
        print("    " + reports[0])
    return result.returncode != 0 and bool(reports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-definition", required=True)
    parser.add_argument("--tap", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()
    caught = []

    # chain 3 one flop short in the definition
    definition = os.path.join(args.out, "short_chain.json")
    short_chain(args.scan_definition, definition, 3)
    scan_args = ["--scan-definition", definition, "--tap", args.tap]
    caught.append(check(args, "short_chain", ["scan", "--netlist", args.netlist] + scan_args,
                        "chain 3:"))

    # the scan input of chain 9's flop 200 tied low
    netlist = os.path.join(args.out, "cut_scan_in.v")
    with open(netlist, "w") as handle:
        handle.write(tie(text, escaped(chain_flop(args.scan_definition, 9, 200)), "SI", "1'b0"))
    scan_args = ["--scan-definition", args.scan_definition, "--tap", args.tap]
    caught.append(check(args, "cut_scan_in", ["scan", "--netlist", netlist] + scan_args,
                        "chain 9:"))

    # the coupling macro never written
    netlist = os.path.join(args.out, "cut_write_enable.v")
    with open(netlist, "w") as handle:
        handle.write(tie(text, r"\\u_coupling_mem\S*u_macro ", "we_in", "1'b0"))
    caught.append(check(args, "cut_write_enable", ["bist", "--netlist", netlist, "--tap", args.tap], "fail flags"))

    # the link's valid flop loses its reset
    flop = r"\\u_coef_link\.dfe_coef_valid\S* "
    netlist = os.path.join(args.out, "lost_reset.v")
    with open(netlist, "w") as handle:
        handle.write(tie(text, flop, "D", pin_net(text, flop, "QN")))
    caught.append(check(args, "lost_reset", ["reset", "--netlist", netlist, "--tap", args.tap, "--seeds", "3"],
                        "dfe_coef_valid unknown"))

    if all(caught):
        print(f"PASS gate faults: all {len(caught)} bad inputs were caught")
        return 0
    print(f"FAIL gate faults: {caught.count(False)} of {len(caught)} bad inputs passed their check")
    return 1


if __name__ == "__main__":
    sys.exit(main())
