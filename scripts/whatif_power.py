#!/usr/bin/env python3
"""Write each instance's power for the drop what-if (flow/drop_whatif.tcl).

usage: whatif_power.py INSTANCES_TSV OUT_TSV MASTER=MW ...

INSTANCES_TSV is the sign-off power check's per-instance power (instance, cell, ..., total_w); each
MASTER=MW adds the configuration's macro power (macro_mw) to every instance of that master, as the
sign-off's drop analysis does. OUT_TSV gets instance and watts, tab separated, for every instance
that draws power. Exits 1 on a file that can't be read or holds no instance.
"""
import sys


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    added = {}
    for pair in sys.argv[3:]:
        master, mw = pair.split("=")
        added[master] = float(mw) * 1e-3
    count = 0
    try:
        with open(sys.argv[1]) as stream, open(sys.argv[2], "w") as out:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                raise ValueError(f"{sys.argv[1]}: unexpected header {header}")
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                watts = float(fields[-1]) + added.get(fields[1], 0.0)
                if watts > 0:
                    out.write("%s\t%.6e\n" % (fields[0].replace("\\", ""), watts))
                    count += 1
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    if count == 0:
        print(f"FAIL: no instance draws power in {sys.argv[1]}")
        return 1
    print(f"wrote {sys.argv[2]}: {count} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
