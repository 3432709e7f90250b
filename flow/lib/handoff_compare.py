#!/usr/bin/env python3
"""Compares two hand-off folders file by file: SPEF without its *DATE line, GDS by digest with its
dates zeroed, every other file byte for byte. The manifests are left out, since they name their
commit. Exits 1 when a file differs or is missing on either side.

Usage: handoff_compare.py REFERENCE_DIR NEW_DIR
"""

import hashlib
import pathlib
import sys

from gds_digest import digest as gds_digest


def content_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path), "GDS dates zeroed"
    if path.suffix == ".spef":
        lines = path.read_bytes().splitlines(keepends=True)
        kept = b"".join(line for line in lines if not line.startswith(b"*DATE"))
        return hashlib.sha256(kept).hexdigest(), "SPEF without *DATE"
    return hashlib.sha256(path.read_bytes()).hexdigest(), "bytes"


def files(root):
    return {path.relative_to(root).as_posix() for path in root.rglob("*") if path.is_file() and path.name != "MANIFEST.rst"}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, new = (pathlib.Path(name) for name in sys.argv[1:])
    names = files(reference) | files(new)
    if not names:
        raise SystemExit(f"handoff_compare: no files in {reference} or {new}")
    differ = 0
    for name in sorted(names):
        left, right = reference / name, new / name
        if not left.is_file() or not right.is_file():
            print(f"MISSING  {name} (only in {new if right.is_file() else reference})")
            differ += 1
            continue
        (left_digest, rule), (right_digest, _) = content_digest(left), content_digest(right)
        if left_digest == right_digest:
            print(f"equal    {name}  {left_digest[:16]}  ({rule})")
        else:
            print(f"DIFFER   {name}  {left_digest[:16]} against {right_digest[:16]}  ({rule})")
            differ += 1
    print(f"handoff_compare: {len(names) - differ} of {len(names)} files equal, {reference} against {new}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
