#!/usr/bin/env python3
"""SLVT share, utilization and die aspect of a layout.

usage: cell_mix.py [--lef LEF].. [DEF]

DEF defaults to the latest stage of build/flow, the LEFs to the kit's cell and
SRAM views. The SLVT share counts standard cells only: taps (CLASS CORE WELLTAP),
fill and decaps (CLASS CORE SPACER) and macros (CLASS BLOCK) are left out.
Utilization is standard cells, taps and macros over the core, the box of the
rows; it is held to its target only before placement and with the scan flops
in, the start of the plan. Exits 1 on any miss.
"""
import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 0.25
SLVT_AIM = 0.20
# a revision whose synthesis gives another cell area in the frozen outline names its own start
UTILIZATION = float(os.environ.get("FLOORPLAN_UTILIZATION", "0.52"))
UTILIZATION_TOLERANCE = 0.01
ASPECT = 3.5
ASPECT_TOLERANCE = 0.05
KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")


def latest_def():
    stages = []
    for path in glob.glob("build/flow/*/dab_engine.def"):
        match = re.match(r"(\d+)_", os.path.basename(os.path.dirname(path)))
        if match:
            stages.append((int(match.group(1)), path))
    if not stages:
        sys.exit("cell mix: no stage DEF under build/flow")
    return max(stages)[1]


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": "", "area": 0.0}
            elif master and words[0] == "CLASS":
                masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                masters[master]["area"] = float(words[1]) * float(words[3])
            elif master and words[:2] == ["END", master]:
                master = None
    return masters


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in values[:4]]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x / units, y / units, (x + count * step) / units))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += line
            if pending.rstrip().endswith(";"):
                words = pending.split()
                placed = "PLACED" in words or "FIXED" in words
                components.append((words[2], placed))
                pending = ""
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization and die aspect of a layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("def_path", nargs="?")
    arguments = parser.parse_args()
    def_path = arguments.def_path or latest_def()
    lefs = arguments.lef or [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name) for name in KIT_LEFS]
    masters = read_lef(lefs)
    units, die, rows, components = read_def(def_path)
    failures = []

    # standard cells by threshold voltage
    counts = {"cells": 0, "slvt": 0, "taps": 0, "fill": 0, "macros": 0}
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    placed_cells = 0
    unknown = set()
    for master, placed in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        else:
            group = "cells"
            counts["slvt"] += master.endswith("_SL")
            placed_cells += placed
        counts[group] += 1
        if group in areas:
            areas[group] += masters[master]["area"]
    if unknown:
        failures.append(f"{len(unknown)} masters without a LEF view, such as {sorted(unknown)[0]}")

    share = counts["slvt"] / counts["cells"] if counts["cells"] else 0.0
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {100 * share:.1f}% is above the limit of {100 * SLVT_LIMIT:.0f}%")
    note = "above the 20% aim" if share > SLVT_AIM else "within the 20% aim"
    print(f"slvt share: {100 * share:.1f}% ({counts['slvt']} of {counts['cells']} standard cells; "
          f"{counts['taps']} taps, {counts['fill']} fill and {counts['macros']} macros left out), "
          f"limit {100 * SLVT_LIMIT:.0f}%, {note}")

    # utilization over the box of the rows
    row_ys = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core_width = max(r[2] for r in rows) - min(r[0] for r in rows)
    core_height = row_ys[-1] + row_height - row_ys[0]
    utilization = sum(areas.values()) / (core_width * core_height)
    # before placement the target holds once the scan twins are in
    start = placed_cells == 0 and any(master.startswith("SDF") for master, _ in components)
    if start and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.2f}% is off the floorplan target of "
                        f"{100 * UTILIZATION:.2f}% +-{100 * UTILIZATION_TOLERANCE:.0f}")
    if start:
        target = f"floorplan target {100 * UTILIZATION:.2f}% +-{100 * UTILIZATION_TOLERANCE:.0f}"
    elif placed_cells:
        target = "placed, no target"
    else:
        target = "before the scan swap, no target"
    print(f"utilization: {100 * utilization:.2f}% (cells {areas['cells']:.1f}, taps {areas['taps']:.1f} and "
          f"macros {areas['macros']:.1f} um2 over a core of {core_width:.3f} by {core_height:.3f} um), {target}")

    # die outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"die aspect {aspect:.3f} is off the target of {ASPECT} +-{ASPECT_TOLERANCE}")
    print(f"die aspect: {aspect:.3f} ({width:.3f} by {height:.3f} um), target {ASPECT} +-{ASPECT_TOLERANCE}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"cell mix of {def_path}: {'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
