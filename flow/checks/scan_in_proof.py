#!/usr/bin/env python3
"""Proof on the tile's netlist that scan_in is read only by SI pins of scan flops, whose SE follows scan_en."""

import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def pin_directions(lef_files):
    """Direction of every pin of every cell, from the cell LEFs."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path):
    """Ports and instances of the netlist's one module: ports by direction, and (cell, name, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": set(), "output": set()}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[direction].update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports[direction].add(name)
    instances = []
    pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((cell, name, pins))
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("scan_in_proof: the netlist has assign statements, which this proof does not follow")
    return ports, instances


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: scan_in_proof.py NETLIST CELL_LEF...")
    directions = pin_directions(sys.argv[2:])
    ports, instances = read_netlist(sys.argv[1])

    loads = defaultdict(list)
    drivers = {}
    for cell, name, pins in instances:
        if cell not in directions:
            raise SystemExit(f"scan_in_proof: no LEF for cell {cell} ({name})")
        for pin, net in pins.items():
            if not net:
                continue
            if directions[cell].get(pin) == "output":
                drivers[net] = (cell, name, pins)
            else:
                loads[net].append((cell, name, pin, pins))

    def is_scan_flop(cell):
        return "SI" in directions[cell] and "SE" in directions[cell] and "CLK" in directions[cell] \
            and not cell.startswith("ICG")

    faults = []

    # scan_in[k]: forward through buffers and inverters, to SI pins of scan flops only
    scan_inputs = sorted(port for port in ports["input"] if port.startswith("scan_in["))
    if not scan_inputs:
        faults.append("no scan_in ports")
    for port in scan_inputs:
        reached = 0
        stages = 0
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports["output"]:
                faults.append(f"{port} reaches the output {net}")
            for cell, name, pin, pins in loads[net]:
                if BUFFER.match(cell) or INVERTER.match(cell):
                    stages += 1
                    nets.extend(net_out for pin_out, net_out in pins.items()
                                if directions[cell].get(pin_out) == "output")
                elif is_scan_flop(cell) and pin == "SI":
                    reached += 1
                else:
                    faults.append(f"{port} reaches {name}/{pin} ({cell})")
        if not reached:
            faults.append(f"{port} reaches no SI pin")
        print(f"{port}: {reached} SI pins through {stages} buffers and inverters")

    # SE of every scan flop: backward to scan_en through buffers and an even number of inverters,
    # since repair builds the enable tree partly from inverter pairs
    flops = [(cell, name, pins) for cell, name, pins in instances if is_scan_flop(cell)]
    deepest = 0
    for cell, name, pins in flops:
        net = pins.get("SE", "")
        depth = 0
        inversions = 0
        while net != "scan_en":
            driver = drivers.get(net)
            if driver is None or not (BUFFER.match(driver[0]) or INVERTER.match(driver[0])) or depth > 64:
                source = f"{driver[1]} ({driver[0]})" if driver else (net or "nothing")
                faults.append(f"{name}/SE is driven by {source}, not by scan_en through buffers")
                break
            inversions += bool(INVERTER.match(driver[0]))
            net = driver[2].get("A", "")
            depth += 1
        else:
            if inversions % 2:
                faults.append(f"{name}/SE is scan_en inverted")
        deepest = max(deepest, depth)
    print(f"scan_en: SE of {len(flops)} scan flops checked, at most {deepest} stages from scan_en")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan_in_proof: {len(faults)} faults")
        return 1
    print("scan_in_proof: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
