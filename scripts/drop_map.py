#!/usr/bin/env python3
"""Draw the static drop of both supply nets as a PNG map, and say where the worst drop lies and what draws there.

usage: drop_map.py VDD_VOLTAGE_CSV VSS_VOLTAGE_CSV INSTANCES_TSV DEF PNG SUPPLY_V LEF..

The voltage files are those that the sign-off command's ir check leaves for a check of one's own
(one line per instance terminal: instance, terminal, layer, x, y, voltage), and the instance file
is its power check's per-instance power at the workload. The map has two panels, VDD above and VSS
below; each bin of 2 um square gets the largest drop of the terminals in it, coloured from dark
blue for none, through green and yellow, to red for 90% or more of the 2% budget (14 mV at 0.7 V).
Macro outlines are drawn grey, the row of each supply net's M8 straps is ticked at both die edges,
and the worst terminal of each net is marked by a white cross.

Printed for each net: the worst drop and where it lies (terminal, layer, place, the nearest strap
row of the net), the drop at each macro's terminals, and the power drawn within 5 um and 10 um of
the worst place against the die's mean power density, with the instances that draw most there
(from the power file alone: a macro's added power of the configuration is not in it). Then, for
each channel between two macro columns, the M5 straps of each net that run through it from end to
end and the worst drop of each net inside it. Exits 1 on a file that can't be read or holds no
terminal.
"""
import csv
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from congestion_map import colour, write_png  # noqa: E402

SIZE = 2.0   # um per bin
SCALE = 4    # pixels per bin
BUDGET_V = 0.014


def read_voltages(path, supply, ground):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            name = row[0].replace("\\", "")
            volts = float(row[5])
            drop = volts if ground else supply - volts
            rows.append((name, row[2], float(row[3]), float(row[4]), drop))
    if not rows:
        raise ValueError(f"{path}: no terminal")
    return rows


def read_power(path):
    power = {}
    cells = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            power[name] = float(fields[-1])
            cells[name] = fields[1]
    return power, cells


def vertical_straps(text, dbu, net, layer="M5"):
    """The vertical stripes of a supply net on one layer: (x, y0, y1) in um."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    found = []
    for block in re.split(r"\n\s*- ", section.group(1)):
        if not block.strip().startswith(net + " "):
            continue
        for width, x0, y0, x1, y1 in re.findall(layer + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                block):
            if int(width) > 0 and x0 == x1:
                found.append((int(x0) / dbu, min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu))
    return found


def straps(text, dbu, net):
    """The y centres of a supply net's M8 wires in the DEF's SPECIALNETS."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError("no SPECIALNETS")
    centres = set()
    for block in re.split(r"\n\s*- ", section.group(1)):
        if not block.strip().startswith(net + " ") and not block.strip() == net:
            continue
        for width, y in re.findall(r"M8 (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \)", block):
            centres.add(int(y) / dbu)
    return sorted(centres)


def main():
    if len(sys.argv) < 8:
        print(__doc__.strip().splitlines()[2])
        return 2
    vdd_path, vss_path, power_path, def_path, png = sys.argv[1:6]
    supply = float(sys.argv[6])
    try:
        sizes = {}
        for lef in sys.argv[7:]:
            for name, w, h in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef).read(),
                                         re.M | re.S):
                sizes[name] = (float(w), float(h))
        text = open(def_path).read()
        dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise ValueError("no DIEAREA")
        width_um = (int(die.group(3)) - int(die.group(1))) / dbu
        height_um = (int(die.group(4)) - int(die.group(2))) / dbu
        macros = []
        for m in re.finditer(r"^\s*- (\S+) (fakeram_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
            if m.group(2) not in sizes:
                raise ValueError(f"no LEF gives the size of {m.group(2)}")
            w, h = sizes[m.group(2)]
            x0, y0 = int(m.group(3)) / dbu, int(m.group(4)) / dbu
            macros.append((m.group(1).replace("\\", ""), x0, y0, x0 + w, y0 + h))
        if not macros:
            raise ValueError("no macro in the DEF")
        strap_rows = {"VDD": straps(text, dbu, "VDD"), "VSS": straps(text, dbu, "VSS")}
        for net, rows in strap_rows.items():
            if not rows:
                raise ValueError(f"no M8 stripe of {net}")
        nets = {"VDD": read_voltages(vdd_path, supply, False), "VSS": read_voltages(vss_path, supply, True)}
        power, cells = read_power(power_path)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    columns, rows = int(width_um / SIZE) + 1, int(height_um / SIZE) + 1
    gap = 6
    panel_height = rows * SCALE
    pixels = [[(0, 0, 0)] * (columns * SCALE) for _ in range(2 * panel_height + gap)]
    total_w = sum(power.values())
    mean_density = total_w / (width_um * height_um)
    print(f"drop map of {def_path}: {columns} x {rows} bins of {SIZE:g} um per net, die {width_um:.1f} x "
          f"{height_um:.1f} um, {total_w * 1e3:.2f} mW in {len(power)} instances "
          f"({mean_density * 1e6:.2f} W/mm2 on average)")
    places = {}
    for name, layer, x, y, drop in nets["VDD"]:
        places.setdefault(name, (x, y))

    for index, net in enumerate(("VDD", "VSS")):
        grid = [[0.0] * columns for _ in range(rows)]
        worst = max(nets[net], key=lambda t: t[4])
        for name, layer, x, y, drop in nets[net]:
            r, c = int(y / SIZE), int(x / SIZE)
            if 0 <= r < rows and 0 <= c < columns:
                grid[r][c] = max(grid[r][c], drop)
        top = index * (panel_height + gap)
        for r in range(rows):
            for c in range(columns):
                rgb = colour(grid[r][c] / BUDGET_V)
                for pr in range(SCALE):
                    row = pixels[top + (rows - 1 - r) * SCALE + pr]
                    for pc in range(SCALE):
                        row[c * SCALE + pc] = rgb

        def point(x, y):
            return top + int((height_um - y) / SIZE * SCALE), int(x / SIZE * SCALE)

        for name, x0, y0, x1, y1 in macros:
            r1, c0 = point(x0, y0)
            r0, c1 = point(x1, y1)
            for r in range(max(r0, top), min(r1, top + panel_height - 1) + 1):
                for c in range(max(c0, 0), min(c1, columns * SCALE - 1) + 1):
                    if r in (r0, r1) or c in (c0, c1):
                        pixels[r][c] = (170, 170, 170)
        for y in strap_rows[net]:
            r, _ = point(0, y)
            for c in list(range(0, 3 * SCALE)) + list(range(columns * SCALE - 3 * SCALE, columns * SCALE)):
                if top <= r < top + panel_height:
                    pixels[r][c] = (255, 255, 255)
        r, c = point(worst[2], worst[3])
        for d in range(-3 * SCALE, 3 * SCALE + 1):
            for rr, cc in ((r + d, c), (r, c + d)):
                if top <= rr < top + panel_height and 0 <= cc < columns * SCALE:
                    pixels[rr][cc] = (255, 255, 255)

        drops = sorted(t[4] for t in nets[net])
        nearest = min(strap_rows[net], key=lambda s: abs(s - worst[3]))
        print(f"{net}: worst drop {worst[4] * 1e3:.2f} mV ({100 * worst[4] / supply:.2f}% of {supply:g} V) at "
              f"{worst[0]} on {worst[1]}, ({worst[2]:.2f}, {worst[3]:.2f}) um, {abs(worst[3] - nearest):.2f} um from "
              f"the nearest {net} strap row (y {nearest:.2f}); median {drops[len(drops) // 2] * 1e3:.2f} mV, "
              f"99.9th percentile {drops[int(len(drops) * 0.999)] * 1e3:.2f} mV, {len(drops)} terminals")
        by_macro = {}
        for name, layer, x, y, drop in nets[net]:
            if name in {m[0] for m in macros}:
                by_macro[name] = max(by_macro.get(name, 0.0), drop)
        for name, x0, y0, x1, y1 in sorted(macros, key=lambda m: (m[1], m[2])):
            print(f"  macro {name} at ({x0:.1f}, {y0:.1f})-({x1:.1f}, {y1:.1f}) um: "
                  f"{1e3 * power.get(name, 0.0):.2f} mW, worst terminal drop "
                  f"{1e3 * by_macro.get(name, float('nan')):.2f} mV")
        for radius in (5.0, 10.0):
            near = [(power.get(name, 0.0), name) for name, (x, y) in places.items()
                    if math.hypot(x - worst[2], y - worst[3]) <= radius]
            drawn = sum(p for p, _ in near)
            density = drawn / (math.pi * radius * radius)
            print(f"  within {radius:g} um of the worst place: {drawn * 1e3:.3f} mW in {len(near)} instances, "
                  f"{density * 1e6:.2f} W/mm2 ({density / mean_density:.2f} times the die's mean)")
            if radius == 10.0:
                for p, name in sorted(near, reverse=True)[:8]:
                    x, y = places[name]
                    print(f"    {name} ({cells.get(name, '?')}) at ({x:.2f}, {y:.2f}) um: {p * 1e6:.1f} uW")
        inside = [m for m in macros if m[1] - 5 <= worst[2] <= m[3] + 5 and m[2] - 5 <= worst[3] <= m[4] + 5]
        for name, x0, y0, x1, y1 in inside:
            print(f"  the worst place lies within 5 um of macro {name} ({x0:.1f}, {y0:.1f})-({x1:.1f}, {y1:.1f}) um")
    # the channels between macro columns: the M5 straps of each net that run through each, and its worst drop
    columns_x = []
    for name, x0, y0, x1, y1 in sorted(macros, key=lambda m: m[1]):
        if columns_x and x0 <= columns_x[-1][1] + 0.01:
            columns_x[-1] = (columns_x[-1][0], max(columns_x[-1][1], x1), min(columns_x[-1][2], y0),
                             max(columns_x[-1][3], y1))
        else:
            columns_x.append((x0, x1, y0, y1))
    for (a0, a1, ay0, ay1), (b0, b1, by0, by1) in zip(columns_x, columns_x[1:]):
        if b0 - a1 > 40.0:
            continue
        low, high = max(ay0, by0), min(ay1, by1)
        parts = []
        for net in ("VDD", "VSS"):
            through = sorted({round(x, 2) for x, y0, y1 in vertical_straps(text, dbu, net)
                              if a1 < x < b0 and y0 <= low + 1.0 and y1 >= high - 1.0})
            inside = [t for t in nets[net] if a1 <= t[2] <= b0 and low <= t[3] <= high]
            worst = max(inside, key=lambda t: t[4]) if inside else None
            parts.append(f"{net} {len(through)} M5 strap(s) at x {', '.join(f'{x:.2f}' for x in through) or '-'}, "
                         + (f"worst {worst[4] * 1e3:.2f} mV at ({worst[2]:.1f}, {worst[3]:.1f})" if worst else "no terminal"))
        print(f"channel x {a1:.1f} to {b0:.1f} um ({b0 - a1:.1f} um), y {low:.1f} to {high:.1f}: " + "; ".join(parts))
    write_png(png, pixels, len(pixels[0]), len(pixels))
    print(f"wrote {png}: VDD above, VSS below, {len(pixels[0])} x {len(pixels)} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
