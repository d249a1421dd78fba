#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells.

usage: merge_gds.py DEF GDS LYT ALLOW_EMPTY LEF.. -- CELL_GDS..

LYT is the platform's KLayout technology, whose layer map is used; the LEF files are given
here, technology first, since the ones it names are found from the DEF's folder. Cells whose
name matches the regular expression ALLOW_EMPTY may have no layout (the SRAM abstracts).
"""
import re
import sys

import klayout.db as db


def main():
    if "--" not in sys.argv or sys.argv.index("--") < 6:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    def_path, gds_path, lyt_path, allow_empty = sys.argv[1:5]
    lef_paths, cell_gds = sys.argv[5:split], sys.argv[split + 1:]

    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # the cells keep only their names from the LEF; their layout comes from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    top = merged.cell(top.name)

    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

    # the block's pins are read onto the pin purpose alone; they are drawn metal too
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype == 251:
            top.shapes(merged.layer(info.layer, 0)).insert(top.shapes(index))

    merged.write(gds_path)
    print(f"wrote {gds_path}: {sum(1 for _ in top.each_inst())} instances, {merged.cells()} cells")


if __name__ == "__main__":
    main()
