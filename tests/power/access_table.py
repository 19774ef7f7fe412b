#!/usr/bin/env python3
"""Memory access table from a bench log."""

import argparse
import re
import sys

MACROS = 14

LINE = re.compile(r"^access: (\S+) (\S+) accessed (\d+) reads (\d+) writes (\d+) unknown (\d+)$")
CYCLES = re.compile(r"^access: clk cycles (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("table")
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    # Read the counters' lines
    rows = []
    cycles = None
    with open(options.log) as log:
        for text in log:
            text = text.rstrip("\n")
            match = LINE.match(text)
            if match:
                rows.append(match.groups())
                continue
            match = CYCLES.match(text)
            if match:
                cycles = int(match.group(1))
    if cycles is None or len(rows) != MACROS:
        print("accesses: FAIL %s has %d macro lines and %s cycle line, %d and one expected"
              % (options.log, len(rows), "a" if cycles is not None else "no", MACROS))
        return 1

    # Delay lines last, as the design lists its memories
    rows.sort(key=lambda row: (row[1] != "fakeram_256x128", row[0]))

    header = ("Instance", "Cell", "Accessed", "Share", "Reads", "Writes", "Unknown")
    body = []
    for name, cell, accessed, reads, writes, unknown in rows:
        share = 100.0 * int(accessed) / cycles
        body.append((name, cell, "{:,}".format(int(accessed)), "%.1f%%" % share,
                     "{:,}".format(int(reads)), "{:,}".format(int(writes)), unknown))
    total = sum(int(row[2]) for row in rows)
    body.append(("All 14 macros", "", "{:,}".format(total), "", "", "", ""))

    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()

    lines = [options.title, "=" * len(options.title), "",
             "clk cycles of the run: {:,}".format(cycles), "",
             rule, format_line(header), rule]
    lines += [format_line(line) for line in body[:-1]]
    lines += [rule, format_line(body[-1]), rule, "",
              "Accessed counts the cycles with an enable high, and Share relates them to",
              "the run's clk cycles. A single-port access that does not write is a read.",
              "Unknown counts the cycles with an unknown enable.", ""]
    with open(options.table, "w") as table:
        table.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
