#!/usr/bin/env python3
"""Breakdown of the 1 GHz grade's power and hold buffers, before a power recovery revision.

Reads, and never changes:
  the sign-off run's power/instances.tsv (TT, workload), power/clocks.log (the sign-off's clock and
  sequential groups), timing/{func,shift}/FF/sta.tsv (every endpoint's hold slack) and report.json;
  the configuration's limits file (power.macro_mw, the power added to each macro);
  the layout's DEF (cells, masters, nets) and the LEFs (pin directions);
  the flow timer's endpoint slacks at FF (flow/hold_compare.tcl: flow_hold.tsv, flow_clock.tsv);
  the stitched scan chains (chains.txt); and the 870 MHz tree's DEF for its buffer mix.
Writes OUT/breakdown.rpt (printed), OUT/hold_chains.tsv (each hold buffer chain) and
OUT/endpoints.tsv (each endpoint's slack in the flow and at sign-off).

  grade_breakdown.py --signoff DIR --def DEF --flow-hold TSV --flow-clock TSV --chains TXT
                     --limits TOML --ref-def DEF --out DIR LEF...
"""
import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "input", "output", "scan_in_buffer", "scan_out_buffer")
MARGINS = (2, 5, 8, 15)
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    """The first component of a hierarchical instance name, 'top' for a flat cell, 'port' for a port."""
    if "/" not in name and "." not in name and not name.startswith("_") and name not in INSTANCES:
        return "port"
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    return instance.split(".", 1)[0] if "." in instance else "top"


def vt_of(master):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("ASAP7_75t" + suffix):
            return label
    return "macro" if master.startswith("fakeram") else "other"


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_def(path, nets=True):
    """{instance: (master, x, y)}, {net: [(instance or 'PIN', pin)]}"""
    components, connections = {}, {}
    section = None
    net = None
    connection = re.compile(r"\( (\S+) (\S+) \)")
    component = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                if not nets:
                    break
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                net = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    components[unescape(match[1])] = (match[2], int(match[3]), int(match[4]))
                elif line.lstrip().startswith("- "):
                    words = line.split()
                    components[unescape(words[1])] = (words[2], 0, 0)
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    connections[net] = []
                    rest = words[2] if len(words) > 2 else ""
                elif net is not None and not stripped.startswith("+") and not stripped.startswith("NEW"):
                    rest = line
                else:
                    net = None
                    continue
                head = rest.split("+", 1)[0]
                for instance, pin in connection.findall(head):
                    connections[net].append((unescape(instance), pin))
                if "+" in rest or rest.rstrip().endswith(";"):
                    net = None
    return components, connections


def percentile(sorted_values, fraction):
    if not sorted_values:
        return float("nan")
    index = fraction * (len(sorted_values) - 1)
    low = math.floor(index)
    high = min(low + 1, len(sorted_values) - 1)
    return sorted_values[low] + (sorted_values[high] - sorted_values[low]) * (index - low)


def describe(values):
    values = sorted(values)
    if not values:
        return "none"
    return (f"n {len(values)}, mean {statistics.fmean(values):+.2f}, worst (min) {values[0]:+.2f}, "
            f"p0.1 {percentile(values, 0.001):+.2f}, p1 {percentile(values, 0.01):+.2f}, "
            f"p50 {percentile(values, 0.5):+.2f}, p99 {percentile(values, 0.99):+.2f}, max {values[-1]:+.2f}")


INSTANCES = {}


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        self(" ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                      for index, (cell, width) in enumerate(zip(header, widths))))
        for row in rows:
            self(" ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                          for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow-hold", required=True)
    parser.add_argument("--flow-clock", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--ref-def", required=True)
    parser.add_argument("--flow-margin", type=float, default=15.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = Report()

    # ---------------------------------------------------------------- inputs
    figures = json.load(open(os.path.join(args.signoff, "report.json")))["figures"]
    outputs = read_lef_outputs(args.lefs)
    components, nets = read_def(args.def_path)
    INSTANCES.update(components)
    master_of = {name: value[0] for name, value in components.items()}
    pins_of = defaultdict(dict)
    driver = {}
    sinks = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                # a port: an input port drives its net, an output port is a sink
                continue
            pins_of[instance][pin] = net
            if pin in outputs.get(master_of.get(instance, ""), ()):
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
        for instance, pin in connections:
            if instance == "PIN":
                if net not in driver and not any(p in outputs.get(master_of.get(i, ""), ()) for i, p in connections if i != "PIN"):
                    driver[net] = ("PIN", pin)
                else:
                    sinks[net].append(("PIN", pin))

    macro_mw = {m: float(v) for m, v in re.findall(r"^macro_mw\.(\S+)\s*=\s*([\d.]+)", open(args.limits).read(), re.M)}
    groups_log = open(os.path.join(args.signoff, "power", "clocks.log")).read()
    signoff_group = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", groups_log, re.M)}

    power = {}
    with open(os.path.join(args.signoff, "power", "instances.tsv")) as table:
        next(table)
        for line in table:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (master, float(internal), float(switching), float(leakage), float(total))

    def is_register(name):
        return signoff_group.get(name) == "sequential"

    # ---------------------------------------------------------------- 1. power by group
    def group_of(name, master):
        if master.startswith("fakeram"):
            return "macros"
        if name.startswith("clock_trunk"):
            return "clock: trunk"
        if name.endswith("_clock_buffer"):
            return "clock: sram clock buffers"
        if master.startswith("ICG"):
            return "clock: clock gates"
        if name.startswith("clkbuf"):
            return "clock: tree buffers"
        if signoff_group.get(name) == "clock":
            return "clock: other"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith(REPAIR_PREFIXES):
            return "repair buffers (other)"
        if name.startswith("spare"):
            return "spare cells"
        if is_register(name):
            return "registers"
        if master.startswith(("FILLER", "DECAP", "TAP")):
            return "physical"
        return "combinational"

    # clock tree levels: a leaf drives register clock pins
    clock_pin_of = {}
    for name in components:
        if is_register(name) and "CLK" in pins_of[name]:
            clock_pin_of[name] = pins_of[name]["CLK"]
    leaf_nets = set(clock_pin_of.values())

    def tree_level(name):
        pin_net = pins_of[name].get("Y")
        return "leaf" if pin_net in leaf_nets else "upper"

    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    members = defaultdict(list)
    for name, (master, internal, switching, leakage, total) in power.items():
        group = group_of(name, master)
        if group == "clock: tree buffers":
            group = f"clock: tree buffers, {tree_level(name)}"
        entry = totals[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        entry[4] += 1
        members[group].append((total, name, master))
    added = {}
    for name, (master, *_rest) in power.items():
        if master in macro_mw:
            added[name] = macro_mw[master] / 1e3
    order = ["clock: trunk", "clock: tree buffers, upper", "clock: tree buffers, leaf", "clock: sram clock buffers",
             "clock: clock gates", "clock: other", "registers", "combinational", "hold buffers", "repair buffers (other)",
             "spare cells", "physical", "macros"]
    order += sorted(set(totals) - set(order))
    out("== 1. Power by group (TT 0.7 V 25 C, workload; sign-off power/instances.tsv) ==")
    out(f"sign-off: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
        f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
        f"combinational {figures['combinational_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}")
    rows = []
    grand = 0.0
    logic = 0.0
    for group in order:
        if group not in totals:
            continue
        internal, switching, leakage, total, count = totals[group]
        rows.append([group, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}", f"{total * 1e3:.3f}"])
        grand += total
        if group != "macros":
            logic += total
    added_total = sum(added.values())
    rows.append(["macros, configured power.macro_mw", len(added), "", "", "", f"{added_total * 1e3:.3f}"])
    rows.append(["total", sum(e[4] for e in totals.values()), "", "", "", f"{(grand + added_total) * 1e3:.3f}"])
    out.table(["group", "cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW"], rows)
    macro_tsv = totals["macros"][3]
    out(f"macro_power_mw = macros' own {macro_tsv * 1e3:.3f} mW from instances.tsv + configured "
        f"{added_total * 1e3:.3f} mW ({', '.join(f'{m} {v:g} mW each' for m, v in sorted(macro_mw.items()))}) = "
        f"{(macro_tsv + added_total) * 1e3:.3f} mW (report.json {figures['macro_power_mw']:.3f}); logic {logic * 1e3:.3f} mW")
    clock_all = sum(totals[g][3] for g in totals if g.startswith("clock"))
    out(f"clock tree (all clock rows) {clock_all * 1e3:.3f} mW; the sign-off's clock group (GROUP clock, "
        f"{sum(1 for g in signoff_group.values() if g == 'clock')} cells) {figures['clock_power_mw']:.3f} mW")
    out()
    out("largest contributors (total mW): top instances and top masters of each group")
    for group in order:
        if group not in members:
            continue
        entries = sorted(members[group], reverse=True)
        by_master = defaultdict(lambda: [0.0, 0])
        for total, name, master in entries:
            by_master[master][0] += total
            by_master[master][1] += 1
        masters = sorted(by_master.items(), key=lambda item: -item[1][0])[:5]
        out(f"  {group}:")
        out("    cells:   " + "; ".join(f"{name} {master.replace('_ASAP7_75t', '')} {total * 1e3:.4f}" for total, name, master in entries[:4]))
        out("    masters: " + "; ".join(f"{master.replace('_ASAP7_75t', '')} x{count} {total * 1e3:.3f}" for master, (total, count) in masters))
    # registers, internal split: clock pin versus the rest cannot be told from the file; by unit instead
    units = defaultdict(lambda: [0.0, 0.0, 0])
    for total, name, master in members["registers"]:
        units[unit_of(name)][0] += power[name][1]
        units[unit_of(name)][1] += power[name][2]
        units[unit_of(name)][2] += 1
    out("  registers by unit (internal / switching mW, count): " + "; ".join(
        f"{unit} {i * 1e3:.2f}/{s * 1e3:.3f} x{n}" for unit, (i, s, n) in sorted(units.items(), key=lambda item: -item[1][0])))
    idle = [(unit, i, s, n) for unit, (i, s, n) in units.items() if s < 0.05 * i]
    out(f"  registers whose data switching is under 5% of their internal power (clock pin dominated): "
        f"{sum(n for _, _, _, n in idle)} flops, internal {sum(i for _, i, _, _ in idle) * 1e3:.2f} mW in "
        f"{', '.join(sorted(u for u, *_ in idle))}")
    combinational_units = defaultdict(float)
    for total, name, master in members["combinational"]:
        combinational_units[unit_of(name)] += total
    out("  combinational by unit (mW): " + "; ".join(
        f"{unit} {value * 1e3:.2f}" for unit, value in sorted(combinational_units.items(), key=lambda item: -item[1])[:8]))
    out()
    out("leakage by threshold (mW; threshold recovery is out of this revision, the figure only)")
    leak = defaultdict(lambda: [0.0, 0])
    for name, (master, internal, switching, leakage, total) in power.items():
        if master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        leak[vt_of(master)][0] += leakage
        leak[vt_of(master)][1] += 1
    out("  " + "; ".join(f"{vt} {value * 1e3:.3f} mW ({count} cells)" for vt, (value, count) in sorted(leak.items())))
    out()

    # the tree by level, leaf buffers by master
    def tree_mix(components_map, pins_map, registers_clock_nets, names):
        mix = defaultdict(Counter)
        for name in names:
            master = components_map[name][0]
            net = pins_map[name].get("Y")
            mix["leaf" if net in registers_clock_nets else "upper"][master.replace("_ASAP7_75t_R", "")] += 1
        return mix

    out("clock tree by level (1000): tree buffers clkbuf_* split by whether they drive register clock pins")
    level_rows = []
    for level in ("upper", "leaf"):
        group = f"clock: tree buffers, {level}"
        by_master = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for total, name, master in members.get(group, []):
            entry = by_master[master.replace("_ASAP7_75t_R", "")]
            entry[0] += 1
            entry[1] += power[name][1]
            entry[2] += power[name][2]
            entry[3] += total
        for master, (count, internal, switching, total) in sorted(by_master.items()):
            level_rows.append([level, master, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{total * 1e3:.3f}",
                               f"{total / count * 1e6:.2f}"])
    for group in ("clock: trunk", "clock: sram clock buffers", "clock: clock gates"):
        by_master = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for total, name, master in members.get(group, []):
            entry = by_master[master.replace("_ASAP7_75t_R", "")]
            entry[0] += 1
            entry[1] += power[name][1]
            entry[2] += power[name][2]
            entry[3] += total
        for master, (count, internal, switching, total) in sorted(by_master.items()):
            level_rows.append([group.split(": ")[1], master, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                               f"{total * 1e3:.3f}", f"{total / count * 1e6:.2f}"])
    out.table(["level", "master", "count", "internal_mW", "switching_mW", "total_mW", "uW_each"], level_rows)
    leaf_fanout = Counter()
    for total, name, master in members.get("clock: tree buffers, leaf", []):
        leaf_fanout[master.replace("_ASAP7_75t_R", "")] += len(sinks[pins_of[name]["Y"]])
    out("  leaf fanout (register clock pins and others per leaf, mean): " + "; ".join(
        f"{m} {leaf_fanout[m] / max(1, sum(1 for t, n, mm in members['clock: tree buffers, leaf'] if mm.replace('_ASAP7_75t_R', '') == m)):.1f}"
        for m in sorted(leaf_fanout)))

    # the 870 MHz tree for comparison
    ref_components, ref_nets = read_def(args.ref_def)
    ref_pins = defaultdict(dict)
    for net, connections in ref_nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                ref_pins[instance][pin] = net
    ref_leaf_nets = {ref_pins[n]["CLK"] for n, (m, x, y) in ref_components.items()
                     if FLOP.match(m) and "CLK" in ref_pins[n]}
    ref_mix = tree_mix(ref_components, ref_pins, ref_leaf_nets, [n for n in ref_components if n.startswith("clkbuf")])
    own_mix = tree_mix(components, pins_of, leaf_nets, [n for n in components if n.startswith("clkbuf")])
    ref_sram = Counter(ref_components[n][0].replace("_ASAP7_75t_R", "") for n in ref_components if n.endswith("_clock_buffer"))
    own_sram = Counter(master_of[n].replace("_ASAP7_75t_R", "") for n in components if n.endswith("_clock_buffer"))
    out(f"tree mix, 870 MHz tree ({args.ref_def}) against 1000:")
    for level in ("upper", "leaf"):
        masters = sorted(set(ref_mix[level]) | set(own_mix[level]))
        out(f"  {level:5s}: " + "; ".join(f"{m} {ref_mix[level][m]} -> {own_mix[level][m]}" for m in masters))
    out("  sram clock buffers: " + "; ".join(f"{m} {ref_sram[m]} -> {own_sram[m]}" for m in sorted(set(ref_sram) | set(own_sram))))
    out(f"  all clkbuf BUFx12: {sum(ref_mix[l]['BUFx12'] for l in ref_mix)} -> {sum(own_mix[l]['BUFx12'] for l in own_mix)}")
    out()

    # ---------------------------------------------------------------- flow and sign-off endpoint slacks
    flow = {}
    flow_buffers = {}
    flow_start = {}
    flow_capture = {}
    with open(args.flow_hold) as table:
        next(table)
        for line in table:
            end, slack, start, launch, capture, points, buffers = line.rstrip("\n").split("\t")
            flow[end] = float(slack)
            flow_start[end] = start
            flow_capture[end] = float(capture)
            flow_buffers[end] = [(b.split(":")[0], float(b.split(":")[1]), float(b.split(":")[2])) for b in buffers.split(",") if b]
    def flow_bare(end):
        if end not in flow:
            return float("nan")
        return flow[end] - sum(wire + cell for _, wire, cell in flow_buffers.get(end, []))

    clock_arrival = {}
    with open(args.flow_clock) as table:
        next(table)
        for line in table:
            pin, arrival = line.split("\t")
            clock_arrival[pin.rsplit("/", 1)[0]] = float(arrival)
    signoff = {}
    signoff_start = {}
    for mode in ("func", "shift"):
        slacks = {}
        with open(os.path.join(args.signoff, "timing", mode, "FF", "sta.tsv")) as facts:
            for line in facts:
                if not line.startswith("slack\tmin"):
                    continue
                words = line.rstrip("\n").split("\t")
                slacks[words[5]] = float(words[4]) * 1e3
                signoff_start[(mode, words[5])] = words[6] if len(words) > 6 else ""
        signoff[mode] = slacks

    # ---------------------------------------------------------------- 2. hold buffer chains
    hold = sorted(n for n in components if n.startswith("hold"))
    hold_set = set(hold)
    parent = {name: name for name in hold}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in hold:
        source = driver.get(pins_of[name].get("A"))
        if source and source[0] in hold_set:
            parent[find(name)] = find(source[0])
    chains = defaultdict(list)
    for name in hold:
        chains[find(name)].append(name)
    on_path = defaultdict(set)
    for end, buffers in flow_buffers.items():
        for name, wire, cell in buffers:
            on_path[name].add(end)

    def load_endpoint(instance, pin):
        if instance == "PIN":
            return pin
        master = master_of.get(instance, "")
        if is_register(instance) or master.startswith("fakeram") or master.startswith("ICG"):
            return f"{instance}/{pin}"
        return None

    def back_to_source(net):
        """The driver of a net, through hold buffers."""
        seen = 0
        while True:
            source = driver.get(net)
            if not source or source[0] not in hold_set or seen > 100:
                return source
            net = pins_of[source[0]].get("A")
            seen += 1

    chain_rows = []
    class_buffers = Counter()
    class_chains = Counter()
    class_power = defaultdict(float)
    shift_links = []
    buffer_class = {}
    buffer_chain = {}
    for head, names in chains.items():
        inputs = {pins_of[n].get("A") for n in names}
        outputs_nets = {pins_of[n].get("Y") for n in names}
        heads = [n for n in names if not (driver.get(pins_of[n].get("A")) and driver[pins_of[n]["A"]][0] in hold_set)]
        source = back_to_source(pins_of[heads[0]].get("A")) if heads else None
        loads = [(i, p) for net in outputs_nets for i, p in sinks.get(net, []) if i not in hold_set]
        structural = [load_endpoint(i, p) for i, p in loads]
        ends = sorted({e for e in structural if e})
        timed = sorted(set().union(*(on_path[n] for n in names)))
        if not ends:
            ends = timed
        how = "structural" if any(structural) else ("timer" if timed else "none")
        source_name = "" if not source else (source[1] if source[0] == "PIN" else f"{source[0]}/{source[1]}")
        si_ends = [e for e in ends if e.endswith("/SI")]
        if si_ends:
            klass = "shift link"
            mode = "shift"
            capture = si_ends[0].rsplit("/", 1)[0]
            launch = source[0] if source and source[0] != "PIN" else (source[1] if source else "")
            if source and source[0] != "PIN" and not is_register(source[0]):
                # through a buffer or inverter of the chain
                upstream = back_to_source(pins_of[source[0]].get("A"))
                if upstream and upstream[0] != "PIN" and is_register(upstream[0]):
                    launch = upstream[0]
            launch_leaf = driver.get(clock_pin_of.get(launch), ("", ""))[0] if launch in clock_pin_of else "port"
            capture_leaf = driver.get(clock_pin_of.get(capture), ("", ""))[0]
            skew = (clock_arrival.get(capture, float("nan")) - clock_arrival.get(launch, float("nan"))
                    if launch in clock_arrival else float("nan"))
            same = "same leaf" if launch_leaf == capture_leaf else ("from port" if launch_leaf == "port" else "different leaves")
            shift_links.append((len(names), same, skew, launch, capture, launch_leaf, capture_leaf))
            detail = f"{same}\t{skew:.2f}\t{launch_leaf}\t{capture_leaf}"
            unit_pair = f"{unit_of(launch)} -> {unit_of(capture)}"
        else:
            mode = "func"
            starts = sorted({flow_start[e] for e in ends if e in flow_start}) if ends else []
            start = starts[0] if starts else source_name
            capture_unit = sorted({unit_of(e) for e in ends})[0] if ends else "?"
            klass = "functional"
            unit_pair = f"{unit_of(start) if start else '?'} -> {capture_unit}"
            detail = f"\t\t\t"
        key = (klass, unit_pair) if klass == "functional" else (klass, "")
        class_buffers[key] += len(names)
        class_chains[key] += 1
        for n in names:
            buffer_class[n] = key
            buffer_chain[n] = head
            class_power[key] += power[n][4]
        chain_rows.append("\t".join([head, str(len(names)), mode, klass, unit_pair, source_name, ";".join(ends[:4]), how, detail]))
    with open(os.path.join(args.out, "hold_chains.tsv"), "w") as table:
        table.write("chain\tbuffers\tmode\tclass\tunits\tsource\tendpoints\tfound_by\tleaf\tskew_ps\tlaunch_leaf\tcapture_leaf\n")
        table.write("\n".join(chain_rows) + "\n")

    out(f"== 2. Hold buffers ({len(hold)} instances named hold*, {len(chains)} chains) by mode and class ==")
    hold_power = sum(power[n][4] for n in hold)
    out(f"hold buffer power {hold_power * 1e3:.3f} mW ({hold_power / len(hold) * 1e6:.2f} uW each); masters: " + ", ".join(
        f"{m.replace('_ASAP7_75t', '')} {c}" for m, c in Counter(master_of[n] for n in hold).most_common()))
    found = Counter(row.split("\t")[7] for row in chain_rows)
    out(f"endpoint found: at the chain's load pin {found['structural']} chains, through the flow timer's paths {found['timer']}, "
        f"not found {found['none']}")
    by_mode = Counter()
    for key, count in class_buffers.items():
        by_mode["shift" if key[0] == "shift link" else "func"] += count
    out(f"by mode: shift (scan links) {by_mode['shift']} buffers, functional {by_mode['func']} buffers")
    rows = [[f"{k[0]} {k[1]}".strip(), class_chains[k], class_buffers[k], f"{class_power[k] * 1e3:.3f}"]
            for k in sorted(class_buffers, key=lambda k: -class_buffers[k])]
    shown = rows[:25]
    rest = rows[25:]
    if rest:
        shown.append([f"{len(rest)} other unit pairs", sum(r[1] for r in rest), sum(r[2] for r in rest),
                      f"{sum(float(r[3]) for r in rest):.3f}"])
    out.table(["class (launch unit -> capture unit)", "chains", "buffers", "mW"], shown)
    same = Counter()
    same_buffers = Counter()
    skews = defaultdict(list)
    for count, kind, skew, *_ in shift_links:
        same[kind] += 1
        same_buffers[kind] += count
        if not math.isnan(skew):
            skews[kind].append(skew)
    out("shift links with hold buffers: " + "; ".join(
        f"{kind}: {same[kind]} links, {same_buffers[kind]} buffers" for kind in sorted(same)))
    for kind in sorted(skews):
        out(f"  leaf-to-leaf skew (capture clock - launch clock, flow FF arrival, ps), {kind}: {describe(skews[kind])}")
    # all shift links of the chains, buffered or not
    all_links = []
    for instance, net in clock_pin_of.items():
        si = pins_of[instance].get("SI")
        if not si:
            continue
        source = back_to_source(si)
        if not source or source[0] == "PIN" or source[0] not in clock_pin_of:
            if source and source[0] != "PIN" and not is_register(source[0]):
                upstream = back_to_source(pins_of[source[0]].get("A"))
                if upstream and upstream[0] in clock_pin_of:
                    source = upstream
                else:
                    continue
            else:
                continue
        launch = source[0]
        buffered = driver.get(si, ("", ""))[0] in hold_set
        skew = clock_arrival.get(instance, float("nan")) - clock_arrival.get(launch, float("nan"))
        derated = flow_capture.get(f"{instance}/SI", float("nan")) - clock_arrival.get(launch, float("nan"))
        all_links.append((driver[clock_pin_of[launch]][0] == driver[net][0], buffered, skew, derated,
                          flow.get(f"{instance}/SI", float("nan")), flow_bare(f"{instance}/SI")))
    crossing = [l for l in all_links if not l[0]]
    within = [l for l in all_links if l[0]]
    out(f"all flop-to-flop shift links: {len(all_links)}, of which {len(crossing)} cross leaves "
        f"({sum(1 for l in crossing if l[1])} of them buffered), {len(within)} within a leaf "
        f"({sum(1 for l in within if l[1])} buffered)")
    for label, links in (("across leaves", crossing), ("within a leaf", within)):
        out(f"  {label}: nominal skew (capture - launch clock, earliest arrivals) {describe([l[2] for l in links if not math.isnan(l[2])])}")
        out(f"  {'':13s}  capture clock as the hold check takes it (late, before the CRPR credit) - launch {describe([l[3] for l in links if not math.isnan(l[3])])}")
        out(f"  {'':13s}  flow SI slack without its hold buffers {describe([l[5] for l in links if not math.isnan(l[5])])}")
    # check the links against the stitch report
    stitched = {}
    with open(args.chains) as report:
        previous = None
        for line in report:
            if line.startswith("chain "):
                previous = None
                continue
            flop = unescape(line.strip())
            if not flop:
                continue
            if previous:
                stitched[flop] = previous
            previous = flop
    agree = sum(1 for count, kind, skew, launch, capture, *_ in shift_links if stitched.get(capture) == launch)
    out(f"  buffered shift links whose launch flop is the capture flop's predecessor in {args.chains}: {agree} of {len(shift_links)}")
    out()

    # ---------------------------------------------------------------- 3. hold slack, flow against sign-off
    def end_class(end):
        pin = end.rsplit("/", 1)[-1] if "/" in end else ""
        if "/" not in end:
            return "output ports"
        instance = end.rsplit("/", 1)[0]
        if pin == "SI":
            return "shift links (SI)"
        if pin in ("RESETN", "SETN"):
            return "asynchronous"
        if master_of.get(instance, "").startswith("fakeram"):
            return "sram inputs"
        if master_of.get(instance, "").startswith("ICG"):
            return "clock gate enables"
        return "functional D"

    rows = []
    differences = defaultdict(list)
    near = defaultdict(list)
    buffered_near = defaultdict(list)
    missing = Counter()
    with open(os.path.join(args.out, "endpoints.tsv"), "w") as table:
        table.write("endpoint\tclass\tflow_ps\tsignoff_func_ps\tsignoff_shift_ps\tdifference_ps\thold_buffers_on_path\n")
        for end, slack in flow.items():
            klass = end_class(end)
            mode = "shift" if klass.startswith("shift") else "func"
            if end not in signoff[mode]:
                missing[klass] += 1
                continue
            difference = signoff[mode][end] - slack
            differences[klass].append(difference)
            if slack < 30:
                near[klass].append(difference)
            if flow_buffers.get(end):
                buffered_near[klass].append(difference)
            table.write(f"{end}\t{klass}\t{slack:.3f}\t{signoff['func'].get(end, float('nan')):.3f}\t"
                        f"{signoff['shift'].get(end, float('nan')):.3f}\t{difference:.3f}\t{len(flow_buffers.get(end, []))}\n")
    out("== 3. Hold slack at FF, endpoint by endpoint: sign-off minus flow (ps) ==")
    flow_worst = min(flow.values())
    out(f"flow timer: {len(flow)} endpoints, worst {flow_worst:.2f} ps (15_spare, its SPEF, func SDC at 1000 ps, "
        f"scan_en/test_mode free, fast corner); sign-off func worst {min(signoff['func'].values()):.2f} ps, "
        f"shift worst {min(signoff['shift'].values()):.2f} ps over {len(signoff['func'])} / {len(signoff['shift'])} endpoints "
        f"(timing/*/FF/sta.tsv; hold.rpt lists only the 5 worst paths of each group)")
    if missing:
        out(f"endpoints of the flow not in the sign-off's list: {dict(missing)}")
    for klass in sorted(differences):
        out(f"  {klass:20s} all: {describe(differences[klass])}")
        out(f"  {'':20s} flow slack < 30 ps: {describe(near[klass])}")
        out(f"  {'':20s} hold buffers on the path: {describe(buffered_near[klass])}")
    func_classes = [k for k in differences if not k.startswith("shift")]
    near_func = sorted(d for k in func_classes for d in near[k])
    all_func = sorted(d for k in func_classes for d in differences[k])
    si_func_vs_shift = [signoff["func"][e] - signoff["shift"][e] for e in signoff["func"] if e in signoff["shift"]]
    out(f"  sign-off func minus shift, same endpoint: {describe(si_func_vs_shift)}")
    # what margin gives +2 ps at sign-off
    q_min = near_func[0] if near_func else float("nan")
    q_001 = percentile(near_func, 0.001)
    q_01 = percentile(near_func, 0.01)
    out(f"functional endpoints with flow slack < 30 ps: {len(near_func)}; difference worst {q_min:+.2f}, p0.1 {q_001:+.2f}, "
        f"p1 {q_01:+.2f}, mean {statistics.fmean(near_func):+.2f}")
    out(f"flow margin for +2 ps at sign-off: M = 2 - difference: {2 - q_min:.1f} ps (covers all {len(near_func)} near-critical "
        f"functional endpoints seen), {2 - q_001:.1f} ps (99.9%), {2 - q_01:.1f} ps (99%)")
    out(f"  over all {len(all_func)} functional endpoints the worst difference is {all_func[0]:+.2f} ps (M = {2 - all_func[0]:.1f} ps)")
    out()

    # ---------------------------------------------------------------- 4. levers
    out("== 4. Levers ==")
    # (a) margin: each buffered path's slack without its hold buffers
    removed_delay = {}
    for end, buffers in flow_buffers.items():
        removed_delay[end] = sum(cell + wire for _, wire, cell in buffers)
    out("(a) flow hold margin: a path's slack without its hold buffers = its flow slack - the buffers' cell delay and input wire;")
    out("    at margin M a path keeps its largest buffers until it reaches M again; a buffer is needed if any path through it keeps it")
    not_on_path = [n for n in hold if not on_path[n]]
    delays = [wire + cell for buffers in flow_buffers.values() for _, wire, cell in buffers]
    mean_delay = statistics.fmean(delays) if delays else 15.0
    out(f"    {len(hold) - len(not_on_path)} buffers lie on some endpoint's worst path, mean delay {mean_delay:.2f} ps at FF; "
        f"{len(not_on_path)} on none (counted free only when sure)")
    on = [n for n in hold if on_path[n]]

    def freed(margin_of):
        needed = set()
        for end, buffers in flow_buffers.items():
            if not buffers:
                continue
            need = margin_of(end) - (flow[end] - removed_delay[end])
            if need <= 0:
                continue
            for name, wire, cell in sorted(buffers, key=lambda b: -(b[1] + b[2])):
                needed.add(name)
                need -= wire + cell
                if need <= 0:
                    break
        free = {n for n in on if n not in needed}
        # a buffer on no endpoint's worst path: its endpoint's worst path runs elsewhere with slack s; the path through
        # the buffer has at least s, so it is surely free when s minus its chain's delay (taken at 1.5 times the mean) meets M
        for name in not_on_path:
            chain = chains[buffer_chain[name]]
            ends = {load_endpoint(i, p) for member in chain for i, p in sinks.get(pins_of[member].get("Y"), [])} - {None}
            if ends and all(e in flow and flow[e] - 1.5 * mean_delay * len(chain) >= margin_of(e) for e in ends):
                free.add(name)
        return free

    baseline = freed(lambda end: args.flow_margin)
    results = []
    for margin in MARGINS:
        results.append((f"M {margin:g} ps everywhere", freed(lambda end, m=margin: m)))
    m_si = math.ceil(2 * (2 - min(near.get("shift links (SI)", [0])))) / 2
    m_func = math.ceil(2 * (2 - q_min)) / 2
    results.append((f"M {m_si:g} ps on SI, {m_func:g} ps elsewhere (section 3)",
                    freed(lambda end: m_si if end.endswith("/SI") else m_func)))
    rows = []
    for label, free in results:
        shift_free = sum(1 for n in free if buffer_class[n][0] == "shift link")
        rows.append([label, len(free), shift_free, len(free) - shift_free, len(free - baseline),
                     f"{sum(power[n][4] for n in free) * 1e3:.3f}", f"{sum(power[n][4] for n in free - baseline) * 1e3:.3f}"])
    out.table(["margin", "free", "shift", "func", "free beyond M 15", "mW", "mW beyond M 15"], rows)
    out(f"    at the flow's own {args.flow_margin:g} ps this estimate already finds {len(baseline)} buffers surplus (repair on "
        f"earlier stages' wires, whole buffers, and the estimate's own error); 'beyond M 15' counts only what the lower margin adds")
    # (b) restitch
    shift_buffers = sum(c for k, c in class_buffers.items() if k[0] == "shift link")
    crossing_buffers = same_buffers["different leaves"]
    link_kind = {}
    for row in chain_rows:
        words = row.split("\t")
        if words[3] == "shift link":
            link_kind[words[0]] = words[8]
    crossing_mw = sum(power[n][4] for n in hold if link_kind.get(buffer_chain[n]) == "different leaves") * 1e3
    per_buffer = hold_power / len(hold)
    out(f"(b) restitching in leaf order: {shift_buffers} buffers pad shift links, {crossing_buffers} of them on links between "
        f"different leaves ({same_buffers['same leaf']} on links within one leaf, {same_buffers['from port']} from scan_in ports); "
        f"these draw {crossing_mw:.3f} mW on the workload (mean {crossing_mw / max(1, crossing_buffers) * 1e3:.3f} uW each, "
        f"against {per_buffer * 1e6:.3f} uW for all hold buffers: the scan links toggle only with their flops' Q)")
    # after a stitch in leaf order each chain crosses leaves once for each leaf it holds, less one
    chain_leaves = []
    with open(args.chains) as report:
        for line in report:
            if line.startswith("chain "):
                chain_leaves.append(set())
            elif line.strip():
                flop = unescape(line.strip())
                if flop in clock_pin_of:
                    chain_leaves[-1].add(driver.get(clock_pin_of[flop], ("?", ""))[0])
    boundaries = sum(max(0, len(leaves) - 1) for leaves in chain_leaves)
    per_link = crossing_buffers / max(1, len(crossing))
    left = boundaries * per_link
    out(f"    the {len(chain_leaves)} chains hold {sum(len(l) for l in chain_leaves)} (chain, leaf) groups: stitched in leaf order they "
        f"would cross leaves {boundaries} times instead of {len(crossing)}; at today's {per_link:.2f} buffers per crossing link "
        f"about {left:.0f} would stay, so about {crossing_buffers - left:.0f} buffers go "
        f"({100 * (crossing_buffers - left) / len(hold):.0f}% of all), about {crossing_mw * (1 - left / max(1, crossing_buffers)):.3f} mW; "
        f"within a leaf no link needs one (bare slack at least {min(l[5] for l in within):.1f} ps)")
    # (c) leaf and sram buffers
    leaf_power = defaultdict(lambda: [0, 0.0, 0.0])
    for total, name, master in members.get("clock: tree buffers, leaf", []) + members.get("clock: sram clock buffers", []):
        kind = "sram" if name.endswith("_clock_buffer") else "leaf"
        entry = leaf_power[(kind, master.replace("_ASAP7_75t_R", ""))]
        entry[0] += 1
        entry[1] += power[name][1]
        entry[2] += total
    for key in sorted(leaf_power):
        count, internal, total = leaf_power[key]
        out(f"    {key[0]} {key[1]}: {count} cells, internal {internal * 1e3:.3f} mW ({internal / count * 1e6:.2f} uW each), "
            f"total {total * 1e3:.3f} mW")
    big = leaf_power.get(("leaf", "BUFx12"), [0, 0.0, 0.0])
    mid = leaf_power.get(("leaf", "BUFx6f"), [0, 0.0, 0.0])
    fanout_of = lambda master: leaf_fanout[master] / max(1, leaf_power[("leaf", master)][0])
    if big[0] and mid[0]:
        step = big[1] / big[0] - mid[1] / mid[0]
        # at the same load: each master's internal power per sink, times the BUFx12 leaves' fanout
        same_load = (big[1] / big[0] / fanout_of("BUFx12") - mid[1] / mid[0] / fanout_of("BUFx6f")) * fanout_of("BUFx12")
        target = ref_mix["leaf"]["BUFx12"]
        moved = max(0, own_mix["leaf"]["BUFx12"] - target)
        out(f"  (c) a leaf BUFx12 draws {step * 1e6:.2f} uW more internal power than a leaf BUFx6f here; taking the leaves to the "
            f"870 MHz tree's share of BUFx12 ({target} leaf BUFx12 there, {own_mix['leaf']['BUFx12']} here) moves {moved} leaves "
            f"and saves about {moved * step * 1e3:.3f} mW of internal power (their output nets' switching stays); scaled to the "
            f"same load per sink the step is {same_load * 1e6:.2f} uW, {moved * same_load * 1e3:.3f} mW; every leaf BUFx12 as BUFx6f: "
            f"{big[0] * same_load * 1e3:.3f} to {big[0] * step * 1e3:.3f} mW. BUFx12 and BUFx6f have the same input pin "
            f"capacitance in the TT library (1.20 fF), so the levels above gain nothing")
    sram = leaf_power.get(("sram", "BUFx12"), [0, 0.0, 0.0])
    if sram[0] and mid[0]:
        out(f"      the {sram[0]} sram clock buffers as BUFx6f: about {sram[0] * (sram[1] / sram[0] - mid[1] / mid[0]) * 1e3:.3f} mW")
    out(f"(d) hold buffers draw {hold_power * 1e3:.3f} mW; halving them ({len(hold) // 2}) saves about "
        f"{hold_power / 2 * 1e3:.3f} mW, plus the input pins they load")
    ranked = sorted(power[n][4] for n in hold)
    half = len(hold) // 2
    out(f"    which half matters: the {half} least-drawing hold buffers draw {sum(ranked[:half]) * 1e3:.3f} mW, the {half} most-drawing "
        f"{sum(ranked[-half:]) * 1e3:.3f} mW; the shift links' {shift_buffers} draw {sum(class_power[k] for k in class_power if k[0] == 'shift link') * 1e3:.3f} mW, "
        f"the functional {len(hold) - shift_buffers} draw {sum(class_power[k] for k in class_power if k[0] != 'shift link') * 1e3:.3f} mW")
    out("(e) other sources the breakdown shows:")
    out(f"    registers whose data hardly switches: {sum(n for _, _, _, n in idle)} flops draw {sum(i for _, i, _, _ in idle) * 1e3:.2f} mW "
        f"of internal power, nearly all at their clock pins ({sum(i for _, i, _, _ in idle) / max(1, sum(n for _, _, _, n in idle)) * 1e6:.2f} uW "
        f"each at 1 GHz), with {sum(s for _, _, s, _ in idle) * 1e3:.3f} mW of data switching; only {totals['clock: clock gates'][4]} clock gates "
        f"stand in the tree. Gating these units' clocks while idle saves their clock-pin power and their leaves' share, "
        f"a change of the RTL or of synthesis (clock gating), not of the layout")
    out(f"    the tree's leaf nets switch {totals['clock: tree buffers, leaf'][1] * 1e3:.3f} mW (register clock pins and wire), and the upper "
        f"levels draw {totals['clock: tree buffers, upper'][3] * 1e3:.3f} mW ({own_mix['upper']['BUFx12']} BUFx12 of {sum(own_mix['upper'].values())})")
    rebuffer = sum(power[n][4] for n in power if n.startswith("rebuffer"))
    max_length = sum(power[n][4] for n in power if n.startswith("max_length"))
    out(f"    other repair buffers {totals['repair buffers (other)'][3] * 1e3:.3f} mW: rebuffer* {rebuffer * 1e3:.3f} mW, max_length* "
        f"{max_length * 1e3:.3f} mW, switching {totals['repair buffers (other)'][1] * 1e3:.3f} mW of it")
    out(f"threshold: leakage {sum(v[0] for k, v in leak.items() if k != 'macro') * 1e3:.3f} mW of logic cells "
        f"(LVT {leak['LVT'][0] * 1e3:.3f}, SLVT {leak['SLVT'][0] * 1e3:.3f}) - out of this revision")
    text = "\n".join(out.lines) + "\n"
    with open(os.path.join(args.out, "breakdown.rpt"), "w") as report:
        report.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
