#!/usr/bin/env python3
"""Flip the sense of one cell of the scan enable tree in a DEF

Writes a copy of a DEF in which the buffer that drives the scan enable of a
named flip-flop becomes an inverter of the same size, or the inverter a
buffer, so that the enable reaches the flop inverted, for the floorplan
check's failure case.
"""

import re
import sys

source, target, flop = sys.argv[1:4]
text = open(source).read()

# Find the cell that drives the flop's scan enable
net = re.search(r"\n    - (\S+) [^;]*?\( " + re.escape(flop) + r" SCE \)", text).group(1)
driver = re.search(r"\n    - " + re.escape(net) + r" \( (\S+) (X|Y) \)", text)
if not driver:
    sys.exit(f"invert_scan_enable: {net} is not driven by a buffer or an inverter")
driver, output = driver.groups()

# Swap a buffer for the inverter of its size, or an inverter for the buffer, which flips the tree's sense
kind, other, other_output = ("buf", "inv", "Y") if output == "X" else ("inv", "buf", "X")
text, count = re.subn(r"(\n    - " + re.escape(driver) + r" )sg13g2_" + kind + r"_(\d+) ", r"\1sg13g2_" + other + r"_\2 ", text)
if count != 1:
    sys.exit(f"invert_scan_enable: {driver} is not one sg13g2_{kind} cell")
text = re.sub(r"\( " + re.escape(driver) + " " + output + r" \)", f"( {driver} {other_output} )", text)
open(target, "w").write(text)
print(f"invert_scan_enable: {driver}, which drives {net}, is now an sg13g2_{other} cell")
