#!/usr/bin/env python3
"""Cell area and density in each floorplan region of a placed or routed DEF."""

import argparse
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    core = None
    components = []
    regions = []
    section = None
    with open(path) as lines:
        text = lines.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise ValueError(f"{path}: no UNITS line")
    units = float(found.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError(f"{path}: no rows")
    xs = [int(r[0]) for r in rows]
    ys = [int(r[1]) for r in rows]
    x_ends = [int(r[0]) + int(r[2]) * int(r[4]) for r in rows]
    row_height = None
    for block in re.finditer(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S):
        for name, x1, y1, x2, y2 in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(1)):
            regions.append((name, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in body.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            if entry.strip():
                raise ValueError(f"{path}: unplaced or unread component: {entry.strip()[:80]}")
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        components.append({"name": name, "master": master, "x": int(x) / units, "y": int(y) / units,
                           "width": width, "height": height,
                           "halo": [int(value) / units for value in halo.groups()] if halo else [0, 0, 0, 0]})
    row_height = min(abs(a - b) for a, b in zip(sorted(set(ys))[1:], sorted(set(ys))[:-1]))
    core = (min(xs) / units, min(ys) / units, max(x_ends) / units, (max(ys)) / units + row_height / units)
    return core, components, regions


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--buffer-macro", default="fakeram_256x128")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    core, components, fences = read_def(args.def_file, sizes)
    macros = [c for c in components if c["master"].startswith("fakeram")]
    buffers = [c for c in macros if c["master"] == args.buffer_macro]
    if len(buffers) != 8:
        print(f"region_density FAIL {len(buffers)} {args.buffer_macro} found, expected 8")
        return 1
    blocked = [(c["x"] - c["halo"][0], c["y"] - c["halo"][1], c["x"] + c["width"] + c["halo"][2],
                c["y"] + c["height"] + c["halo"][3]) for c in macros]
    middle_left = min(box[0] for box, c in zip(blocked, macros) if c in buffers)
    middle_right = max(box[2] for box, c in zip(blocked, macros) if c in buffers)
    south_top = max(box[3] for box, c in zip(blocked, macros) if c in buffers and box[1] < (core[1] + core[3]) / 2)
    north_bottom = min(box[1] for box, c in zip(blocked, macros) if c in buffers and box[1] > (core[1] + core[3]) / 2)
    columns = sorted({round(box[0], 3) for box, c in zip(blocked, macros) if c in buffers})
    right_edges = sorted({round(box[2], 3) for box, c in zip(blocked, macros) if c in buffers})

    # regions: strips, the central channel, the gaps between macros in each row
    regions = [("west strip", (core[0], core[1], middle_left, core[3])),
               ("central channel", (middle_left, south_top, middle_right, north_bottom)),
               ("east strip", (middle_right, core[1], core[2], core[3]))]
    for row, (bottom, top) in (("south", (core[1], south_top)), ("north", (north_bottom, core[3]))):
        row_boxes = [box for box, c in zip(blocked, macros) if c in buffers and box[1] < top and box[3] > bottom]
        for left in right_edges:
            following = [x for x in columns if x > left + 0.5]
            if not following or any(box[0] < following[0] and box[2] > left + 1e-6 for box in row_boxes):
                continue
            regions.append((f"{row} channel {left:.1f}", (left, bottom, following[0], top)))
    fence_boxes = [(name, box) for name, *box in fences]

    def region_of(x, y):
        for name, box in fence_boxes:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return "lane fences"
        for name, box in regions:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        return "other"

    area = {}
    count = {}
    for c in components:
        if c in macros or c["master"].startswith("FILLER"):
            continue
        name = region_of(c["x"] + c["width"] / 2, c["y"] + c["height"] / 2)
        area[name] = area.get(name, 0.0) + c["width"] * c["height"]
        count[name] = count.get(name, 0) + 1

    print(f"Cell area by region of {args.def_file}: standard cells and taps by their centres, fillers left out.")
    print("Free area is the region less the SRAMs and their halos; a strip's free area also leaves out the fences.")
    print()
    print(f"{'region':24s} {'size (um)':>16s} {'free um2':>9s} {'cells':>7s} {'cell um2':>9s} {'density':>8s}")
    total_free = 0.0
    fence_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in fence_boxes)
    rows = []
    for name, box in regions:
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, b) for b in blocked)
        free -= sum(overlap(box, fence) for _, fence in fence_boxes)
        rows.append((name, f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}", free))
    if fence_boxes:
        rows.append(("lane fences", f"{len(fence_boxes)} boxes", fence_area))
    for name, size, free in rows:
        total_free += free
        cells = area.get(name, 0.0)
        print(f"{name:24s} {size:>16s} {free:9.0f} {count.get(name, 0):7d} {cells:9.0f} {100 * cells / free:7.1f}%")
    if area.get("other"):
        print(f"{'other':24s} {'':>16s} {'':>9s} {count['other']:7d} {area['other']:9.0f}")
    cells = sum(area.values())
    print(f"{'core':24s} {f'{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}':>16s} {total_free:9.0f} "
          f"{sum(count.values()):7d} {cells:9.0f} {100 * cells / total_free:7.1f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"region_density FAIL {error}")
        sys.exit(1)
