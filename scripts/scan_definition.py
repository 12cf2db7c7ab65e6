#!/usr/bin/env python3
"""Write the scan chain definition of the final layout for the test team."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAP_LIST = ROOT / "doc" / "tap_instructions.toml"
SHIFT_PERIOD_NS = 10.0


class DefinitionError(Exception):
    pass


def netlist_names(path):
    text = path.read_text()
    instances = set(re.findall(r"^\s*[A-Za-z]\w*\s+\\?(\S+?)\s*\(", text, re.M))
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    return instances, ports


def read_table(path):
    chains = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            counts = []
            for item in fields[5].split(","):
                clock, _, count = item.partition(":")
                counts.append((clock, int(count)))
            chains[int(fields[1])] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                      "clocks": counts, "flops": [], "lockup": None}
        elif len(fields) == 4 and fields[0].isdigit() and fields[1] == "lockup":
            chains[int(fields[0])]["lockup"] = {"instance": fields[2], "open_while_low": fields[3]}
        elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
            chains[int(fields[0])]["flops"].append((int(fields[1]), fields[2], fields[3]))
        else:
            problems.append(f"line {number} not understood: {line}")
    if problems:
        raise DefinitionError("; ".join(problems))
    return chains


def build(table, instances, ports, tap):
    problems = []
    definition = []
    for number in sorted(table):
        chain = table[number]
        flops = sorted(chain["flops"])
        if [position for position, _, _ in flops] != list(range(chain["length"])):
            problems.append(f"chain {number}: positions are not 0 to {chain['length'] - 1}")
        if sum(count for _, count in chain["clocks"]) != chain["length"]:
            problems.append(f"chain {number}: clock counts do not add up to {chain['length']}")
        order = [clock for _, _, clock in flops]
        runs = [clock for index, clock in enumerate(order) if index == 0 or order[index - 1] != clock]
        if runs != [clock for clock, _ in chain["clocks"]]:
            problems.append(f"chain {number}: flops change clock in the order {runs}")
        missing = [name for _, name, _ in flops if name not in instances]
        if missing:
            problems.append(f"chain {number}: {len(missing)} flops not in the netlist, first {missing[0]}")
        for port, direction in ((chain["scan_in"], "input"), (chain["scan_out"], "output")):
            base, _, index = port.rstrip("]").partition("[")
            if base not in ports or ports[base][0] != direction or int(index or 0) >= ports[base][1]:
                problems.append(f"chain {number}: no {direction} port {port}")
        lockup = chain["lockup"]
        if (len(chain["clocks"]) > 1) != (lockup is not None):
            problems.append(f"chain {number}: {len(chain['clocks'])} clocks and {'a' if lockup else 'no'} lockup latch")
        if lockup:
            if lockup["instance"] not in instances:
                problems.append(f"chain {number}: lockup latch {lockup['instance']} not in the netlist")
            lockup = dict(lockup, after_position=chain["clocks"][0][1] - 1)
        definition.append({
            "chain": number,
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": chain["length"],
            "clock_order": [{"clock": clock, "flops": count} for clock, count in chain["clocks"]],
            "scan_out_inverted": chain["length"] % 2 == 1,
            "lockup_latch": lockup,
            "flops": [{"position": position, "instance": name, "clock": clock} for position, name, clock in flops],
        })
    if problems:
        raise DefinitionError("; ".join(problems))

    scan_mode = next(i for i in tap["instruction"] if i["name"] == "SCAN_MODE")
    return {
        "design": "dpde",
        "scan_enable": {"port": "scan_en", "active": "high"},
        "test_mode": {
            "instruction": "SCAN_MODE",
            "code": scan_mode["code"],
            "ir_length": tap["ir_length"],
            "capture_ir": tap["capture_ir"],
            "procedure": "With clk and reg_clk stopped, load SCAN_MODE into the TAP instruction register. "
                         "Test mode is on from Update-IR until another instruction is loaded or trst_n falls. "
                         "Then raise scan_en and run clk and reg_clk together.",
        },
        "shift_clocks": {"clk": SHIFT_PERIOD_NS, "reg_clk": SHIFT_PERIOD_NS, "in_phase": True},
        "flop_cell": "SDFH, shifting through QN, so every flop inverts the bit it passes on",
        "lockup_cell": "DLLx1, a latch open while its clock is low, which neither inverts nor adds a shift",
        "chains": definition,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="the chain table of the layout flow")
    parser.add_argument("netlist", type=Path, help="the final netlist")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        for path in (args.table, args.netlist, TAP_LIST):
            if not path.is_file():
                raise DefinitionError(f"{path} is missing")
        instances, ports = netlist_names(args.netlist)
        tap = tomllib.loads(TAP_LIST.read_text())
        definition = build(read_table(args.table), instances, ports, tap)
        if len(definition["chains"]) != ports.get("scan_in", (None, 0))[1]:
            raise DefinitionError(f"{len(definition['chains'])} chains for {ports.get('scan_in')} scan inputs")
    except (DefinitionError, ValueError, KeyError, StopIteration) as error:
        print(f"scan definition: FAIL, {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(definition, indent=1) + "\n")
    lengths = [chain["length"] for chain in definition["chains"]]
    print(f"scan definition: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
