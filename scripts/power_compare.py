#!/usr/bin/env python3
# Power of two layouts by unit and kind

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_by_unit import (CLOCK_ROW, PHYSICAL_ROW, REPAIR_ROW, SPARE_NAME, SPARE_ROW, SRAM_ROW, InputError,  # noqa: E402
                           attribute_inserted, plain, read_activity, read_def, read_lef, trace_clocks,
                           unit_of_name)

# Supply of the typical corner, at which the sign-off command reports power
SUPPLY_V = 1.20
KINDS = ["clock buffers", "clock gates", "flops", "logic", "inserted", "ports", "macros", "spares", "physical"]
UNITS = ["lane", "u_spectrum", "u_phase", "u_capture", "u_control", "u_cfg_bridge", "u_ingress",
         "u_core_reset", "u_cfg_reset", "top", CLOCK_ROW, REPAIR_ROW, SRAM_ROW, SPARE_ROW, PHYSICAL_ROW]


def read_power(path):
    if not os.path.isfile(path):
        raise InputError(f"instance power file not found: {path}")
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                power[row[0]] = {"cell": row[1], "internal": float(row[2]) * 1e3, "switching": float(row[3]) * 1e3,
                                 "leakage": float(row[4]) * 1e3, "total": float(row[5]) * 1e3}
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line")
    return power


# Read the total and the coupling capacitance of every net from the SPEF
def read_spef(path):
    if not os.path.isfile(path):
        raise InputError(f"SPEF not found: {path}")
    names = {}
    capacitance = {}
    coupling = defaultdict(float)
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                _, key, value = line.split()
                net = names.get(key, plain(key))
                capacitance[net] = float(value) * scale
            elif line.startswith("*") and line[1:2].isalpha():
                section = line.split()[0]
            elif section == "*NAME_MAP" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif section == "*CAP":
                words = line.split()
                if len(words) == 4:
                    coupling[net] += float(words[3]) * scale
    if scale is None or not capacitance:
        raise InputError(f"{path}: no C_UNIT or no D_NET")
    return capacitance, coupling


# Sum the routed length of every net, by layer, from the DEF
def read_lengths(path):
    lengths = defaultdict(lambda: defaultdict(float))
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text == "END NETS":
                break
            if text.startswith("- "):
                net = plain(text.split()[1])
                continue
            words = text.split()
            if len(words) < 2 or words[0] not in ("+", "NEW"):
                continue
            layer = words[2] if words[:2] == ["+", "ROUTED"] else words[1]
            body = text.split("RECT")[0]
            x = y = None
            for match in point.finditer(body):
                new_x = x if match.group(1) == "*" else int(match.group(1))
                new_y = y if match.group(2) == "*" else int(match.group(2))
                if x is not None:
                    lengths[net][layer] += (abs(new_x - x) + abs(new_y - y)) / 1000.0
                x, y = new_x, new_y
    return lengths


def kind_of(instance, master, cells, clock_cells, named):
    kind = cells[master]["kind"]
    if kind == "macro":
        return "macros"
    if SPARE_NAME.match(instance):
        return "spares"
    if kind == "physical":
        return "physical"
    if kind == "clock_gate":
        return "clock gates"
    if instance in clock_cells:
        return "clock buffers"
    if kind == "flop":
        return "flops"
    return "logic" if named else "inserted"


# Attribute every cell, and the net that it drives, to a unit and a kind
def analyse(name, run_dir, def_file, lefs):
    print(f"power_compare: {name}: reading {run_dir} and {def_file}", flush=True)
    power = read_power(os.path.join(run_dir, "power", "instances.tsv"))
    rates = read_activity(os.path.join(run_dir, "activity", "activity.tcl"))
    capacitance, coupling = read_spef(os.path.join(run_dir, "parasitics", "typ_1p20V_25C.spef"))
    report = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report):
        raise InputError(f"sign-off report not found: {report}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError(f"{report}: no figure power_mw")
    cells = read_lef(lefs)
    components, nets = read_def(def_file, cells)
    lengths = read_lengths(def_file)
    if set(components) != set(power):
        raise InputError(f"{name}: the power table and {def_file} hold different instances")
    print(f"power_compare: {name}: {len(components)} cells, {len(nets)} nets, "
          f"{len(capacitance)} nets in the SPEF", flush=True)

    # Name units as the power split by unit does
    sinks, driver, pin_net = trace_clocks(components, nets, cells)
    clock_cells = set()
    for root, gates, chain in sinks.values():
        clock_cells.update(chain)
    unit_of = {}
    for instance in components:
        unit = unit_of_name(instance)
        if unit:
            unit_of[instance] = unit
    named = set(unit_of)
    clocked_units = defaultdict(set)
    for sink, (root, gates, chain) in sinks.items():
        for cell in chain:
            clocked_units[cell].add(unit_of_name(sink))
    for instance in clock_cells:
        if instance not in unit_of:
            units = clocked_units[instance]
            unit_of[instance] = units.pop() if len(units) == 1 else CLOCK_ROW
    traced = {instance: unit for instance, unit in unit_of.items() if unit != CLOCK_ROW}
    row_of = dict(unit_of)
    for instance, row in attribute_inserted(components, nets, cells, driver, pin_net, traced).items():
        row_of.setdefault(instance, row)

    # Sum power, capacitance and length of the driven nets by unit and kind
    table = defaultdict(lambda: defaultdict(float))
    for instance, master in components.items():
        kind = kind_of(instance, master, cells, clock_cells, instance in named)
        row = {"macros": SRAM_ROW, "spares": SPARE_ROW, "physical": PHYSICAL_ROW}.get(kind) or row_of[instance]
        entry = table[(row, kind)]
        entry["cells"] += 1
        for part in ("internal", "switching", "total"):
            entry[part] += power[instance][part]
        for pin in cells[master]["outputs"]:
            net = pin_net.get((instance, pin))
            if net is None or net not in capacitance:
                continue
            rate = rates.get(f"{instance}.{pin}", 0.0)
            entry["nets"] += 1
            entry["wire_pf"] += capacitance[net]
            entry["coupling_pf"] += coupling[net]
            entry["wire_mw"] += 0.5 * capacitance[net] * 1e-12 * SUPPLY_V ** 2 * rate * 1e3
            entry["length_um"] += sum(lengths[net].values())

    # Nets driven by ports
    for net, (instance, pin) in driver.items():
        if instance != "PIN" or net not in capacitance:
            continue
        entry = table[("top", "ports")]
        entry["nets"] += 1
        entry["wire_pf"] += capacitance[net]
        entry["coupling_pf"] += coupling[net]
        entry["wire_mw"] += 0.5 * capacitance[net] * 1e-12 * SUPPLY_V ** 2 * rates.get(pin, 0.0) * 1e3
        entry["length_um"] += sum(lengths[net].values())

    # Sum the tree of each clock port by level, gates included, with the sinks of the last level
    levels = defaultdict(lambda: defaultdict(float))
    seen = set()
    for sink, (root, gates, chain) in sinks.items():
        for depth, cell in enumerate(chain, 1):
            level = levels[(root, depth, "band" if row_of[cell] in ("lane", "u_ingress") else "rest")]
            if cell == chain[-1]:
                level["sinks"] += 1
            if cell in seen:
                continue
            seen.add(cell)
            net = pin_net.get((cell, cells[components[cell]]["outputs"][0]))
            level["cells"] += 1
            level["wire_pf"] += capacitance.get(net, 0.0)
            level["length_um"] += sum(lengths[net].values()) if net else 0.0
            level["total"] += power[cell]["total"]

    total = sum(entry["total"] for entry in table.values())
    print(f"power_compare: {name}: {total:.3f} mW in the table, {figures['power_mw']:.3f} mW at sign-off", flush=True)
    if abs(total - figures["power_mw"]) > 0.01:
        raise InputError(f"{name}: the table misses the sign-off power by {total - figures['power_mw']:.3f} mW")
    layers = defaultdict(float)
    for net in capacitance:
        for layer, length in lengths[net].items():
            layers[layer] += length
    return {"table": table, "figures": figures, "layers": layers, "levels": levels,
            "wire_pf": sum(capacitance.values()), "coupling_pf": sum(coupling.values())}


def main():
    parser = argparse.ArgumentParser(description="Power of two layouts by unit and kind")
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "SIGNOFF_DIR", "DEF"), required=True,
                        help="a sign-off run folder and the final DEF it signed off (twice: before, after)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeat)")
    args = parser.parse_args()
    if len(args.run) != 2:
        sys.exit("power_compare: FAIL: give exactly two runs")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
    try:
        runs = [analyse(name, run_dir, def_file, lefs) for name, run_dir, def_file in args.run]
    except InputError as error:
        print(f"power_compare: FAIL: {error}", flush=True)
        sys.exit(1)
    names = [name for name, _, _ in args.run]
    first, second = (run["table"] for run in runs)

    # Print the sign-off groups
    print()
    print(f"Sign-off power in mW at the typical corner: {names[0]} against {names[1]}")
    print(f"{'Figure':<36}{names[0]:>12}{names[1]:>12}{'change':>12}")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        values = [run["figures"].get(key) for run in runs]
        if None in values:
            raise SystemExit(f"power_compare: FAIL: a sign-off report has no figure {key}")
        print(f"{key:<36}{values[0]:>12.3f}{values[1]:>12.3f}{values[1] - values[0]:>+12.3f}")
    for label, key in (("wire capacitance, typical, pF", "wire_pf"), ("coupling capacitance, typical, pF", "coupling_pf")):
        values = [run[key] for run in runs]
        print(f"{label:<36}{values[0]:>12.3f}{values[1]:>12.3f}{values[1] - values[0]:>+12.3f}")
    values = [sum(run["layers"].values()) for run in runs]
    print(f"{'routed length, um':<36}{values[0]:>12.0f}{values[1]:>12.0f}{values[1] - values[0]:>+12.0f}")
    print("Routed length by layer in um:")
    for layer in sorted(set(runs[0]["layers"]) | set(runs[1]["layers"])):
        values = [run["layers"].get(layer, 0.0) for run in runs]
        print(f"  {layer:<34}{values[0]:>12.0f}{values[1]:>12.0f}{values[1] - values[0]:>+12.0f}")

    # Print the clock trees by level
    print()
    print("Clock trees by level from the port, gates included, with the lane band (fit lanes and ingress) apart")
    print("from the rest: cells, the wire capacitance and routed length of the nets that they drive, the sinks")
    print("that the level drives directly, and the cells' total power in mW")
    print()
    header = f"{'Clock':<9}{'Level':>6}  {'Part':<6}{'cells':>8}{'wire pF':>10}{'length um':>11}{'sinks':>8}{'mW':>8}"
    print(header)
    print("-" * len(header))
    for key in sorted(set(runs[0]["levels"]) | set(runs[1]["levels"])):
        for index, name in enumerate(names):
            value = runs[index]["levels"].get(key, defaultdict(float))
            label = f"{key[0]:<9}{key[1]:>6}  {key[2]:<6}" if index == 0 else " " * 23
            print(f"{label}{value['cells']:>8.0f}{value['wire_pf']:>10.2f}{value['length_um']:>11.0f}"
                  f"{value['sinks']:>8.0f}{value['total']:>8.3f}  {name}")

    # Print unit by kind
    columns = [("cells", "{:>7.0f}"), ("wire_pf", "{:>9.2f}"), ("coupling_pf", "{:>9.2f}"), ("length_um", "{:>10.0f}"),
               ("wire_mw", "{:>9.3f}"), ("internal", "{:>8.3f}"), ("switching", "{:>8.3f}"), ("total", "{:>8.3f}")]
    print()
    print("Each row gives the cells of one unit and kind, the wire capacitance of the nets that they drive at the")
    print("typical corner with its coupling part, their routed length and the estimated switching power of that")
    print(f"wire, and the cells' internal, switching and total power in mW, as {names[0]}, {names[1]} and the change.")
    print()
    labels = ["cells", "wire pF", "coupl pF", "length um", "wire mW", "intern", "switch", "total"]
    header = f"{'Unit':<18}{'Kind':<15}" + "".join(f"{label:>{len(fmt.format(0))}}"
                                                   for label, (_, fmt) in zip(labels, columns))
    print(header)
    print("-" * len(header))
    keys = set(first) | set(second)
    rank = {unit: index for index, unit in enumerate(UNITS)}
    order = sorted(keys, key=lambda key: (rank.get(key[0], len(UNITS)), key[0],
                                          KINDS.index(key[1]) if key[1] in KINDS else len(KINDS)))
    sums = [defaultdict(float), defaultdict(float)]
    for key in order:
        values = [first.get(key, defaultdict(float)), second.get(key, defaultdict(float))]
        if all(not value["cells"] and not value["nets"] for value in values):
            continue
        for index, value in enumerate(values):
            for column, _ in columns:
                sums[index][column] += value[column]
        for label, value in ((names[0], values[0]), (names[1], values[1])):
            print(f"{key[0] if label == names[0] else '':<18}{key[1] if label == names[0] else '':<15}" +
                  "".join(fmt.format(value[column]) for column, fmt in columns) + f"  {label}")
        print(f"{'':<33}" + "".join(fmt.format(values[1][column] - values[0][column]).replace(" -", "-")
                                    if column == "cells" else
                                    ("{:>+" + fmt[3:]).format(values[1][column] - values[0][column])
                                    for column, fmt in columns) + "  change")
    print("-" * len(header))
    for index, name in enumerate(names):
        print(f"{'total':<33}" + "".join(fmt.format(sums[index][column]) for column, fmt in columns) + f"  {name}")

    # Print the change by unit and by kind
    for position, title in ((0, "unit"), (1, "kind")):
        print()
        print(f"Change by {title}: total power in mW, wire and coupling capacitance in pF")
        print(f"{title.capitalize():<18}{names[0]:>10}{names[1]:>10}{'change':>10}{'wire':>10}{'coupling':>10}")
        groups = []
        for key in order:
            if key[position] not in groups:
                groups.append(key[position])
        for group in groups:
            values = [sum(table.get(key, {}).get(column, 0.0) for key in order if key[position] == group)
                      for table in (first, second) for column in ("total", "wire_pf", "coupling_pf")]
            print(f"{group:<18}{values[0]:>10.3f}{values[3]:>10.3f}{values[3] - values[0]:>+10.3f}"
                  f"{values[4] - values[1]:>+10.2f}{values[5] - values[2]:>+10.2f}")
    print()
    print("power_compare: done")


if __name__ == "__main__":
    main()
