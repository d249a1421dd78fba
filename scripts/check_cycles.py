#!/usr/bin/env python3
"""Compare the workload's cycle count across runs of the bench.

usage: check_cycles.py --rtl NAME=LOG [--rtl NAME=LOG ...] [--netlist NAME=LOG ...]

Every run must end with BENCH PASS and exit 0, and print the count of the
first RTL run. A netlist run must also show the flop probe's counts: every
flop without an asynchronous reset unknown at the start, and none at the end.
"""
import argparse
import re
import sys


def pair(word):
    name, _, path = word.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"{word} is not NAME=LOG")
    return name, path


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", type=pair, action="append", required=True)
parser.add_argument("--netlist", type=pair, action="append", default=[])
arguments = parser.parse_args()

failures = []
counts = {}
runs = [(name, path, False) for name, path in arguments.rtl] + \
       [(name, path, True) for name, path in arguments.netlist]

for name, path, netlist in runs:
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"{name}: cannot read {path} ({error.strerror})")
        continue

    exits = re.findall(r"^exit (\d+)$", text, re.M)
    if not re.search(r"^BENCH PASS$", text, re.M):
        verdict = "BENCH FAIL" if re.search(r"^BENCH FAIL$", text, re.M) else "no bench verdict"
        failures.append(f"{name}: no BENCH PASS ({verdict})")
    if exits != ["0"]:
        failures.append(f"{name}: simulation exit {', '.join(exits) or 'missing'}")

    figures = re.findall(r"^FIGURE cycles (-?\d+)$", text, re.M)
    if len(figures) != 1:
        failures.append(f"{name}: {len(figures)} cycle counts, expected one")
    else:
        counts[name] = int(figures[0])

    if netlist:
        probe = re.search(r"^gate flops: (\d+) of (\d+) unknown at the start, (-?\d+) after the clear sweep, "
                          r"(\d+) at the end, (\d+) with an asynchronous reset$", text, re.M)
        if not probe:
            failures.append(f"{name}: no flop counts")
        else:
            start, flops, swept, end, asynchronous = (int(word) for word in probe.groups())
            print(f"{name}: {start} of {flops} flops unknown at the start, {swept} after the clear sweep, "
                  f"{end} at the end")
            if start != flops - asynchronous:
                failures.append(f"{name}: {start} of {flops} flops unknown at the start, expected "
                                f"{flops - asynchronous}: the run did not start from unknown states")
            if end != 0:
                failures.append(f"{name}: {end} flops unknown at the end")

reference_name = arguments.rtl[0][0]
reference = counts.get(reference_name)
if reference is None:
    failures.append(f"{reference_name}: no reference count")
else:
    for name, count in counts.items():
        if count != reference:
            failures.append(f"{name}: {count} cycles, {reference_name} {reference}")

print("cycles: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: {reference} workload cycles in {len(runs)} runs ({', '.join(name for name, _, _ in runs)})")
