#!/usr/bin/env python3
"""Standard-cell utilization"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b.*;\s*$")


def read_sizes(paths):
    sizes = {}
    classes = {}
    dimensions = {}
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
                dimensions[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes, dimensions


def read_regions(path):
    """Region boxes of a floorplan DEF, in database units"""
    regions = {}
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["REGIONS"]:
            inside = True
        elif words[:2] == ["END", "REGIONS"]:
            break
        elif inside and words[:1] == ["-"]:
            numbers = [int(word) for word in words[2:] if word.lstrip("-").isdigit()]
            regions[words[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
    if not regions:
        sys.exit(f"utilization: FAIL: {path} has no regions")
    return regions


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the core outside the SRAMs")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--spares", default=r"^spare_c\d+_r\d+_", help="name pattern of spare cells")
    parser.add_argument("--regions", help="floorplan DEF whose unit regions to report the density of")
    args = parser.parse_args()
    spare = re.compile(args.spares)

    print(f"utilization: reading {len(args.lef)} LEF files and {args.def_file}", flush=True)
    sizes, classes, dimensions = read_sizes(args.lef)
    placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    centers = []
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
            if kind in ("other", "spare"):
                at = placed.search(line)
                if not at:
                    sys.exit(f"utilization: FAIL: {args.def_file}:{number}: {name} is not placed")
                width, height = dimensions[master]
                if at.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centers.append((int(at.group(1)) + width * units / 2, int(at.group(2)) + height * units / 2, sizes[master]))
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

    # Density of the unit regions, with the lane band and the center column as wholes
    if args.regions:
        regions = read_regions(args.regions)
        groups = {"lane band": [name for name in regions if re.fullmatch(r"lane_\d+", name)],
                  "center column": [name for name in ("spectrum", "capture") if name in regions]}
        if len(groups["lane band"]) != 16 or len(groups["center column"]) != 2:
            sys.exit(f"utilization: FAIL: {args.regions} lacks the 16 lane slices or the center column's two regions")
        print(f"Density of the unit regions of {args.regions}, standard cells without fill, by cell center:")
        for label, names in list(groups.items()) + [(name, [name]) for name in ("phase", "control", "spectrum", "capture")]:
            boxes = [box for name in names for box in regions[name]]
            box_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / units / units
            inside = sum(size for x, y, size in centers
                         if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes))
            print(f"  {label:<14} {box_area:>12,.0f} um2 {inside:>12,.0f} um2 of cells {100 * inside / box_area:6.2f}%")


if __name__ == "__main__":
    main()
