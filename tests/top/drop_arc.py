#!/usr/bin/env python3
# Drop one arc from a Liberty view

import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"drop_arc: unbalanced group at offset {start}")


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: drop_arc.py IN.lib OUT.lib PIN TIMING_TYPE")
    source, target, pin, timing_type = sys.argv[1:]
    text = open(source).read()

    # Find the pin's group
    pin_start = text.find(f'pin("{pin}")')
    if pin_start < 0:
        raise SystemExit(f"drop_arc: {source} has no pin {pin}")
    pin_end = group_end(text, pin_start)

    # Cut the first timing group of that type
    start = text.find("timing()", pin_start, pin_end)
    while start >= 0:
        end = group_end(text, start)
        if f"timing_type : {timing_type};" in text[start:end]:
            open(target, "w").write(text[:start] + text[end:])
            print(f"drop_arc: wrote {target} without the {timing_type} arc of {pin}")
            return
        start = text.find("timing()", end, pin_end)
    raise SystemExit(f"drop_arc: {pin} has no {timing_type} arc in {source}")


main()
