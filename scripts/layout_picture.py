#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: macros, lane cells and the other cells.

usage: layout_picture.py DEF PNG LEF..
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "lane", "cell"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    placed = re.findall(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M)
    for name, master, x, y, orient in placed:
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            kind = "macro"
        elif name.startswith("u_lane_"):
            kind = "lane"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, color, filled in ((1, 0x000000, False), (2, 0x2e8b57, True), (3, 0xc06030, True), (4, 0x5a6e8c, True)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = 1000
    view.save_image(png_path, width, round(width * (die[3] - die[1]) / (die[2] - die[0])) + 20)


if __name__ == "__main__":
    main()
