#!/usr/bin/env python3
"""Planted fault: ties high, in place, the enable of the first clock gate in a routed netlist whose
gated clock drives an SRAM macro's clock pin.

Usage: open_sram_gate.py NETLIST
"""

import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ENABLE = re.compile(r"(\.ENA\s*\()(\\\S+\s|[^()]*?)(\s*\))")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    path = pathlib.Path(sys.argv[1])
    text = path.read_text()
    instances = [(match, dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3))))
                 for match in INSTANCE.finditer(text)]
    macro_clocks = {pins["clk"] for match, pins in instances if match.group(1).startswith("fakeram") and "clk" in pins}
    if not macro_clocks:
        raise SystemExit(f"open_sram_gate: no SRAM macro (fakeram_*) in {path}")

    for match, pins in instances:
        if match.group(1).startswith("ICG") and pins.get("GCLK") in macro_clocks and "ENA" in pins:
            body = match.group(3)
            opened, count = ENABLE.subn(r"\g<1>1'b1\g<3>", body, count=1)
            if count != 1:
                break
            start, end = match.span(3)
            path.write_text(text[:start] + opened + text[end:])
            print(f"open_sram_gate: enable of {match.group(2).lstrip(chr(92))} ({match.group(1)}) tied high, "
                  f"it clocks {pins['GCLK']}")
            return
    raise SystemExit(f"open_sram_gate: no clock gate drives an SRAM clock pin in {path}")


if __name__ == "__main__":
    main()
