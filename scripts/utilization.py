#!/usr/bin/env python3
"""Standard-cell utilization"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b.*;\s*$")


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                macro = None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the core outside the SRAMs")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--spares", default=r"^spare_c\d+_r\d+_", help="name pattern of spare cells")
    args = parser.parse_args()
    spare = re.compile(args.spares)

    print(f"utilization: reading {len(args.lef)} LEF files and {args.def_file}", flush=True)
    sizes, classes = read_sizes(args.lef)
    units = None
    rows = []
    area = {"sram": 0.0, "fill": 0.0, "spare": 0.0, "other": 0.0}
    count = {"sram": 0, "fill": 0, "spare": 0, "other": 0}
    section = None
    for number, line in enumerate(open(args.def_file), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = "done"
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match or match.group(2) not in sizes:
                sys.exit(f"utilization: FAIL: {args.def_file}:{number}: unread component or unknown master")
            name, master = match.groups()
            kind = ("sram" if classes.get(master) == "BLOCK" else "fill" if classes.get(master) == "CORE SPACER"
                    else "spare" if spare.match(name.replace("\\", "")) else "other")
            area[kind] += sizes[master]
            count[kind] += 1
    if units is None or not rows or section != "done":
        sys.exit(f"utilization: FAIL: {args.def_file} lacks units, rows or components")

    # Core from the rows, less the SRAMs
    row_height = min(y for _, y, _ in rows if y > min(y for _, y, _ in rows)) - min(y for _, y, _ in rows)
    core = ((max(x + width for x, _, width in rows) - min(x for x, _, _ in rows)) *
            (max(y for _, y, _ in rows) + row_height - min(y for _, y, _ in rows))) / units / units
    free = core - area["sram"]
    cells = area["other"] + area["spare"]
    print(f"Core {core:,.0f} um2, {count['sram']} SRAMs {area['sram']:,.0f} um2, outside the SRAMs {free:,.0f} um2")
    print(f"Standard cells without fill:  {count['other'] + count['spare']:>7,} cells {cells:>12,.0f} um2 "
          f"{100 * cells / free:6.2f}%")
    print(f"  of which spares:            {count['spare']:>7,} cells {area['spare']:>12,.0f} um2 "
          f"{100 * area['spare'] / free:6.2f}%")
    print(f"Standard cells without spares:{count['other']:>7,} cells {area['other']:>12,.0f} um2 "
          f"{100 * area['other'] / free:6.2f}%")
    print(f"Fill: {count['fill']:,} cells {area['fill']:,.0f} um2")
    print(f"Cells and SRAMs over the whole core: {100 * (cells + area['sram']) / core:.2f}%")


if __name__ == "__main__":
    main()
