#!/usr/bin/env python3
"""Mutants on the lines that a patch adds"""

import argparse
import csv
import pathlib
import re
import sys

HUNK = re.compile(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@")
PLACE = re.compile(r"(\S+?):(\d+):")
DECLARED = re.compile(r"\blogic\s*(?:\[[^\]]*\]\s*)?(\w+)")
VERDICTS = {"caught", "survived", "equivalent", "set aside"}


def added_lines(patch_path):
    """Line numbers, in the patched file, of the lines that the patch adds, by file name,
    and the names that those lines declare"""
    added = {}
    names = set()
    current = None
    number = 0
    for text in pathlib.Path(patch_path).read_text().splitlines():
        if text.startswith("+++ "):
            current = pathlib.Path(text[4:].split()[0]).name
            added.setdefault(current, set())
            continue
        if text.startswith("--- "):
            continue
        if text.startswith("@@"):
            match = HUNK.match(text)
            if not match:
                raise SystemExit(f"patch-mutants: unread hunk header in {patch_path}: {text}")
            number = int(match.group(1))
            continue
        if current is None:
            continue
        if text.startswith("+"):
            added[current].add(number)
            names.update(DECLARED.findall(text))
            number += 1
        elif text.startswith(" ") or text == "":
            number += 1
    return added, names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch")
    parser.add_argument("tables", nargs="+", help="mutants.csv of each run")
    arguments = parser.parse_args()

    added, names = added_lines(arguments.patch)
    total = sum(len(numbers) for numbers in added.values())
    if total == 0:
        print(f"patch-mutants: FAIL, {arguments.patch} adds no line")
        return 1
    print(f"patch-mutants: {total} added lines in {len(added)} files of {arguments.patch}")

    drawn = 0
    caught = 0
    survivors = 0
    unplaced = 0
    for table in arguments.tables:
        path = pathlib.Path(table)
        if not path.is_file():
            print(f"patch-mutants: FAIL, no mutant table {table}")
            return 1
        with path.open() as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            print(f"patch-mutants: FAIL, {table} holds no mutant")
            return 1
        on_patch = 0
        for row in rows:
            change = row.get("change") or ""
            if row.get("verdict") not in VERDICTS:
                print(f"patch-mutants: FAIL, unread verdict in row {row.get('number')} of {table}: {row}")
                return 1

            # Some mutants of memories carry no source place; one that names a
            # signal that the patch declares cannot be placed off the patch
            match = PLACE.match(change)
            if not match:
                words = set(re.findall(r"\w+", change))
                if words & names:
                    print(f"patch-mutants: FAIL, mutant {row['number']} of {table} names {sorted(words & names)} "
                          f"and has no place: {change}")
                    return 1
                unplaced += 1
                continue
            name, line = pathlib.Path(match.group(1)).name, int(match.group(2))
            if line not in added.get(name, set()):
                continue
            drawn += 1
            on_patch += 1
            if row["verdict"] == "caught":
                caught += 1
            elif row["verdict"] != "equivalent":
                survivors += 1
            print(f"patch-mutants: {table}: mutant {row['number']} ({row.get('draw', '')}) {row['verdict']}: "
                  f"{row['change']}")
        print(f"patch-mutants: {table}: {len(rows)} mutants, {on_patch} on added lines")
    if unplaced:
        print(f"patch-mutants: {unplaced} mutants of memories without a source place, none naming a patched signal")

    if survivors:
        print(f"patch-mutants: FAIL, {survivors} of {drawn} mutants on added lines survive or were set aside unproved")
        return 1
    if caught == 0:
        print(f"patch-mutants: FAIL, {drawn} mutants on added lines and none caught")
        return 1
    print(f"patch-mutants: PASS, {drawn} mutants on added lines, {caught} caught, none survives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
