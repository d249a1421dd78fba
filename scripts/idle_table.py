#!/usr/bin/env python3
"""Idle power of revisions side by side, in mW, from the folders that make idle-power writes.

usage: idle_table.py NAME=FOLDER...
"""
import csv
import re
import sys

GROUPS = ("macros", "clock_buffers", "clock_gates", "registers", "combinational", "physical")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(folder):
    try:
        report = open(f"{folder}/power.rpt").read()
        rows = list(csv.DictReader(open(f"{folder}/groups.tsv"), delimiter="\t"))
        registers = open(f"{folder}/registers.txt").read()
        census = open(f"{folder}/census.rpt").read()
        gates = list(csv.DictReader(open(f"{folder}/gates.tsv"), delimiter="\t"))
        dump_gates = {row["gate"]: row for row in csv.DictReader(open(f"{folder}/dump_gates.tsv"), delimiter="\t")}
    except OSError as error:
        fail(f"{folder}: {error}")
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
    if not total:
        fail(f"{folder}/power.rpt has no total")
    annotated = re.search(r"^vcd\s+(\d+)$", report, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", report, re.M)
    if not annotated or not unannotated or int(annotated.group(1)) == 0:
        fail(f"{folder}/power.rpt: no pins took their activity from the dump")
    if int(unannotated.group(1)):
        fail(f"{folder}/power.rpt: {unannotated.group(1)} pins without an activity of their own")
    groups = {}
    for row in rows:
        try:
            groups[row["group"]] = (int(row["cells"]), float(row["total_w"]) * 1e3)
        except (KeyError, ValueError):
            fail(f"{folder}/groups.tsv: unreadable row {row}")
    if set(groups) != set(GROUPS):
        fail(f"{folder}/groups.tsv: groups {sorted(groups)}")
    figures = {name: power for name, (count, power) in groups.items()}
    figures["total"] = sum(figures.values())
    reported = float(total.group(4)) * 1e3
    # the report gives three figures
    if abs(figures["total"] - reported) > 0.006 * reported:
        fail(f"{folder}: groups sum to {figures['total']:.3f} mW, the report's total is {reported:.3f} mW")
    figures["logic"] = figures["total"] - figures["macros"]
    figures["clock"] = figures["clock_buffers"] + figures["clock_gates"]
    counts = {name: count for name, (count, power) in groups.items()}
    clocked = re.search(r"^registers (\d+), clock pin switching (\d+)$", registers, re.M)
    states = re.search(r"^clock gates: (\d+), closed (\d+), open (\d+), switching (\d+), unknown (\d+); "
                       r"output switching (\d+)$", census, re.M)
    unknown = re.search(r"^nets unknown throughout the window: (\d+)$", census, re.M)
    nets = re.search(r"^dump: (\d+) nets, window (\d+) to (\d+) ps, (\d+) core cycles$", census, re.M)
    dumped = re.search(r"^registers with a switching clock: (\d+) of (\d+)$", census, re.M)
    if not clocked or not states or not unknown or not nets or not dumped or "census: done" not in census:
        fail(f"{folder}: unreadable registers.txt or census.rpt")
    if clocked.groups() != (dumped.group(2), dumped.group(1)):
        fail(f"{folder}: {dumped.group(1)} of {dumped.group(2)} registers clocked in the dump, "
             f"{clocked.group(2)} of {clocked.group(1)} in the power analysis")
    if int(states.group(1)) != len(gates) or {row["gate"] for row in gates} != set(dump_gates):
        fail(f"{folder}: {states.group(1)} gates in the dump, {len(gates)} in the layout, not the same")
    # the tool's output of each gate as the dump has it
    for row in gates:
        try:
            density = float(row["gclk_density"])
            changes = int(dump_gates[row["gate"]]["gclk_changes"])
        except ValueError:
            fail(f"{folder}: unreadable row of gate {row['gate']}")
        if (changes == 0) != (density == 0):
            fail(f"{folder}: gate {row['gate']}'s output switches {changes} times in the dump "
                 f"and {density:g} times a second in the power analysis")
    counts.update(registers_clocked=int(clocked.group(2)), gates_closed=int(states.group(2)),
                  gates_open=int(states.group(3)), gates_switching=int(states.group(4)),
                  gates_unknown=int(states.group(5)), gates_clocked=int(states.group(6)), nets=int(nets.group(1)), nets_unknown=int(unknown.group(1)),
                  cycles=int(nets.group(4)))
    return figures, counts


revisions = []
for argument in sys.argv[1:]:
    name, _, folder = argument.partition("=")
    revisions.append((name, *read(folder)))
if not revisions:
    fail("no revisions")

rows = [
    ("total", "total"),
    ("macros, own lines", "macros"),
    ("logic (total less macros)", "logic"),
    ("clock tree with gates", "clock"),
    ("  clock buffers", "clock_buffers"),
    ("  clock gates", "clock_gates"),
    ("registers", "registers"),
    ("combinational", "combinational"),
]
width = max(len(label) for label, key in rows) + 2
print(f"idle power at TT, 1.0 ns core clock, {revisions[0][2]['cycles']} core cycles of an idle run (mW)")
print(f"{'':{width}}" + "".join(f"{name:>10}" for name, *_ in revisions))
for label, key in rows:
    print(f"{label:{width}}" + "".join(f"{figures[key]:10.3f}" for name, figures, counts in revisions))
print()
counted = [
    ("registers", "registers"),
    ("  clock pin switching", "registers_clocked"),
    ("clock gates", "clock_gates"),
    ("  closed throughout", "gates_closed"),
    ("  open throughout", "gates_open"),
    ("  switching", "gates_switching"),
    ("  unknown", "gates_unknown"),
    ("  output switching", "gates_clocked"),
    ("nets in the dump", "nets"),
    ("  unknown throughout", "nets_unknown"),
]
for label, key in counted:
    print(f"{label:{width}}" + "".join(f"{counts[key]:10d}" for name, figures, counts in revisions))
