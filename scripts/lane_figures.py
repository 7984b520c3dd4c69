#!/usr/bin/env python3
# Lane figures of the sustained run

import re
import sys
from pathlib import Path

LANES = 16
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)$")


def fail(message):
    print(f"lane_figures: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(label, path):
    print(f"lane_figures: reading the {label} log {path}", file=sys.stderr)
    log = Path(path)
    if not log.is_file():
        fail(f"{label} log {path} does not exist")
    figures = {}
    verdicts = []
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), start=1):
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        name, value = match.group(1), int(match.group(2))
        if name in figures and figures[name] != value:
            fail(f"{path}:{number}: {name} is {value} here and {figures[name]} earlier")
        figures[name] = value

    # Only a run that passed gives figures worth reporting
    if verdicts != ["BENCH PASS"]:
        fail(f"{label} log {path} does not end in a single BENCH PASS (seen: {', '.join(verdicts) or 'no verdict'})")

    # Every lane and the dropped-residual count must be there
    wanted = [f"latency_lane_{lane}_cycles" for lane in range(LANES)] + ["dropped_residuals"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{label} log {path} lacks FIGURE {', '.join(missing)}")
    print(f"lane_figures: {len(figures)} figures in the {label} log", file=sys.stderr)
    return figures


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        fail("usage: lane_figures.py RTL_BENCH_LOG FINAL_NETLIST_LOG")
    rtl = read_figures("RTL", sys.argv[1])
    final = read_figures("final netlist", sys.argv[2])

    # Latency of every lane
    rows = [[str(lane), str(rtl[f"latency_lane_{lane}_cycles"]), str(final[f"latency_lane_{lane}_cycles"])]
            for lane in range(LANES)]
    print(table(["Lane", "Latency on RTL (cycles)", "Latency on the final netlist (cycles)"], rows))
    print()

    # Dropped residuals of both runs
    print(table(["Figure", "RTL", "Final netlist"],
                [["dropped residuals", str(rtl["dropped_residuals"]), str(final["dropped_residuals"])]]))


if __name__ == "__main__":
    main()
