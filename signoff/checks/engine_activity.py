#!/usr/bin/env python3
"""Activity of the routed top's and tiles' registers and inputs, taken from the RTL dump of the workload.

Usage: engine_activity.py SIM.log ENGINE.vcd SCOPE PERIOD_NS TOP.v TILE.v OUT_DIR
SIM.log holds the bench's FIGURE lines of the load and idle windows, and SCOPE is the top's instance
in the dump. OUT_DIR gets top.txt and tile_0.txt to tile_15.txt, with one line a register or input
port: its name in that netlist, then toggles a clock period and duty under load and in idle.
A register is found in the dump by its name without the synthesis suffix ($_DFF_P_ and the like).
Where synthesis flattened an array, so that its bit names differ from the dump's, the register
gets the mean of that array's bits.
"""

import multiprocessing
import os
import re
import sys

SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
TILES = 16
WORKERS = 4


def windows(log):
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)", open(log).read(), re.M))
    try:
        return [(float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"])) for name in ("load", "idle")]
    except KeyError as missing:
        raise SystemExit(f"FAIL {log}: no FIGURE {missing.args[0]}")


class Signal:
    def __init__(self, name, width):
        self.names, self.width, self.value = [name], width, 0
        self.since = [0.0] * width
        self.toggles = [[0] * width, [0] * width]
        self.high = [[0.0] * width, [0.0] * width]


def read_dump(path, scope_path, spans, wanted):
    signals = {}
    scope = []
    unit = 1.0
    now = 0.0

    def settle(signal, bits, old, time):
        for index, (start, end) in enumerate(spans):
            for bit in bits:
                if (old >> bit) & 1:
                    overlap = min(end, time) - max(start, signal.since[bit])
                    if overlap > 0:
                        signal.high[index][bit] += overlap
                if start <= time < end:
                    signal.toggles[index][bit] += 1
        for bit in bits:
            signal.since[bit] = time

    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = line if "$end" in line else line + next(dump)
                number, name = re.search(r"(\d+)\s*(\w+)", text.replace("$timescale", "")).groups()
                unit = int(number) * SCALE[name]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope[:len(scope_path)] == scope_path:
                width, code, name = int(words[2]), words[3], words[4]
                path_name = ".".join(scope[len(scope_path):] + [name])
                if not wanted(path_name):
                    continue
                if code in signals:
                    signals[code].names.append(path_name)
                else:
                    signals[code] = Signal(path_name, width)
            elif words[0] == "$enddefinitions":
                break
        if not signals:
            raise SystemExit(f"FAIL {path}: nothing wanted under {'.'.join(scope_path)}")

        # Bits are followed only inside the windows. Each window is closed on every bit when the
        # dump passes its end, so that changes between the windows count for neither. The x values
        # that $dumpoff writes fall outside the windows and read as 0.
        inside = False
        closed = [False, False]
        to_zero = str.maketrans("xzXZ", "0000")
        for line in dump:
            head = line[0]
            if head == "#":
                now = int(line[1:]) * unit
                for index, (start, end) in enumerate(spans):
                    if now >= end and not closed[index]:
                        for signal in signals.values():
                            settle(signal, range(signal.width), signal.value, end)
                        closed[index] = True
                if all(closed):
                    break
                inside = any(start <= now < end for start, end in spans)
                continue
            if head == "b":
                bits, code = line[1:].split()
            elif head in "01xzXZ":
                bits, code = head, line[1:].strip()
            else:
                continue
            signal = signals.get(code)
            if signal is None:
                continue
            value = int(bits.translate(to_zero), 2)
            changed = value ^ signal.value
            if changed and inside:
                positions = []
                while changed:
                    low = changed & -changed
                    positions.append(low.bit_length() - 1)
                    changed ^= low
                settle(signal, positions, signal.value, now)
            signal.value = value
        if not all(closed):
            raise SystemExit(f"FAIL {path}: the dump ends before the idle window does")

    bits = {}
    for signal in signals.values():
        for bit in range(signal.width):
            fields = []
            for index, (start, end) in enumerate(spans):
                fields += [signal.toggles[index][bit] * period / (end - start), signal.high[index][bit] / (end - start)]
            for name in signal.names:
                bits[name if signal.width == 1 else f"{name}[{bit}]"] = fields
    return bits


def netlist_names(path):
    netlist = open(path).read()
    # Clock gates that synthesis inferred carry the suffix too (clockgate$_N), but they are no registers:
    # the timer takes their output's activity from their enable, as for the RTL's own gates.
    registers = [name for cell, name in re.findall(r"^\s*(\w+)\s+\\(\S+?\$_\S+)\s", netlist, re.M)
                 if not cell.startswith("ICG")]
    ports = []
    for width, name in re.findall(r"^\s*input\s+(?:\[(\d+):0\]\s+)?(\w+);", netlist, re.M):
        ports += [name] if not width else [f"{name}[{bit}]" for bit in range(int(width) + 1)]
    return registers, ports


def write_activity(path, label, prefix, registers, ports, bits, arrays):
    exact = mean = 0
    missing = []
    with open(path, "w") as out:
        for name in ports + registers:
            rtl = prefix + name.split("$_")[0]
            if rtl in bits:
                fields = bits[rtl]
                exact += 1
            else:
                array = re.sub(r"\[\d+\]$", "", rtl) + "["
                group = arrays.get(array)
                if not group or array == rtl + "[":
                    missing.append(name)
                    continue
                fields = [sum(column) / len(group) for column in zip(*group)]
                mean += 1
            out.write(name + " " + " ".join(f"{value:.6g}" for value in fields) + "\n")
    print(f"engine_activity: {label}: {len(registers)} registers and {len(ports)} input bits; {exact} found by name, "
          f"{mean} by the mean of their array, {len(missing)} not found")
    for name in missing[:10]:
        print(f"FAIL {label}: not in the dump: {name}")
    return not missing and registers


def stems(name):
    """The name and what is left of it as trailing indices are taken off one by one."""
    found = [name]
    while found[-1].endswith("]") and "[" in found[-1]:
        found.append(found[-1][:found[-1].rindex("[")])
    return found


def run(jobs):
    """Reads the dump for some of the netlists and writes their activity files."""
    stem_set = set()
    for label, prefix, registers, ports, path in jobs:
        for name in ports + registers:
            stem_set.update(stems(prefix + name.split("$_")[0]))

    def wanted(name):
        return any(stem in stem_set for stem in stems(name))

    # A worker that exits would leave the pool waiting for its result, so its fault is returned.
    try:
        bits = read_dump(dump_path, scope_path, spans, wanted)
    except (SystemExit, OSError) as fault:
        print(fault if isinstance(fault, SystemExit) else f"FAIL {fault.filename}: {fault.strerror}", flush=True)
        return False
    arrays = {}
    for name, fields in bits.items():
        for stem in stems(name)[1:]:
            arrays.setdefault(stem + "[", []).append(fields)
    good = True
    for label, prefix, registers, ports, path in jobs:
        good &= bool(write_activity(path, label, prefix, registers, ports, bits, arrays))
    sys.stdout.flush()
    return good


def main():
    global spans, period, dump_path, scope_path
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    spans = windows(sys.argv[1])
    dump_path, scope_path, period = sys.argv[2], sys.argv[3].split("."), float(sys.argv[4])
    out_dir = sys.argv[7]

    registers, ports = netlist_names(sys.argv[5])
    registers = [name for name in registers if not name.startswith("u_tile[")]
    jobs = [("top", "", registers, ports, os.path.join(out_dir, "top.txt"))]
    registers, ports = netlist_names(sys.argv[6])
    for tile in range(TILES):
        jobs.append((f"tile {tile}", f"u_tile[{tile}].u_tile.", registers, ports, os.path.join(out_dir, f"tile_{tile}.txt")))

    # The dump is read once by each worker, which follows only the signals of its own netlists.
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run, [jobs[worker::WORKERS] for worker in range(WORKERS)])
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        raise SystemExit(f"FAIL {error.filename}: {error.strerror}")
