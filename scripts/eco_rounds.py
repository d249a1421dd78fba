#!/usr/bin/env python3
"""Table of the ECO rounds, and whether the last one meets the sign-off slack.

usage: eco_rounds.py [--period PS --base NAME] ECO_DIR SIGNOFF_DIR TABLE

ECO_DIR holds round_1 .. round_N, each with figures.rpt and its instance lists before and
after; SIGNOFF_DIR holds round_N, the sign-off command's slack run on each round. Writes
the table to TABLE and prints it. Exits 0 when the last round's slack check passed, 3 when
it failed, and 1 when a figure or report is missing. --period and --base name the
rounds' period and the layout that they start from, 1111.1 ps and the 870 MHz
layout unless given.
"""
import json
import os
import re
import sys


def read_instances(path):
    instances = {}
    for line in open(path):
        name, master, x, y = line.split()
        instances[name] = (master, int(x), int(y))
    return instances


def changes(before, after):
    added = sum(1 for name in after if name not in before)
    removed = sum(1 for name in before if name not in after)
    resized = sum(1 for name, (master, _, _) in after.items() if name in before and before[name][0] != master)
    moved = sum(1 for name, (_, x, y) in after.items() if name in before and before[name][1:] != (x, y))
    return added, removed, resized, moved


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        figures[words[0]] = {words[i]: float(words[i + 1]) for i in range(1, len(words), 2)}
    if set(figures) != {"before", "after"}:
        raise ValueError(f"{path} lacks the figures before and after the round")
    return figures


def read_signoff(path):
    report = json.load(open(path))
    slack = report["checks"].get("slack")
    if not slack or slack["status"] not in ("pass", "fail"):
        raise ValueError(f"{path} has no decided slack check")
    values = {name: item["value"] for name, item in slack["figures"].items()}
    wanted = ("setup_slack_func_SS_ns", "hold_slack_func_SS_ns", "hold_slack_func_FF_ns")
    missing = [name for name in wanted if name not in values]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return slack["status"], [1000 * values[name] for name in wanted]


def main():
    arguments = sys.argv[1:]
    period, base = "1111.1", "the 870 MHz layout"
    while arguments and arguments[0] in ("--period", "--base"):
        if len(arguments) < 2:
            sys.exit(__doc__)
        if arguments[0] == "--period":
            period = arguments[1]
        else:
            base = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit(__doc__)
    eco_dir, signoff_dir, table = arguments
    rounds = sorted(int(m.group(1)) for m in (re.fullmatch(r"round_(\d+)", d) for d in os.listdir(eco_dir)) if m)
    if not rounds or rounds != list(range(1, len(rounds) + 1)):
        print(f"FAIL: no complete series of rounds in {eco_dir}")
        return 1
    try:
        start = read_instances(os.path.join(eco_dir, "round_1", "instances_before.txt"))
        lines = [f"ECO rounds at {period} ps against the {len(start)} standard cells of {base}",
                 "flow: the layout tool's own timing after the round; sign-off: the sign-off command's slack run on it",
                 "",
                 f"{'round':>5} {'flow WNS SS':>11} {'TNS SS':>9} {'hold SS':>8} {'hold FF':>8}"
                 f" {'sign-off WNS SS':>15} {'hold SS':>8} {'hold FF':>8} {'slack':>5}"
                 f" {'added':>6} {'resized':>7} {'moved':>5} {'removed':>7} {'share':>7}"]
        figures = read_figures(os.path.join(eco_dir, "round_1", "figures.rpt"))["before"]
        lines.append(f"{'start':>5} {figures['setup_wns_ss']:11.1f} {figures['setup_tns_ss']:9.1f}"
                     f" {figures['hold_wns_ss']:8.1f} {figures['hold_wns_ff']:8.1f}")
        status = None
        for number in rounds:
            here = os.path.join(eco_dir, f"round_{number}")
            figures = read_figures(os.path.join(here, "figures.rpt"))["after"]
            before = read_instances(os.path.join(here, "instances_before.txt"))
            after = read_instances(os.path.join(here, "instances_after.txt"))
            added, removed, resized, moved = changes(before, after)
            total = sum(changes(start, after))
            status, (setup, hold_ss, hold_ff) = read_signoff(os.path.join(signoff_dir, f"round_{number}", "report.json"))
            lines.append(f"{number:>5} {figures['setup_wns_ss']:11.1f} {figures['setup_tns_ss']:9.1f}"
                         f" {figures['hold_wns_ss']:8.1f} {figures['hold_wns_ff']:8.1f}"
                         f" {setup:15.1f} {hold_ss:8.1f} {hold_ff:8.1f} {status:>5}"
                         f" {added:6d} {resized:7d} {moved:5d} {removed:7d} {100.0 * total / len(start):6.2f}%")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    lines.append("")
    lines.append(f"slack in ps; share: instances added, resized, moved or removed since {base}, all rounds")
    text = "\n".join(lines) + "\n"
    open(table, "w").write(text)
    print(text, end="")
    return 0 if status == "pass" else 3


if __name__ == "__main__":
    sys.exit(main())
