#!/usr/bin/env python3
"""Compare two GDS files layer by layer: which mask layers' shapes differ."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(properties_file):
    names = {}
    text = open(properties_file).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*.*?<source>([^<@]*)@", text, re.S):
        fields = name.split()
        if len(fields) >= 5 and fields[1] == "/":
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = " ".join(fields[3:])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--properties", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.properties)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"mask_layers: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("mask_layers: the two files have different database units")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Deep regions keep the cell hierarchy, so identical cells compare once.
    store = db.DeepShapeStore()
    rows = []
    changed = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        count = [region.count() for region in regions]
        name = names.get(key, "unnamed")
        rows.append((f"{key[0]}/{key[1]}", name, count[0], count[1], area))
        if not difference.is_empty():
            changed.append(name)

    with open(args.out, "w") as handle:
        handle.write(f"# shapes of {args.before} against {args.after}, layer by layer\n")
        handle.write(f"{'layer':<9} {'name':<20} {'shapes before':>14} {'shapes after':>13} {'XOR area um2':>13}\n")
        for layer, name, before, after, area in rows:
            handle.write(f"{layer:<9} {name:<20} {before:>14} {after:>13} {area:>13.4f}\n")
        handle.write(f"layers that differ: {', '.join(changed) if changed else 'none'}\n")
    print(f"mask layers: {len(rows)} compared, {len(changed)} differ: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
