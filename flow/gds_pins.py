#!/usr/bin/env python3
"""Pin shapes on the drawing datatype"""

import sys

import klayout.db as db

# The platform's layer map puts port shapes on datatype 251 only. Copy them
# to the drawing datatype, so that an upper level sees metal at every pin.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_pins: {source} has {len(tops)} top cells, not one")
        return 1
    top = tops[0]
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = top.shapes(layout.layer(info.layer, DRAWN_DATATYPE))
        for shape in top.shapes(index).each():
            drawn.insert(shape)
            copied += 1
    if not copied:
        print(f"gds_pins: {source} has no pin shape on datatype {PIN_DATATYPE}")
        return 1
    layout.write(target)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWN_DATATYPE} in {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: gds_pins.py SOURCE.gds TARGET.gds")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
