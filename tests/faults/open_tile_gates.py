#!/usr/bin/env python3
"""Planted fault: ties the enable of every clock gate in a routed netlist high, in place: the root
gate and every gate that synthesis inferred, so that no register's clock stops in idle.

Usage: open_tile_gates.py NETLIST
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    path = pathlib.Path(sys.argv[1])
    pattern = re.compile(r"(ICG\w+\s+\\?\S+\s+\(.*?\.ENA\()[^)]*\)", re.S)
    opened, count = pattern.subn(r"\g<1>1'b1)", path.read_text())
    if count < 2:
        raise SystemExit(f"open_tile_gates: {count} clock gates in the netlist, not the root gate and inferred ones")
    path.write_text(opened)
    print(f"open_tile_gates: enables of {count} clock gates tied high")


if __name__ == "__main__":
    main()
