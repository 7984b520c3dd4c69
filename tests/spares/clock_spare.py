#!/usr/bin/env python3
"""A spare flip-flop clocked from the tree, in a copy of a DEF

Takes the flip-flop's CLK off its group's tie net and puts it on the clock net
of a functional flip-flop, as a patch that uses the spare would, and leaves it
off every chain. The functional flip-flop is the first of chain 0 in the chain
list, so the case follows whatever tree the layout has.
"""

import re
import sys


def first_of_chain(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    for index, words in enumerate(lines):
        if words[:2] == ["chain", "0"] and index + 1 < len(lines):
            return lines[index + 1][0]
    sys.exit(f"clock_spare: FAIL: {path} has no chain 0")


def find_clock_net(path, register):
    name = register.replace("[", "\\[").replace("]", "\\]")
    wanted = f"( {name} CLK )"
    current = None
    section = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif section:
            if words[:1] == ["-"]:
                current = words[1]
            if wanted in line:
                return current
    sys.exit(f"clock_spare: FAIL: no net reaches {register}/CLK in {path}")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: clock_spare.py DEF CHANGED_DEF SPARE_FLOP CHAIN_LIST")
    source, target, flop, chain_list = sys.argv[1:]
    pin = re.compile(r"\( %s CLK \) ?" % re.escape(flop))
    clock_net = find_clock_net(source, first_of_chain(chain_list))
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
