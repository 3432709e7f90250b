#!/usr/bin/env python3
"""Planted fault: multiplies the resistances of the nets whose names start with PREFIX in a SPEF, in place.

Usage: scale_spef.py SPEF PREFIX FACTOR
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    path, prefix, factor = pathlib.Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    lines = path.read_text().split("\n")
    names = {}
    for line in lines:
        found = re.match(r"^(\*\d+) (\S+)$", line)
        if found:
            names[found.group(1)] = found.group(2)
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    scaled = 0
    in_net = in_res = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            name = line.split()[1]
            in_net = names.get(name, name).startswith(prefix)
            in_res = False
        elif line.startswith("*RES"):
            in_res = in_net
        elif line.startswith("*END"):
            in_net = in_res = False
        elif in_res and line.strip():
            words = line.split()
            words[3] = f"{float(words[3]) * factor:g}"
            lines[index] = " ".join(words)
            scaled += 1
    if not scaled:
        raise SystemExit(f"scale_spef: no resistance on a net starting with {prefix}")
    path.write_text("\n".join(lines))
    print(f"scale_spef: {scaled} resistances of {prefix}* times {factor:g}")


if __name__ == "__main__":
    main()
