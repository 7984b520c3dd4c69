#!/usr/bin/env python3
"""Compare the cells and connections of a layout with its start

Reads two DEFs, the taped-out start and the changed layout, and lists every
cell added, removed, resized (another master) or moved (another place or
orientation), fill included, and every net whose connections differ from the
start's. Writes the names of the changed nets that still exist, one a line,
where --nets is given. Exits 1 when a cell changed, and 2 on a DEF that it
cannot read.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    name = None
    text = ""
    collecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "NETS" and name is not None:
                    nets[name] = sorted(PIN.findall(text))
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                match = COMPONENT.match(line)
                placement = PLACEMENT.search(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unread component line")
                cells[match.group(1)] = (match.group(2),) + (placement.groups() if placement else ("", "", ""))
            else:
                part = line
                if words[0] == "-":
                    if name is not None:
                        nets[name] = sorted(PIN.findall(text))
                    name = words[1]
                    text = ""
                    collecting = True
                    part = line.split(None, 2)[2] if len(words) > 2 else ""
                if collecting:
                    cut = re.search(r"(^|\s)\+\s", part)
                    if cut:
                        part = part[:cut.start()]
                        collecting = False
                    if part.rstrip().endswith(";"):
                        part = part.rstrip()[:-1]
                        collecting = False
                    text += " " + part
    if not cells or not nets or section is not None:
        raise ValueError(f"{path} has no complete COMPONENTS and NETS sections")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the taped-out start")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--nets", help="file for the names of the changed nets")
    arguments = parser.parse_args()
    try:
        start_cells, start_nets = read_def(arguments.start)
        cells, nets = read_def(arguments.changed)
    except (OSError, ValueError) as error:
        print(f"compare_layouts: cannot compare: {error}")
        sys.exit(2)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, cell in cells.items():
        if name not in start_cells:
            changes["added"].append(name)
        elif start_cells[name][0] != cell[0]:
            changes["resized"].append(name)
        elif start_cells[name] != cell:
            changes["moved"].append(name)
    changes["removed"] = [name for name in start_cells if name not in cells]
    changed_nets = sorted(name for name, pins in nets.items() if start_nets.get(name) != pins)
    gone_nets = sorted(name for name in start_nets if name not in nets)

    for kind, names in changes.items():
        shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        print(f"compare_layouts: cells {kind}: {len(names)}" + (f" ({shown})" if names else ""))
    print(f"compare_layouts: nets whose connections differ from the start: {len(changed_nets)}, "
          f"nets of the start that are gone: {len(gone_nets)}")
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("".join(name + "\n" for name in changed_nets))
    if any(changes.values()):
        print("compare_layouts: FAIL, cells differ from the start")
        sys.exit(1)
    print("compare_layouts: PASS, every cell of the start in its place")


if __name__ == "__main__":
    main()
