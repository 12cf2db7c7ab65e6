"""Worst setup paths of timer_split.tcl's runs in two timers, split into wire, cell and clock."""

import argparse
import re
import statistics
import sys
from pathlib import Path

ROW = re.compile(r"^\s+((?:-?[\d.]+\s+)+)([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def parse_paths(path):
    """Each path of a report_checks file, keyed by (start, end)."""
    paths = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "rows": [], "lines": {}, "side": "launch"}
            continue
        if current is None:
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            continue
        row = ROW.match(line)
        if row:
            numbers = [float(value) for value in row.group(1).split()]
            kind = "out" if len(numbers) == 5 else "in"
            slew, delay, time = numbers[-3:]
            current["rows"].append({
                "side": current["side"], "edge": row.group(2), "pin": row.group(3),
                "cell": row.group(4) or "", "kind": kind, "slew": slew, "delay": delay, "time": time,
                "cap": numbers[1] if kind == "out" else None})
            continue
        if "data arrival time" in line:
            current["arrival"] = float(line.split()[0])
            current["side"] = "capture"
            continue
        labelled = LINE.match(line)
        if labelled:
            current["lines"][labelled.group(3)] = float(labelled.group(1))
            continue
        match = re.match(r"^\s+(-?[\d.]+)\s+slack", line)
        if match:
            current["slack"] = float(match.group(1))
            paths[(current["start"], current["end"])] = current
            current = None
    return paths


def split(path):
    """Launch and capture latency, data stages, and the checks at the end."""
    start, end = path["start"], path["end"]
    launch = [row for row in path["rows"] if row["side"] == "launch"]
    capture = [row for row in path["rows"] if row["side"] == "capture"]
    at = next(index for index, row in enumerate(launch) if row["pin"].startswith(start + "/"))
    clock_pin = next(row for row in capture if row["pin"].startswith(end + "/"))
    return {
        "launch": launch[at]["time"],
        "capture": clock_pin["time"],
        "stages": launch[at + 1:],
        "crpr": path["lines"].get("clock reconvergence pessimism", 0.0),
        "setup": path["lines"].get("library setup time", 0.0),
        "uncertainty": path["lines"].get("clock uncertainty", 0.0),
    }


def compare(layout, signoff):
    """Slack that sign-off gains over the flow, as wire, cell and clock."""
    first, second = split(layout), split(signoff)
    pins_first = [row["pin"] for row in first["stages"]]
    pins_second = [row["pin"] for row in second["stages"]]
    if pins_first != pins_second:
        raise SystemExit(f"timer split: the timers take different routes to {layout['end']}")
    wire = 0.0
    stages = []
    for one, other in zip(first["stages"], second["stages"]):
        gain = one["delay"] - other["delay"]
        if one["kind"] == "in":
            wire += gain
        stages.append((one, other, gain))
    clock = (second["capture"] - first["capture"]) - (second["launch"] - first["launch"]) \
        + (second["crpr"] - first["crpr"]) + (second["uncertainty"] - first["uncertainty"])

    # The cell share is what remains, so that the three add up to the
    # difference; it takes the library setup time and the rounding of the
    # reports' stage delays (a few hundredths of a ps).
    cell = signoff["slack"] - layout["slack"] - wire - clock
    return {"wire": wire, "cell": cell, "clock": clock, "stages": stages,
            "launch": (first["launch"], second["launch"]), "capture": (first["capture"], second["capture"])}


def spef_totals(path):
    """Per net: total, grounded and coupled capacitance (pF) and summed resistance (ohm)."""
    names = {}
    nets = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = [float(total), 0.0, 0.0, 0.0]
                nets[names.get(key, key)] = net
                section = "net"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*"):
                if section == "names" and line[1].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                elif section != "names":
                    section = None
                continue
            fields = line.split()
            if section == "cap" and len(fields) == 3:
                net[1] += float(fields[2])
            elif section == "cap" and len(fields) == 4:
                net[2] += float(fields[3])
            elif section == "res" and len(fields) == 4:
                net[3] += float(fields[3])
    return nets


def signoff_slacks(facts):
    slacks = {}
    for line in Path(facts).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            slacks[fields[5]] = float(fields[4]) * 1000.0
    return slacks


def endpoint_slacks(table):
    slacks = {}
    for line in Path(table).read_text().splitlines():
        pin, slack = line.split("\t")
        slacks[pin] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="timer_split.tcl's folder from the layout tool")
    parser.add_argument("--signoff", required=True, help="timer_split.tcl's folder from sign-off's timer")
    parser.add_argument("--facts", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--also", action="append", default=[], help="more folders of the same mode, NAME=FOLDER")
    parser.add_argument("--other-mode", action="append", default=[], help="folders of another mode, NAME=FOLDER")
    parser.add_argument("--stages", required=True, help="stage table to write")
    parser.add_argument("--spef", nargs=2, metavar=("FLOW", "SIGNOFF"), help="two extractions of the layout to weigh")
    arguments = parser.parse_args()

    folders = {"layout": Path(arguments.layout), "signoff": Path(arguments.signoff)}
    same_mode = set(folders)
    for extra in arguments.also + arguments.other_mode:
        name, folder = extra.split("=", 1)
        folders[name] = Path(folder)
        if extra in arguments.also:
            same_mode.add(name)
    for folder in folders.values():
        for corner in ("flow", "wires", "signoff"):
            for name in (f"paths_{corner}.rpt", f"endpoints_{corner}.tsv"):
                if not (folder / name).exists():
                    raise SystemExit(f"timer split: FAIL, no {folder / name}")

    reports = {(timer, corner): parse_paths(folder / f"paths_{corner}.rpt")
               for timer, folder in folders.items() for corner in ("flow", "wires", "signoff")}
    flow = reports[("layout", "flow")]
    signoff = reports[("signoff", "signoff")]
    facts = signoff_slacks(arguments.facts)

    print("Slack (ps) of each path in each timer and corner")
    columns = [(timer, corner) for timer in folders for corner in ("flow", "wires", "signoff")]
    print("start\tend\t" + "\t".join(f"{timer}/{corner}" for timer, corner in columns) + "\tsign-off's own")
    for key in flow:
        own = facts.get(key[1] + "/D")
        cells = [f"{reports[column][key]['slack']:.2f}" if key in reports[column] else "-" for column in columns]
        print(f"{key[0]}\t{key[1]}\t" + "\t".join(cells) + (f"\t{own:.2f}" if own is not None else "\t-"))

    print("\nSign-off over the flow (ps): difference, of which wire, cell and clock; then extraction and timer")
    with open(arguments.stages, "w") as table:
        table.write("start\tend\tpin\tcell\tkind\tedge\tslew_flow\tslew_signoff\tcap_flow\tcap_signoff"
                    "\tdelay_flow\tdelay_signoff\tgain\n")
        for key in flow:
            if key not in signoff:
                print(f"{key[0]}\t{key[1]}\tnot reported by sign-off's timer")
                continue
            result = compare(flow[key], signoff[key])
            difference = signoff[key]["slack"] - flow[key]["slack"]
            extraction = reports[("layout", "wires")][key]["slack"] - flow[key]["slack"]
            timer = signoff[key]["slack"] - reports[("layout", "wires")][key]["slack"]
            print(f"{key[0]}\t{key[1]}\t{flow[key]['slack']:.2f}\t{signoff[key]['slack']:.2f}\t{difference:.2f}"
                  f"\twire {result['wire']:.2f}\tcell {result['cell']:.2f}\tclock {result['clock']:.2f}"
                  f"\textraction {extraction:.2f}\ttimer {timer:.2f}"
                  f"\tlaunch {result['launch'][0]:.2f}/{result['launch'][1]:.2f}"
                  f"\tcapture {result['capture'][0]:.2f}/{result['capture'][1]:.2f}")
            for one, other, gain in result["stages"]:
                table.write("\t".join(str(value) for value in (
                    key[0], key[1], one["pin"], one["cell"], one["kind"], one["edge"], one["slew"], other["slew"],
                    one["cap"] if one["cap"] is not None else "", other["cap"] if other["cap"] is not None else "",
                    one["delay"], other["delay"], f"{gain:.2f}")) + "\n")
            largest = sorted(result["stages"], key=lambda stage: -stage[2])[:3]
            for one, other, gain in largest:
                print(f"\t\t{one['pin']} ({one['cell']}) {one['kind']} {one['edge']}: slew {one['slew']:.1f}/{other['slew']:.1f}"
                      f" load {one['cap'] or 0:.2f}/{other['cap'] or 0:.2f} delay {one['delay']:.2f}/{other['delay']:.2f}"
                      f" gain {gain:.2f}")

    print("\nEndpoints within 150 ps in the flow's reading, against sign-off's own slack (ps)")
    for name in folders:
        if name == "signoff" or name not in same_mode:
            continue
        mine = endpoint_slacks(folders[name] / "endpoints_flow.tsv")
        gains = sorted((facts[pin] - slack, pin, slack, facts[pin]) for pin, slack in mine.items() if pin in facts)
        missing = len(mine) - len(gains)
        values = [gain for gain, *_ in gains]
        quartiles = statistics.quantiles(values, n=20)
        print(f"{name}: {len(values)} endpoints ({missing} not in sign-off's facts); gain least {values[0]:.1f},"
              f" 5% {quartiles[0]:.1f}, median {statistics.median(values):.1f}, 95% {quartiles[-1]:.1f},"
              f" most {values[-1]:.1f}")
        for gain, pin, slack, own in gains[:5]:
            print(f"\t{pin}\tflow {slack:.1f}\tsign-off {own:.1f}\tgain {gain:.1f}")
        for limit in (50.0, 100.0):
            near = [gain for gain, pin, slack, own in gains if own < limit]
            if near:
                print(f"\tsign-off slack under {limit:.0f}: {len(near)} endpoints, least gain {min(near):.1f},"
                      f" median {statistics.median(near):.1f}")
    own = endpoint_slacks(folders["signoff"] / "endpoints_signoff.tsv")
    apart = [abs(own[pin] - facts[pin]) for pin in own if pin in facts]
    print(f"\nsignoff/signoff against sign-off's facts: {len(apart)} of {len(own)} endpoints found,"
          f" largest difference {max(apart):.3f}")

    print("\nEndpoints within 150 ps in both: sign-off's extraction over the flow's, and each folder over the layout's")
    for name in sorted(same_mode):
        flow_side = endpoint_slacks(folders[name] / "endpoints_flow.tsv")
        wires = endpoint_slacks(folders[name] / "endpoints_wires.tsv")
        gains = sorted(wires[pin] - flow_side[pin] for pin in flow_side if pin in wires)
        print(f"{name} extraction: {len(gains)} endpoints, least {gains[0]:.1f}, median {statistics.median(gains):.1f},"
              f" most {gains[-1]:.1f}")
        if name in ("layout", "signoff"):
            continue
        layout_side = endpoint_slacks(folders["layout"] / "endpoints_flow.tsv")
        moves = [flow_side[pin] - layout_side[pin] for pin in layout_side if pin in flow_side]
        print(f"{name} over layout: {len(moves)} endpoints, {sum(move > 1.0 for move in moves)} by over 1 ps,"
              f" {sum(move > 5.0 for move in moves)} by over 5 ps, most {max(moves):.1f}")

    if arguments.spef:
        flow_nets, signoff_nets = (spef_totals(path) for path in arguments.spef)
        common = sorted(set(flow_nets) & set(signoff_nets))
        print(f"\nExtractions: {len(flow_nets)} and {len(signoff_nets)} nets, {len(common)} in both; flow, sign-off, ratio")
        for index, label in enumerate(("total capacitance (pF)", "grounded (pF)", "coupled (pF)", "resistance (ohm)")):
            flow_sum = sum(flow_nets[net][index] for net in common)
            signoff_sum = sum(signoff_nets[net][index] for net in common)
            print(f"{label}\t{flow_sum:.6g}\t{signoff_sum:.6g}\t{flow_sum / signoff_sum:.4f}")
        ratios = [flow_nets[net][0] / signoff_nets[net][0] for net in common if signoff_nets[net][0] > 0]
        print(f"median ratio of a net's total capacitance: {statistics.median(ratios):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
