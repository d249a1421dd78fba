#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

usage: patched_design.py DESIGN_JSON COPY_DIR OUT_JSON [PLUSARGS ...]

Source and bench files under rtl/ and tb/ are taken from COPY_DIR, and each
PLUSARGS entry is added to the bench's runs.
"""
import json
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, copy_dir, out = sys.argv[1:4]
    runs = sys.argv[4:]
    design = json.load(open(source))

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
