#!/usr/bin/env python3
"""Supply path of one memory in a static drop analysis"""

import argparse
import collections
import csv
import re
import sys
import tomllib

# Sheet resistance of each layer and resistance of one cut, in ohms, as the
# drop analysis of the sign-off takes them from the kit
OHMS = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
    "M7": 0.401, "M8": 0.401, "M9": 0.401,
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3,
}
LEVEL = {f"M{index}": index for index in range(1, 10)}


def parse_def(def_path, net_name, instance):
    """Wire widths, via cut counts by place, and the memory's outline"""
    widths = collections.defaultdict(dict)
    cuts = {}
    outline = None
    scale = 1000.0
    via_cuts = {}
    section = None
    net = None
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("VIAS "):
                section = "vias"
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("SPECIALNETS "):
                section = "specialnets"
            elif text.startswith("END "):
                section = None
            elif section == "vias" and text.startswith("- "):
                name = text.split()[1]
            elif section == "vias" and "+ ROWCOL" in text:
                rows, columns = re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()
                via_cuts[name] = int(rows) * int(columns)
            elif section == "components" and text.startswith(f"- {instance} "):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
                outline = (int(match.group(1)) / scale, int(match.group(2)) / scale)
            elif section == "specialnets":
                if text.startswith("- "):
                    net = text.split()[1]
                if net != net_name:
                    continue
                for layer, width, body in re.findall(r"(M\d) (\d+) \+ SHAPE \w+ (\([^;]*?\)(?: \([^;]*?\))?)", text):
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body)
                    if len(points) == 2:
                        first, second = points
                        x1, y1 = int(first[0]) / scale, int(first[1]) / scale
                        x2 = x1 if second[0] == "*" else int(second[0]) / scale
                        y2 = y1 if second[1] == "*" else int(second[1]) / scale
                        widths[layer][(x1, y1, x2, y2)] = int(width) / scale
                for layer, x, y, via in re.findall(r"(M\d) \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) (\S+)", text):
                    cuts[(round(int(x) / scale, 3), round(int(y) / scale, 3))] = cuts.get(
                        (round(int(x) / scale, 3), round(int(y) / scale, 3)), []) + [via]
    return widths, cuts, via_cuts, outline, scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--current", required=True, help="ir/NET.current.csv of the sign-off run")
    parser.add_argument("--voltage", required=True, help="ir/NET.voltage.csv of the sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--instance", required=True, help="memory instance, as the voltage file names it")
    parser.add_argument("--size", required=True, help="memory width and height in um, as W,H")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {}).get(args.net, [])
    if not sources:
        print(f"ir_path: FAIL no feed points of {args.net} in {args.config}")
        return 1

    widths, cuts_at, via_cuts, origin, _ = parse_def(args.def_path, args.net, args.instance)
    if origin is None:
        print(f"ir_path: FAIL {args.instance} is not in {args.def_path}")
        return 1
    width, height = (float(value) for value in args.size.split(","))
    box = (origin[0], origin[1], origin[0] + width, origin[1] + height)
    print(f"ir_path: {args.instance} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")

    # Read the memory's voltage
    memory_volts = None
    with open(args.voltage) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"] == args.instance:
                memory_volts = float(row["Voltage"])
    if memory_volts is None:
        print(f"ir_path: FAIL no voltage of {args.instance} in {args.voltage}")
        return 1

    # Read the segments and their currents
    graph = collections.defaultdict(list)
    with open(args.current) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7:
            print(f"ir_path: FAIL unexpected header in {args.current}: {header}")
            return 1
        for row in reader:
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            current = abs(float(row[6]))
            graph[first].append((second, current))
            graph[second].append((first, current))
    print(f"ir_path: {len(graph)} nodes of {args.net}")

    # Start at the memory's M4 pin node that carries the most current
    inside = [node for node in graph if node[0] == "M4" and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]]
    if not inside:
        print(f"ir_path: FAIL no M4 node of {args.net} inside the memory")
        return 1
    memory_current = 0.0
    for node in inside:
        for neighbour, current in graph[node]:
            if neighbour[0] == "M5":
                memory_current += current
    start = max(inside, key=lambda node: max(current for _, current in graph[node]))

    # Follow the largest current upwards and on to the feed
    # Currents gather on their way to a bump, so the segment that carries the
    # most current away from the nodes already passed leads to the feed.
    path = [start]
    seen = {start}
    while len(path) < 5000:
        node = path[-1]
        choices = [(current, neighbour) for neighbour, current in graph[node] if neighbour not in seen]
        if not choices:
            break
        current, neighbour = max(choices)
        if current < 1e-9:
            break
        path.append(neighbour)
        seen.add(neighbour)
        if neighbour[0] == "M9" and any(abs(neighbour[1] - x) < 0.5 and abs(neighbour[2] - y) < 0.5 for _, x, y in sources):
            break

    # Sum resistance and drop of each part of the path
    parts = collections.OrderedDict()
    reached_m9 = False
    for first, second in zip(path, path[1:]):
        current = next(value for neighbour, value in graph[first] if neighbour == second)
        if first[0] != second[0]:
            low, high = sorted((first[0], second[0]), key=LEVEL.get)
            vias = cuts_at.get((round(first[1], 3), round(first[2], 3)), [])
            count = 0
            for via in vias:
                match = re.match(rf"(?:via|VIA){LEVEL[low]}_?{LEVEL[high]}", via)
                if match:
                    count = via_cuts.get(via) or int(re.search(r"_(\d+)_(\d+)_\d+_\d+$", via).group(1)) * int(
                        re.search(r"_(\d+)_(\d+)_\d+_\d+$", via).group(2))
            count = max(count, 1)
            ohms = OHMS[f"V{LEVEL[low]}"] / count
            part = "memory pin vias to M5" if low == "M4" else (
                "stack to M9" if high == "M9" and not reached_m9 else f"stack {low} to {high}")
            if high == "M9":
                reached_m9 = True
        else:
            length = abs(first[1] - second[1]) + abs(first[2] - second[2])
            layer_widths = [value for (x1, y1, x2, y2), value in widths[first[0]].items()
                            if min(x1, x2) - 0.5 <= first[1] <= max(x1, x2) + 0.5 and min(y1, y2) - 0.5 <= first[2] <= max(y1, y2) + 0.5]
            strap = max(layer_widths) if layer_widths else {"M4": 0.096}.get(first[0], 0.1)
            ohms = OHMS[first[0]] * length / strap
            part = f"{first[0]} ({strap:.3f} um)"
        entry = parts.setdefault(part, {"ohms": 0.0, "volts": 0.0, "current": 0.0, "steps": 0})
        entry["ohms"] += ohms
        entry["volts"] += ohms * current
        entry["current"] = max(entry["current"], current)
        entry["steps"] += 1

    end = path[-1]
    if not (end[0] == "M9" and any(abs(end[1] - x) < 0.5 and abs(end[2] - y) < 0.5 for _, x, y in sources)):
        print(f"ir_path: FAIL the path ended at ({end[1]:.3f}, {end[2]:.3f}) on {end[0]}, not at a feed point")
        return 1
    print(f"ir_path: memory at {memory_volts:.4f} V, {memory_current * 1000:.3f} mA into its pins from M5")
    print(f"ir_path: path of {len(path)} nodes from ({start[1]:.3f}, {start[2]:.3f}) on M4 to ({end[1]:.3f}, {end[2]:.3f}) on {end[0]}")
    print(f"{'part':28s} {'steps':>6s} {'ohms':>9s} {'max mA':>8s} {'mV':>8s}")
    total = 0.0
    for part, entry in parts.items():
        total += entry["volts"]
        print(f"{part:28s} {entry['steps']:6d} {entry['ohms']:9.3f} {entry['current'] * 1000:8.3f} {entry['volts'] * 1000:8.2f}")
    print(f"{'path total':28s} {'':6s} {'':9s} {'':8s} {total * 1000:8.2f}")
    print("ir_path: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
