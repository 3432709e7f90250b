#!/usr/bin/env python3
"""Power of one level by sign-off's groups and by unit, as reStructuredText tables.

Usage: power_breakdown.py tile|top SIGNOFF_DIR NETLIST OUT.rst

SIGNOFF_DIR is a sign-off run's folder: its report.json gives the groups (clock, sequential,
combinational; internal, switching, leakage) and power/instances.tsv the power of every instance.
NETLIST is the routed netlist that sign-off read (layout/final.v); it is read to find the tile's
link guard cells, the hold delay cells whose input comes from a link_in port through buffers alone.
Each instance falls in exactly one unit, and the units must add up to the total of the table.
At the top, a last table gives each SRAM by Liberty and the cell that drives its clock pin.
"""
import json
import re
import sys
from collections import defaultdict

TILE_UNITS = [
    ("clock gates", lambda n, c: c.startswith("ICG")),
    ("clock tree buffers", lambda n, c: n.startswith("clkbuf")),
    ("lanes", lambda n, c: n.startswith("g_lane[")),
    ("accumulators", lambda n, c: n.startswith("u_acc.")),
    ("Gram unit", lambda n, c: n.startswith("u_gram.")),
    ("subband sums", lambda n, c: n.startswith("u_sums.")),
    ("link stage", lambda n, c: n.startswith("u_link.")),
    ("control", lambda n, c: n.startswith("u_ctrl.")),
    ("link guard cells", None),
    ("other hold delay cells", lambda n, c: n.startswith("hold")),
    ("port buffers", lambda n, c: re.match(r"(input|output)\d+$", n) is not None),
    ("repair buffers", lambda n, c: re.match(r"(rebuffer|remap|split|load_slew|max_length|wire)\d+", n) is not None),
    ("tile's own level (reset register, root gate logic)", lambda n, c: True),
]

TOP_UNITS = [
    ("tiles (each at its own sign-off power)", lambda n, c: c == "musca_tile"),
    ("SRAMs (Liberty)", lambda n, c: c.startswith("fakeram")),
    ("clock tree buffers", lambda n, c: n.startswith("clk") or n.startswith("clock_")),
    ("clock gates", lambda n, c: c.startswith("ICG")),
    ("tie cells", lambda n, c: c.startswith("TIE")),
    ("hold delay cells", lambda n, c: n.startswith("hold")),
    ("repair buffers", lambda n, c: re.match(r"(rebuffer|remap|split|load_slew|max_length|wire|input|output)\d+", n) is not None),
]


def read_instances(path):
    rows = []
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected head in {path}: {head}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: {path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        raise SystemExit(f"power_breakdown: no instances in {path}")
    return rows


def link_guards(netlist):
    """Hold cells whose input comes from a link_in port through buffers and delay cells alone."""
    text = open(netlist).read()
    drivers = {}   # net -> (instance, cell, input net)
    for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if not re.match(r"(BUF|HB|INV)", cell):
            continue
        conns = dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", pins))
        if "A" in conns and "Y" in conns:
            drivers[conns["Y"]] = (inst.lstrip("\\"), cell, conns["A"])
    guards = set()
    for net, (inst, cell, source) in drivers.items():
        if not inst.startswith("hold"):
            continue
        seen = 0
        while source in drivers and seen < 100:
            source = drivers[source][2]
            seen += 1
        if re.match(r"\\?link_in\[\d+\]$", source):
            guards.add(inst)
    if not drivers:
        raise SystemExit(f"power_breakdown: no buffers read from {netlist}")
    return guards


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("tile", "top"):
        raise SystemExit(__doc__)
    level, folder, netlist, out = sys.argv[1:]
    report = json.load(open(f"{folder}/report.json"))
    figures = report["figures"]
    rows = read_instances(f"{folder}/power/instances.tsv")
    units = TILE_UNITS if level == "tile" else TOP_UNITS
    guards = link_guards(netlist) if level == "tile" else set()

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if total == 0.0 and cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        for unit, test in units:
            if unit == "link guard cells":
                if name in guards:
                    break
                continue
            if test(name, cell):
                break
        else:
            if level == "top":
                prefix = re.match(r"(u_[a-z_]+)", name)
                unit = f"top: {prefix.group(1)}" if prefix else "top: own level"
        row = sums[unit]
        row[0] += 1
        for i, value in enumerate((internal, switching, leakage, total), 1):
            row[i] += value * 1e3
    total_mw = sum(r[4] for r in sums.values())
    macro = figures.get("macro_power_mw", 0.0)
    # The tiles' instances carry no power in the table: sign-off adds their recorded power as macro power.
    if level == "top":
        sram = sums["SRAMs (Liberty)"][4]
        tiles = macro - sram - 3.0 * sums["SRAMs (Liberty)"][0]
        sums["tiles (each at its own sign-off power)"][4] += tiles
        sums["SRAMs at 3 mW each (the specification's figure)"] = [sums["SRAMs (Liberty)"][0], 0.0, 0.0, 0.0, 3.0 * sums["SRAMs (Liberty)"][0]]
        total_mw = sum(r[4] for r in sums.values())
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise SystemExit(f"power_breakdown: units add to {total_mw:.4f} mW against sign-off's {figures['power_mw']:.4f} mW")

    def table(head, body):
        widths = [max(len(r[i]) for r in [head] + body) for i in range(len(head))]
        rule = "  ".join("=" * w for w in widths)
        line = lambda r: "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip()
        return "\n".join([rule, line(head), rule] + [line(r) for r in body] + [rule]) + "\n"

    groups = [["total", f"{figures['power_mw']:.3f}", "100.0"]]
    for key in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        value = figures.get(f"{key}_power_mw")
        if value is None:
            raise SystemExit(f"power_breakdown: no {key}_power_mw in {folder}/report.json")
        if key == "macro" and level == "tile":
            continue
        groups.append([key, f"{value:.3f}", f"{100 * value / figures['power_mw']:.1f}"])
    body = []
    for unit, (cells, internal, switching, leakage, total) in sorted(sums.items(), key=lambda kv: -kv[1][4]):
        body.append([unit, str(cells), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{total:.3f}",
                     f"{100 * total / figures['power_mw']:.1f}"])
    if level == "top":
        own = [r for unit, r in sums.items() if not unit.startswith(("tiles", "SRAMs"))]
        body.append(["top's own cells (all but tiles and SRAMs)", str(sum(r[0] for r in own)), f"{sum(r[1] for r in own):.3f}",
                     f"{sum(r[2] for r in own):.3f}", f"{sum(r[3] for r in own):.4f}", f"{sum(r[4] for r in own):.3f}",
                     f"{100 * sum(r[4] for r in own) / figures['power_mw']:.1f}"])
    body.append(["total", str(sum(r[0] for r in sums.values())), "", "", "", f"{total_mw:.3f}", "100.0"])
    # each SRAM by Liberty, with the cell that drives its clock pin: its own buffer, or its gate
    srams = []
    if level == "top":
        by_name = {row[0]: row for row in rows}
        for name, cell, internal, switching, leakage, total in sorted(r for r in rows if r[1].startswith("fakeram")):
            buffer = "clock_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
            gate = re.sub(r"u_macro$", "u_gate.u_icg", name)
            clock = by_name.get(gate) or by_name.get(buffer)
            if clock is None:
                raise SystemExit(f"power_breakdown: no clock buffer or gate of {name} among the instances")
            srams.append([name, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.4f}", f"{total * 1e3:.3f}",
                          f"{clock[0]} ({clock[1]})", f"{clock[5] * 1e3:.4f}"])
    with open(out, "w") as f:
        f.write(table(["sign-off's group", "mW", "%"], groups) + "\n")
        f.write(table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], body))
        if srams:
            f.write("\n" + table(["SRAM", "internal mW", "switching mW", "leakage mW", "total mW", "clock cell", "its mW"], srams))
    print(f"power_breakdown: {level} {figures['power_mw']:.3f} mW in {len(sums)} units, {len(guards)} link guard cells")


if __name__ == "__main__":
    main()
