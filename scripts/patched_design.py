#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

usage: patched_design.py [--period PORT=NS] DESIGN_JSON COPY_DIR OUT_JSON [PLUSARGS ...]

Source and bench files under rtl/ and tb/ are taken from COPY_DIR, and each
PLUSARGS entry is added to the bench's runs. --period sets the period and
target of the clock at PORT, for a revision at another speed.
"""
import json
import os
import sys


def main():
    arguments = sys.argv[1:]
    periods = {}
    while arguments and arguments[0] == '--period':
        if len(arguments) < 2 or '=' not in arguments[1]:
            sys.exit(__doc__)
        port, _, period = arguments[1].partition('=')
        periods[port] = float(period)
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    source, copy_dir, out = arguments[:3]
    runs = arguments[3:]
    design = json.load(open(source))
    for port, period in periods.items():
        clocks = [clock for clock in design['clocks'] if clock['port'] == port]
        if len(clocks) != 1:
            sys.exit(f'FAIL: no single clock at port {port} in {source}')
        clocks[0]['period_ns'] = period
        clocks[0]['target_ns'] = period

    def moved(path):
        if path.split('/')[0] not in ('rtl', 'tb'):
            return path
        target = os.path.join(copy_dir, path)
        if not os.path.isfile(target):
            sys.exit(f'FAIL: {target} is missing from the patched copy')
        return target

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    for run in runs:
        if run in design['bench']['plusargs']:
            sys.exit(f'FAIL: run {run} is listed twice')
        design['bench']['plusargs'].append(run)
    with open(out, 'w') as file:
        json.dump(design, file, indent=2)
        file.write('\n')
    print(f'wrote {out}: {len(design["files"])} sources, {len(design["bench"]["plusargs"])} runs')


if __name__ == '__main__':
    main()
