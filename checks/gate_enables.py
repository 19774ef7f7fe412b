#!/usr/bin/env python3
"""Clock gate test enables of a netlist.

Every clock gate's test enable must come from the scan_en port, directly or
through buffers and pairs of inverters, so that every register behind a gate
shifts in scan shift.
"""
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")


def read_netlist(path):
    text = open(path).read()
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\S+);", text, re.M))
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((master, name.lstrip("\\"), pins))
    return ports, cells


def main():
    if len(sys.argv) != 2:
        print("usage: gate_enables.py NETLIST")
        return 2
    ports, cells = read_netlist(sys.argv[1])
    if "scan_en" not in ports:
        print("gate enables: FAIL the netlist has no scan_en input")
        return 1
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name, pins)
    gates = [(name, pins) for master, name, pins in cells if master.startswith("ICG")]
    print(f"gate enables: {len(gates)} clock gates in {sys.argv[1]}")
    if not gates:
        print("gate enables: FAIL no clock gate found")
        return 1
    failed = 0
    for name, pins in gates:
        net = pins.get("SE", "")
        inverted = False
        while net != "scan_en":
            driver = drivers.get(net)
            if driver is None or not driver[0].startswith(BUFFERS + INVERTERS):
                break
            inverted ^= driver[0].startswith(INVERTERS)
            net = driver[2].get("A", "")
        if net != "scan_en" or inverted:
            failed += 1
            if failed <= 10:
                print(f"gate enables: FAIL {name} test enable on '{pins.get('SE', '')}', not from scan_en{' (inverted)' if net == 'scan_en' else ''}")
    if failed:
        print(f"gate enables: FAIL {failed} of {len(gates)} gates have a test enable that is not scan_en")
        return 1
    print(f"gate enables: PASS all {len(gates)} test enables come from scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
