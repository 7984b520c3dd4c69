#!/usr/bin/env python3
"""Broken spare groups"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: break_spares.py DEF BROKEN_DEF REMOVED_CELL OPENED_CELL/PIN")
    source, target, removed, opened = sys.argv[1:]
    opened_cell, opened_pin = opened.split("/")
    removed_pins = re.compile(r"\( %s \S+ \) ?" % re.escape(removed))
    opened_pins = re.compile(r"\( %s %s \) ?" % (re.escape(opened_cell), re.escape(opened_pin)))
    found = {"cell": 0, "pins": 0, "opened": 0}
    section = None

    # Copy the DEF without the removed cell and its connections, and with the pin taken off its net
    print(f"break_spares: removing {removed} and opening {opened} in a copy of {source}", flush=True)
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - 1} ;\n"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", removed]:
                found["cell"] += 1
                continue
            elif section == "NETS":
                line, count = removed_pins.subn("", line)
                found["pins"] += count
                line, count = opened_pins.subn("", line)
                found["opened"] += count
            writer.write(line)
    if found["cell"] != 1 or found["pins"] == 0 or found["opened"] != 1:
        sys.exit(f"break_spares: FAIL: found the cell {found['cell']} times, its pins {found['pins']} times "
                 f"and {opened} {found['opened']} times")
    print(f"break_spares: wrote {target} without {removed} and its {found['pins']} connections, "
          f"and with {opened} open", flush=True)


if __name__ == "__main__":
    main()
