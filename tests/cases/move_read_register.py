#!/usr/bin/env python3
"""Move one SRAM read register in a DEF to the other edge of its mirrored bank

Writes a copy of a placed DEF in which the register on A_DOUT[BIT] of a
mirrored SRAM, whose pins are on its top edge, stands two rows below the
bottom edge instead, for the floorplan check's failure case.
"""

import re
import sys

source, target, macro, bit = sys.argv[1:5]
text = open(source).read()

# Find the macro's place and orientation
placement = re.search(r"\n    - " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text)
if not placement:
    sys.exit(f"move_read_register: {macro} is not placed in {source}")
macro_y, orient = int(placement.group(2)), placement.group(3)
if orient != "FS":
    sys.exit(f"move_read_register: {macro} stands {orient}, not mirrored (FS)")

# Find the register that the pin drives
net = re.search(r"\n    - \S+ ([^;]*\( " + re.escape(macro) + r" A_DOUT\[" + bit + r"\] \)[^;]*);", text)
if not net:
    sys.exit(f"move_read_register: no net on {macro}/A_DOUT[{bit}]")
register = re.search(r"\( (\S+) D \)", net.group(1))
if not register:
    sys.exit(f"move_read_register: {macro}/A_DOUT[{bit}] drives no D pin directly")
register = register.group(1)

# Put it two rows below the macro
row_ys = sorted({int(y) for y in re.findall(r"\nROW \S+ \S+ -?\d+ (-?\d+) ", text)})
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
text, count = re.subn(r"(\n    - " + re.escape(register) + r" \S+ \+ PLACED \( -?\d+ )-?\d+( \) )\S+ ;",
                      lambda match: f"{match.group(1)}{macro_y - 2 * row_height}{match.group(2)}N ;", text)
if count != 1:
    sys.exit(f"move_read_register: {register} is not placed once in {source}")
open(target, "w").write(text)
print(f"move_read_register: {register} on {macro}/A_DOUT[{bit}] now stands below the bottom edge at y {macro_y - 2 * row_height}")
