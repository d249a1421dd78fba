#!/usr/bin/env python3
"""Table of the 900m rounds, and whether the last one meets the sign-off slack.

usage: meco_rounds.py ROUND_DIR SIGNOFF_DIR TABLE

As eco_rounds.py, for a metal-only change: each round lists the spares it used and the
connections it changed, and fails when it added, removed, moved or resized any instance,
fill and taps included. The renamed spare flops count as unchanged.
"""
import os
import re
import sys

from eco_rounds import changes, read_figures, read_instances, read_signoff


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    round_dir, signoff_dir, table = sys.argv[1:]
    rounds = sorted(int(m.group(1)) for m in (re.fullmatch(r"round_(\d+)", d) for d in os.listdir(round_dir)) if m)
    if not rounds or rounds != list(range(1, len(rounds) + 1)):
        print(f"FAIL: no complete series of rounds in {round_dir}")
        return 1
    status = None
    try:
        lines = ["900m rounds at 1111.1 ps on the 900s layout, connections alone",
                 "flow: the layout tool's own timing after the round; sign-off: the sign-off command's slack run on it",
                 "",
                 f"{'round':>5} {'flow WNS SS':>11} {'TNS SS':>9} {'hold SS':>8} {'hold FF':>8}"
                 f" {'sign-off WNS SS':>15} {'hold SS':>8} {'hold FF':>8} {'slack':>5}"
                 f" {'spares':>6} {'links':>5} {'added':>6} {'resized':>7} {'moved':>5} {'removed':>7}"]
        figures = read_figures(os.path.join(round_dir, "round_1", "figures.rpt"))["before"]
        lines.append(f"{'start':>5} {figures['setup_wns_ss']:11.1f} {figures['setup_tns_ss']:9.1f}"
                     f" {figures['hold_wns_ss']:8.1f} {figures['hold_wns_ff']:8.1f}")
        for number in rounds:
            here = os.path.join(round_dir, f"round_{number}")
            figures = read_figures(os.path.join(here, "figures.rpt"))["after"]
            before = read_instances(os.path.join(here, "instances_before.txt"))
            after = read_instances(os.path.join(here, "instances_after.txt"))
            renamed = {}
            for line in open(os.path.join(here, "renamed.txt")):
                old, new = line.split()
                renamed[old] = new
            before = {renamed.get(name, name): place for name, place in before.items()}
            added, removed, resized, moved = changes(before, after)
            used = [line for line in open(os.path.join(here, "spares_used.txt")) if line.strip()]
            links = sum(1 for line in open(os.path.join(here, "connections.rpt")) if line.strip() and not line.startswith("#"))
            status, (setup, hold_ss, hold_ff) = read_signoff(os.path.join(signoff_dir, f"round_{number}", "report.json"))
            if added or removed or resized or moved:
                status = "fail"
                print(f"FAIL: round {number} changed instances: {added} added, {removed} removed, "
                      f"{resized} resized, {moved} moved")
            lines.append(f"{number:>5} {figures['setup_wns_ss']:11.1f} {figures['setup_tns_ss']:9.1f}"
                         f" {figures['hold_wns_ss']:8.1f} {figures['hold_wns_ff']:8.1f}"
                         f" {setup:15.1f} {hold_ss:8.1f} {hold_ff:8.1f} {status:>5}"
                         f" {len(used):6d} {links:5d} {added:6d} {resized:7d} {moved:5d} {removed:7d}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    lines.append("")
    lines.append("slack in ps; spares: spare cells connected; links: pin connections changed; added to removed: "
                 "instances of the round, fill and taps included")
    text = "\n".join(lines) + "\n"
    open(table, "w").write(text)
    print(text, end="")
    return 0 if status == "pass" else 3


if __name__ == "__main__":
    sys.exit(main())
