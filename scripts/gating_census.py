#!/usr/bin/env python3
"""Census of register clock gating: registers by unit and by how they load, and the reachable gain.

usage: gating_census.py TRIAL_DIR TRIAL_ACTIVITY BASE_NETLIST BASE_ACTIVITY [NOKEEP_DIR] > census.rpt

TRIAL_DIR is a synthesis folder with clock gating on (registers.txt, dab_engine.v, log).
The activity files are written by the probe of scripts/clock_probe.py on the workload,
BASE for the netlist without register gates. The clock pin power of a register and the
gate's own clock power are those given below, taken from the breakdown of the grade's
sign-off run and from the kit's timing library.
"""
import gzip
import os
import re
import sys
from bisect import bisect_left
from collections import defaultdict

# clock pin power of an idle register at 1 GHz, uW (the breakdown's 8.02 mW over 8,960 flops)
REGISTER_UW = 0.895
# a gate's own clock power while its enable is off, uW: internal power at its clock pin scaled as a
# register's (0.58 against 0.61 of the library's units) and its 2.19 fF clock pin switched at 0.7 V
GATE_UW = 0.85 + 2.19 * 0.49
# the target: 1000b's logic power less 36.84 mW
NEEDED_MW = 40.12 - 36.84

SYNCHRONIZERS = ("u_core_reset.", "u_apb_reset.", "u_cfg_sync.u_request_sync.", "u_cnt_sync.u_request_sync.",
                 "u_regs.u_busy_sync.", "u_regs.u_commit_ack_sync.", "u_regs.u_count_ack_sync.",
                 "u_regs.u_drain_sync.")

trial_dir, trial_activity, base_netlist, base_activity = sys.argv[1:5]
nokeep_dir = sys.argv[5] if len(sys.argv) > 5 else None


def unit(name):
    name = name.lstrip("\\")
    if name.startswith(SYNCHRONIZERS):
        return "synchronizers"
    if name.startswith("u_regs."):
        return "u_regs (apb)"
    first = name.split(".")[0]
    if first.startswith(("clockgate$", "_")):
        return "top"
    return first


def read_cells(path):
    text = open(path).read()
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    flops, gates = {}, {}
    for cell, name, pins in cells:
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        name = name.lstrip("\\")
        if cell.startswith(("DFF", "SDF")):
            flops[name] = (cell, connections)
        elif cell.startswith("ICG"):
            gates[connections["GCLK"]] = (name, cell, connections)
    return flops, gates


def read_activity(path):
    cycles, edges, changes = 0, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cycles":
            cycles = int(fields[1])
        elif fields[0] == "clock":
            edges[fields[1].strip()] = int(fields[2])
        elif fields[0] == "changes":
            changes[fields[1].lstrip("\\").strip()] = int(fields[2])
        else:
            sys.exit(f"gating_census: unparsed line in {path}: {line!r}")
    if not cycles:
        sys.exit(f"gating_census: no cycle count in {path}")
    return cycles, edges, changes


def read_record(path):
    record = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        source, fate, instance, pin, polarity, detail = line.rstrip("\n").split("\t")
        record[source] = (fate, instance, detail)
    return record


trial_flops, trial_gates = read_cells(f"{trial_dir}/dab_engine.v")
base_flops, base_gates = read_cells(base_netlist)
cycles, trial_edges, _ = read_activity(trial_activity)
base_cycles, base_edges, base_changes = read_activity(base_activity)
if cycles != base_cycles:
    sys.exit(f"gating_census: the runs differ in length ({cycles} and {base_cycles} cycles)")
record = read_record(f"{trial_dir}/registers.txt")
new_gates = {net: gate for net, gate in trial_gates.items() if gate[0].split(".")[-1].startswith("clockgate")}

# registers by unit and kind
kinds = ("gated", "enable kept", "every cycle", "left out")
count = defaultdict(lambda: defaultdict(int))
gate_count = defaultdict(int)
gated_edges = defaultdict(float)
base_unit_edges = defaultdict(float)
every_cycle_idle = defaultdict(float)
for source, (fate, instance, detail) in record.items():
    if fate != "kept":
        continue
    name = instance.lstrip("\\")
    cell, connections = trial_flops[name]
    where = unit(name)
    clock = connections["CLK"]
    base_clock = base_flops[name][1]["CLK"] if name in base_flops else None
    if where in ("synchronizers", "u_regs (apb)"):
        kind = "left out"
    elif clock in new_gates:
        kind = "gated"
    elif "DFFE" in instance:
        kind = "enable kept"
    else:
        kind = "every cycle"
        if name in base_changes:
            # clock edges that reach it without a change of value, under the unit gates of the rtl
            every_cycle_idle[where] += (base_edges[base_clock] - base_changes[name]) / cycles
    count[where][kind] += 1
    if kind == "gated":
        gated_edges[where] += trial_edges[clock] / cycles
        base_unit_edges[where] += base_edges[base_clock] / cycles
gate_units = defaultdict(lambda: defaultdict(int))
for name, (cell, connections) in trial_flops.items():
    if connections["CLK"] in new_gates:
        gate_units[connections["CLK"]][unit(name)] += 1
for net in new_gates:
    gate_count[max(gate_units[net], key=gate_units[net].get)] += 1

units = sorted(count, key=lambda u: -sum(count[u].values()))
print("Registers by unit and by how they load (trial synthesis with register gates)")
print(f"{'unit':22} {'gates':>6} {'gated':>7} {'enable kept':>12} {'every cycle':>12} {'left out':>9} {'total':>7}")
totals = defaultdict(int)
for where in units:
    row = count[where]
    for kind in kinds:
        totals[kind] += row[kind]
    totals["gates"] += gate_count[where]
    print(f"{where:22} {gate_count[where]:6} {row['gated']:7} {row['enable kept']:12} {row['every cycle']:12} "
          f"{row['left out']:9} {sum(row.values()):7}")
print(f"{'all':22} {totals['gates']:6} {totals['gated']:7} {totals['enable kept']:12} {totals['every cycle']:12} "
      f"{totals['left out']:9} {sum(totals[k] for k in kinds):7}")
print()

print(f"Workload activity ({cycles} core clock cycles from the core reset's release) and reachable gain")
print(f"{'unit':22} {'gated':>7} {'clock on, before':>17} {'clock on, gated':>16} {'gain uW':>9} "
      f"{'gates uW':>9} {'net uW':>8} {'every cycle':>12} {'idle share':>11}")
gain_total = 0.0
for where in units:
    gated = count[where]["gated"]
    before = base_unit_edges[where] / gated if gated else 0
    after = gated_edges[where] / gated if gated else 0
    gain = (base_unit_edges[where] - gated_edges[where]) * REGISTER_UW
    gates = gate_count[where] * GATE_UW
    every = count[where]["every cycle"]
    idle = every_cycle_idle[where] / every if every else 0
    gain_total += gain - gates
    print(f"{where:22} {gated:7} {before:17.3f} {after:16.3f} {gain:9.1f} {gates:9.1f} {gain - gates:8.1f} "
          f"{every:12} {idle:11.3f}")
print(f"reachable gain from the trial's gates: {gain_total / 1000:.2f} mW against the {NEEDED_MW:.2f} mW needed")
every_idle_uw = sum(every_cycle_idle[u] for u in units if u not in ("synchronizers", "u_regs (apb)")) * REGISTER_UW
print(f"registers loaded every cycle outside the synchronizers and apb: upper bound of an rtl enable "
      f"{every_idle_uw / 1000:.2f} mW (their cycles without a change of value)")
print()

# the unit gates of the rtl and their activity
print("Clock gates of the rtl (unit gates), share of cycles on")
for net, (name, cell, connections) in sorted(base_gates.items(), key=lambda item: item[1][0]):
    print(f"  {name:40} {cell:20} {base_edges.get(net, 0) / cycles:6.3f}")
print()

# the gate cells and their loads
loads = defaultdict(int)
for name, (cell, connections) in trial_flops.items():
    if connections["CLK"] in new_gates:
        loads[connections["CLK"]] += 1
sizes = sorted(loads.values())
if sizes:
    print(f"registers behind a gate: least {sizes[0]}, median {sizes[len(sizes) // 2]}, most {sizes[-1]}, "
          f"gates {len(sizes)} of {len(new_gates)}")
cells = defaultdict(int)
for net, (name, cell, connections) in new_gates.items():
    cells[cell] += 1
print("gate cells: " + ", ".join(f"{cell} {number}" for cell, number in sorted(cells.items())))
tied = sum(1 for net, (name, cell, connections) in new_gates.items() if connections["SE"] != "scan_en")
print(f"gates whose test enable is not scan_en: {tied}")

if nokeep_dir:
    print()
    nokeep = read_record(f"{nokeep_dir}/registers.txt")
    gated = sum(1 for fate, instance, detail in nokeep.values() if "clockgate" in detail)
    kept = sum(1 for fate, instance, detail in nokeep.values() if fate == "kept")
    print(f"without the kept-register setting: {kept} registers, {gated} behind register gates "
          f"(with it: {sum(1 for f, i, d in record.values() if f == 'kept')} and "
          f"{sum(1 for f, i, d in record.values() if 'clockgate' in d)})")

for path in [f"{trial_dir}/log"]:
    for line in open(path):
        if "SEQ-011" in line or "FLOW-040" in line:
            print(line.rstrip()[:300])


# the gate against a leaf buffer at the same load, from the kit's tables
LIBRARY = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
PIN_FF = 0.477
WIRE_FF = 4.0
INPUT_SLEW_PS = 50.0


def table(path, cell, pin, kind):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(os.path.join(LIBRARY, path), "rt").read()
    start = text.index(f"cell ({cell})")
    body = text[start:text.find("  cell (", start + 10)]
    body = body[body.index(f"pin ({pin})"):]
    found = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);", body)
    if not found:
        sys.exit(f"gating_census: no {kind} table for {cell}/{pin} in {path}")
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
    return slews, loads, rows


def lookup(data, slew, load):
    slews, loads, rows = data

    def place(axis, value):
        index = min(max(bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    i0, i1, a = place(slews, slew)
    j0, j1, b = place(loads, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * b
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * b
    return low + (high - low) * a


print()
print(f"gate against a leaf buffer, input slew {INPUT_SLEW_PS:.0f} ps, load {PIN_FF} fF a register and {WIRE_FF} fF of wire")
gate_cell = next(iter(cells)) if cells else "ICGx5_ASAP7_75t_R"
for registers in (sizes[len(sizes) // 2], sizes[-1], 30):
    load = registers * PIN_FF + WIRE_FF
    figures = []
    for corner, sequential, buffers in (("SS", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
                                        ("TT", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")):
        gate_delay = lookup(table(sequential, gate_cell, "GCLK", "cell_rise"), INPUT_SLEW_PS, load)
        gate_slew = lookup(table(sequential, gate_cell, "GCLK", "rise_transition"), INPUT_SLEW_PS, load)
        leaf_delay = lookup(table(buffers, "BUFx12_ASAP7_75t_R", "Y", "cell_rise"), INPUT_SLEW_PS, load)
        leaf_slew = lookup(table(buffers, "BUFx12_ASAP7_75t_R", "Y", "rise_transition"), INPUT_SLEW_PS, load)
        figures.append(f"{corner}: gate {gate_delay:.1f} ps (slew {gate_slew:.1f}), BUFx12 {leaf_delay:.1f} ps "
                       f"(slew {leaf_slew:.1f}), difference {gate_delay - leaf_delay:+.1f} ps")
    print(f"  {registers:3} registers, {load:5.1f} fF: " + "; ".join(figures))
