#!/usr/bin/env python3
"""Check that the 160 MHz grade's design file and sign-off configuration repeat the
140 MHz ones but for what the grade changes.

The design file may differ only in the period and target of clk, which must be the
grade's. The configuration may differ only in its included limits file, its design
file, the grade variable SJM_GRADE of each mode, and the hand-off views ([[rebuilt]]),
which the 140 MHz configuration alone rebuilds. Any other difference fails, so the
two grades cannot drift apart unseen.

With --outline it checks instead that a configuration of the compact outline repeats
the standard outline's configuration of the same grade but for what the outline
changes: its locked limits and supply feed points (the included files' names take the
outline's name), the final DEF and GDS of the outline's build folder, and the hand-off
views that it rebuilds, committed under views/OUTLINE and built in the outline's build
folder. The synthesized netlist and everything else must be equal.

usage: grade_check.py BASE_DESIGN GRADE_DESIGN BASE_CONFIG GRADE_CONFIG PERIOD_NS GRADE
       grade_check.py --outline BASE_CONFIG OUTLINE_CONFIG OUTLINE
"""
import copy
import json
import sys
import tomllib


def fail(message):
    print(f"grade-check: FAIL {message}")
    return 1


def outline_name(name, outline):
    """Name an included file of the outline: lichinga_sjm_160.limits.toml -> lichinga_sjm_OUTLINE_160.limits.toml"""
    folder, _, file = name.rpartition("/")
    stem, dot, suffix = file.partition(".")
    parts = stem.split("_")
    grade = [parts.pop()] if parts[-1].isdigit() else []
    return f"{folder}/" * bool(folder) + "_".join(parts + [outline] + grade) + dot + suffix


def check_outline(base_config, outline_config, outline):
    """Compare a configuration of an outline with the standard outline's of its grade"""
    with open(base_config, "rb") as handle:
        base = tomllib.load(handle)
    with open(outline_config, "rb") as handle:
        other = tomllib.load(handle)
    expected = copy.deepcopy(base)
    expected["include"] = [outline_name(name, outline) for name in base.get("include", [])]
    files = expected.get("files", {})
    for key in ("def", "gds"):
        if key in files:
            files[key] = files[key].replace("build/pnr/", f"build/{outline}/pnr/", 1)
    for entry in expected.get("rebuilt", []):
        entry["committed"] = entry["committed"].replace("views/", f"views/{outline}/", 1)
        entry["built"] = entry["built"].replace("build/views/", f"build/{outline}/views/", 1)
    if expected == other:
        print(f"OUTLINE CHECK PASS: {outline_config} repeats {base_config} but for the {outline} outline")
        return 0
    keys = sorted(k for k in set(expected) | set(other) if expected.get(k) != other.get(k))
    for key in keys:
        if isinstance(expected.get(key), dict) and isinstance(other.get(key), dict):
            inner = sorted(k for k in set(expected[key]) | set(other[key]) if expected[key].get(k) != other[key].get(k))
            print(f"grade-check: {key}: {', '.join(inner)} differ")
    print(f"grade-check: FAIL {outline_config} differs from {base_config} beyond the outline in: {', '.join(keys)}")
    print("OUTLINE CHECK FAIL")
    return 1


def main():
    if sys.argv[1] == "--outline":
        return check_outline(*sys.argv[2:5])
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
