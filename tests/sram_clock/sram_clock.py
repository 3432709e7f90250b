#!/usr/bin/env python3
"""SRAM clock pulses against chip-enable-high cycles in the workload's load window."""

import re
import sys

MACRO_MASTER = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"FAIL sram clock: {message}")
    sys.exit(1)


def module_text(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {top} in {path}")
    return match.group(1)


def net_text(value):
    value = value.strip()
    return value + " " if value.startswith("\\") else value


def bind(netlist, top, macro_list, bind_file):
    macros = []
    for master, name, pins in INSTANCE.findall(module_text(netlist, top)):
        if not MACRO_MASTER.match(master):
            continue
        connections = dict(PIN.findall(pins))
        for pin in ("clk", "ce_in"):
            if not connections.get(pin, "").strip():
                fail(f"{name} ({master}) has no net on {pin}")
        macros.append((name.lstrip("\\"), master, net_text(connections["clk"]), net_text(connections["ce_in"])))
    if not macros:
        fail(f"no SRAM macro (fakeram_*) in {netlist}")

    with open(macro_list, "w") as out:
        for index, (name, master, _, _) in enumerate(macros):
            out.write(f"{index} {name} {master}\n")
    clocks = ", ".join(clock for _, _, clock, _ in reversed(macros))
    enables = ", ".join(enable for _, _, _, enable in reversed(macros))
    with open(bind_file, "w") as out:
        out.write(f"bind {top} musca_sram_clock_probe #(.MACROS({len(macros)})) u_sram_clock_probe (\n"
                  f"  .clk(clk),\n  .macro_clk({{{clocks}}}),\n  .macro_ce({{{enables}}})\n);\n")
    print(f"sram_clock: {len(macros)} macros: " + " ".join(name for name, _, _, _ in macros))


def summary(sim_log, cycle_log, macro_list, period):
    try:
        log = open(sim_log).read()
    except OSError:
        fail(f"no simulation log {sim_log}")
    if not re.search(r"^BENCH PASS", log, re.M):
        print("\n".join(log.splitlines()[-10:]))
        fail("the workload did not print BENCH PASS")
    window = dict((key, float(value)) for key, value in re.findall(r"^FIGURE (load_start_ns|load_end_ns) ([0-9.]+)$", log, re.M))
    if len(window) != 2:
        fail("the workload printed no load window")
    start, end = window["load_start_ns"], window["load_end_ns"]

    macros = [line.split() for line in open(macro_list) if line.strip()]
    names = [name for _, name, _ in macros]

    # The window's figures are clk rising-edge times rounded to 0.1 ns, so the window is the run of
    # edges from the one printed as its start up to, not including, the one printed as its end.
    cycles = 0
    ce_high = [0] * len(names)
    pulses = [0] * len(names)
    wrong = [0] * len(names)
    unknown = [0] * len(names)
    edges = []
    try:
        lines = open(cycle_log).read().splitlines()
    except OSError:
        fail(f"no cycle log {cycle_log}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != len(names) + 1:
            fail(f"{cycle_log} line {number} has {len(fields) - 1} macros, expected {len(names)}")
        edge = float(fields[0])
        edges.append(edge)
        if not start - period / 2 <= edge < end - period / 2:
            continue
        cycles += 1
        for index, field in enumerate(fields[1:]):
            enable, count, bad = field.split("/")
            count, bad = int(count), int(bad)
            pulses[index] += count
            if enable == "x" or bad:
                unknown[index] += 1
                continue
            ce_high[index] += enable == "1"
            wrong[index] += count != (enable == "1")
    inside = [edge for edge in edges if start - period / 2 <= edge < end - period / 2]
    if not inside or abs(inside[0] - start) > 0.05 + 1e-6 or not any(abs(edge - end) <= 0.05 + 1e-6 for edge in edges):
        fail(f"the cycle log has no clk edges at the load window {start} to {end} ns")

    width = max(len(name) for name in names)
    print(f"load window {start} to {end} ns, {cycles} clk cycles")
    print(f"{'macro':<{width}}  {'cycles':>7}  {'ce high':>7}  {'share':>7}  {'pulses':>7}  {'share':>7}  {'mismatch':>8}")
    for index, name in enumerate(names):
        print(f"{name:<{width}}  {cycles:>7}  {ce_high[index]:>7}  {ce_high[index] / cycles:>7.4f}  "
              f"{pulses[index]:>7}  {pulses[index] / cycles:>7.4f}  {wrong[index]:>8}")
    for index, name in enumerate(names):
        print(f"FIGURE sram_ce_share {name} {ce_high[index] / cycles:.6f}")
        print(f"FIGURE sram_clock_pulses {name} {pulses[index]}")

    # A macro must get exactly one pulse in each cycle whose clk edge saw its chip enable high and
    # none in any other, with no tolerance: the gate's latch passes exactly the edges at which it
    # holds ce, and the window starts and ends on clk edges, so no cycle is cut.
    failed = False
    for index, name in enumerate(names):
        if unknown[index]:
            print(f"FAIL sram clock: {name} has an unknown chip enable or clock in {unknown[index]} cycles")
            failed = True
        elif wrong[index] or pulses[index] != ce_high[index]:
            print(f"FAIL sram clock: {name} got {pulses[index]} clock pulses for {ce_high[index]} ce-high cycles "
                  f"of {cycles}, {wrong[index]} cycles mismatched")
            failed = True
    if failed:
        sys.exit(1)
    print("sram_clock: pass")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "bind":
        bind(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "summary":
        summary(*sys.argv[2:5], float(sys.argv[5]))
    else:
        sys.exit("usage: sram_clock.py bind NETLIST TOP MACRO_LIST BIND_SV | summary SIM_LOG CYCLE_LOG MACRO_LIST PERIOD_NS")
