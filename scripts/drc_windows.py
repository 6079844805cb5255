#!/usr/bin/env python3
"""Distinct 10 um windows of the die that the DRC deck ran on, over several sign-off runs."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


# the area that the deck ran on in each window file read, in um: its grid cell, and the window with
# its halo as the clipped layers give it
checked_areas = []


def window_index(path, columns, rows, die_width, die_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() >= die_width * 0.99 and box.height() >= die_height * 0.99:
            continue
        boxes.append((region.count(), box))

    # The window's own shapes are clipped to it, while long wires that cross it come whole, so the
    # busiest layers' boxes intersect to the window and its halo.
    boxes.sort(key=lambda entry: -entry[0])
    if not boxes:
        raise ValueError(f"{path}: no clipped layer")
    left = max(box.left for _, box in boxes[:3])
    right = min(box.right for _, box in boxes[:3])
    bottom = max(box.bottom for _, box in boxes[:3])
    top_edge = min(box.top for _, box in boxes[:3])
    column = int((left + right) / 2 / (die_width / columns))
    row = int((bottom + top_edge) / 2 / (die_height / rows))
    column, row = min(column, columns - 1), min(row, rows - 1)
    width, height = die_width / columns, die_height / rows
    checked_areas.append(db.DBox(left, bottom, right, top_edge))
    checked_areas.append(db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height))
    return column, row


def wire_windows(def_path, nets_path, window_um):
    """Windows that hold a wire of a net listed as changed (lines 'NETS added|changed NAME')."""
    names = set()
    with open(nets_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "NETS" and words[1] in ("added", "changed"):
                names.add(words[2])
    if not names:
        sys.exit(f"drc_windows: no changed nets in {nets_path}")
    units = 1000.0
    windows = set()
    segments = []
    found = set()
    section = False
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if not section:
                section = words[0] == "NETS" and len(words) > 1
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            record, statement = statement, ""
            name = record.split()[1].replace("\\", "")
            if name not in names:
                continue
            for part in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                    found.add(name)
                    segments.append((name, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    for column in range(int(min(x0, x1) // window_um), int(max(x0, x1) // window_um) + 1):
                        for row in range(int(min(y0, y1) // window_um), int(max(y0, y1) // window_um) + 1):
                            windows.add((column, row))
    if found != names:
        sys.exit(f"drc_windows: no wires in {def_path} for {len(names - found)} changed nets")
    return windows, segments


def map_windows(path, columns, rows):
    """Windows marked # in the map of a window file that this script wrote, such as a committed one."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    grid = []
    for line in lines:
        body = line[2:]
        if line.startswith("  ") and len(body) == columns and set(body) <= set("#."):
            grid.append(body)
        elif grid and len(grid) < rows:
            grid = []
    if len(grid) != rows:
        sys.exit(f"drc_windows: no {columns} x {rows} window map in {path}")
    return {(column, rows - 1 - index) for index, body in enumerate(grid) for column, mark in enumerate(body)
            if mark == "#"}


def listed_windows(path, columns, rows):
    """Windows listed one 'column,row' a line, as scripts/gds_changed_windows.py writes them."""
    windows = set()
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            column, _, row = text.partition(",")
            if not column.isdigit() or not row.isdigit() or int(column) >= columns or int(row) >= rows:
                sys.exit(f"drc_windows: {path}: not a window of the {columns} x {rows} grid: {text}")
            windows.add((int(column), int(row)))
    return windows


def die_grid(def_path, window_um):
    """Columns and rows of windows, and the die's width and height in um."""
    with open(def_path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die_width, die_height = numbers[2] / units, numbers[3] / units
                break
        else:
            sys.exit(f"drc_windows: no DIEAREA in {def_path}")
    return math.ceil(die_width / window_um), math.ceil(die_height / window_um), die_width, die_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die size")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--need", type=float, default=0.8, help="share of windows that must be covered")
    parser.add_argument("--changed", help="nets routed again by an ECO (scripts/def_nets_diff.py), whose "
                        "windows in --def must all be covered")
    parser.add_argument("--credit-map", help="window map of the start layout's draws, for an ECO layout: its "
                        "windows count here where the ECO left window and halo unchanged")
    parser.add_argument("--changed-windows", help="windows that the ECO changed (scripts/gds_changed_windows.py); "
                        "needed with --credit-map")
    arguments = parser.parse_args()
    if bool(arguments.credit_map) != bool(arguments.changed_windows):
        parser.error("--credit-map and --changed-windows go together")

    columns, rows, die_width, die_height = die_grid(arguments.def_file, arguments.window_um)

    covered = set()
    failed = False
    for run in arguments.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            print(f"{run}: no report.json, the run did not finish")
            failed = True
            continue
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report["checks"].get("drc")
        if drc is None or drc["status"] != "pass":
            print(f"{run}: drc did not pass ({None if drc is None else drc['status']})")
            failed = True
            continue
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        windows = {window_index(path, columns, rows, die_width, die_height) for path in files}
        if len(windows) != len(files):
            print(f"{run}: {len(files)} window files map to {len(windows)} windows")
            failed = True
        new = len(windows - covered)
        covered |= windows
        markers = drc["figures"]["drc_violations"]["value"]
        print(f"{run}: {len(files)} windows, {new} not seen before, {markers} markers, "
              f"{len(covered)} of {columns * rows} covered so far")
    total = columns * rows
    if arguments.credit_map:
        # A window file holds only the wires and cells that reach into the window and its halo, so a
        # window that the ECO left unchanged there gives the deck what the start layout's draw checked.
        drawn = set(covered)
        changed = listed_windows(arguments.changed_windows, columns, rows)
        credited = map_windows(arguments.credit_map, columns, rows) - changed - drawn
        covered = drawn | credited
        print(f"drc_windows: {len(drawn)} of {total} windows ({100 * len(drawn) / total:.1f}%) drawn on this GDS, "
              f"{len(changed & drawn)} of the {len(changed)} changed windows in {arguments.changed_windows}")
        print(f"drc_windows: {len(credited)} windows credited from the draws in {arguments.credit_map}, "
              f"not drawn here and unchanged within window and halo")
    share = len(covered) / total
    print(f"drc_windows: {len(covered)} of {total} windows ({100 * share:.1f}%) checked at least once, "
          f"need {100 * arguments.need:.0f}%")
    for row in reversed(range(rows)):
        if arguments.credit_map:
            print("  " + "".join("#" if (column, row) in drawn else "+" if (column, row) in credited
                                 else "x" if (column, row) in changed else "." for column in range(columns)))
        else:
            print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))
    if arguments.credit_map:
        print("# drawn on this GDS, + credited from the start layout's draws, x changed by the ECO and not drawn "
              "here, . unchanged and drawn on neither")
    changed_missed = False
    if arguments.changed:
        changed, segments = wire_windows(arguments.def_file, arguments.changed, arguments.window_um)
        missed = sorted(changed - covered)
        print(f"drc_windows: {len(changed) - len(missed)} of {len(changed)} windows that hold a changed wire "
              f"checked at least once" + (f", not {missed}" if missed else ""))
        # A wire near a window's edge can lie in the halo of a drawn neighbour, which the deck also
        # ran on. Every changed wire must lie in some drawn window or halo.
        area = db.Region()
        for box in checked_areas:
            area.insert(db.Box(round(box.left * 1000), round(box.bottom * 1000),
                               round(box.right * 1000), round(box.top * 1000)))
        area.merge()
        outside = []
        for name, x0, y0, x1, y1 in segments:
            wire = db.Region(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000) + 1, round(y1 * 1000) + 1))
            if not (wire - area).is_empty():
                outside.append((name, x0, y0, x1, y1))
        print(f"drc_windows: {len(segments) - len(outside)} of {len(segments)} changed wire segments lie in an "
              f"area that a draw checked (window and halo)"
              + (f", not {len(outside)}, such as {outside[0][0]} at {outside[0][1:]}" if outside else ""))
        changed_missed = bool(outside)
    if failed or share < arguments.need or changed_missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
