#!/usr/bin/env python3
"""Copy a netlist with the enable of one split copy of a clock gate moved to another gate's enable.

usage: swap_gate_enable.py NETLIST BAD_NETLIST

The copy is a bad input for the equivalence proof of revision 1000c: the
registers behind the split copy with the most registers then load under the
enable of a gate of another unit, and the proof must find the difference.
The script stops if the netlist holds no split copy of a gate.
"""
import re
import sys
from collections import defaultdict

netlist, bad = sys.argv[1:3]
text = open(netlist).read()
cells = list(re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(3))
    return found.group(1).strip() if found else None


gates = {pin(cell, "GCLK"): cell for cell in cells if cell.group(1).startswith("ICG") and "clockgate" in cell.group(2)}
units = defaultdict(set)
loads = defaultdict(int)
for cell in cells:
    if cell.group(1).startswith(("DFF", "SDF")) and pin(cell, "CLK") in gates:
        gate = gates[pin(cell, "CLK")].group(2)
        units[gate].add(cell.group(2).lstrip("\\").split(".")[0])
        loads[gate] += 1

copies = sorted((cell for cell in gates.values() if "_split" in cell.group(2)),
                key=lambda cell: (-loads[cell.group(2)], cell.group(2)))
if not copies:
    sys.exit(f"swap_gate_enable: no split copy of a gate in {netlist}")
copy = copies[0]
own = pin(copy, "ENA")
other = next((cell for cell in sorted(gates.values(), key=lambda cell: cell.group(2))
              if not units[cell.group(2)] & units[copy.group(2)] and pin(cell, "ENA") != own), None)
if other is None:
    sys.exit("swap_gate_enable: no gate of another unit to take an enable from")
pins = copy.group(3)
swapped = re.sub(r"\.ENA\([^()]*\)", f".ENA({pin(other, 'ENA')} )", pins, count=1)
text = text[:copy.start(3)] + swapped + text[copy.end(3):]
open(bad, "w").write(text)
print(f"swap_gate_enable: {copy.group(2).strip()} ({loads[copy.group(2)]} registers in "
      f"{', '.join(sorted(units[copy.group(2)]))}) moved from {own} to the enable of {other.group(2).strip()} "
      f"({', '.join(sorted(units[other.group(2)]))})")
