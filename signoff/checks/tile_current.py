#!/usr/bin/env python3
"""Current that each tile draws from the top's grid, from the top's IR analysis.

Usage: tile_current.py CURRENT.csv TOP.def TILE.lef [TILE_SUPPLY_LAYER]
The csv holds one grid segment a row: layer, x, y of each end (um) and the current (A).
A tile's current is the sum over the segments that touch its supply layer inside its outline.
"""

import re
import sys


def tile_boxes(def_path, lef_path):
    lef = open(lef_path).read()
    size = re.search(r"^MACRO musca_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S)
    if not size:
        raise SystemExit(f"FAIL {lef_path}: no size of musca_tile")
    width, height = float(size.group(1)), float(size.group(2))
    units = None
    boxes = {}
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            placed = re.match(r"\s*-\s+(\S+)\s+musca_tile\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if placed:
                name, x, y, orient = placed.groups()
                index = int(re.search(r"(\d+)\D*$", name.replace("\\", "")).group(1))
                x, y = float(x) / units, float(y) / units
                dx, dy = (height, width) if orient in ("R90", "R270", "MXR90", "MYR90") else (width, height)
                boxes[index] = (x, y, x + dx, y + dy)
    if sorted(boxes) != list(range(16)):
        raise SystemExit(f"FAIL {def_path}: tiles {sorted(boxes)} placed, not 0 to 15")
    return boxes


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    csv_path, def_path, lef_path = sys.argv[1:4]
    layer = sys.argv[4] if len(sys.argv) == 5 else "M5"
    boxes = tile_boxes(def_path, lef_path)
    try:
        rows = open(csv_path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {csv_path}: {error.strerror}; the top's IR analysis has not run")

    currents = dict.fromkeys(boxes, 0.0)
    segments = 0
    for row in rows:
        fields = [field.strip() for field in row.split(",")]
        try:
            ends = [(fields[0], float(fields[1]), float(fields[2])), (fields[3], float(fields[4]), float(fields[5]))]
            current = abs(float(fields[6]))
        except (IndexError, ValueError):
            if segments == 0 and row is rows[0]:
                continue
            raise SystemExit(f"FAIL {csv_path}: cannot read the row '{row}'")
        segments += 1
        for index, (x0, y0, x1, y1) in boxes.items():
            if any(on == layer and x0 <= x <= x1 and y0 <= y <= y1 for on, x, y in ends):
                currents[index] += current
                break
    if segments == 0:
        raise SystemExit(f"FAIL {csv_path}: no segments")

    print(f"FIGURE tile_current_min_ma {1e3 * min(currents.values()):.3f}")
    print(f"FIGURE tile_current_max_ma {1e3 * max(currents.values()):.3f}")
    dry = [index for index, current in currents.items() if current <= 0.0]
    for index in sorted(currents):
        print(f"tile {index:2d}: {1e3 * currents[index]:.3f} mA over its {layer} segments")
    for index in dry:
        print(f"FAIL tile {index} draws no current in {csv_path}")
    if dry:
        sys.exit(1)
    print(f"tile_current: pass, all 16 tiles draw current ({segments} segments)")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        raise SystemExit(f"FAIL {error.filename}: {error.strerror}")
