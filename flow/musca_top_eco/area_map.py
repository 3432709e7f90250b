#!/usr/bin/env python3
"""Draws the ECO's area as a cell map: every placed cell in grey, and in colour the cells that the
ECO added (in the picture after) or removed (in the picture before). Fill, decap and tap cells are
left out.

Usage: area_map.py BEFORE.def AFTER.def ADDED.rpt REMOVED.rpt WINDOW OUT_BEFORE.png OUT_AFTER.png LEF...
"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 12  # pixels per um


def sizes(lefs):
    table = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            table[name] = (float(width), float(height))
    return table


def cells(path):
    text = open(path).read()
    text = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    found = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)
    return {name.replace("\\", ""): (master, int(x) / 1000, int(y) / 1000) for name, master, x, y in found}


def draw(placed, marked, colour, window, table, out):
    x0, y0, x1, y1 = window
    width, height = int((x1 - x0) * SCALE), int((y1 - y0) * SCALE)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for pass_marked in (False, True):
        for name, (master, x, y) in placed.items():
            if (name in marked) != pass_marked or re.match(r"(FILLER|DECAP|TAP)", master) or master not in table:
                continue
            w, h = table[master]
            if x + w < x0 or x > x1 or y + h < y0 or y > y1:
                continue
            left, right = int((x - x0) * SCALE), int((x + w - x0) * SCALE)
            top, bottom = int((y1 - y - h) * SCALE), int((y1 - y) * SCALE)
            left, top = max(left, 0), max(top, 0)
            image[top:bottom, left:right] = colour if pass_marked else (190, 190, 190)
            image[top:bottom, left:left + 1] = (90, 90, 90)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(out, "wb").write(png)


def main():
    before_def, after_def, added_path, removed_path, window_path, out_before, out_after = sys.argv[1:8]
    table = sizes(sys.argv[8:])
    added = {name.replace("\\", "") for name in open(added_path).read().split()}
    removed = {name.replace("\\", "") for name in open(removed_path).read().split()}
    window = [float(value) for value in open(window_path).read().split()]
    draw(cells(before_def), removed, (40, 90, 220), window, table, out_before)
    draw(cells(after_def), added, (220, 40, 40), window, table, out_after)


if __name__ == "__main__":
    main()
