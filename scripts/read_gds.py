#!/usr/bin/env python3
"""Read a hand-off GDS back and hold its top cell to the DEF's die area.

usage: read_gds.py GDS DEF TOP

The layout must read without an error and have exactly one top cell, named
TOP, whose bounding box is the die area. Exits 1 otherwise.
"""
import sys

import klayout.db as db

from pin_shapes import read_def


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    gds, def_path, top_name = sys.argv[1:]
    die, _ = read_def(def_path)
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"FAIL: {gds} does not read: {error}")
        sys.exit(1)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f"FAIL: {gds} has the top cells {tops}, not {top_name} alone")
        sys.exit(1)
    top = layout.cell(top_name)
    box = top.bbox()
    scale = layout.dbu * 1000
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if outline != die:
        print(f"FAIL: {gds}: the top cell spans {outline} nm, the die {die} nm")
        sys.exit(1)
    print(f"PASS: {gds}: top cell {top_name}, {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, "
          f"{layout.cells()} cells, {top.child_instances()} instances, {layout.layers()} layers")


if __name__ == "__main__":
    main()
