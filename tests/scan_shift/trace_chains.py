#!/usr/bin/env python3
"""Traces each scan chain of a placed netlist from scan_out[k] back to scan_in[k].

Prints one line a chain, "k length inversions", and fails when a chain does not
reach its own scan input or leaves a scan flop of the netlist off every chain.
"""

import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")


def read_cells(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        cells.append((match.group(1), match.group(2), pins))
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return cells, assigns


def main():
    netlist, chains = sys.argv[1], int(sys.argv[2])
    cells, assigns = read_cells(netlist)
    driver = {}
    for cell, name, pins in cells:
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (cell, name, pins)
    flops = sum(1 for cell, _, _ in cells if SCAN_FLOP.match(cell))

    on_chain = 0
    failed = False
    for k in range(chains):
        net = assigns.get(f"scan_out[{k}]", f"scan_out[{k}]")
        length = 0
        inversions = 0
        while net != f"scan_in[{k}]":
            net = assigns.get(net, net)
            if net == f"scan_in[{k}]":
                break
            if net not in driver:
                print(f"chain {k}: net {net} after {length} flops has no cell driver", file=sys.stderr)
                failed = True
                break
            cell, name, pins = driver[net]
            if SCAN_FLOP.match(cell):
                length += 1
                inversions += 1
                net = pins["SI"]
            elif PASS_CELLS.match(cell):
                inversions += cell.startswith("INV")
                net = pins["A"]
            else:
                print(f"chain {k}: {name} ({cell}) after {length} flops is not a buffer or scan flop", file=sys.stderr)
                failed = True
                break
        on_chain += length
        print(k, length, inversions % 2)
    if on_chain != flops:
        print(f"{flops} scan flops in the netlist, {on_chain} on the chains", file=sys.stderr)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
