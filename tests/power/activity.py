#!/usr/bin/env python3
"""Clock activity of the workload run: rising edges of every gated clock in the
load and idle windows that the bench prints as FIGURE lines.

Fails when a gated clock runs in the idle window, or when none runs under load
(a dump that could not show a gate at work proves nothing).
Usage: activity.py RUN.log RUN.vcd
"""

import re
import sys

SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def windows(log):
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", open(log).read(), re.M))
    return {"load": (float(figures["load_start_ns"]), float(figures["load_end_ns"])),
            "idle": (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))}


def main():
    spans = windows(sys.argv[1])
    clocks = {}
    scope = []
    unit_ns = 1.0
    now = 0.0
    edges = {}
    last = {}
    with open(sys.argv[2]) as dump:
        # header: gated clock outputs and the root clock
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = line if "$end" in line else line + next(dump)
                number, unit = re.search(r"(\d+)\s*(\w+)", text.replace("$timescale", "")).groups()
                unit_ns = int(number) * SCALE[unit]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and (words[4] == "gated_clk" or (words[4] == "clk" and len(scope) == 1)):
                clocks.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0] == "$enddefinitions":
                break

        # value changes of those clocks alone
        for line in dump:
            if line[0] == "#":
                now = int(line[1:]) * unit_ns
                continue
            code = line[1:].strip()
            if line[0] in "01xz" and code in clocks:
                if line[0] == "1" and last.get(code) == "0":
                    for name, (start, end) in spans.items():
                        if start <= now < end:
                            edges[(code, name)] = edges.get((code, name), 0) + 1
                last[code] = line[0]

    failed = False
    print(f"{'clock':60s} {'load':>8s} {'idle':>8s}")
    running = 0
    for code, names in sorted(clocks.items(), key=lambda item: item[1][0]):
        load = edges.get((code, "load"), 0)
        idle = edges.get((code, "idle"), 0)
        print(f"{names[0]:60s} {load:8d} {idle:8d}")
        if names[0].endswith("gated_clk"):
            running += load > 0
            if idle:
                failed = True
    print(f"{running} gated clocks ran under load")
    if running == 0:
        failed = True
    print("IDLE CLOCKS FAIL" if failed else "IDLE CLOCKS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
