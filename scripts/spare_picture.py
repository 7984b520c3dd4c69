#!/usr/bin/env python3
"""Picture of the spare-cell groups of a layout"""

import argparse
import re
import struct
import zlib

FILL = re.compile(r"^sg13g2_(fill|decap)")
SPARE = re.compile(r"^spare_")
SPARE_GROUP = re.compile(r"^(spare_c\d+_r\d+)_([a-z0-9]+)_\d+$")
TIE_NET = re.compile(r"^(spare_c\d+_r\d+)_(lo|hi)_\d+$")

BACKGROUND = (0, 0, 0)
CELL = (110, 110, 110)
CELL_BODY = (55, 55, 55)
SRAM = (40, 90, 40)
SPARE_CELL = (255, 160, 0)
USED_SPARE = (255, 30, 30)
FRAME = (255, 230, 0)
TEXT = (230, 230, 230)
STRIP = (25, 25, 25)
LAYERS = {
    "Metal1": ((140, 140, 255), "blue", "M1"),
    "Metal2": ((0, 210, 255), "cyan", "M2"),
    "Metal3": ((0, 255, 120), "green", "M3"),
    "Metal4": ((255, 60, 255), "magenta", "M4"),
    "Metal5": ((255, 255, 255), "white", "M5"),
}

# Glyphs of 5 x 7 pixels, one hex number a row, bit 4 at the left
GLYPHS = {
    "A": "0e 11 11 1f 11 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1e 11 11 11 11 11 1e", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 0a 04 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    "-": "00 00 00 1f 00 00 00", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "/": "01 01 02 04 08 10 10", ":": "00 0c 0c 00 0c 0c 00", "_": "00 00 00 00 00 00 1f",
}


def read_components(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells[name] = (master, int(x), int(y), orient)
    return units, die, cells


def read_nets(text):
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for record in re.split(r";\s*\n", section):
        name = re.search(r"^\s*- (\S+)", record, re.M)
        if name:
            nets[name.group(1)] = record
    return nets


def connections(record):
    return frozenset(re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", record, maxsplit=1)[0]))


def write_png(path, pixels, width, height, notes=()):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for keyword, value in notes:
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def macro_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                block = bool(kind) and kind.group(1) == "BLOCK"
                sizes[name] = (float(size.group(1)) * units, float(size.group(2)) * units, block)
    return sizes


def connected_spares(nets):
    """Spares that a patch uses, tie cells aside: any pin on a net that is no tie net of the group"""
    used = set()
    for net, record in nets.items():
        tie = TIE_NET.match(net)
        for cell, _ in connections(record):
            spare = SPARE_GROUP.match(cell)
            if spare and not spare.group(2).startswith("tie") and not (tie and tie.group(1) == spare.group(1)):
                used.add(cell)
    return used


def route_shapes(name, record):
    """Wires, vias and patches of a net's routing as (layer, x0, y0, x1, y1)"""
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", record)
    if not start:
        return []
    tokens = record[start.start():].split()
    shapes = []
    layer = last = None
    after_via = False
    index = 0

    def fail(message):
        raise SystemExit(f"spare_picture: net {name}: {message} at token {index} of its routing")

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 2 >= len(tokens) or tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            layer, last, after_via = tokens[index + 2], None, False
            index += 3
        elif token == "NEW":
            layer, last, after_via = tokens[index + 1], None, False
            index += 2
        elif token == "(":
            if ")" not in tokens[index:index + 5]:
                fail("a point that is not closed")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                fail("a point that cannot be read")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                if after_via:
                    fail("a wire that goes on after a via")
                shapes.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail("a patch that cannot be read")
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index += 7
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            if last is None or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                fail("a virtual point that cannot be read")
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == ";":
            break
        else:
            if last is None:
                fail(f"'{token}' where a point was expected")
            shapes.append((layer, last[0], last[1], last[0], last[1]))
            after_via = True
            index += 1
    return shapes


class Canvas:
    def __init__(self, width, height, color=BACKGROUND):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(color) * (width * height))

    def fill(self, left, top, right, bottom, color):
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if left >= right or top >= bottom:
            return
        row_bytes = bytes(color) * (right - left)
        for row in range(top, bottom):
            offset = (row * self.width + left) * 3
            self.pixels[offset:offset + len(row_bytes)] = row_bytes

    def outline(self, left, top, right, bottom, color, thickness):
        self.fill(left, top, right, top + thickness, color)
        self.fill(left, bottom - thickness, right, bottom, color)
        self.fill(left, top, left + thickness, bottom, color)
        self.fill(right - thickness, top, right, bottom, color)

    def text(self, x, y, string, color, scale):
        for character in string.upper():
            if character not in GLYPHS:
                raise SystemExit(f"spare_picture: no glyph for '{character}' in '{string}'")
            for row, bits in enumerate(GLYPHS[character].split()):
                for column in range(5):
                    if int(bits, 16) & (16 >> column):
                        left, top = x + column * scale, y + row * scale
                        self.fill(left, top, left + scale, top + scale, color)
            x += 6 * scale
        return x

    def paste(self, other, x, y):
        for row in range(other.height):
            if 0 <= y + row < self.height:
                source = other.pixels[row * other.width * 3:(row + 1) * other.width * 3]
                offset = ((y + row) * self.width + x) * 3
                self.pixels[offset:offset + len(source)] = source

    def write(self, path, notes):
        write_png(path, self.pixels, self.width, self.height, notes)
        print(f"spare_picture: wrote {path}, {self.width} x {self.height} pixels")


def text_width(string, scale):
    return 6 * scale * len(string)


def draw(cells, spares, used, window, scale, marker, sizes, shapes, line, bodies=False):
    """The layout inside window, at scale pixels a DEF unit, with cells as bodies or as points"""
    x0, y0, x1, y1 = window
    width = max(round((x1 - x0) * scale), 1)
    height = int((y1 - y0) * scale) + 1
    canvas = Canvas(width, height)

    def column(x):
        return int((x - x0) * scale)

    def row(y):
        return height - 1 - int((y - y0) * scale)

    def paint(x, y, color, size):
        canvas.fill(column(x) - size, row(y) - size, column(x) + size + 1, row(y) + size + 1, color)

    def body(cell):
        master, x, y, orient = cell
        cell_width, cell_height = sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        # Leave a seam of one pixel so that neighbours stay apart
        return (column(x), row(y + cell_height) + 1, max(column(x + cell_width) - 1, column(x) + 1), row(y) + 1)

    for name, cell in cells.items():
        master, x, y, _ = cell
        reach_x, reach_y = sizes.get(master, (0, 0))[:2]
        if x > x1 or y > y1 or x + max(reach_x, reach_y) < x0 or y + max(reach_x, reach_y) < y0:
            continue
        if master in sizes and sizes[master][2]:
            macro_width, macro_height = sizes[master][:2]
            canvas.fill(column(x), row(y + macro_height), column(x + macro_width), row(y) + 1, SRAM)
        elif FILL.match(master) or name in spares:
            continue
        elif bodies and master in sizes:
            canvas.fill(*body(cell), CELL_BODY)
        else:
            paint(x, y, CELL, 0)
    for names, color, size in ((spares - used, SPARE_CELL, marker), (used, USED_SPARE, marker + 1)):
        for name in names:
            if bodies and cells[name][0] in sizes:
                canvas.fill(*body(cells[name]), color)
            else:
                paint(*cells[name][1:3], color, size)

    # Draw the wires of the marked nets, lower layers first
    for layer in LAYERS:
        color = LAYERS[layer][0]
        for _, left, bottom, right, top in (shape for shape in shapes if shape[0] == layer):
            left, right = sorted((left, right))
            bottom, top = sorted((bottom, top))
            start = line // 2
            canvas.fill(column(left) - start, row(top) - start, column(right) - start + line, row(bottom) - start + line,
                        color)

    # Draw the used spares again over the wires, so that no wire hides them
    for name in used:
        if bodies and cells[name][0] in sizes:
            canvas.outline(*body(cells[name]), USED_SPARE, 2)
        else:
            paint(*cells[name][1:3], USED_SPARE, marker + 2)
    return canvas


def legend(entries, width, scale):
    """A strip below the picture with a swatch and a label for each colour"""
    swatch = 7 * scale
    gap = 2 * scale
    lines = [[]]
    x = gap
    for color, label, kind in entries:
        span = swatch + scale * 2 + text_width(label, scale) + gap * 2
        if lines[-1] and x + span > width:
            lines.append([])
            x = gap
        lines[-1].append((x, color, label, kind))
        x += span
    canvas = Canvas(width, gap + len(lines) * (swatch + gap), STRIP)
    for number, line in enumerate(lines):
        y = gap + number * (swatch + gap)
        for x, color, label, kind in line:
            if kind == "frame":
                canvas.outline(x, y, x + swatch, y + swatch, color, max(scale // 2, 1))
            else:
                canvas.fill(x, y, x + swatch, y + swatch, color)
            canvas.text(x + swatch + scale * 2, y, label, TEXT, scale)
    return canvas


def stack(picture, strip):
    canvas = Canvas(picture.width, picture.height + strip.height)
    canvas.paste(picture, 0, 0)
    canvas.paste(strip, 0, picture.height)
    return canvas


def change_groups(points, units, die, limit=4):
    """Boxes around the groups of points of the change, at most limit of them"""
    margin = 20 * units
    least = 150 * units
    size = 100 * units
    while True:
        buckets = {}
        for x, y in points:
            buckets.setdefault((x // size, y // size), []).append((x, y))
        parent = {key: key for key in buckets}

        def root(key):
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        for column, row in buckets:
            for other in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                if other in buckets:
                    parent[root(other)] = root((column, row))
        members = {}
        for key, bucket in buckets.items():
            members.setdefault(root(key), []).extend(bucket)
        boxes = []
        for group in members.values():
            xs = [x for x, _ in group]
            ys = [y for _, y in group]
            box = [min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin]
            for low, high in ((0, 2), (1, 3)):
                short = least - (box[high] - box[low])
                if short > 0:
                    box[low] -= short // 2
                    box[high] += short - short // 2
            boxes.append(box)

        # Join boxes that overlap after the margins
        joined = True
        while joined:
            joined = False
            for first in range(len(boxes)):
                for second in range(first + 1, len(boxes)):
                    a, b = boxes[first], boxes[second]
                    if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                        boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                        del boxes[second]
                        joined = True
                        break
                if joined:
                    break
        if len(boxes) <= limit:
            break
        size *= 2

    # Move each box inside the die where it fits, and cut it at the die's edges where it does not
    inside = []
    for box in boxes:
        for low, high in ((0, 2), (1, 3)):
            shift = max(die[low] - box[low], 0) - max(box[high] - die[high], 0)
            box[low] += shift
            box[high] += shift
        inside.append((max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3])))
    return sorted(inside, key=lambda box: (-box[3], box[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("final", help="final DEF of the layout")
    parser.add_argument("out", help="PNG of the whole block; the crop is written beside it")
    parser.add_argument("--changed", help="DEF of a metal-only change of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and cells, for their outlines")
    parser.add_argument("--nets", nargs="+", metavar="NAME",
                        help="draw these nets instead of those whose connections differ")
    arguments = parser.parse_args()

    print(f"spare_picture: reading {arguments.final}")
    final_text = open(arguments.final).read()
    units, die, cells = read_components(final_text)
    spares = {name for name in cells if SPARE.match(name)}
    if not spares:
        raise SystemExit(f"spare_picture: {arguments.final} holds no spare cell")
    groups = {re.match(r"(spare_c\d+_r\d+)_", name).group(1) for name in spares}

    # Compare the nets with those of the final DEF
    used = set()
    changed = {}
    removed = []
    changed_cells = {}
    drawn_nets = read_nets(final_text)
    if arguments.changed:
        print(f"spare_picture: reading {arguments.changed}")
        changed_text = open(arguments.changed).read()
        _, changed_die, changed_cells = read_components(changed_text)
        start_nets, drawn_nets = drawn_nets, read_nets(changed_text)
        del changed_text
        moved = sum(1 for name, cell in changed_cells.items() if cells.get(name) != cell)
        moved += sum(1 for name in cells if name not in changed_cells)
        if moved or changed_die != die:
            print(f"spare_picture: note: {moved} cells differ between the two DEFs, and the picture shows "
                  f"those of {arguments.final}")
        used = connected_spares(drawn_nets) & spares
        for name, record in drawn_nets.items():
            if name not in start_nets:
                changed[name] = "new"
            elif connections(record) != connections(start_nets[name]):
                changed[name] = "changed"
        removed = sorted(name for name in start_nets if name not in drawn_nets)
        if not used and not changed and not removed:
            raise SystemExit(f"spare_picture: {arguments.changed} connects no spare cell and changes no net "
                             f"against {arguments.final}, so there is no change to draw")
        print(f"spare_picture: {len(changed)} nets of {arguments.changed} differ in their connections "
              f"({sum(1 for kind in changed.values() if kind == 'new')} new), {len(removed)} removed")
        for name in removed:
            print(f"spare_picture:   removed {name}, whose wires are not drawn")
    del final_text
    print(f"spare_picture: {len(spares)} spare cells in {len(groups)} groups, {len(used)} connected")

    # Collect the wires to draw
    marked = sorted(changed)
    if arguments.nets:
        marked = []
        for name in arguments.nets:
            found = name if name in drawn_nets else re.sub(r"([\[\]])", r"\\\1", name)
            if found not in drawn_nets:
                raise SystemExit(f"spare_picture: no net {name} in {arguments.changed or arguments.final}")
            marked.append(found)
    shapes = []
    for name in marked:
        net_shapes = route_shapes(name, drawn_nets[name])
        unknown = {shape[0] for shape in net_shapes} - set(LAYERS)
        if unknown:
            raise SystemExit(f"spare_picture: net {name} has wires on {', '.join(sorted(unknown))}, "
                             "which have no colour")
        length = sum(abs(shape[3] - shape[1]) + abs(shape[4] - shape[2]) for shape in net_shapes
                     if shape[1] == shape[3] or shape[2] == shape[4]) / units
        status = changed.get(name, "named")
        print(f"spare_picture:   {status:7s} {name}: {length:.1f} um of wire"
              + ("" if net_shapes else ", not routed"))
        shapes += net_shapes
    layers = [layer for layer in LAYERS if any(shape[0] == layer for shape in shapes)]
    if marked:
        print(f"spare_picture: nets drawn: {len(marked)}, on {', '.join(layers) or 'no layer'}")

    # Frame the groups of the change, or else the north-west corner
    # The frames take the cells that the change uses and connects to, and not its wires,
    # because the wires of one long net would join every group into one tall frame.
    sizes = macro_sizes(arguments.lef, units)
    placed = dict(changed_cells, **cells)
    anchors = set(used) | {cell for name in marked for cell, _ in connections(drawn_nets[name]) if cell in placed}
    points = []
    for name in sorted(anchors):
        master, x, y, _ = placed[name]
        cell_width, cell_height = sizes.get(master, (0, 0))[:2]
        points.append((x + int(cell_width) // 2, y + int(cell_height) // 2))
    if points:
        windows = change_groups(points, units, die)
    else:
        windows = [(die[0], die[3] - 400 * units, die[0] + 400 * units, die[3])]

    # Build the legend and the caption
    entries = [(CELL, "cell", "fill"), (SRAM, "SRAM", "fill"), (SPARE_CELL, "spare", "fill")]
    caption = ["grey cells", "green SRAMs", "orange spare cells"]
    if arguments.changed:
        entries.append((USED_SPARE, "used", "fill"))
        caption.append("red spares that the change connects")
    for layer in layers:
        entries.append((LAYERS[layer][0], LAYERS[layer][2], "fill"))
    if layers:
        caption.append("wires of the " + ("named" if arguments.nets else "changed") + " nets by layer ("
                       + ", ".join(f"{layer} {LAYERS[layer][1]}" for layer in layers) + ")")
    if points:
        caption.append("yellow numbered frames for the crops")
    caption = "Colours: " + ", ".join(caption)
    crop_path = arguments.out.replace(".png", "_crop.png")

    # Draw the whole block with a numbered frame for each crop
    scale = 900 / (die[2] - die[0])
    picture = draw(cells, spares, used, die, scale, 1, sizes, shapes, 3)
    if points:
        for number, (left, bottom, right, top) in enumerate(windows, 1):
            column, row = int((left - die[0]) * scale), picture.height - 1 - int((top - die[1]) * scale)
            picture.outline(column, row, int((right - die[0]) * scale) + 1,
                            picture.height - int((bottom - die[1]) * scale), FRAME, 3)
            label_x = column - text_width(str(number), 5) - 4
            picture.text(label_x if label_x >= 0 else int((right - die[0]) * scale) + 4, row, str(number), FRAME, 5)
    frame_entries = [(FRAME, "crop", "frame")] if points else []
    stack(picture, legend(entries + frame_entries, picture.width, 5)).write(
        arguments.out, [("Software", "scripts/spare_picture.py"), ("Description", caption)])

    # Draw the crops side by side at one scale, each under its number and bounds
    if not points:
        scale = 900 / (windows[0][2] - windows[0][0])
    else:
        tallest = max(top - bottom for _, bottom, _, top in windows)
        total = sum(right - left for left, _, right, _ in windows)
        scale = min(800 / tallest, 1500 / total, 5 / units)
    # Draw cells as bodies where a micron spans a pixel and a half or more
    bodies = scale * units >= 1.5
    panels = [draw(cells, spares, used, window, scale, 2, sizes, shapes, 2, bodies) for window in windows]
    title = 24 if points else 0
    gap = 12
    width = sum(panel.width for panel in panels) + gap * (len(panels) - 1)
    sheet = Canvas(width, title + max(panel.height for panel in panels), STRIP)
    x = 0
    for number, (panel, window) in enumerate(zip(panels, windows), 1):
        if points:
            sheet.text(x + 4, 5, f"{number}  x {window[0] / units:.0f}-{window[2] / units:.0f}, "
                       f"y {window[1] / units:.0f}-{window[3] / units:.0f} um", TEXT, 2)
        sheet.paste(panel, x, title)
        x += panel.width + gap
    crop_entries = [(CELL_BODY if bodies else CELL, "cell", "fill")] + entries[1:]
    stack(sheet, legend(crop_entries, width, 3)).write(
        crop_path, [("Software", "scripts/spare_picture.py"), ("Description", caption)])
    for number, window in enumerate(windows, 1):
        print(f"spare_picture: crop {number}: {window[0] / units:.0f} to {window[2] / units:.0f} um in x, "
              f"{window[1] / units:.0f} to {window[3] / units:.0f} um in y")
    print(f"spare_picture: {caption}")


if __name__ == "__main__":
    main()
