#!/usr/bin/env python3
"""Copy a netlist with the AND or OR gate that drives NET turned into its dual.

Buffers between the gate and NET are passed.

usage: break_netlist.py NETLIST COPY NET
"""
import re
import sys

DUALS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}

netlist, copy, net = sys.argv[1:4]
text = open(netlist).read()
# through the buffers that repair put in front of a port or a long net
for _ in range(8):
    buffer = re.search(rf"^\s*BUF\w+ \S+ \(\.A\(([^)]+)\),\s*\.Y\({re.escape(net)}\)\);", text, re.M)
    if not buffer:
        break
    print(f"break_netlist: {net} is driven by a buffer from {buffer.group(1)}")
    net = buffer.group(1)
gate = re.search(rf"^\s*(NAND|NOR|AND|OR)(\d+x\w+) [^;]*\.Y\({re.escape(net)}\)\);", text, re.M)
if not gate:
    sys.exit(f"break_netlist: no AND or OR gate drives {net}")
text = text[:gate.start(1)] + DUALS[gate.group(1)] + text[gate.end(1):]
open(copy, "w").write(text)
print(f"{gate.group(1)}{gate.group(2)} driving {net} is now {DUALS[gate.group(1)]}{gate.group(2)}")
