#!/usr/bin/env python3
# Power and static drop of the self-test runs

import argparse
import csv
import hashlib
import json
import os
import re
import sys

SUPPLY_MV = 1200.0
# The specification's static IR drop limit, per rail
DROP_LIMIT_PCT = 3.0
# Share of pins with activity that the sign-off power check asks of its workload
ANNOTATED_PCT = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NETS = ["VDD", "VSS"]

# Release 2.1's sign-off figures of the workload (run R37 and, for the standard
# outline, R34), for a layout that has no sign-off report of its own
RELEASE_2_1 = {
    "lichinga_sjm": {"power_mw": 70.20, "ir_drop_pct": 0.066},
    "lichinga_sjm_160": {"power_mw": 80.13, "ir_drop_pct": 0.076},
    "lichinga_sjm_compact": {"power_mw": 70.73, "ir_drop_pct": 0.091},
    "lichinga_sjm_compact_160": {"power_mw": 80.75, "ir_drop_pct": 0.103},
}


class ReportError(Exception):
    pass


def read_groups(path):
    # Total power of each group of report_power, in mW
    if not os.path.isfile(path):
        raise ReportError(f"no power report {path}")
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 5:
                groups[words[0]] = float(words[4]) * 1e3
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path} has no row {', '.join(missing)}")
    return groups


def read_corrections(path):
    if not os.path.isfile(path):
        raise ReportError(f"no macro table {path}")
    rows = [row for row in csv.reader(open(path), delimiter="\t") if row and not row[0].startswith("#")]
    if not rows or rows[0] != ["instance", "counted_w", "estimated_w", "correction_w"] or len(rows) != 9:
        raise ReportError(f"{path} does not hold the eight macros")
    return {row[0]: {"counted_mw": float(row[1]) * 1e3, "correction_mw": float(row[3]) * 1e3} for row in rows[1:]}


def read_annotation(path):
    # Share of the pins that the test's activity annotated, in %
    if not os.path.isfile(path):
        raise ReportError(f"no annotation report {path}")
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    if "unannotated" not in counts or len(counts) < 2:
        raise ReportError(f"{path} has no counts of annotated and unannotated pins")
    return 100.0 * (sum(counts.values()) - counts["unannotated"]) / sum(counts.values())


def read_drop(path):
    drops = read_drop_any(path)
    missing = [net for net in NETS if net not in drops]
    if missing:
        raise ReportError(f"{path} has no IR report of {', '.join(missing)}")
    return drops


def read_drop_any(path):
    # Worst drop of each net's IR report, in mV
    if not os.path.isfile(path):
        raise ReportError(f"no static drop log {path}")
    drops = {}
    net = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Net\s+:\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"Worstcase IR drop:\s+(\S+)", line)
            if match and net:
                drops[net] = float(match.group(1)) * 1e3
                net = None
    return drops


def workload_figures(config, report, def_file):
    # The sign-off run's figures of the workload, or release 2.1's
    if os.path.isfile(report):
        data = json.load(open(report))
        figures = data.get("checks", {})
        power = figures.get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
        drop = figures.get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
        if power is not None and drop is not None:
            digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
            same = any(value == digest for name, value in data.get("inputs", {}).items() if name.endswith("6_final.def"))
            source = f"sign-off report {report}" + ("" if same else ", of another layout")
            return {"power_mw": power, "ir_drop_pct": drop, "source": source}
    return dict(RELEASE_2_1[config], source="release 2.1 (R37, R34)")


def judge(args):
    annotated = read_annotation(os.path.join(args.dir, "power", "annotation.rpt"))
    groups = read_groups(os.path.join(args.dir, "power", "power.rpt"))
    macros = read_corrections(os.path.join(args.dir, "macros.tsv"))
    drops = read_drop(os.path.join(args.dir, "drop", "drop.log"))
    correction = sum(macro["correction_mw"] for macro in macros.values())
    figures = {
        "power_mw": groups["Total"] + correction,
        "clock_power_mw": groups["Clock"],
        "sequential_power_mw": groups["Sequential"],
        "combinational_power_mw": groups["Combinational"],
        "macro_power_mw": groups["Macro"] + correction,
        "timing_tool_power_mw": groups["Total"],
        "timing_tool_macro_power_mw": groups["Macro"],
        "macro_clock_pins_counted_mw": sum(macro["counted_mw"] for macro in macros.values()),
        "annotated_pins_pct": annotated,
    }
    for net in NETS:
        figures[f"drop_{net}_mv"] = drops[net]
        figures[f"drop_{net}_pct"] = 100.0 * drops[net] / SUPPLY_MV
    workload = workload_figures(args.config, args.signoff_report, args.def_file)
    result = {"config": args.config, "period_ns": args.period_ns, "figures": figures, "workload": workload}
    with open(os.path.join(args.dir, "figures.json"), "w") as handle:
        json.dump({"figures": figures}, handle, indent=1)
    with open(os.path.join(args.dir, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)

    print(f"self-test-power: {args.config} at {args.period_ns} ns: {figures['power_mw']:.2f} mW "
          f"({figures['macro_power_mw']:.2f} mW in the macros), workload {workload['power_mw']:.2f} mW "
          f"from {workload['source']}")
    failed = annotated < ANNOTATED_PCT
    print(f"self-test-power: {args.config} activity on {annotated:.1f}% of the pins, "
          f"{'at least' if not failed else 'FAIL under'} {ANNOTATED_PCT}%")
    for net in NETS:
        verdict = "within" if figures[f"drop_{net}_pct"] <= DROP_LIMIT_PCT else "FAIL over"
        failed |= verdict != "within"
        print(f"self-test-power: {args.config} {net} drops {drops[net]:.2f} mV "
              f"({figures[f'drop_{net}_pct']:.3f}%), {verdict} {DROP_LIMIT_PCT}%")
    return 1 if failed else 0


def table(args):
    results = []
    for path in args.results:
        if not os.path.isfile(path):
            raise ReportError(f"no result {path}")
        results.append(json.load(open(path)))
    header = f"{'Configuration':<26}{'Period':>8}{'Total':>9}{'Macros':>9}{'VDD':>9}{'VSS':>9}{'Workload':>10}{'Its drop':>10}"
    print(header)
    print(f"{'':<26}{'ns':>8}{'mW':>9}{'mW':>9}{'%':>9}{'%':>9}{'mW':>10}{'%':>10}")
    print("-" * len(header))
    for result in results:
        figures = result["figures"]
        workload = result["workload"]
        print(f"{result['config']:<26}{result['period_ns']:>8}{figures['power_mw']:>9.2f}{figures['macro_power_mw']:>9.2f}"
              f"{figures['drop_VDD_pct']:>9.3f}{figures['drop_VSS_pct']:>9.3f}{workload['power_mw']:>10.2f}"
              f"{workload['ir_drop_pct']:>10.3f}")
    print()
    for result in results:
        print(f"{result['config']}: workload figures from {result['workload']['source']}")
    return 0


def correlate(args):
    # This method's drop beside the sign-off run's, rail by rail
    ours = read_drop(args.drop_log)
    theirs = {net: read_drop_net(os.path.join(args.run, "ir", f"{net}.log"), net) for net in NETS}
    for net in NETS:
        print(f"self-test-power: {net}: this method {ours[net]:.3f} mV, sign-off {theirs[net]:.3f} mV "
              f"in {args.run}, ratio {ours[net] / theirs[net]:.2f}")
    return 0


def read_drop_net(path, net):
    drops = read_drop_any(path)
    if net not in drops:
        raise ReportError(f"{path} has no IR report of {net}")
    return drops[net]


def main():
    parser = argparse.ArgumentParser(description="Power and static drop of the self-test runs")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("judge", help="figures of one configuration")
    one.add_argument("dir", help="folder of the configuration's run")
    one.add_argument("--config", required=True, choices=sorted(RELEASE_2_1))
    one.add_argument("--period-ns", required=True)
    one.add_argument("--signoff-report", required=True, help="report.json of the configuration's sign-off run")
    one.add_argument("--def-file", required=True, help="final DEF of the layout")
    every = commands.add_parser("table", help="table of every configuration")
    every.add_argument("results", nargs="+", help="result.json of each configuration")
    pair = commands.add_parser("correlate", help="this method's drop beside a sign-off run's")
    pair.add_argument("run", help="folder of the sign-off run")
    pair.add_argument("drop_log", help="log of this method at the run's instance powers")
    args = parser.parse_args()
    try:
        sys.exit({"judge": judge, "table": table, "correlate": correlate}[args.command](args))
    except ReportError as error:
        print(f"self-test-power: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
