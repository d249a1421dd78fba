#!/usr/bin/env python3
"""Draw a routed DEF as a small PNG: macros and the signal wires of M3 to M7, without the supply grid.

usage: routed_picture.py DEF PNG LYT LEF..
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer of each metal in the platform's map, with its colour
METALS = {"M3": (30, 0x9aa7bd), "M4": (40, 0x5a6e8c), "M5": (50, 0x6fa86f),
          "M6": (60, 0xc06030), "M7": (70, 0x8a3fa0)}


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png_path, lyt_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.special_routing_datatype = 5
    routed = db.Layout()
    routed.read(def_path, options)
    source = routed.top_cell()

    picture = db.Layout()
    picture.dbu = routed.dbu
    top = picture.create_cell("routed")
    outline = picture.layer(1, 0)
    top.shapes(outline).insert(source.bbox())
    # the macros are abstracts with no shapes here, so their outlines come from the LEF sizes
    sizes, blocks = {}, set()
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    macros = picture.layer(2, 0)
    for instance in source.each_inst():
        if instance.cell.name in blocks:
            width, height = sizes[instance.cell.name]
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            top.shapes(macros).insert(outline)
    for number, _ in METALS.values():
        wires = db.Region(source.shapes(routed.layer(number, 0)))
        top.shapes(picture.layer(number, 0)).insert(wires)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    layers = [(number, color, 1) for number, color in METALS.values()] + [(2, 0x000000, 1), (1, 0x000000, 1)]
    for number, color, pattern in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = 2 if number < 10 else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = source.dbbox()
    width = 1000
    view.save_image(png_path, width, round(width * box.height() / box.width()) + 20)


if __name__ == "__main__":
    main()
