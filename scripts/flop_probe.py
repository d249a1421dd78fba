#!/usr/bin/env python3
"""Write a probe that counts the unknown flops of a netlist under dab_tb.dut.

usage: flop_probe.py NETLIST PROBE

The probe, module gate_flop_probe, is simulated as a second top beside the
testbench. It counts the flops whose output is unknown before the first clock
edge, once s_val_ready has first risen after the core reset, and at the end,
and names a few that are still unknown at the end. Unused spare flops (named
spare_*, their clock on a tie cell's net) are never clocked and are left out.
A flop named spare_* whose clock is not on a tie cell's net is no unused spare,
and stops the probe: a used spare carries its register's name.
"""
import re
import sys

SHOWN = 8

netlist, probe = sys.argv[1:3]
text = open(netlist).read()
flops = re.findall(r"^\s*((?:SDF|DFF)\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
if not flops:
    sys.exit(f"flop_probe: no flops in {netlist}")

# unused spares
tie_nets = set(re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s*\(\s*\.[LH]\(([^)\s]+)\s*\)", text, re.M))
clocks = dict(re.findall(r"^\s*SDF\w*\s+(spare_\w+)\s*\((?:[^;]*?)\.CLK\(([^)\s]+)\s*\)", text, re.M))
spares = {name for name, clock in clocks.items() if clock in tie_nets}
live = sorted(name for name, clock in clocks.items() if clock not in tie_nets)
if live:
    sys.exit(f"flop_probe: FAIL: {len(live)} spare flops with a live clock, such as {live[0]} on {clocks[live[0]]}")
flops = [(cell, name) for cell, name in flops if name not in spares]
print(f"flop_probe: {len(spares)} unused spare flops left out")


def output_pin(cell):
    return "QN" if cell.startswith("SDF") or "QN" in cell else "Q"


def register(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


checks = "\n".join(
    f'    if ($isunknown(dab_tb.dut.{name} .{output_pin(cell)})) begin\n'
    f'      count++;\n'
    f'      if (show && count <= {SHOWN})\n'
    f'        $display("gate flops: {register(name)} unknown at the end");\n'
    f'    end'
    for cell, name in flops)
asynchronous = sum(1 for cell, name in flops if cell.startswith("DFFASR"))

open(probe, "w").write(f"""`timescale 1ns/1ps

module gate_flop_probe;

  int at_start = -1;
  int after_sweep = -1;

  function automatic int unknowns(bit show);
    int count = 0;
{checks}
    return count;
  endfunction

  // before the first core and apb clock edges
  initial begin
    #0.1;
    at_start = unknowns(1'b0);
  end

  initial begin
    wait (dab_tb.core_reset_acted && dab_tb.core_rst_n === 1'b1);
    wait (dab_tb.s_val_ready === 1'b1);
    @(negedge dab_tb.core_clk);
    after_sweep = unknowns(1'b0);
  end

  final
    $display("gate flops: %0d of %0d unknown at the start, %0d after the clear sweep, %0d at the end, %0d with an asynchronous reset",
             at_start, {len(flops)}, after_sweep, unknowns(1'b1), {asynchronous});

endmodule
""")
