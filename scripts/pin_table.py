#!/usr/bin/env python3
"""Pin table of a layout's DEF, and the check of another layout's pins against it."""
import argparse
import hashlib
import os
import re
import sys
from fractions import Fraction

COLUMNS = "name direction port layer x1 y1 x2 y2 x y orientation"


class Unreadable(Exception):
    pass


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not an integer")


def points(words, where):
    if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words), 4)):
        raise Unreadable(f"{where}: expected points, got '{' '.join(words)}'")
    return [(integer(words[i + 1], where), integer(words[i + 2], where)) for i in range(0, len(words), 4)]


def statement(words, handle):
    while ";" not in words:
        line = handle.readline()
        if not line:
            raise Unreadable(f"the file ends inside a {words[0]} statement")
        words += line.split()
    return words[:words.index(";")]


# One pin: its direction and a list of ports, each a list of shapes (layer and box) and a placement
# (x, y, orientation). Shapes are kept in DEF units here and scaled when compared.
def read_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: pin statement starts with '{' '.join(words[:3])}'")
    name = words[1]
    direction = "-"
    ports = []
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif not clauses:
            raise Unreadable(f"{where}: pin {name}: '{word}' outside a clause")
        else:
            clauses[-1].append(word)

    for clause in clauses:
        keyword = clause[0] if clause else ""
        short = len(clause) < (6 if keyword in ("PLACED", "FIXED", "COVER") else 2)
        if short and keyword in ("DIRECTION", "LAYER", "PLACED", "FIXED", "COVER"):
            raise Unreadable(f"{where}: pin {name}: short {keyword} clause")
        if keyword == "DIRECTION":
            direction = clause[1]
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            box = points(clause[-8:], f"{where}: pin {name}")
            ports[-1]["shapes"].append((clause[1], box[0][0], box[0][1], box[1][0], box[1][1]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            location = points(clause[1:5], f"{where}: pin {name}")[0]
            ports[-1]["place"] = (location[0], location[1], clause[5])
        elif keyword in ("POLYGON", "VIA"):
            # Not written for this block's pins, and the table has no column for them.
            raise Unreadable(f"{where}: pin {name}: {keyword} shapes are not read")

    if not ports or not all(port["shapes"] for port in ports):
        raise Unreadable(f"{where}: pin {name} has no shape")
    return name, direction, ports


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"no file {path}: {error.strerror}")
    units = None
    die = None
    pins = None
    with handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = integer(statement(words, handle)[3], f"{path}: UNITS")
            elif words[:1] == ["DIEAREA"]:
                die = points(statement(words, handle)[1:], f"{path}: DIEAREA")
            elif words[:1] == ["PINS"]:
                count = integer(statement(words, handle)[1], f"{path}: PINS")
                text = []
                for line in handle:
                    if line.split() == ["END", "PINS"]:
                        break
                    text += line.split()
                else:
                    raise Unreadable(f"{path}: no END PINS")
                pins = {}
                while text:
                    if ";" not in text:
                        raise Unreadable(f"{path}: PINS: last statement has no ';'")
                    end = text.index(";")
                    name, direction, ports = read_pin(text[:end], f"{path}: PINS")
                    pins[name] = (direction, ports)
                    text = text[end + 1:]
                if len(pins) != count:
                    raise Unreadable(f"{path}: PINS {count} but {len(pins)} pins read")
                if units and die:
                    break
    if units is None or die is None:
        raise Unreadable(f"{path}: no {'UNITS' if units is None else 'DIEAREA'} statement")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return units, die, pins


def write_table(def_path, out_path, label):
    units, die, pins = read_def(def_path)
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

    lines = [f"# Written by scripts/pin_table.py from the {label} {def_path} "
             f"(SHA-256 {digest.hexdigest()[:12]}), not to be edited",
             f"units {units}",
             "die " + " ".join(f"{x} {y}" for x, y in die),
             f"# {COLUMNS} (box and location in DEF units)"]
    rows = []
    for name in sorted(pins):
        direction, ports = pins[name]
        for number, port in enumerate(ports, start=1):
            x, y, orientation = port["place"] or ("-", "-", "-")
            for shape in sorted(port["shapes"]):
                rows.append([str(field) for field in (name, direction, number) + shape + (x, y, orientation)])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]

    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table wrote {len(pins)} pins of {def_path} to {out_path}")


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"no file {path}: {error.strerror}")
    units = None
    die = None
    pins = {}
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "units" and len(words) == 2:
                units = integer(words[1], where)
            elif words[0] == "die" and len(words) % 2 == 1:
                die = [(integer(words[i], where), integer(words[i + 1], where)) for i in range(1, len(words), 2)]
            elif len(words) == 11:
                name, direction, port_number, layer = words[:4]
                box = tuple(integer(word, where) for word in words[4:8])
                place = None if words[8] == "-" else (integer(words[8], where), integer(words[9], where), words[10])
                ports = pins.setdefault(name, (direction, []))[1]
                if len(ports) < integer(port_number, where):
                    ports.append({"shapes": [], "place": place})
                ports[-1]["shapes"].append((layer,) + box)
            else:
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    if units is None or die is None:
        raise Unreadable(f"{path}: no {'units' if units is None else 'die'} line")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return units, die, pins


def microns(value):
    return f"{float(value):.3f}" if (value * 1000).denominator == 1 else f"{float(value):.6f}"


def scaled(port, units):
    shapes = sorted((shape[0],) + tuple(Fraction(value, units) for value in shape[1:]) for shape in port["shapes"])
    place = port["place"] and (Fraction(port["place"][0], units), Fraction(port["place"][1], units), port["place"][2])
    return shapes, place


def show_place(place):
    if place is None:
        return "unplaced"
    return f"({microns(place[0])}, {microns(place[1])}) {place[2]}"


def show_shapes(shapes):
    return ", ".join(f"{shape[0]} ({' '.join(microns(value) for value in shape[1:])})" for shape in shapes)


# Differences of one pin, each a (kind, text) pair, table first and DEF second
def compare_pin(name, expected, found):
    if found is None:
        return [("missing", "in the table, not in the DEF")]
    if expected is None:
        return [("added", "in the DEF, not in the table")]
    differences = []
    if expected[0] != found[0]:
        differences.append(("other direction", f"{expected[0]} in the table, {found[0]} in the DEF"))
    if len(expected[1]) != len(found[1]):
        differences.append(("other shape", f"{len(expected[1])} ports in the table, {len(found[1])} in the DEF"))
        return differences

    for (table_shapes, table_place), (def_shapes, def_place) in zip(expected[1], found[1]):
        table_layers = sorted({shape[0] for shape in table_shapes})
        def_layers = sorted({shape[0] for shape in def_shapes})
        if table_layers != def_layers:
            differences.append(("other layer", f"{' '.join(table_layers)} in the table, {' '.join(def_layers)} in the DEF"))
        elif table_shapes != def_shapes:
            differences.append(("other shape", f"{show_shapes(table_shapes)} in the table, {show_shapes(def_shapes)} in the DEF"))
        if table_place != def_place:
            differences.append(("moved", f"{show_place(table_place)} in the table, {show_place(def_place)} in the DEF"))
    return differences


def check(def_path, table_path):
    table_units, table_die, table_pins = read_table(table_path)
    def_units, def_die, def_pins = read_def(def_path)

    # Both sides are compared in microns, so a DEF with other database units still matches.
    table = {name: (direction, [scaled(port, table_units) for port in ports])
             for name, (direction, ports) in table_pins.items()}
    layout = {name: (direction, [scaled(port, def_units) for port in ports])
              for name, (direction, ports) in def_pins.items()}

    failed = False
    table_die = [(Fraction(x, table_units), Fraction(y, table_units)) for x, y in table_die]
    def_die = [(Fraction(x, def_units), Fraction(y, def_units)) for x, y in def_die]
    if table_die != def_die:
        show = lambda die: " ".join(f"({microns(x)} {microns(y)})" for x, y in die)
        print(f"die area changed: {show(table_die)} in the table, {show(def_die)} in the DEF")
        failed = True

    kinds = {}
    names = sorted(set(table) | set(layout))
    differing = 0
    for name in names:
        differences = compare_pin(name, table.get(name), layout.get(name))
        for kind, text in differences:
            print(f"{kind} {name}: {text}")
            kinds[kind] = kinds.get(kind, 0) + 1
        differing += bool(differences)

    if differing or failed:
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        extra = "; die area changed" if failed else ""
        print(f"pin_check FAIL {differing} of {len(names)} pins differ{f' ({counts})' if counts else ''}{extra}")
        return 1
    print(f"pin_check PASS {len(names)} pins equal")
    return 0


# Edge of a pin whose every shape lies within a micron of one die edge; None for the grid straps
def side(port, units, die):
    (left, bottom), (right, top) = die[0], die[-1]
    x, y = port["place"][:2] if port["place"] else (0, 0)
    edges = set()
    for _, x1, y1, x2, y2 in port["shapes"]:
        centre_x, centre_y = x + (x1 + x2) / 2, y + (y1 + y2) / 2
        distances = {"west": centre_x - left, "east": right - centre_x, "south": centre_y - bottom, "north": top - centre_y}
        edge = min(distances, key=distances.get)
        edges.add(edge if distances[edge] <= units else None)
    return edges.pop() if len(edges) == 1 else None


def centre(port, units):
    x, y = port["place"][:2] if port["place"] else (0, 0)
    x1, y1, x2, y2 = port["shapes"][0][1:]
    return Fraction(2 * x + x1 + x2, 2 * units), Fraction(2 * y + y1 + y2, 2 * units)


# Signal pins of each edge in order: west and east from north to south, north and south from west
# to east
def edges(path):
    units, die, pins = read_table(path)
    found = {"west": [], "east": [], "north": [], "south": []}
    straps = []
    for name, (_, ports) in pins.items():
        where = side(ports[0], units, die) if len(ports) == 1 else None
        if where is None:
            straps.append(name)
            continue
        x, y = centre(ports[0], units)
        found[where].append((-y if where in ("west", "east") else x, name, y))
    return pins, {edge: sorted(items) for edge, items in found.items()}, sorted(straps)


def order(table_path, reference_path):
    pins, table, table_straps = edges(table_path)
    reference_pins, reference, reference_straps = edges(reference_path)
    faults = []

    missing = sorted(set(reference_pins) - set(pins))
    added = sorted(set(pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins of the reference missing, such as {missing[0]}")
    if added:
        faults.append(f"{len(added)} pins not in the reference, such as {added[0]}")
    if table_straps != reference_straps:
        faults.append(f"grid pins {' '.join(table_straps)}, the reference {' '.join(reference_straps)}")

    for edge in table:
        names = [name for _, name, _ in table[edge]]
        expected = [name for _, name, _ in reference[edge]]
        if names == expected:
            continue
        position = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]), min(len(names), len(expected)))
        text = f"{edge} edge: {len(names)} pins, the reference {len(expected)}"
        if position < min(len(names), len(expected)):
            text += f"; pin {position + 1} from the {'north' if edge in ('west', 'east') else 'west'} end is {names[position]}, " \
                    f"the reference {expected[position]}"
        print(f"order {text}")
        faults.append(text)

    # Each lane's run of data, valid, start-of-block and clock pins has its clock in the middle.
    for lane in range(4):
        run = sorted((y, name) for _, name, y in table["west"] if re.fullmatch(rf"rx{lane}_.*|fwd_clk{lane}", name))
        clock = [index for index, (_, name) in enumerate(run) if name == f"fwd_clk{lane}"]
        if not clock:
            faults.append(f"lane {lane}: no fwd_clk{lane} on the west edge")
            continue
        index = clock[0]
        middle = (run[0][0] + run[-1][0]) / 2
        if index != len(run) - 1 - index or run[index][0] != middle:
            text = (f"lane {lane}: fwd_clk{lane} is pin {len(run) - index} of {len(run)} from the north at "
                    f"y {microns(run[index][0])} um, the run's centre {microns(middle)} um")
            print(f"centre {text}")
            faults.append(text)

    if faults:
        print(f"pin_check FAIL {table_path} against {reference_path}: {faults[0]}"
              f"{f' and {len(faults) - 1} more' if len(faults) > 1 else ''}")
        return 1
    counts = ", ".join(f"{edge} {len(table[edge])}" for edge in table)
    print(f"pin_check PASS {len(pins)} pins of {reference_path} on the same edges in the same order ({counts}, "
          f"grid {' '.join(table_straps)}), fwd_clk0 to fwd_clk3 at the centres of their runs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the table of a DEF")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--label", default="released layout", help="what the DEF is, for the table's first line")
    compare = commands.add_parser("check", help="compare a DEF with the table")
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--table", required=True)
    arrange = commands.add_parser("order", help="compare the edges and order of a table's pins with another table")
    arrange.add_argument("--table", required=True)
    arrange.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            write_table(arguments.def_file, arguments.out, arguments.label)
            return 0
        if arguments.command == "order":
            return order(arguments.table, arguments.reference)
        return check(arguments.def_file, arguments.table)
    except Unreadable as error:
        print(f"pin_{'table' if arguments.command == 'write' else 'check'} FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
