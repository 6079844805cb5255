"""Hand-off GDS and LEF abstract against the final DEF."""
import argparse
import collections
import re
import sys

import klayout.db as db

SIDES = ("west", "east", "south", "north")

# edge and layer of each group of signal pins in the floorplan
PLAN_PINS = [
    (re.compile(r"(rx\d_|fwd_clk)"), "west", "M4"),
    (re.compile(r"out"), "east", "M4"),
    (re.compile(r"apb_(?!rst_n)"), "north", "M5"),
    (re.compile(r"scan_|apb_rst_n|core_rst_n|core_clk"), "south", "M5"),
]


def def_sections(path, wanted):
    """Header of a DEF and the statements of the named sections, each as a list of words."""
    header = {}
    sections = {name: [] for name in wanted}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                elif words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[0] == "UNITS":
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                if not (set(wanted) - {name for name in sections if sections[name]}):
                    break
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] == "-":
                    sections[current].append(statement)
                statement = []
    return header, sections


def lef_macros(paths):
    """Size in microns of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    sys.exit(f"layout: FAIL {name} has an origin off 0 0 in {path}, not handled")
    return sizes


# DEF orientation: KLayout's rotation or mirror code, and where the cell's origin lands, counted
# from the lower left of the placed box, for a cell of width w and height h
ORIENTATIONS = {
    "N": (db.Trans.R0.rot, lambda w, h: (0, 0)),
    "S": (db.Trans.R180.rot, lambda w, h: (w, h)),
    "W": (db.Trans.R90.rot, lambda w, h: (h, 0)),
    "E": (db.Trans.R270.rot, lambda w, h: (0, w)),
    "FN": (db.Trans.M90.rot, lambda w, h: (w, 0)),
    "FS": (db.Trans.M0.rot, lambda w, h: (0, h)),
    "FW": (db.Trans.M45.rot, lambda w, h: (0, 0)),
    "FE": (db.Trans.M135.rot, lambda w, h: (h, w)),
}


def check_gds(args):
    header, sections = def_sections(args.def_file, ["COMPONENTS"])
    scale = 1000 / header["units"]
    sizes = lef_macros(args.lef)
    expected = collections.Counter()
    unplaced = []
    for statement in sections["COMPONENTS"]:
        name, master = statement[1], statement[2]
        if "PLACED" in statement or "FIXED" in statement:
            at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
            x, y, orientation = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
        else:
            unplaced.append(name)
            continue
        if master not in sizes:
            sys.exit(f"layout: FAIL {master} of {name} is in no LEF given")
        width, height = (round(value * 1000) for value in sizes[master])
        rotation, corner = ORIENTATIONS[orientation]
        dx, dy = corner(width, height)
        expected[(master, rotation, round(x * scale) + dx, round(y * scale) + dy)] += 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if len(tops) != 1 or tops[0].name != header["design"]:
        sys.exit(f"layout: FAIL top cells {[cell.name for cell in tops]} of the GDS, expected {header['design']}")
    # GDS units are a quarter nanometre, so each position is taken back to whole nanometres
    per_nm = round(0.001 / layout.dbu)
    found = collections.Counter()
    others = collections.Counter()
    for instance in tops[0].each_inst():
        name = instance.cell.name
        if name not in sizes:
            if not name.startswith("VIA"):
                others[name] += 1
            continue
        if instance.is_regular_array() or instance.is_complex() or instance.trans.disp.x % per_nm or instance.trans.disp.y % per_nm:
            others[name] += 1
            continue
        trans = instance.trans
        found[(name, trans.rot, trans.disp.x // per_nm, trans.disp.y // per_nm)] += 1

    missing = expected - found
    extra = found - expected
    macros = sum(count for key, count in found.items() if key[0].startswith("fakeram"))
    print(f"layout: GDS {args.gds}: {sum(found.values())} cell instances, {macros} of them SRAM abstracts;"
          f" DEF {args.def_file}: {sum(expected.values())} placed components")
    codes = {code: label for label, (code, _) in ORIENTATIONS.items()}
    for title, items in (("in the DEF, not in the GDS", missing), ("in the GDS, not in the DEF", extra)):
        for (master, rotation, x, y), count in sorted(items.items())[:10]:
            print(f"layout: {title}: {master} {codes[rotation]} at ({x / 1000:.3f}, {y / 1000:.3f}) um, {count}x")
    for name, count in sorted(others.items())[:10]:
        print(f"layout: in the GDS, not a placed cell of the DEF: {count} instances of {name}")
    faults = sum(missing.values()) + sum(extra.values()) + sum(others.values()) + len(unplaced)
    if unplaced:
        print(f"layout: {len(unplaced)} components of the DEF are not placed, {unplaced[0]} first")
    if faults:
        print(f"layout: FAIL GDS against DEF, {faults} instances differ")
        return 1
    print("layout: PASS GDS against DEF, every cell instance and its placement matches")
    return 0


def lef_block(path):
    """Size, pins (direction, layer, rectangles) and blocked layers of the one macro of a LEF abstract."""
    macro = {"pins": {}, "blocked": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["blocked"][layer].append(rect)
                elif pin:
                    macro["pins"][pin]["shapes"].append((layer, rect))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macro


def side_of(rect, width, height):
    """Edge of the outline that a pin rectangle touches, or None."""
    x1, y1, x2, y2 = rect
    touches = (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)
    return SIDES[touches.index(True)] if touches.count(True) == 1 else None


def check_lef(args):
    header, sections = def_sections(args.def_file, ["PINS"])
    scale = header["units"]
    die = header["die"]
    width, height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale

    # DEF pins: each shape moved to its placement; only N pins occur on this block
    def_pins = {}
    for statement in sections["PINS"]:
        name = statement[1]
        shapes = []
        x = y = None
        for index, word in enumerate(statement):
            if word == "LAYER":
                numbers = [int(value) for value in statement[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                shapes.append((statement[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED"):
                x, y, orientation = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                if orientation != "N":
                    sys.exit(f"abstract: FAIL pin {name} of the DEF is placed {orientation}, not handled")
        def_pins[name] = {"use": statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL",
                          "shapes": [(layer, ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
                                     for layer, (x1, y1, x2, y2) in shapes]}

    macro = lef_block(args.abstract)
    faults = []
    if macro.get("name") != header["design"]:
        faults.append(f"macro {macro.get('name')}, the DEF's design is {header['design']}")
    if "size" not in macro or any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], (width, height))):
        faults.append(f"size {macro.get('size')} against the DEF's outline {width:g} by {height:g} um")
    for name in sorted(set(def_pins) - set(macro["pins"])):
        faults.append(f"pin {name} of the DEF is not in the abstract")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        faults.append(f"pin {name} of the abstract is not in the DEF")

    sides = collections.Counter()
    for name in sorted(set(def_pins) & set(macro["pins"])):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name} is {lef_pin['use']} in the abstract and {def_pin['use']} in the DEF")
        if lef_pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in lef_pin["shapes"]}
            if layers != {"M8", "M9"}:
                faults.append(f"supply pin {name} is on {sorted(layers)}, not on M8 and M9")
            lef_straps = {rect for layer, rect in lef_pin["shapes"] if layer == "M9"}
            def_straps = {rect for layer, rect in def_pin["shapes"] if layer == "M9"}
            if len(lef_straps) != len(def_straps):
                faults.append(f"supply pin {name} has {len(lef_straps)} M9 straps, the DEF {len(def_straps)}")
            continue
        placed = set()
        for source, pin in (("abstract", lef_pin), ("DEF", def_pin)):
            places = {(layer, side_of(rect, width, height)) for layer, rect in pin["shapes"]}
            if len(places) != 1 or None in {side for _, side in places}:
                faults.append(f"pin {name} of the {source} is not on one edge: {sorted(places, key=str)}")
            placed |= places
        if len(placed) > 1:
            faults.append(f"pin {name} is on {sorted(placed, key=str)} between the abstract and the DEF")
        planned = [(side, layer) for pattern, side, layer in PLAN_PINS if pattern.match(name)]
        lef_places = {(layer, side_of(rect, width, height)) for layer, rect in lef_pin["shapes"]}
        sides.update(side for _, side in lef_places)
        if len(planned) != 1 or lef_places != {planned[0][::-1]}:
            expected = " or ".join(f"the {side} edge on {layer}" for side, layer in planned) or "no edge"
            faults.append(f"pin {name} is on {sorted(lef_places, key=str)} in the abstract, the floorplan puts it on {expected}")

    # the channel routes over nothing of M1 to M7, and M8 and M9 hold the grid alone
    outline = (0.0, 0.0, width, height)
    for layer in [f"M{level}" for level in range(1, 8)]:
        if not any(all(abs(a - b) < 0.0005 for a, b in zip(rect, outline)) for rect in macro["blocked"].get(layer, [])):
            faults.append(f"{layer} is not blocked over the whole outline")
    for layer in sorted(set(macro["blocked"]) - {f"M{level}" for level in range(1, 8)}):
        faults.append(f"{layer} is blocked, only M1 to M7 may be")

    print(f"abstract: {args.abstract}: {width:g} by {height:g} um, {len(macro['pins'])} pins,"
          f" signal pins by edge {dict(sorted(sides.items()))}")
    for fault in faults[:20]:
        print(f"abstract: {fault}")
    if faults:
        print(f"abstract: FAIL LEF against DEF, {len(faults)} faults")
        return 1
    print("abstract: PASS LEF against DEF, size, pin names, pin edges and layers as the DEF and the floorplan have them,"
          " blockages and supply pins")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["gds", "lef"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEF files, for the GDS check")
    parser.add_argument("--abstract")
    args = parser.parse_args()
    return check_gds(args) if args.view == "gds" else check_lef(args)


if __name__ == "__main__":
    sys.exit(main())
