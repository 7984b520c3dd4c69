#!/usr/bin/env python3
"""Move clk and rst_n in a pin order table to follow another sample bit

Writes a copy of a pin order CSV in which clk and rst_n stand after
sample_in[BIT] and sample_in[BIT + 1] of the west edge, the order numbers of the
edge renumbered, for the pin order comparison's failure case.
"""

import csv
import sys

source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().splitlines()
header = [line for line in lines if line.startswith("#")]
rows = list(csv.reader(line for line in lines if line and not line.startswith("#")))
names, table = rows[0], rows[1:]

# Take the clock pins out of the west edge and put them back after the given bits
west = [row for row in table if row[1] == "west"]
clocks = {row[0]: row for row in west if row[0] in ("clk", "rst_n")}
if len(clocks) != 2:
    sys.exit(f"move_clock_pins: {source} lacks clk or rst_n on the west edge")
order = [row for row in west if row[0] not in clocks]
for name, after in (("clk", f"sample_in[{bit}]"), ("rst_n", f"sample_in[{bit + 1}]")):
    index = next(i for i, row in enumerate(order) if row[0] == after)
    order.insert(index + 1, clocks[name])
for number, row in enumerate(order, 1):
    row[4] = str(number)

# Write the table with the west edge in its new order
others = [row for row in table if row[1] != "west"]
with open(target, "w", newline="") as handle:
    for line in header:
        handle.write(line + "\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(names)
    writer.writerows(order + others)
print(f"move_clock_pins: wrote {target} with clk after sample_in[{bit}]")
