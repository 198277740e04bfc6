#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py    Routing demand over capacity from route guides
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

DEFAULT_SETTINGS = Path(__file__).resolve().parent.parent / "flow/settings.tcl"
PANEL_WIDTH = 560
TEXT_SCALE = 2
MIN_FREE_SHARE = 0.5
HOT_TILES = 10
DEF_SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS", "PINS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES",
                "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES")
GUIDE_BOX = re.compile(r"\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s+\S+\s*")

DEMAND_TEXT = ("Demand is the number of nets whose route guides cross the tile on the layer, "
               "each net counted once per tile and layer. Pin access and via stacks count too, so "
               "the lower layers read higher than in the router's usage by layer.")
CAPACITY_TEXT = ("Capacity is the number of the layer's tracks through the tile in its preferred "
                 "direction, less the track length under supply straps and, on the layers that a "
                 "macro obstructs, under macros. A track half covered counts half. The router's own "
                 "layer adjustment is not applied.")
KEPT_TEXT = ("A layer is left out of a tile where less than half of its track length there is free, "
             "as under macros and along their edges. A group of layers divides the demand by the "
             "capacity, both summed over the layers that the tile keeps.")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the {what} {path}: {error}")


def read_signal_layers(path):
    for line in read_text(path, "layout settings").splitlines():
        match = re.match(r"\s*set\s+signal_layers\s+\{(\S+)\s+(\S+)\}", line)
        if match:
            return match.group(1), match.group(2)
    raise InputError(f"{path} sets no signal_layers")


def read_lef(folder):
    """Routing layer directions, and the size and obstructed layers of each block."""
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise InputError(f"no LEF file in {folder}")
    directions = {}
    order = []
    macros = {}
    for path in paths:
        layer = None
        macro = None
        in_obstruction = False
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "TYPE" and words[1] == "ROUTING":
                order.append(layer)
            elif layer and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif layer and words == ["END", layer]:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "block": False, "obstructs": set()}
            elif macro and words[0] == "CLASS":
                macro["block"] = words[1] == "BLOCK"
            elif macro and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obstruction = True
            elif macro and in_obstruction and words[0] == "LAYER":
                macro["obstructs"].add(words[1])
            elif macro and in_obstruction and words == ["END"]:
                in_obstruction = False
            elif macro and words == ["END", macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
    layers = [name for name in order if name in directions]
    if not layers:
        raise InputError(f"no routing layer is defined in the LEF files of {folder}")
    return layers, directions, macros


def def_statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    text = read_text(path, "DEF")
    layout = {"design": None, "units": None, "die": None, "tracks": {}, "components": [], "straps": []}
    section = None
    section_lines = {"COMPONENTS": [], "SPECIALNETS": []}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if section:
            if words[:2] == ["END", section]:
                section = None
            elif section in section_lines:
                section_lines[section].append(line)
            continue
        try:
            if words[0] in DEF_SECTIONS:
                section = words[0]
            elif words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                coordinates = layout["tracks"].setdefault((layer, axis), set())
                coordinates.update(start + index * step for index in range(count))
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if section:
        raise InputError(f"{path} ends inside its {section} section")
    if None in (layout["design"], layout["units"], layout["die"]):
        raise InputError(f"{path} lacks its DESIGN, UNITS or DIEAREA statement")

    for words in def_statements(section_lines["COMPONENTS"]):
        for index, word in enumerate(words):
            if words[0] == "-" and word in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (ValueError, IndexError):
                    raise InputError(f"{path}: cannot read the placement of component {words[1]}")
                layout["components"].append((words[1], words[2], x, y, orient))
                break

    for words in def_statements(section_lines["SPECIALNETS"]):
        try:
            layout["straps"].extend(special_shapes(words))
        except (ValueError, IndexError):
            raise InputError(f"{path}: cannot read the wiring of special net {words[1]}")
    return layout


def special_shapes(words):
    """Rectangles of the wires and RECT shapes of one special net, without its vias."""
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
            if word == "SHIELD":
                index += 1
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", ";") and not (
                    words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
                if words[index] == "(":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    index = words.index(")", index) + 1
                else:
                    index += 1
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if width:
                    shapes.append((layer, min(x0, x1) - (half if x0 == x1 else 0),
                                   min(y0, y1) - (half if y0 == y1 else 0),
                                   max(x0, x1) + (half if x0 == x1 else 0),
                                   max(y0, y1) + (half if y0 == y1 else 0)))
        elif word == "RECT" and index + 9 < len(words):
            layer = words[index + 1]
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 10
        else:
            index += 1
    return shapes


def read_guides(path, layers, known):
    """Each net's guide boxes as (layer, x0, y0, x1, y1), on the given layers only."""
    text = read_text(path, "guide file")
    nets = []
    boxes = None
    name = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if boxes is None:
            if words == ["("] and name is not None:
                boxes = []
            elif len(words) == 1 and words[0] not in ("(", ")") and name is None:
                name = words[0]
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        elif words == [")"]:
            nets.append((name, boxes))
            name, boxes = None, None
        elif GUIDE_BOX.fullmatch(line):
            if words[4] not in known:
                raise InputError(f"{path}:{number}: {words[4]} is no routing layer of the LEF")
            if words[4] in layers:
                boxes.append((words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])))
        else:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if boxes is not None or name is not None:
        raise InputError(f"{path} ends inside the guides of net {name}")
    if not any(boxes for _, boxes in nets):
        raise InputError(f"{path} holds no route guide on {', '.join(layers)}")
    return nets


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

class Grid:
    """Square tiles from the die's lower left corner. The last column and row
    take up the remainder, so that no sliver of a tile is left at the die edge."""

    def __init__(self, die, tile):
        self.x0, self.y0, self.x1, self.y1 = die
        self.tile = tile
        self.xs = self.edges(self.x0, self.x1)
        self.ys = self.edges(self.y0, self.y1)
        self.columns, self.rows = len(self.xs) - 1, len(self.ys) - 1
        self.count = self.columns * self.rows

    def edges(self, low, high):
        spans = max(1, round((high - low) / self.tile))
        return [low + index * self.tile for index in range(spans)] + [high]

    def spans(self, edges, low, high):
        """Tiles along one axis that the interval from low to high overlaps."""
        last = len(edges) - 2
        first = min(last, max(0, (low - edges[0]) // self.tile))
        return range(first, min(last, (high - edges[0] - 1) // self.tile) + 1)

    def box(self, index):
        row, column = divmod(index, self.columns)
        return self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1]


def guide_cell(nets):
    """The router's cell size, the most common short side of a guide box."""
    counts = {}
    for _, boxes in nets:
        for _, x0, y0, x1, y1 in boxes:
            side = min(x1 - x0, y1 - y0)
            counts[side] = counts.get(side, 0) + 1
    return max(counts, key=counts.get)


def demand_map(nets, layers, grid):
    demand = {layer: [0] * grid.count for layer in layers}
    for _, boxes in nets:
        crossed = set()
        for layer, x0, y0, x1, y1 in boxes:
            columns = grid.spans(grid.xs, x0, x1)
            for row in grid.spans(grid.ys, y0, y1):
                crossed.update((layer, row * grid.columns + column) for column in columns)
        for layer, index in crossed:
            demand[layer][index] += 1
    return demand


def capacity_map(layout, layer, horizontal, blockers, grid):
    """Free and total tracks of one layer per tile, a partly covered track
    counted in proportion to its free length in the tile."""
    axis = "Y" if horizontal else "X"
    if (layer, axis) not in layout["tracks"]:
        raise InputError(f"the DEF has no {axis} tracks on {layer}")
    across, along = (grid.ys, grid.xs) if horizontal else (grid.xs, grid.ys)
    tracks = sorted(coordinate for coordinate in layout["tracks"][(layer, axis)]
                    if across[0] <= coordinate < across[-1])

    covered = [[] for _ in tracks]
    for x0, y0, x1, y1 in blockers:
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        for index in range(bisect.bisect_left(tracks, low), bisect.bisect_right(tracks, high)):
            covered[index].append((max(start, along[0]), min(end, along[-1])))

    free = [0.0] * grid.count
    total = [0] * grid.count
    for coordinate, intervals in zip(tracks, covered):
        lane = bisect.bisect_right(across, coordinate) - 1
        share = [1.0] * (len(along) - 1)
        for start, end in merge(intervals):
            for span in grid.spans(along, start, end):
                overlap = min(end, along[span + 1]) - max(start, along[span])
                share[span] -= overlap / (along[span + 1] - along[span])
        for span, value in enumerate(share):
            index = lane * grid.columns + span if horizontal else span * grid.columns + lane
            free[index] += max(value, 0.0)
            total[index] += 1
    return free, total


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if end <= start:
            continue
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def macro_outlines(layout, macros, units):
    outlines = []
    for name, master, x, y, orient in layout["components"]:
        macro = macros.get(master)
        if macro is None or not macro["block"]:
            continue
        if macro["size"] is None:
            raise InputError(f"the LEF of {master} gives no SIZE")
        width, height = (round(size * units) for size in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((name, master, (x, y, x + width, y + height), macro["obstructs"]))
    return outlines


def layer_map(name, demand, free, total):
    kept = [tracks > 0 and room >= MIN_FREE_SHARE * tracks for room, tracks in zip(free, total)]
    left_out = [0 if keep else need for need, keep in zip(demand, kept)]
    return {"name": name, "layers": [name], "demand": demand, "capacity": free, "kept": kept,
            "left_out": left_out}


def group_map(name, maps):
    demand, capacity, kept = [], [], []
    for index in range(len(maps[0]["demand"])):
        members = [entry for entry in maps if entry["kept"][index]]
        demand.append(sum(entry["demand"][index] for entry in members))
        capacity.append(sum(entry["capacity"][index] for entry in members))
        kept.append(bool(members))
    left_out = summed(maps, "left_out")
    return {"name": name, "layers": [entry["name"] for entry in maps], "demand": demand,
            "capacity": capacity, "kept": kept, "left_out": left_out}


def summed(maps, key):
    return [sum(values) for values in zip(*(entry[key] for entry in maps))]


def ratios(entry):
    return [need / room if keep else None
            for need, room, keep in zip(entry["demand"], entry["capacity"], entry["kept"])]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def write_report(path, header, entries, grid, units):
    lines = list(header) + [""]
    lines.append(f"{'map':<12} {'tiles':>6} {'mean %':>8} {'p99 %':>8} {'max %':>8} "
                 f"{'over 100%':>10} {'left out':>9}")
    for entry in entries:
        values = [value for value in entry["ratio"] if value is not None]
        if not values:
            raise InputError(f"no tile of {entry['name']} has half its tracks free")
        left_out = sum(1 for need in entry["left_out"] if need)
        lines.append(f"{entry['name']:<12} {len(values):>6} {100 * sum(values) / len(values):>8.1f} "
                     f"{100 * percentile(values, 0.99):>8.1f} {100 * max(values):>8.1f} "
                     f"{sum(1 for value in values if value > 1.0):>10} {left_out:>9}")
    lines += ["", "Tiles counts the tiles kept. Left out counts the tiles whose demand on a",
              "layer was left out with that layer's capacity.", ""]

    lines.append(f"Hottest {HOT_TILES} tiles of each map, corners in um")
    lines.append(f"{'map':<12} {'rank':>4} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} "
                 f"{'demand':>7} {'capacity':>9} {'ratio %':>8}")
    for entry in entries:
        ratio, demand, capacity = entry["ratio"], entry["demand"], entry["capacity"]
        order = sorted((index for index, value in enumerate(ratio) if value is not None),
                       key=lambda index: (-ratio[index], -demand[index], index))
        for rank, index in enumerate(order[:HOT_TILES], 1):
            x0, y0, x1, y1 = (value / units for value in grid.box(index))
            lines.append(f"{entry['name']:<12} {rank:>4} {x0:>8.2f} {y0:>8.2f} {x1:>8.2f} {y1:>8.2f} "
                         f"{demand[index]:>7} {capacity[index]:>9.1f} {100 * ratio[index]:>8.1f}")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# 5 x 7 glyphs, one hex byte per row with the leftmost pixel in bit 4, and
# two rows more for descenders
GLYPHS = {
    " ": "00000000000000", "!": "04040404000004", '"': "0A0A0A00000000", "#": "0A0A1F0A1F0A0A",
    "$": "040F140E051E04", "%": "18190204081303", "&": "0C12140815120D", "'": "0C040800000000",
    "(": "02040808080402", ")": "08040202020408", "*": "0004150E150400", "+": "0004041F040400",
    ",": "00000000000C0C0408", "-": "0000001F000000", ".": "00000000000C0C", "/": "00010204081000",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", ":": "000C0C000C0C00", ";": "000C0C00000C0C0408",
    "<": "02040810080402", "=": "00001F001F0000", ">": "08040201020408", "?": "0E110102040004",
    "@": "0E11010D15150E", "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F",
    "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211",
    "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E",
    "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F", "[": "0E08080808080E",
    "\\": "00100804020100", "]": "0E02020202020E", "^": "040A1100000000", "_": "0000000000001F",
    "`": "08040200000000", "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E",
    "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F1111110F010E",
    "h": "10101619111111", "i": "04000C0404040E", "j": "02000602020202120C", "k": "10101214181412",
    "l": "0C04040404040E", "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E",
    "p": "00001E1111111E1010", "q": "00000F1111110F0101", "r": "00001619101010", "s": "00000E100E011E",
    "t": "08081C08080906", "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A",
    "x": "0000110A040A11", "y": "0000111111110F010E", "z": "00001F0204081F", "{": "02040408040402",
    "|": "04040404040404", "}": "08040402040408", "~": "00000815020000",
}

# Ratio stops of the colour scale
SCALE = [
    (0.00, (240, 244, 250)),
    (0.25, (180, 208, 234)),
    (0.50, (255, 236, 150)),
    (0.75, (253, 170, 70)),
    (1.00, (226, 40, 30)),
    (1.25, (150, 10, 40)),
    (1.50, (70, 0, 70)),
]
SCALE_TOP = SCALE[-1][0]
NO_TRACK = (170, 170, 170)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
TEXT = (30, 30, 30)
DIE = (110, 110, 110)
MACRO = (0, 0, 0)
HOT = (0, 150, 255)


def colour(ratio):
    if ratio is None:
        return NO_TRACK
    ratio = min(max(ratio, 0.0), SCALE_TOP)
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        line = bytes(rgb) * (x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(line)] = line

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb=TEXT, scale=TEXT_SCALE):
        for character in string:
            glyph = GLYPHS.get(character, GLYPHS["?"]).ljust(18, "0")
            for row in range(9):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 6 * scale
        return x

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def text_width(string, scale=TEXT_SCALE):
    return 6 * scale * len(string)


def wrap(string, columns):
    lines, line = [], ""
    for word in string.split():
        if line and len(line) + 1 + len(word) > columns:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def draw_picture(path, title, panels, grid, outlines):
    pixel = max(1, PANEL_WIDTH // grid.columns)
    map_width, map_height = grid.columns * pixel, grid.rows * pixel
    margin, gap, line_height = 24, 28, 11 * TEXT_SCALE
    width = 2 * margin + len(panels) * map_width + (len(panels) - 1) * gap
    notes = [line for text in (DEMAND_TEXT, CAPACITY_TEXT, KEPT_TEXT)
             for line in wrap(text, (width - 2 * margin) // text_width(" "))]
    map_top = margin + 3 * line_height
    bar_top = map_top + map_height + 2 * line_height
    notes_top = bar_top + 3 * line_height + 8
    height = notes_top + len(notes) * line_height + margin
    canvas = Canvas(width, height)
    canvas.text(margin, margin, title)

    def position(edges, value):
        span = grid.spans(edges, value, value + 1)[0]
        return round(pixel * (span + (value - edges[span]) / (edges[span + 1] - edges[span])))

    # Maps
    any_left_out = False
    for number, (name, ratio) in enumerate(panels):
        left = margin + number * (map_width + gap)
        bottom = map_top + map_height
        canvas.text(left, map_top - line_height - 4, name)
        for index, value in enumerate(ratio):
            row, column = divmod(index, grid.columns)
            canvas.fill(left + column * pixel, bottom - (row + 1) * pixel,
                        left + (column + 1) * pixel, bottom - row * pixel, colour(value))
            any_left_out = any_left_out or value is None
        canvas.frame(left - 1, map_top - 1, left + map_width + 1, bottom + 1, DIE)
        for _, _, (x0, y0, x1, y1), _ in outlines:
            canvas.frame(left + position(grid.xs, x0), bottom - position(grid.ys, y1),
                         left + position(grid.xs, x1) + 1, bottom - position(grid.ys, y0) + 1, MACRO, 2)
        hottest = max((index for index, value in enumerate(ratio) if value is not None),
                      key=lambda index: ratio[index])
        row, column = divmod(hottest, grid.columns)
        canvas.frame(left + column * pixel - 3, bottom - (row + 1) * pixel - 3,
                     left + (column + 1) * pixel + 3, bottom - row * pixel + 3, HOT, 2)

    # Colour scale
    bar_width = 720
    for x in range(bar_width):
        canvas.fill(margin + x, bar_top, margin + x + 1, bar_top + line_height,
                    colour(SCALE_TOP * x / (bar_width - 1)))
    canvas.frame(margin - 1, bar_top - 1, margin + bar_width + 1, bar_top + line_height + 1, DIE)
    for step in range(7):
        value = SCALE_TOP * step / 6
        x = margin + round(step / 6 * (bar_width - 1))
        canvas.fill(x, bar_top + line_height, x + 1, bar_top + line_height + 5, TEXT)
        label = f"{round(100 * value)}%" + ("+" if step == 6 else "")
        canvas.text(x - text_width(label) // 2, bar_top + line_height + 8, label)

    # Keys
    keys = [("macro", MACRO, False), ("hottest tile", HOT, False)]
    if any_left_out:
        keys.append(("left out", NO_TRACK, True))
    key_left = margin + bar_width + 48
    for label, rgb, filled in keys:
        if filled:
            canvas.fill(key_left, bar_top, key_left + line_height, bar_top + line_height, rgb)
        else:
            canvas.frame(key_left, bar_top, key_left + line_height, bar_top + line_height, rgb, 2)
        key_left = canvas.text(key_left + line_height + 8, bar_top + 2, label) + 32

    top = notes_top
    for line in notes:
        canvas.text(margin, top, line)
        top += line_height
    canvas.write_png(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True, help="route guides of the router")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--picture", required=True, help="PNG heat map to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the technology and macro LEF files")
    parser.add_argument("--settings", default=str(DEFAULT_SETTINGS), help="layout settings with signal_layers")
    parser.add_argument("--tile", type=float, default=3.0, help="tile side in um, rounded to router cells")
    arguments = parser.parse_args()

    try:
        bottom, top = read_signal_layers(arguments.settings)
        order, directions, macros = read_lef(arguments.lef)
        if bottom not in order or top not in order:
            raise InputError(f"signal layers {bottom} to {top} are not both routing layers of the LEF")
        layers = order[order.index(bottom):order.index(top) + 1]
        layout = read_def(arguments.def_file)
        nets = read_guides(arguments.guide, layers, set(order))
        units = layout["units"]

        cell = guide_cell(nets)
        x0, y0, x1, y1 = layout["die"]
        if any(box[1] < x0 or box[2] < y0 or box[3] > x1 + cell or box[4] > y1 + cell
               for _, boxes in nets for box in boxes):
            raise InputError(f"guides of {arguments.guide} reach outside the die of {arguments.def_file}")
        tile = cell * max(1, round(arguments.tile * units / cell))
        grid = Grid(layout["die"], tile)
        outlines = macro_outlines(layout, macros, units)
        demand = demand_map(nets, layers, grid)

        # Layers, then groups
        maps = {}
        for layer in layers:
            blockers = [shape[1:] for shape in layout["straps"] if shape[0] == layer]
            blockers += [box for _, _, box, obstructs in outlines if layer in obstructs]
            free, total = capacity_map(layout, layer, directions[layer] == "HORIZONTAL", blockers, grid)
            maps[layer] = layer_map(layer, demand[layer], free, total)
        groups = [
            group_map("horizontal", [maps[layer] for layer in layers if directions[layer] == "HORIZONTAL"]),
            group_map("vertical", [maps[layer] for layer in layers if directions[layer] == "VERTICAL"]),
            group_map("all", [maps[layer] for layer in layers]),
        ]
        entries = list(maps.values()) + groups
        for entry in entries:
            entry["ratio"] = ratios(entry)

        size = f"{(grid.x1 - grid.x0) / units:.2f} x {(grid.y1 - grid.y0) / units:.2f} um"
        header = [
            f"Congestion map of {layout['design']}, die {size}",
            "",
            f"Route guides  {arguments.guide}, {len(nets)} nets",
            f"Layout        {arguments.def_file}, {len(outlines)} macros",
            f"Tiles         {tile / units:.2f} um, {tile // cell} router cells of {cell / units:.2f} um, "
            f"{grid.columns} x {grid.rows}",
            *(f"Group         {group['name']}: {' '.join(group['layers'])}" for group in groups),
            "",
        ]
        for text in (DEMAND_TEXT, CAPACITY_TEXT, KEPT_TEXT):
            header += wrap(text, 78) + [""]
        write_report(arguments.report, header[:-1], entries, grid, units)

        panels = [(f"{group['name'].capitalize()} layers {' '.join(group['layers'])}", group["ratio"])
                  for group in groups]
        title = f"Routing demand over capacity, {layout['design']}, die {size}, tiles of {tile / units:.2f} um"
        draw_picture(arguments.picture, title, panels, grid, outlines)
    except (InputError, OSError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    print(f"wrote {arguments.report} and {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
