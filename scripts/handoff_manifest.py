#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: the checkout it was built from and each file's sha256.

usage: handoff_manifest.py FOLDER TITLE FILE..

FILE names are relative to FOLDER. Files in FOLDER that are not named are
removed first, so that a file left from an earlier build is not delivered.
The manifest reads with 'sha256sum -c' from inside the folder.
"""
import hashlib
import os
import subprocess
import sys

NAME = "manifest.sha256"


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    folder, title, files = sys.argv[1], sys.argv[2], sorted(sys.argv[3:])

    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path not in files and path != NAME:
                os.remove(os.path.join(folder, path))
                print(f"removed {os.path.join(folder, path)}, which the hand-off no longer lists")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    lines = [f"# {title}", f"# commit {commit}"]
    if changes:
        lines.append(f"# tree dirty: {len(changes)} paths differ from the commit")
        lines += [f"#   {change}" for change in changes]
    else:
        lines.append("# tree clean")
    for path in files:
        digest = hashlib.sha256()
        with open(os.path.join(folder, path), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    with open(os.path.join(folder, NAME), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.join(folder, NAME)}: {len(files)} files, commit {commit[:12]}"
          + (", tree dirty" if changes else ", tree clean"))


if __name__ == "__main__":
    main()
