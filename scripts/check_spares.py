#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^(spare_c\d+_r\d+)_(lo|hi)_(\d+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+).*;\s*$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_spares: {text}", flush=True)


# Read Tcl settings

def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise CheckError(f"unbalanced braces in {text!r}")
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth != 0:
        raise CheckError(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_settings(path, names):
    values = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^set (\w+) (.*)$", lines[index])
        index += 1
        if not match or match.group(1) not in names:
            continue
        value = match.group(2)
        while value.count("{") > value.count("}"):
            if index >= len(lines):
                raise CheckError(f"{path}: the value of {match.group(1)} never closes")
            value += "\n" + lines[index]
            index += 1
        words = tcl_words(value)
        if len(words) != 1:
            raise CheckError(f"{path}: cannot read the value of {match.group(1)}")
        values[match.group(1)] = words[0]
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return values


# Read cell sizes and pins from LEF

def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                cells[macro] = {"size": None, "class": None, "inputs": [], "outputs": []}
            elif words[0] == "END" and len(words) == 2 and words[1] == macro and pin is None:
                macro = None
            elif words[0] == "END" and site and len(words) == 2 and words[1] == site:
                site = None
            elif words[0] == "SIZE" and (macro or site):
                size = (float(words[1]), float(words[3]))
                if macro:
                    cells[macro]["size"] = size
                else:
                    sites[site] = size
            elif words[0] == "CLASS" and macro and pin is None:
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and macro:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
                if pin["use"] in ("SIGNAL", "CLOCK"):
                    if pin["direction"] == "INPUT":
                        cells[macro]["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        cells[macro]["outputs"].append(pin["name"])
                pin = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return cells, sites


# Read the DEF

def read_def(path):
    progress(f"reading {path}")
    units = None
    rows = []
    components = {}
    blockages = []
    nets = {}
    section = None
    net_name = None
    net_text = ""
    collecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and net_name:
                    nets[net_name] = PIN.findall(net_text)
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: unread component line")
                name, master = match.groups()
                placement = PLACEMENT.search(line)
                status, x, y, orient = placement.groups() if placement else (None, None, None, None)
                components[name.replace("\\", "")] = {
                    "master": master, "status": status,
                    "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}
            elif section == "BLOCKAGES":
                if words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words and "PARTIAL" not in words:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}:{number}: unread placement blockage")
                    blockages.append(tuple(numbers))
            elif section == "REGIONS":
                # A region keeps out every cell outside its group, unless it is a guide
                if words[0] != "-" or not line.rstrip().endswith(";"):
                    raise CheckError(f"{path}:{number}: unread region line")
                if "GUIDE" not in words:
                    points = [int(word) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for word in pair]
                    if not points or len(points) % 4:
                        raise CheckError(f"{path}:{number}: unread region line")
                    blockages.extend(tuple(points[start:start + 4]) for start in range(0, len(points), 4))
            elif section == "NETS":
                # Only the connections ahead of a net's first property are kept
                text = line
                if words[0] == "-":
                    if net_name:
                        nets[net_name] = PIN.findall(net_text)
                    net_name = words[1].replace("\\", "")
                    net_text = ""
                    collecting = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                if collecting:
                    cut = re.search(r"(^|\s)\+\s", text)
                    if cut:
                        text = text[:cut.start()]
                        collecting = False
                    if text.rstrip().endswith(";"):
                        text = text.rstrip()[:-1]
                        collecting = False
                    net_text += " " + text
    if units is None or not rows or not components or not nets:
        raise CheckError(f"{path} lacks units, rows, components or nets")
    if section is not None:
        raise CheckError(f"{path} ends inside {section}")
    return units, rows, components, blockages, nets


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Round halves up, as Tcl's round does for the positive values of the flow
def round_half_up(value):
    return math.floor(value + 0.5)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest distance in um between a grid point and its group's center")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SPARES FAIL: the check could not run: {error}", flush=True)
        sys.exit(1)
    if failures:
        print(f"SPARES FAIL: {failures} of 4 checks failed", flush=True)
        sys.exit(1)
    print("SPARES PASS", flush=True)


def check(args):
    progress(f"reading {args.settings}")
    settings = read_settings(args.settings, ["spare_pitch_sites", "spare_pitch_rows", "spare_cells", "spare_rows",
                                             "spare_high_pins", "spare_tie_fanout", "spare_move_step", "sram_column_gap",
                                             "sram_row_halo", "site_name"])
    pitch_sites = int(settings["spare_pitch_sites"])
    pitch_rows = int(settings["spare_pitch_rows"])
    mix_words = tcl_words(settings["spare_cells"])
    if len(mix_words) % 3:
        raise CheckError("spare_cells is not a list of kind, master and count")
    mix = {mix_words[i]: (mix_words[i + 1], int(mix_words[i + 2])) for i in range(0, len(mix_words), 3)}
    group_rows = [tcl_words(row) for row in tcl_words(settings["spare_rows"])]
    high_pins = set(tcl_words(settings["spare_high_pins"]))
    tie_fanout = int(settings["spare_tie_fanout"])
    print(f"  grid pitch {pitch_sites} sites by {pitch_rows} rows, {sum(c for _, c in mix.values())} cells a group "
          f"on {len(group_rows)} rows, tolerance {args.tolerance} um")

    progress(f"reading {len(args.lef)} LEF files")
    cells, sites = read_lef(args.lef)
    for kind, (master, count) in mix.items():
        if master not in cells:
            raise CheckError(f"no LEF holds {master}, the master of spare kind {kind}")
    if settings["site_name"] not in sites:
        raise CheckError(f"no LEF holds site {settings['site_name']}")

    units, rows, components, blockages, nets = read_def(args.def_file)
    site_width = round(sites[settings["site_name"]][0] * units)
    row_height = round(sites[settings["site_name"]][1] * units)
    print(f"  {len(components)} components, {len(nets)} nets, {len(rows)} rows, {len(blockages)} placement blockages and region boxes")

    def size_of(master, orient="N"):
        width, height = cells[master]["size"]
        width, height = round(width * units), round(height * units)
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    def box_of(component):
        width, height = size_of(component["master"], component["orient"])
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def um(value):
        return value / units

    # Core, SRAMs with their halos, and the group's footprint
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    halo_x = round(float(settings["sram_column_gap"]) * units)
    halo_y = round(float(settings["sram_row_halo"]) * units)
    srams = []
    for name, component in components.items():
        if cells.get(component["master"], {}).get("class") == "BLOCK":
            if component["x"] is None:
                raise CheckError(f"SRAM {name} is not placed")
            box = box_of(component)
            srams.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    row_spans = defaultdict(list)
    for x, y, count, step in rows:
        row_spans[y].append((x, x + count * step))
    group_width = max(sum(size_of(mix[entry.rsplit("_", 1)[0]][0])[0] for entry in row) for row in group_rows)
    group_height = len(group_rows) * row_height

    # Recompute the grid and the place of each point's group
    # A point whose group would stand on an SRAM, its halo, a blockage, or off
    # the rows or the core moves to the nearest place within half a pitch that
    # is clear of them, as the layout settings describe, and is dropped where
    # there is none.
    pitch_x = pitch_sites * site_width
    pitch_y = pitch_rows * row_height
    # The grid is centred on the core, in whole sites and rows
    columns = round((core[2] - core[0]) / pitch_x)
    grid_rows = round((core[3] - core[1]) / pitch_y)
    origin_x = core[0] + (core[2] - core[0] - (columns - 1) * pitch_x) // 2 // site_width * site_width
    origin_y = core[1] + (core[3] - core[1] - (grid_rows - 1) * pitch_y) // 2 // row_height * row_height
    move_step = int(settings["spare_move_step"])
    half_rows, half_sites = pitch_rows // 2, pitch_sites // 2
    steps = [(abs(dx) * site_width + abs(dy) * row_height, dx, dy)
             for dy in range(-half_rows, half_rows + 1)
             for dx in range(-half_sites // move_step * move_step, half_sites + 1, move_step)]
    steps.sort(key=lambda step: step[0])

    def obstacle(box):
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            return "outside the core"
        if any(overlap(box, sram) for sram in srams):
            return "on an SRAM or its halo"
        if any(overlap(box, blockage) for blockage in blockages):
            return "on a placement blockage"
        if not all(any(x0 <= box[0] and x1 >= box[2] for x0, x1 in row_spans.get(y, []))
                   for y in range(box[1], box[3], row_height)):
            return "off the rows"
        return None

    expected = {}
    dropped = defaultdict(int)
    moved = 0
    column_count = math.ceil((core[2] - origin_x) / pitch_x)
    row_count = math.ceil((core[3] - origin_y) / pitch_y)
    for row in range(row_count):
        for column in range(column_count):
            point = (origin_x + column * pitch_x, origin_y + row * pitch_y)
            bottom = core[1] + round_half_up((point[1] - core[1]) / row_height - len(group_rows) / 2) * row_height
            left = core[0] + round_half_up((point[0] - core[0]) / site_width - group_width / 2 / site_width) * site_width
            reason = obstacle((left, bottom, left + group_width, bottom + group_height))
            if reason is None:
                expected[(column, row)] = point
                continue
            for _, dx, dy in steps:
                box = (left + dx * site_width, bottom + dy * row_height,
                       left + dx * site_width + group_width, bottom + dy * row_height + group_height)
                if obstacle(box) is None:
                    expected[(column, row)] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    moved += 1
                    break
            else:
                dropped[reason] += 1
    print(f"  grid of {column_count} x {row_count} points: {len(expected)} expected groups, {moved} of them moved "
          f"off a blocked point, {sum(dropped.values())} points dropped (" +
          ", ".join(f"{count} {reason}" for reason, count in sorted(dropped.items())) + ")")

    # Gather the spares of the DEF by group
    groups = defaultdict(dict)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            column, row, kind, index = match.groups()
            groups[(int(column), int(row))][(kind, int(index))] = name
    failures = 0

    def report(title, misses, summary):
        nonlocal failures
        if misses:
            failures += 1
            shown = misses[:8] + ([f"and {len(misses) - 8} more"] if len(misses) > 8 else [])
            print(f"FAIL {title}: " + "; ".join(shown), flush=True)
        else:
            print(f"PASS {title}: {summary}", flush=True)

    # Identity: every spare is a cell of the mix on its own master, fixed in place
    misses = []
    for key, members in groups.items():
        for (kind, index), name in members.items():
            component = components[name]
            if kind not in mix or index >= mix[kind][1]:
                misses.append(f"{name} is no cell of the group's mix")
            elif component["master"] != mix[kind][0]:
                misses.append(f"{name} is {component['master']}, not {mix[kind][0]}")
            if component["status"] not in ("FIXED", "FIRM", "LOCKED"):
                misses.append(f"{name} is {component['status'] or 'unplaced'}, not fixed")
    spare_cells = [name for members in groups.values() for name in members.values()]
    report("identity", misses, f"{len(spare_cells)} spares on the masters of their kinds, all fixed")

    # Groups: a complete group stands at every expected point and nowhere else
    misses = []
    for key in sorted(expected, key=lambda k: (k[1], k[0])):
        group = f"spare_c{key[0]:02d}_r{key[1]:02d}"
        members = groups.get(key, {})
        if not members:
            misses.append(f"{group} is missing")
            continue
        wanted = {(kind, index) for kind, (_, count) in mix.items() for index in range(count)}
        absent = sorted(wanted - set(members))
        if absent:
            misses.append(f"{group} is incomplete, without " + ", ".join(f"{kind}_{index}" for kind, index in absent))
        boxes = [box_of(components[name]) for name in members.values() if components[name]["x"] is not None]
        if not boxes:
            continue
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        center = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
        distance = um(math.hypot(center[0] - expected[key][0], center[1] - expected[key][1]))
        if distance > args.tolerance:
            misses.append(f"{group} stands {distance:.1f} um from its place")
        if outline[2] - outline[0] > group_width or outline[3] - outline[1] > group_height:
            misses.append(f"{group} spreads over {um(outline[2] - outline[0]):.1f} x {um(outline[3] - outline[1]):.1f} um")
    for key in sorted(set(groups) - set(expected)):
        misses.append(f"spare_c{key[0]:02d}_r{key[1]:02d} stands at a point that the grid drops")
    report("groups", misses, f"{len(expected)} complete groups, each within {args.tolerance} um of its place on the grid")

    # Spares that a patch uses: any pin on a net that is no tie net of the group
    # Their ties and outputs are the patch's, and they count for no reach.
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance.replace("\\", ""), pin)] = net
    used = set()
    for key, members in groups.items():
        group = f"spare_c{key[0]:02d}_r{key[1]:02d}"
        for (kind, index), name in members.items():
            master = components[name]["master"]
            if master not in cells or kind.startswith("tie"):
                continue
            for pin in cells[master]["inputs"] + cells[master]["outputs"]:
                net = pin_net.get((name, pin))
                match = TIE_NET.match(net or "")
                if net is not None and (not match or match.group(1) != group):
                    used.add(name)
    print(f"  {len(used)} spares used by a patch" + (": " + ", ".join(sorted(used)) if used else ""))

    # Ties: every input of an unused spare on a tie net of its own group, with the right level
    misses = []
    for key, members in groups.items():
        group = f"spare_c{key[0]:02d}_r{key[1]:02d}"
        for (kind, index), name in members.items():
            master = components[name]["master"]
            if master not in cells or kind.startswith("tie") or name in used:
                continue
            for pin in cells[master]["inputs"]:
                net = pin_net.get((name, pin))
                level = "hi" if pin in high_pins else "lo"
                match = TIE_NET.match(net or "")
                if net is None:
                    misses.append(f"{name}/{pin} is open")
                elif not match or match.group(1) != group:
                    misses.append(f"{name}/{pin} is on {net}, not a tie net of its own group")
                elif match.group(2) != level:
                    misses.append(f"{name}/{pin} is tied {match.group(2)}, not {level}")
    for net, pins in nets.items():
        match = TIE_NET.match(net)
        if not match:
            continue
        tie_kind = "tielo" if match.group(2) == "lo" else "tiehi"
        driver = f"{match.group(1)}_{tie_kind}_{match.group(3)}"
        names = [instance.replace("\\", "") for instance, _ in pins]
        if driver not in names:
            misses.append(f"{net} is not driven by {driver}")
        strangers = [name for name in names if not name.startswith(match.group(1) + "_")]
        if strangers:
            misses.append(f"{net} reaches {strangers[0]} outside its group")
        if len(pins) - 1 > tie_fanout:
            misses.append(f"{net} drives {len(pins) - 1} inputs, over {tie_fanout}")
    tie_nets = sum(1 for net in nets if TIE_NET.match(net))
    report("ties", misses, f"every input of an unused spare on a tie net of its own group, {tie_nets} tie nets")

    # Outputs: open, but for the tie cells and the spares that a patch uses
    misses = []
    for name in spare_cells:
        master = components[name]["master"]
        if master not in cells or name in used:
            continue
        for pin in cells[master]["outputs"]:
            net = pin_net.get((name, pin))
            tie = SPARE_NAME.match(name).group(3).startswith("tie")
            if net is not None and not tie:
                misses.append(f"{name}/{pin} drives {net}")
            elif net is None and tie:
                misses.append(f"{name}/{pin} drives no tie net")
    report("outputs", misses, "every output of an unused spare open, every tie cell on its tie net")

    # Reach of each kind from the standard cells
    # The distance is Manhattan, between cell centers, so that it reads as wire.
    spare_centers = defaultdict(list)
    for key, members in groups.items():
        for (kind, _), name in members.items():
            if name in used:
                continue
            box = box_of(components[name])
            spare_centers[kind].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    cell_centers = []
    for name, component in components.items():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"no LEF holds {component['master']}, the master of {name}")
        if cell["class"] in ("BLOCK", "CORE SPACER") or SPARE_NAME.match(name) or component["x"] is None:
            continue
        box = box_of(component)
        cell_centers.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    print(f"Reach of each kind: the largest Manhattan distance from any of {len(cell_centers)} standard cells "
          f"(fill and spares aside) to the nearest unused spare of the kind")
    print(f"  {'Kind':<7}{'Master':<22}{'Spares':>7}{'Reach (um)':>12}  Farthest cell")
    bucket = pitch_x
    for kind, (master, _) in mix.items():
        centers = spare_centers.get(kind, [])
        if not centers:
            print(f"  {kind:<7}{master:<22}{0:>7}{'none':>12}")
            continue
        buckets = defaultdict(list)
        for x, y in centers:
            buckets[(int(x // bucket), int(y // bucket))].append((x, y))
        worst = (-1.0, None)
        for name, x, y in cell_centers:
            home = (int(x // bucket), int(y // bucket))
            best = math.inf
            ring = 0
            while best > (ring - 1) * bucket:
                for bx in range(home[0] - ring, home[0] + ring + 1):
                    for by in range(home[1] - ring, home[1] + ring + 1):
                        if max(abs(bx - home[0]), abs(by - home[1])) != ring:
                            continue
                        for sx, sy in buckets.get((bx, by), ()):
                            best = min(best, abs(sx - x) + abs(sy - y))
                ring += 1
            if best > worst[0]:
                worst = (best, (name, x, y))
        name, x, y = worst[1]
        print(f"  {kind:<7}{master:<22}{len(centers):>7}{um(worst[0]):>12.1f}  {name} at ({um(x):.1f}, {um(y):.1f})")

    # Count and area of the spares
    area = sum(size_of(components[name]["master"])[0] * size_of(components[name]["master"])[1]
               for name in spare_cells) / units / units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    print(f"Spares: {len(groups)} groups, {len(spare_cells)} cells, {area:,.1f} um2 "
          f"({100 * area / core_area:.2f}% of the core)")
    return failures


if __name__ == "__main__":
    main()
