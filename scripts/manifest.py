#!/usr/bin/env python3
# ============================================================================
# manifest.py - checksums of the hand-off views, with run and commit
# ============================================================================
"""Writes or checks the manifest of a hand-off folder.

usage: manifest.py write DIR RUN FILE...
       manifest.py check DIR

Each file is listed with its size, SHA-256 sum, the run's name, the commit
checked out in the working folder and whether that checkout had changes.
"""

import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.tsv"
COLUMNS = ["path", "bytes", "sha256", "run", "commit", "tree"]
UNLISTED = {MANIFEST}
LOG_FOLDER = "log"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def write(folder, run, files):
    if not run.strip() or any(character in run for character in "\t\n"):
        fail("the run name is empty or holds a tab or line break")
    commit = git("rev-parse", "HEAD").strip()
    tree = "modified" if git("status", "--porcelain").strip() else "clean"

    rows = ["\t".join(COLUMNS)]
    for name in files:
        relative = os.path.relpath(name, folder) if name.startswith(folder.rstrip("/") + "/") else name
        path = os.path.join(folder, relative)
        if not os.path.isfile(path):
            fail(f"missing file: {path}")
        rows.append("\t".join([relative, str(os.path.getsize(path)), digest(path), run, commit, tree]))

    out = os.path.join(folder, MANIFEST)
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    os.replace(out + ".new", out)
    print(f"{out}: {len(files)} files, run {run}, commit {commit[:12]}, tree {tree}")


def check(folder):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        fail(f"missing manifest: {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not begin with the columns {' '.join(COLUMNS)}")

    problems = []
    listed = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: a row has {len(fields)} fields: {line[:80]}")
        name, size, sha = fields[:3]
        listed.add(name)
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            problems.append(f"missing: {name}")
        elif os.path.getsize(file) != int(size) or digest(file) != sha:
            problems.append(f"changed: {name}")

    for root, folders, names in os.walk(folder):
        folders[:] = [entry for entry in folders if not (root == folder and entry == LOG_FOLDER)]
        for entry in names:
            name = os.path.relpath(os.path.join(root, entry), folder)
            if name not in listed and name not in UNLISTED:
                problems.append(f"not listed: {name}")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{path}: {len(listed)} files listed, {len(problems)} problems")
    sys.exit(1 if problems else 0)


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        check(sys.argv[2])
    else:
        fail("usage: manifest.py write DIR RUN FILE... | manifest.py check DIR")


if __name__ == "__main__":
    main()
