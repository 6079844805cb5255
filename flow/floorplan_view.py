#!/usr/bin/env python3
"""Placement view of pnt from a DEF: cells shaded by unit, SRAMs, lane fences and pins."""

import argparse
import re
import struct
import zlib

SCALE = 4
LEGEND_WIDTH = 230

# unit colours, by the first part of the instance name
UNITS = [
    ("lane 0", r"g_lane\[0\]", (214, 39, 40)),
    ("lane 1", r"g_lane\[1\]", (44, 160, 44)),
    ("lane 2", r"g_lane\[2\]", (31, 119, 180)),
    ("lane 3", r"g_lane\[3\]", (230, 150, 20)),
    ("aligner", r"u_align", (140, 86, 75)),
    ("correlators", r"g_xcorr", (148, 103, 189)),
    ("cordic", r"u_cordic", (227, 119, 194)),
    ("smoother", r"u_smoother", (23, 190, 207)),
    ("block buffers", r"g_buffer", (188, 189, 34)),
    ("rotators", r"g_rotator", (255, 127, 14)),
    ("output", r"u_output", (0, 90, 50)),
    ("registers", r"u_regs", (100, 100, 220)),
    ("reset", r"u_reset", (120, 60, 0)),
]
OTHER = (200, 200, 200)
SRAM = (110, 110, 110)
BACKGROUND = (255, 255, 255)
BLACK = (0, 0, 0)

# pins by edge group
PIN_COLOURS = [
    (r"^(rx\d|fwd_clk)", (200, 0, 0)),
    (r"^out", (0, 120, 0)),
    (r"^apb", (0, 0, 200)),
    (r"", (0, 0, 0)),
]

# 5x7 glyphs, one string of five bits a row
FONT = {
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 11110 10001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01111 10001 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 10001 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110", "M": "10001 11011 10101 10101 10001 10001 10001",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    ",": "00000 00000 00000 00000 00110 00100 01000", ".": "00000 00000 00000 00000 00000 01100 01100",
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    units = 1000.0
    components = []
    regions = []
    pins = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif words[0] in ("COMPONENTS", "REGIONS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            record, pending = pending.split(), ""
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(record))
                if placed:
                    components.append((record[1].replace("\\", ""), record[2], int(placed.group(1)) / units,
                                       int(placed.group(2)) / units, placed.group(3)))
            elif section == "REGIONS":
                numbers = [int(word) / units for word in re.findall(r"-?\d+", " ".join(record[2:]))]
                regions.append((record[1], numbers[:4]))
            elif section == "PINS":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(record))
                if placed:
                    pins.append((record[1].replace("\\", ""), int(placed.group(1)) / units,
                                 int(placed.group(2)) / units))
    if die is None:
        raise SystemExit("floorplan_view: no DIEAREA in " + path)
    return die, components, regions, pins


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(round(x1)) or 1)
        y0, y1 = max(0, int(y0)), min(self.height, int(round(y1)) or 1)
        x1 = max(x1, x0 + 1)
        y1 = max(y1, y0 + 1)
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, min(y1, self.height)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def outline(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour=BLACK):
        for character in string:
            rows = FONT.get(character, FONT[" "]).split()
            for row_index, row in enumerate(rows):
                for column_index, bit in enumerate(row):
                    if bit == "1":
                        self.fill(x + column_index, y + row_index, x + column_index + 1, y + row_index + 1, colour)
            x += 6

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    (die_width, die_height), components, regions, pins = read_def(arguments.def_file)
    margin = 12
    width = int(die_width * SCALE) + 2 * margin + LEGEND_WIDTH
    height = int(die_height * SCALE) + 2 * margin
    canvas = Canvas(width, height)

    def box(x0, y0, x1, y1):
        return (margin + x0 * SCALE, margin + (die_height - y1) * SCALE,
                margin + x1 * SCALE, margin + (die_height - y0) * SCALE)

    patterns = [(re.compile(pattern), colour) for _, pattern, colour in UNITS]
    counts = {}
    macros = []
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in sizes:
            raise SystemExit(f"floorplan_view: no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("fakeram"):
            macros.append((x, y, x + cell_width, y + cell_height))
            continue
        colour = OTHER
        for pattern, unit_colour in patterns:
            if pattern.match(name):
                colour = unit_colour
                break
        counts[colour] = counts.get(colour, 0) + 1
        canvas.fill(*box(x, y, x + cell_width, y + cell_height), colour)

    for x0, y0, x1, y1 in macros:
        canvas.fill(*box(x0, y0, x1, y1), SRAM)
        canvas.outline(*box(x0, y0, x1, y1), BLACK)
    for _, (x0, y0, x1, y1) in regions:
        canvas.outline(*box(x0, y0, x1, y1), BLACK, 2)
    canvas.outline(*box(0, 0, die_width, die_height), BLACK)

    # pins as ticks pointing into the die
    for name, x, y in pins:
        colour = next(colour for pattern, colour in PIN_COLOURS if re.search(pattern, name))
        px, py = margin + x * SCALE, margin + (die_height - y) * SCALE
        if x <= 1.0:
            canvas.fill(px - 8, py, px, py + 1, colour)
        elif x >= die_width - 1.0:
            canvas.fill(px, py, px + 8, py + 1, colour)
        elif y >= die_height - 1.0:
            canvas.fill(px, py - 8, px + 1, py, colour)
        else:
            canvas.fill(px, py, px + 1, py + 8, colour)

    left = int(die_width * SCALE) + 2 * margin + 10
    top = margin
    canvas.text(left, top, f"pnt {die_width:.2f} x {die_height:.2f} um")
    top += 16
    for label, _, colour in UNITS:
        canvas.fill(left, top, left + 12, top + 8, colour)
        canvas.text(left + 18, top + 1, f"{label} {counts.get(colour, 0)}")
        top += 13
    entries = [("clock, repair and scan buffers", OTHER), ("SRAM", SRAM)]
    for label, colour in entries:
        canvas.fill(left, top, left + 12, top + 8, colour)
        canvas.text(left + 18, top + 1, label if colour == SRAM else f"{label} {counts.get(colour, 0)}")
        top += 13
    canvas.outline(left, top, left + 12, top + 8, BLACK, 2)
    canvas.text(left + 18, top + 1, "lane write-side fence")
    top += 20
    for label, colour in [("lane pins, west", PIN_COLOURS[0][1]), ("band outputs, east", PIN_COLOURS[1][1]),
                          ("APB, north", PIN_COLOURS[2][1]), ("scan, reset, core clock, south", BLACK)]:
        canvas.fill(left, top + 3, left + 12, top + 5, colour)
        canvas.text(left + 18, top + 1, label)
        top += 13
    canvas.write_png(arguments.out)
    print(f"floorplan_view: wrote {arguments.out}, {sum(counts.values())} cells, {len(macros)} SRAMs, "
          f"{len(regions)} fences, {len(pins)} pins")


if __name__ == "__main__":
    main()
