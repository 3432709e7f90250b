#!/usr/bin/env python3
"""Planted fault: ties the enable of the tile's root clock gate high in a routed netlist, in place.

Usage: open_root_gate.py NETLIST
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    path = pathlib.Path(sys.argv[1])
    pattern = re.compile(r"(\\u_root_gate\.u_icg\s+\(.*?\.ENA\()[^)]*\)", re.S)
    opened, count = pattern.subn(r"\g<1>1'b1)", path.read_text(), count=1)
    if count != 1:
        raise SystemExit("open_root_gate: no root clock gate in the netlist")
    path.write_text(opened)
    print("open_root_gate: enable of u_root_gate.u_icg tied high")


if __name__ == "__main__":
    main()
