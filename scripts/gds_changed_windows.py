#!/usr/bin/env python3
"""DRC windows whose area plus the deck's halo differs between a start GDS and an ECO GDS."""

import argparse
import glob
import hashlib
import math
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import die_grid, window_index  # noqa: E402


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        sys.exit(f"gds_changed_windows: FAIL cannot read {path}: {error}")
    if layout.top_cell() is None:
        sys.exit(f"gds_changed_windows: FAIL {path} has no single top cell")
    return layout


def span(low, high, size, count):
    """Grid indices whose cells touch [low, high] along one axis."""
    first = math.floor(low / size - 1e-9)
    last = math.floor(high / size + 1e-9)
    return range(max(first, 0), min(last, count - 1) + 1)


def touched_windows(box, halo, grid):
    """Windows whose cell grown by the halo touches a box given in um."""
    columns, rows, width, height = grid
    return {(column, row)
            for column in span(box.left - halo, box.right + halo, width / columns, columns)
            for row in span(box.bottom - halo, box.top + halo, height / rows, rows)}


def window_box(column, row, grid):
    columns, rows, width, height = grid
    cell_width, cell_height = width / columns, height / rows
    return db.DBox(column * cell_width, row * cell_height, (column + 1) * cell_width, (row + 1) * cell_height)


def measure_halo(folder, layout, grid):
    """Bounds of the halo that the window files of a draw were cut with, in um.

    The window files keep every wire of the top cell that reaches into the window grown by the
    halo, whole, so the wires of the full layout near each window give the halo between the
    farthest one kept and the nearest one left out.
    """
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"gds_changed_windows: FAIL no window files in {folder}")
    top = layout.top_cell()
    kept_up_to, left_out_from = 0.0, math.inf
    for path in files:
        column, row = window_index(path, *grid)
        cell = window_box(column, row, grid)
        window = read_layout(path)
        for info in (db.LayerInfo(20, 0), db.LayerInfo(30, 0), db.LayerInfo(40, 0)):
            window_layer = window.find_layer(info)
            full_layer = layout.find_layer(info)
            if window_layer is None or full_layer is None:
                continue
            kept = {item.shape().dbbox().transformed(item.dtrans()).to_s()
                    for item in window.top_cell().begin_shapes_rec(window_layer).each()}
            probe = cell.enlarged(3.0, 3.0).to_itype(layout.dbu)
            for shape in top.shapes(full_layer).each_touching(probe):
                box = shape.dbbox()
                gap = max(0.0, cell.left - box.right, box.left - cell.right, cell.bottom - box.top, box.bottom - cell.top)
                if box.to_s() in kept:
                    kept_up_to = max(kept_up_to, gap)
                else:
                    left_out_from = min(left_out_from, gap)
    if not kept_up_to < left_out_from:
        sys.exit(f"gds_changed_windows: FAIL the window files in {folder} give no consistent halo "
                 f"(wires kept up to {kept_up_to:.4f} um, left out from {left_out_from:.4f} um)")
    return kept_up_to, left_out_from, len(files)


def xor_layer(start, eco, info, threads, tile_um):
    """Flattened XOR of one layer, computed in tiles."""
    regions = []
    for layout in (start, eco):
        index = layout.find_layer(info)
        if index is None:
            index = layout.insert_layer(info)
        regions.append(db.RecursiveShapeIterator(layout, layout.top_cell(), index))
    result = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", regions[0])
    processor.input("b", regions[1])
    processor.output("o", result)
    processor.tile_size(tile_um, tile_um)
    processor.dbu = start.dbu
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {info}")
    result.merge()
    return result


def cell_digest(cell, layout):
    """Digest of a cell's own shapes and child instances, independent of cell and layer indexes."""
    lines = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).to_s()
        lines += [f"{name} {shape}" for shape in cell.shapes(index).each()]
    lines += [f"{instance.cell.name} {instance.dcplx_trans}" for instance in cell.each_inst()]
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def top_items(layout, changed_cells):
    """Top-cell shapes and instances by a key, with their boxes in um."""
    top = layout.top_cell()
    items = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).to_s()
        for shape in top.shapes(index).each():
            items[f"{name} {shape}"] = shape.dbbox()
    for instance in top.each_inst():
        key = (f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} "
               f"{instance.da} {instance.db}")
        if instance.cell.name in changed_cells:
            key += " changed cell"
        items[key] = instance.dbbox()
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the GDS that the earlier draws checked")
    parser.add_argument("eco", help="the ECO GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout's DEF, for the die size")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--halo-um", type=float, default=0.6, help="distance around a window that the deck reads")
    parser.add_argument("--halo-from", help="folder of the window files of a draw on the ECO GDS: measure the "
                        "halo there and use its upper bound")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile-um", type=float, default=40.0)
    parser.add_argument("--out", help="file that gets the changed windows, one 'column,row' a line")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    for path in (arguments.start, arguments.eco, arguments.def_file):
        if not os.path.isfile(path):
            sys.exit(f"gds_changed_windows: FAIL cannot read {path}")
    began = time.monotonic()
    start = read_layout(arguments.start)
    eco = read_layout(arguments.eco)
    if start.dbu != eco.dbu or start.top_cell().name != eco.top_cell().name:
        sys.exit("gds_changed_windows: FAIL the two layouts differ in database unit or top cell")
    grid = die_grid(arguments.def_file, arguments.window_um)
    columns, rows, die_width, die_height = grid
    for path, layout in ((arguments.start, start), (arguments.eco, eco)):
        outline = layout.top_cell().dbbox()
        if abs(outline.width() - die_width) > 0.01 or abs(outline.height() - die_height) > 0.01:
            sys.exit(f"gds_changed_windows: FAIL {path} spans {outline}, the DEF's die is {die_width} x {die_height} um")
    print(f"gds_changed_windows: {arguments.start} against {arguments.eco}, {columns} x {rows} windows of "
          f"{die_width / columns:.3f} x {die_height / rows:.3f} um")

    halo = arguments.halo_um
    if arguments.halo_from:
        low, high, count = measure_halo(arguments.halo_from, eco, grid)
        halo = high
        print(f"gds_changed_windows: {count} window files in {arguments.halo_from} keep wires up to {low:.4f} um "
              f"from their window and none from {high:.4f} um")
    print(f"gds_changed_windows: halo {halo:.4f} um")

    # flattened XOR, layer by layer
    layers = sorted({layout.get_info(index).to_s() for layout in (start, eco) for index in layout.layer_indexes()},
                    key=lambda name: tuple(int(part) for part in name.split("/")))
    changed = {}
    for name in layers:
        info = db.LayerInfo(*(int(part) for part in name.split("/")))
        difference = xor_layer(start, eco, info, arguments.threads, arguments.tile_um)
        if difference.is_empty():
            continue
        hit = set()
        for column, row in {window for polygon in difference.each()
                            for window in touched_windows(polygon.bbox().to_dtype(start.dbu), halo, grid)}:
            area = window_box(column, row, grid).enlarged(halo, halo).to_itype(start.dbu)
            if not difference.interacting(db.Region(area)).is_empty():
                hit.add((column, row))
        print(f"  XOR {name}: {difference.count()} polygons, {difference.area() * start.dbu ** 2:.3f} um2, "
              f"{len(hit)} windows")
        for window in hit:
            changed.setdefault(window, set()).add("xor")

    # The deck reads each wire and cell that reaches into the window and halo whole, so a wire or
    # cell that changed only beyond the halo still changes the window's file. These are taken from
    # the top cell's shapes and instances, and from cells whose own contents differ.
    start_cells = {cell.name: cell_digest(cell, start) for cell in start.each_cell()}
    eco_cells = {cell.name: cell_digest(cell, eco) for cell in eco.each_cell()}
    changed_cells = {name for name in start_cells.keys() & eco_cells.keys() if start_cells[name] != eco_cells[name]}
    changed_cells.discard(start.top_cell().name)
    start_items = top_items(start, changed_cells)
    eco_items = top_items(eco, changed_cells)
    only = [start_items[key] for key in start_items.keys() - eco_items.keys()]
    only += [eco_items[key] for key in eco_items.keys() - start_items.keys()]
    whole = set()
    for box in only:
        whole |= touched_windows(box, halo, grid)
    for window in whole:
        changed.setdefault(window, set()).add("whole")
    print(f"  top cell: {len(start_items.keys() - eco_items.keys())} shapes and instances only in the start, "
          f"{len(eco_items.keys() - start_items.keys())} only in the ECO, {len(changed_cells)} cells changed inside, "
          f"{len(whole)} windows")

    if not changed:
        sys.exit(f"gds_changed_windows: FAIL no difference between {arguments.start} and {arguments.eco}")
    by_xor = sum(1 for reasons in changed.values() if "xor" in reasons)
    print(f"gds_changed_windows: {len(changed)} of {columns * rows} windows changed ({by_xor} by the XOR within "
          f"window and halo, {len(changed) - by_xor} only by a whole wire or cell that reaches in), "
          f"{time.monotonic() - began:.0f} s")
    print("  X changed by the XOR, x only by a whole wire or cell, . unchanged; row 0 at the bottom")
    for row in reversed(range(rows)):
        marks = ["X" if "xor" in changed.get((column, row), ()) else "x" if (column, row) in changed else "."
                 for column in range(columns)]
        print(f"  {row:2d} " + "".join(marks))
    print("  windows: " + " ".join(f"{column},{row}" for column, row in sorted(changed)))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("".join(f"{column},{row}\n" for column, row in sorted(changed)))


if __name__ == "__main__":
    main()
