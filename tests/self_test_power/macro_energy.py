#!/usr/bin/env python3
# SRAM operations and clock-pin energy of the self-test window

import argparse
import re
import sys

MACROS = 8
WRITES = 2560
READS = 2560
CLOCK_PINS = {"test": "A_BIST_CLK", "port": "A_CLK"}
ENABLES = {"test": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"), "port": ("A_MEN", "A_WEN", "A_REN")}


def read_clock_energy(path, pin, enables):
    # Energy of each {MEN, WEN, REN} state at one rising edge of the pin, in pJ
    text = open(path).read()
    start = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % pin, text)
    if not start:
        sys.exit(f"macro_energy: FAIL no pin {pin} in {path}")
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start.end():end]
    groups = re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*'
                        r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE]+)\s*\)\s*;\s*\}\s*'
                        r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE]+)\s*\)\s*;\s*\}', body)
    if not groups:
        sys.exit(f"macro_energy: FAIL no internal power of {pin} in {path}")
    energy = [0.0] * 8
    for when, rise, fall in groups:
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in range(8):
            values = dict(zip(enables, ((state >> 2) & 1, (state >> 1) & 1, state & 1)))
            if eval(expression, {}, values):
                energy[state] += float(rise) + float(fall)
    return energy


def macro_name(path):
    # The bench's path of a probe, less the bench, the design and the probe
    return path.split(".", 2)[2].rsplit(".", 1)[0]


def independent_share(counts):
    # Share of each state if the three enables were independent, from their duty cycles
    cycles = sum(counts)
    duty = [sum(count for state, count in enumerate(counts) if state >> (2 - bit) & 1) / cycles for bit in range(3)]
    shares = []
    for state in range(8):
        share = 1.0
        for bit in range(3):
            share *= duty[bit] if state >> (2 - bit) & 1 else 1.0 - duty[bit]
        shares.append(share)
    return shares


def main():
    parser = argparse.ArgumentParser(description="SRAM operations and clock-pin energy of the self-test window")
    parser.add_argument("log", help="log of the bench run")
    parser.add_argument("liberty", help="Liberty of the macro at the power corner")
    parser.add_argument("table", help="table to write, one macro a row")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    # Read the bench's counts
    operations = {}
    states = {}
    window = None
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OPERATIONS"]:
                operations[words[1]] = dict(zip(words[2::2], (int(value) for value in words[3::2])))
            elif words[:1] == ["STATES"]:
                states[words[1]] = {"test": [int(value) for value in words[3:11]],
                                    "port": [int(value) for value in words[12:20]]}
            elif words[:1] == ["WINDOW"]:
                window = dict(zip(words[1::2], (int(value) for value in words[2::2])))

    # Judge the operations
    failures = []
    if window is None:
        failures.append("no WINDOW line: A_BIST_EN did not rise and fall at every macro")
    if len(operations) != MACROS or set(states) != set(operations):
        failures.append(f"{len(operations)} macros reported operations, {MACROS} expected")
    for path, counts in sorted(operations.items()):
        macro = macro_name(path)
        made = counts["writes"] + counts["reads"]
        print(f"macro_energy: {macro}: {counts['writes']} writes, {counts['reads']} reads, {counts['other']} other, "
              f"{counts['functional']} functional in {counts['cycles']} cycles", flush=True)
        if counts["writes"] != WRITES or counts["reads"] != READS:
            failures.append(f"operations: {macro} made {made} operations ({counts['writes']} writes, "
                            f"{counts['reads']} reads) in the window, {WRITES + READS} expected")
        if counts["other"] or counts["functional"]:
            failures.append(f"operations: {macro} saw {counts['other']} other test states and "
                            f"{counts['functional']} functional enables")
        if window and counts["cycles"] != window["cycles"]:
            failures.append(f"window: {macro} counted {counts['cycles']} cycles of {window['cycles']}")

    # Compare counted and independent clock-pin energy
    energy = {port: read_clock_energy(args.liberty, pin, ENABLES[port]) for port, pin in CLOCK_PINS.items()}
    print("macro_energy: A_BIST_CLK energy by {MEN, WEN, REN} state: "
          + " ".join(f"{value:.4f}" for value in energy["test"]) + " pJ", flush=True)
    seconds = (window["cycles"] if window else 1) * args.period_ns * 1e-9
    rows = []
    for path in sorted(states):
        macro = macro_name(path)
        counted = 0.0
        estimated = 0.0
        for port in CLOCK_PINS:
            counts = states[path][port]
            cycles = sum(counts)
            if cycles == 0:
                continue
            shares = independent_share(counts)
            counted += sum(count * energy[port][state] for state, count in enumerate(counts))
            estimated += cycles * sum(share * energy[port][state] for state, share in enumerate(shares))
        counted_w = counted * 1e-12 / seconds
        estimated_w = estimated * 1e-12 / seconds
        rows.append((macro, counted_w, estimated_w, counted_w - estimated_w))
        print(f"macro_energy: {macro}: clock pins {counted_w * 1e3:.3f} mW counted, {estimated_w * 1e3:.3f} mW "
              f"from independent enables", flush=True)

    with open(args.table, "w") as handle:
        handle.write("# Generated by tests/self_test_power/macro_energy.py from the bench log; do not edit\n")
        handle.write("instance\tcounted_w\testimated_w\tcorrection_w\n")
        for row in rows:
            handle.write("%s\t%.9g\t%.9g\t%.9g\n" % row)

    if failures:
        for failure in failures:
            print(f"macro_energy: FAIL {failure}")
        sys.exit(1)
    total = sum(row[1] for row in rows)
    print(f"macro_energy: every macro made {WRITES} writes and {READS} reads; clock pins {total * 1e3:.3f} mW counted, "
          f"{sum(row[2] for row in rows) * 1e3:.3f} mW from independent enables")


if __name__ == "__main__":
    main()
