#!/usr/bin/env python3
"""Draw where an ECO put its cells: every cell of the ECO's DEF in grey, and the cells that
are not in the start DEF marked by the unit that they serve.

usage: eco_picture.py START_DEF ECO_DEF PNG LEF..
"""
import sys

import klayout.db as db

from design_picture import PHYSICAL, Picture, placed_box, read_def, read_lefs

# new cells by name, in legend order
KINDS = [
    ("apb side: read-and-clear start, identifier, index and flag", 0x1f3fbf, ("feco_apb_", "feco_pready", "feco_waiting",
     "feco_pslverr", "feco_prdata", "feco_count_")),
    ("clear flag flop, and the index flops renamed in place", 0x00a000, ("u_regs.count_clear", "u_regs.count_index")),
    ("clear decode at the request synchronizer", 0x8c2d04, ("feco_clear_", "feco_core_")),
    ("counter clear gates", 0xe4002b, ("feco_counter_",)),
    ("buffers of the new nets and hold buffers", 0xff9900, ()),
]
MARK = 1.4


def kind_of(name):
    for index, (_, _, prefixes) in enumerate(KINDS):
        if name.startswith(prefixes):
            return index
    return len(KINDS) - 1


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start_path, eco_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    masters = read_lefs(lef_paths)
    start = read_def(start_path)["components"]
    design = read_def(eco_path)
    scale = design["units"]
    die = db.Box(*design["die"])

    picture = Picture(1.0 / scale)
    marks = [picture.layer(color, 0x000000) for _, color, _ in KINDS]
    macro_shapes = picture.layer(0xf4f4f4, 0x000000, 0, 2)
    cells = picture.layer(0xd0d0d0)
    picture.layer(0xffffff, 0x000000, 1, 2).insert(die)

    counts = [0] * len(KINDS)
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(PHYSICAL):
            continue
        box = placed_box(masters[master], x, y, orient, scale)
        if masters[master]["block"]:
            macro_shapes.insert(box)
        elif name in start:
            cells.insert(box)
        else:
            kind = kind_of(name)
            counts[kind] += 1
            marks[kind].insert(box.enlarged(round(MARK * scale)))
    for (label, _, _), count in zip(KINDS, counts):
        print(f"{label:60} {count:4} cells")
    if not sum(counts):
        sys.exit(f"no cell of {eco_path} is new against {start_path}")

    # legend under the die
    top = die.bottom / scale - 6
    for index, ((label, _, _), count) in enumerate(zip(KINDS, counts)):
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
