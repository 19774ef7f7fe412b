#!/usr/bin/env python3
"""Pin table of an abstract"""

import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from pin_order import Unparsed, read_lef  # noqa: E402

COLUMNS = ["name", "direction", "layer", "x1", "y1", "x2", "y2"]
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")


def log(text):
    print(f"pin table: {text}", flush=True)


def nanometres(value, where):
    """A length in um as a whole number of nm, the abstract's database unit"""
    try:
        amount = Decimal(str(value)) * 1000
        whole = amount.is_finite() and amount == amount.to_integral_value()
    except InvalidOperation:
        raise Unparsed(f"{where}: can't read the length '{value}'") from None
    if not whole:
        raise Unparsed(f"{where}: {value} um is off the 1 nm grid")
    return int(amount)


def microns(length):
    return f"{length / 1000:.3f}"


def read_directions(path):
    """Macro name and each pin's direction, which the pin order reader skips"""
    macro = None
    directions = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
            elif words[0] == "DIRECTION" and pin:
                directions[pin] = words[1]
    return macro, directions


def abstract_pins(path):
    """Macro name, size and one row for each pin rectangle of an abstract, lengths in nm"""
    size, pins = read_lef(path)
    macro, directions = read_directions(path)
    size = tuple(nanometres(value, f"{path}: SIZE") for value in size)
    rows = []
    for name, pin in pins.items():
        direction = directions.get(name)
        if direction not in DIRECTIONS:
            raise Unparsed(f"{path}: pin {name} has no direction")
        for layer, *corners in pin["shapes"]:
            rows.append((name, direction, layer, *(nanometres(value, f"{path}: pin {name}") for value in corners)))
    return macro, size, rows


def write_table(path, release, macro, size, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# Written by flow/pin_table.py from the abstract of release {release}\n")
        stream.write(f"# MACRO {macro} SIZE {microns(size[0])} BY {microns(size[1])}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        for name, direction, layer, *corners in rows:
            writer.writerow([name, direction, layer, *(microns(value) for value in corners)])


def read_table(path):
    """Macro name, size and rows of a pin table, lengths in nm"""
    macro = size = None
    header = False
    rows = []
    directions = {}
    with open(path, newline="") as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            text = line.rstrip("\n")

            # Take the outline from its comment line
            if text.startswith("# MACRO "):
                words = text.split()
                if macro or len(words) != 7 or words[3] != "SIZE" or words[5] != "BY":
                    raise Unparsed(f"{where}: can't read the outline '{text}'")
                macro = words[2]
                size = (nanometres(words[4], where), nanometres(words[6], where))
                continue
            if text.startswith("#"):
                continue

            # Expect the column names after the outline
            if not header:
                if macro is None or text != ",".join(COLUMNS):
                    raise Unparsed(f"{where}: '{text}' is not the outline followed by the columns {','.join(COLUMNS)}")
                header = True
                continue

            fields = next(csv.reader([text]), [])
            if len(fields) != len(COLUMNS) or fields[1] not in DIRECTIONS or not fields[0] or not fields[2]:
                raise Unparsed(f"{where}: can't read the row '{text}'")
            name, direction, layer = fields[:3]
            x1, y1, x2, y2 = (nanometres(value, where) for value in fields[3:])
            if x1 >= x2 or y1 >= y2:
                raise Unparsed(f"{where}: the rectangle of {name} is empty")
            if directions.setdefault(name, direction) != direction:
                raise Unparsed(f"{where}: {name} is {direction} here and {directions[name]} above")
            row = (name, direction, layer, x1, y1, x2, y2)
            if row in rows:
                raise Unparsed(f"{where}: the row of {name} stands twice")
            rows.append(row)
    if not header:
        raise Unparsed(f"{path} has no columns")
    if not rows:
        raise Unparsed(f"{path} has no pins")
    return macro, size, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--release", required=True, help="release and commit of the abstract, for the first line")
    parser.add_argument("--output", required=True, help="table to write")
    arguments = parser.parse_args()

    try:
        macro, size, rows = abstract_pins(arguments.lef)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        log(f"FAIL {error}")
        return 1
    pins = len({row[0] for row in rows})
    log(f"{arguments.lef}: macro {macro} {microns(size[0])} x {microns(size[1])} um, "
        f"{pins} pins in {len(rows)} rectangles")

    write_table(arguments.output, arguments.release, macro, size, rows)
    log(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
