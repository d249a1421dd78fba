#!/usr/bin/env python3
"""Table of the 900f rounds, and whether the last one meets the sign-off slack.

usage: feco_rounds.py ROUND_DIR SIGNOFF_DIR START_INSTANCES TABLE

As eco_rounds.py, with the share counted against START_INSTANCES, the 870 MHz layout's
cells, so that it covers the timing ECO and the functional one together.
"""
import os
import re
import sys

from eco_rounds import changes, read_figures, read_instances, read_signoff


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    round_dir, signoff_dir, start_path, table = sys.argv[1:]
    rounds = sorted(int(m.group(1)) for m in (re.fullmatch(r"round_(\d+)", d) for d in os.listdir(round_dir)) if m)
    if not rounds or rounds != list(range(1, len(rounds) + 1)):
        print(f"FAIL: no complete series of rounds in {round_dir}")
        return 1
    try:
        start = read_instances(start_path)
        lines = [f"900f rounds at 1111.1 ps against the {len(start)} standard cells of the 870 MHz layout",
                 "round 1 makes the netlist change on the 900 MHz layout, and each round repairs timing at the ECO margins",
                 "flow: the layout tool's own timing after the round; sign-off: the sign-off command's slack run on it",
                 "",
                 f"{'round':>5} {'flow WNS SS':>11} {'TNS SS':>9} {'hold SS':>8} {'hold FF':>8}"
                 f" {'sign-off WNS SS':>15} {'hold SS':>8} {'hold FF':>8} {'slack':>5}"
                 f" {'added':>6} {'resized':>7} {'moved':>5} {'removed':>7} {'share':>7}"]
        figures = read_figures(os.path.join(round_dir, "round_1", "figures.rpt"))["before"]
        lines.append(f"{'start':>5} {figures['setup_wns_ss']:11.1f} {figures['setup_tns_ss']:9.1f}"
                     f" {figures['hold_wns_ss']:8.1f} {figures['hold_wns_ff']:8.1f}")
        status = None
        for number in rounds:
            here = os.path.join(round_dir, f"round_{number}")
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
    lines.append("slack in ps; added to removed: this round; share: instances added, resized, moved or removed "
                 "since the 870 MHz layout, both ECOs")
    text = "\n".join(lines) + "\n"
    open(table, "w").write(text)
    print(text, end="")
    return 0 if status == "pass" else 3


if __name__ == "__main__":
    sys.exit(main())
