#!/usr/bin/env python3
"""Planted fault: moves the shapes of one pin of a LEF up by DY um, in place.

Usage: move_lef_pin.py LEF PIN DY_UM
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    path, pin, dy = pathlib.Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    text = path.read_text()
    block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not block:
        raise SystemExit(f"move_lef_pin: no pin {pin}")

    def shift(found):
        x0, y0, x1, y1 = (float(v) for v in found.group(2).split())
        return f"{found.group(1)}{x0:g} {y0 + dy:g} {x1:g} {y1 + dy:g} ;"

    moved = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", shift, block.group(0))
    path.write_text(text[:block.start()] + moved + text[block.end():])
    print(f"move_lef_pin: {pin} moved {dy:g} um up")


if __name__ == "__main__":
    main()
