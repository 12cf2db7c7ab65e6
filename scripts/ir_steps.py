#!/usr/bin/env python3
"""Split the static drop of each supply net into the steps of the grid.

Each step is made ideal in turn, from the bumps down, and the drop that goes
away is the step's share: at the net's worst pin of the full grid, and as the
mean over every pin. The activity is a sign-off run's power/instances.tsv. It runs in
OpenROAD, whose grid solver the sign-off uses.
"""
import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STEPS = [
    ("bump and M9/M8 mesh", ["M9", "V8", "M8"]),
    ("M8 to M5 stacks", ["V7", "M7", "V6"]),
    ("M5/M6 straps", ["M6", "V5", "M5"]),
    ("M5 to M2 stacks and macro pins", ["V4", "M4", "V3", "M3", "V2"]),
    ("M1/M2 rails", ["V1", "M2", "M1"]),
]


def drops(path, net):
    """{(instance, x, y): drop in mV} of one voltage file."""
    result = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            result[(row["Instance"], row["X location"], row["Y location"])] = 1000.0 * ((0.7 - volts) if net == "VDD" else volts)
    if not result:
        raise SystemExit(f"{path}: no pins")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--bumps", required=True, help="the IR sources, signoff/dpde_bumps.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.layout, args.power, args.bumps):
        if not os.path.exists(path):
            print(f"FAIL ir steps: {path} is missing")
            return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).with_name("ir_steps.tcl")
    jobs = []
    for net in ("VDD", "VSS"):
        ideal = []
        for index, (name, layers) in enumerate([("full grid", [])] + STEPS[:-1]):
            ideal = ideal + layers
            jobs.append((net, index, name, list(ideal)))

    def analyse(job):
        net, index, _, ideal = job
        stem = out / f"{net}_{index}"
        env = dict(os.environ, IR_DB=args.layout, IR_TECH_LEF=args.lef[0], IR_LEFS=" ".join(args.lef[1:]),
                   IR_POWER=args.power, IR_BUMPS=args.bumps, IR_NET=net, IR_IDEAL=" ".join(ideal), IR_OUT=f"{stem}.csv")
        with open(f"{stem}.log", "w") as log:
            command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, check=False).returncode
        if status != 0 or not Path(f"{stem}.csv").exists():
            return None
        return drops(f"{stem}.csv", net)

    with ThreadPoolExecutor(max_workers=5) as pool:
        solved = list(pool.map(analyse, jobs))
    for job, result in zip(jobs, solved):
        if result is None:
            print(f"FAIL ir steps: the analysis of {job[0]} with {' '.join(job[3]) or 'no layer'} ideal failed, see {out}/{job[0]}_{job[1]}.log")
            return 1

    lines = []
    for net in ("VDD", "VSS"):
        results = [(job[2], result) for job, result in zip(jobs, solved) if job[0] == net]
        base = results[0][1]
        worst = max(base, key=base.get)
        lines.append(f"{net}: {base[worst]:.2f} mV worst at {worst[0]} ({worst[1]}, {worst[2]}), mean {sum(base.values()) / len(base):.2f} mV")
        lines.append(f"  {'step':34s} {'at the worst pin':>17s} {'mean':>8s}")
        for index, (name, _) in enumerate(STEPS):
            here = results[index][1]
            below = results[index + 1][1] if index + 1 < len(results) else {key: 0.0 for key in here}
            share = here[worst] - below.get(worst, 0.0)
            mean = (sum(here.values()) - sum(below.values())) / len(here)
            lines.append(f"  {name:34s} {share:14.2f} mV {mean:5.2f} mV")
    (out / "ir_steps.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
