#!/usr/bin/env python3
# =====================================================================
# handoff_manifest.py   size and SHA-256 of every hand-off file
# =====================================================================
"""Usage: handoff_manifest.py FOLDER EXPECTED [EXPECTED ...]

Writes FOLDER/MANIFEST.txt with the commit of the work tree, its local
changes, and the size and SHA-256 of every file under FOLDER. Each EXPECTED
path must lie in FOLDER and be a file that is not empty, and every other file
must lie under FOLDER/logs. Exits 1 on a missing, empty or stale file, and
removes an earlier manifest then, and exits 2 when git cannot be read.
"""

import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"
LOGS = "logs"


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise OSError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    folder = os.path.normpath(argv[1])
    expected = [os.path.normpath(path) for path in argv[2:]]

    faults = []
    for path in expected:
        if os.path.relpath(path, folder).startswith(".."):
            faults.append(f"{path}: outside {folder}")
        elif not os.path.isfile(path):
            faults.append(f"{path}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path}: empty")

    # A file that no rule writes any more would pass for a current view
    rows = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative.startswith(MANIFEST):
                continue
            if path not in expected and relative.split(os.sep)[0] != LOGS:
                faults.append(f"{path}: stale, written by no rule of the hand-off")
            else:
                rows.append((relative, path))
    rows.sort()

    if faults:
        for fault in faults:
            print(f"handoff_manifest.py: {fault}", file=sys.stderr)
        if os.path.exists(os.path.join(folder, MANIFEST)):
            os.remove(os.path.join(folder, MANIFEST))
        return 1

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
    except OSError as error:
        print(f"handoff_manifest.py: {error}", file=sys.stderr)
        return 2

    rows = [(relative, os.path.getsize(path), sha256(path)) for relative, path in rows]

    width = max(len(relative) for relative, _, _ in rows)
    lines = [f"commit {commit}"]
    if changes:
        lines.append(f"tree   dirty, {len(changes)} local changes (git status --porcelain):")
        lines.extend(f"       {change}" for change in changes)
    else:
        lines.append("tree   clean")
    lines.append("")
    lines.append(f"{'file':<{width}}  {'bytes':>12}  sha256")
    lines.extend(f"{relative:<{width}}  {size:>12}  {digest}" for relative, size, digest in rows)

    partial = os.path.join(folder, MANIFEST + ".partial")
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, os.path.join(folder, MANIFEST))
    print(f"{len(rows)} files in {os.path.join(folder, MANIFEST)}, commit {commit[:12]}"
          + (f", {len(changes)} local changes" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
