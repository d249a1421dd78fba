#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some of its outputs turned into inner wires.

usage: remove_ports.py NETLIST COPY PORT..
"""
import re
import sys


def remove_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the nets stay, with their drivers, and lose only their place among the ports
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as source:
        text = source.read()
    with open(copy, "w") as target:
        target.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
