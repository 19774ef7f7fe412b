#!/usr/bin/env python3
"""Supply feed points for the static drop analysis"""

import re
import sys

# The SoC centres each copy on its bump array: bumps of 16 um on a 50 um
# pitch for each net, VSS half a pitch from VDD in both directions, so that
# the columns of the two nets alternate every 25 um across the whole block,
# and so do the rows. Each bump feeds the M9 straps of its net that run under
# it, at three points along each strap.
PAD_UM = 16.0
PITCH_UM = 50.0
ALONG_UM = (-6.0, 0.0, 6.0)
NETS = ("VDD", "VSS")


def straps(def_path):
    found = {}
    net = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)", text)
                if match and net in NETS:
                    x, bottom, top = (int(value) / 1000.0 for value in match.groups())
                    found.setdefault(net, []).append((x, bottom, top))
    return found


def die_size(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (int(value) / 1000.0 for value in match.groups())
                return x2 - x1, y2 - y1
    return None


def centred(length):
    """Bump centres of both nets along one edge, every half pitch, whose pads lie inside"""
    step = PITCH_UM / 2
    count = int((length - PAD_UM) // step) + 1
    first = (length - (count - 1) * step) / 2
    return [first + index * step for index in range(count)]


def main(def_path):
    found = straps(def_path)
    size = die_size(def_path)
    if size is None:
        print(f"power_sources: no DIEAREA in {def_path}", file=sys.stderr)
        return 1
    columns = centred(size[0])
    rows = centred(size[1])
    print("[power.sources]")
    for parity, net in enumerate(NETS):
        if net not in found:
            print(f"power_sources: no M9 strap of {net} in {def_path}", file=sys.stderr)
            return 1
        points = []
        bumps = 0
        for pad_y in rows[parity::2]:
            for pad_x in columns[parity::2]:
                under = [x for x, bottom, top in sorted(found[net])
                         if abs(x - pad_x) <= PAD_UM / 2 and bottom <= pad_y - PAD_UM / 2 and top >= pad_y + PAD_UM / 2]
                if not under:
                    print(f"power_sources: no {net} strap under the bump at ({pad_x:.3f}, {pad_y:.3f})", file=sys.stderr)
                    return 1
                points += [f'["M9", {x:.3f}, {pad_y + along:.3f}]' for x in under for along in ALONG_UM]
                bumps += 1
        print(f"{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {bumps} bumps and {len(points)} feed points on {net}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: power_sources.py FINAL.def", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
