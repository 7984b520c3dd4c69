#!/usr/bin/env python3
"""Figures of two outlines at both grades, side by side

usage: outline_figures.py --column LABEL SIGNOFF_140 SIGNOFF_160 LAYOUT_BUILD [--column ...] [--out FILE]

Each column names the sign-off folders of one outline at 140 and 160 MHz and the
outline's build folder, whose own-check outputs give the rest: the route log,
the clock tree report, the gated branch spread, the port clock check, the power
by unit, the spare check, the utilization report and the scan chains. A figure
that a file lacks stops the table, since a blank would read as a zero.
"""

import argparse
import json
import os
import re
import sys


class Missing(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    return open(path).read()


def find(pattern, text, source, group=1, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise Missing(f"{source} has no line matching {pattern!r}")
    return match.group(group) if isinstance(group, int) else match.groups()


def figures(folder):
    report = json.loads(read(os.path.join(folder, "report.json")))
    verdict = report.get("verdict")
    checks = report["checks"]
    return report["figures"], verdict, sum(1 for check in checks.values() if check["status"] == "pass")


def classes(folder):
    """Worst setup and fast-corner hold of every class, from the class report of the sign-off run"""
    path = os.path.join(folder, "path_classes.rst")
    text = read(path)
    rows = re.findall(r"   \* - (.+)\n     - (\d+)\n     - (\S+)\n     - \S+\n     - \d+\n     - (\S+)\n     - (\S+)", text)
    if not rows:
        raise Missing(f"{path} has no class rows")
    return {name: (setup, slow, fast) for name, _, setup, slow, fast in rows}


def layout(build):
    """Figures of the outline's own checks and layout logs"""
    out = {}
    route = read(os.path.join(build, "pnr", "4_route.log"))
    reports = re.findall(r"Final congestion report:\n.*?\n-+\n(.*?)\n-+\n(Total.*?)\n", route, re.S)
    if not reports:
        raise Missing(f"{build}/pnr/4_route.log has no congestion report")
    layers, total = reports[-1]
    usage = {words[0]: words[3] for words in (line.split() for line in layers.splitlines()) if words[0] != "Metal1"}
    out["global-route usage by layer, after repair"] = ", ".join(f"{layer} {value}" for layer, value in usage.items())
    out["global-route overflow, after repair"] = total.split()[-1] + " tracks"
    edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed", route)
    out["gcell edges over adjusted capacity, free tracks left"] = edges[-1] if edges else "0"
    tightest = re.findall(r"GRT-9011\] Tightest area .*?um: (\d+)% of what", route)
    out["tightest global-route area"] = (tightest[-1] + "%") if tightest else "not reported"

    tree = read(os.path.join(build, "clock_tree.rpt"))
    block = tree[tree.index("Clock clk:"):tree.index("Clock cfg_clk:")]
    buffers = find(r"Clock clk: \d+ sinks, (\d+) buffers", block, "clock_tree.rpt")
    levels = re.findall(r"^  (\d+) +\d+ +\d+ +[\d.]+$", block, re.M)
    out["tree of clk: buffers, levels"] = f"{int(buffers):,}, {max(int(level) for level in levels)}"
    low, high = find(r"insertion delay ([\d.]+) to ([\d.]+) ns", block, "clock_tree.rpt", group=None)
    out["tree of clk: insertion delay, report"] = f"{low} to {high} ns"

    gated = read(os.path.join(build, "gated_clock_skew.txt"))
    engine = find(r"^u_spectrum\.u_engine_clock_gate\.u_cell \d+ \d+ \S+ \S+ (\S+) (\S+)", gated, "gated_clock_skew.txt", group=None, flags=re.M)
    out["engine's gated branch, with / without derate"] = f"{float(engine[0]):.4f} / {float(engine[1]):.4f} ns"

    ports = read(os.path.join(build, "port_clocks.log"))
    skews = re.findall(r"^PASS (\S+) +\d+ registers, .*skew ([\d.]+) ns", ports, re.M)
    if len(skews) < 4 or "PORT CLOCKS PASS" not in ports:
        raise Missing(f"{build}/port_clocks.log has no passed port groups")
    out["port-register skew by group"] = ", ".join(f"{group} {skew}" for group, skew in skews) + " ns"

    spares = read(os.path.join(build, "spares", "check_spares.log"))
    reach = [float(value) for value in re.findall(r"^  \w+ +sg13g2_\w+ +\d+ +([\d.]+) ", spares, re.M)]
    groups = find(r"Spares: (\d+) groups, (\d+) cells", spares, "check_spares.log", group=None)
    if not reach:
        raise Missing(f"{build}/spares/check_spares.log has no reach")
    out["spares: groups, cells"] = f"{groups[0]}, {int(groups[1]):,}"
    out["spares: reach of the kinds"] = f"{min(reach):.1f} to {max(reach):.1f} um"

    use = read(os.path.join(build, "utilization.txt"))
    start = read(os.path.join(build, "floorplan_final.log"))
    out["starting utilization at the floorplan"] = find(r"PASS starting utilization: ([\d.]+%) at the floorplan", start, "floorplan_final.log")
    out["utilization routed, with / without spares"] = "%s%% / %s%%" % (
        find(r"Standard cells without fill: .* ([\d.]+)%", use, "utilization.txt"),
        find(r"Standard cells without spares:.* ([\d.]+)%", use, "utilization.txt"))
    out["density: lane band, center column"] = "%s%%, %s%%" % (
        find(r"lane band .* ([\d.]+)%", use, "utilization.txt"), find(r"center column .* ([\d.]+)%", use, "utilization.txt"))

    chains = read(os.path.join(build, "pnr", "scan_chains.txt"))
    lengths = [(int(index), clock, int(length)) for index, clock, length in re.findall(r"^chain (\d+) (\S+) (\d+) ", chains, re.M)]
    core = sorted({length for _, clock, length in lengths if clock == "clk"})
    config = [length for _, clock, length in lengths if clock == "cfg_clk"]
    out["scan chains: clk, cfg_clk"] = f"{' or '.join(map(str, core))} x 15, {config[0]}"
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=4, action="append", metavar=("LABEL", "SIGNOFF_140", "SIGNOFF_160", "BUILD"), required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = {}
    order = []
    labels = []

    def put(name, index, value):
        if name not in rows:
            rows[name] = {}
            order.append(name)
        rows[name][index] = value

    try:
        for column, (label, fast_grade, slow_grade, build) in enumerate(args.column):
            for grade, folder in (("140 MHz", fast_grade), ("160 MHz", slow_grade)):
                index = len(labels)
                labels.append(f"{label} at {grade}")
                print(f"outline_figures: reading {folder}", file=sys.stderr)
                values, verdict, passed = figures(folder)
                put("verdict, checks passed", index, f"{verdict}, {passed}")
                put("setup, functional / shift, slow corner", index,
                    f"{values['setup_slack_func_slow_1p08V_125C_ns']:+.3f} / {values['setup_slack_shift_slow_1p08V_125C_ns']:+.3f} ns")
                put("hold, slow / fast corner", index,
                    f"{values['hold_slack_func_slow_1p08V_125C_ns']:+.3f} / {values['hold_slack_func_fast_1p32V_m40C_ns']:+.3f} ns")
                put("clock skew, latency (sign-off)", index, f"{values['clock_skew_ns']:.3f}, {values['clock_latency_ns']:.3f} ns")
                put("port skew (sign-off)", index, f"{values['port_skew_ns']:.3f} ns")
                put("power, typical corner, workload", index, f"{values['power_mw']:.2f} mW")
                put("clock network power", index, f"{values['clock_power_mw']:.2f} mW")
                put("IR drop, worst rail", index, f"{values['ir_drop_pct']:.3f}% ({values['ir_drop_mv']:.2f} mV)")
                put("synthesized cells, flip-flops", index, f"{int(values['synth_cells']):,}, {int(values['registers']):,}")
                put("placed cells, spares included", index, f"{int(values['placed_cells']):,}")
                put("cell area, utilization (sign-off)", index, f"{values['cell_area_um2']:,.0f} um2, {values['utilisation_pct']:.2f}%")
                put("wire length, vias", index, f"{values['wire_length_um'] / 1000:,.0f} mm, {int(values['vias']):,}")
                put("die area", index, f"{values['die_area_um2']:,.0f} um2")
                for name, (setup, slow, fast) in classes(folder).items():
                    put(f"class {name}", index, f"{setup}; {slow} / {fast} ns")
            for offset, name in ((2, "power_by_unit.txt"), (1, "power_by_unit_160.txt")):
                text = read(os.path.join(build, name))
                units = re.findall(r"^(\S+(?: macros)?) +(?:\d+ +[\d.]+% +[\d.]+% +\d+ +)?(?:[\d.]+ +){5}([\d.]+) +[\d.]+%$", text, re.M)
                if not units:
                    raise Missing(f"{build}/{name} has no unit rows")
                for unit, total in units:
                    put(f"power of {unit}", len(labels) - offset, f"{float(total):.2f} mW")
            for name, value in layout(build).items():
                put(name, len(labels) - 2, value)
                put(name, len(labels) - 1, "the same")
    except Missing as missing:
        sys.exit(f"outline_figures: FAIL: {missing}")

    table_rows = [[name] + [rows[name].get(index, "..") for index in range(len(labels))] for name in order]
    header = ["Figure"] + labels
    width = [max(len(row[column]) for row in table_rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * w for w in width)
    lines = [rule, "  ".join(text.ljust(w) for text, w in zip(header, width)).rstrip(), rule]
    for row in table_rows:
        lines.append("  ".join(text.ljust(w) for text, w in zip(row, width)).rstrip())
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(table)
    print(table)


if __name__ == "__main__":
    main()
