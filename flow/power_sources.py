#!/usr/bin/env python3
"""Supply feed points for the static drop analysis"""

import re
import sys

# Bumps of 16 um stand on a 50 um grid for each rail, VSS staggered by half
# a pitch against VDD. Each bump feeds the M9 straps of its net that run
# under it, at three points along each strap.
PAD_UM = 16.0
PITCH_UM = 50.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
ALONG_UM = (-6.0, 0.0, 6.0)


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
                if match and net in FIRST:
                    x, bottom, top = (int(value) / 1000.0 for value in match.groups())
                    found.setdefault(net, []).append((x, bottom, top))
    return found


def main(def_path):
    found = straps(def_path)
    print("[power.sources]")
    for net, (first_x, first_y) in FIRST.items():
        if net not in found:
            print(f"power_sources: no M9 strap of {net} in {def_path}", file=sys.stderr)
            return 1
        right = max(x for x, _, _ in found[net])
        top = min(top for _, _, top in found[net])
        points = []
        pad_y = first_y
        while pad_y + PAD_UM / 2 <= top:
            pad_x = first_x
            while pad_x - PAD_UM / 2 <= right:
                for x, bottom, strap_top in sorted(found[net]):
                    if abs(x - pad_x) <= PAD_UM / 2:
                        points += [f'["M9", {x:.3f}, {pad_y + along:.3f}]' for along in ALONG_UM]
                pad_x += PITCH_UM
            pad_y += PITCH_UM
        print(f"{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {len(points)} feed points on {net}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: power_sources.py FINAL.def", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
