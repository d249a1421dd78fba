#!/usr/bin/env python3
"""Census of an idle run's dump: what switched in the window, what stayed unknown, and each clock gate.

usage: idle_census.py NETLIST VCD BEGIN_PS END_PS CYCLES GATES_TSV > census.rpt

A gate is closed (enable 0 throughout the window), open (1 throughout), switching, or unknown
(X or Z at some time); an open gate's output is still as the clock at its input, which a closed
gate upstream may stop.
"""
import re
import sys
from collections import Counter

netlist, vcd, begin, end, cycles, gates_out = sys.argv[1:7]
begin, end, cycles = int(begin), int(end), int(cycles)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


# clock gates and their nets
text = open(netlist).read()
gates = {}
for master, name, body in re.findall(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    gates[plain(name)] = (master, pins)
if not gates:
    fail(f"no clock gates in {netlist}")
clock_nets = {}
for name, body in re.findall(r"^\s*(?:DFF|SDF|ASYNC|DHL|DLL)\w*\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    net = re.search(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if net:
        clock_nets[plain(name)] = plain(net.group(1))

# the dump
names = {}
scale = None
with open(vcd) as dump:
    header = []
    for line in dump:
        header.append(line)
        if line.startswith("$enddefinitions"):
            break
    header = "".join(header)
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not scale or (scale.group(1), scale.group(2)) != ("1", "ps"):
        fail(f"{vcd}: time scale {scale.group(0) if scale else 'missing'}, expected 1 ps")
    for code, name in re.findall(r"\$var\s+\w+\s+\d+\s+(\S+)\s+(\\\S+|\S+)(?:\s+\[[^\]]*\])?\s+\$end", header):
        names.setdefault(code, plain(name))
    values = {}
    at_begin = {}
    changes = Counter()
    unknown = set()
    time = None
    first = None
    for line in dump:
        if line[0] == "#":
            time = int(line[1:])
            if first is None:
                first = time
            if time > end:
                break
            if time > begin and not at_begin:
                at_begin = dict(values)
            continue
        if line[0] in "$\n":
            continue
        if line[0] in "bBrR":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:].strip()
        if time is not None and time > begin and values.get(code) != value:
            changes[code] += 1
        values[code] = value
        if time is not None and time >= begin and re.search(r"[xXzZ]", value):
            unknown.add(code)
    last = time
if first is None or first > begin:
    fail(f"{vcd} starts at {first} ps, after the window's start at {begin} ps")
if last is None or last < end:
    fail(f"{vcd} ends at {last} ps, before the window's end at {end} ps")
if not at_begin:
    at_begin = dict(values)
for code, value in at_begin.items():
    if re.search(r"[xXzZ]", value):
        unknown.add(code)

code_of = {name: code for code, name in names.items()}
clock = code_of.get("core_clk")
if clock is None:
    fail(f"{vcd} has no core_clk")
if changes[clock] != 2 * cycles:
    fail(f"core_clk switches {changes[clock]} times in the window, expected {2 * cycles}")

switching = sum(1 for code in names if changes[code])
print(f"dump: {len(names)} nets, window {begin} to {end} ps, {changes[clock] // 2} core cycles")
print(f"nets switching in the window: {switching}")
print(f"nets unknown at some time in the window: {len(unknown)}")
print(f"nets unknown throughout the window: {sum(1 for code in unknown if not changes[code])}")

states = Counter()
clocked = 0
with open(gates_out, "w") as table:
    table.write("gate\tmaster\tenable\tena\tse\tgclk_changes\n")
    for name in sorted(gates):
        master, pins = gates[name]
        codes = {}
        for pin in ("ENA", "SE", "GCLK"):
            net = pins.get(pin)
            if net not in code_of:
                fail(f"clock gate {name}: net {net} of {pin} is not in the dump")
            codes[pin] = code_of[net]
        ena = codes["ENA"]
        if ena in unknown or codes["GCLK"] in unknown:
            state = "unknown"
        elif changes[ena]:
            state = "switching"
        else:
            state = "open" if at_begin.get(ena) == "1" else "closed"
        states[state] += 1
        clocked += changes[codes["GCLK"]] > 0
        se = "unknown" if codes["SE"] in unknown else ("switching" if changes[codes["SE"]] else at_begin.get(codes["SE"]))
        table.write(f"{name}\t{master}\t{state}\t{at_begin.get(ena)}\t{se}\t{changes[codes['GCLK']]}\n")
        if se != "0":
            fail(f"clock gate {name}: test enable {se} in the window, expected 0")
print(f"clock gates: {len(gates)}, closed {states['closed']}, open {states['open']}, "
      f"switching {states['switching']}, unknown {states['unknown']}; output switching {clocked}")
# registers whose clock switches, by unit
units = Counter()
clocked_units = Counter()
for name, net in clock_nets.items():
    unit = name.split(".")[0] if "." in name else "top"
    units[unit] += 1
    if net not in code_of:
        fail(f"register {name}: clock net {net} is not in the dump")
    clocked_units[unit] += changes[code_of[net]] > 0
print(f"registers with a switching clock: {sum(clocked_units.values())} of {len(clock_nets)}")
for unit, count in sorted(clocked_units.items(), key=lambda item: (-item[1], item[0])):
    if count:
        print(f"  {unit}: {count} of {units[unit]}")
print("census: done")
