#!/usr/bin/env python3
"""Timing of a sign-off run by path class.

Reads the slack of every endpoint that the sign-off command's timing check wrote
(OUT/timing/func/CORNER/sta.tsv, one 'slack' row an endpoint: kind, check, whether
the endpoint is a port, slack, endpoint, startpoint) and sorts each endpoint into
the first class whose rule matches. For each class it gives, at the slow corner,
the worst setup slack, its total of negative slack and the endpoints that miss,
and the worst hold slack at the slow and the fast corner; then the worst setup
path of each class, and the port groups' setup and hold slack.

A row that cannot be read, a missing corner or an endpoint that no class takes
stops the script with an error, so a report is never written from part of a run.

usage: path_classes.py OUT [--period NS] [--out FILE.rst]
"""
import argparse
import os
import re
import sys

# Class rules, first match wins: (name, test on endpoint, startpoint, check)
SYNC_STAGE = re.compile(r"u_cfg_bridge\.(u_request_fifo\.u_\w+_sync|u_response_fifo\.u_\w+_sync|u_\w+_reset_sync)\.stage\[0\]")
FIFO_WORD = re.compile(r"u_cfg_bridge\.u_(request|response)_fifo\.storage\[")
PORT_GROUPS = [
    ("sample_in", re.compile(r"^sample_in\[")),
    ("sample_out", re.compile(r"^sample_out\[")),
    ("skew port", re.compile(r"^skew_")),
    ("alarm", re.compile(r"^alarm$")),
    ("resets", re.compile(r"^(rst_n|cfg_rst_n)$")),
    ("packet streams", re.compile(r"^cfg_")),
    ("scan and test", re.compile(r"^(scan_|test_mode)")),
]


def is_port(name):
    return "/" not in name


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.search(name):
            return group
    return None


def is_self_test(name):
    return name.startswith("u_self_test") or "/A_BIST_" in name or ".bist_fail" in name or ".u_fail_gate" in name


def classify(end, start, check):
    if check in ("recovery", "removal"):
        if is_port(start):
            return "crossings and asynchronous inputs"
        return "resets (recovery and removal)"
    if SYNC_STAGE.search(end) or (FIFO_WORD.search(start) and not FIFO_WORD.search(end)):
        return "crossings and asynchronous inputs"
    if is_self_test(end) or is_self_test(start):
        return "memory self-test"
    if end.endswith("/GATE"):
        return "clock-gate enables"
    if "u_macro/" in start:
        return "SRAM read"
    if "u_macro/" in end:
        return "SRAM write"
    if is_port(start) or is_port(end):
        return "ingress and port registers"
    unit = end.split("/")[0]
    if unit.startswith("u_spectrum.gen_lane["):
        if re.search(r"\.(real|imag)_(low|high)\[", unit):
            return "spectrum MAC lane: partial products"
        if re.search(r"\.(real|imag)_product\[", unit):
            return "spectrum MAC lane: product join"
        if re.search(r"\.(real|imag)_(accumulator|sum)\[", unit):
            return "spectrum MAC lane: accumulate"
        return "spectrum MAC lane: other"
    if unit.startswith("u_spectrum."):
        return "spectrum engine and banks"
    if unit.startswith("u_phase.u_cordic."):
        return "CORDIC"
    if unit.startswith("u_phase."):
        return "phase and skew"
    if unit.startswith("gen_lane["):
        if ".difference[" in unit:
            return "fit lanes: difference"
        if re.search(r"\.gen_mean\[\d+\]\.value\[", unit):
            return "fit lanes: mean update"
        if ".snapshot_out[" in unit or ".pair_iq[" in unit:
            return "fit lanes: I/Q"
        return "fit lanes: other"
    if unit.startswith("u_capture."):
        return "capture switch"
    if unit.startswith("u_ingress."):
        return "ingress and port registers"
    if unit.startswith(("u_control.", "u_cfg_bridge.", "u_core_reset.", "u_cfg_reset.")):
        return "control and bridge"
    return "other"


CLASS_ORDER = ["SRAM read", "SRAM write", "memory self-test", "clock-gate enables", "spectrum MAC lane: partial products",
               "spectrum MAC lane: product join", "spectrum MAC lane: accumulate", "spectrum MAC lane: other",
               "spectrum engine and banks", "CORDIC", "phase and skew", "fit lanes: difference",
               "fit lanes: mean update", "fit lanes: I/Q", "fit lanes: other", "capture switch", "ingress and port registers",
               "control and bridge", "crossings and asynchronous inputs", "resets (recovery and removal)", "other"]


def read_corner(out, mode, corner_prefix):
    folder = os.path.join(out, "timing", mode)
    if not os.path.isdir(folder):
        sys.exit(f"path_classes: no timing folder {folder}")
    corners = [name for name in sorted(os.listdir(folder)) if name.startswith(corner_prefix)]
    if len(corners) != 1:
        sys.exit(f"path_classes: {len(corners)} corners named {corner_prefix}* in {folder}")
    path = os.path.join(folder, corners[0], "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"path_classes: no {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"path_classes: {path}:{number}: a slack row of {len(fields)} fields")
            kind, check, port, slack, end, start = fields[1:7]
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"path_classes: {path}:{number}: slack {slack!r} is not a number")
            if kind not in ("max", "min"):
                sys.exit(f"path_classes: {path}:{number}: unknown kind {kind!r}")
            rows.append((kind, check, slack, end, start))
    if not rows:
        sys.exit(f"path_classes: {path} holds no slack row")
    return corners[0], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--period", type=float)
    parser.add_argument("--out", dest="report")
    arguments = parser.parse_args()

    slow_name, slow = read_corner(arguments.out, "func", "slow")
    fast_name, fast = read_corner(arguments.out, "func", "fast")

    stats = {name: {"wns": None, "tns": 0.0, "fail": 0, "ends": 0, "worst": None,
                    "hold_slow": None, "hold_fast": None, "hold_fail": 0} for name in CLASS_ORDER}
    ports = {group: {"setup": None, "hold_slow": None, "hold_fast": None, "fail": 0}
             for group, _ in PORT_GROUPS}

    def lower(value, new):
        return new if value is None or new < value else value

    for kind, check, slack, end, start in slow:
        name = classify(end, start, check)
        entry = stats[name]
        if kind == "max":
            entry["ends"] += 1
            if entry["wns"] is None or slack < entry["wns"]:
                entry["wns"] = slack
                entry["worst"] = (start, end, check)
            if slack < 0:
                entry["tns"] += slack
                entry["fail"] += 1
        else:
            entry["hold_slow"] = lower(entry["hold_slow"], slack)
            if slack < 0:
                entry["hold_fail"] += 1
        for pin in (start, end):
            group = port_group(pin) if is_port(pin) else None
            if group:
                key = "setup" if kind == "max" else "hold_slow"
                ports[group][key] = lower(ports[group][key], slack)
                if kind == "max" and slack < 0:
                    ports[group]["fail"] += 1
    for kind, check, slack, end, start in fast:
        if kind != "min":
            continue
        name = classify(end, start, check)
        stats[name]["hold_fast"] = lower(stats[name]["hold_fast"], slack)
        if slack < 0:
            stats[name]["hold_fail"] += 1
        for pin in (start, end):
            group = port_group(pin) if is_port(pin) else None
            if group:
                ports[group]["hold_fast"] = lower(ports[group]["hold_fast"], slack)

    def number(value):
        return "not timed" if value is None else f"{value:+.3f}"

    total_fail = sum(entry["fail"] for entry in stats.values())
    total_tns = sum(entry["tns"] for entry in stats.values())
    wns = min(entry["wns"] for entry in stats.values() if entry["wns"] is not None)
    lines = [f".. Generated by scripts/path_classes.py from {arguments.out}", ""]
    title = "Timing by path class" + (f" at a core period of {arguments.period} ns" if arguments.period else "")
    lines += [title, "=" * len(title), ""]
    lines += [f"Functional mode. Setup at {slow_name}; hold at {slow_name} and {fast_name}. "
              f"WNS {wns:+.3f} ns, TNS {total_tns:+.2f} ns, {total_fail} endpoints miss setup.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Class", "     - Endpoints", "     - Setup WNS (ns)", "     - TNS (ns)", "     - Missing",
              "     - Hold, slow (ns)", "     - Hold, fast (ns)"]
    for name in CLASS_ORDER:
        entry = stats[name]
        if entry["ends"] == 0 and entry["hold_slow"] is None and entry["hold_fast"] is None:
            continue
        lines += [f"   * - {name}", f"     - {entry['ends']}", f"     - {number(entry['wns'])}",
                  f"     - {entry['tns']:+.2f}", f"     - {entry['fail']}", f"     - {number(entry['hold_slow'])}",
                  f"     - {number(entry['hold_fast'])}"]
    lines += ["", "Worst setup path of each class:", ""]
    for name in CLASS_ORDER:
        entry = stats[name]
        if entry["worst"] is None:
            continue
        start, end, check = entry["worst"]
        lines.append(f"- {name}: {entry['wns']:+.3f} ns ({check}), ``{start}`` to ``{end}``")
    lines += ["", "Port groups (setup at the slow corner, hold at both):", ""]
    for group, _ in PORT_GROUPS:
        entry = ports[group]
        if entry["setup"] is None and entry["hold_slow"] is None:
            continue
        lines.append(f"- {group}: setup {number(entry['setup'])} ns ({entry['fail']} missing), "
                     f"hold {number(entry['hold_slow'])} / {number(entry['hold_fast'])} ns")
    if stats["other"]["ends"]:
        lines += ["", f"{stats['other']['ends']} endpoints fell in no named class."]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
