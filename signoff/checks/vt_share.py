#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one module of a netlist.

Usage: vt_share.py NETLIST.v MODULE LIMIT_PERCENT
Macros (cells that are not ASAP7 standard cells) and physical-only cells are not counted.
"""

import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    path, module, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    inside = False
    seen = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.match(r"\\?([^\s(]+)", words[1]).group(1) == module
                seen |= inside
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            if not inside:
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            master = found.group(1)
            if PHYSICAL.match(master):
                continue
            flavour = STANDARD.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                macros += 1
    total = sum(counts.values())
    if not seen or total == 0:
        raise SystemExit(f"FAIL {path}: no standard cells in module {module}")
    share = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_share_{module}_pct {share:.1f} ({counts['SL']} of {total} cells; LVT {counts['L']}, RVT {counts['R']}, {macros} macros left out)")
    if share > limit:
        print(f"FAIL {module}: SLVT share {share:.1f}% over {limit:g}%")
        sys.exit(1)
    print(f"vt_share {module}: pass, at most {limit:g}%")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        raise SystemExit(f"FAIL {error.filename}: {error.strerror}")
