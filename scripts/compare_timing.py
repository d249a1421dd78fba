#!/usr/bin/env python3
"""Compare the timing of a stage under the hand-off SDC with that under the project's SDC.

usage: compare_timing.py WORK_DIR CORNER..

WORK_DIR holds, for each corner, project_CORNER and handoff_CORNER, each a
figures file (.fig) and a log (.log) of scripts/sdc_timing.tcl; the hand-off
SDC of a corner was written by the timer at that corner. It passes when
neither SDC gives a warning as it is read, check_setup finds the same with
both, and every figure of every corner is equal (worst setup, worst hold and
every port's worst setup and hold). Exits 1 otherwise.
"""
import os
import sys

TOLERANCE_PS = 0.001


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[1] == "port":
                for check, value in zip(words[3::2], words[4::2]):
                    figures[(words[2], check)] = None if value == "none" else float(value)
            else:
                figures[(None, words[1])] = float(words[2])
    return figures


def sdc_messages(path):
    """Lines printed while the SDC was read, and by check_setup; None if the run never got past them."""
    messages = {"read": [], "check": []}
    part = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("sdc-begin"):
                part = "read"
            elif line.startswith("sdc-read"):
                part = "check"
            elif line.startswith("sdc-end"):
                return messages
            elif part and line.strip():
                messages[part].append(line.rstrip())
    return None


def differs(a, b):
    if a is None or b is None:
        return a is not b
    return abs(a - b) > TOLERANCE_PS


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    work, corners = sys.argv[1], sys.argv[2:]
    problems = []
    figures = {}
    findings = {}

    for corner in corners:
        for side in ("project", "handoff"):
            base = os.path.join(work, f"{side}_{corner}")
            messages = sdc_messages(base + ".log")
            if messages is None:
                problems.append(f"{base}.log: the run ended before the SDC was read and checked")
                continue
            problems += [f"{base}.log: {message}" for message in messages["read"]]
            findings[side, corner] = messages["check"]
            figures[side, corner] = read_figures(base + ".fig")
        if ("project", corner) in findings and ("handoff", corner) in findings:
            project, handoff = findings["project", corner], findings["handoff", corner]
            if project != handoff:
                alone = sorted(set(project) ^ set(handoff))
                first = alone[0] if alone else "the same lines in another order"
                problems.append(f"{corner}: check_setup gives {len(project)} lines with the project's SDC and "
                                f"{len(handoff)} with the hand-off SDC, '{first.strip()}' in one alone")
    if len(figures) < 2 * len(corners):
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)

    print(f"{'corner':8} {'setup project':>14} {'setup hand-off':>15} {'hold project':>13} {'hold hand-off':>14}"
          f" {'ports, largest difference':>26}")
    for corner in corners:
        project, handoff = figures["project", corner], figures["handoff", corner]
        for key in sorted(set(project) | set(handoff), key=str):
            if key not in project or key not in handoff:
                problems.append(f"{corner}: {key[0] or 'design'} {key[1]} read in one run alone")
        ports = [key for key in project if key[0] and key in handoff]
        gaps = [abs(project[key] - handoff[key]) for key in ports if project[key] is not None and handoff[key] is not None]
        print(f"{corner:8} {project[None, 'setup']:14.4f} {handoff[None, 'setup']:15.4f} "
              f"{project[None, 'hold']:13.4f} {handoff[None, 'hold']:14.4f} {max(gaps, default=0):23.4f} ps")
        for key in sorted(set(project) & set(handoff), key=str):
            if differs(project[key], handoff[key]):
                problems.append(f"{corner}: {key[0] or 'design'} {key[1]} slack {project[key]} ps with the "
                                f"project's SDC, {handoff[key]} ps with the hand-off SDC")

    for check in ("setup", "hold"):
        worst = [min(figures[side, corner][None, check] for corner in corners) for side in ("project", "handoff")]
        print(f"worst {check} over {', '.join(corners)}: {worst[0]:.4f} ps project, {worst[1]:.4f} ps hand-off")
        if differs(*worst):
            problems.append(f"worst {check} {worst[0]:.4f} ps with the project's SDC, {worst[1]:.4f} ps with the hand-off SDC")

    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} differences or warnings in {work}")
        sys.exit(1)
    for corner in corners:
        if findings["project", corner]:
            print(f"note: at {corner} check_setup gives the same {len(findings['project', corner])} lines with both, "
                  f"starting '{findings['project', corner][0]}'")
    print(f"PASS: {work}: each corner's hand-off SDC reads without a warning and gives the project SDC's slack")


if __name__ == "__main__":
    main()
