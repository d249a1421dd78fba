#!/usr/bin/env python3
"""Draw a routed DEF as a small PNG of its floorplan: the cells of each unit, the macros with their
pin sides, the pin groups and the upper levels of the core clock tree.

usage: design_picture.py DEF PNG LEF..
"""
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# units by instance name prefix, in legend order
UNITS = [
    ("register file", 0x8c564b, ("u_regs.",)),
    ("lane 0", 0x1f77b4, ("u_lane_0.",)),
    ("lane 1", 0x17becf, ("u_lane_1.",)),
    ("lane 2", 0x2ca02c, ("u_lane_2.",)),
    ("lane 3", 0x9467bd, ("u_lane_3.",)),
    ("lane pipes", 0x9fb8d8, ("g_lane_pipe",)),
    ("query intake", 0xff7f0e, ("u_query_in.",)),
    ("front end", 0xd4a017, ("u_front_end.",)),
    ("scalar unit", 0xe377c2, ("u_scalar.",)),
    ("sample output", 0xa8a820, ("u_sample_out.",)),
    ("drain", 0xf4a582, ("u_drain.",)),
    ("window, value load", 0x8c2d04, ("u_window_ctl.", "u_value_load.")),
    ("syncs and resets", 0x505050, ("u_cfg_sync.", "u_cnt_sync.", "u_core_reset.", "u_apb_reset.")),
    ("not attributed", 0xc8c8c8, ()),
]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MACRO_KINDS = {"fakeram_256x64": "value", "fakeram_256x128": "gradient"}

# west pins by port name, top to bottom; the rest go north or south by their edge
WEST_GROUPS = [("APB", "apb_"), ("clock", "core_"), ("test", "scan_"), ("test", "test_mode")]

CLOCK_PORT = "core_clk"
CLOCK_COLOR = 0xe4002b
GATE_COLOR = 0xffffff
TREE_COLOR = 0x8b0000
TRUNK_PREFIX = "clock_trunk_"
CLOCK_MASTERS = ("BUF", "INV", "ICG")
# levels below the trunk that are drawn; deeper nets run to the leaf buffers and would hide the cells
TREE_LEVELS = 2

# picture layout in microns
PIN_BAND = 1.6
WEST_MARGIN = 16
SOUTH_MARGIN = 36
LEGEND_STEP = 61
LEGEND_COLUMNS = 7
TRUNK_WIDTH = 1.0
TREE_WIDTH = 0.4


def read_lefs(paths):
    masters = {}
    master = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0.0, 0.0), "block": False, "pins": {}, "rects": []})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                master["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin and master["pins"][pin]["use"] == "SIGNAL":
                master["rects"].append([float(value) for value in words[1:5]])
            elif words[:2] == ["END", pin]:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": [], "nets": {}, "routes": {}, "rows": []}
    section = None
    statement = []
    component = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = component.match(line.strip())
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, int(x), int(y), orient)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "PINS":
            name = text.split()[1]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if placed and not re.search(r"\+ USE (POWER|GROUND)", text):
                design["pins"].append((name, int(placed.group(1)), int(placed.group(2))))
        elif section == "NETS":
            head, _, rest = text.partition(" + ")
            name = head.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
            if "USE CLOCK" in rest and "ROUTED" in rest:
                design["routes"][name] = rest
    return design


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def attribute_cells(cells, nets):
    # unnamed glue, buffers and repair cells take the unit that most of their neighbours have,
    # spreading outward from the named cells; wide nets say nothing about where a cell belongs
    units = {name: unit_of(name) for name in cells}
    neighbours = defaultdict(set)
    for connections in nets.values():
        members = {instance for instance, _ in connections if instance in cells}
        if 2 <= len(members) <= 24:
            for member in members:
                if units[member] is None:
                    neighbours[member].update(members - {member})
    while True:
        found = {}
        for name, near in neighbours.items():
            if units[name] is not None:
                continue
            votes = Counter(units[other] for other in near if units[other] is not None)
            if votes:
                found[name] = max(votes.items(), key=lambda vote: (vote[1], -vote[0]))[0]
        if not found:
            break
        units.update(found)
    other = len(UNITS) - 1
    return {name: other if unit is None else unit for name, unit in units.items()}


def clock_levels(design, masters):
    # every net of the core clock by its depth below the port, through buffers and clock gates
    connections = defaultdict(list)
    for net, members in design["nets"].items():
        for instance, pin in members:
            connections[instance].append((pin, net))
    port_net = next(net for net, members in design["nets"].items() if ("PIN", CLOCK_PORT) in members)
    depth = {port_net: 0}
    drivers = {}
    frontier = [port_net]
    while frontier:
        following = []
        for net in frontier:
            for instance, pin in design["nets"][net]:
                master_name = design["components"].get(instance, ("",))[0]
                master = masters.get(master_name)
                if not master_name.startswith(CLOCK_MASTERS) or master["pins"][pin]["direction"] != "INPUT":
                    continue
                for out_pin, out_net in connections[instance]:
                    if master["pins"].get(out_pin, {}).get("direction") == "OUTPUT" and out_net not in depth:
                        depth[out_net] = depth[net] + 1
                        drivers[out_net] = instance
                        following.append(out_net)
        frontier = following
    return depth, drivers


def wire_segments(route):
    # centre lines of the routed wires; vias and pin patches are too small to see
    segments = []
    tokens = route.replace("(", " ( ").replace(")", " ) ").split()
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            points = []
            index += 2
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = int(values[0]) if values[0] != "*" else points[-1][0]
            y = int(values[1]) if values[1] != "*" else points[-1][1]
            if points:
                segments.append((points[-1], (x, y)))
            points.append((x, y))
            index = end + 1
            continue
        index += 1
    return segments


def placed_box(master, x, y, orient, scale):
    width, height = (round(value * scale) for value in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def pin_side(master, box, orient, scale):
    # the strip of the macro edge that carries its signal pins, after the macro's orientation
    x_high = max(rect[2] for rect in master["rects"])
    y_low = min(rect[1] for rect in master["rects"])
    y_high = max(rect[3] for rect in master["rects"])
    width, _ = master["size"]
    depth = 1.2
    if x_high < width / 2:
        strip = db.DBox(0, y_low, depth, y_high)
    else:
        strip = db.DBox(width - depth, y_low, width, y_high)
    if orient in ("MY", "FN"):
        strip = db.DBox(width - strip.right, strip.bottom, width - strip.left, strip.top)
    elif orient not in ("N", "R0"):
        raise SystemExit(f"macro orientation {orient} is not drawn")
    return db.Box(box.left + round(strip.left * scale), box.bottom + round(strip.bottom * scale),
                  box.left + round(strip.right * scale), box.bottom + round(strip.top * scale))


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("design")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.labels = self.layer(0x000000)
        self.backing = self.layer(0xffffff)

    def layer(self, fill, frame=None, pattern=0, width=1, style=None):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, pattern, width, style))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, string, x, y, height, align="left", rotate=False, backed=False):
        # x and y in microns at the foot of the text, height the cap height in microns
        region = self.font.text(string, self.layout.dbu, height / 0.7, False, 0.03)
        box = region.bbox()
        start = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[align]
        region = region.transformed(db.Trans(start - box.left, -box.bottom))
        if rotate:
            region = region.transformed(db.Trans.R90)
        region = region.transformed(db.Trans(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        self.labels.insert(region)
        if backed:
            self.backing.insert(region.bbox().enlarged(round(0.6 / self.layout.dbu)))

    def save(self, path, box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        # the layers are made from the top down, and the view paints the last of its list on top
        for number, fill, frame, pattern, line_width, style in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@{index + 1}"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line_width
            if style is not None:
                node.line_style = style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def wire(shapes, start, end, width):
    half = round(width / 2)
    shapes.insert(db.Path([db.Point(*start), db.Point(*end)], round(width), half, half))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    scale = design["units"]
    die = db.Box(*design["die"])
    um = lambda value: value / scale

    cells = {name: entry for name, entry in design["components"].items()
             if not masters[entry[0]]["block"] and not entry[0].startswith(PHYSICAL)}
    macros = {name: entry for name, entry in design["components"].items() if masters[entry[0]]["block"]}
    units = attribute_cells(cells, design["nets"])
    depth, drivers = clock_levels(design, masters)
    trunk = {net for net in depth if depth[net] == 0 or drivers[net].startswith(TRUNK_PREFIX)}
    last_trunk = max(depth[net] for net in trunk)
    # leaf nets run to the registers, so only nets that feed further clock cells are drawn
    clock_instances = set(drivers.values())
    branches = {net for net in depth if any(instance in clock_instances for instance, _ in design["nets"][net])}
    tree = {net for net in branches if last_trunk < depth[net] <= last_trunk + TREE_LEVELS}
    unrouted = sorted(net for net in trunk | tree if net not in design["routes"])
    if unrouted:
        sys.exit(f"clock nets without routing in {def_path}: {' '.join(unrouted[:5])}")
    for index, (name, _, _) in enumerate(UNITS):
        print(f"{name:28} {sum(1 for unit in units.values() if unit == index):6} cells")
    print(f"clock trunk {len(trunk)} nets, {len(tree)} nets in the {TREE_LEVELS} levels below")

    # layers from the top down
    picture = Picture(1.0 / scale)
    clock_markers = picture.layer(CLOCK_COLOR, 0x000000, 0, 1)
    gate_markers = picture.layer(GATE_COLOR, 0x000000, 0, 2)
    trunk_wires = picture.layer(CLOCK_COLOR)
    tree_wires = picture.layer(TREE_COLOR)
    halo = picture.layer(0xffffff)
    pin_sides = picture.layer(0x000000)
    macro_shapes = picture.layer(0xf4f4f4, 0x000000, 0, 2)
    region_frames = picture.layer(0x000000, 0x505050, 1, 1, 2)
    pin_bands = picture.layer(0x000000)
    clock_pins = picture.layer(CLOCK_COLOR)
    unit_shapes = [picture.layer(color) for _, color, _ in UNITS]
    picture.layer(0xffffff, 0x000000, 1, 2).insert(die)

    # cells
    for name, (master, x, y, orient) in cells.items():
        unit_shapes[units[name]].insert(placed_box(masters[master], x, y, orient, scale))

    # macros with their pin sides
    for name, (master, x, y, orient) in macros.items():
        box = placed_box(masters[master], x, y, orient, scale)
        strip = pin_side(masters[master], box, orient, scale)
        macro_shapes.insert(box)
        pin_sides.insert(strip)
        x = um(box.center().x + (strip.width() if strip.left == box.left else -strip.width()) / 2)
        picture.text(MACRO_KINDS.get(master, "macro"), x, um(box.top) - 5, 2.1, "center")
        picture.text(master.replace("fakeram_", ""), x, um(box.top) - 8.5, 2.0, "center")

    # regions: register file, lanes and center, from the lane columns
    spans = {}
    for name, (master, x, y, orient) in macros.items():
        box = placed_box(masters[master], x, y, orient, scale)
        low, high = spans.get(unit_of(name), (box.left, box.right))
        spans[unit_of(name)] = (min(low, box.left), max(high, box.right))
    lanes = sorted(spans.values())
    heights = sorted({y for _, y, _ in design["rows"]})
    core = db.Box(min(row[0] for row in design["rows"]), heights[0], max(row[2] for row in design["rows"]),
                  heights[-1] + heights[1] - heights[0])
    regions = [("register file", core.left, lanes[0][0])]
    for position, (unit, (left, right)) in enumerate(sorted(spans.items(), key=lambda item: item[1])):
        regions.append((UNITS[unit][0], left, right))
        if position == 1:
            regions.append(("center", right, lanes[2][0]))
    for name, left, right in regions:
        region_frames.insert(db.Box(left, core.bottom, right, core.top))
        if name == "register file":
            picture.text(name, um(left + right) / 2 + 1.2, um(core.bottom) + 3, 2.4, rotate=True, backed=True)
        else:
            picture.text(name, um(left + right) / 2, um(core.top) - 5, 3.0, "center", backed=True)

    # pin groups
    groups = defaultdict(list)
    for name, x, y in design["pins"]:
        if x <= die.left + scale:
            group = next((label for label, prefix in WEST_GROUPS if name.startswith(prefix)), "west")
        elif y >= die.top - scale:
            group = "north"
        else:
            group = "south"
        groups[group].append((name, x, y))
    band = round(PIN_BAND * scale)
    for group, members in groups.items():
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        shapes = clock_pins if group == "clock" else pin_bands
        if group in ("north", "south"):
            y = die.top if group == "north" else die.bottom - band
            shapes.insert(db.Box(min(xs), y, max(xs), y + band))
            text_y = um(die.top) + 2.3 if group == "north" else um(die.bottom) - 4.9
            ports = sorted({re.sub(r"_[a-z]+(\[\d+\])?$", "_*", name) for name, _, _ in members})
            picture.text(f"{group} pins: {', '.join(ports)} ({len(members)})",
                         um(min(xs) + max(xs)) / 2, text_y, 2.6, "center")
        else:
            low, high = min(ys), max(ys)
            middle = (low + high) // 2
            low, high = min(low, middle - scale), max(high, middle + scale)
            shapes.insert(db.Box(die.left - band, low, die.left, high))
            picture.text(group, um(die.left - band) - 0.8, um(middle) - 1.3, 2.6, "right")

    # clock trunk and the levels below it
    for nets, shapes, width in ((trunk, trunk_wires, TRUNK_WIDTH), (tree, tree_wires, TREE_WIDTH)):
        for net in nets:
            for start, end in wire_segments(design["routes"].get(net, "")):
                wire(shapes, start, end, width * scale)
                wire(halo, start, end, (width + 0.7) * scale)
    gates = {net for net in tree if depth[net] == last_trunk + 1 and design["components"][drivers[net]][0].startswith("ICG")}
    for net in (trunk | gates) - {net for net in trunk if depth[net] == 0}:
        master, x, y, orient = design["components"][drivers[net]]
        clock_markers.insert(placed_box(masters[master], x, y, orient, scale).enlarged(round(0.8 * scale)))

    # register clock gates from synthesis and their split copies
    register_gates = [entry for name, entry in cells.items() if "clockgate" in name and entry[0].startswith("ICG")]
    for master, x, y, orient in register_gates:
        gate_markers.insert(placed_box(masters[master], x, y, orient, scale).enlarged(round(0.5 * scale)))
    if register_gates:
        print(f"register clock gates {len(register_gates)}")

    # title and legend under the die
    left = um(die.left) - WEST_MARGIN + 1
    picture.text(f"{design['name']} routed, {def_path}", left, um(die.top) + 2.3, 2.6)
    swatch = db.DBox(0, -0.2, 5, 2.6)
    entries = [(name, [(shapes, swatch)]) for (name, _, _), shapes in zip(UNITS, unit_shapes)]
    entries += [
        ("macro", [(macro_shapes, swatch)]),
        ("macro pin side", [(macro_shapes, swatch), (pin_sides, db.DBox(0, -0.2, 1.2, 2.6))]),
        ("pin group", [(pin_bands, swatch)]),
        ("clock trunk, lane gates", [(trunk_wires, db.DBox(0, 1.2 - TRUNK_WIDTH / 2, 5, 1.2 + TRUNK_WIDTH / 2)),
                                (clock_markers, db.DBox(1.6, 0.2, 3.4, 2.2))]),
        (f"clock tree, {TREE_LEVELS} levels", [(tree_wires, db.DBox(0, 1.2 - TREE_WIDTH / 2, 5, 1.2 + TREE_WIDTH / 2))]),
    ]
    if register_gates:
        entries.append((f"register clock gates ({len(register_gates)})", [(gate_markers, db.DBox(1.6, 0.2, 3.4, 2.2))]))
    for index, (name, swatches) in enumerate(entries):
        x = left + (index % LEGEND_COLUMNS) * LEGEND_STEP
        y = um(die.bottom) - 13 - (index // LEGEND_COLUMNS) * 6.5
        for shapes, shape in swatches:
            shapes.insert(shape.moved(x, y).to_itype(picture.layout.dbu))
        picture.text(name, x + 6.5, y, 2.6)

    box = db.DBox(um(die.left) - WEST_MARGIN, um(die.bottom) - SOUTH_MARGIN, um(die.right) + 2, um(die.top) + 6.5)
    width = 1600
    picture.save(png_path, box, width, round(width * box.height() / box.width()))


if __name__ == "__main__":
    main()
