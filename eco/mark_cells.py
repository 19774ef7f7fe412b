#!/usr/bin/env python3
"""Outline the ECO's new cells on a picture of part of the layout."""

import re
import subprocess
import sys


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main(cells_path, picture, area, resolution, output, lef_paths):
    left, bottom, right, top = (float(value) for value in area.split())
    scale = 1.0 / float(resolution)
    sizes = cell_sizes(lef_paths)
    draws = []
    count = 0
    for line in open(cells_path):
        name, master, x, y = line.split()
        width, height = sizes[master]
        x0 = (float(x) - left) * scale
        x1 = (float(x) + width - left) * scale
        y0 = (top - float(y) - height) * scale
        y1 = (top - float(y)) * scale
        draws.append("rectangle %.0f,%.0f %.0f,%.0f" % (x0, y0, x1, y1))
        count += 1
    command = ["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3"]
    for draw in draws:
        command += ["-draw", draw]
    command += ["-resize", "640x", "-colors", "64", output]
    subprocess.run(command, check=True)
    print("mark_cells: %d new cells outlined in %s" % (count, output))


if __name__ == "__main__":
    if len(sys.argv) < 7:
        print("usage: mark_cells.py CELLS PICTURE 'LEFT BOTTOM RIGHT TOP' RESOLUTION OUTPUT LEF...", file=sys.stderr)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
