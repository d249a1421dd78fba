#!/usr/bin/env python3
"""Hold the layout and the flow settings to the floorplan and scan targets.

usage: check_floorplan.py SETTINGS START_DEF PLACED_DEF LEF..

START_DEF is the design before placement with the scan flops in (utilization at start),
PLACED_DEF the placed and stitched design. Exits 1 on any miss, and prints each one.
An unused spare flop (named spare_*, its clock on a tie cell's net) may be on no chain.
"""
import os
import re
import sys
from collections import defaultdict

# a revision whose synthesis gives another cell area in the frozen outline names its own start
UTILIZATION = float(os.environ.get("FLOORPLAN_UTILIZATION", "0.52"))
ASPECT = 3.5
CHAINS = 16
TOP_SIGNAL_LAYER = 7
VALUE_MASTER = "fakeram_256x64"
GRADIENT_MASTER = "fakeram_256x128"
# the value macros of a column stand apart by the wide-metal spacing of M4 (72 nm) at least, which
# their obstructions and the lowest pin of the upper one need
STACK_GAP = (0.072, 0.2)
WEST_PORTS = ("apb_", "core_", "scan_", "test_mode")

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return sizes, directions


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    statements, pending = [], []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not pending:
            statements.append(words)
            continue
        pending.extend(words)
        if pending[-1] == ";":
            statements.append(pending[:-1])
            pending = []
    for words in statements:
        statement = " ".join(words)
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "ROW":
            count, step = int(words[7]), int(words[11])
            x, y = int(words[3]) / units, int(words[4]) / units
            design["rows"].append((x, y, x + count * step / units))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            if "(" in words:
                at = words.index("(")
                place = (int(words[at + 1]) / units, int(words[at + 2]) / units, words[at + 4])
            design["components"][name] = (master, place)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]) / units, int(words[at + 3]) / units)
            special = "SPECIAL" in words
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            design["pins"][name] = (layer, place, special, direction)
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
            design["nets"][words[1]] = [(inst, pin) for inst, pin in connections if inst != "*"]
    return design


def check_settings(settings):
    width, height = float(settings.get("die_width", 0)), float(settings.get("die_height", 1))
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        fail(f"flow die {width} x {height} um has aspect {width / height:.3f}, target {ASPECT}")
    if int(settings.get("scan_chains", 0)) != CHAINS:
        fail(f"flow scan chains {settings.get('scan_chains')}, target {CHAINS}")
    if float(settings.get("macro_halo", 0)) <= 0:
        fail("flow keeps no halo around the macros")
    for key in ("signal_layers", "clock_layers"):
        layers = re.fullmatch(r"M(\d)-M(\d)", settings.get(key, ""))
        if not layers or int(layers.group(1)) < 1 or int(layers.group(2)) > TOP_SIGNAL_LAYER:
            fail(f"flow {key} {settings.get(key)} reach beyond M1 to M{TOP_SIGNAL_LAYER}")


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))


def macros_of(design, sizes):
    found = []
    for name, (master, place) in design["components"].items():
        if master in (VALUE_MASTER, GRADIENT_MASTER):
            width, height = sizes[master]
            if place is None:
                fail(f"macro {name} is not placed")
                continue
            x, y, orient = place
            found.append({"name": name, "master": master, "x": x, "y": y, "orient": orient,
                          "right": x + width, "top": y + height})
    return found


def check_start(design, sizes, row_height):
    lx, ly, ux, uy = core_box(design)
    uy += row_height
    area = 0.0
    for master, _ in design["components"].values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = area / ((ux - lx) * (uy - ly))
    if abs(utilization - UTILIZATION) > 0.005:
        fail(f"start utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:.2f}%")
    return utilization


def check_outline(design, settings):
    lx, ly, ux, uy = design["die"]
    if abs(ux - lx - float(settings.get("die_width", 0))) > 1e-3 or abs(uy - ly - float(settings.get("die_height", 0))) > 1e-3:
        fail(f"die {ux - lx:.3f} x {uy - ly:.3f} um is not the outline of the flow settings")
    aspect = (ux - lx) / (uy - ly)
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        fail(f"die aspect {aspect:.3f}, target {ASPECT}")
    return aspect


def lane_of(name):
    match = re.search(r"lane\D*(\d)", name)
    return int(match.group(1)) if match else None


def check_macros(design, macros, halo, row_height):
    lx, ly, ux, uy = core_box(design)
    values = [m for m in macros if m["master"] == VALUE_MASTER]
    gradients = [m for m in macros if m["master"] == GRADIENT_MASTER]
    if len(values) != 8 or len(gradients) != 4:
        fail(f"{len(values)} value and {len(gradients)} gradient macros, expected 8 and 4")
        return
    for macro in values:
        if macro["orient"] != "FN":
            fail(f"value macro {macro['name']} is {macro['orient']}, expected FN (MY, pins east)")
    for macro in gradients:
        if macro["orient"] != "N":
            fail(f"gradient macro {macro['name']} is {macro['orient']}, expected N (R0, pins west)")
        if abs(macro["y"] - ly) > 1e-3:
            fail(f"gradient macro {macro['name']} is not flush with the south core edge")

    # columns west to east: value and gradient of lanes 0 and 1, the center, then lanes 2 and 3
    columns = defaultdict(list)
    for macro in macros:
        columns[macro["x"]].append(macro)
    order = []
    for x in sorted(columns):
        members = columns[x]
        lanes = {lane_of(m["name"]) for m in members}
        kind = "value" if members[0]["master"] == VALUE_MASTER else "gradient"
        if kind == "value":
            stack = sorted(members, key=lambda m: m["y"])
            gap = stack[1]["y"] - stack[0]["top"] if len(stack) == 2 else None
            if gap is None or abs(stack[0]["y"] - ly) > 1e-3 or not STACK_GAP[0] <= gap <= STACK_GAP[1]:
                fail(f"value column at x {x} is not two macros stacked from the south core edge, at least 72 nm apart")
        order.append((kind, lanes.pop() if len(lanes) == 1 else None, x, max(m["right"] for m in members)))
    expected = [("value", 0), ("gradient", 0), ("value", 1), ("gradient", 1),
                ("value", 2), ("gradient", 2), ("value", 3), ("gradient", 3)]
    if [(kind, lane) for kind, lane, _, _ in order] != expected:
        fail(f"macro columns west to east are {[(k, l) for k, l, _, _ in order]}")
        return
    for west, east in ((1, 2), (5, 6)):
        if abs(order[west][3] - order[east][2]) > 1e-3:
            fail(f"lanes {order[west][1]} and {order[east][1]} are not back to back")
    if order[3][3] >= order[4][2]:
        fail("no center between lanes 1 and 2")

    # keep-outs: no row within the halo of a macro
    for x0, y, x1 in design["rows"]:
        for macro in macros:
            if (y < macro["top"] + halo - 1e-3 and y + row_height > macro["y"] - halo + 1e-3
                    and x0 < macro["right"] + halo - 1e-3 and x1 > macro["x"] - halo + 1e-3):
                fail(f"row at ({x0:.3f}, {y:.3f}) lies within {halo} um of {macro['name']}")
                break
    return order


def check_pins(design, order):
    lx, ly, ux, uy = design["die"]
    center = (order[3][3], order[4][2]) if order else (lx, ux)
    middle = (ly + uy) / 2
    for name, (layer, place, special, _) in design["pins"].items():
        if special:
            continue
        if place is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = place
        level = int(layer[1:]) if layer and layer[1:].isdigit() else 99
        if level > TOP_SIGNAL_LAYER:
            fail(f"pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")
        if name.startswith("n_"):
            if abs(y - uy) > 1 or not center[0] <= x <= center[1]:
                fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the north edge above the center")
        elif name.startswith("s_"):
            if abs(y - ly) > 1 or not center[0] <= x <= center[1]:
                fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the south edge below the center")
        elif name.startswith(WEST_PORTS):
            if abs(x - lx) > 1:
                fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the west edge")
        else:
            fail(f"pin {name} belongs to no edge")
    clock = design["pins"].get("core_clk")
    if clock and clock[1] and abs(clock[1][1] - middle) > 0.05 * (uy - ly):
        fail(f"core_clk enters at y {clock[1][1]:.2f}, not at mid-height {middle:.2f}")


def check_chains(design, directions):
    components = design["components"]
    driver, loads = {}, defaultdict(list)
    pin_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_of[inst][pin] = net
            if inst == "PIN":
                output = design["pins"][pin][3] == "OUTPUT"
            else:
                output = directions[components[inst][0]].get(pin) == "OUTPUT"
            if output == (inst == "PIN"):
                loads[net].append((inst, pin))
            else:
                driver[net] = (inst, pin)

    def source_register(net):
        while net:
            inst, _ = driver.get(net, (None, None))
            if inst in (None, "PIN"):
                return None
            master = components[inst][0]
            if not re.match(r"(BUF|INV|HB)", master):
                return inst if "CLK" in pin_of[inst] and not master.startswith("ICG") else None
            net = pin_of[inst].get("A")
        return None

    def clock_port(inst):
        net = pin_of[inst].get("CLK")
        while net:
            source, pin = driver.get(net, (None, None))
            if source == "PIN":
                return pin
            if source is None:
                return None
            master = components[source][0]
            if master.startswith("ICG"):
                net = pin_of[source].get("CLK")
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pin_of[source].get("A")
            else:
                return None
        return None

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    on_chain = set()
    lengths = []
    def next_stop(net, port):
        # the next SI or the scan output behind a net, through the buffers, delay cells and
        # inverter pairs that repair put in
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN" and pin == port:
                    return "PIN"
                if inst != "PIN" and pin == "SI":
                    return inst
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", components[inst][0]):
                    queue.append(pin_of[inst].get("Y"))
        return None

    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        stop = next_stop(pin_of["PIN"].get(f"scan_in[{index}]"), port)
        chain = []
        while stop not in (None, "PIN") and stop not in chain:
            chain.append(stop)
            stop = next_stop(pin_of[stop].get("QN"), port)
        if stop != "PIN":
            fail(f"chain {index} from scan_in[{index}] does not reach {port}")
        clocks = {clock_port(inst) for inst in chain}
        wanted = "apb_clk" if index == 0 else "core_clk"
        if clocks - {wanted}:
            fail(f"chain {index} holds flops of {sorted(str(c) for c in clocks)}, expected {wanted} only")
        if chain:
            source = source_register(pin_of[chain[-1]].get("D"))
            if source and clock_port(source) not in (None, wanted):
                fail(f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")
        on_chain.update(chain)
        lengths.append(len(chain))
    def tied_clock(inst):
        source, _ = driver.get(pin_of[inst].get("CLK"), (None, None))
        return source not in (None, "PIN") and components[source][0].startswith(("TIELO", "TIEHI"))

    spares = {inst for inst in scan_flops - on_chain if inst.startswith("spare_") and tied_clock(inst)}
    print(f"spare flops left out: {len(spares)}")
    missing = scan_flops - on_chain - spares
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    core = lengths[1:]
    if core and max(core) - min(core) > 1:
        fail(f"core chains are not balanced: {min(core)} to {max(core)} flops")
    return lengths


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    settings = read_settings(sys.argv[1])
    start = read_def(sys.argv[2])
    placed = read_def(sys.argv[3])
    sizes, directions = read_lef(sys.argv[4:])
    row_height = 0.27
    halo = float(settings.get("macro_halo", 0))

    check_settings(settings)
    utilization = check_start(start, sizes, row_height)
    aspect = check_outline(placed, settings)
    order = check_macros(placed, macros_of(placed, sizes), halo, row_height)
    check_pins(placed, order)
    lengths = check_chains(placed, directions)

    print(f"start utilization {100 * utilization:.2f}%, die aspect {aspect:.3f}, chains {lengths}")
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("PASS: floorplan and scan targets")


if __name__ == "__main__":
    main()
