#!/usr/bin/env python3
"""Writes probes.svh for musca_tile_reset_tb: one $display of each kept register of synthesis's record.

Usage: probes.py REGISTERS.tsv rtl OUT.svh
       probes.py REGISTERS.tsv netlist OUT.svh [NETLIST]

rtl reads each register by its source name (dut.u_acc.park[0][26]); netlist by its cell's output pin
as the record names it (dut.\\u_acc.park[0][26]$_DFFE_PP_ .QN), or, with NETLIST, by the cell of
that netlist whose name is the source's with synthesis's suffix ($_DFF_P_ and the like), for a
netlist of another build. Each line prints the source name and whether the value is known.
"""
import re
import sys


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[2] not in ("rtl", "netlist") or (len(sys.argv) == 5 and sys.argv[2] != "netlist"):
        raise SystemExit(__doc__)
    cells = {}
    if len(sys.argv) == 5:
        text = open(sys.argv[4]).read()
        for name, pins in re.findall(r"^\s*\w+\s+\\(\S+?\$_\w+)\s+\((.*?)\);", text, re.M | re.S):
            if ".CLK(" in pins:
                cells[name.split("$_")[0]] = (name, "QN" if ".QN(" in pins else "Q")
        if not cells:
            raise SystemExit(f"probes: no register cells in {sys.argv[4]}")
    lines = []
    for line in open(sys.argv[1]):
        if line.startswith("#"):
            continue
        source, fate, instance, pin = line.rstrip("\n").split("\t")[:4]
        if fate != "kept":
            continue
        if sys.argv[2] == "rtl":
            path = "dut." + source.replace("/", ".")
        elif cells:
            key = source.replace("/", ".")
            if key not in cells:
                raise SystemExit(f"probes: no cell for {source} in {sys.argv[4]}")
            path = f"dut.\\{cells[key][0]} .{cells[key][1]}"
        else:
            path = f"dut.\\{instance} .{pin}"
        lines.append(f'$display("REG %s %0d", "{source}", !$isunknown({path}));')
    if not lines:
        raise SystemExit("probes: no kept register in the record")
    with open(sys.argv[3], "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
