#!/usr/bin/env python3
"""Copy a stitched netlist with one scan link cut or two links swapped.

usage: break_chain.py NETLIST CHAIN_REPORT COPY cut CHAIN POSITION
       break_chain.py NETLIST CHAIN_REPORT COPY swap CHAIN POSITION POSITION

A cut ties the SI pin of the flop at POSITION low; a swap exchanges the SI nets
of the two flops. Positions count from 0 at scan_in.
"""
import re
import sys


def chain_flops(report_path, wanted):
    flops = []
    current = None
    with open(report_path) as report:
        for line in report:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif line.strip() and current == wanted:
                flops.append(line.strip().replace("\\", ""))
    return flops


def si_pin(text, name):
    instance = re.compile(r"\s\\?" + re.escape(name) + r"\s+\(")
    found = instance.search(text)
    if not found:
        sys.exit(f"break_chain: no instance {name}")
    start = found.start()
    end = text.index(";", start)
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not pin:
        sys.exit(f"break_chain: {name} has no SI pin")
    return pin


netlist, report, copy, action, chain = sys.argv[1:6]
positions = [int(word) for word in sys.argv[6:]]
flops = chain_flops(report, int(chain))
text = open(netlist).read()

if action == "cut" and len(positions) == 1:
    pin = si_pin(text, flops[positions[0]])
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
    print(f"chain {chain}: SI of flop {positions[0]} ({flops[positions[0]]}) tied low, was {pin.group(1).strip()}")
elif action == "swap" and len(positions) == 2:
    first, second = positions
    early, late = sorted((si_pin(text, flops[first]), si_pin(text, flops[second])), key=lambda pin: pin.start())
    nets = early.group(1), late.group(1)
    text = text[:early.start(1)] + nets[1] + text[early.end(1):late.start(1)] + nets[0] + text[late.end(1):]
    print(f"chain {chain}: SI nets of flops {first} and {second} swapped")
else:
    sys.exit(__doc__.strip())

open(copy, "w").write(text)
