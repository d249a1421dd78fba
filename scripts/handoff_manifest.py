#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: the checkout it was built from and each file's sha256.

usage: handoff_manifest.py FOLDER TITLE FILE..
       handoff_manifest.py --check-commit COMMIT FOLDER

FILE names are relative to FOLDER. Files in FOLDER that are not named are
removed first, so that a file left from an earlier build is not delivered.
The manifest reads with 'sha256sum -c' from inside the folder.

With --check-commit, the manifest of FOLDER must name COMMIT (any name that
git resolves) and a clean tree. A manifest without a commit line or a tree
line that reads fails, as does a COMMIT that git cannot resolve.
"""
import hashlib
import os
import re
import subprocess
import sys

NAME = "manifest.sha256"


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def check_commit(release, folder):
    path = os.path.join(folder, NAME)
    resolved = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{release}^{{commit}}"],
                              capture_output=True, text=True)
    if resolved.returncode != 0:
        raise SystemExit(f"FAIL: {release} is no commit of this checkout")
    release_commit = resolved.stdout.strip()
    try:
        with open(path) as handle:
            header = [line.rstrip("\n") for line in handle if line.startswith("#")]
    except OSError as error:
        raise SystemExit(f"FAIL: {path} does not read: {error}")

    # one commit line and one tree line, as main writes them
    commits = [line for line in header if line.startswith("# commit")]
    trees = [line for line in header if line.startswith("# tree")]
    commit = re.fullmatch(r"# commit ([0-9a-f]{40}|[0-9a-f]{64})", commits[0]) if len(commits) == 1 else None
    tree = re.fullmatch(r"# tree (clean|dirty: \d+ paths differ from the commit)", trees[0]) if len(trees) == 1 else None
    faults = []
    if not commit:
        faults.append("no commit line that reads")
    elif commit.group(1) != release_commit:
        faults.append(f"commit {commit.group(1)[:12]}, not the release's {release_commit[:12]}")
    if not tree:
        faults.append("no tree line that reads")
    elif tree.group(1) != "clean":
        faults.append(f"a dirty tree ({tree.group(1)[7:]})")
    if faults:
        raise SystemExit(f"FAIL: {path} has " + " and ".join(faults))
    print(f"PASS: {path} names commit {release_commit[:12]} and a clean tree")


def main():
    if sys.argv[1:2] == ["--check-commit"]:
        if len(sys.argv) != 4:
            raise SystemExit(__doc__)
        check_commit(sys.argv[2], sys.argv[3])
        return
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
