#!/usr/bin/env python3
"""ECO view of pnt: start cells in grey, SRAMs, the ECO's own cells, its hold buffers and the
spare clusters, each large enough to see."""

import argparse
import re

from floorplan_view import BLACK, SCALE, SRAM, Canvas, read_def, read_sizes

START = (215, 215, 215)
CHANGE = (220, 0, 0)
HOLD = (0, 90, 220)
SPARE = (0, 150, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout")
    parser.add_argument("--start", required=True, help="the start layout, for its cell names")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    _, start_components, _, _ = read_def(arguments.start)
    start_names = {name for name, *_ in start_components}
    (die_width, die_height), components, _, _ = read_def(arguments.def_file)
    margin = 12
    legend = 200
    canvas = Canvas(int(die_width * SCALE) + 2 * margin + legend, int(die_height * SCALE) + 2 * margin)

    def box(x0, y0, x1, y1):
        return (margin + x0 * SCALE, margin + (die_height - y1) * SCALE,
                margin + x1 * SCALE, margin + (die_height - y0) * SCALE)

    marks = []
    counts = {"change": 0, "hold": 0, "spare": 0}
    for name, master, x, y, _ in components:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            canvas.fill(*box(x, y, x + width, y + height), SRAM)
            continue
        if name in start_names:
            canvas.fill(*box(x, y, x + width, y + height), START)
        elif name.startswith("spare_"):
            marks.append((x, y, SPARE))
            counts["spare"] += 1
        elif re.match(r"hold\d+$", name.split(".")[-1]):
            marks.append((x, y, HOLD))
            counts["hold"] += 1
        else:
            marks.append((x, y, CHANGE))
            counts["change"] += 1
    for x, y, colour in marks:
        x0, y0, x1, y1 = box(x, y, x, y)
        canvas.fill(x0 - 2, y1 - 2, x0 + 3, y1 + 3, colour)
    canvas.outline(*box(0, 0, die_width, die_height), BLACK)

    left = margin * 2 + int(die_width * SCALE)
    top = margin
    for label, colour, count in (("start cells", START, None), ("SRAM", SRAM, None),
                                 ("changed cells", CHANGE, counts["change"]), ("hold buffers", HOLD, counts["hold"]),
                                 ("spare cells", SPARE, counts["spare"])):
        canvas.fill(left, top, left + 12, top + 12, colour)
        canvas.text(left + 18, top + 3, label if count is None else f"{label} {count}")
        top += 20
    canvas.write_png(arguments.out)
    print(f"eco_view: {counts['change']} changed cells, {counts['hold']} hold buffers, {counts['spare']} spare cells")


if __name__ == "__main__":
    main()
