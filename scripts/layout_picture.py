#!/usr/bin/env python3
"""Draws the layout picture for the README from a DEF with KLayout."""
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

SETTINGS = ("tech_lef", "cell_lefs", "macro_lefs", "macro_masters", "filler_cells", "picture_width")

# colours
BACKGROUND = "#ffffff"
CELL = 0x9a9a9a
MACRO_FILL = 0x2b4c7e
MACRO_FRAME = 0x10203a
LABEL = 0xffffff
LABEL_HEIGHT_UM = 5.0
DIE = 0x000000
MARK = 0xd62728
SPARE = 0xff00ff
IN_USE = 0x00a000
LEGEND = 0x000000

# stipples of KLayout's default set
SOLID = 0
HOLLOW = 1


def layout_settings(settings_file, build_dir):
    """The lists of flow/settings.tcl that the picture needs."""
    script = f"source {settings_file}\n" + "".join(f"puts [join [concat {name} ${name}] \\t]\n" for name in SETTINGS)
    environment = dict(os.environ, BUILD_DIR=build_dir)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment,
                          check=True).stdout
    values = {}
    for line in text.splitlines():
        name, *items = line.split("\t")
        values[name] = items
    missing = [name for name in SETTINGS if not values.get(name)]
    if missing:
        sys.exit(f"layout_picture: {settings_file} gives no {', '.join(missing)}")
    return values


def macro_label(name):
    """Short name of a macro by its place in the data flow."""
    for pattern, label in ((r"gen_capture_mem\\?\[(\d+)", "PA{}"), (r"gen_gram_mem\\?\[(\d+)", "Gram {}")):
        match = re.match(pattern, name)
        if match:
            return label.format(match.group(1))
    if name.startswith("u_coupling_mem"):
        return "coupling"
    if name.startswith("u_solver_mem"):
        return "solver"
    return name.split(".")[0]


def add_layer(view, layer, fill, frame, stipple, width=1):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, help="picture width in pixels (default: picture_width of the settings)")
    parser.add_argument("--mark-all-but", help="file of cell names, one a line: every other cell but fill is drawn in red (an ECO's new cells)")
    parser.add_argument("--mark-prefix", help="cells whose names start with this are drawn in magenta, with a legend below the die (spare cells)")
    parser.add_argument("--mark-in-use", help="edit list of a metal-only ECO: the spare cells it names are drawn in green, with a legend line of their own")
    args = parser.parse_args()

    settings = layout_settings(args.settings, os.path.dirname(os.path.abspath(args.def_file)))
    macro_masters = set(settings["macro_masters"])
    filler_cells = set(settings["filler_cells"])
    width = args.width or int(settings["picture_width"][0])

    # Cells come as their outlines. The supply mesh, signal routing, pins and
    # vias would cover the placement at this scale, so they are left out.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "name"
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_special_routing = False
    lefdef.produce_routing = False
    lefdef.produce_pins = False
    lefdef.produce_lef_pins = False
    lefdef.produce_via_geometry = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_fills = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit(f"layout_picture: no cell outlines read from {args.def_file}")

    # Fill closes every row, so it is left out to show where cells stand. The
    # die area comes on the outline layer too and is drawn as a frame.
    for cell in layout.each_cell():
        if cell.name in filler_cells:
            cell.clear(outline)
    die_layer = layout.layer(db.LayerInfo("DIE"))
    top.shapes(die_layer).insert(top.shapes(outline))
    top.clear(outline)

    marked = 0
    mark_layer = layout.layer(db.LayerInfo("MARK"))
    if args.mark_all_but:
        with open(args.mark_all_but) as handle:
            kept = {line.strip().replace("\\", "") for line in handle if line.strip()}
        for instance in top.each_inst():
            name = (instance.property("name") or "").replace("\\", "")
            if not name or instance.cell.name in filler_cells or instance.cell.name in macro_masters or name in kept:
                continue
            top.shapes(mark_layer).insert(instance.bbox())
            marked += 1

    # Cells marked by prefix get a frame as well, since a spare cell is
    # only a few pixels wide at this scale.
    prefixed = 0
    if args.mark_prefix:
        prefix_layer = layout.layer(db.LayerInfo("PREFIX"))
        legend_layer = layout.layer(db.LayerInfo("LEGEND"))
        for instance in top.each_inst():
            if (instance.property("name") or "").replace("\\", "").startswith(args.mark_prefix):
                top.shapes(prefix_layer).insert(instance.bbox())
                prefixed += 1
        if prefixed == 0:
            sys.exit(f"layout_picture: no cell named {args.mark_prefix}* in {args.def_file}")
        die = top.bbox()
        size = round(LABEL_HEIGHT_UM / layout.dbu)
        swatch = db.Box(die.left, die.bottom - 2 * size, die.left + size, die.bottom - size)
        top.shapes(prefix_layer).insert(swatch)
        font = db.TextGenerator.default_generator()
        glyphs = font.text(f"{args.mark_prefix.rstrip('_')} cells ({prefixed})", layout.dbu, LABEL_HEIGHT_UM / font.dheight())
        glyphs.move(db.Vector(swatch.right + size // 2 - glyphs.bbox().left, swatch.bottom - glyphs.bbox().bottom))
        top.shapes(legend_layer).insert(glyphs)

    # spares in use, by the ECO's edit list
    in_use = 0
    if args.mark_in_use:
        if not args.mark_prefix:
            sys.exit("layout_picture: --mark-in-use needs --mark-prefix")
        with open(args.mark_in_use) as handle:
            used = {line.split()[0].replace("\\", "") for line in handle
                    if line.strip() and not line.startswith("#") and line.split()[0].startswith(args.mark_prefix)}
        use_layer = layout.layer(db.LayerInfo("IN_USE"))
        for instance in top.each_inst():
            if (instance.property("name") or "").replace("\\", "") in used:
                top.shapes(use_layer).insert(instance.bbox().enlarged(size // 4))
                in_use += 1
        if in_use != len(used):
            sys.exit(f"layout_picture: {len(used)} spare cells in {args.mark_in_use}, {in_use} found in {args.def_file}")
        swatch = db.Box(die.left, die.bottom - 4 * size, die.left + size, die.bottom - 3 * size)
        top.shapes(use_layer).insert(swatch)
        glyphs = font.text(f"{args.mark_prefix.rstrip('_')} cells in use ({in_use})", layout.dbu, LABEL_HEIGHT_UM / font.dheight())
        glyphs.move(db.Vector(swatch.right + size // 2 - glyphs.bbox().left, swatch.bottom - glyphs.bbox().bottom))
        top.shapes(legend_layer).insert(glyphs)

    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    label_layer = layout.layer(db.LayerInfo("MACRO_LABEL"))
    font = db.TextGenerator.default_generator()
    macros = 0
    for instance in top.each_inst():
        master = instance.cell
        if master.name not in macro_masters:
            continue
        box = instance.bbox()
        top.shapes(macro_layer).insert(box)
        label = macro_label(instance.property("name") or master.name)
        # Names are drawn as polygons of KLayout's own font, so the picture
        # needs no system font; a name wider than its macro is written upright.
        glyphs = font.text(label, layout.dbu, LABEL_HEIGHT_UM / font.dheight())
        if glyphs.bbox().width() > 0.9 * box.width():
            glyphs.transform(db.Trans.R90)
        glyphs.move(box.center() - glyphs.bbox().center())
        top.shapes(label_layer).insert(glyphs)
        macros += 1
    if macros == 0:
        sys.exit(f"layout_picture: no macros of {sorted(macro_masters)} in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, False)
    view.max_hier_levels = 2
    view.clear_layers()
    add_layer(view, outline, CELL, CELL, SOLID)
    add_layer(view, die_layer, DIE, DIE, HOLLOW, width=2)
    add_layer(view, macro_layer, MACRO_FILL, MACRO_FRAME, SOLID, width=2)
    add_layer(view, label_layer, LABEL, LABEL, SOLID)
    if args.mark_all_but:
        add_layer(view, mark_layer, MARK, MARK, SOLID)
    if args.mark_prefix:
        add_layer(view, prefix_layer, SPARE, SPARE, SOLID, width=3)
        add_layer(view, legend_layer, LEGEND, LEGEND, SOLID)
    if args.mark_in_use:
        add_layer(view, use_layer, IN_USE, IN_USE, SOLID, width=3)

    view.zoom_box(top.dbbox().enlarged(2.0))
    height = round(width * top.dbbox().height() / top.dbbox().width())
    view.save_image(args.png_file, width, height)
    print(f"layout_picture: {args.png_file}, {width} x {height} px, {macros} macros named"
          + (f", {marked} cells marked" if args.mark_all_but else "")
          + (f", {prefixed} {args.mark_prefix}* cells marked" if args.mark_prefix else "")
          + (f", {in_use} in use" if args.mark_in_use else ""))


if __name__ == "__main__":
    sys.exit(main())
