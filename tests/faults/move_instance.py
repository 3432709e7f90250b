#!/usr/bin/env python3
"""Planted fault: moves one placed instance of a DEF east by DX um, in place.

Usage: move_instance.py DEF INSTANCE DX_UM (INSTANCE as the DEF writes it, escapes included)
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    path, instance, dx = pathlib.Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.M)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(dx * units)}{m.group(3)}", text)
    if count != 1:
        raise SystemExit(f"move_instance: {count} placements of {instance}")
    path.write_text(moved)
    print(f"move_instance: {instance} moved {dx:g} um east")


if __name__ == "__main__":
    main()
