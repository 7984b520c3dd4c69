#!/usr/bin/env python3
"""Size of a patch copied from the new netlist

Compares the netlist of the frozen layout with the synthesized netlist of the
patched RTL and counts the cells that a copy of the new logic would add: the fan-in of each
new register, and of each register pin whose logic depends on a new register,
copied from the new netlist until it reaches a register, a port, or a net that
the layout already has. Both netlists are simulated on the same random values
of their registers and ports, and a net of the layout counts as had when its
values equal the new net's. A net that depends on a new register, and a net
that is nearly constant in the simulation, is always copied. The simulation
proposes the cuts without proving them, so the count estimates the size of
such a patch and builds none.
"""

import argparse
import collections
import hashlib
import json
import random
import re
import sys



# Liberty: pin directions, functions and cell kinds
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": [], "functions": {}, "clocks": [],
                    "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"].append(pin_name)
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        cell["functions"][pin_name] = function.group(1).strip()
                else:
                    cell["inputs"].append(pin_name)
                    if re.search(r"clock\s*:\s*true", pin_body):
                        cell["clocks"].append(pin_name)
            cells[name] = cell
    return cells


# Flat gate-level Verilog
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = normal_net(net)
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        assigns[normal_net(left)] = normal_net(right)
    return ports, instances, assigns


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    if re.fullmatch(r"1'b[01]", net):
        return "const:" + net[-1]
    return net


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            kind = library.get(cell)
            if kind is None:
                raise SystemExit(f"copied-cones: cell {cell} of {name} is not in the Liberty")
            for pin, net in pins.items():
                if pin in kind["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns.items():
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    def kind(self, instance):
        return self.library[self.instances[instance][0]]

    def is_register(self, instance):
        cell = self.instances[instance][0]
        kind = self.library[cell]
        return kind["sequential"] or kind["clock_gate"] or cell.startswith("RM_")

    def is_buffer(self, instance):
        kind = self.kind(instance)
        return len(kind["inputs"]) == 1 and list(kind["functions"].values()) == [kind["inputs"][0]]

    # Gates in the order in which their inputs are known
    def gate_order(self):
        order = []
        state = {}
        for start in self.instances:
            if self.is_register(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance):
                    continue
                state[instance] = 1
                stack.append((instance, True))
                cell, pins = self.instances[instance]
                for pin in self.kind(instance)["inputs"]:
                    source = self.driver.get(pins.get(pin, ""))
                    while source and source[0] == "assign":
                        source = self.driver.get(source[1])
                    if source and not self.is_register(source[0]) and not state.get(source[0]):
                        stack.append((source[0], False))
        return order

    # Values of every net on random register and port values
    def simulate(self, width, held):
        mask = (1 << width) - 1
        values = {}

        def leaf(key):
            return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(width)

        def value(net):
            if net in values:
                return values[net]
            if net.startswith("const:"):
                return mask if net.endswith("1") else 0
            source = self.driver.get(net)
            if source and source[0] == "assign":
                result = value(source[1])
            elif source and self.is_register(source[0]):
                result = leaf(f"{source[0]}/{source[1]}")
            elif net in held:
                result = mask if held[net] else 0
            elif net in self.ports:
                result = leaf(net)
            else:
                result = leaf("undriven " + net)
            values[net] = result
            return result

        for instance in self.gate_order():
            cell, pins = self.instances[instance]
            kind = self.kind(instance)
            inputs = {pin: value(pins[pin]) for pin in kind["inputs"] if pin in pins}
            for pin in kind["outputs"]:
                if pin in pins:
                    values[pins[pin]] = evaluate(kind["functions"][pin], inputs, mask)
        for net in list(self.driver) + list(self.loads):
            value(net)
        return values


FUNCTIONS = {}


def evaluate(function, inputs, mask):
    if function not in FUNCTIONS:
        expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        FUNCTIONS[function] = eval("lambda v, m: (" + expression + ") & m")
    if function in ("0", "1"):
        return mask if function == "1" else 0
    return FUNCTIONS[function](inputs, mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="netlist of the frozen layout")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at 0 in both, such as scan_en")
    parser.add_argument("--width", type=int, default=8192, help="random patterns")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    layout = Netlist(arguments.layout, library)
    new = Netlist(arguments.new, library)
    print(f"copied-cones: layout {len(layout.instances)} cells, new netlist {len(new.instances)} cells")
    held = {name: 0 for name in arguments.hold}
    layout_values = layout.simulate(arguments.width, held)
    new_values = new.simulate(arguments.width, held)
    print(f"copied-cones: {arguments.width} random patterns simulated on both")

    # Nets of the layout by their values, the root of a buffer tree first
    known = {}
    for net, value in layout_values.items():
        source = layout.driver.get(net)
        if source is None and net not in layout.ports:
            continue
        buffered = source is not None and (source[0] == "assign" or
                                           (not layout.is_register(source[0]) and layout.is_buffer(source[0])))
        if value not in known or (known[value][1] and not buffered):
            known[value] = (net, buffered)
    spread = arguments.width // 64

    # Registers of the new netlist that the layout lacks, and what depends on them
    new_registers = sorted(name for name in new.instances if new.is_register(name) and name not in layout.instances)
    depends = set()
    stack = [net for name in new_registers for pin, net in new.instances[name][1].items()
             if pin in new.kind(name)["outputs"]]
    while stack:
        net = stack.pop()
        if net in depends:
            continue
        depends.add(net)
        for instance, pin in new.loads.get(net, []):
            if instance == "assign":
                stack.append(pin)
            elif not new.is_register(instance):
                cell, pins = new.instances[instance]
                stack.extend(pins[out] for out in new.kind(instance)["outputs"] if out in pins)

    # Register pins and outputs whose logic depends on a new register
    targets = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not new.is_register(name):
            continue
        kind = library[cell]
        for pin in kind["inputs"]:
            if pin not in pins or pin in kind["clocks"]:
                continue
            if name in new_registers or pins[pin] in depends:
                targets.append((name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in depends:
            targets.append(("port", port))

    # Copy each target's fan-in until it meets a net that the layout has
    cells = {}
    order = []

    def take(net):
        value = new_values[net]
        if net.startswith("const:"):
            return net
        if net not in depends and value in known and spread <= bin(value).count("1") <= arguments.width - spread:
            return "layout:" + known[value][0]
        source = new.driver.get(net)
        if source is None and net in layout.ports:
            return "layout:" + net
        if source is None:
            raise SystemExit(f"copied-cones: {net} has no driver and no net of the layout")
        instance, pin = source
        if instance == "assign":
            return take(pin)
        if new.is_register(instance):
            if instance in new_registers:
                return "new:" + net
            raise SystemExit(f"copied-cones: register pin {instance}/{pin} has no net of the layout")
        cell, pins = new.instances[instance]
        kind = library[cell]
        if new.is_buffer(instance):
            return take(pins[kind["inputs"][0]])
        if value in (0, (1 << arguments.width) - 1) and net not in depends and "sg13g2_tie" in cell:
            return "const:" + ("1" if value else "0")
        if instance not in cells:
            cells[instance] = None
            connections = {name: take(pins[name]) for name in kind["inputs"] if name in pins}
            connections.update({name: "new:" + pins[name] for name in kind["outputs"] if name in pins})
            cells[instance] = {"cell": cell, "pins": connections}
            order.append(instance)
        return "new:" + net

    changed = []
    registers = {}
    for target, pin in targets:
        if target == "port":
            changed.append({"port": pin, "net": take(pin)})
            continue
        cell, pins = new.instances[target]
        source = take(pins[pin])
        if target in new_registers:
            registers.setdefault(target, {"cell": cell, "pins": {}})["pins"][pin] = source
        else:
            changed.append({"instance": target, "pin": pin, "net": source,
                            "layout_net": layout.instances[target][1].get(pin)})

    # Clock pins of new registers, from the clock net of the layout that carries their clock
    for name in new_registers:
        cell, pins = new.instances[name]
        kind = library[cell]
        entry = registers.setdefault(name, {"cell": cell, "pins": {}})
        for pin in kind["clocks"]:
            net = pins[pin]
            source = new.driver.get(net)
            while source and source[0] != "assign" and not new.is_register(source[0]) and new.is_buffer(source[0]):
                net = new.instances[source[0]][1][new.kind(source[0])["inputs"][0]]
                source = new.driver.get(net)
            if source and source[0] in layout.instances:
                root = layout.instances[source[0]][1][source[1]]
                entry["pins"][pin] = "clock:" + root
            elif source and source[0] in new_registers:
                entry["pins"][pin] = "clock-new:" + net
            elif net in layout.ports:
                entry["pins"][pin] = "clock:" + net
            else:
                raise SystemExit(f"copied-cones: no clock of the layout for {name}/{pin}")
        for pin in kind["outputs"]:
            if pin in pins:
                entry["pins"][pin] = "new:" + pins[pin]

    patch = {
        "patterns": arguments.width,
        "registers": registers,
        "cells": {name: cells[name] for name in order},
        "changed_pins": changed,
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
        handle.write("\n")

    counts = collections.Counter(cell["cell"] for cell in patch["cells"].values())
    counts.update(register["cell"] for register in registers.values())
    print(f"copied-cones: {len(registers)} new registers and clock gates, {len(patch['cells'])} new gates, "
          f"{len(changed)} changed register pins or outputs")
    for cell, count in sorted(counts.items()):
        print(f"copied-cones:   {cell:28s} {count:5d}")
    for item in changed:
        print(f"copied-cones: changed {item.get('instance', item.get('port'))} {item.get('pin', '')} <- {item['net']}")


if __name__ == "__main__":
    sys.exit(main())
