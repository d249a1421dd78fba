#!/usr/bin/env python3
"""Compare the interface arcs of two Liberty timing views of the block.

usage: compare_arcs.py OLD_LIB NEW_LIB [REPORT]

Each arc is a timing group of a pin: its related pin, its timing type and its
place among the pin's groups of that kind. The first entry of each of its
tables (the smallest slew and load) stands for the arc. The report gives, per
timing type and table, how many arcs there are and the least, median and
largest difference NEW - OLD in the views' time unit. Exits 1 when the two
views do not hold the same pins and arcs, or when a view can't be read.
"""
import re
import statistics
import sys
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """{(pin, related, type, index, table): first value}."""
    text = open(path).read()
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    if not pins:
        raise ValueError(f"{path}: no pins")
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        counts = defaultdict(int)
        for group in re.split(r"^\s*timing\(\)\s*\{", body, flags=re.M)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            # Liberty's defaults: no related pin named, and a combinational arc
            key = (pin.group(1), related.group(1) if related else "-", kind.group(1) if kind else "combinational")
            index = counts[key]
            counts[key] += 1
            for table in TABLES:
                found = re.search(rf"{table}\(\w*\)\s*\{{\s*values\(\s*\"([-0-9.eE+]+)", group)
                if found:
                    arcs[key + (index, table)] = float(found.group(1))
    if not arcs:
        raise ValueError(f"{path}: no timing arcs")
    return arcs


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        old, new = read_arcs(sys.argv[1]), read_arcs(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    lines = [f"interface arcs of {sys.argv[2]} less those of {sys.argv[1]}, first table entry",
             f"{'timing type':<20} {'table':<16} {'arcs':>5} {'least':>8} {'median':>8} {'largest':>8}"]
    status = 0
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    if only_old or only_new:
        status = 1
        for arc in only_old[:5]:
            lines.append(f"FAIL: only in {sys.argv[1]}: {arc}")
        for arc in only_new[:5]:
            lines.append(f"FAIL: only in {sys.argv[2]}: {arc}")
    groups = defaultdict(list)
    for arc in set(old) & set(new):
        groups[(arc[2], arc[4])].append(new[arc] - old[arc])
    for (kind, table), values in sorted(groups.items()):
        lines.append(f"{kind:<20} {table:<16} {len(values):5d} {min(values):8.1f} "
                     f"{statistics.median(values):8.1f} {max(values):8.1f}")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
