#!/usr/bin/env python3
# GDS comparison by layer
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PASS_LINE = "GDS LAYERS PASS"
FAIL_LINE = "GDS LAYERS FAIL"
SOURCE = re.compile(r"^(\d+)/(\d+)\b")
NUMBERED = re.compile(r"^([A-Za-z]+)(\d+)(\.\w+)?$")


class Unusable(Exception):
    pass


def read_layer_names(path):
    if not os.path.isfile(path):
        raise Unusable(f"no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = SOURCE.match(entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise Unusable(f"{path} names no layer")
    return names


def expand_range(token):
    first, last = token.split("..", 1)
    start = NUMBERED.match(first)
    end = NUMBERED.match(last)
    if not start or not end or start.group(1) != end.group(1) or start.group(3) != end.group(3):
        raise Unusable(f"allowed range {token} is not of the form Metal1..Metal5")
    low, high = int(start.group(2)), int(end.group(2))
    if low > high:
        raise Unusable(f"allowed range {token} runs backwards")
    return [f"{start.group(1)}{number}{start.group(3) or ''}" for number in range(low, high + 1)]


def resolve_allowed(tokens, names):
    allowed = set()
    for token in tokens:
        for item in expand_range(token) if ".." in token else [token]:
            numbers = re.fullmatch(r"(\d+)/(\d+)", item)
            if numbers:
                matched = {(int(numbers.group(1)), int(numbers.group(2)))}
            elif "." in item:
                matched = {key for key, name in names.items() if name == item}
            else:
                matched = {key for key, name in names.items() if name.split(".")[0] == item}
            if not matched:
                raise Unusable(f"allowed layer {item} is not in the kit's layer map")
            allowed |= matched
    return allowed


def read_gds(path):
    if not os.path.isfile(path):
        raise Unusable(f"no GDS file {path}")
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unusable(f"{path} has {len(tops)} top cells, expected one")
    print(f"gds_layers: read {path}, top cell {tops[0].name}, {layout.cells()} cells "
          f"({time.time() - started:.1f} s)", flush=True)
    return layout, tops[0]


def flat_texts(top, layer):
    texts = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


def xor_layer(base, base_top, changed, changed_top, info, threads, tile_um):
    # XOR of the flat layer in tiles, merged again across tile borders
    processor = db.TilingProcessor()
    processor.input("base", base_top.begin_shapes_rec(base.layer(info)))
    processor.input("changed", changed_top.begin_shapes_rec(changed.layer(info)))
    difference = db.Region()
    processor.output("difference", difference)
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(difference, base ^ changed)")
    processor.execute(f"XOR of {info}")
    return difference.merged()


def count_layers(layers):
    return "1 layer differs" if len(layers) == 1 else f"{len(layers)} layers differ"


def format_count(value):
    return f"{value:,}"


def format_area(area_um2, area_dbu2):
    if area_dbu2 and area_um2 < 0.0005:
        return "< 0.001"
    return f"{area_um2:,.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block layer by layer")
    parser.add_argument("base", help="GDS of the taped-out layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ: Metal2, Metal2.pin, 10/0, or a range Metal1..Metal5")
    parser.add_argument("--report", help="reStructuredText report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    default_names = os.path.join(os.environ.get("PDK_ROOT", "PDK_ROOT unset"), "ihp-sg13g2", "libs.tech",
                                 "klayout", "tech", "sg13g2.lyp")
    parser.add_argument("--layer-properties", default=default_names, help="the kit's KLayout layer properties")
    arguments = parser.parse_args()
    if arguments.threads < 1 or arguments.tile <= 0:
        raise Unusable("threads and tile size must be positive")
    started = time.time()

    # Kit names and the allowed layers
    names = read_layer_names(arguments.layer_properties)
    allowed = resolve_allowed(arguments.allow, names)
    print(f"gds_layers: {len(names)} layers named by {arguments.layer_properties}, "
          f"{len(allowed)} allowed to differ", flush=True)

    # Both layouts, on one grid
    base, base_top = read_gds(arguments.base)
    changed, changed_top = read_gds(arguments.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise Unusable(f"database units differ: {base.dbu} and {changed.dbu} um")
    if base_top.name != changed_top.name:
        print(f"gds_layers: note: the top cells are named {base_top.name} and {changed_top.name}", flush=True)

    # Every layer and datatype of either file
    layers = {(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()}
    rows = []
    differing = []
    for key in sorted(layers):
        layer_started = time.time()
        info = db.LayerInfo(*key)
        name = names.get(key, "unnamed")

        # Shape counts, polygons and texts apart
        counts = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            polygons = db.Region(top.begin_shapes_rec(layout.layer(info))).count()
            texts = db.Texts(top.begin_shapes_rec(layout.layer(info))).count()
            counts.append((polygons, texts))

        # Drawn geometry, then the texts by string and place
        difference = xor_layer(base, base_top, changed, changed_top, info, arguments.threads, arguments.tile)
        area_dbu2 = difference.area()
        area_um2 = area_dbu2 * base.dbu * base.dbu
        polygons = difference.count()
        text_changes = 0
        if counts[0][1] or counts[1][1]:
            base_texts = flat_texts(base_top, base.layer(info))
            changed_texts = flat_texts(changed_top, changed.layer(info))
            text_changes = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())

        # Outcome of the layer
        label = f"{name} ({key[0]}/{key[1]})" if key in names else f"{key[0]}/{key[1]}"
        if area_dbu2 or polygons or text_changes:
            differing.append((label, key in allowed))
            outcome = "differs" if key in allowed else "differs, not allowed"
        elif counts[0] != counts[1]:
            outcome = "same geometry, other count"
        else:
            outcome = "same"
        rows.append([f"{key[0]}/{key[1]}", name, format_count(sum(counts[0])), format_count(sum(counts[1])),
                     format_area(area_um2, area_dbu2), format_count(polygons), format_count(text_changes), outcome])
        print(f"gds_layers: {label}: {format_count(sum(counts[0]))} and {format_count(sum(counts[1]))} shapes, "
              f"XOR {format_area(area_um2, area_dbu2)} um2 in {polygons} polygon{'' if polygons == 1 else 's'}, "
              f"{text_changes} text{'' if text_changes == 1 else 's'} differing, "
              f"{outcome} ({time.time() - layer_started:.1f} s)", flush=True)

    # Verdict
    refused = [label for label, is_allowed in differing if not is_allowed]
    listed = ", ".join(label for label, _ in differing)
    if refused:
        verdict = f"{FAIL_LINE}: not allowed to differ: {', '.join(refused)}; {count_layers(differing)}: {listed}"
    elif differing:
        verdict = f"{PASS_LINE}: {count_layers(differing)}, all allowed: {listed}"
    else:
        verdict = f"{PASS_LINE}: no layer differs"
    elapsed = time.time() - started

    # Table and report
    header = ["Layer", "Name", "Shapes, base", "Shapes, changed", "XOR area (um2)", "XOR polygons",
              "Texts differing", "Result"]
    table = rst_table(header, rows)
    print("\n".join(table))
    if arguments.report:
        if base_top.name == changed_top.name:
            tops = f"both with the top cell ``{base_top.name}``"
        else:
            tops = f"with the top cells ``{base_top.name}`` and ``{changed_top.name}``"
        allowed_text = " ".join(arguments.allow) if arguments.allow else "none"
        lines = [".. Generated by scripts/gds_layers.py", "", "GDS layers compared", "===================", "",
                 f"The base layout is ``{arguments.base}`` and the changed one ``{arguments.changed}``, {tops}, "
                 f"at a database unit of {base.dbu:g} um. "
                 f"The layers allowed to differ are {allowed_text} ({len(allowed)} layer and datatype pairs). "
                 f"Geometry is compared flat, as the XOR of each layer in tiles of {arguments.tile:g} um, and texts "
                 f"by string and place. The comparison took {elapsed:.0f} s with {arguments.threads} threads.", ""]
        lines += table + ["", verdict, ""]
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines))
        print(f"gds_layers: wrote {arguments.report}", flush=True)
    print(f"gds_layers: {len(rows)} layers compared in {elapsed:.0f} s with {arguments.threads} threads")
    print(verdict)
    return 1 if refused else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unusable, RuntimeError, OSError, ElementTree.ParseError) as problem:
        print(f"gds_layers: {problem}", file=sys.stderr)
        print(f"{FAIL_LINE}: the comparison could not run")
        sys.exit(2)
