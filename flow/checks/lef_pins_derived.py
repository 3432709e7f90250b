#!/usr/bin/env python3
"""Compares a derivative's top abstract with the released abstract that its pins came from.

Usage: lef_pins_derived.py REFERENCE.lef CANDIDATE.lef CANDIDATE.def TILE.lef HELD_CURVE_BOTTOM_UM

The pins keep their names, order, direction, use, layer, edge and shape size. West pins move down by
the drop of the curve store's bottom edge (HELD_CURVE_BOTTOM_UM in the reference, the DEF's in the
candidate), a whole number of M4 tracks. North pins keep their x on the new north edge, except clk,
which goes above the middle of the tile array, and scan_en 20 tracks east of it. The supply straps
keep the grid's pitch, width and first stripe, span the new core and stop at its east edge. The
outline is the DEF's die.

Prints a line for each difference and ends with "lef_pins: pass" or "lef_pins: N faults"; exits 1 on
any fault.
"""
import re
import sys

TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
CORE_MARGIN = 1.08
SCAN_EN_TRACKS = 20
EPSILON = 5e-4


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = []
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = found.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        direction = re.search(r"DIRECTION (\S+)", body)
        use = re.search(r"USE (\S+)", body)
        pins.append({"name": found.group(1), "direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else None, "shapes": shapes})
    return (tuple(float(v) for v in size.groups()) if size else None), pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        places[found.group(1)] = (found.group(2), float(found.group(3)) / units, float(found.group(4)) / units)
    return (float(die.group(1)) / units, float(die.group(2)) / units), places


def near(a, b):
    return abs(a - b) < EPSILON


def edge_of(shape, size):
    layer, (x0, y0, x1, y1) = shape
    if near(x0, 0.0):
        return "west"
    if near(y1, size[1]):
        return "north"
    if near(y0, 0.0):
        return "south"
    if near(x1, size[0]):
        return "east"
    return "inside"


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    reference_size, reference_pins = read_lef(sys.argv[1])
    size, pins = read_lef(sys.argv[2])
    die, places = read_def(sys.argv[3])
    tile_size, _ = read_lef(sys.argv[4])
    held_curve_bottom = float(sys.argv[5])
    faults = []

    print(f"lef_pins: reads {sys.argv[2]} and {sys.argv[3]}, die {die[0]:.3f} x {die[1]:.3f} um")
    if size is None or not (near(size[0], die[0]) and near(size[1], die[1])):
        faults.append(f"outline: the abstract is {size}, the layout's die {die[0]:.3f} x {die[1]:.3f} um")

    # the curve store's drop and the array's middle, from the layout
    curve = [place for place in places.values() if place[0] == "fakeram_256x64"]
    tiles = [place for place in places.values() if place[0] == "musca_tile"]
    tile_width = tile_size[0]
    if len(curve) != 1 or len(tiles) != 16:
        raise SystemExit(f"lef_pins: the layout holds {len(curve)} curve stores and {len(tiles)} tiles, not 1 and 16")
    shift = held_curve_bottom - curve[0][2]
    if not near(shift / TRACK_PITCH, round(shift / TRACK_PITCH)):
        faults.append(f"west pins: the curve store dropped {shift:.3f} um, not a whole number of M4 tracks")
    array_west = min(tile[1] for tile in tiles)
    array_east = max(tile[1] for tile in tiles) + tile_width
    clk_x = round(((array_west + array_east) / 2 - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH + TRACK_OFFSET
    moved_x = {"clk": clk_x, "scan_en": clk_x + SCAN_EN_TRACKS * TRACK_PITCH}
    print(f"FIGURE west_pin_shift_um {shift:.3f}")
    print(f"FIGURE clk_x_um {clk_x:.3f}")

    signals = [pin for pin in reference_pins if pin["use"] not in ("POWER", "GROUND")]
    new_signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if [pin["name"] for pin in reference_pins] != [pin["name"] for pin in pins]:
        faults.append("the pin names or their order differ")
    by_name = {pin["name"]: pin for pin in new_signals}
    for pin in signals:
        other = by_name.get(pin["name"])
        if other is None:
            faults.append(f"pin {pin['name']} missing")
            continue
        if (other["direction"], other["use"]) != (pin["direction"], pin["use"]) or len(other["shapes"]) != 1 \
                or len(pin["shapes"]) != 1:
            faults.append(f"pin {pin['name']}: direction, use or shape count differ")
            continue
        (layer, (x0, y0, x1, y1)), (new_layer, (u0, v0, u1, v1)) = pin["shapes"][0], other["shapes"][0]
        edge, new_edge = edge_of(pin["shapes"][0], reference_size), edge_of(other["shapes"][0], size)
        if new_layer != layer or new_edge != edge:
            faults.append(f"pin {pin['name']}: {layer} on the {edge} edge, now {new_layer} on the {new_edge} edge")
            continue
        if not (near(u1 - u0, x1 - x0) and near(v1 - v0, y1 - y0)):
            faults.append(f"pin {pin['name']}: shape {x1 - x0:.3f} x {y1 - y0:.3f} um, now {u1 - u0:.3f} x {v1 - v0:.3f} um")
        if edge == "west":
            wanted = (x0, y0 - shift)
        elif edge == "north":
            wanted_x = moved_x.get(pin["name"], (x0 + x1) / 2) - (x1 - x0) / 2
            wanted = (wanted_x, size[1] - (y1 - y0))
        else:
            faults.append(f"pin {pin['name']} on the {edge} edge of the released abstract")
            continue
        if not (near(u0, wanted[0]) and near(v0, wanted[1])):
            faults.append(f"pin {pin['name']}: at ({u0:.3f}, {v0:.3f}), wanted ({wanted[0]:.3f}, {wanted[1]:.3f})")

    # supply straps: the released pitch, width and stripes, cut to the new core
    core_east = die[0] - CORE_MARGIN
    height_drop = reference_size[1] - size[1]
    for net in ("VDD", "VSS"):
        old = next((pin for pin in reference_pins if pin["name"] == net), None)
        new = next((pin for pin in pins if pin["name"] == net), None)
        if old is None or new is None:
            faults.append(f"supply {net}: missing")
            continue
        wanted = sorted((layer, (x0, y0, x1, y1 - height_drop)) for layer, (x0, y0, x1, y1) in old["shapes"]
                        if x1 <= core_east + EPSILON)
        found = sorted(new["shapes"])
        same = len(wanted) == len(found) and all(
            a[0] == b[0] and all(near(p, q) for p, q in zip(a[1], b[1])) for a, b in zip(wanted, found))
        print(f"FIGURE {net.lower()}_straps {len(found)}")
        if not same:
            faults.append(f"supply {net}: {len(found)} straps, {len(wanted)} by the grid's rule, or their shapes differ")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"FIGURE lef_pins_compared {len(signals)}")
    print(f"FIGURE lef_outline_um {size[0]:g} x {size[1]:g}")
    if faults:
        print(f"lef_pins: {len(faults)} faults")
        sys.exit(1)
    print("lef_pins: pass, every pin where the derived outline puts it")


if __name__ == "__main__":
    main()
