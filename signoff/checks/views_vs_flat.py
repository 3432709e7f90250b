#!/usr/bin/env python3
"""Top timing on the tile's views against flat timing, boundary by boundary.

Usage: views_vs_flat.py LIMIT_PS TABLE FLAT_DIR VIEWS_DIR MODE_CORNER...
Each MODE_CORNER (func_ss, say) names FLAT_DIR/func_ss.txt and VIEWS_DIR/func_ss.txt.
Rows of paths that start at a port of the top compare slack plus the port's arrival (setup)
and slack minus it (hold), since each session counts a port's budget from its own mean clock
arrival.
"""

import sys

GROUPS = ["link hops", "turnaround", "head to tile 0", "tile 15 to tail", "scan hops", "scan ports", "other ports", "tile resets"]


def group_of(port, tile):
    if (port, tile) in (("link_out", 7), ("link_in", 8)):
        return "turnaround"
    if port == "link_in":
        return "head to tile 0" if tile == 0 else "link hops"
    if port == "link_out":
        return "tile 15 to tail" if tile == 15 else "link hops"
    if port.endswith("_port"):
        return "scan ports" if port.startswith("scan") else "other ports"
    if port.startswith("scan"):
        return "scan hops"
    return "tile resets"


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        if next(lines).split() != ["group", "tile", "setup_ps", "hold_ps"]:
            raise SystemExit(f"FAIL {path}: not a slack table")
        for line in lines:
            port, tile, setup, hold = line.split()
            slacks[(port, int(tile))] = [None if value == "none" else float(value) for value in (setup, hold)]
    boundaries = [key for key in slacks if not key[0].endswith("_port")]
    if len(boundaries) != 80:
        raise SystemExit(f"FAIL {path}: {len(boundaries)} boundaries, not 80")
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    limit = float(sys.argv[1])
    table_path, flat_dir, views_dir = sys.argv[2:5]
    faults = []
    rows = []
    for session in sys.argv[5:]:
        mode, corner = session.split("_")
        flat = read_slacks(f"{flat_dir}/{session}.txt")
        views = read_slacks(f"{views_dir}/{session}.txt")
        for group in GROUPS:
            # scan_en holds the scan muxes in func, where the views rightly have no scan checks
            if group in ("scan hops", "scan ports") and mode == "func":
                continue
            keys = [key for key in flat if group_of(*key) == group]
            # Port rows hold slack plus or minus the port's arrival, which exist only where a path
            # through a tile starts at a port of the top.
            if group.endswith("ports") and not keys:
                continue
            row = [mode, corner.upper(), group]
            for side, name in ((0, "setup"), (1, "hold")):
                differences = []
                for key in keys:
                    a, b = flat[key][side], views[key][side]
                    if (a is None) != (b is None):
                        faults.append(f"{session} {key[0]} tile {key[1]} {name}: timed in one run only")
                    elif a is not None:
                        differences.append((abs(b - a), key))
                largest = max(differences, default=(None, None))
                if largest[0] is not None and largest[0] > limit:
                    port, tile = largest[1]
                    faults.append(f"{session} {port} tile {tile} {name}: views differ from flat by {largest[0]:.1f} ps")
                row += [text(worst(flat[key][side] for key in keys)), text(worst(views[key][side] for key in keys)),
                        text(largest[0])]
            rows.append(row)

    header = ["mode", "corner", "paths", "flat setup", "views setup", "largest setup difference",
              "flat hold", "views hold", "largest hold difference"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(table_path, "w") as table:
        table.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
        for row in rows:
            table.write("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip() + "\n")
        table.write(rule + "\n")
    print(open(table_path).read(), end="")

    largest = max((float(row[i]) for row in rows for i in (5, 8) if row[i] != "-"), default=None)
    print(f"FIGURE views_vs_flat_largest_difference_ps {text(largest)}")
    for fault in faults:
        print("FAIL", fault)
    if faults or largest is None:
        print(f"views_vs_flat: {len(faults)} faults" if faults else "views_vs_flat: nothing compared")
        sys.exit(1)
    print(f"views_vs_flat: pass, every boundary within {limit:g} ps")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        raise SystemExit(f"FAIL {error.filename}: {error.strerror}")
