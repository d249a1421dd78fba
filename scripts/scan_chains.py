#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist against the stitch report.

Writes the chain length and the inversion from scan_in to scan_out of each
chain, one line a chain, for the shift simulation. Exits 1 when a link of the
netlist differs from the report or a scan flop is on no chain. An unused spare
flop (named spare_*, its clock on a tie cell's net) may be on no chain.
"""
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


def unescape(name):
    return name.replace("\\", "")


def read_report(path):
    chains = []
    with open(path) as report:
        for line in report:
            if line.startswith("chain "):
                _, index, clock, length = line.split()
                chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(unescape(line.strip()))
    return chains


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    token = r"(\\\S+|[\w$.\[\]']+)"
    instance = re.compile(r"^\s*(\w+)\s+" + token + r"\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*" + r"(\\\S+\s|[^()\s]+)?\s*\)")
    assign = re.compile(r"^\s*assign\s+" + token + r"\s*=\s*" + token + r"\s*$")
    for statement in body.split(";"):
        match = assign.match(statement)
        if match:
            drivers[unescape(match.group(1))] = ("assign", unescape(match.group(2)))
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        cell, name = match.group(1), unescape(match.group(2))
        pins = {}
        for pin_name, net in pin.findall(match.group(3)):
            net = unescape(net.strip()) if net else None
            pins[pin_name] = net
            if net and pin_name in OUTPUT_PINS:
                drivers[net] = (name, pin_name)
        cells[name] = (cell, pins)
    return cells, drivers


def trace_back(net, cells, drivers):
    """The scan flop or port behind a net, through buffers and inverters, and the inverters passed."""
    inverters = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("scan_in["):
            return net, inverters
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}", inverters
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin_name = driver
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell) and pin_name == "QN":
            return name, inverters
        if BUFFER.match(cell) or INVERTER.match(cell):
            inverters += 1 if INVERTER.match(cell) else 0
            net = pins.get("A")
            if net is None:
                return f"{cell} {name} with its input open", inverters
            continue
        return f"{cell} {name} pin {pin_name}", inverters
    return f"a loop at net {net}", inverters


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST CHAIN_REPORT EXPECTED")
    netlist_path, report_path, expected_path = sys.argv[1:]
    chains = read_report(report_path)
    cells, drivers = read_netlist(netlist_path)
    problems = []

    # every scan flop but the unused spares on exactly one chain
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    tie_nets = {net for cell, pins in cells.values() if TIE_CELL.match(cell) for net in pins.values() if net}
    spares = {flop for flop in scan_flops - set(listed)
              if flop.startswith("spare_") and cells[flop][1].get("CLK") in tie_nets}
    for flop in set(listed) - scan_flops:
        problems.append(f"{flop} is in the report but is no scan flop of the netlist")
    for flop in sorted(scan_flops - set(listed) - spares)[:10]:
        problems.append(f"scan flop {flop} is on no chain")
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops are listed twice")

    # each link traced back from scan_out through the flops' SI pins
    total_inverters = 0
    with open(expected_path, "w") as expected:
        for chain in chains:
            index, flops = chain["index"], chain["flops"]
            if len(flops) != chain["length"]:
                problems.append(f"chain {index}: {len(flops)} flops listed under length {chain['length']}")
            links = [(f"scan_out[{index}]", flops[-1] if flops else f"scan_in[{index}]")]
            for position in range(len(flops) - 1, -1, -1):
                source = flops[position - 1] if position > 0 else f"scan_in[{index}]"
                cell = cells.get(flops[position])
                net = cell[1].get("SI") if cell else None
                if net is None:
                    problems.append(f"chain {index}: flop {position} {flops[position]} has no SI connection")
                    continue
                links.append((net, source))
            inverters = 0
            for net, source in links:
                found, passed = trace_back(net, cells, drivers)
                inverters += passed
                if found != source:
                    problems.append(f"chain {index}: net {net} comes from {found}, the report has {source}")
            total_inverters += inverters
            inverted = (chain["length"] + inverters) % 2
            expected.write(f"{index} {chain['length']} {inverted}\n")

    for problem in problems[:20]:
        print(f"scan netlist: {problem}")
    print(f"spare flops left out: {len(spares)}")
    lengths = " ".join(str(chain["length"]) for chain in chains)
    verdict = "FAIL" if problems else "pass"
    print(f"scan netlist: {verdict}, {len(chains)} chains of {len(listed)} flops ({len(scan_flops)} scan flops in the netlist), "
          f"{total_inverters} inverters between elements, lengths {lengths}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
