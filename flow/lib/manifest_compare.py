#!/usr/bin/env python3
"""Compares two hand-off manifests file by file, by their date-free digests.

Usage: manifest_compare.py COMMITTED.rst BUILT.rst

Both must be manifests of flow/lib/handoff_manifest.py with the column "sha256, without dates". Prints
a line for each file that differs or is missing on either side, then "manifests: N of M files equal";
exits 1 unless every file is equal and both list the same files.
"""
import re
import sys


def read(path):
    lines = open(path).read().splitlines()
    header = next((line for line in lines if line.startswith("file ")), None)
    if header is None or "sha256, without dates" not in header:
        raise SystemExit(f"manifests: {path} has no column of date-free digests")
    rows = {}
    for line in lines:
        found = re.match(r"^(\S+/\S+)\s.*\s([0-9a-f]{64})$", line)
        if found:
            rows[found.group(1)] = found.group(2)
    if not rows:
        raise SystemExit(f"manifests: no files in {path}")
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    committed, built = read(sys.argv[1]), read(sys.argv[2])
    equal = 0
    for name in sorted(set(committed) | set(built)):
        if name not in built:
            print(f"FAIL {name}: missing from {sys.argv[2]}")
        elif name not in committed:
            print(f"FAIL {name}: not in {sys.argv[1]}")
        elif committed[name] != built[name]:
            print(f"FAIL {name}: {committed[name][:16]} against {built[name][:16]}")
        else:
            equal += 1
    total = len(set(committed) | set(built))
    print(f"manifests: {equal} of {total} files equal")
    sys.exit(0 if equal == total else 1)


if __name__ == "__main__":
    main()
