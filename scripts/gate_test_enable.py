#!/usr/bin/env python3
"""Drive the test enable of every register clock gate from scan_en.

usage: gate_test_enable.py SYNTH_DIR

Synthesis ties the test enable of the gates that it makes to a tie-low cell.
Scan shift must open every gate, so each such pin moves to the scan_en port.
The netlist is rewritten in place; the one from synthesis is kept beside it
as dab_engine.synth.v. The script stops if it finds no gate, or a gate whose
test enable is neither tied low nor already on scan_en.
"""
import os
import re
import sys

folder = sys.argv[1]
netlist = os.path.join(folder, "dab_engine.v")
original = os.path.join(folder, "dab_engine.synth.v")
if not os.path.exists(original):
    os.replace(netlist, original)
text = open(original).read()

tied_low = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(([^)]+?)\s*\)", text, re.M))
gate = re.compile(r"^(\s*ICG\w+\s+(\\\S+|\S+)\s*\()(.*?)(\);)", re.M | re.S)
moved = 0
kept = 0


def connect(match):
    global moved, kept
    name = match.group(2).lstrip("\\")
    if not name.split(".")[-1].startswith("clockgate"):
        return match.group(0)
    pins = match.group(3)
    enable = re.search(r"\.SE\(([^()]*)\)", pins)
    if not enable:
        sys.exit(f"gate_test_enable: {name} has no test enable pin")
    net = enable.group(1).strip()
    if net == "scan_en":
        kept += 1
        return match.group(0)
    if net not in tied_low:
        sys.exit(f"gate_test_enable: the test enable of {name} is on {net}, not on a tie-low cell")
    moved += 1
    return match.group(1) + pins.replace(enable.group(0), ".SE(scan_en)") + match.group(4)


text = gate.sub(connect, text)
if moved + kept == 0:
    sys.exit(f"gate_test_enable: no register clock gate in {original}")
open(netlist, "w").write(text)
print(f"gate_test_enable: {moved} gates moved to scan_en, {kept} were on it")
