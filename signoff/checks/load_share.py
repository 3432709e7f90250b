#!/usr/bin/env python3
"""Registers of the tile that load in fewer than half the cycles of a workload, by unit.

Usage: load_share.py REGISTERS.tsv tile ACTIVITY.tcl OUT.rst
       load_share.py REGISTERS.tsv top GATE_SHARES.txt OUT.rst

REGISTERS.tsv is synthesis's register record of the low-power tile, which names the clock gate
before every register: one that synthesis inferred for a load enable, or the tile's root gate. A
register loads in the cycles in which its gate passes the clock, so its share of loading cycles is
its gate's clock pulses over those of clk:
- tile: from sign-off's activity of the tile's own workload (activity/activity.tcl of a power run),
  counted on the gate-level netlist, pulse by pulse;
- top: from the flat idle power check (gate_shares_load.txt), where the timer propagates the
  activity of the annotated registers to each gate's enable; one share for each gate of each tile.
A register without a gate of its own loads whenever the root gate passes the clock, so the count is
that of the design's load enables, whatever synthesis gated. Every gate that the record names must
have a share, or the script fails.
"""
import re
import sys
from collections import defaultdict

UNITS = [("g_lane[", "lanes"), ("u_acc", "accumulators"), ("u_gram", "Gram unit"), ("u_sums", "subband sums"),
         ("u_link", "link stage"), ("u_ctrl", "control")]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "tile's own level"


def read_registers(path):
    gates = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"load_share: unexpected line in {path}: {line!r}")
            source, fate, instance, pin, polarity, detail = fields
            if fate != "kept":
                continue
            match = re.search(r"behind the clock gate (\S+)", detail)
            gates[instance] = match.group(1) if match else None
    if not gates:
        raise SystemExit(f"load_share: no registers in {path}")
    return gates


def tile_shares(path):
    rates = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    clock = rates.get("clk")
    if not clock:
        raise SystemExit(f"load_share: no activity of clk in {path}")
    shares = {name[:-5]: rate / clock for name, rate in rates.items() if name.endswith(".GCLK")}
    return {"": shares}


def top_shares(path):
    shares = defaultdict(dict)
    with open(path) as f:
        for line in f:
            match = re.match(r"u_tile\[(\d+)\]\.u_tile/(\S+) (\S+)$", line.strip())
            if not match:
                raise SystemExit(f"load_share: unread line in {path}: {line!r}")
            shares[match.group(1)][match.group(2)] = float(match.group(3))
    if len(shares) != 16:
        raise SystemExit(f"load_share: {len(shares)} tiles in {path}, not 16")
    return shares


def main():
    if len(sys.argv) != 5 or sys.argv[2] not in ("tile", "top"):
        raise SystemExit(__doc__)
    gates = read_registers(sys.argv[1])
    by_tile = tile_shares(sys.argv[3]) if sys.argv[2] == "tile" else top_shares(sys.argv[3])
    counts = defaultdict(lambda: [0, 0, 0])   # registers, under half, gated by synthesis
    root = "u_root_gate.u_icg"
    for tile, shares in by_tile.items():
        if root not in shares:
            raise SystemExit(f"load_share: no share for the root gate of tile {tile or 0}")
        for register, gate in gates.items():
            gate = gate or root
            if gate not in shares:
                raise SystemExit(f"load_share: no share for {gate}, the gate of {register}")
            row = counts[unit_of(register)]
            row[0] += 1
            row[1] += shares[gate] < 0.5
            row[2] += gate != root
    tiles = len(by_tile)
    share = (lambda under: str(under)) if tiles == 1 else (lambda under: f"{under / tiles:.1f}")
    rows = [[unit, str(n // tiles), str(gated // tiles), share(under)] for unit, (n, under, gated) in sorted(counts.items())]
    total = [sum(r[i] for r in counts.values()) for i in range(3)]
    rows.append(["total", str(total[0] // tiles), str(total[2] // tiles), share(total[1])])
    head = ["unit", "registers", "behind an inferred gate", "loading in under half the cycles" + (" (mean of 16 tiles)" if tiles > 1 else "")]
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip()
    with open(sys.argv[4], "w") as f:
        f.write("\n".join([rule, line(head), rule] + [line(r) for r in rows] + [rule]) + "\n")
    root_share = sum(s[root] for s in by_tile.values()) / tiles
    print(f"load_share: {sys.argv[2]} workload, {share(total[1])} of {total[0] // tiles} registers load in under half "
          f"the cycles; the root gate passes the clock in {100 * root_share:.1f}% of them")


if __name__ == "__main__":
    main()
