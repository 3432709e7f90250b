#!/usr/bin/env python3
"""Utilization of a routed block: cell area without fillers and decaps over the core (the rows' extent).

Usage: utilization.py FINAL.def TARGET_PERCENT WINDOW_POINTS CELLS.lef...
"""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, target, window = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])
    units = None
    rows = []
    area = 0.0
    cells = 0
    unknown = set()
    in_components = False
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                master = words[2]
                if PHYSICAL.match(master):
                    continue
                if master not in sizes:
                    unknown.add(master)
                    continue
                area += sizes[master]
                cells += 1
    if units is None or not rows or not cells:
        raise SystemExit(f"FAIL {def_path}: no units, rows or cells")
    if unknown:
        raise SystemExit(f"FAIL {def_path}: {len(unknown)} masters without a LEF size, such as {sorted(unknown)[0]}")

    # ROW name site x y orient DO count BY 1 STEP step 0
    lefts = [float(words[3]) for words in rows]
    rights = [float(words[3]) + int(words[7]) * float(words[11]) for words in rows]
    heights = sorted({float(words[4]) for words in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0.0
    core = (max(rights) - min(lefts)) * (heights[-1] + row_height - heights[0]) / units ** 2
    utilization = 100.0 * area / core
    print(f"FIGURE utilization_pct {utilization:.1f} ({cells} cells, {area:.1f} um2 in a core of {core:.1f} um2)")
    if abs(utilization - target) > window:
        print(f"FAIL utilization {utilization:.1f}% outside {target:g} +- {window:g} points")
        sys.exit(1)
    print(f"utilization: pass, within {target:g} +- {window:g} points")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        raise SystemExit(f"FAIL {error.filename}: {error.strerror}")
