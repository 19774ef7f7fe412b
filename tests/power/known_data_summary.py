#!/usr/bin/env python3
"""Known-data results from bench logs."""

import argparse
import os
import re
import sys

PATTERNS = {
    "cycles": r"^run \S+: \d+ packets, \d+ beats, (\d+) cycles",
    "ports": r"^known data: ports (\d+) valid report cycles, (\d+) with unknown data$",
    "transform": r"^known data: transform (\d+) frames, (\d+) valid points, (\d+) with unknown data, (\d+) unknown valid cycles$",
    "gate": r"^known data: transform gate closed (\d+) times, (\d+) frames after an idle gate$",
    "time": r"^known data: run time (\d+) s$",
}
DELAY = re.compile(r"^known data: delay (\S+) (\d+) captures, (\d+) unknown after an idle edge, (\d+) unknown from a stored unknown word$")
ACCESS = re.compile(r"^access: (\S+) (fakeram_256x64|fakeram7_128x64|fakeregfile_64x64) accessed (\d+) ")


def read_log(path):
    found = {"delay": [], "access": []}
    with open(path) as log:
        for text in log:
            text = text.rstrip("\n")
            for key, pattern in PATTERNS.items():
                match = re.match(pattern, text)
                if match:
                    found[key] = [int(value) for value in match.groups()]
            match = DELAY.match(text)
            if match:
                found["delay"].append([int(value) for value in match.groups()[1:]])
            match = ACCESS.match(text)
            if match:
                found["access"].append(int(match.group(3)))
    return found


def write_table(path, title, lead, header, rows, notes):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip()

    lines = [title, "=" * len(title), ""] + lead + ["", rule, format_line(header), rule]
    lines += [format_line(row) for row in rows] + [rule, ""] + notes + [""]
    with open(path, "w") as table:
        table.write("\n".join(lines))
    print("\n".join(lines))


def number(value):
    return "{:,}".format(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="runs on the RTL with the transform checks")
    parser.add_argument("--netlist", help="netlist of the runs, which have the port checks only")
    parser.add_argument("table")
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    # Read every run and check that its checker reported
    runs = []
    failures = []
    for path in options.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        found = read_log(path)
        needed = ["cycles", "ports", "time"] + (["transform", "gate"] if options.rtl else [])
        missing = [key for key in needed if key not in found]
        if options.rtl and len(found["delay"]) != 3:
            missing.append("delay lines")
        if missing:
            failures.append("%s has no %s line" % (name, ", ".join(missing)))
            continue
        if found["ports"][1] != 0:
            failures.append("%s has %d report cycles with unknown data" % (name, found["ports"][1]))
        if not options.rtl and (len(found["access"]) != 3 or min(found["access"]) == found["cycles"][0]):
            failures.append("%s shows no idle cycle of the delay lines" % name)
        if options.rtl:
            if found["transform"][2] != 0 or found["transform"][3] != 0:
                failures.append("%s has unknown transform output" % name)
            if found["gate"][1] == 0:
                failures.append("%s runs no frame after the engine gate has closed" % name)
        runs.append((name, found))

    # The runs must reach the case that the check is about
    if options.rtl and runs and sum(delay[1] for _, found in runs for delay in found["delay"]) == 0:
        failures.append("no run captured a word that an idle delay line read as unknown")

    if options.rtl:
        header = ("Case", "clk cycles", "Frames", "After idle gate", "Idle captures", "Stored unknown",
                  "Valid points", "Report cycles", "Unknown", "Time (s)")
        rows = []
        for name, found in runs:
            rows.append((name, number(found["cycles"][0]), found["transform"][0], found["gate"][1],
                         sum(delay[1] for delay in found["delay"]), number(sum(delay[2] for delay in found["delay"])),
                         number(found["transform"][1]), number(found["ports"][0]),
                         found["transform"][2] + found["ports"][1], found["time"][0]))
        write_table(options.table, "Known read data on the RTL",
                    ["Four-state runs of the locked testbench with the known-data checker."],
                    header, rows,
                    ["Frames counts the transform's output frames, and After idle gate those that",
                     "follow a closing of the engine gate. Idle captures counts the unknown words",
                     "that the three delay lines delivered to their capture register after an edge",
                     "without a read, and Stored unknown those read from a word that held unknown",
                     "data. Unknown counts valid transform points and valid report cycles with",
                     "unknown data."])
    else:
        header = ("Case", "clk cycles", "Delay-line idle cycles", "Report cycles", "Unknown", "Time (s)")
        rows = []
        for name, found in runs:
            idle = sorted(set(found["cycles"][0] - accessed for accessed in found["access"]))
            rows.append((name, number(found["cycles"][0]), ", ".join(number(value) for value in idle),
                         number(found["ports"][0]), found["ports"][1], found["time"][0]))
        write_table(options.table, "Known report data on a netlist",
                    ["Four-state runs of the locked testbench on %s, from random" % options.netlist,
                     "flop values, with the port part of the known-data checker."],
                    header, rows,
                    ["Delay-line idle cycles counts the clk cycles in which the three delay-line",
                     "macros were not accessed, after each of which their read data is unknown."])

    for failure in failures:
        print("known data: FAIL %s" % failure)
    if failures:
        return 1
    print("known data: PASS %d runs" % len(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
