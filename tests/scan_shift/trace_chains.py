#!/usr/bin/env python3
"""Scan chain lengths and polarity, traced through the netlists of a hierarchy."""

import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
CELL_OUTPUTS = ("Y", "QN", "Q")


def split_bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [bit.strip() for bit in value[1:-1].split(",")][::-1]
    return [value]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for body in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
            name, text_of_module = body.group(1), body.group(2)
            ports = {}
            for direction, msb, port in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text_of_module, re.M):
                ports[port] = (direction, int(msb) + 1 if msb else 1)
            cells = []
            for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text_of_module, re.M | re.S):
                if match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                pins = dict(re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)))
                cells.append((match.group(1), match.group(2), pins))
            assigns = dict((left.strip(), right.strip())
                           for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text_of_module))
            modules[name] = (ports, cells, assigns)
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.paths = {}

    def driver_map(self, module):
        if module in self.drivers:
            return self.drivers[module]
        _, cells, _ = self.modules[module]
        driver = {}
        for cell, name, pins in cells:
            if cell in self.modules:
                ports = self.modules[cell][0]
                for pin, value in pins.items():
                    if ports.get(pin, ("input",))[0] == "output":
                        for bit, net in enumerate(split_bits(value)):
                            driver[net] = (cell, name, pins, f"{pin}[{bit}]")
            else:
                for pin in CELL_OUTPUTS:
                    if pin in pins:
                        driver[pins[pin]] = (cell, name, pins, pin)
        self.drivers[module] = driver
        return driver

    def flop_count(self, module):
        count = 0
        for cell, _, _ in self.modules[module][1]:
            if cell in self.modules:
                count += self.flop_count(cell)
            elif SCAN_FLOP.match(cell):
                count += 1
        return count

    def trace(self, module, output):
        """Walks back from one output bit to a scan_in bit: (scan_in bit, flops, inversions) or an error string."""
        key = (module, output)
        if key in self.paths:
            return self.paths[key]
        _, _, assigns = self.modules[module]
        driver = self.driver_map(module)
        start = re.compile(r"^scan_in\[(\d+)\]$")
        net = output
        length = 0
        inversions = 0
        result = None
        while result is None:
            net = assigns.get(net, net)
            if start.match(net):
                result = (int(start.match(net).group(1)), length, inversions)
                break
            if net not in driver:
                result = f"{module}: net {net} after {length} flops has no cell driver"
                break
            cell, name, pins, pin = driver[net]
            if cell in self.modules:
                inner = self.trace(cell, pin)
                if isinstance(inner, str):
                    result = f"{module}: {name} ({cell}) {inner}"
                    break
                bit, inner_length, inner_inversions = inner
                length += inner_length
                inversions += inner_inversions
                inputs = split_bits(pins.get("scan_in", ""))
                if bit >= len(inputs):
                    result = f"{module}: {name} ({cell}) has no connection on scan_in[{bit}]"
                    break
                net = inputs[bit]
            elif SCAN_FLOP.match(cell):
                length += 1
                inversions += 1
                net = pins["SI"]
            elif PASS_CELLS.match(cell):
                inversions += cell.startswith("INV")
                net = pins["A"]
            else:
                result = f"{module}: {name} ({cell}) after {length} flops is not a buffer or scan flop"
        self.paths[key] = result
        return result


def main():
    netlists, top, chains = sys.argv[1].split(), sys.argv[2], int(sys.argv[3])
    modules = read_modules(netlists)
    if top not in modules:
        sys.exit(f"no module {top} in {' '.join(netlists)}")
    tracer = Tracer(modules)

    on_chain = 0
    failed = False
    for k in range(chains):
        result = tracer.trace(top, f"scan_out[{k}]")
        if isinstance(result, str):
            print(f"chain {k}: {result}", file=sys.stderr)
            failed = True
            print(k, 0, 0)
            continue
        bit, length, inversions = result
        if bit != k:
            print(f"chain {k}: reaches scan_in[{bit}]", file=sys.stderr)
            failed = True
        on_chain += length
        print(k, length, inversions % 2)

    flops = tracer.flop_count(top)
    if on_chain != flops:
        print(f"{flops} scan flops in the netlist, {on_chain} on the chains", file=sys.stderr)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
