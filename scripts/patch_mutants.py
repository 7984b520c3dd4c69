#!/usr/bin/env python3
"""Mutants that fall on the lines a patch adds

Reads the mutant tables of sign-off runs and the RTL patch, lists every mutant
on a line that the patch adds, and fails when none of them is caught or one
survives. A mutant proved to change no output counts as neither.
"""

import argparse
import csv
import pathlib
import re
import sys


def added_lines(patch_path):
    lines = {}
    current = None
    number = 0
    for text in open(patch_path).read().splitlines():
        if text.startswith("+++ "):
            current = pathlib.Path(text[4:].split()[0]).name
            lines.setdefault(current, set())
        elif text.startswith("@@"):
            number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text).group(1))
        elif current and text.startswith("+"):
            lines[current].add(number)
            number += 1
        elif current and not text.startswith("-"):
            number += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch")
    parser.add_argument("tables", nargs="+", help="mutants.csv of each run")
    arguments = parser.parse_args()

    added = added_lines(arguments.patch)
    print(f"patch-mutants: {sum(len(numbers) for numbers in added.values())} added lines in {len(added)} files")
    drawn = 0
    caught = 0
    survivors = 0
    for table in arguments.tables:
        with open(table) as handle:
            for row in csv.DictReader(handle):
                match = re.match(r"(\S+?):(\d+):", row["change"])
                if not match:
                    sys.exit(f"patch-mutants: no place in mutant {row['number']} of {table}")
                name, line = pathlib.Path(match.group(1)).name, int(match.group(2))
                if line not in added.get(name, set()):
                    continue
                drawn += 1
                if row["verdict"] == "caught":
                    caught += 1
                elif row["verdict"] != "equivalent":
                    survivors += 1
                print(f"patch-mutants: {table}: mutant {row['number']} ({row['draw']}) {row['verdict']}: {row['change']}")
    if caught == 0:
        print(f"patch-mutants: FAIL, {drawn} mutants on added lines and none caught")
        return 1
    if survivors:
        print(f"patch-mutants: FAIL, {survivors} of {drawn} mutants on added lines survive")
        return 1
    print(f"patch-mutants: PASS, {drawn} mutants on added lines, {caught} caught, none survives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
