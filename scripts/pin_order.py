#!/usr/bin/env python3
# Pin order of the block

import argparse
import csv
import os
import re
import sys

EDGES = ["west", "east", "north", "south"]
DIRECTION_OF_EDGE = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_order: {def_path} has no PINS section")

    pins = []
    supplies = []
    for entry in section.group(2).split("\n    - "):
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies.append(name)
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if not shape or not place:
            sys.exit(f"pin_order: pin {name} has no placed shape")
        if place.group(3) != "N":
            sys.exit(f"pin_order: pin {name} stands {place.group(3)}, which this script does not turn")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(shape.group(index)) for index in range(2, 6))
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + x0, y + y0, x + x1, y + y1)
        if box[0] == die[0]:
            edge, position = "west", (box[1] + box[3]) / 2
        elif box[2] == die[2]:
            edge, position = "east", (box[1] + box[3]) / 2
        elif box[3] == die[3]:
            edge, position = "north", (box[0] + box[2]) / 2
        elif box[1] == die[1]:
            edge, position = "south", (box[0] + box[2]) / 2
        else:
            sys.exit(f"pin_order: pin {name} touches no edge of the die")
        pins.append({"pin": name, "edge": edge, "layer": layer, "position": position / units})

    declared = int(section.group(1))
    if len(pins) + len(supplies) != declared:
        sys.exit(f"pin_order: read {len(pins) + len(supplies)} pins of the {declared} that the DEF declares")
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["position"])
        for order, pin in enumerate(on_edge, start=1):
            pin["order"] = order
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["order"]))
    return pins, supplies


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_runs(pins):
    """Join runs of ascending bits of one bus, or of two buses in pairs, into one row."""
    rows = []
    index = 0
    while index < len(pins):
        best = 1
        for width in (1, 2):
            buses = [split_name(pin["pin"]) for pin in pins[index:index + width]]
            if len(buses) < width or any(bit is None for _, bit in buses) or len({bus for bus, _ in buses}) < width:
                continue
            if len({bit for _, bit in buses}) != 1:
                continue
            length = 0
            while index + length + width <= len(pins):
                step = length // width
                window = pins[index + length:index + length + width]
                if any(split_name(pin["pin"]) != (bus, buses[0][1] + step) for pin, (bus, _) in zip(window, buses)):
                    break
                if any(pin["layer"] != pins[index]["layer"] for pin in window):
                    break
                length += width
            if length >= 2 * width and length > best:
                best = length
        rows.append(pins[index:index + best])
        index += best
    return rows


def describe(run):
    if len(run) == 1:
        return f"``{run[0]['pin']}``"
    buses = []
    for pin in run:
        bus, _ = split_name(pin["pin"])
        if bus not in buses:
            buses.append(bus)
    parts = []
    for bus in buses:
        bits = [split_name(pin["pin"])[1] for pin in run if split_name(pin["pin"])[0] == bus]
        parts.append(f"``{bus}[{bits[0]}]`` to ``{bus}[{bits[-1]}]``")
    text = " and ".join(parts)
    return text + (", in pairs" if len(buses) == 2 else "")


def write_rst(pins, path):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 10 44 10 26",
        "",
        "   * - Edge",
        "     - Order",
        "     - Pins",
        "     - Layer",
        "     - Position (um)",
    ]
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            lines += [f"   * - {edge.capitalize()}", "     -", "     - none", "     -", "     -"]
            continue
        for run in group_runs(on_edge):
            first, last = run[0], run[-1]
            order = str(first["order"]) if len(run) == 1 else f"{first['order']} to {last['order']}"
            position = f"{first['position']:,.2f}" if len(run) == 1 else f"{first['position']:,.2f} to {last['position']:,.2f}"
            lines += [f"   * - {edge.capitalize()}", f"     - {order}", f"     - {describe(run)}", f"     - {first['layer']}",
                      f"     - {position}"]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--rst", help="also write a reStructuredText table, buses grouped by range")
    arguments = parser.parse_args()

    print(f"pin_order: reading {arguments.def_file}")
    pins, supplies = read_pins(arguments.def_file)
    with open(arguments.csv_file, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_order.py from {os.path.basename(arguments.def_file)}. Do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "edge", "layer", "position_um", "order"])
        for pin in pins:
            writer.writerow([pin["pin"], pin["edge"], pin["layer"], f"{pin['position']:.3f}", pin["order"]])
    for edge in EDGES:
        count = sum(1 for pin in pins if pin["edge"] == edge)
        print(f"pin_order: {count} signal pins on the {edge} edge, ordered {DIRECTION_OF_EDGE[edge]}")
    if supplies:
        print(f"pin_order: supply pins {', '.join(supplies)} left out, since they are straps over the block")
    print(f"pin_order: wrote {arguments.csv_file}")
    if arguments.rst:
        write_rst(pins, arguments.rst)
        print(f"pin_order: wrote {arguments.rst}")


main()
