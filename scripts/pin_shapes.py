#!/usr/bin/env python3
"""Compare the outline and the pins of a LEF abstract with those of the block's DEF.

usage: pin_shapes.py ABSTRACT.lef BLOCK.def
Shapes are compared in nm. Exit 1 on any difference.
"""
import re
import sys

# pin shapes about the pin's origin, by DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(path, section):
    """The statements of one DEF section, each a list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            words += line.replace(";", " ; ").split()
            while ";" in words:
                end = words.index(";")
                yield words[:end]
                words = words[end + 1:]


def read_def(path):
    """Die area and {pin: (direction, sorted shapes)} of a DEF, in nm."""
    scale = None
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(round(value * scale) for value in numbers[:4])
                break
    if scale is None or die is None:
        raise SystemExit(f"FAIL: {path} has no UNITS or DIEAREA")

    pins = {}
    for words in def_statements(path, "PINS"):
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        shapes = []
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                numbers = []
                index += 2
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", words[index]):
                        numbers.append(int(words[index]))
                    index += 1
                pending.append((layer, numbers))
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [TURNS[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
                    xs = sorted(x + cx for cx, _ in corners)
                    ys = sorted(y + cy for _, cy in corners)
                    shapes.append((layer,) + tuple(round(value * scale) for value in (xs[0], ys[0], xs[1], ys[1])))
                pending = []
                index += 6
                continue
            index += 1
        if pending:
            raise SystemExit(f"FAIL: DEF pin {name} has shapes without a placement")
        pins[name] = (direction, sorted(shapes))
    return die, pins


def read_lef(path):
    """Size, and {pin: (direction, sorted shapes)} of the first macro of a LEF, in nm."""
    def nm(value):
        return round(float(value) * 1000)

    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["INPUT", []]
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [nm(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                xs = sorted(numbers[0::2])
                ys = sorted(numbers[1::2])
                pins[pin][1].append((layer, xs[0], ys[0], xs[1], ys[1]))
            elif pin is not None and words[0] == "POLYGON":
                raise SystemExit(f"FAIL: LEF pin {pin} has a polygon, which this comparison does not read")
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                break
    if size is None:
        raise SystemExit(f"FAIL: {path} has no macro SIZE")
    return size, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    lef_path, def_path = sys.argv[1:]
    size, lef_pins = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    problems = []

    # outline
    outline = (die[2] - die[0], die[3] - die[1])
    if die[:2] != (0, 0):
        problems.append(f"DEF die area starts at {die[:2]} nm, not at the LEF origin")
    if size != outline:
        problems.append(f"LEF size {size} nm, DEF die {outline} nm")

    # pins
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} in the LEF only")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} in the DEF only")
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name][0] != def_pins[name][0]:
            problems.append(f"pin {name}: direction {lef_pins[name][0]} in the LEF, {def_pins[name][0]} in the DEF")
        if lef_pins[name][1] != def_pins[name][1]:
            problems.append(f"pin {name}: LEF shapes {lef_pins[name][1][:2]}, DEF shapes {def_pins[name][1][:2]}")

    shapes = sum(len(shapes) for _, shapes in lef_pins.values())
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} differences between {lef_path} and {def_path}")
        sys.exit(1)
    print(f"PASS: {lef_path} matches {def_path}: outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, "
          f"{len(lef_pins)} pins, {shapes} pin shapes")


if __name__ == "__main__":
    main()
