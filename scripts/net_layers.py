#!/usr/bin/env python3
"""Report the routing layers of the long nets of a routed DEF.

usage: net_layers.py DEF SPAN_UM [REPORT]

A net is long when the box of its routed wires is at least SPAN_UM wide or
tall. For the long signal nets (clock and supply nets aside) the report gives
the length of their wires on each layer, east-west and north-south apart, and
the share of each direction's length on each layer. Writes REPORT (or prints)
and exits 1 on a DEF without routed signal nets or a line that can't be read.
"""
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def nets_of(path):
    """Yield (name, use, [(layer, points)]) of each net in the NETS section."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    nets = []
    for body in section.group(1).split(";\n"):
        body = body.strip()
        if not body.startswith("-"):
            continue
        name = body.split()[1]
        use = re.search(r"\+ USE (\w+)", body)
        wires = []
        for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for match in POINT.finditer(segment):
                points.append(match.groups())
            wires.append((layer, points))
        nets.append((name, use.group(1) if use else "SIGNAL", wires))
    return int(units.group(1)), nets


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2])
        return 2
    path, span = sys.argv[1], float(sys.argv[2])
    try:
        dbu, nets = nets_of(path)
    except (OSError, ValueError) as error:
        print(f"FAIL: {path}: {error}")
        return 1

    length = {"east-west": defaultdict(float), "north-south": defaultdict(float)}
    long_nets = 0
    routed = 0
    for name, use, wires in nets:
        if use in ("CLOCK", "POWER", "GROUND") or not wires:
            continue
        routed += 1
        xs, ys, pieces = [], [], []
        for layer, points in wires:
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if nx is None or ny is None:
                    print(f"FAIL: {path}: net {name} has a wire that starts with '*'")
                    return 1
                if x is not None:
                    pieces.append((layer, abs(nx - x), abs(ny - y)))
                x, y = nx, ny
                xs.append(x)
                ys.append(y)
        if not xs or max(max(xs) - min(xs), max(ys) - min(ys)) < span * dbu:
            continue
        long_nets += 1
        for layer, dx, dy in pieces:
            length["east-west"][layer] += dx / dbu
            length["north-south"][layer] += dy / dbu
    if not routed:
        print(f"FAIL: {path}: no routed signal nets")
        return 1

    lines = [f"long nets of {path}: {long_nets} of {routed} routed signal nets span {span:.0f} um or more",
             f"{'direction':<12} {'layer':<6} {'length_um':>10} {'share':>7}"]
    for direction, layers in length.items():
        total = sum(layers.values())
        for layer in sorted(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            share = 100.0 * layers[layer] / total if total else 0.0
            lines.append(f"{direction:<12} {layer:<6} {layers[layer]:>10.1f} {share:>6.1f}%")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
