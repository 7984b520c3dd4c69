#!/usr/bin/env python3
# Power by unit

import argparse
import csv
import json
import os
import re
import statistics
import sys
from collections import defaultdict

UNIT_ORDER = ["lane", "u_spectrum", "u_phase", "u_capture", "u_control", "u_cfg_bridge",
              "u_ingress", "u_core_reset", "u_cfg_reset", "top"]
SRAM_ROW = "SRAM macros"
CLOCK_ROW = "clock tree"
REPAIR_ROW = "repair buffers"
PHYSICAL_ROW = "fill and antenna"
SPARE_ROW = "spare cells"
SPARE_NAME = re.compile(r"^spare_c\d+_r\d+_")
COLUMNS = ["clock_tree", "clock_pins", "sequential", "combinational", "macro"]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    if "." in name:
        prefix = name.split(".", 1)[0]
        return "lane" if prefix.startswith("gen_lane[") else prefix
    if re.fullmatch(r"_\d+_", name):
        return "top"
    return None


# Read cell pins from LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF file not found: {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no MACRO found in the LEF files")
    cells = {}
    for name, master in masters.items():
        signal = {pin: info["direction"] for pin, info in master["pins"].items()
                  if info["use"] not in ("POWER", "GROUND")}
        inputs = sorted(pin for pin, direction in signal.items() if direction == "INPUT")
        outputs = sorted(pin for pin, direction in signal.items() if direction == "OUTPUT")
        if master["class"].startswith("BLOCK"):
            kind = "macro"
        elif "SPACER" in master["class"] or "ANTENNACELL" in master["class"] or not signal:
            kind = "physical"
        elif "GCLK" in outputs:
            kind = "clock_gate"
        elif "CLK" in inputs and ("Q" in outputs or "Q_N" in outputs):
            kind = "flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            kind = "buffer"
        else:
            kind = "logic"
        cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


# Read components and connections from DEF

def read_def(path, cells):
    if not os.path.isfile(path):
        raise InputError(f"DEF file not found: {path}")
    components = {}
    nets = {}
    section = None
    net = None
    in_routing = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if not text:
                continue
            if section is None:
                if words[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                continue
            if words[:2] == ["END", section]:
                if statement or net is not None and not in_routing:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = re.fullmatch(r"\s*- (\S+) (\S+) .*;", statement)
                statement = ""
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component: {text}")
                master = match.group(2)
                if master not in cells:
                    raise InputError(f"{path}:{number}: cell {master} is in no LEF given")
                components[plain(match.group(1))] = master
                continue
            if in_routing:
                if not (words[0] in ("+", "NEW") or text == ";"):
                    raise InputError(f"{path}:{number}: unparsed net line: {text}")
                if text.endswith(";"):
                    in_routing = False
                    net = None
                continue
            if net is None:
                match = re.match(r"- (\S+)(.*)$", text)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed net line: {text}")
                net = plain(match.group(1))
                nets[net] = []
                rest = match.group(2)
            else:
                rest = text
            head, plus, _ = rest.partition("+")
            ended = head.rstrip().endswith(";")
            head = head.rstrip().rstrip(";")
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                raise InputError(f"{path}:{number}: unparsed net line: {text}")
            for instance, pin in pairs:
                instance = plain(instance)
                if instance != "PIN" and instance not in components:
                    raise InputError(f"{path}:{number}: net {net} names no component {instance}")
                nets[net].append((instance, plain(pin)))
            if ended:
                net = None
            elif plus:
                in_routing = not rest.rstrip().endswith(";")
                if not in_routing:
                    net = None
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


# Read the sign-off power run

def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"instance power file not found: {path}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        first = next(rows, None)
        if first != header:
            raise InputError(f"{path}:1: unexpected header {first}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: unparsed line: {chr(9).join(row)}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {chr(9).join(row)}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            power[row[0]] = {"cell": row[1], "internal": internal, "total": total}
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"activity file not found: {path}")
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.fullmatch(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                rates[plain(match.group(1))] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not rates:
        raise InputError(f"{path}: no activity")
    return rates


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"sign-off report not found: {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        raise InputError(f"{path}: unreadable sign-off report ({error})")
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


# Trace the clock network

def trace_clocks(components, nets, cells):
    driver = {}
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = cells[components[instance]]
            if pin in master["outputs"]:
                if net in driver:
                    raise InputError(f"net {net} has two drivers")
                driver[net] = (instance, pin)
        if net not in driver and any(instance == "PIN" for instance, _ in pins):
            port = next(pin for instance, pin in pins if instance == "PIN")
            driver[net] = ("PIN", port)

    memo = {}

    def climb(net):
        # Return the root port, the clock gates and the clock cells above a net
        if net in memo:
            return memo[net]
        if net not in driver:
            raise InputError(f"clock net {net} has no driver")
        instance, pin = driver[net]
        if instance == "PIN":
            result = (pin, (), ())
        else:
            kind = cells[components[instance]]["kind"]
            if kind == "clock_gate":
                source = pin_net.get((instance, "CLK"))
                root, gates, chain = climb(source)
                result = (root, gates + (instance,), chain + (instance,))
            elif kind == "buffer":
                source = pin_net.get((instance, cells[components[instance]]["inputs"][0]))
                root, gates, chain = climb(source)
                result = (root, gates, chain + (instance,))
            else:
                raise InputError(f"clock net {net} is driven by {instance} ({components[instance]}), not a buffer or clock gate")
        memo[net] = result
        return result

    # Spare flops have their clock pins tied, off the trees
    sinks = {}
    for instance, master in components.items():
        kind = cells[master]["kind"]
        if SPARE_NAME.match(instance):
            continue
        clock_pin = "CLK" if kind == "flop" else "A_CLK" if kind == "macro" else None
        if clock_pin is None:
            continue
        net = pin_net.get((instance, clock_pin))
        if net is None:
            raise InputError(f"{instance} has no net on {clock_pin}")
        sinks[instance] = climb(net)
    return sinks, driver, pin_net


# Attribute inserted cells

def attribute_inserted(components, nets, cells, driver, pin_net, unit_of):
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if driver.get(net) != ("PIN", pin):
                    loads[net].append(("PIN", pin))
            elif pin in cells[components[instance]]["inputs"]:
                loads[net].append((instance, pin))

    forward_memo = {}

    def forward(instance, seen):
        if instance in forward_memo:
            return forward_memo[instance]
        found = set()
        for pin in cells[components[instance]]["outputs"]:
            for load, _ in loads.get(pin_net.get((instance, pin)), []):
                if load == "PIN":
                    found.add("port")
                elif unit_of.get(load):
                    found.add(unit_of[load])
                elif load not in seen:
                    found |= forward(load, seen | {load})
        forward_memo[instance] = found
        return found

    def backward(instance, seen):
        found = set()
        for pin in cells[components[instance]]["inputs"]:
            source = driver.get(pin_net.get((instance, pin)))
            if source is None or source[0] == "PIN":
                found.add("port")
            elif unit_of.get(source[0]):
                found.add(unit_of[source[0]])
            elif source[0] not in seen:
                found |= backward(source[0], seen | {source[0]})
        return found

    result = {}
    for instance in components:
        if instance in unit_of:
            continue
        units = forward(instance, {instance}) - {"port"}
        if not units:
            units = backward(instance, {instance}) - {"port"}
        result[instance] = units.pop() if len(units) == 1 else REPAIR_ROW
    return result


def main():
    parser = argparse.ArgumentParser(description="Power of the final layout by top-level unit")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("def_file", help="final DEF of the same layout")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeat)")
    parser.add_argument("--report", help="report.json of the sign-off run (default: beside power/)")
    parser.add_argument("--activity", help="activity table of the run (default: beside power/)")
    parser.add_argument("--registers", metavar="UNIT", help="also list the flops of UNIT by register")
    args = parser.parse_args()
    run_dir = os.path.dirname(os.path.dirname(os.path.abspath(args.instances)))
    if not args.lef and "PDK_ROOT" not in os.environ:
        sys.exit("power_by_unit: FAIL: set PDK_ROOT or give the LEF files with --lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]

    try:
        report(args, run_dir, lefs)
    except InputError as error:
        print(f"power_by_unit: FAIL: {error}", flush=True)
        sys.exit(1)


def report(args, run_dir, lefs):
    print(f"power_by_unit: reading {args.instances}", flush=True)
    power = read_instances(args.instances)
    figures = read_figures(args.report or os.path.join(run_dir, "report.json"))
    rates = read_activity(args.activity or os.path.join(run_dir, "activity", "activity.tcl"))
    print(f"power_by_unit: {len(power)} instances, {figures['power_mw']:.3f} mW at sign-off", flush=True)
    print(f"power_by_unit: reading {len(lefs)} LEF files and {args.def_file}", flush=True)
    cells = read_lef(lefs)
    components, nets = read_def(args.def_file, cells)
    print(f"power_by_unit: {len(components)} components, {len(nets)} nets", flush=True)

    # Match the power table to the layout
    only_def = set(components) - set(power)
    only_power = set(power) - set(components)
    if only_def or only_power:
        example = sorted(only_def or only_power)[0]
        raise InputError(f"{len(only_def)} instances only in the DEF and {len(only_power)} only in "
                         f"the power table (such as {example}): not the same layout")
    for instance, master in components.items():
        if power[instance]["cell"] != master:
            raise InputError(f"{instance} is {master} in the DEF but {power[instance]['cell']} in the power table")

    # Trace every flop and macro to its clock port
    print("power_by_unit: tracing clock pins to their ports", flush=True)
    sinks, driver, pin_net = trace_clocks(components, nets, cells)
    clock_cells = set()
    for root, gates, chain in sinks.values():
        clock_cells.update(chain)

    # Name units, then clock-tree cells by the flops they clock
    unit_of = {}
    row_of = {}
    for instance, master in components.items():
        kind = cells[master]["kind"]
        name_unit = unit_of_name(instance)
        if SPARE_NAME.match(instance):
            row_of[instance] = SPARE_ROW
        elif kind == "physical":
            row_of[instance] = PHYSICAL_ROW
        elif kind == "macro":
            row_of[instance] = SRAM_ROW
        if name_unit:
            unit_of[instance] = name_unit
            row_of.setdefault(instance, name_unit)
    clocked_units = defaultdict(set)
    for sink, (root, gates, chain) in sinks.items():
        for cell in chain:
            clocked_units[cell].add(unit_of_name(sink))
    for instance in clock_cells:
        if instance not in unit_of:
            units = clocked_units[instance]
            row_of[instance] = units.pop() if len(units) == 1 else CLOCK_ROW
            unit_of[instance] = row_of[instance] if row_of[instance] != CLOCK_ROW else None
    unit_of = {instance: unit for instance, unit in unit_of.items() if unit}

    # Attribute repair and port buffers by the logic they drive
    print("power_by_unit: attributing repair buffers", flush=True)
    for instance, row in attribute_inserted(components, nets, cells, driver, pin_net, unit_of).items():
        row_of.setdefault(instance, row)

    # Estimate the energy of a clock edge at a flop
    # A flop whose output never toggles draws its internal power almost only from
    # its clock pin, so the median over those flops gives the energy of one edge.
    edge_energy = {}
    samples = defaultdict(list)
    for instance, (root, gates, chain) in sinks.items():
        master = components[instance]
        if cells[master]["kind"] != "flop":
            continue
        clock_rate = rates.get(f"{instance}.CLK")
        if clock_rate is None:
            raise InputError(f"no activity for {instance}.CLK")
        if clock_rate > 0 and rates.get(f"{instance}.Q", 1) == 0:
            samples[master].append(power[instance]["internal"] / clock_rate)
    pooled = [value for values in samples.values() for value in values]
    if len(pooled) < 20:
        raise InputError("fewer than 20 flip-flops with a quiet output, so no clock-edge energy")
    for master in {components[instance] for instance in sinks if cells[components[instance]]["kind"] == "flop"}:
        if len(samples[master]) < 20:
            print(f"power_by_unit: note: {master} has {len(samples[master])} quiet flops, so its edge energy is pooled")
        edge_energy[master] = statistics.median(samples[master] if len(samples[master]) >= 20 else pooled)

    # Find load enables outside the clock gates
    # An ungated flop whose data logic takes its own output back is mostly a
    # register that keeps its value through a multiplexer, which a clock gate
    # could replace. Counters match as well.
    def feeds_back(flop):
        target = pin_net.get((flop, "Q"))
        nets_seen = set()
        frontier = [(pin_net.get((flop, "D")), 0)]
        while frontier:
            net, depth = frontier.pop()
            if net is None or net in nets_seen:
                continue
            nets_seen.add(net)
            if net == target:
                return True
            source = driver.get(net)
            if depth < 3 and source and source[0] != "PIN" and \
                    cells[components[source[0]]]["kind"] in ("logic", "buffer"):
                frontier += [(pin_net.get((source[0], pin)), depth + 1)
                             for pin in cells[components[source[0]]]["inputs"]]
        return False

    # Sum by row
    rows = defaultdict(lambda: defaultdict(float))
    signoff_groups = defaultdict(float)
    for instance, master in components.items():
        kind = cells[master]["kind"]
        row = rows[row_of[instance]]
        total = power[instance]["total"] * 1e3
        row["cells"] += 1
        if kind == "macro":
            row["macro"] += total
            signoff_groups["macro"] += total
        elif instance in clock_cells or kind == "clock_gate":
            row["clock_tree"] += total
            signoff_groups["clock"] += total
        elif kind == "flop" and instance not in sinks:
            row["sequential"] += total
            signoff_groups["sequential"] += total
        elif kind == "flop":
            root, gates, chain = sinks[instance]
            clock_rate = rates[f"{instance}.CLK"]
            pins = min(power[instance]["internal"], edge_energy[master] * clock_rate) * 1e3
            row["clock_pins"] += pins
            row["sequential"] += total - pins
            row["flops"] += 1
            row["gated"] += 1 if gates else 0
            if not gates and feeds_back(instance):
                row["enable"] += 1
                row["enable_pins"] += pins
            row["edges"] += clock_rate
            row["root_edges"] += rates.get(root, 0.0)
            signoff_groups["sequential"] += total
        else:
            row["combinational"] += total
            signoff_groups["combinational"] += total

    # Print the table
    order = [name for name in UNIT_ORDER if name in rows]
    tail_rows = [SRAM_ROW, CLOCK_ROW, REPAIR_ROW, SPARE_ROW, PHYSICAL_ROW]
    order += sorted(name for name in rows if name not in UNIT_ORDER + tail_rows)
    order += [name for name in tail_rows if name in rows]
    title = (f"{'Unit':<16}{'Flops':>6}{'Gated':>8}{'Clocked':>9}{'Enable':>8}{'Tree':>7}{'Pins':>7}"
             f"{'Seq':>7}{'Comb':>7}{'Macro':>7}{'Total':>8}{'Share':>7}")
    print()
    print("Power at the typical corner in mW.")
    print("  Gated: share of the flops behind a clock gate")
    print("  Clocked: clock edges that reach the flops, as a share of a free-running clock")
    print("  Enable: flops outside any clock gate whose data logic takes their own output back,")
    print("          mostly registers with a load enable, and also counters")
    print("  Tree: clock buffers and gates, with the wires and clock pins they drive")
    print("  Pins: internal power of the flops' clock pins, estimated from flops whose output never toggles")
    print("  Seq: the rest of the flops' power")
    print()
    print(title)
    print("-" * len(title))
    grand = defaultdict(float)

    def line(name, row):
        total = sum(row[column] for column in COLUMNS)
        flops = f"{int(row['flops'])}" if row["flops"] else ""
        gated = f"{100 * row['gated'] / row['flops']:.1f}%" if row["flops"] else ""
        clocked = f"{100 * row['edges'] / row['root_edges']:.1f}%" if row["root_edges"] else ""
        enable = f"{int(row['enable'])}" if row["flops"] else ""
        print(f"{name:<16}{flops:>6}{gated:>8}{clocked:>9}{enable:>8}" +
              "".join(f"{row[column]:>7.2f}" for column in COLUMNS) +
              f"{total:>8.2f}{100 * total / figures['power_mw']:>6.1f}%")
        return total

    for name in order:
        line(name, rows[name])
        for key, value in rows[name].items():
            grand[key] += value
    print("-" * len(title))
    total = line("total", grand)
    print()

    # List one unit's flops by register
    if args.registers:
        registers = defaultdict(lambda: defaultdict(float))
        for instance, (root, gates, chain) in sinks.items():
            if cells[components[instance]]["kind"] != "flop" or row_of[instance] != args.registers:
                continue
            name = re.sub(r"\[\d+\]", "", instance.split("$")[0])
            register = registers[name]
            register["flops"] += 1
            register["gated"] += 1 if gates else 0
            register["enable"] += 1 if not gates and feeds_back(instance) else 0
            register["edges"] += rates[f"{instance}.CLK"]
            register["root_edges"] += rates.get(root, 0.0)
            register["power"] += power[instance]["total"] * 1e3
        if not registers:
            raise InputError(f"no flop in unit {args.registers}")
        print(f"Flops of {args.registers} by register, with their own power in mW")
        print(f"{'Register':<56}{'Flops':>6}{'Gated':>7}{'Enable':>7}{'Clocked':>9}{'Power':>8}")
        for name, register in sorted(registers.items(), key=lambda item: -item[1]["power"]):
            clocked = 100 * register["edges"] / register["root_edges"] if register["root_edges"] else 0
            print(f"{name:<56}{int(register['flops']):>6}{int(register['gated']):>7}{int(register['enable']):>7}"
                  f"{clocked:>8.1f}%{register['power']:>8.2f}")
        print()

    # Compare with the sign-off figures
    print(f"{'Sign-off group':<16}{'sign-off mW':>13}{'this table mW':>15}{'difference':>12}")
    comparison = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                  ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                  ("total", "power_mw")]
    signoff_groups["total"] = total
    worst = 0.0
    for group, key in comparison:
        difference = signoff_groups[group] - figures[key]
        worst = max(worst, abs(difference))
        print(f"{group:<16}{figures[key]:>13.3f}{signoff_groups[group]:>15.3f}{difference:>+12.4f}")
    gates = sum(1 for instance, master in components.items()
                if cells[master]["kind"] == "clock_gate" and not SPARE_NAME.match(instance))
    shared = sum(1 for instance in clock_cells if row_of[instance] == CLOCK_ROW)
    repair = int(rows[REPAIR_ROW]["cells"]) if REPAIR_ROW in rows else 0
    print()
    print(f"power_by_unit: {len(clock_cells)} clock-tree cells with {gates} clock gates; "
          f"{shared} buffers feed several units and stay in '{CLOCK_ROW}'")
    for port in sorted({root for root, gates, chain in sinks.values()}):
        depths = [len(chain) - len(gates) for root, gates, chain in sinks.values() if root == port]
        tree = {cell for root, gates, chain in sinks.values() if root == port for cell in chain}
        port_gates = {gate for root, gates, chain in sinks.values() if root == port for gate in gates}
        print(f"power_by_unit: {len(depths)} clock sinks on {port}, {len(tree) - len(port_gates)} buffers "
              f"and {len(port_gates)} clock gates, {min(depths)} to {max(depths)} buffers deep")
    print(f"power_by_unit: {repair} inserted cells drive several units and stay in '{REPAIR_ROW}'")
    print(f"power_by_unit: {int(grand['enable'])} ungated flops take their own output back, "
          f"and their clock pins draw {grand['enable_pins']:.2f} mW")
    print("power_by_unit: clock-edge energy " +
          ", ".join(f"{master} {energy * 1e15:.1f} fJ" for master, energy in sorted(edge_energy.items())))
    if worst > 0.01:
        raise InputError(f"the groups differ from the sign-off figures by up to {worst:.3f} mW")
    print("power_by_unit: PASS, the table adds up to the sign-off figures within 0.01 mW")


if __name__ == "__main__":
    main()
