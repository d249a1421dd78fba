#!/usr/bin/env python3
"""Copy a netlist with one input pin of a register's flop tied to 0 or 1.

usage: tie_pin.py NETLIST COPY REGISTER PIN VALUE

REGISTER is the RTL name that the flop's instance carries, such as
u_front_end.slot_timer[0].
"""
import re
import sys

netlist, copy, register, pin, value = sys.argv[1:6]
if value not in ("0", "1"):
    sys.exit("tie_pin: VALUE is 0 or 1")
text = open(netlist).read()
found = re.search(r"\s\\" + re.escape(register) + r"\$_\w+\s+\(", text)
if not found:
    sys.exit(f"tie_pin: no flop for {register}")
end = text.index(";", found.start())
connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, found.start(), end)
if not connection:
    sys.exit(f"tie_pin: the flop for {register} has no pin {pin}")
text = text[:connection.start(1)] + f"1'b{value}" + text[connection.end(1):]
open(copy, "w").write(text)
print(f"{register}: {pin} tied to {value}, was {connection.group(1).strip()}")
