#!/usr/bin/env python3
"""Picture of the cells that an ECO added to a layout

Draws the die, the SRAMs and every standard cell of the final DEF, with the
cells that the patch added in red and those that the ECO stage added after it
in blue, and writes a PNG of the whole block and one cropped to the new cells.
"""

import argparse
import re
import struct
import zlib

FILL = re.compile(r"^sg13g2_(fill|decap)")


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        cells[name] = (master, int(x), int(y))
    return units, die, cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def macro_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", open(path).read(), re.S):
            sizes[name] = (float(width) * units, float(height) * units)
    return sizes


def draw(cells, added, repaired, window, width, path, marker, sizes):
    x0, y0, x1, y1 = window
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x, y, color, size):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    offset = ((row + dy) * width + column + dx) * 3
                    pixels[offset:offset + 3] = bytes(color)

    for name, (master, x, y) in cells.items():
        if master in sizes:
            macro_width, macro_height = sizes[master]
            step = 1 / scale
            for row in range(int(macro_height * scale)):
                for column in range(int(macro_width * scale)):
                    paint(x + column * step, y + row * step, (40, 90, 40), 0)
        elif not FILL.match(master) and name not in added and name not in repaired:
            paint(x, y, (110, 110, 110), 0)
    for name in repaired:
        paint(*cells[name][1:], (60, 120, 255), marker)
    for name in added:
        paint(*cells[name][1:], (255, 40, 40), marker)
    write_png(path, pixels, width, height)
    print(f"eco_picture: wrote {path}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the layout before the ECO")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("report", help="report of the patch, which lists the cells it added")
    parser.add_argument("out", help="PNG of the whole block; the crop is written beside it")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their outlines")
    arguments = parser.parse_args()

    units, die, cells = read_components(arguments.final)
    _, _, start_cells = read_components(arguments.start)
    listed = re.findall(r"^\s+(\S+)\s+\S+\s+[0-9.]+\s+[0-9.]+$",
                        open(arguments.report).read().split("Added cells and their places")[-1], re.M)
    added = {name for name in cells if name.replace("\\", "") in {entry.replace("\\", "") for entry in listed}}
    if len(added) != len(listed):
        raise SystemExit(f"eco_picture: {len(listed)} cells in the report, {len(added)} found in {arguments.final}")
    repaired = {name for name, (master, _, _) in cells.items()
                if name not in start_cells and name not in added and not FILL.match(master)}
    print(f"eco_picture: {len(added)} cells of the patch, {len(repaired)} of the ECO stage")

    sizes = macro_sizes(arguments.lef, units)
    draw(cells, added, repaired, die, 900, arguments.out, 3, sizes)
    margin = 30 * units
    xs = [cells[name][1] for name in added | repaired]
    ys = [cells[name][2] for name in added | repaired]
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    draw(cells, added, repaired, window, 900, arguments.out.replace(".png", "_crop.png"), 2, sizes)
    print(f"eco_picture: crop {window[0] / units:.0f} to {window[2] / units:.0f} um in x, "
          f"{window[1] / units:.0f} to {window[3] / units:.0f} um in y")


if __name__ == "__main__":
    main()
