#!/usr/bin/env python3
"""South pin order of the abstract and GDS"""

import argparse
import re
import sys

import klayout.db as db

# GDS layers of the platform's layer map: pin shapes on datatype 251, their
# text labels on datatype 2 of the same metal
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYERS = [(235, 0), (100, 0)]

# Coordinates closer than this (um) count as equal
TOLERANCE = 0.0005


class Unparsed(Exception):
    pass


def log(text):
    print(f"pin order: {text}", flush=True)


def expand(first, last):
    """Bits from one bus bit to another, in the order written"""
    head = re.fullmatch(r"(\w+)\[(\d+)\]", first)
    tail = re.fullmatch(r"(\w+)\[(\d+)\]", last)
    if not head or not tail or head.group(1) != tail.group(1):
        raise Unparsed(f"'{first} to {last}' is no range of one bus")
    bus, start, stop = head.group(1), int(head.group(2)), int(tail.group(2))
    step = 1 if stop >= start else -1
    return [f"{bus}[{index}]" for index in range(start, stop + step, step)]


def fabric_order(path):
    """The south edge's order as the interface document lists it"""
    with open(path) as stream:
        paragraphs = re.split(r"\n\s*\n", stream.read())
    found = [text for text in paragraphs if "south edge" in text and "west to east:" in text]
    if len(found) != 1:
        raise Unparsed(f"{path} has {len(found)} paragraphs on the south edge's order from west to east, not one")
    text = " ".join(found[0].split())
    text = text.split("west to east:", 1)[1]

    # Cut the list at the first full stop outside a literal
    parts = re.split(r"(``[^`]*``)", text)
    listed = ""
    for part in parts:
        if part.startswith("``") or "." not in part:
            listed += part
        else:
            listed += part.split(".", 1)[0]
            break

    # Take each item as one name or a range of bits
    order = []
    for item in listed.split(","):
        item = re.sub(r"^\s*(and\s+)?", "", item).strip()
        single = re.fullmatch(r"``([^`]+)``", item)
        bits = re.fullmatch(r"``([^`]+)``\s+to\s+``([^`]+)``", item)
        if single:
            order.append(single.group(1))
        elif bits:
            order.extend(expand(bits.group(1), bits.group(2)))
        else:
            raise Unparsed(f"{path}: can't read '{item}' in the south edge's order")
    if len(order) != len(set(order)):
        raise Unparsed(f"{path} lists a south pin twice")
    return order


def read_lef(path):
    """Pins of the one macro of a LEF: name, use and rectangles by layer"""
    with open(path) as stream:
        lines = [line.split("#", 1)[0].strip() for line in stream]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Unparsed(f"{path} has {len(macros)} macros, not one")
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        if pin is None:
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{where}: can't read the size '{line}'")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "shapes": []}
                if pin["name"] in pins:
                    raise Unparsed(f"{where}: pin {pin['name']} stands twice")
            continue
        if words[0] == "END" and not in_port:
            if len(words) < 2 or words[1].replace("\\", "") != pin["name"]:
                raise Unparsed(f"{where}: '{line}' does not end pin {pin['name']}")
            if not pin["shapes"]:
                raise Unparsed(f"{where}: pin {pin['name']} has no rectangle")
            pins[pin["name"]] = pin
            pin = None
        elif words[0] == "END":
            in_port = False
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] in ("DIRECTION", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA",
                          "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "CLASS") and not in_port:
            continue
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT" and layer:
            try:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
            except ValueError:
                raise Unparsed(f"{where}: can't read the rectangle '{line}'") from None
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise Unparsed(f"{where}: can't read '{line}' in pin {pin['name']}")
    if pin is not None:
        raise Unparsed(f"{path}: pin {pin['name']} has no END")
    if size is None:
        raise Unparsed(f"{path}: the macro has no SIZE")
    return size, pins


def lef_south(path):
    """Signal pins of the abstract whose shape meets the south edge, with their x centres"""
    size, pins = read_lef(path)
    log(f"{path}: {len(pins)} pins, macro {size[0]:.3f} x {size[1]:.3f} um")
    south = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = [shape for shape in pin["shapes"] if shape[2] <= TOLERANCE]
        if edge:
            layer, x1, y1, x2, y2 = edge[0]
            south.append(((x1 + x2) / 2, name, layer))
    return south, set(pins)


def gds_south(path):
    """Pin labels of the GDS top cell that stand on a pin shape at the south edge, with their x"""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unparsed(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    scale = layout.dbu

    # Find the die's south edge
    bottoms = []
    for layer, datatype in DIE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            bottoms.extend(shape.bbox().bottom for shape in top.shapes(index).each())
    if not bottoms:
        raise Unparsed(f"{path}: the top cell {top.name} has no die outline on {DIE_LAYERS}")
    bottom = min(bottoms)

    # Match each label to the pin shape under it
    labels = 0
    south = []
    names = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        pin_index = layout.find_layer(info.layer, PIN_DATATYPE)
        pin_shapes = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            labels += 1
            text = shape.text
            names.add(text.string)
            point = db.Point(text.x, text.y)
            under = [box for box in pin_shapes.each() if box.bbox().contains(point)]
            if not under:
                raise Unparsed(f"{path}: label {text.string} at ({text.x * scale:.3f}, {text.y * scale:.3f}) "
                               f"is on no pin shape of layer {info.layer}")
            if any(box.bbox().bottom == bottom for box in under):
                south.append((text.x * scale, text.string, f"{info.layer}/{info.datatype}"))
    log(f"{path}: {labels} pin labels in {top.name}")
    return south, names


def listed(names):
    """The first name, and how many more"""
    return names[0] + (f" and {len(names) - 1} more" if len(names) > 1 else "")


def compare(view, south, names, order):
    """Faults of one view against the fabric's order"""
    faults = []
    missing = [name for name in order if name not in names]
    if missing:
        faults.append(f"{view}: no pin {listed(missing)}")
    south.sort()
    found = [name for _, name, _ in south]
    extra = [name for name in found if name not in order]
    if extra:
        faults.append(f"{view}: {listed(extra)} on the south edge, not in the fabric's order")
    if len(found) != len(set(found)):
        faults.append(f"{view}: a pin stands twice on the south edge")
    away = [name for name in order if name in names and name not in found]
    if away:
        faults.append(f"{view}: {listed(away)} off the south edge")
    placed = [name for name in found if name in order]
    expected = [name for name in order if name in placed]
    for position, (seen, wanted) in enumerate(zip(placed, expected)):
        if seen != wanted:
            x = next(x for x, name, _ in south if name == seen)
            faults.append(f"{view}: south pin {position} from the west is {seen} at x = {x:.3f} um, not {wanted}")
            break
    if not faults:
        layers = sorted({layer for _, _, layer in south})
        log(f"{view}: {len(found)} south pins in the fabric's order, x from {south[0][0]:.3f} to {south[-1][0]:.3f} um "
            f"on layer {' '.join(layers)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="document that lists the south edge from west to east")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--gds", required=True, help="layout")
    arguments = parser.parse_args()

    faults = []
    try:
        order = fabric_order(arguments.order)
        log(f"{len(order)} south pins from {arguments.order}, {order[0]} westmost, {order[-1]} eastmost")

        # Check the abstract
        south, names = lef_south(arguments.lef)
        faults += compare("abstract", south, names, order)

        # Check the GDS labels
        south, names = gds_south(arguments.gds)
        faults += compare("GDS", south, names, order)
    except (OSError, Unparsed, RuntimeError, ValueError, IndexError) as error:
        faults.append(str(error))

    for fault in faults:
        log(f"FAIL {fault}")
    if faults:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
