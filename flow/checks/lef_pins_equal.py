#!/usr/bin/env python3
"""Compares the outline and every pin of two LEF abstracts of one macro: name, direction, use, layer
and shapes, in the order the pins are written. Obstructions are not compared.

Usage: lef_pins_equal.py REFERENCE.lef CANDIDATE.lef

Prints a line for each difference and ends with "lef_pins: pass" or "lef_pins: N faults"; exits 1 on
any fault, or if either file holds no pin.
"""
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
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
                shapes.append((layer, tuple(round(float(v), 4) for v in words[1:5])))
        direction = re.search(r"DIRECTION (\S+)", body)
        use = re.search(r"USE (\S+)", body)
        pins.append((found.group(1), direction.group(1) if direction else None, use.group(1) if use else None,
                     tuple(shapes)))
    return (size.groups() if size else None), (origin.groups() if origin else None), pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, candidate = read(sys.argv[1]), read(sys.argv[2])
    faults = 0
    for label, index in (("outline", 0), ("origin", 1)):
        if reference[index] != candidate[index]:
            print(f"FAIL {label}: {reference[index]} against {candidate[index]}")
            faults += 1
    ref_pins, new_pins = reference[2], candidate[2]
    if not ref_pins or not new_pins:
        print("FAIL a LEF without pins")
        faults += 1
    if [pin[0] for pin in ref_pins] != [pin[0] for pin in new_pins]:
        print("FAIL the pin names or their order differ")
        faults += 1
    new_by_name = {pin[0]: pin for pin in new_pins}
    for pin in ref_pins:
        other = new_by_name.get(pin[0])
        if other is None:
            print(f"FAIL pin {pin[0]} missing")
            faults += 1
        elif other != pin:
            print(f"FAIL pin {pin[0]}: {pin[1:]} against {other[1:]}")
            faults += 1
    print(f"FIGURE lef_pins_compared {len(ref_pins)}")
    print(f"FIGURE lef_outline_um {' x '.join(candidate[0] or ('?', '?'))}")
    if faults:
        print(f"lef_pins: {faults} faults")
        sys.exit(1)
    print("lef_pins: pass, outline and every pin equal")


if __name__ == "__main__":
    main()
