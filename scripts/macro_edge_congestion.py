#!/usr/bin/env python3
"""Global-route congestion at the SRAM pin edges"""

import argparse
import hashlib
import re
import sys

import numpy as np

from spare_picture import Canvas, legend, stack, text_width, write_png

BANDS = (
    (0.2, (20, 30, 110), "0-20"),
    (0.4, (30, 90, 200), "20-40"),
    (0.6, (0, 170, 170), "40-60"),
    (0.7, (60, 190, 60), "60-70"),
    (0.8, (210, 210, 0), "70-80"),
    (0.9, (255, 140, 0), "80-90"),
    (1.0, (220, 20, 20), "90-100"),
    (float("inf"), (255, 255, 255), "OVER 100"),
)
NO_TRACKS = (60, 60, 60)
MACRO = (255, 255, 255)
KEEPOUT = (150, 150, 150)
SEQUENCER = (0, 255, 255)
TEXT = (230, 230, 230)


def fail(message):
    raise SystemExit(f"macro_edge_congestion: {message}")


def read_dump(path, kind):
    """The grid and the records of a dump of the layout tool's script"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    dump = {"layers": [], "capacity": {}, "usage": {}, "macros": [], "blockages": [], "pins": [],
            "sources": [], "nets": [], "sequencer": []}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            key = words[0]
            if key in ("database", "kind"):
                dump[key] = words[1]
            elif key in ("die", "core"):
                dump[key] = [float(value) for value in words[1:5]]
            elif key in ("grid_x", "grid_y"):
                dump[key] = np.array([float(value) for value in words[1:]])
            elif key == "layer":
                dump["layers"].append((words[1], words[2]))
            elif key in ("capacity", "usage"):
                dump[key].setdefault(words[1], {})[int(words[2])] = [int(value) for value in words[3:]]
            elif key == "read_register_depth":
                dump["depth"] = float(words[1])
            elif key == "macro":
                dump["macros"].append((words[1], words[2], [float(value) for value in words[3:7]], words[7]))
            elif key == "blockage":
                dump["blockages"].append([float(value) for value in words[1:5]])
            elif key == "bist_pin":
                dump["pins"].append((words[1], words[2], words[3], words[4]))
            elif key == "bus_source":
                dump["sources"].append((words[1], words[2]))
            elif key == "bus_repeaters":
                dump["repeaters"] = int(words[1])
            elif key == "net":
                dump["nets"].append((words[1], words[2], float(words[3]), int(words[4])))
            elif key == "sequencer_cell":
                dump["sequencer"].append((words[1], float(words[2]), float(words[3]), words[4] == "1"))
            else:
                raise ValueError(key)
        except (IndexError, ValueError):
            fail(f"{path}, line {number}: cannot read '{line[:80]}'")
    if dump.get("kind") != kind:
        fail(f"{path} is a dump of kind {dump.get('kind')}, not {kind}")
    rows, columns = len(dump.get("grid_y", [])), len(dump.get("grid_x", []))
    if not dump["layers"] or not rows or not columns:
        fail(f"{path} holds no grid")
    for key in ("capacity", "usage"):
        for name, _ in dump["layers"]:
            table = dump[key].get(name, {})
            if sorted(table) != list(range(rows)) or any(len(values) != columns for values in table.values()):
                fail(f"{path}: the {key} of {name} does not fill {columns} x {rows} gcells")
            dump[key][name] = np.array([table[row] for row in range(rows)])
    return dump


def short_name(name):
    name = name.replace("\\", "")
    match = re.match(r".*gen_bank\[(\d+)\]\.(\w+)\.u_macro$", name)
    return f"{match.group(2)}[{match.group(1)}]" if match else name


def spans(edges, low, high):
    """Indices of the gcells whose span overlaps low to high"""
    starts = edges
    ends = np.append(edges[1:], np.inf)
    return np.nonzero((ends > low) & (starts < high))[0]


def channels(routed):
    """Every SRAM's pin edge, grouped by the channel that its pins face, with the channel's mouth"""
    macros = sorted(routed["macros"], key=lambda macro: (macro[2][1], macro[2][0]))
    core = routed["core"]
    middle = (routed["die"][0] + routed["die"][2]) / 2
    result = {}
    for name, _, box, edge in macros:
        x0, y0, x1, y1 = box
        if edge == "top":
            pin_y, pin_side = y1, "north"
            facing = [other[2][1] for other in macros if other[2][1] >= y1 and other[2][0] < x1 and other[2][2] > x0]
            span = (pin_y, min(facing, default=core[3]))
            strip = (pin_y, pin_y + routed["depth"])
        else:
            pin_y, pin_side = y0, "south"
            facing = [other[2][3] for other in macros if other[2][3] <= y0 and other[2][0] < x1 and other[2][2] > x0]
            span = (max(facing, default=core[1]), pin_y)
            strip = (pin_y - routed["depth"], pin_y)
        column_side = "west" if x1 < middle else "east"
        channel = result.setdefault((x0, span[0], x1, span[1]), {"macros": [], "side": column_side})
        channel["macros"].append({"name": name, "short": short_name(name), "box": box, "edge": pin_side, "pin_y": pin_y,
                                  "strip": (x0, strip[0], x1, strip[1])})

    # Take as the mouth the keep-outs in the channel or beside its end, joined
    for box, channel in result.items():
        touching = [blockage for blockage in routed["blockages"] if blockage[1] < box[3] and blockage[3] > box[1]
                    and blockage[0] <= box[2] and blockage[2] >= box[0]]
        channel["mouth"] = (min(blockage[0] for blockage in touching), box[1],
                            max(blockage[2] for blockage in touching), box[3]) if touching else None
    ordered = sorted(result.items(), key=lambda item: (item[0][1], item[0][0]))
    rows = sorted({box[1] for box, _ in ordered})
    for box, channel in ordered:
        channel["name"] = f"{chr(ord('A') + rows.index(box[1]))} {channel['side']}"
        channel["box"] = box
    return [channel for _, channel in ordered]


class Grid:
    """Usage and free tracks of every gcell edge by layer"""

    def __init__(self, routed, free):
        for key in ("grid_x", "grid_y"):
            if not np.array_equal(routed[key], free[key]):
                fail(f"the two databases have different gcell grids ({key})")
        if [name for name, _ in routed["layers"]] != [name for name, _ in free["layers"]]:
            fail("the two dumps have different layers")
        self.x, self.y = routed["grid_x"], routed["grid_y"]
        self.layers = routed["layers"]
        self.usage, self.tracks, self.valid = {}, {}, {}
        for name, direction in self.layers:
            capacity = routed["capacity"][name]
            if not np.array_equal(capacity, free["capacity"][name]):
                fail(f"the two databases have different track capacities on {name}")
            blocked = free["usage"][name]
            usage = routed["usage"][name] - blocked
            if usage.min() < 0:
                row, column = np.argwhere(usage < 0)[0]
                fail(f"{name} at gcell ({column}, {row}) holds less in the routed database than blockages alone "
                     f"take in the free one, so the two are not the same layout")
            # The last row of an upright layer and the last column of a flat one
            # hold no edge, and the router leaves them out of its totals too.
            valid = np.ones(capacity.shape, dtype=bool)
            if direction == "VERTICAL":
                valid[-1, :] = False
            else:
                valid[:, -1] = False
            self.usage[name] = np.where(valid, usage, 0)
            self.tracks[name] = np.where(valid, capacity - blocked, 0)
            self.valid[name] = valid

    def window(self, box):
        columns = spans(self.x, box[0], box[2])
        rows = spans(self.y, box[1], box[3])
        return np.ix_(rows, columns), len(rows) * len(columns)

    def figures(self, box=None):
        """Usage and free tracks, mean and max percent and edges over capacity, by layer and in all"""
        cut, count = self.window(box) if box else ((slice(None), slice(None)), len(self.x) * len(self.y))
        result = {"gcells": count}
        usage_sum = tracks_sum = over_sum = full_sum = 0
        worst = None
        for name, _ in self.layers:
            usage = self.usage[name][cut]
            tracks = self.tracks[name][cut]
            over = int(((usage > tracks) & self.valid[name][cut]).sum())
            open_edges = tracks > 0
            full_sum += int(((usage >= tracks) & open_edges).sum())
            peak = float((usage[open_edges] / tracks[open_edges]).max()) if open_edges.any() else None
            mean = usage.sum() / tracks.sum() if tracks.sum() else None
            result[name] = (int(usage.sum()), int(tracks.sum()), mean, peak, over)
            usage_sum += int(usage.sum())
            tracks_sum += int(tracks.sum())
            over_sum += over
            if peak is not None and (worst is None or peak > worst):
                worst = peak
        result["all"] = (usage_sum, tracks_sum, usage_sum / tracks_sum if tracks_sum else None, worst, over_sum)
        result["full"] = full_sum
        return result

    def direction_map(self):
        """Per gcell the larger of the flat and upright layers' usage over their free tracks"""
        ratios = []
        for direction in ("HORIZONTAL", "VERTICAL"):
            names = [name for name, kind in self.layers if kind == direction]
            usage = sum(self.usage[name] for name in names)
            tracks = sum(self.tracks[name] for name in names)
            ratios.append(np.where(tracks > 0, usage / np.maximum(tracks, 1), np.nan))
        return np.fmax(*ratios)


def percent(value):
    return "-" if value is None else f"{100 * value:.0f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def report(routed, free_path, grid, groups, out):
    macros = [macro for channel in groups for macro in channel["macros"]]
    names = [name for name, _ in grid.layers]
    step = grid.x[1] - grid.x[0]
    lines = [f"Routed database: {routed['database']} (SHA-256 {digest(routed['database'])})",
             f"Free tracks from: {free_path} (SHA-256 {digest(free_path)})",
             f"Grid: {len(grid.x)} x {len(grid.y)} gcells of {step:.1f} um on {', '.join(names)}", ""]

    # Whole die
    die = grid.figures()
    rows = []
    for name in names + ["all"]:
        usage, tracks, mean, peak, over = die[name]
        rows.append((name, tracks, usage, percent(mean), percent(peak), over))
    lines += ["Whole die: free tracks and usage summed over gcell edges, usage over free tracks in percent", ""]
    lines += table(("Layer", "Free tracks", "Usage", "Mean %", "Max %", "Edges over"), rows) + [""]
    for name in names:
        over = (grid.usage[name] > grid.tracks[name]) & grid.valid[name]
        for row, column in np.argwhere(over):
            lines.append(f"Over capacity: {name} at gcell ({grid.x[column]:.1f}, {grid.y[row]:.1f}) um, "
                         f"{grid.usage[name][row, column]} used of {grid.tracks[name][row, column]} free")
    if die["all"][4]:
        lines.append("")

    # Pin edges, channels and mouths
    rows = []
    for channel in groups:
        zones = [(f"pin edge of {macro['short']} ({macro['edge']})", macro["strip"]) for macro in channel["macros"]]
        zones.append(("whole channel", channel["box"]))
        if channel["mouth"]:
            zones.append(("mouth", channel["mouth"]))
        for zone, box in zones:
            figures = grid.figures(box)
            cells = [f"{percent(figures[name][2])}/{percent(figures[name][3])}" for name in names + ["all"]]
            rows.append((channel["name"], zone, f"{box[0]:.1f}-{box[2]:.1f}", f"{box[1]:.1f}-{box[3]:.1f}",
                         figures["gcells"], *cells, figures["full"], figures["all"][4]))
    lines += ["SRAM channels: mean/max usage over free tracks in percent, and gcell edges at or over their free "
              "tracks; a pin edge's zone is the read-register depth beyond it, the channel runs between the facing "
              "macros, and the mouth spans the keep-outs at its end", ""]
    lines += table(("Channel", "Zone", "x (um)", "y (um)", "Gcells", *names, "All", "Full", "Over"), rows)
    lines.append("")

    # Self-test bus
    pins = routed["pins"]
    lengths = {name: (role, length, count) for role, name, length, count in routed["nets"]}
    rows = []
    for macro in macros:
        own = [pin for pin in pins if pin[0] == macro["name"]]
        kinds = {kind: sum(1 for pin in own if pin[2] == kind) for kind in ("bus", "tied", "clock", "open")}
        bus_nets = sorted({pin[3] for pin in own if pin[2] == "bus"})
        length = sum(lengths[net][1] for net in bus_nets)
        rows.append((macro["short"], len(own), kinds["bus"], kinds["tied"], kinds["clock"], kinds["open"],
                     len(bus_nets), f"{length:.1f}"))
    lines += ["A_BIST pins by what drives them, and the global-route length of the bus nets at each macro's pins", ""]
    lines += table(("Macro", "Pins", "Bus", "Tied", "A_CLK net", "Open", "Bus nets", "Length (um)"), rows) + [""]
    bus = [(name, length) for name, (role, length, _) in lengths.items() if role == "bus"]
    ties = [length for role, length, _ in lengths.values() if role == "tied"]
    if bus:
        longest = max(bus, key=lambda item: item[1])
        lines.append(f"Test bus: {len(bus)} nets with {routed.get('repeaters', 0)} repeaters, "
                     f"{sum(length for _, length in bus):.1f} um of global route, longest {longest[1]:.1f} um "
                     f"({longest[0]})")
        masters = {}
        for _, master in routed["sources"]:
            masters[master] = masters.get(master, 0) + 1
        lines.append(f"Bus sources: {len(routed['sources'])} cells ("
                     + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")")
    else:
        lines.append("Test bus: none, no A_BIST pin is driven")
    lines.append(f"Tie nets on A_BIST pins: {len(ties)}, {sum(ties):.1f} um of global route")
    cells = routed["sequencer"]
    if cells:
        xs = np.array([cell[1] for cell in cells])
        ys = np.array([cell[2] for cell in cells])
        center_x, center_y = float(np.median(xs)), float(np.median(ys))
        flops = sum(1 for cell in cells if cell[3])
        names_in = {cell[0] for cell in cells}
        inside = sum(1 for name, _ in routed["sources"] if name in names_in)
        lines.append(f"Sequencer: {len(cells)} cells with {flops} flip-flops, median position ({center_x:.1f}, "
                     f"{center_y:.1f}) um, cells within ({xs.min():.1f}, {ys.min():.1f}) to ({xs.max():.1f}, "
                     f"{ys.max():.1f}) um; {inside} of the bus sources are its cells")
        counts = []
        for channel in groups:
            box = channel["box"]
            count = int(((xs >= box[0]) & (xs < box[2]) & (ys >= box[1]) & (ys < box[3])).sum())
            counts.append(f"{count} in channel {channel['name']}")
        lines.append("Sequencer cells by channel: " + ", ".join(counts))
        distances = []
        for macro in macros:
            middle = (macro["box"][0] + macro["box"][2]) / 2
            distances.append(f"{macro['short']} {abs(middle - center_x) + abs(macro['pin_y'] - center_y):.0f}")
        lines.append("Median sequencer position to the middle of each pin edge, x plus y (um): " + ", ".join(distances))
    else:
        lines.append("Sequencer: none in this database")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def band_color(value):
    if np.isnan(value):
        return NO_TRACKS
    if value > 1.0:
        return BANDS[-1][1]
    for limit, color, _ in BANDS:
        if value < limit or limit == 1.0:
            return color


def draw_map(routed, grid, groups, path, title, scale):
    ratios = grid.direction_map()
    rows, columns = ratios.shape
    die = routed["die"]
    width = int(round((die[2] - die[0]) / (grid.x[1] - grid.x[0]) * scale))
    height = int(round((die[3] - die[1]) / (grid.y[1] - grid.y[0]) * scale))
    pixels = np.zeros((height, width, 3), dtype=np.uint8)
    per_um = scale / (grid.x[1] - grid.x[0])

    def column(x):
        return int(round((x - die[0]) * per_um))

    def row(y):
        return height - int(round((y - die[1]) * per_um))

    # Paint every gcell by its band, north up
    x_edges = [column(x) for x in grid.x] + [width]
    y_edges = [row(y) for y in grid.y] + [0]
    for index_y in range(rows):
        for index_x in range(columns):
            color = band_color(ratios[index_y, index_x])
            pixels[y_edges[index_y + 1]:y_edges[index_y], x_edges[index_x]:x_edges[index_x + 1]] = color
    canvas = Canvas(width, height)
    canvas.pixels = bytearray(pixels.tobytes())

    # Draw the keep-outs, macros and sequencer
    for x0, y0, x1, y1 in routed["blockages"]:
        canvas.outline(column(x0), row(y1), column(x1), row(y0), KEEPOUT, 1)
    for macro in (macro for channel in groups for macro in channel["macros"]):
        x0, y0, x1, y1 = macro["box"]
        canvas.outline(column(x0), row(y1), column(x1), row(y0), MACRO, 2)
    if routed["sequencer"]:
        for _, x, y, _ in routed["sequencer"]:
            canvas.fill(column(x) - 1, row(y) - 1, column(x) + 1, row(y) + 1, SEQUENCER)

    # Add the title above and the bands below
    heading = Canvas(width, 4 + 18 * len(title))
    for number, line in enumerate(title):
        if text_width(line, 2) > width - 8:
            fail(f"the title '{line}' is wider than the map")
        heading.text(4, 4 + 18 * number, line, TEXT, 2)
    entries = [(color, label, "fill") for _, color, label in BANDS]
    entries += [(NO_TRACKS, "NO FREE TRACK", "fill"), (MACRO, "SRAM", "frame"), (KEEPOUT, "KEEP-OUT", "frame")]
    if routed["sequencer"]:
        entries.append((SEQUENCER, "SEQUENCER CELL", "fill"))
    picture = Canvas(width, heading.height + height)
    picture.paste(heading, 0, 0)
    picture.paste(canvas, 0, heading.height)
    picture = stack(picture, legend(entries, width, 2))
    source = f"{routed['database'].rsplit('/', 1)[-1]} (SHA-256 {digest(routed['database'])[:16]})"
    description = (f"{' '.join(title)}; made by scripts/macro_edge_congestion.py from {source}: per gcell the "
                   "larger of the horizontal and vertical layers' global-route usage over their free tracks")
    write_png(path, picture.pixels, picture.width, picture.height,
              [("Software", "scripts/macro_edge_congestion.py"), ("Description", description)])
    print(f"macro_edge_congestion: wrote {path}, {picture.width} x {picture.height} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="dump of the globally routed database")
    parser.add_argument("free", help="dump of the same layout before global route, with one net routed")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--map", help="PNG congestion map to write")
    parser.add_argument("--title", action="append", default=[], help="a line of the map's title, up to two")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    arguments = parser.parse_args()

    print(f"macro_edge_congestion: reading {arguments.routed} and {arguments.free}")
    routed = read_dump(arguments.routed, "routed")
    free = read_dump(arguments.free, "free")
    grid = Grid(routed, free)
    groups = channels(routed)
    lines = report(routed, free["database"], grid, groups, arguments.report)
    print("\n".join(lines))
    print(f"macro_edge_congestion: wrote {arguments.report}")
    if arguments.map:
        draw_map(routed, grid, groups, arguments.map, arguments.title[:2], arguments.scale)
    return 0


if __name__ == "__main__":
    sys.exit(main())
