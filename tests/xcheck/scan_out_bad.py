#!/usr/bin/env python3
# Scan output failure case
import re
import sys

netlist, chain, flop, output = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
text = open(netlist).read()

# Find the flip-flop's output net
found = re.search(r'\\' + re.escape(flop) + r'\S* +\([^;]*?\.Q\(([^)]*)\)', text)
if not found:
    sys.exit(f"scan_out_bad: no flip-flop {flop} in {netlist}")
q_net = found.group(1).strip()

# Drive the chain's scan output buffer from it
buffer = re.search(r'scan_port_buffer_scan_out_%d \([^;]*?\.A\(([^)]*)\)' % chain, text)
if not buffer:
    sys.exit(f"scan_out_bad: no buffer of scan_out[{chain}] in {netlist}")
text = text[:buffer.start(1)] + q_net + ' ' + text[buffer.end(1):]
open(output, 'w').write(text)
print(f"scan_out_bad: scan_out[{chain}] now follows {flop} (net {q_net}) instead of {buffer.group(1).strip()}")
