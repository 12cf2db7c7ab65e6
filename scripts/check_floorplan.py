#!/usr/bin/env python3
"""Run the floorplan and scan check (check_floorplan.tcl) in OpenROAD on a placed DEF."""

import os
import subprocess
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED_DEF")
        return 2
    placed = os.path.abspath(sys.argv[1])
    env = dict(os.environ)
    if "PLATFORM_DIR" not in env:
        env["PLATFORM_DIR"] = os.path.join(env["FLOW_HOME"], "platforms", "asap7")
    env["BUILD_DIR"] = os.path.dirname(placed)
    env["PLACED_DEF"] = placed
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.tcl")
    command = ["openroad", "-exit", "-no_init", "-no_splash", script]
    return subprocess.run(command, env=env, check=False).returncode


if __name__ == "__main__":
    sys.exit(main())
