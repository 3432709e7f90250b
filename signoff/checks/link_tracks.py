#!/usr/bin/env python3
"""Every link_out[i] of the tile's LEF lies on the same M4 track as link_in[i], on the opposite edge.

Usage: link_tracks.py TILE.lef [MACRO]
"""

import re
import sys

LAYER = "M4"


def read_pins(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.M | re.S)
    if not found:
        raise SystemExit(f"FAIL {path}: no macro {macro}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"FAIL {path}: {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = shapes
    return float(size.group(1)), pins


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    macro = sys.argv[2] if len(sys.argv) == 3 else "musca_tile"
    width, pins = read_pins(sys.argv[1], macro)
    bits = sorted(int(name[8:-1]) for name in pins if re.fullmatch(r"link_in\[\d+\]", name))
    faults = []
    if not bits:
        faults.append("no link_in pins")
    if bits != list(range(len(bits))):
        faults.append("link_in bits are not numbered 0 to N-1")
    for bit in bits:
        west = pins[f"link_in[{bit}]"]
        east = pins.get(f"link_out[{bit}]")
        if not east:
            faults.append(f"bit {bit}: no link_out")
            continue
        if len(west) != 1 or len(east) != 1:
            faults.append(f"bit {bit}: {len(west)} and {len(east)} shapes, not one each")
            continue
        (west_layer, wx0, wy0, wx1, wy1), (east_layer, ex0, ey0, ex1, ey1) = west[0], east[0]
        if west_layer != LAYER or east_layer != LAYER:
            faults.append(f"bit {bit}: on {west_layer} and {east_layer}, not {LAYER}")
        if wx0 != 0.0:
            faults.append(f"bit {bit}: link_in is not on the west edge (x {wx0})")
        if abs(ex1 - width) > 1e-6:
            faults.append(f"bit {bit}: link_out is not on the east edge (x {ex1}, width {width})")
        if (wy0, wy1) != (ey0, ey1):
            faults.append(f"bit {bit}: link_in at y {wy0} to {wy1}, link_out at y {ey0} to {ey1}")
    extra = [name for name in pins if re.fullmatch(r"link_out\[\d+\]", name) and int(name[9:-1]) not in bits]
    if extra:
        faults.append(f"{len(extra)} link_out pins without a link_in, such as {extra[0]}")

    print(f"FIGURE link_track_bits {len(bits)}")
    print(f"FIGURE link_track_faults {len(faults)}")
    for fault in faults[:20]:
        print("FAIL", fault)
    if faults:
        print(f"link_tracks: {len(faults)} faults")
        sys.exit(1)
    print(f"link_tracks: pass, {len(bits)} bits each on one {LAYER} track across the tile")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        raise SystemExit(f"FAIL {error.filename}: {error.strerror}")
