#!/usr/bin/env python3
"""Write the map of the spare cells that a layout leaves free for a later metal-only change.

usage: spare_map.py DEF TITLE OUT [USED]

Lists every instance named spare_* in DEF with its master, place and orientation, less those
named in USED (one name a line), sorted by name. Fails when DEF holds no spare.
"""
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, title, out = sys.argv[1:4]
    used = set()
    if len(sys.argv) == 5:
        used = {line.strip() for line in open(sys.argv[4]) if line.strip()}
    units = None
    spares = []
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) not in used:
                name, master, x, y, orient = match.groups()
                spares.append((name, master, int(x), int(y), orient))
    if units is None or not spares:
        sys.exit(f"FAIL: {def_path} has no units or no spare cells")
    with open(out, "w") as file:
        file.write(f"# {title}\n# instance master x_um y_um orientation\n")
        for name, master, x, y, orient in sorted(spares):
            file.write(f"{name} {master} {x / units:.3f} {y / units:.3f} {orient}\n")
    print(f"{out}: {len(spares)} spare cells free, {len(used)} used")


if __name__ == "__main__":
    main()
