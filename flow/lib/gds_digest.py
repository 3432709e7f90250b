#!/usr/bin/env python3
"""Prints the sha256 of a GDS stream with the library's and every structure's dates zeroed, so that
two writes of the same layout give the same digest.

Usage: gds_digest.py FILE.gds ...
"""

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB and BGNSTR: modification and access times


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind in DATED_RECORDS:
            data[position + 4:position + 28] = bytes(24)
        position += length
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        print(digest(path), path)


if __name__ == "__main__":
    main()
