#!/usr/bin/env python3
"""Draw where an ECO put its cells: every cell of the ECO's DEF in grey, and the cells that
are not in the start DEF marked by the unit that they serve, or with --spares by the kind of
spare cell.

usage: eco_picture.py [--spares] START_DEF ECO_DEF PNG LEF..
"""
import re
import sys

import klayout.db as db

from design_picture import PHYSICAL, Picture, placed_box, read_def, read_lefs

# new cells by name pattern, in legend order, the last kind taking every other new cell
FECO_KINDS = [
    ("apb side: read-and-clear start, identifier, index and flag", 0x1f3fbf,
     r"feco_(apb_|pready|waiting|pslverr|prdata|count_)"),
    ("clear flag flop, and the index flops renamed in place", 0x00a000, r"u_regs\.count_(clear|index)"),
    ("clear decode at the request synchronizer", 0x8c2d04, r"feco_(clear|core)_"),
    ("counter clear gates", 0xe4002b, r"feco_counter_"),
    ("buffers of the new nets and hold buffers", 0xff9900, None),
]
SPARE_KINDS = [
    ("spare flops", 0x00a000, r"spare_\d+_flop_"),
    ("NAND2, NOR2, AOI22, OAI22, XOR2", 0x1f3fbf, r"spare_\d+_(nand|nor|aoi|oai|xor)"),
    ("inverters and buffers", 0xe4002b, r"spare_\d+_(inv|buf)_"),
    ("tie cells", 0xff9900, r"spare_\d+_tie"),
    ("other new cells", 0x505050, None),
]
MARK = 1.4


def kind_of(kinds, name):
    for index, (_, _, pattern) in enumerate(kinds):
        if pattern and re.match(pattern, name):
            return index
    return len(kinds) - 1


def main():
    arguments = sys.argv[1:]
    kinds = FECO_KINDS
    if arguments[:1] == ["--spares"]:
        kinds = SPARE_KINDS
        arguments = arguments[1:]
    if len(arguments) < 4:
        sys.exit(__doc__)
    start_path, eco_path, png_path, lef_paths = arguments[0], arguments[1], arguments[2], arguments[3:]
    masters = read_lefs(lef_paths)
    start = read_def(start_path)["components"]
    design = read_def(eco_path)
    scale = design["units"]
    die = db.Box(*design["die"])

    picture = Picture(1.0 / scale)
    marks = [picture.layer(color, 0x000000) for _, color, _ in kinds]
    macro_shapes = picture.layer(0xf4f4f4, 0x000000, 0, 2)
    cells = picture.layer(0xd0d0d0)
    picture.layer(0xffffff, 0x000000, 1, 2).insert(die)

    counts = [0] * len(kinds)
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(PHYSICAL):
            continue
        box = placed_box(masters[master], x, y, orient, scale)
        if masters[master]["block"]:
            macro_shapes.insert(box)
        elif name in start:
            cells.insert(box)
        else:
            kind = kind_of(kinds, name)
            counts[kind] += 1
            marks[kind].insert(box.enlarged(round(MARK * scale)))
    for (label, _, _), count in zip(kinds, counts):
        print(f"{label:60} {count:4} cells")
    if not sum(counts):
        sys.exit(f"no cell of {eco_path} is new against {start_path}")

    # legend under the die
    top = die.bottom / scale - 6
    for index, ((label, _, _), count) in enumerate(zip(kinds, counts)):
        x = die.left / scale + 5 + 150 * (index % 3)
        y = top - 7 * (index // 3)
        marks[index].insert(db.Box(round(x * scale), round(y * scale), round((x + 3) * scale), round((y + 3) * scale)))
        picture.text(f"{label} ({count})", x + 5, y, 2.6)
    box = die.enlarged(round(4 * scale))
    box = db.Box(box.left, round((top - 12) * scale), box.right, box.top)
    picture.save(png_path, db.DBox(box.left / scale, box.bottom / scale, box.right / scale, box.top / scale),
                 1800, round(1800 * box.height() / box.width()))
    print(f"wrote {png_path}")


if __name__ == "__main__":
    main()
