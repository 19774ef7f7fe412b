#!/usr/bin/env python3
"""Scan chain tracer"""

import re
import sys

CHAINS = 12
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")


# Read every instance's pins, the loads of every net and the port aliases
def read_netlist(path):
    cells = {}
    loads = {}
    aliases = {}
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            aliases.setdefault(assign.group(2), []).append(assign.group(1))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


# Find the scan inputs and the scan output that a net reaches through
# buffers and inverters
def successors(net, cells, loads, aliases, chain):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]" or f"scan_out[{chain}]" in aliases.get(net, []):
            found.append(("port", None, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and PASS_THROUGH.match(cell) and "Y" in pins:
                pending.append((pins["Y"], inverted ^ cell.startswith(("INV", "CKINV"))))
    return found


# Follow one chain from its scan input to its scan output
def trace(chain, cells, loads, aliases):
    net = f"scan_in[{chain}]"
    length = 0
    inverted = 0
    while True:
        found = successors(net, cells, loads, aliases, chain)
        if len(found) != 1:
            places = ", ".join(name or "scan_out" for _, name, _ in found) or "nothing"
            raise ValueError(f"chain {chain} forks or ends after {length} flops, at {places}")
        kind, name, path_inverted = found[0]
        inverted ^= path_inverted
        if kind == "port":
            return length, inverted
        cell, pins = cells[name]
        if not cell.startswith("SDFH"):
            raise ValueError(f"chain {chain} holds {name}, a {cell}, not a rising-edge scan flop")
        if length > len(cells):
            raise ValueError(f"chain {chain} loops")
        length += 1
        inverted ^= 1
        net = pins["QN"]


def main(netlist, output):
    print(f"scan chains: reading {netlist}")
    cells, loads, aliases = read_netlist(netlist)
    print(f"scan chains: {len(cells)} instances")
    # Trace every chain, then write the lengths for the testbench
    lines = []
    try:
        for chain in range(CHAINS):
            length, inverted = trace(chain, cells, loads, aliases)
            print(f"scan chains: chain {chain} has {length} flops, {'inverting' if inverted else 'not inverting'}")
            lines.append(f"+length{chain}={length} +inverted{chain}={inverted}")
    except ValueError as error:
        print(f"scan chains: FAIL {error}")
        return 1
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"scan chains: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
