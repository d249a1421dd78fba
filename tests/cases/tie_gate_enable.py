#!/usr/bin/env python3
"""Copy a netlist with the test enable of its first register clock gate tied low.

usage: tie_gate_enable.py NETLIST BAD_NETLIST

In shift the registers behind that gate then get no clock, so the scan shift
simulation must fail on the chains that pass through them.
"""
import re
import sys

netlist, bad = sys.argv[1:3]
text = open(netlist).read()
for gate in re.finditer(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    if "clockgate" not in gate.group(1):
        continue
    enable = re.search(r"\.SE\(([^()]*)\)", gate.group(2))
    if not enable or enable.group(1).strip() in ("1'b0", "1'b1"):
        continue
    pins = gate.group(2).replace(enable.group(0), ".SE(1'b0)", 1)
    open(bad, "w").write(text[:gate.start(2)] + pins + text[gate.end(2):])
    print(f"tie_gate_enable: {gate.group(1).strip()} test enable tied low, was {enable.group(1).strip()}")
    break
else:
    sys.exit(f"tie_gate_enable: no register clock gate with a live test enable in {netlist}")
