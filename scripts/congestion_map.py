#!/usr/bin/env python3
"""Draw the routed track usage of a DEF as a PNG map, with the global router's crowded edges.

usage: congestion_map.py DEF CONGESTION_RPT PNG LEF..

Each bin of 4 um square gets the length of routed signal and
clock wire that runs along each direction on M2 to M7, over the tracks that
the direction's layers offer there (M2, M4, M6 east-west; M3, M5, M7
north-south, at their DEF track pitches). The colour is the larger of the
two shares: dark blue for none, through green and yellow, to red for 90% or
more. Macro outlines, with their sizes from the LEF files, are drawn grey, and each gcell edge that the global
router's congestion report names is ringed in white. The figures of the map
are printed. Exits 1 on a DEF or report that can't be read.
"""
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from net_layers import nets_of  # noqa: E402

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
SCALE = 8  # pixels per bin


def colour(share):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 20, 90)), (0.3, (30, 120, 200)), (0.5, (40, 180, 80)),
             (0.7, (230, 210, 40)), (0.9, (220, 40, 30)), (10.0, (220, 40, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(x + (y - x) * t) for x, y in zip(a, b))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip().splitlines()[2])
        return 2
    path, report, png = sys.argv[1:4]
    size = 4.0
    try:
        sizes = {}
        for lef in sys.argv[4:]:
            for name, w, h in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef).read(), re.M | re.S):
                sizes[name] = (float(w), float(h))
        text = open(path).read()
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise ValueError("no DIEAREA")
        pitches = {}
        for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+) ;", text, re.M):
            # east-west wires sit on the Y tracks, north-south ones on the X tracks
            if (layer in HORIZONTAL and axis == "Y") or (layer in VERTICAL and axis == "X"):
                pitches[layer] = int(step)
        missing = [layer for layer in HORIZONTAL + VERTICAL if layer not in pitches]
        if missing:
            raise ValueError(f"no tracks for {', '.join(missing)}")
        dbu, nets = nets_of(path)
        crowded = [tuple(float(v) for v in m.groups()) for m in re.finditer(
            r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", open(report).read())]
        if len(crowded) != open(report).read().count("violation type"):
            raise ValueError(f"{report}: a violation without a box")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    width_um = (int(die.group(3)) - int(die.group(1))) / dbu
    height_um = (int(die.group(4)) - int(die.group(2))) / dbu
    columns, rows = int(width_um / size) + 1, int(height_um / size) + 1
    along = {"h": [[0.0] * columns for _ in range(rows)], "v": [[0.0] * columns for _ in range(rows)]}
    for name, use, wires in nets:
        if use in ("POWER", "GROUND"):
            continue
        for layer, points in wires:
            direction = "h" if layer in HORIZONTAL else "v" if layer in VERTICAL else None
            if not direction:
                continue
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px) / dbu
                ny = y if py == "*" else int(py) / dbu
                if x is not None and nx is not None and ny is not None:
                    low, high = (min(x, nx), max(x, nx)) if direction == "h" else (min(y, ny), max(y, ny))
                    fixed = ny if direction == "h" else nx
                    position = low
                    while position < high:
                        step = min(high, (int(position / size) + 1) * size) - position
                        column, row = (int(position / size), int(fixed / size)) if direction == "h" \
                            else (int(fixed / size), int(position / size))
                        if 0 <= row < rows and 0 <= column < columns:
                            along[direction][row][column] += step
                        position += step
                x, y = nx, ny
    # track length that a bin offers along each direction, over its layers
    capacity = {"h": sum(size / (pitches[layer] / dbu) for layer in HORIZONTAL) * size,
                "v": sum(size / (pitches[layer] / dbu) for layer in VERTICAL) * size}
    shares = [[max(along["h"][r][c] / capacity["h"], along["v"][r][c] / capacity["v"]) for c in range(columns)]
              for r in range(rows)]
    pixels = [[colour(shares[r][c]) for c in range(columns) for _ in range(SCALE)]
              for r in reversed(range(rows)) for _ in range(SCALE)]

    def box(x0, y0, x1, y1, rgb):
        c0, c1 = int(x0 / size * SCALE), int(x1 / size * SCALE)
        r0, r1 = int((height_um - y1) / size * SCALE), int((height_um - y0) / size * SCALE)
        for r in range(max(r0, 0), min(r1 + 1, len(pixels))):
            for c in range(max(c0, 0), min(c1 + 1, len(pixels[0]))):
                if r in (r0, r1) or c in (c0, c1):
                    pixels[r][c] = rgb

    for m in re.finditer(r"^\s*- \S+ (fakeram_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if m.group(1) not in sizes:
            print(f"FAIL: no LEF gives the size of {m.group(1)}")
            return 1
        w, h = sizes[m.group(1)]
        x0, y0 = int(m.group(2)) / dbu, int(m.group(3)) / dbu
        box(x0, y0, x0 + w, y0 + h, (160, 160, 160))
    for x0, y0, x1, y1 in crowded:
        box(x0 - 2, y0 - 2, x1 + 2, y1 + 2, (255, 255, 255))
    write_png(png, pixels, len(pixels[0]), len(pixels))
    flat = sorted(share for row in shares for share in row)
    print(f"congestion map of {path}: {columns} x {rows} bins of {size:g} um, track usage median "
          f"{100 * flat[len(flat) // 2]:.0f}%, 99th percentile {100 * flat[int(len(flat) * 0.99)]:.0f}%, "
          f"largest {100 * flat[-1]:.0f}%; {len(crowded)} gcell edges over their adjusted capacity ringed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
