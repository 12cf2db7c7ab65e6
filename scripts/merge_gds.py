#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and puts the cells' own layouts in."""
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = ("tech_lef", "cell_lefs", "macro_lefs", "layer_map", "cell_gds", "empty_cells")


def layout_settings(settings_file, build_dir):
    """The values of flow/settings.tcl that the stream needs, one a line."""
    script = f"source {settings_file}\n" + "".join(f"puts [list {name} ${name}]\n" for name in SETTINGS)
    environment = dict(os.environ, BUILD_DIR=build_dir)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, check=True).stdout
    values = {}
    for line in text.splitlines():
        name, _, rest = line.partition(" ")
        values[name] = rest.strip("{}").split() if name.endswith(("lefs", "gds")) else rest.strip("{}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = layout_settings(args.settings, os.path.dirname(os.path.abspath(args.def_file)))
    technology = db.Technology()
    technology.load(settings["layer_map"])
    options = technology.load_layout_options
    # LEF paths are given in full, since the technology file counts its own
    # from the DEF's folder and vias would be lost without a warning.
    lefdef = options.lefdef_config
    lefdef.lef_files = [settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"]
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for gds in settings["cell_gds"]:
        cells.read(gds)
    if abs(cells.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge_gds: cell layouts have a dbu of {cells.dbu}, the DEF {layout.dbu}")

    # Each cell that the DEF places takes its layout from the cell GDS.
    empty = re.compile(settings["empty_cells"])
    missing = []
    kept_empty = []
    vias = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
            continue
        source = cells.cell(cell.name)
        if source is None:
            if empty.fullmatch(cell.name):
                cell.clear()
                kept_empty.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:10])}")

    layout.write(args.gds_file)
    print(f"merge_gds: {args.gds_file}: {layout.cells()} cells, {vias} kinds of via, "
          f"empty macros {', '.join(sorted(kept_empty)) or 'none'}")
    if vias == 0:
        sys.exit("merge_gds: the GDS has no vias, so the LEF was not read")


if __name__ == "__main__":
    main()
