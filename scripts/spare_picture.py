#!/usr/bin/env python3
"""Picture of the spare-cell groups of a layout

Draws the die, the SRAMs and every standard cell of the final DEF, with the
spare cells (named spare_*) in orange, and, where a second DEF of a metal-only
change is given, the spares that the change connected in red. Writes a PNG of
the whole block and one of 400 um square around the first connected spare, or
of the north-west corner where none is given.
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


SPARE = re.compile(r"^spare_")


def connected_spares(path):
    """Spare cells that a net of the DEF joins to a cell that is no spare"""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    used = set()
    for net in re.split(r";\s*\n", section):
        pins = re.findall(r"\( (\S+) \S+ \)", re.split(r"\s\+\s", net, maxsplit=1)[0])
        spares = {pin for pin in pins if SPARE.match(pin)}
        if spares and spares != {pin for pin in pins if pin != "PIN"}:
            used |= spares
    return used


def draw(cells, spares, used, window, width, path, marker, sizes):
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
        elif not FILL.match(master) and name not in spares:
            paint(x, y, (110, 110, 110), 0)
    for name in spares - used:
        paint(*cells[name][1:], (255, 160, 0), marker)
    for name in used:
        paint(*cells[name][1:], (255, 30, 30), marker + 1)
    write_png(path, pixels, width, height)
    print(f"spare_picture: wrote {path}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("final", help="final DEF of the layout")
    parser.add_argument("out", help="PNG of the whole block; the crop is written beside it")
    parser.add_argument("--changed", help="DEF of a metal-only change of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their outlines")
    arguments = parser.parse_args()

    units, die, cells = read_components(arguments.final)
    spares = {name for name in cells if SPARE.match(name)}
    if not spares:
        raise SystemExit(f"spare_picture: {arguments.final} holds no spare cell")
    used = set()
    if arguments.changed:
        used = connected_spares(arguments.changed) & spares
        if not used:
            raise SystemExit(f"spare_picture: {arguments.changed} connects no spare cell")
    groups = {re.match(r"(spare_c\d+_r\d+)_", name).group(1) for name in spares}
    print(f"spare_picture: {len(spares)} spare cells in {len(groups)} groups, {len(used)} connected")

    sizes = macro_sizes(arguments.lef, units)
    draw(cells, spares, used, die, 900, arguments.out, 1, sizes)
    # The crop is 400 um square, around the first connected spare by name
    half = 200 * units
    if used:
        x, y = cells[sorted(used)[0]][1:]
        window = (x - half, y - half, x + half, y + half)
    else:
        window = (die[0], die[3] - 2 * half, die[0] + 2 * half, die[3])
    draw(cells, spares, used, window, 900, arguments.out.replace(".png", "_crop.png"), 2, sizes)
    print(f"spare_picture: crop {window[0] / units:.0f} to {window[2] / units:.0f} um in x, "
          f"{window[1] / units:.0f} to {window[3] / units:.0f} um in y")


if __name__ == "__main__":
    main()
