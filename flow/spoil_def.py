#!/usr/bin/env python3
"""Spoiled copy of a placed DEF for the layout check's own failure case"""

import os
import re
import sys


def main(source, target):
    text = open(source).read()

    # Swap the places of the two westmost south pins
    places = {}
    for name in ("sample_tdata[0]", "sample_tdata[1]"):
        match = re.search(r"- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.S)
        if not match:
            print(f"spoil_def: no pin {name}")
            return 1
        places[name] = match
    first, second = places["sample_tdata[0]"], places["sample_tdata[1]"]
    swapped = []
    for match, other in ((first, second), (second, first)):
        start, end = match.span(1)[0], match.span(2)[1]
        swapped.append((start, end, f"{other.group(1)} {other.group(2)}"))
    for start, end, value in sorted(swapped, reverse=True):
        text = text[:start] + value + text[end:]
    print("spoil_def: swapped sample_tdata[0] and sample_tdata[1]")

    # Turn the first store bank upside down
    pattern = re.compile(r"(- \S*store\S*u_macro fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )(N|FN)( ;)")
    text, count = pattern.subn(lambda match: match.group(1) + "FS" + match.group(3), text, count=1)
    if not count:
        print("spoil_def: no store bank found")
        return 1
    print("spoil_def: flipped one store bank to FS")

    # Make the first stage of the clk reset synchronizer a scan flop
    pattern = re.compile(r"(- u_reset_sync\.stage1\S* )DFFHQNx1_ASAP7_75t_(\w+)")
    text, count = pattern.subn(lambda match: match.group(1) + "SDFHx1_ASAP7_75t_" + match.group(2), text, count=1)
    if not count:
        print("spoil_def: no reset synchronizer flop found")
        return 1
    print("spoil_def: made u_reset_sync.stage1 a scan flop")

    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
