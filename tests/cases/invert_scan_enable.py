#!/usr/bin/env python3
"""Turn one buffer of the scan enable tree in a DEF into an inverter

Writes a copy of a DEF in which the buffer that drives the scan enable of a
named flip-flop becomes an inverter of the same size, for the floorplan
check's failure case.
"""

import re
import sys

source, target, flop = sys.argv[1:4]
text = open(source).read()
net = re.search(r"\n    - (\S+) [^;]*?\( " + re.escape(flop) + r" SCE \)", text).group(1)
driver = re.search(r"\n    - " + re.escape(net) + r" \( (\S+) X \)", text).group(1)
text, count = re.subn(r"(\n    - " + re.escape(driver) + r" )sg13g2_buf_1 ", r"\1sg13g2_inv_1 ", text)
if count != 1:
    sys.exit(f"invert_scan_enable: {driver} is not one sg13g2_buf_1")
text = re.sub(r"\( " + re.escape(driver) + r" X \)", f"( {driver} Y )", text)
open(target, "w").write(text)
print(f"invert_scan_enable: {driver}, which drives {net}, is now an inverter")
