#!/usr/bin/env python3
"""Turn the clock-gate cells of a flat RTLIL module into enables of the registers behind them.

Usage: gates_to_enables.py IN.il OUT.il TOP

A latch clock gate (sg13g2_slgcp_1: GCLK = CLK & the latch of GATE | SCE, open while CLK is
low) gives its registers a rising edge of CLK exactly where GATE | SCE holds at that edge, so
each register clocked by GCLK becomes a register clocked by CLK with that enable. A gate
behind another gate takes both enables. The script stops when a gated clock reaches anything
but a register's clock pin, or a register of a kind it does not know.
"""
import re
import sys

GATE_TYPE = "\\sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def fail(message):
    sys.exit("gates_to_enables: " + message)


source, target, top = sys.argv[1:4]
all_lines = open(source).read().split("\n")
# Work on the top module alone; others, such as the gate's box, stay as they are
starts = [n for n, line in enumerate(all_lines) if line == f"module \\{top}"]
if len(starts) != 1:
    fail(f"module {top} found {len(starts)} times in {source}")
first = starts[0]
last = next(n for n in range(first, len(all_lines)) if all_lines[n] == "end")
before, lines, after = all_lines[:first], all_lines[first:last + 1], all_lines[last + 1:]

# Find the cells: their type, name, line span and connections
cells = []
modules = 0
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"(\s*)cell (\S+) (\S+)$", line)
    if match:
        start = index
        connections = {}
        while not re.match(r"\s*end$", lines[index]):
            connection = re.match(r"\s*connect (\\\S+) (.+)$", lines[index])
            if connection:
                connections[connection.group(1)] = connection.group(2)
            index += 1
        cells.append({"type": match.group(2), "name": match.group(3), "start": start, "end": index,
                      "connections": connections})
    index += 1

gates = {cell["connections"]["\\GCLK"]: cell for cell in cells if cell["type"] == GATE_TYPE}
if not gates:
    fail("no clock gate in the design")

# Other names of a gated clock, joined to it by the module's own connections
for line in lines:
    match = re.match(r"  connect (\S+) (\S+)$", line)
    if match:
        left, right = match.groups()
        for name, other in ((left, right), (right, left)):
            if name in gates and other not in gates:
                if not other.startswith("\\") or "[" in other:
                    fail(f"gated clock {name} is joined to {other}")
                gates[other] = gates[name]
# A wire that bundles gated clocks may stand, as long as no cell reads it
bundles = []
for line in lines:
    if re.match(r"  connect ", line) and any(re.search(re.escape(g) + r"(\s|$|\[)", line) for g in gates):
        match = re.match(r"  connect (\S+) (\S+)$", line)
        if match and match.group(1) in gates and match.group(2) in gates:
            continue
        match = re.match(r"  connect (\\\S+) \{ ([^{}]+) \}$", line)
        if not match or not all(part in gates for part in match.group(2).split()):
            fail(f"a gated clock is joined in '{line.strip()}'")
        bundles.append(match.group(1))

def root(gated_clock):
    """The free clock under a gated one and the enables on the way"""
    enables = []
    while gated_clock in gates:
        gate = gates[gated_clock]
        enables.append((gate["connections"]["\\GATE"], gate["connections"]["\\SCE"]))
        gated_clock = gate["connections"]["\\CLK"]
    return gated_clock, enables


# Every reader of a gated clock must be a register's clock pin or another gate's clock pin
for cell in cells:
    for pin, signal in cell["connections"].items():
        if any(re.search(re.escape(bundle) + r"(\s|$|\[)", signal) for bundle in bundles):
            fail(f"a bundle of gated clocks reaches pin {pin} of {cell['type']} {cell['name']}")
        if signal in gates and not (pin == "\\CLK" and (cell["type"] in ENABLED or cell["type"] == GATE_TYPE)) \
                and not (cell["type"] == GATE_TYPE and pin == "\\GCLK"):
            fail(f"gated clock {signal} reaches pin {pin} of {cell['type']} {cell['name']}")
for cell in cells:
    if cell["type"].startswith("$") and "\\CLK" in cell["connections"] and cell["type"] not in ENABLED \
            and cell["connections"]["\\CLK"] in gates:
        fail(f"register {cell['name']} of kind {cell['type']} behind a gate")

# Rewrite the gated registers, and drop the gates
edits = {}
new_lines = []
count = 0
for cell in cells:
    if cell["type"] in ENABLED and cell["connections"].get("\\CLK") in gates:
        clock, enables = root(cell["connections"]["\\CLK"])
        terms = []
        for gate_input, test_input in enables:
            terms += [gate_input, test_input]
        # The enable is the AND over the gates of GATE | SCE
        wires = []
        previous = None
        for number, (gate_input, test_input) in enumerate(enables):
            either = f"$gate_enable${count}${number}"
            new_lines += [f"  wire {either}",
                          f"  cell $or $gate_or${count}${number}",
                          "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                          "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                          f"    connect \\A {gate_input}", f"    connect \\B {test_input}",
                          f"    connect \\Y {either}", "  end"]
            if previous is None:
                previous = either
            else:
                both = f"$gate_enables${count}${number}"
                new_lines += [f"  wire {both}",
                              f"  cell $and $gate_and${count}${number}",
                              "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                              "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                              f"    connect \\A {previous}", f"    connect \\B {either}",
                              f"    connect \\Y {both}", "  end"]
                previous = both
        edits[cell["start"]] = (ENABLED[cell["type"]], clock, previous)
        count += 1
    elif cell["type"] == GATE_TYPE:
        edits[cell["start"]] = None

output = []
index = 0
while index < len(lines):
    if index in edits:
        cell = next(c for c in cells if c["start"] == index)
        edit = edits[index]
        if edit is None:
            index = cell["end"] + 1
            continue
        kind, clock, enable = edit
        output.append(lines[index].replace(f"cell {cell['type']} ", f"cell {kind} ", 1))
        output.append("    parameter \\EN_POLARITY 1")
        for body in lines[index + 1:cell["end"]]:
            if re.match(r"\s*connect \\CLK ", body):
                body = body[:body.index("connect ")] + "connect \\CLK " + clock
            output.append(body)
        output.append(f"    connect \\EN {enable}")
        output.append(lines[cell["end"]])
        index = cell["end"] + 1
        continue
    if re.match(r"end$", lines[index]):
        output += [line for line in new_lines if not line.startswith("  wire ")]
    output.append(lines[index])
    if index == 0:
        output += [line for line in new_lines if line.startswith("  wire ")]
    index += 1

open(target, "w").write("\n".join(before + output + after))
print(f"gates_to_enables: {len(set(id(g) for g in gates.values()))} clock gates, {count} registers given enables")
