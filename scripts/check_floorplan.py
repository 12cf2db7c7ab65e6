#!/usr/bin/env python3
"""Run the floorplan and scan check (check_floorplan.tcl) on a placed DEF."""

import argparse
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("--tool", default="openroad -exit -no_init -no_splash",
                        help="command that runs an OpenROAD script, given the script last")
    args = parser.parse_args()
    placed = os.path.abspath(args.placed_def)
    env = dict(os.environ)
    if "PLATFORM_DIR" not in env:
        env["PLATFORM_DIR"] = os.path.join(env["FLOW_HOME"], "platforms", "asap7")
    env["BUILD_DIR"] = os.path.dirname(placed)
    env["PLACED_DEF"] = placed
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.tcl")
    command = shlex.split(args.tool) + [script]
    return subprocess.run(command, env=env, check=False).returncode


if __name__ == "__main__":
    sys.exit(main())
