#!/usr/bin/env python3
# Changed copies of a GDS file
import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
# 2001-02-03 04:05:06 as the modification and the access time
OTHER_DATE = struct.pack(">12h", 2001, 2, 3, 4, 5, 6, 2001, 2, 3, 4, 5, 6)


def restamp(source, target):
    data = bytearray(open(source, "rb").read())
    position = 0
    stamped = 0

    # Rewrite the dates of the library and of every cell, record by record
    while position + 4 <= len(data):
        length = struct.unpack_from(">H", data, position)[0]
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"break_gds: unreadable record at byte {position} of {source}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"break_gds: date record of {length} bytes at byte {position} of {source}")
            if data[position + 4:position + 28] != OTHER_DATE:
                data[position + 4:position + 28] = OTHER_DATE
                stamped += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        sys.exit(f"break_gds: {source} ends without ENDLIB")
    if not stamped:
        sys.exit(f"break_gds: no date of {source} changed")
    open(target, "wb").write(data)
    print(f"break_gds: {stamped} dates of {source} set to 2001-02-03 in {target}")


def add_box(source, target, layer_text, box_text):
    import klayout.db as db

    layer, datatype = (int(part) for part in layer_text.split("/"))
    left, bottom, right, top = (float(part) for part in box_text.split(","))
    layout = db.Layout()
    layout.read(source)
    top_cell = layout.top_cell()
    index = layout.layer(layer, datatype)
    box = db.DBox(left, bottom, right, top).to_itype(layout.dbu)

    # Refuse a box that the layer already covers, which would change no geometry
    drawn = db.Region(top_cell.begin_shapes_rec_overlapping(index, box))
    new_area = (db.Region(box) - drawn).area() * layout.dbu ** 2
    if new_area <= 0:
        sys.exit(f"break_gds: layer {layer_text} already covers {box_text}")

    top_cell.shapes(index).insert(box)
    layout.write(target)
    print(f"break_gds: added a {layer_text} box at ({box_text}) um to {top_cell.name} in {target}, "
          f"{new_area:.4f} um2 of it new")


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of a GDS file")
    parser.add_argument("source")
    parser.add_argument("target")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--dates", action="store_true", help="set every date to another, nothing else")
    change.add_argument("--add", nargs=2, metavar=("LAYER/DATATYPE", "LEFT,BOTTOM,RIGHT,TOP"),
                        help="add a box in um to the top cell")
    arguments = parser.parse_args()
    if arguments.dates:
        restamp(arguments.source, arguments.target)
    else:
        add_box(arguments.source, arguments.target, *arguments.add)


if __name__ == "__main__":
    main()
