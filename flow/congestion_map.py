#!/usr/bin/env python3
"""Congestion map of a global route from the gcell usage that flow/congestion.tcl writes."""

import argparse
import hashlib
import math
import os
import sys
import textwrap

from floorplan_view import BLACK, FONT, Canvas

SCALE = 5
MARGIN = 12
LEGEND_WIDTH = 260
HOTTEST = 10
MARKED = 5
TIGHT = 0.8

# usage to colour, linear between the stops
STOPS = [
    (0.0, (48, 70, 160)),
    (0.4, (60, 170, 120)),
    (0.6, (235, 215, 60)),
    (0.8, (240, 130, 30)),
    (1.0, (200, 20, 20)),
]
OVERFULL = (120, 0, 120)
NO_TRACKS = (170, 170, 170)
WHITE = (255, 255, 255)

# glyphs that the placement view's font lacks
GLYPHS = {
    "%": "11001 11010 00010 00100 01000 01011 10011", ">": "01000 00100 00010 00001 00010 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "[": "01110 01000 01000 01000 01000 01000 01110", "]": "01110 00010 00010 00010 00010 00010 01110",
    ":": "00000 01100 01100 00000 01100 01100 00000", "/": "00000 00001 00010 00100 01000 10000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000", "+": "00000 00100 00100 11111 00100 00100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "j": "00010 00000 00110 00010 00010 10010 01100",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "N": "10001 10001 11001 10101 10011 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
}


class Map(Canvas):
    def text(self, x, y, string, colour=BLACK):
        for character in string:
            if character not in GLYPHS and character not in FONT:
                fail(f"no glyph for {character!r} in the map's text")
            rows = GLYPHS.get(character, FONT.get(character)).split()
            for row_index, row in enumerate(rows):
                for column_index, bit in enumerate(row):
                    if bit == "1":
                        self.fill(x + column_index, y + row_index, x + column_index + 1, y + row_index + 1, colour)
            x += 6


def fail(message):
    print(f"congestion FAIL {message}")
    sys.exit(1)


def colour_of(usage):
    if usage is None:
        return NO_TRACKS
    if usage > 1.0:
        return OVERFULL
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def read_gcells(path):
    if not os.path.isfile(path):
        fail(f"gcell file {path} missing")
    die = None
    layers = []
    macros = []
    gcells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "die":
                    die = tuple(float(word) for word in words[1:5])
                elif words[0] == "layer":
                    layers.append((words[1], words[2]))
                elif words[0] == "macro":
                    macros.append((words[1], words[2], *(float(word) for word in words[3:7])))
                elif words[0] == "gcell" and len(words) == 7 + 3 * len(layers):
                    counts = [int(word) for word in words[7:]]
                    gcells.append((int(words[1]), int(words[2]), tuple(float(word) for word in words[3:7]),
                                   [counts[index:index + 3] for index in range(0, len(counts), 3)]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if die is None or not layers or not gcells:
        fail(f"{path} holds no die, layers or gcells")
    covered = sum((x1 - x0) * (y1 - y0) for _, _, (x0, y0, x1, y1), _ in gcells)
    if abs(covered - (die[2] - die[0]) * (die[3] - die[1])) > 1.0:
        fail(f"the gcells of {path} cover {covered:.1f} um2 of a {(die[2] - die[0]) * (die[3] - die[1]):.1f} um2 die")
    return die, layers, macros, gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--tile", type=int, default=4, help="gcells a tile side")
    parser.add_argument("--product", required=True)
    parser.add_argument("--database", required=True, help="the database that was routed")
    parser.add_argument("--run", required=True, help="the run named on the map")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    die, layers, macros, gcells = read_gcells(arguments.gcells)
    directions = sorted({direction for _, direction in layers})
    if directions != ["horizontal", "vertical"]:
        fail(f"routing layers run {', '.join(directions)}, not horizontal and vertical")
    with open(arguments.database, "rb") as handle:
        database_hash = hashlib.sha256(handle.read()).hexdigest()

    # totals by layer
    totals = {name: [0, 0, 0] for name, _ in layers}
    for _, _, _, counts in gcells:
        for (name, _), (tracks, blocked, demand) in zip(layers, counts):
            if not 0 <= blocked <= tracks or demand < 0:
                fail(f"{name} gcell with {tracks} tracks, {blocked} blocked and demand {demand}")
            totals[name][0] += tracks
            totals[name][1] += blocked
            totals[name][2] += demand
    if sum(demand for _, _, demand in totals.values()) == 0:
        fail("no routing demand in the gcells")

    # tiles: demand over free tracks by direction, summed over the direction's layers
    tiles = {}
    full_gcells = 0
    for column, row, box, counts in gcells:
        tile = tiles.setdefault((column // arguments.tile, row // arguments.tile),
                                {"box": list(box), "free": dict.fromkeys(directions, 0),
                                 "demand": dict.fromkeys(directions, 0)})
        tile["box"] = [min(tile["box"][0], box[0]), min(tile["box"][1], box[1]),
                       max(tile["box"][2], box[2]), max(tile["box"][3], box[3])]
        gcell_free = dict.fromkeys(directions, 0)
        gcell_demand = dict.fromkeys(directions, 0)
        for (_, direction), (tracks, blocked, demand) in zip(layers, counts):
            gcell_free[direction] += tracks - blocked
            gcell_demand[direction] += demand
        for direction in directions:
            tile["free"][direction] += gcell_free[direction]
            tile["demand"][direction] += gcell_demand[direction]
        full_gcells += any(gcell_demand[direction] >= gcell_free[direction] > 0 or
                           (gcell_free[direction] == 0 and gcell_demand[direction] > 0) for direction in directions)

    def usage(tile, direction):
        free, demand = tile["free"][direction], tile["demand"][direction]
        if free > 0:
            return demand / free
        return math.inf if demand > 0 else None

    for tile in tiles.values():
        tile["usage"] = {direction: usage(tile, direction) for direction in directions}
        known = [value for value in tile["usage"].values() if value is not None]
        tile["worst"] = max(known) if known else None

    def macro_under(tile):
        x = (tile["box"][0] + tile["box"][2]) / 2
        y = (tile["box"][1] + tile["box"][3]) / 2
        for name, master, x0, y0, x1, y1 in macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return f"over {name.replace(chr(92), '').rsplit('.u_macro', 1)[0]} ({master})"
        return ""

    rated = sorted((tile for tile in tiles.values() if tile["worst"] is not None),
                   key=lambda tile: (-tile["worst"], tile["box"][0], tile["box"][1]))
    if not rated:
        fail("no tile has free tracks")
    tight = sum(tile["worst"] > TIGHT for tile in rated)
    over = sum(tile["worst"] > 1.0 for tile in rated)
    hottest = rated[:HOTTEST]
    gcell_width = gcells[0][2][2] - gcells[0][2][0]
    tile_side = gcell_width * arguments.tile

    # summary
    def percent(value):
        return "no free track" if value is None or math.isinf(value) else f"{100 * value:.1f}%"

    paragraphs = [
        f"Database {arguments.database} (sha256 {database_hash[:16]}), {arguments.run}.",
        "The clock-tree database is routed globally as the routing stage does it first, before repair "
        "and detailed routing. Capacity and usage of every gcell and layer are read from the router's "
        "gcell grid, which counts blocked tracks as used. The blockage of macros, power grid and pins "
        "is taken from a second route that leaves every net out. The demand is the usage less that "
        "blockage, or the count of route guides that cross the gcell's edge where that is larger, "
        "which happens along the SRAM pins, since the second route blocks them.",
        f"A tile is {arguments.tile} x {arguments.tile} gcells ({tile_side:.2f} um a side). Its usage is the "
        "demand over the free tracks of each direction, summed over the layers of that direction, and "
        "the map shows the worse of the two directions.",
        "These are the global router's track counts, which leave out pin access and via spacing, so "
        "a tile can be harder for detailed routing than its usage shows. A tile averages its gcells, "
        "so a single full gcell shows in the gcell count below rather than on the map.",
    ]
    lines = [f"Congestion at global route, {arguments.product}", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 96) + [""]
    lines.append(f"{'layer':8}{'direction':12}{'tracks':>10}{'blocked':>10}{'free':>10}{'demand':>10}{'usage':>8}")
    for name, direction in layers:
        tracks, blocked, demand = totals[name]
        lines.append(f"{name:8}{direction:12}{tracks:>10}{blocked:>10}{tracks - blocked:>10}{demand:>10}"
                     f"{percent(demand / (tracks - blocked) if tracks > blocked else None):>8}")
    for direction in directions:
        tracks = sum(totals[name][0] for name, layer_direction in layers if layer_direction == direction)
        blocked = sum(totals[name][1] for name, layer_direction in layers if layer_direction == direction)
        demand = sum(totals[name][2] for name, layer_direction in layers if layer_direction == direction)
        lines.append(f"{'all':8}{direction:12}{tracks:>10}{blocked:>10}{tracks - blocked:>10}{demand:>10}"
                     f"{percent(demand / (tracks - blocked) if tracks > blocked else None):>8}")
    box = hottest[0]["box"]
    lines += [
        "",
        f"Tiles: {len(rated)}, max {percent(rated[0]['worst'])} at ({box[0]:.1f}, {box[1]:.1f}) to "
        f"({box[2]:.1f}, {box[3]:.1f}) um {macro_under(rated[0])}".rstrip() + ".",
        f"Tiles over 80%: {tight} ({100 * tight / len(rated):.2f}%). Over 100%: {over} ({100 * over / len(rated):.2f}%).",
        f"Gcells with a direction at or above its free tracks: {full_gcells} of {len(gcells)} "
        f"({100 * full_gcells / len(gcells):.2f}%).",
        "",
        f"{'rank':>4}  {'usage':>7}{'horizontal':>12}{'vertical':>10}  {'tile (um)':32}where",
    ]
    for rank, tile in enumerate(hottest, 1):
        x0, y0, x1, y1 = tile["box"]
        place = f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})"
        lines.append(f"{rank:>4}  {percent(tile['worst']):>7}{percent(tile['usage']['horizontal']):>12}"
                     f"{percent(tile['usage']['vertical']):>10}  {place:32}{macro_under(tile)}")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # map
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    width = int(die_width * SCALE) + 2 * MARGIN + LEGEND_WIDTH
    height = int(die_height * SCALE) + 2 * MARGIN
    canvas = Map(width, height)

    def box_of(x0, y0, x1, y1):
        return (MARGIN + (x0 - die[0]) * SCALE, MARGIN + (die[3] - y1) * SCALE,
                MARGIN + (x1 - die[0]) * SCALE, MARGIN + (die[3] - y0) * SCALE)

    for tile in tiles.values():
        canvas.fill(*box_of(*tile["box"]), colour_of(tile["worst"]))
    for _, _, x0, y0, x1, y1 in macros:
        canvas.outline(*box_of(x0, y0, x1, y1), WHITE, 3)
        canvas.outline(*box_of(x0, y0, x1, y1), BLACK, 1)
    for rank, tile in enumerate(hottest[:MARKED], 1):
        x0, y0, x1, y1 = box_of(*tile["box"])
        canvas.outline(x0 - 1, y0 - 1, x1 + 1, y1 + 1, BLACK, 1)
        canvas.text(round((x0 + x1) / 2) - 2, round((y0 + y1) / 2) - 3, str(rank))
    canvas.outline(*box_of(*die), BLACK)

    # legend
    left = int(die_width * SCALE) + 2 * MARGIN + 10
    top = MARGIN
    for line in [f"{arguments.product} congestion at global route", f"die {die_width:.2f} x {die_height:.2f} um",
                 f"tiles of {arguments.tile} x {arguments.tile} gcells, {tile_side:.2f} um",
                 "worse of H (M2 M4 M6) and V (M3 M5 M7)", "demand over free tracks"]:
        canvas.text(left, top, line)
        top += 12
    top += 8
    bar_height = 200
    for step in range(bar_height):
        canvas.fill(left, top + step, left + 20, top + step + 1, colour_of(1.0 - step / (bar_height - 1)))
    canvas.outline(left, top, left + 20, top + bar_height, BLACK)
    for tick in range(0, 101, 20):
        y = top + round((1.0 - tick / 100) * (bar_height - 1))
        canvas.fill(left + 20, y, left + 25, y + 1, BLACK)
        canvas.text(left + 28, y - 3, f"{tick}%")
    top += bar_height + 10
    for label, colour in [("over 100%", OVERFULL), ("no free track", NO_TRACKS)]:
        canvas.fill(left, top, left + 20, top + 9, colour)
        canvas.text(left + 28, top + 1, label)
        top += 14
    canvas.outline(left, top, left + 20, top + 10, WHITE, 3)
    canvas.outline(left, top, left + 20, top + 10, BLACK, 1)
    canvas.text(left + 28, top + 2, "SRAM macro")
    top += 16
    canvas.fill(left, top, left + 10, top + 10, colour_of(0.85))
    canvas.outline(left - 1, top - 1, left + 11, top + 11, BLACK, 1)
    canvas.text(left + 3, top + 2, "1")
    canvas.text(left + 28, top + 2, f"{MARKED} hottest tiles, by rank")
    top += 24
    for line in [f"max {percent(rated[0]['worst'])}", f"over 80%: {100 * tight / len(rated):.2f}% of tiles",
                 f"over 100%: {100 * over / len(rated):.2f}% of tiles"]:
        canvas.text(left, top, line)
        top += 12
    top += 12
    for line in [arguments.run, f"{arguments.database}", f"sha256 {database_hash[:16]}"]:
        while line:
            canvas.text(left, top, line[:38])
            line = line[38:]
            top += 12
    canvas.write_png(arguments.out)

    print(f"congestion: {arguments.product} max {percent(rated[0]['worst'])} in tiles of {tile_side:.2f} um, "
          f"{100 * tight / len(rated):.2f}% of {len(rated)} tiles over 80%, {100 * over / len(rated):.2f}% over 100%")
    print(f"congestion: wrote {arguments.out} and {arguments.summary}")


if __name__ == "__main__":
    main()
