#!/usr/bin/env python3
"""Write a probe that counts the clock edges that reach each register of a netlist under dab_tb.dut.

usage: clock_probe.py NETLIST PROBE REPORT

The probe, module gate_clock_probe, is simulated as a second top beside the
testbench. From the release of the core reset to the end of the run it counts
the core clock's rising edges, the rising edges of each net that drives a
register's clock pin, and for each register on the core clock or on a unit
gate of the rtl the edges at which its output changes. At the end it writes
REPORT, one line a clock net and one a register, for the census of clock
gating (scripts/gating_census.py).
"""
import re
import sys

netlist, probe, report = sys.argv[1:4]
text = open(netlist).read()
cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
flops = []
gates = {}
for cell, name, pins in cells:
    connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        flops.append((cell, name, connections))
    elif cell.startswith("ICG"):
        gates[connections["GCLK"]] = (name, connections)
if not flops:
    sys.exit(f"clock_probe: no flops in {netlist}")


def reference(net):
    net = net.strip()
    return f"dab_tb.dut.{net} " if net.startswith("\\") else f"dab_tb.dut.{net}"


def output_pin(cell, connections):
    return "QN" if "QN" in connections else "Q"


clocks = sorted({connections["CLK"] for cell, name, connections in flops})
free_flops = [(cell, name, connections) for cell, name, connections in flops
              if connections["CLK"] == "core_clk"
              or (connections["CLK"] in gates and gates[connections["CLK"]][1]["CLK"] == "core_clk"
                  and not gates[connections["CLK"]][0].startswith("clockgate"))]

lines = ["`timescale 1ns/1ps", "", "module gate_clock_probe;", ""]
lines.append("  bit counting;")
lines.append("  longint cycles;")
lines.append(f"  longint edges [{len(clocks)}];")
lines.append(f"  longint changes [{len(free_flops)}];")
lines.append(f"  logic previous [{len(free_flops)}];")
lines.append("")
lines.append("  initial begin")
lines.append("    wait (dab_tb.core_reset_acted && dab_tb.core_rst_n === 1'b1);")
lines.append("    counting = 1'b1;")
lines.append("  end")
lines.append("")
lines.append("  always @(posedge dab_tb.core_clk) if (counting) begin")
lines.append("    cycles++;")
for index, (cell, name, connections) in enumerate(free_flops):
    pin = reference(name) + "." + output_pin(cell, connections)
    lines.append(f"    if ({pin} !== previous[{index}]) changes[{index}]++;")
    lines.append(f"    previous[{index}] = {pin};")
lines.append("  end")
lines.append("")
for index, clock in enumerate(clocks):
    lines.append(f"  always @(posedge {reference(clock)}) if (counting) edges[{index}]++;")
lines.append("")
lines.append("  final begin")
lines.append("    int file;")
lines.append(f'    file = $fopen("{report}", "w");')
lines.append('    $fdisplay(file, "cycles\\t%0d", cycles);')
for index, clock in enumerate(clocks):
    lines.append(f'    $fdisplay(file, "clock\\t{clock.replace(chr(92), chr(92) * 2)}\\t%0d", edges[{index}]);')
for index, (cell, name, connections) in enumerate(free_flops):
    lines.append(f'    $fdisplay(file, "changes\\t{name.replace(chr(92), chr(92) * 2)}\\t%0d", changes[{index}]);')
lines.append("    $fclose(file);")
lines.append("  end")
lines.append("")
lines.append("endmodule")
open(probe, "w").write("\n".join(lines) + "\n")
print(f"clock_probe: {len(flops)} flops on {len(clocks)} clock nets, {len(free_flops)} followed for changes")
