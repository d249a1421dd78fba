#!/usr/bin/env python3
"""Hold a clock report of the flow to the clock tree budgets.

usage: check_clock.py CLOCK_REPORT CLOCK=INSERTION_PS..

The report is the one that flow/clock_report.tcl writes after the tree, at the
slow and fast corners. Each clock's mean insertion delay at the slow corner must
be within its budget, and at both corners the skew over all its registers, the
offset of every port register from the mean and the offset of every SRAM clock
pin from the mean must be within the report's bar. Exits 1 on any miss, and
on a report that lacks a clock, a corner or a line that can't be read.
"""
import sys

CORNERS = ("slow", "fast")


def read_report(path):
    clocks = {}
    srams = []
    section = "clocks"
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:2] != ["clock", "corner"]:
        raise ValueError("no clock table at the top")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sram":
            section = "srams"
            continue
        try:
            if section == "clocks":
                name, corner = fields[0], fields[1]
                sinks = int(fields[2])
                low, mean, high, skew, port_off, bar = (float(value) for value in fields[3:9])
                over = int(fields[9])
                if len(fields) != 10:
                    raise ValueError
                clocks.setdefault(name, {})[corner] = dict(
                    sinks=sinks, low=low, mean=mean, high=high, skew=skew, port_off=port_off, bar=bar, over=over)
            else:
                if len(fields) != 3:
                    raise ValueError
                srams.append((fields[0], float(fields[1]), float(fields[2])))
        except (ValueError, IndexError):
            raise ValueError(f"line {number} can't be read: {line!r}")
    return clocks, srams


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    budgets = {}
    for argument in sys.argv[2:]:
        name, _, value = argument.partition("=")
        budgets[name] = float(value)

    try:
        clocks, srams = read_report(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL: {sys.argv[1]}: {error}")
        return 1

    failures = []
    for name, budget in budgets.items():
        for corner in CORNERS:
            if corner not in clocks.get(name, {}):
                failures.append(f"{name}: no {corner} corner in the report")
                continue
            row = clocks[name][corner]
            print(f"{name} {corner}: insertion {row['mean']:.1f} ps, skew {row['skew']:.1f} ps, "
                  f"port registers within {row['port_off']:.1f} ps of the mean, bar {row['bar']:.1f} ps")
            if row["sinks"] == 0:
                failures.append(f"{name} {corner}: no registers")
            if corner == "slow" and row["mean"] > budget:
                failures.append(f"{name} slow: insertion {row['mean']:.1f} ps over the budget of {budget:.1f} ps")
            if row["skew"] > row["bar"]:
                failures.append(f"{name} {corner}: skew {row['skew']:.1f} ps over the bar of {row['bar']:.1f} ps")
            if row["port_off"] > row["bar"] or row["over"] > 0:
                failures.append(f"{name} {corner}: {row['over']} port registers off the mean by up to "
                                f"{row['port_off']:.1f} ps, bar {row['bar']:.1f} ps")
    for name in clocks:
        if name not in budgets:
            failures.append(f"{name}: no insertion budget given")

    if not srams:
        failures.append("no SRAM clock pins in the report")
    bar = min(clocks[name][corner]["bar"] for name in clocks for corner in clocks[name])
    worst = max((abs(offset) for _, slow, fast in srams for offset in (slow, fast)), default=0.0)
    print(f"SRAM clock pins: {len(srams)}, within {worst:.1f} ps of the registers' mean")
    for sram, slow, fast in srams:
        for corner, offset in zip(CORNERS, (slow, fast)):
            if abs(offset) > bar:
                failures.append(f"{sram} {corner}: {offset:+.1f} ps from the registers' mean, bar {bar:.1f} ps")

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        return 1
    print("PASS: clock insertion and skew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
