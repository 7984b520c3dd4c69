#!/usr/bin/env python3
# Swap the data inputs of two registers

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_register_inputs.py NETLIST OUT FIRST_REGISTER SECOND_REGISTER")
    source, target, first, second = sys.argv[1:]
    text = open(source).read()

    # Find the D connection of each register, exactly once
    spans = []
    for name in (first, second):
        pattern = re.compile(r"\\%s\s+\([^;]*?\.D\((\s*[^()]*?\s*)\)" % re.escape(name))
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"swap_register_inputs: FAIL {name} has {len(matches)} D connections in {source}, not 1")
        spans.append(matches[0].span(1))
        print(f"swap_register_inputs: {name} D is {matches[0].group(1).strip()}")

    # Write the copy with the two nets exchanged
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    swapped = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    open(target, "w").write(swapped)
    print(f"swap_register_inputs: wrote {target}")


if __name__ == "__main__":
    main()
