#!/usr/bin/env python3
"""Side-by-side picture of two layouts drawn at one scale

usage: side_by_side.py OUT.png LEFT.png RIGHT.png [GAP_PIXELS]
The pictures stand on a common baseline, so that their dies compare in size.
"""

import sys

import klayout.lay as lay

out, left_file, right_file = sys.argv[1:4]
gap = int(sys.argv[4]) if len(sys.argv) > 4 else 24

# Read both pictures
left = lay.PixelBuffer.read_png(left_file)
right = lay.PixelBuffer.read_png(right_file)
width = left.width() + gap + right.width()
height = max(left.height(), right.height())
print(f"side_by_side: {left_file} {left.width()}x{left.height()}, {right_file} {right.width()}x{right.height()}")

# Copy them onto a black sheet, bottoms aligned
sheet = lay.PixelBuffer(width, height)
sheet.fill(0xff000000)
for picture, x0 in ((left, 0), (right, left.width() + gap)):
    y0 = height - picture.height()
    for y in range(picture.height()):
        for x in range(picture.width()):
            sheet.set_pixel(x0 + x, y0 + y, picture.pixel(x, y))
sheet.write_png(out)
print(f"side_by_side: wrote {out}, {width}x{height}")
