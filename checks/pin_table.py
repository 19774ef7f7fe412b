#!/usr/bin/env python3
"""Pins of the abstract and GDS against the pin table"""

import argparse
import importlib.util
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

from pin_order import DIE_LAYERS, LABEL_DATATYPE, PIN_DATATYPE, Unparsed

# Load the table's own reader by path, because its script has this one's name
TABLE_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "pin_table.py"
spec = importlib.util.spec_from_file_location("pin_table_writer", TABLE_SCRIPT)
table_format = importlib.util.module_from_spec(spec)
spec.loader.exec_module(table_format)

# GDS layer numbers of the metals in the platform's layer map
METAL_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
METAL_NAMES = {number: name for name, number in METAL_NUMBERS.items()}

# Differing pins to list by name
SHOWN = 5


def log(text):
    print(f"pin table: {text}", flush=True)


def first(names):
    names = list(names)
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def count(number, noun):
    return f"{number} {noun}" + ("s" if number != 1 else "")


def microns(length):
    """A length in nm as um, with more places only where a GDS has a fraction of a nm"""
    return f"{length / 1000:.3f}" if float(length).is_integer() else f"{length / 1000:.6f}".rstrip("0")


def rectangle(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({microns(x1)}, {microns(y1)}) ({microns(x2)}, {microns(y2)})"


def group(rows):
    """Direction and sorted rectangles of each pin"""
    pins = {}
    for name, direction, layer, *corners in rows:
        pins.setdefault(name, [direction, []])[1].append((layer, *corners))
    return {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def check_abstract(table, path):
    macro, size, rows = table_format.abstract_pins(path)
    found = group(rows)
    log(f"abstract {path}: macro {macro} {microns(size[0])} x {microns(size[1])} um, "
        f"{len(found)} pins in {len(rows)} rectangles")

    # Compare the outline
    faults = []
    if macro != table["macro"]:
        faults.append(f"abstract: macro {macro}, the table has {table['macro']}")
    if size != table["size"]:
        faults.append(f"abstract: size {microns(size[0])} x {microns(size[1])} um, "
                      f"the table has {microns(table['size'][0])} x {microns(table['size'][1])} um")

    # Compare the pins
    expected = table["pins"]
    missing = [name for name in expected if name not in found]
    if missing:
        faults.append(f"abstract: no pin {first(missing)}")
    extra = [name for name in found if name not in expected]
    if extra:
        faults.append(f"abstract: pin {first(extra)} not in the table")
    differing = [name for name in expected if name in found and found[name] != expected[name]]
    for name in differing[:SHOWN]:
        direction, shapes = found[name]
        if direction != expected[name][0]:
            faults.append(f"abstract: {name} is {direction}, the table has {expected[name][0]}")
            continue
        moved = sorted((Counter(shapes) - Counter(expected[name][1])).elements())
        kept = sorted((Counter(expected[name][1]) - Counter(shapes)).elements())
        seen = rectangle(moved[0]) if moved else "nothing"
        wanted = rectangle(kept[0]) if kept else "nothing"
        differences = max(len(moved), len(kept))
        faults.append(f"abstract: {name} has {seen} where the table has {wanted}"
                      + (f", {count(differences, 'differing rectangle')} in all" if differences > 1 else ""))
    if len(differing) > SHOWN:
        faults.append(f"abstract: {count(len(differing) - SHOWN, 'more differing pin')}")

    if not faults:
        log(f"abstract: outline and all {len(found)} pins as in the table")
    return faults


def read_gds(path):
    """Top cell with only the die, pin and label layers loaded"""
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    wanted = list(DIE_LAYERS)
    wanted += [(number, datatype) for number in METAL_NUMBERS.values() for datatype in (PIN_DATATYPE, LABEL_DATATYPE)]
    for index, (number, datatype) in enumerate(wanted):
        layer_map.map(db.LayerInfo(number, datatype), index)
    options.layer_map = layer_map
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unparsed(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def check_gds(table, path):
    layout, top = read_gds(path)

    # Work in GDS units, which must divide the 1 nm grid
    per_nm = round(0.001 / layout.dbu)
    if per_nm < 1 or abs(per_nm * layout.dbu - 0.001) > 1e-12:
        raise Unparsed(f"{path}: a database unit of {layout.dbu} um does not divide 1 nm")

    def nanometres(units):
        return units / per_nm

    def shapes_of(number, datatype):
        index = layout.find_layer(number, datatype)
        return top.shapes(index).each() if index is not None else []

    # Compare the die outline
    faults = []
    if top.name != table["macro"]:
        faults.append(f"GDS: top cell {top.name}, the table has {table['macro']}")
    die = db.Box()
    for number, datatype in DIE_LAYERS:
        for shape in shapes_of(number, datatype):
            die += shape.bbox()
    width, height = table["size"]
    if die.empty():
        faults.append(f"GDS: no die outline on {DIE_LAYERS}")
    elif (die.left, die.bottom, die.right, die.top) != (0, 0, width * per_nm, height * per_nm):
        low = ", ".join(microns(nanometres(value)) for value in (die.left, die.bottom))
        high = ", ".join(microns(nanometres(value)) for value in (die.right, die.top))
        faults.append(f"GDS: die from ({low}) to ({high}) um, the table has {microns(width)} x {microns(height)} um")

    # Collect the pin shapes and labels of every metal
    shapes = Counter()
    labels = defaultdict(list)
    for number, layer in METAL_NAMES.items():
        for shape in shapes_of(number, PIN_DATATYPE):
            if shape.is_text():
                continue
            polygon = shape.polygon
            if polygon is None or not polygon.is_box():
                faults.append(f"GDS: a pin shape on {layer} at {shape.bbox()} is not a rectangle")
                continue
            box = polygon.bbox()
            shapes[(layer, box.left, box.bottom, box.right, box.top)] += 1
        for shape in shapes_of(number, LABEL_DATATYPE):
            if shape.is_text():
                labels[shape.text_string].append((layer, shape.text_pos.x, shape.text_pos.y))
    log(f"GDS {path}: top cell {top.name}, {sum(shapes.values())} pin shapes, "
        f"{sum(len(places) for places in labels.values())} pin labels")

    # Hold the pin shapes to the table's rectangles
    owners = {}
    expected = Counter()
    for name, (_, rectangles) in table["pins"].items():
        for layer, *corners in rectangles:
            key = (layer, *(corner * per_nm for corner in corners))
            owners[key] = name
            expected[key] += 1
    missing = sorted((expected - shapes).elements(), key=lambda key: owners[key])
    if missing:
        faults.append(f"GDS: no pin shape where the table has {first(dict.fromkeys(owners[key] for key in missing))}, "
                      f"first {rectangle((missing[0][0], *map(nanometres, missing[0][1:])))}")
    extra = sorted((shapes - expected).elements())
    if extra:
        faults.append(f"GDS: {count(len(extra), 'pin shape')} not in the table, "
                      f"first {rectangle((extra[0][0], *map(nanometres, extra[0][1:])))}")

    # Hold each label to its pin's layer and rectangle
    absent = [name for name in table["pins"] if name not in labels]
    if absent:
        faults.append(f"GDS: no label for {first(absent)}")
    unknown = [name for name in labels if name not in table["pins"]]
    if unknown:
        faults.append(f"GDS: label {first(unknown)} not in the table")
    outside = []
    for name, places in labels.items():
        if name not in table["pins"]:
            continue
        rectangles = table["pins"][name][1]
        for layer, x, y in places:
            point = (nanometres(x), nanometres(y))
            on_pin = any(shape[0] == layer and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]
                         for shape in rectangles)
            if not on_pin:
                outside.append((name, layer, point, rectangles[0]))
    for name, layer, point, shape in outside[:SHOWN]:
        faults.append(f"GDS: label {name} on {layer} at ({microns(point[0])}, {microns(point[1])}) is off its pin, "
                      f"which the table has at {rectangle(shape)}")
    if len(outside) > SHOWN:
        faults.append(f"GDS: {count(len(outside) - SHOWN, 'more misplaced label')}")

    if not faults:
        log(f"GDS: die, all {sum(shapes.values())} pin shapes and a label on each of the {len(labels)} pins "
            f"as in the table")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="pin table of the released abstract")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--gds", required=True, help="layout")
    arguments = parser.parse_args()

    # Read the table
    try:
        macro, size, rows = table_format.read_table(arguments.table)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        log(f"FAIL {error}")
        log("FAIL")
        return 1
    table = {"macro": macro, "size": size, "pins": group(rows)}
    log(f"table {arguments.table}: macro {macro} {microns(size[0])} x {microns(size[1])} um, "
        f"{len(table['pins'])} pins in {len(rows)} rectangles")

    # Check each view, the GDS also when the abstract fails
    faults = []
    for view, check, path in (("abstract", check_abstract, arguments.lef), ("GDS", check_gds, arguments.gds)):
        try:
            faults += check(table, path)
        except (OSError, Unparsed, RuntimeError, ValueError, IndexError) as error:
            faults.append(f"{view}: {error}")

    for fault in faults:
        log(f"FAIL {fault}")
    if faults:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
