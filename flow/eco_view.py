#!/usr/bin/env python3
"""ECO view of pnt: the start layout's cells in grey, SRAMs, spare cells, the cells that the ECO
adds and the wires of the nets it routed again, over the whole die and enlarged around the change."""

import argparse
import re

from floorplan_view import BLACK, SCALE, SRAM, Canvas, read_def, read_sizes

START = (215, 215, 215)
SPARE = (0, 150, 0)
USED = (220, 0, 0)
WIRE = (0, 70, 220)
ZOOM = 12


def read_wires(path, names):
    """Wire segments of the named nets, in um, from the NETS section of a DEF."""
    units = 1000.0
    segments = {name: [] for name in names}
    present = set()
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if not section:
                section = words[0] == "NETS" and len(words) > 1
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            record, statement = statement, ""
            name = record.split()[1].replace("\\", "")
            if name not in segments:
                continue
            present.add(name)
            for part in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / units,
                                   last[1] if y == "*" else int(y) / units))
                segments[name] += list(zip(points, points[1:])) or [(point, point) for point in points]
    missing = [name for name, found in segments.items() if not found and name in present]
    absent = [name for name in segments if name not in present]
    return {name: found for name, found in segments.items() if found}, missing, absent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout")
    parser.add_argument("--start", required=True, help="the start layout, for its cell names")
    parser.add_argument("--changes", required=True, help="eco_changes.txt of the ECO stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    _, start_components, _, _ = read_def(arguments.start)
    start_names = {name for name, *_ in start_components}
    (die_width, die_height), components, _, _ = read_def(arguments.def_file)
    used = set()
    nets = []
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if words[:2] in (["added", "cell"], ["added", "register"]):
                used.add(words[2].replace("\\", ""))
            elif words[:3] == ["added", "clock", "gate"] and len(words) > 6 and words[5] == "with":
                used.add(words[3].replace("\\", ""))
                used.add(words[6].replace("\\", ""))
            elif words[:2] == ["routed", "again"]:
                nets.append(words[2].replace("\\", ""))
    if not used or not nets:
        raise SystemExit("eco_view: the change list names no added cell or no net")
    names = {name for name, *_ in components}
    missing_cells = sorted(used - names)
    if missing_cells:
        raise SystemExit(f"eco_view: {len(missing_cells)} added cells are not in the layout, such as {missing_cells[0]}")
    repair = sorted(name for name in names - start_names - used if not name.startswith(("FILLER", "TAP")))
    used |= set(repair)
    wires, missing, absent = read_wires(arguments.def_file, nets)
    missing += absent
    if missing:
        raise SystemExit(f"eco_view: no wires for {len(missing)} nets, such as {missing[0]}")

    points = [(x, y) for name, _, x, y, _ in components if name in used]
    left = max(0.0, min(x for x, _ in points) - 4)
    right = min(die_width, max(x for x, _ in points) + 4)
    bottom = max(0.0, min(y for _, y in points) - 4)
    top = min(die_height, max(y for _, y in points) + 4)

    margin = 12
    legend = 190
    whole_width = int(die_width * SCALE)
    zoom_width = int((right - left) * ZOOM)
    zoom_height = int((top - bottom) * ZOOM)
    height = max(int(die_height * SCALE), zoom_height) + 2 * margin
    canvas = Canvas(whole_width + zoom_width + 3 * margin + legend, height)

    panels = (
        (margin, margin, SCALE, 0.0, 0.0, die_height),
        (2 * margin + whole_width, margin, ZOOM, left, bottom, top),
    )
    for origin_x, origin_y, scale, x_min, y_min, y_max in panels:
        def box(x0, y0, x1, y1):
            return (origin_x + (x0 - x_min) * scale, origin_y + (y_max - y1) * scale,
                    origin_x + (x1 - x_min) * scale, origin_y + (y_max - y0) * scale)

        zoomed = scale == ZOOM
        for name, master, x, y, _ in components:
            if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
                continue
            width, height_um = sizes[master]
            if zoomed and (x + width < left or x > right or y + height_um < bottom or y > top):
                continue
            colour = SRAM if master.startswith("fakeram") else START
            if name in used:
                colour = USED
            elif name.startswith("spare_"):
                colour = SPARE
            x0, y0, x1, y1 = box(max(x, x_min if zoomed else x), y, min(x + width, right if zoomed else x + width),
                                 min(y + height_um, y_max))
            if colour in (USED, SPARE) and not zoomed:
                canvas.fill(x0 - 1, y1 - 1, x0 + 2, y1 + 2, colour)
            else:
                canvas.fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), colour)
        low_x, high_x, low_y = (left, right, bottom) if zoomed else (0.0, die_width, 0.0)
        for segments in wires.values():
            for (x0, y0), (x1, y1) in segments:
                x0, x1 = max(min(x0, x1), low_x), min(max(x0, x1), high_x)
                y0, y1 = max(min(y0, y1), low_y), min(max(y0, y1), y_max)
                if x0 > x1 or y0 > y1:
                    continue
                a0, b0, a1, b1 = box(x0, y0, x1, y1)
                canvas.fill(a0, b0, max(a1, a0 + 1), max(b1, b0 + 1), WIRE)
        for name, master, x, y, _ in components:
            if name in used:
                width, height_um = sizes[master]
                x0, y0, x1, y1 = box(x, y, x + width, y + height_um)
                canvas.fill(x0 - 1, y0 - 1, max(x1, x0 + 2) + 1, max(y1, y0 + 2) + 1, USED)
        if zoomed:
            canvas.outline(*box(left, bottom, right, top), BLACK)
        else:
            canvas.outline(*box(0, 0, die_width, die_height), BLACK)
            canvas.outline(*box(left, bottom, right, top), USED)

    legend_x = 3 * margin + whole_width + zoom_width
    legend_y = margin
    for label, colour in (("start cells", START), ("SRAM", SRAM), ("spare cells", SPARE),
                          (f"cells added {len(used)}", USED), (f"nets routed again {len(nets)}", WIRE)):
        canvas.fill(legend_x, legend_y, legend_x + 12, legend_y + 12, colour)
        canvas.text(legend_x + 18, legend_y + 3, label)
        legend_y += 20
    canvas.text(legend_x, legend_y + 6, f"right: {right - left:.0f} x {top - bottom:.0f} um")
    canvas.write_png(arguments.out)
    print(f"eco_view: {len(used)} cells added ({len(repair)} by the repair), {len(nets)} nets routed again, "
          f"window {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")


if __name__ == "__main__":
    main()
