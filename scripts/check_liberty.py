#!/usr/bin/env python3
"""Check each hand-off timing model against the flat final layout, port by port, with the mode's hand-off SDC.

The flat layout is timed by the command given as --flat-timer, and the model,
in a wrapper that instantiates it, by OpenSTA.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_TIMING = ROOT / "scripts" / "port_timing.tcl"
TIME_LIMIT_S = 1200

# The model has none of the internal pins and macro libraries that the
# hand-off SDC also names for timing the flat layout, and its wrapper is
# the top, so these warnings are expected.
EXPECTED = [r"Warning 347: .*current_design", r"Warning 353: .*library '(fakeram|fakeregfile)\w*' not found",
            r"Warning 363: .*pin '[^']+' not found"]


class ModelError(Exception):
    pass


def wrapper(netlist, out):
    with open(netlist) as handle:
        head = handle.read(400000)
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", head, re.M)
    if not declarations:
        raise ModelError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module dpde_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines += [f"  dpde u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    out.write_text("\n".join(lines) + "\n")


def run(command, environment, log):
    env = dict(os.environ, **environment)
    try:
        result = subprocess.run(command, env=env, cwd=ROOT, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S, check=False)
        return result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        return f"time-out after {TIME_LIMIT_S} s\n", None
    except OSError as error:
        return f"{command[0]} did not start: {error}\n", None


def time_flat(timer, environment, log):
    output, status = run(shlex.split(timer) + [str(PORT_TIMING), str(log)], environment, log)
    if status != 0:
        raise ModelError(f"flat timing failed (exit {status}): {output.strip()[-300:]}")


def time_model(environment, log):
    output, status = run(["sta", "-exit", "-no_splash", str(PORT_TIMING)], environment, log)
    log.write_text(output)
    problems = [line for line in output.splitlines()
                if re.match(r"(Warning|Error)", line) and not any(re.match(pattern, line) for pattern in EXPECTED)]
    if status != 0 or re.search(r"^Error", output, re.M):
        raise ModelError(f"model timing stopped (exit {status}), see {log}")
    if problems:
        raise ModelError(f"model timing gave {len(problems)} unexpected messages, first: {problems[0]}")


# Ports that the mode holds by case analysis carry no timing.
def constant_ports(sdc):
    return set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", sdc.read_text(), re.M))


def read_ports(path):
    ports = {}
    if not path.is_file():
        raise ModelError(f"{path} was not written")
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ModelError(f"{path}: not understood: {line}")
        ports[fields[0]] = (fields[1], fields[2], fields[3])
    if not ports:
        raise ModelError(f"{path} lists no ports")
    return ports


def slack(text):
    return None if text == "INF" else float(text)


# Input setup and hold slacks show the model's setup and hold arcs, output
# setup and hold slacks its late and early clock to output.
FIGURES = {("input", 1): "setup", ("input", 2): "hold", ("output", 1): "clock to output (late)",
           ("output", 2): "clock to output (early)"}


def compare(mode, corner, handoff, build, work, tolerance, timer):
    model = handoff / f"dpde_{mode}_{corner}.lib"
    sdc = handoff / f"dpde_{mode}_{corner}.sdc"
    for path in (model, sdc, build / "6_final.v", build / "6_final.spef"):
        if not path.is_file():
            raise ModelError(f"{path} is missing")
    flat_out = work / f"flat_{mode}_{corner}.txt"
    model_out = work / f"model_{mode}_{corner}.txt"
    for path in (flat_out, model_out):
        path.unlink(missing_ok=True)
    common = {"BUILD_DIR": str(build), "PORT_SDC": str(sdc)}
    time_flat(timer, dict(common, PORT_CORNER=corner, PORT_NETLIST=str(build / "6_final.v"),
                          PORT_SPEF=str(build / "6_final.spef"), PORT_OUT=str(flat_out)),
              work / f"flat_{mode}_{corner}.log")
    time_model(dict(common, PORT_MODEL=str(model), PORT_NETLIST=str(work / "wrapper.v"), PORT_OUT=str(model_out)),
               work / f"model_{mode}_{corner}.log")
    held = constant_ports(sdc)

    flat = read_ports(flat_out)
    abstract = read_ports(model_out)
    if set(flat) != set(abstract):
        raise ModelError(f"ports differ: {sorted(set(flat) ^ set(abstract))[:4]}")
    worst = {}
    problems = []
    compared = 0
    for port, (direction, *values) in flat.items():
        if port in held:
            continue
        for index in (1, 2):
            figure = FIGURES.get((direction, index))
            if figure is None:
                raise ModelError(f"port {port} has direction {direction}")
            flat_slack, model_slack = slack(flat[port][index]), slack(abstract[port][index])
            if (flat_slack is None) != (model_slack is None):
                problems.append(f"{port} {figure}: flat {flat[port][index]}, model {abstract[port][index]}")
                continue
            if flat_slack is None:
                continue
            compared += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(worst.get(figure, (0.0,))[0]):
                worst[figure] = (difference, port)
            if abs(difference) > tolerance:
                problems.append(f"{port} {figure}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps")
    if problems:
        raise ModelError(f"{len(problems)} figures beyond {tolerance:g} ps, first: {problems[0]}")
    if not compared:
        raise ModelError("no port has a timed path")
    summary = ", ".join(f"{figure} {value:+.1f} ({port})" for figure, (value, port) in sorted(worst.items()))
    return f"{compared} figures within {tolerance:g} ps ({len(held)} constant ports left out), model minus flat at worst: {summary}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--build", type=Path, required=True, help="folder of the final layout")
    parser.add_argument("--work", type=Path, required=True, help="folder for logs and port tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--flat-timer", required=True, help="command that times the flat layout, given SCRIPT LOG")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    try:
        wrapper(args.build / "6_final.v", args.work / "wrapper.v")
    except (ModelError, OSError) as error:
        print(f"FAIL liberty: {error}")
        return 1

    def one(pair):
        mode, corner = pair
        try:
            return True, compare(mode, corner, args.handoff, args.build, args.work, args.tolerance, args.flat_timer)
        except (ModelError, OSError) as error:
            return False, str(error)

    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, pairs))
    for (mode, corner), (passed, message) in zip(pairs, results):
        print(f"{'PASS' if passed else 'FAIL'} liberty {mode} {corner}: {message}")
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
