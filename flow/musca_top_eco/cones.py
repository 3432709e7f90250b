#!/usr/bin/env python3
"""Finds what a functional change needs in the routed top.

Compares the release's synthesized netlist with the patched RTL's, endpoint by
endpoint (register, clock gate and macro inputs), by simulating both with the
same random values on every register, macro and port that the cones start
from. Synthesis maps and sizes the whole design anew, so cones are compared by
function, not by structure. Writes a Tcl plan for the ECO stage: the endpoints
to rewire, the new registers with the registers whose clock they share, and
the patched netlist's cone cells with their connections. The ECO's netlist is
then proved equal to the patched RTL by sign-off.

Usage: cones.py OLD.v NEW.v ROUTED.v PLAN.tcl LIBERTY_DIR LEF...
"""

import glob
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|musca_tile)")


VECTOR_BITS = 4096
MASK = (1 << VECTOR_BITS) - 1

# Each value is eight chunks of 512 random bits at densities 1/2, 1/2, 1/4, 3/4, 1/16, 15/16, 1/64 and
# 63/64, so that wide AND and OR terms (a busy flag of thirteen inputs, an address decode) also see
# both values.
CHUNK_BITS = VECTOR_BITS // 8
DENSITIES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (6, "and"), (6, "or")]


def random_value():
    value = 0
    for index, (words, kind) in enumerate(DENSITIES):
        chunk = random.getrandbits(CHUNK_BITS)
        for _ in range(words - 1):
            other = random.getrandbits(CHUNK_BITS)
            chunk = chunk & other if kind == "and" else chunk | other
        value |= chunk << (index * CHUNK_BITS)
    return value


def read_functions(folder):
    functions = {}
    for path in glob.glob(folder + "/asap7sc7p5t_*_SS_nldm_*.lib*"):
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell, body in re.findall(r"\n\s*cell \((\S+)\) \{(.*?)(?=\n\s*cell \(|\Z)", text, re.S):
            for pin, function in re.findall(r"pin \((\w+)\) \{[^{}]*?function : \"([^\"]+)\"", body, re.S):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, cell + "." + pin, "eval")
    return functions


def read_directions(lefs):
    outputs = {}
    for lef in lefs:
        text = open(lef).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = re.findall(r"PIN (\S+)(.*?)END \1", body, re.S)
            outputs[macro] = {pin for pin, pin_body in pins if re.search(r"DIRECTION OUTPUT", pin_body)}
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$\[\].]+)\s+\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)", pins):
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in expression.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections["%s[%d]" % (pin, index)] = net
            else:
                connections[pin] = expression.lstrip("\\")
        cells[name] = (master, connections)
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)", body, re.M))
    return cells, ports


class Netlist:
    def __init__(self, path, outputs):
        self.cells, self.ports = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.supports = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def value(self, net, leaves, functions):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.is_sequential(driver[0]):
                key = current if driver is None else driver[0] + ":" + driver[1]
                if key not in leaves:
                    leaves[key] = random_value()
                self.memo[current] = leaves[key]
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.cells[name]
            inputs = {p: n for p, n in connections.items() if p not in self.outputs[master]}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(functions[(master, pin)], {}, environment) & MASK
            stack.pop()
        return self.memo[net]

    def support(self, net):
        """The registers, macros and ports that a net's cone starts from."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.is_sequential(driver[0]):
                self.supports[current] = frozenset([current if driver is None else driver[0] + ":" + driver[1]])
                stack.pop()
                continue
            master, connections = self.cells[driver[0]]
            inputs = [n for p, n in connections.items() if p not in self.outputs[master]]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def endpoints(self):
        points = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, net in connections.items():
                if pin not in self.outputs[master]:
                    points[(name, pin)] = net
        return points

    def cone(self, net, cells, kept):
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None or self.is_sequential(driver[0]) or driver[0] in cells:
                continue
            if (self.memo.get(current), self.support(current)) in kept:
                continue
            cells.add(driver[0])
            master, connections = self.cells[driver[0]]
            stack.extend(n for p, n in connections.items() if p not in self.outputs[master])


def tcl(words):
    return "{" + "} {".join(words) + "}"


def main():
    old_path, new_path, routed_path, plan_path, liberty_dir = sys.argv[1:6]
    outputs = read_directions(sys.argv[6:])
    routed_nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?\\?(\S+)\s*;", open(routed_path).read(), re.M))
    functions = read_functions(liberty_dir)
    random.seed(1)
    leaves = {}
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)

    removed = sorted(name for name in set(old.cells) - set(new.cells) if old.is_sequential(name))
    if removed:
        sys.exit("cones: the patched netlist lacks " + " ".join(removed[:10]))
    new_registers = sorted(name for name in set(new.cells) - set(old.cells) if new.is_sequential(name))
    old_points = old.endpoints()
    # An endpoint changes where its values differ, or where its cone now starts from a new register:
    # random values can miss a new term in a wide OR, such as a unit's busy flag.
    new_outputs = {name + ":" + pin for name in new_registers for pin in outputs[new.cells[name][0]]}
    changed = []
    for (name, pin), net in sorted(new.endpoints().items()):
        if name in new_registers:
            continue
        if (new.value(net, leaves, functions) != old.value(old_points[(name, pin)], leaves, functions)
                or new.support(net) & new_outputs):
            changed.append((name, pin, net))

    # Logic that the release already has is reused: a net of the patched netlist whose values equal
    # those of a release net, outside the cones being replaced, is taken from the routed top.
    replaced = {old_points[(name, pin)] for name, pin, net in changed}
    kept = {}
    for name, (master, connections) in sorted(old.cells.items()):
        if old.is_sequential(name):
            continue
        for pin, net in connections.items():
            if pin in outputs[master] and net not in replaced and net in routed_nets:
                value = old.value(net, leaves, functions)
                if value not in (0, MASK):
                    kept.setdefault((value, old.support(net)), net)
    for name, pin, net in changed:
        new.value(net, leaves, functions)
    for name in new_registers:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if pin not in outputs[master]:
                new.value(net, leaves, functions)

    cone_cells = set()
    for name, pin, net in changed:
        new.cone(net, cone_cells, kept)
    for name in new_registers:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if pin not in outputs[master] and pin != "CLK":
                new.cone(net, cone_cells, kept)

    def reference(net):
        driver = new.driver.get(net)
        if driver is None:
            return "port " + net
        name, pin = driver
        if not new.is_sequential(name) and (new.memo.get(net), new.support(net)) in kept:
            return "net " + kept[(new.memo[net], new.support(net))]
        if name in cone_cells:
            return "new eco_net_" + str(net_index[net])
        return "pin " + name + " " + pin

    net_index = {}
    for name in sorted(cone_cells):
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if pin in outputs[master]:
                net_index[net] = len(net_index)

    with open(plan_path, "w") as plan:
        plan.write("# generated by flow/musca_top_eco/cones.py from %s and %s; do not edit\n" % (old_path, new_path))
        plan.write("set eco_changed {\n")
        for name, pin, net in changed:
            plan.write("    {%s %s {%s}}\n" % (tcl([name]), pin, reference(net)))
        plan.write("}\nset eco_registers {\n")
        for name in new_registers:
            master, connections = new.cells[name]
            siblings = sorted(other for other in old.cells if other in new.cells and old.cells[other][0].startswith("DFF")
                              and new.cells[other][1].get("CLK") == connections["CLK"])
            if not siblings:
                sys.exit("cones: no register of the release shares the clock of " + name)
            pins = " ".join("{%s {%s}}" % (pin, reference(net)) for pin, net in sorted(connections.items())
                            if pin not in outputs[master] and pin != "CLK")
            plan.write("    {%s %s {%s} {%s}}\n" % (tcl([name]), master, tcl(siblings), pins))
        plan.write("}\nset eco_cells {\n")
        for name in sorted(cone_cells, key=lambda n: (new.cells[n][0], n)):
            master, connections = new.cells[name]
            pins = " ".join("{%s {%s}}" % (pin, "new eco_net_%d" % net_index[net] if pin in outputs[master] else reference(net))
                            for pin, net in sorted(connections.items()))
            plan.write("    {%s %s {%s}}\n" % (tcl([name]), master, pins))
        plan.write("}\n")
    print("cones: %d endpoints changed, %d new registers, %d cone cells" % (len(changed), len(new_registers), len(cone_cells)))
    for name, pin, net in changed:
        print("cones: changed %s %s" % (name, pin))


if __name__ == "__main__":
    main()
