#!/usr/bin/env python3
"""Stretch the channel mouths' keep-outs of a DEF over the read-register rows

Writes a copy of a placed DEF of the compact outline in which every keep-out at
a channel mouth, which leaves the three rows along each bank free, spans the
channel's full height again, as the standard outline's do. Each such keep-out
takes the height of the gap keep-out that adjoins it beside the macro column.
For the floorplan check's failure case: the keep-outs then cover A_DOUT pins.
"""

import re
import sys

source, target, keepout_um, gap_um = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()

# Read the placement blockages and the database units
units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text).group(1))
section = re.search(r"\nBLOCKAGES \d+ ;\n(.*?)\nEND BLOCKAGES", text, re.S)
if not section:
    sys.exit(f"cover_read_pins: {source} has no blockages")
rect = re.compile(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;")
boxes = [tuple(map(int, m.groups())) for m in rect.finditer(section.group(1))]
keepout = round(keepout_um * units)
gap = round(gap_um * units)

# Give each mouth keep-out the height of the gap keep-out beside it
stretched = 0
lines = []
for line in section.group(1).split("\n"):
    match = rect.search(line)
    if match:
        x0, y0, x1, y1 = map(int, match.groups())
        if x1 - x0 == keepout:
            for gx0, gy0, gx1, gy1 in boxes:
                if gx1 - gx0 == gap and (gx0 == x1 or gx1 == x0) and gy0 <= y0 and gy1 >= y1 and (gy0, gy1) != (y0, y1):
                    line = line.replace(match.group(0), f"- PLACEMENT RECT ( {x0} {gy0} ) ( {x1} {gy1} ) ;")
                    stretched += 1
                    break
    lines.append(line)
if stretched == 0:
    sys.exit(f"cover_read_pins: no mouth keep-out of {source} leaves rows free")
text = text[:section.start(1)] + "\n".join(lines) + text[section.end(1):]
open(target, "w").write(text)
print(f"cover_read_pins: stretched {stretched} keep-outs over their channels in {target}")
