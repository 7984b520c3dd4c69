#!/usr/bin/env python3
"""A spare flip-flop clocked from the tree, in a copy of a DEF

Takes the flip-flop's CLK off its group's tie net and puts it on the named
clock net, as a patch that uses the spare would, and leaves it off every chain.
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: clock_spare.py DEF CHANGED_DEF SPARE_FLOP CLOCK_NET")
    source, target, flop, clock_net = sys.argv[1:]
    pin = re.compile(r"\( %s CLK \) ?" % re.escape(flop))
    found = {"taken": 0, "joined": 0}
    section = None
    current = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] == "NETS":
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS":
                line, count = pin.subn("", line)
                found["taken"] += count
                if words[:1] == ["-"]:
                    current = words[1]
                    if current == clock_net:
                        line = line.replace(f"- {clock_net} ", f"- {clock_net} ( {flop} CLK ) ", 1)
                        found["joined"] += 1
            writer.write(line)
    if found["taken"] != 1 or found["joined"] != 1:
        sys.exit(f"clock_spare: FAIL: took {flop}/CLK off {found['taken']} nets and joined {clock_net} {found['joined']} times")
    print(f"clock_spare: wrote {target} with {flop}/CLK on {clock_net}")


if __name__ == "__main__":
    main()
