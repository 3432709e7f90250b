#!/usr/bin/env python3
"""Planted fault: ties the enable of one clock gate low in a netlist, in place, so that the registers
behind it are never clocked.

Usage: shut_inferred_gate.py NETLIST [INSTANCE]

Without INSTANCE, the first gate that synthesis inferred (an instance named ...clockgate$_N) in the
file is taken; INSTANCE names another, such as the root gate u_root_gate.u_icg.
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    path = pathlib.Path(sys.argv[1])
    name = re.escape(sys.argv[2]) if len(sys.argv) == 3 else r"\S*clockgate\$_\d+"
    pattern = re.compile(r"(ICG\w+\s+\\(" + name + r")\s+\(.*?\.ENA\()[^)]*\)", re.S)
    text = path.read_text()
    match = pattern.search(text)
    if not match:
        raise SystemExit("shut_inferred_gate: no such clock gate in the netlist")
    path.write_text(text[:match.start()] + match.group(1) + "1'b0)" + text[match.end():])
    print(f"shut_inferred_gate: enable of {match.group(2)} tied low")


if __name__ == "__main__":
    main()
