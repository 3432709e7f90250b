#!/usr/bin/env python3
"""Tables of the setup endpoints under a slack bound, from short_paths.tcl's JSON, by path class.

Usage: short_paths.py LEVEL PATHS.json BOUND_PS OUT.rst [MODE]

Each path is taken apart into its launch clock latency, data path cells (clock to output included)
and wires, capture clock latency, and the setup time, uncertainty and clock reconvergence credit.
OCV is the share that the 5% derates add: 5/105 of the late launch clock and data, 5/95 of the early
capture clock, less the reconvergence credit. Times in the JSON are in seconds; the tables are in ps.
"""
import json
import re
import sys
from collections import defaultdict

PS = 1e12
MODE = "func"


def unit(name):
    """The first level of an instance name, with array indices dropped."""
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]", "", head)


def tile_of(name):
    match = re.match(r"u_tile\[(\d+)\]\.u_tile/", name)
    return int(match.group(1)) if match else None


def classify(level, start, end, points):
    """The path's class, from its start and end points (and, at the top, the tile pins it crosses)."""
    if end.endswith("/SI") and MODE == "func":
        return None
    if level == "tile":
        if start.startswith("rst_n"):
            return "rst_n input to the tile's registers"
        if start.startswith("link_in"):
            return "link_in port to the link registers"
        if end.startswith("link_out"):
            return "link registers to the link_out port"
        if start.startswith("scan_") or end.startswith("scan_"):
            return "scan ports"
        if unit(start) == "g_lane" and unit(end) == "u_acc":
            return "lane multiply into the accumulators"
        return f"{unit(start)} to {unit(end)}"
    pins = [point["pin"] for point in points]
    if level == "top":
        # the tiles are timing views: their pins stand for their registers
        tiles = [(int(m.group(1)), m.group(2)) for m in (re.match(r"u_tile\[(\d+)\]\.u_tile/(\w+)", pin) for pin in pins) if m]
        ports = {port for _, port in tiles}
        numbers = {tile for tile, _ in tiles}
        if "rst_n" in ports:
            return "reset to the tiles (rst_n)"
        if "link_out" in ports and "link_in" in ports:
            return "link turnaround, tile 7 to tile 8" if numbers == {7, 8} else "link hop between tiles"
        if "link_in" in ports:
            return "head register to tile 0" if numbers == {0} else ("turnaround register to tile 8" if numbers == {8} else "top register to a tile")
        if "link_out" in ports:
            return "tile 7 to the turnaround register" if numbers == {7} else ("tile 15 to the tail register" if numbers == {15} else "tile to a top register")
        return f"top: {unit(start)} to {unit(end)}"
    start_tile, end_tile = tile_of(start), tile_of(end)
    if start_tile is not None and end_tile is not None:
        if start_tile == end_tile:
            return "inside a tile, " + tile_class(start, end)
        return "link turnaround, tile 7 to tile 8" if {start_tile, end_tile} == {7, 8} else "link hop between tiles"
    if end_tile is not None:
        if "rst" in start or any(pin.endswith("/rst_n") for pin in pins):
            return "reset to the tiles (rst_n)"
        if unit(start) == "u_turn":
            return "turnaround register to tile 8"
        if end_tile == 0:
            return "head register to tile 0"
        return f"top: {unit(start)} to a tile"
    if start_tile is not None:
        if unit(end) == "u_turn":
            return "tile 7 to the turnaround register"
        if start_tile == 15:
            return "tile 15 to the tail register"
        return f"a tile to top: {unit(end)}"
    return f"top: {unit(start)} to {unit(end)}"


def tile_class(start, end):
    inner_start = start.split("/", 1)[1] if "/" in start else start
    inner_end = end.split("/", 1)[1] if "/" in end else end
    if unit(inner_start) == "g_lane" and unit(inner_end) == "u_acc":
        return "lane multiply into the accumulators"
    return f"{unit(inner_start)} to {unit(inner_end)}"


def decompose(check):
    source_clock = check.get("source_clock_path") or []
    data = check["source_path"]
    target_clock = check.get("target_clock_path") or []
    launch = source_clock[-1]["arrival"] if source_clock else 0.0
    # a port start: its arrival is the external delay from the clock reference
    input_delay = 0.0
    if not source_clock:
        input_delay = data[0]["arrival"]
    cells = wires = 0.0
    previous = source_clock[-1] if source_clock else None
    if data and not data[0].get("instance"):
        # a port start: the step from the clock reference to the port is its external delay
        input_delay = data[0]["arrival"] - (launch if source_clock else 0.0)
        previous = data[0]
        data_points = data[1:]
    else:
        data_points = data
    for point in data_points:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            same_cell = point.get("instance") and point.get("instance") == previous.get("instance")
            if same_cell:
                cells += step
            else:
                wires += step
        previous = point
    arrival = check["data_arrival_time"]
    period = None
    capture = 0.0
    if target_clock:
        capture_edge = target_clock[0]["arrival"]
        capture = target_clock[-1]["arrival"]
    required = check["required_time"]
    crpr = check.get("crpr", 0.0) or 0.0
    margin = check.get("margin", 0.0) or 0.0
    ocv = (launch + cells + wires) * 5 / 105 + capture * 5 / 95 - crpr if target_clock else (cells + wires) * 5 / 105
    return {
        "slack": check["slack"] * PS,
        "launch": launch * PS,
        "input": input_delay * PS,
        "cells": cells * PS,
        "wires": wires * PS,
        "capture": capture * PS,
        "skew": (capture - launch) * PS if source_clock and target_clock else None,
        "setup": margin * PS,
        "crpr": crpr * PS,
        "ocv": ocv * PS,
        "split": split_by_level(check),
        "levels": sum(1 for index in range(1, len(data)) if data[index].get("instance") == data[index - 1].get("instance")),
    }


def split_by_level(check):
    """The data path's time in the start's tile, in the top and in the end's tile (flat hops)."""
    data = check["source_path"]
    source_clock = check.get("source_clock_path") or []
    previous = source_clock[-1]["arrival"] if source_clock else 0.0
    spans = {"start tile": 0.0, "top": 0.0, "end tile": 0.0}
    start_tile, end_tile = tile_of(check["startpoint"]), tile_of(check["endpoint"])
    for point in data:
        tile = tile_of(point["pin"])
        where = "top" if tile is None else ("start tile" if tile == start_tile else "end tile" if tile == end_tile else "top")
        spans[where] += point["arrival"] - previous
        previous = point["arrival"]
    return {key: value * PS for key, value in spans.items()}


def main():
    global MODE
    level, paths_file, bound, out_file = sys.argv[1:5]
    MODE = sys.argv[5] if len(sys.argv) > 5 else "func"
    with open(paths_file) as handle:
        text = handle.read()
    checks = json.loads(text)["checks"] if text.strip() else []
    if not checks:
        raise SystemExit(f"short_paths: no path in {paths_file}")
    classes = defaultdict(list)
    skipped = []
    for check in checks:
        start, end = check["startpoint"], check["endpoint"]
        points = (check.get("source_clock_path") or []) + check["source_path"]
        name = classify(level, start, end, points)
        if name is None:
            skipped.append(check)
            continue
        classes[name].append((check, decompose(check)))
    lines = []
    order = sorted(classes.items(), key=lambda item: min(row[1]["slack"] for row in item[1]))
    lines.append(f"{len(checks)} endpoints under {bound} ps at SS, in {len(classes)} classes.")
    if skipped:
        lines.append("")
        lines.append(f"Not classed: {len(skipped)} scan data inputs (SI) of scan flops, which the scan enable, held at 0 in "
                     f"func, keeps off their data path (worst {min(c['slack'] for c in skipped) * PS:+.1f} ps); "
                     "scan paths are timed in shift.")
    lines.append("")
    header = ("class", "ends", "worst", "launch", "in delay", "cells", "wires", "levels", "capture", "skew", "OCV", "setup")
    rows = []
    for name, members in order:
        worst_check, worst = min(members, key=lambda row: row[1]["slack"])
        skew = "port" if worst["skew"] is None else f"{worst['skew']:+.1f}"
        launch = f"{worst['launch']:.1f}"
        delay = f"{worst['input']:.1f}" if worst["input"] else "-"
        rows.append((name, str(len(members)), f"{worst['slack']:+.1f}", launch, delay, f"{worst['cells']:.1f}",
                     f"{worst['wires']:.1f}", str(worst["levels"]), f"{worst['capture']:.1f}", skew,
                     f"{worst['ocv']:.1f}", f"{worst['setup']:.1f}"))
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    lines.append("Worst path of each class:")
    lines.append("")
    for name, members in order:
        worst_check, worst = min(members, key=lambda row: row[1]["slack"])
        text = f"* {name}: {worst_check['startpoint']} to {worst_check['endpoint']}, {worst['slack']:+.1f} ps"
        if level == "flat" and (tile_of(worst_check["startpoint"]) is not None) != (tile_of(worst_check["endpoint"]) is not None) \
                or level == "flat" and tile_of(worst_check["startpoint"]) != tile_of(worst_check["endpoint"]):
            split = worst["split"]
            text += (f"; data path {split['start tile']:.1f} ps in the start's tile (clock to output included), "
                     f"{split['top']:.1f} ps in the top, {split['end tile']:.1f} ps in the end's tile")
        lines.append(text)
    lines.append("")
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[:len(rows) + 6]))


if __name__ == "__main__":
    main()
