#!/usr/bin/env python3
"""Copy a netlist with the enable of one split copy of a clock gate moved to another gate's enable.

usage: swap_gate_enable.py NETLIST BAD_NETLIST

The copy is a bad input for the equivalence proof of revision 1000c: the
registers behind that copy then load under another group's enable, and the
proof must find the difference. The script stops if the netlist holds no
split copy of a gate.
"""
import re
import sys

netlist, bad = sys.argv[1:3]
text = open(netlist).read()
gates = list(re.finditer(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
enables = {}
for gate in gates:
    found = re.search(r"\.ENA\(([^()]*)\)", gate.group(2))
    if found:
        enables[gate.group(1)] = found.group(1).strip()
copies = [gate for gate in gates if "_split" in gate.group(1)]
if not copies:
    sys.exit(f"swap_gate_enable: no split copy of a gate in {netlist}")
copy = copies[0]
own = enables[copy.group(1)]
other = next((net for name, net in sorted(enables.items()) if net != own and "clockgate" in name), None)
if other is None:
    sys.exit("swap_gate_enable: no other gate enable to move to")
pins = copy.group(2)
swapped = pins.replace(f".ENA({own}", f".ENA({other}", 1)
if swapped == pins:
    sys.exit(f"swap_gate_enable: could not rewrite the enable of {copy.group(1)}")
text = text[:copy.start(2)] + swapped + text[copy.end(2):]
open(bad, "w").write(text)
print(f"swap_gate_enable: {copy.group(1).strip()} moved from {own} to {other}")
