#!/usr/bin/env python3
"""Check that the 160 MHz grade's design file and sign-off configuration repeat the
140 MHz ones but for what the grade changes.

The design file may differ only in the period and target of clk, which must be the
grade's. The configuration may differ only in its included limits file, its design
file, the grade variable SJM_GRADE of each mode, and the hand-off views ([[rebuilt]]),
which the 140 MHz configuration alone rebuilds. Any other difference fails, so the
two grades cannot drift apart unseen.

usage: grade_check.py BASE_DESIGN GRADE_DESIGN BASE_CONFIG GRADE_CONFIG PERIOD_NS GRADE
"""
import copy
import json
import sys
import tomllib


def fail(message):
    print(f"grade-check: FAIL {message}")
    return 1


def main():
    base_design, grade_design, base_config, grade_config, period, grade = sys.argv[1:7]
    period = float(period)
    failures = 0

    with open(base_design) as handle:
        base = json.load(handle)
    with open(grade_design) as handle:
        other = json.load(handle)
    clocks = [clock for clock in other.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        failures += fail(f"{grade_design} has {len(clocks)} clocks on port clk, not 1")
    else:
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != period:
                failures += fail(f"{grade_design}: clk {key} is {clocks[0].get(key)}, not {period}")
    expected = copy.deepcopy(base)
    for clock in expected.get("clocks", []):
        if clock.get("port") == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    if expected != other:
        keys = sorted(k for k in set(expected) | set(other) if expected.get(k) != other.get(k))
        failures += fail(f"{grade_design} differs from {base_design} beyond clk's period in: {', '.join(keys)}")

    with open(base_config, "rb") as handle:
        base = tomllib.load(handle)
    with open(grade_config, "rb") as handle:
        other = tomllib.load(handle)
    base_modes = base.get("mode", [])
    other_modes = other.get("mode", [])
    if len(base_modes) != len(other_modes):
        failures += fail(f"{grade_config} has {len(other_modes)} modes, {base_config} {len(base_modes)}")
    for mode in other_modes:
        if mode.get("vars", {}).get("SJM_GRADE") != grade:
            failures += fail(f"{grade_config}: mode {mode.get('name')} does not set SJM_GRADE = \"{grade}\"")
    expected = copy.deepcopy(base)
    expected.pop("rebuilt", None)
    expected["design"] = other.get("design")
    expected["include"] = [name.replace(".limits.toml", f"_{grade}.limits.toml")
                           if name.endswith(".limits.toml") else name for name in base.get("include", [])]
    for mode in expected.get("mode", []):
        mode.setdefault("vars", {})["SJM_GRADE"] = grade
    if other.get("design") != grade_design:
        failures += fail(f"{grade_config} names design {other.get('design')}, not {grade_design}")
    if expected != other:
        keys = sorted(k for k in set(expected) | set(other) if expected.get(k) != other.get(k))
        failures += fail(f"{grade_config} differs from {base_config} beyond the grade in: {', '.join(keys)}")

    if failures:
        print(f"GRADE CHECK FAIL: {failures} differences")
        return 1
    print(f"GRADE CHECK PASS: {grade_design} and {grade_config} repeat the 140 MHz files but for the {grade} MHz grade")
    return 0


if __name__ == "__main__":
    sys.exit(main())
