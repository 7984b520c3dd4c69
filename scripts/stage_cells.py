#!/usr/bin/env python3
"""Stage cell count"""

import re
import sys
from pathlib import Path

STAGES = [
    ("placement", "2_place.def"),
    ("clock tree", "3_cts.def"),
    ("routing", "4_route.def"),
    ("ECO and final", "6_final.def"),
]

# Roles by the name that each step gives its cells, first match wins
ROLES = [
    ("fill", re.compile(r"^FILLER")),
    ("spare cells", re.compile(r"^spare_c\d+_r\d+_")),
    ("clock buffers", re.compile(r"^clkbuf_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output|scan_port_buffer_\w+)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|remap|buffer)\d+$")),
    ("antenna diodes", re.compile(r"^(ANTENNA|antenna)")),
]


def role_of(name):
    for role, pattern in ROLES:
        if pattern.match(name):
            return role
    return "logic and taps"


def count_components(path):
    counts = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                role = role_of(name)
                counts[role] = counts.get(role, 0) + 1
    if not in_components:
        raise SystemExit(f"stage_cells: no COMPONENTS section in {path}")
    return counts


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: stage_cells.py PNR_DIR")
    pnr_dir = Path(sys.argv[1])
    roles = [role for role, _ in ROLES[1:]] + ["logic and taps"]
    rows = []
    for stage, file_name in STAGES:
        path = pnr_dir / file_name
        if not path.exists():
            raise SystemExit(f"stage_cells: {path} is missing")
        print(f"stage_cells: reading {path}", file=sys.stderr)
        rows.append((stage, count_components(path)))

    # Cells of each role after each stage, and what the stage added
    width = max(len(role) for role in roles) + 2
    header = f"{'Cells':<{width}}" + "".join(f"{stage:>18}" for stage, _ in rows)
    print(header)
    for role in roles:
        line = f"{role:<{width}}"
        previous = 0
        for _, counts in rows:
            value = counts.get(role, 0)
            change = value - previous
            line += f"{value:>9,} {change:>+7,}"
            previous = value
        print(line)
    totals = [sum(c for r, c in counts.items() if r != "fill") for _, counts in rows]
    line = f"{'total without fill':<{width}}"
    previous = 0
    for value in totals:
        line += f"{value:>9,} {value - previous:>+7,}"
        previous = value
    print(line)


if __name__ == "__main__":
    main()
