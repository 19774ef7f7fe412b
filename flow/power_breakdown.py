#!/usr/bin/env python3
"""Power breakdown by class and unit"""

import argparse
import collections
import csv
import json
import re
import sys
import time
import tomllib
from pathlib import Path

CLOCK_PORTS = ("clk", "reg_clk")
FRONT_END = ("u_ingress", "u_mixer", "u_decimator", "u_farrow")
TOLERANCE = 0.01
CLOCK_TREE = "clock tree"
UNREACHED = "unreached"
PHYSICAL_UNIT = "fill, decap and tap"

# Cell families of the ASAP7 library, by cell name
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINVDC|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Buffers within combinational, by name prefix
BUFFER_LINES = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_out_buffer_\d+$")),
)
PHYSICAL_LINES = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL")))
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clkload|macro_clock_)")

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S", re.S)


class Failure(Exception):
    pass


started = time.monotonic()


def progress(text):
    print(f"power_breakdown: [{time.monotonic() - started:6.1f} s] {text}", file=sys.stderr, flush=True)


def unit_of_name(name):
    """First level of a hierarchical instance name, or None for a flat one"""
    match = re.match(r"([^./]+)[./]", name)
    return match[1] if match else None


def is_output(cell, pin):
    if STANDARD_CELL.search(cell):
        return pin in OUTPUT_PINS
    return pin.endswith("_out")


def family(cell):
    if not STANDARD_CELL.search(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell):
        return "gate"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "logic"


# Sign-off figures

def read_report(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"{path} is not a sign-off report with figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return figures


# Per-instance power table

def read_table(path):
    rows = {}
    with path.open(newline="") as stream:
        text = stream.read()
    lines = text.splitlines()
    # A table cut inside a number still parses, so its last line must be whole.
    if text and not text.endswith("\n"):
        raise Failure(f"{path}:{len(lines)}: the last line has no end, so the table is cut off: {lines[-1][-60:]!r}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line[:80]!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: power is not a number: {line[:80]!r}")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


# Macro power added by sign-off

def read_macro_power(values):
    power = {}
    for value in values:
        if value.endswith(".toml"):
            path = Path(value)
            if not path.is_file():
                raise Failure(f"{value} does not exist")
            table = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
            if not table:
                raise Failure(f"{value} has no [power.macro_mw] table")
            pairs = table.items()
        else:
            cell, _, milliwatts = value.partition("=")
            pairs = [(cell, milliwatts)]
        for cell, milliwatts in pairs:
            try:
                power[cell] = float(milliwatts)
            except (TypeError, ValueError):
                raise Failure(f"macro power {cell} = {milliwatts!r} is not a number of mW")
    return power


# Gate-level netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.ranges = {}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Failure(f"{self.path}: expected '{expected}' but found '{token}' near token {self.position}")
        if not token:
            raise Failure(f"{self.path}: ends inside a module")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise Failure(f"{self.path}: expected a name but found '{token}' near token {self.position}")
        return token

    def bound(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first, None for a constant bit"""
        token = self.peek()
        if token == "{":
            self.take()
            found = []
            while True:
                found += self.expression()
                if self.take() == "}":
                    return found
        if re.match(r"\d*'", token) or token.isdigit():
            self.take()
            match = re.match(r"(\d*)'", token)
            return [None] * int(match[1] if match and match[1] else 1)
        name = self.name()
        if self.peek() == "[":
            high, low = self.bound()
            if high == low:
                return [f"{name}[{high}]"]
            return self.bits(name, high, low)
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]

    def declaration(self, netlist, kind):
        span = self.bound() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in (self.bits(name, *span) if span else [name]):
                    netlist.ports[bit] = kind
            if self.take() == ";":
                return

    def instance(self, netlist, cell):
        if self.peek() == "#":
            raise Failure(f"{self.path}: parameters on a {cell} are not expected in a gate-level netlist")
        while True:
            name = self.name()
            self.take("(")
            pins = []
            while self.peek() != ")":
                if self.take() != ".":
                    raise Failure(f"{self.path}: {name} connects its pins by order, not by name")
                pin = self.name()
                self.take("(")
                if self.peek() != ")":
                    pins += [(pin, bit) for bit in self.expression()]
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            if name in netlist.cells:
                raise Failure(f"{self.path}: instance {name} appears twice")
            netlist.cells[name] = cell
            netlist.pins[name] = pins
            if self.take() == ";":
                return

    def module(self):
        netlist = Netlist()
        module = self.name()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module, netlist
            if token in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
                self.declaration(netlist, token)
            elif token == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    if len(left) != len(right):
                        raise Failure(f"{self.path}: an assign joins {len(left)} bits to {len(right)}")
                    for target, source in zip(left, right):
                        if target and source:
                            netlist.join(target, source)
                    if self.take() == ";":
                        break
            else:
                self.position -= 1
                self.instance(netlist, self.name())


def read_netlist(path, top):
    tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek():
        if parser.take() == "module":
            name, netlist = parser.module()
            modules[name] = netlist
    if top not in modules:
        raise Failure(f"{path} holds no module {top}")
    netlist = modules[top]
    nested = sorted({cell for cell in netlist.cells.values() if cell in modules})
    if nested:
        raise Failure(f"{path} is hierarchical ({', '.join(nested)}), and only a flat netlist is read")
    return netlist


# Connectivity

class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[netlist.net(port)] = (None, port)
        for instance, pins in netlist.pins.items():
            cell = netlist.cells[instance]
            for pin, bit in pins:
                if bit is None:
                    continue
                net = netlist.net(bit)
                if is_output(cell, pin):
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        self.output_ports = {netlist.net(port): port for port, direction in netlist.ports.items() if direction == "output"}


# Clock tree

def trace_clocks(graph, families):
    """Clock tree cells, and the root and clock gate of every clock pin reached"""
    netlist = graph.netlist
    tree = {}
    gate_flops = collections.defaultdict(list)
    clocked = {}
    logic_pins = 0
    nets = set()
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            raise Failure(f"the netlist has no clock port {port}")
        queue = [(netlist.net(port), None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.add(net)
            for instance, pin in graph.loads.get(net, []):
                kind = families[instance]
                cell = netlist.cells[instance]
                if kind == "logic" and REPEATER.match(cell):
                    tree[instance] = port
                    queue += [(output, gate) for output in graph.outputs[instance]]
                elif kind == "gate" and pin == "CLK":
                    clocked[instance] = (port, gate)
                    queue += [(output, instance) for output in graph.outputs[instance]]
                elif kind in ("sequential", "macro"):
                    clocked[instance] = (port, gate)
                    if gate and kind == "sequential":
                        gate_flops[gate].append(instance)
                else:
                    logic_pins += 1
    return tree, clocked, gate_flops, nets, logic_pins


# Units of the output ports

def port_units(graph, classes, units, sizes, top):
    """Unit of each output port: the unit of most of the registers and macros behind it"""
    found = {}
    for net, port in graph.output_ports.items():
        counts = collections.Counter()
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            instance, _ = graph.driver.get(current, (None, None))
            if instance is None:
                continue
            if classes[instance] == "combinational":
                queue += [input_net for _, input_net in graph.inputs[instance]]
            else:
                counts[units[instance]] += 1
        found[port] = majority(counts, sizes) if counts else top
    return found


# Units of the combinational cells

def attribute_logic(graph, classes, units, ports, clock_nets):
    """Endpoint counts by unit for every combinational cell, walking forward to registers, macros and ports"""
    endpoints = []
    for instance, kind in classes.items():
        if kind in ("combinational", "physical", "clock tree"):
            continue
        for pin, net in graph.inputs[instance]:
            if net not in clock_nets:
                endpoints.append((units[instance], instance, pin, net))
    for net, port in graph.output_ports.items():
        endpoints.append((ports[port], port, "", net))
    endpoints.sort()

    spans = []
    direct = collections.defaultdict(int)
    for index, (unit, _, _, net) in enumerate(endpoints):
        direct[net] |= 1 << index
        if not spans or spans[-1][0] != unit:
            spans.append([unit, index, index + 1])
        else:
            spans[-1][2] = index + 1

    logic = [instance for instance, kind in classes.items() if kind == "combinational"]
    fanout = {}
    fanin = collections.defaultdict(set)
    for instance in logic:
        loads = set()
        for net in graph.outputs[instance]:
            loads.update(load for load, _ in graph.loads.get(net, []) if classes[load] == "combinational")
        fanout[instance] = loads
        for load in loads:
            fanin[load].add(instance)

    reached = {}
    pending = {instance: len(loads) for instance, loads in fanout.items()}
    ready = [instance for instance, count in pending.items() if count == 0]
    while ready:
        instance = ready.pop()
        value = 0
        for net in graph.outputs[instance]:
            value |= direct.get(net, 0)
        for load in fanout[instance]:
            value |= reached[load]
        reached[instance] = value
        for driver in fanin[instance]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)

    # Cells on a combinational loop never become ready. Search each of them on its own.
    looped = [instance for instance in logic if instance not in reached]
    for instance in looped:
        value = 0
        queue = [instance]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in reached and current != instance:
                value |= reached[current]
                continue
            for net in graph.outputs[current]:
                value |= direct.get(net, 0)
            queue += fanout[current]
        reached[instance] = value

    counts = {}
    for instance in logic:
        value = reached[instance]
        found = collections.Counter()
        if value:
            low = (value & -value).bit_length() - 1
            high = value.bit_length()
            for unit, start, end in spans:
                if end > low and start < high:
                    count = ((value >> start) & ((1 << (end - start)) - 1)).bit_count()
                    if count:
                        found[unit] += count
        counts[instance] = found
    return counts, len(endpoints), len(looped)


def majority(found, sizes):
    """Unit of most endpoints, and on a tie the unit with more registers"""
    if not found:
        return UNREACHED
    return min(found, key=lambda unit: (-found[unit], -sizes.get(unit, 0), unit))


# Report

def table(title, columns, rows, formats):
    widths = [max(len(str(column)), *(len(format_cell(row[index], formats[index])) for row in rows))
              for index, column in enumerate(columns)]
    lines = [title, ""]
    align = ["<" if form == "s" else ">" for form in formats]
    lines.append("  ".join(f"{column:{align[index]}{widths[index]}}" for index, column in enumerate(columns)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        cells = [format_cell(value, formats[index]) for index, value in enumerate(row)]
        lines.append("  ".join(f"{cell:{align[index]}{widths[index]}}" for index, cell in enumerate(cells)).rstrip())
    return "\n".join(lines) + "\n"


def format_cell(value, form):
    if value is None or value == "":
        return ""
    if form == "s":
        return str(value)
    return format(value, form)


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a layout down by class and unit.")
    parser.add_argument("report", type=Path, help="report.json of the sign-off run")
    parser.add_argument("instances", type=Path, help="power/instances.tsv of the same run")
    parser.add_argument("netlist", type=Path, help="final netlist written by the layout tool")
    parser.add_argument("--macro-power", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each macro of CELL, or a TOML file with [power.macro_mw]")
    parser.add_argument("--top", help="top module (default: the top named in the report)")
    parser.add_argument("--csv", type=Path, help="also write the tables to this CSV file")
    args = parser.parse_args()

    # Check the inputs
    for path in (args.report, args.instances, args.netlist):
        if not path.is_file():
            raise Failure(f"{path} does not exist")
    specified = read_macro_power(args.macro_power)

    # Read the report and the table
    progress(f"reading {args.report}")
    figures = read_report(args.report)
    top = args.top or json.loads(args.report.read_text()).get("top")
    if not top:
        raise Failure(f"{args.report} names no top, so give --top")
    progress(f"reading {args.instances}")
    power = read_table(args.instances)
    progress(f"{len(power)} instances in the table")

    # Read the netlist
    progress(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist, top)
    progress(f"module {top}: {len(netlist.cells)} instances, {len(netlist.ports)} port bits")

    # Match the table to the netlist
    missing = [name for name, row in power.items() if name not in netlist.cells and not PHYSICAL.match(row[0])]
    if missing:
        raise Failure(f"instances of the table that are not in the netlist: {len(missing)}, first {', '.join(missing[:5])}")
    unlisted = [name for name in netlist.cells if name not in power]
    if unlisted:
        raise Failure(f"instances of the netlist that are not in the table: {len(unlisted)}, first {', '.join(unlisted[:5])}")
    changed = [name for name, cell in netlist.cells.items() if power[name][0] != cell]
    if changed:
        raise Failure(f"instances with another cell in the table than in the netlist: {len(changed)}, first {changed[0]}")
    used = {row[0] for row in power.values()}
    for cell in specified:
        if cell not in used:
            raise Failure(f"macro power is given for {cell}, which no instance of the table uses")

    # Connect the nets
    graph = Graph(netlist)
    families = {name: family(cell) for name, cell in netlist.cells.items()}
    unknown = sorted({netlist.cells[name] for name in netlist.cells
                      if families[name] != "physical" and netlist.pins[name] and not graph.outputs[name]})
    if unknown:
        raise Failure(f"no output pin is known on {', '.join(unknown[:5])}, so add their pins to OUTPUT_PINS")
    progress(f"{len(graph.driver)} driven nets, {len(graph.output_ports)} output port bits")

    # Trace the clocks
    progress(f"tracing the clock tree from {' and '.join(CLOCK_PORTS)}")
    tree, clocked, gate_flops, clock_nets, logic_pins = trace_clocks(graph, families)
    named = {name for name in netlist.cells if CLOCK_TREE_NAMES.match(name)}
    progress(f"{len(tree)} buffers and inverters on clock nets, {len(clocked)} clock pins, "
             f"{logic_pins} logic inputs on clock nets")

    # Classify the instances
    classes = {}
    for name in power:
        kind = families.get(name, "physical")
        if name in tree:
            kind = "clock tree"
        elif kind == "logic":
            kind = "combinational"
        classes[name] = kind
    cells = collections.Counter(classes.values())

    # Name the units of registers, gates and macros
    units = {}
    for name, kind in classes.items():
        if kind == "clock tree":
            units[name] = CLOCK_TREE
        elif kind in ("sequential", "macro"):
            units[name] = unit_of_name(name) or top
    sizes = collections.Counter(units.values())
    for name, kind in classes.items():
        if kind == "gate":
            behind = collections.Counter(units[flop] for flop in gate_flops.get(name, []))
            units[name] = unit_of_name(name) or (majority(behind, sizes) if behind else top)
    ports = port_units(graph, classes, units, sizes, top)

    # Attribute the combinational cells
    progress(f"walking the fanout of {cells['combinational']} combinational cells")
    counts, endpoint_count, looped = attribute_logic(graph, classes, units, ports, clock_nets)
    split = [name for name, found in counts.items() if len(found) > 1]
    unreached = [name for name, found in counts.items() if not found]
    for name, found in counts.items():
        units[name] = majority(found, sizes)
    progress(f"{endpoint_count} endpoints, {len(split)} cells reach more than one unit, {len(unreached)} reach none, "
             f"{looped} sit on loops")

    # Add the specified macro power
    macros = sorted(name for name, kind in classes.items() if kind == "macro")
    liberty = sum(power[name][4] for name in macros) * 1e3
    if specified:
        source = "specified"
        added = {name: specified.get(power[name][0], 0.0) for name in macros}
        for cell in sorted({power[name][0] for name in macros} - specified.keys()):
            progress(f"no macro power is given for {cell}, so its instances count only their Liberty power")
    else:
        source = "inferred from report.json"
        extra = figures["macro_power_mw"] - liberty
        added = {name: extra / len(macros) for name in macros}
        progress("no macro power is given, so the difference to report.json is shared out evenly between the macros")

    def milliwatts(name):
        return power[name][4] * 1e3 + added.get(name, 0.0)

    # Sum by class
    sums = collections.defaultdict(float)
    for name, kind in classes.items():
        sums[kind] += power[name][4] * 1e3
    lines = collections.defaultdict(float)
    line_cells = collections.Counter()
    for name, kind in classes.items():
        if kind == "combinational":
            line = next((label for label, pattern in BUFFER_LINES
                         if pattern.match(name) and REPEATER.match(power[name][0])), "other logic")
        elif kind == "physical":
            line = next((label for label, pattern in PHYSICAL_LINES if pattern.match(power[name][0])), "other")
        else:
            continue
        lines[line] += power[name][4] * 1e3
        line_cells[line] += 1
    specified_sum = sum(added.values())
    total = sum(row[4] for row in power.values()) * 1e3 + specified_sum
    logic_power = figures["power_mw"] - figures["macro_power_mw"]

    # Compare with the report
    parts = {part: sum(row[index] for row in power.values()) * 1e3
             for index, part in enumerate(("internal", "switching", "leakage"), 1)}
    checks = [
        ("clock_power_mw", "clock tree and clock gates", sums["clock tree"] + sums["gate"]),
        ("sequential_power_mw", "sequential", sums["sequential"]),
        ("combinational_power_mw", "combinational, fill, decap, tap", sums["combinational"] + sums["physical"]),
        ("macro_power_mw", "macros, Liberty and specified", liberty + specified_sum),
        ("internal_power_mw", "internal, whole table", parts["internal"]),
        ("switching_power_mw", "switching, whole table", parts["switching"]),
        ("leakage_power_mw", "leakage, whole table", parts["leakage"]),
        ("power_mw", "total", total),
    ]
    check_rows = []
    failed = []
    for figure, label, value in checks:
        reported = figures[figure]
        difference = value - reported
        percent = 100 * difference / reported if reported else 0.0
        check_rows.append((figure, label, reported, value, difference, percent))
        # An inferred macro power matches by construction, so it proves nothing.
        if abs(percent) > 100 * TOLERANCE and not (figure == "macro_power_mw" and source != "specified"):
            failed.append(f"{figure} is {reported:.3f} mW in the report and {value:.3f} mW here")

    out = []
    records = []

    def share(value):
        return 100 * value / total if total else 0.0

    def of_logic(value):
        return 100 * value / logic_power if logic_power else 0.0

    # Print the classes
    class_rows = []
    for label, kind in (("clock tree", "clock tree"), ("clock gates", "gate"), ("sequential", "sequential"),
                        ("combinational", "combinational")):
        class_rows.append((label, cells[kind], sums[kind], share(sums[kind]), of_logic(sums[kind])))
        if kind == "combinational":
            for line in ("hold buffers", "repair buffers", "port buffers", "other logic"):
                class_rows.append((f"  {line}", line_cells[line], lines[line], share(lines[line]), of_logic(lines[line])))
    class_rows.append(("macros, Liberty", cells["macro"], liberty, share(liberty), None))
    class_rows.append((f"macros, {source}", cells["macro"], specified_sum, share(specified_sum), None))
    class_rows.append(("fill, decap and tap", cells["physical"], sums["physical"], share(sums["physical"]), None))
    for line in ("fill", "decap", "tap", "other"):
        if line_cells[line]:
            class_rows.append((f"  {line}", line_cells[line], lines[line], share(lines[line]), None))
    class_rows.append(("total", len(classes), total, 100.0, None))
    out.append(table("Power by class", ["class", "cells", "mW", "% of total", "% of logic"], class_rows,
                     ["s", "d", ".3f", ".1f", ".1f"]))
    for row in class_rows:
        records += [("class", row[0].strip(), "cells", row[1]), ("class", row[0].strip(), "mw", round(row[2], 6))]

    # Print the check
    out.append(table("Check against report.json (limit 1%)",
                     ["figure", "breakdown", "report.json mW", "breakdown mW", "difference mW", "difference %"],
                     check_rows, ["s", "s", ".3f", ".3f", "+.3f", "+.2f"]))
    for row in check_rows:
        records += [("check", row[0], "report_mw", round(row[2], 6)), ("check", row[0], "breakdown_mw", round(row[3], 6))]
    note = (f"Macro power: {liberty:.3f} mW of Liberty power in the table and {specified_sum:.3f} mW {source} make "
            f"{liberty + specified_sum:.3f} mW, against {figures['macro_power_mw']:.3f} mW in report.json")
    if source != "specified":
        note += ". No macro power was given, so the specified part is inferred from report.json and not checked."
    elif abs(liberty + specified_sum - figures["macro_power_mw"]) <= TOLERANCE * figures["macro_power_mw"]:
        note += ", which agrees."
    else:
        note += ", which does not agree."
    out.append(note + "\n")
    out.append(f"Logic power (power_mw - macro_power_mw): {figures['power_mw']:.3f} - {figures['macro_power_mw']:.3f} "
               f"= {logic_power:.3f} mW.\n")
    records.append(("summary", "logic_power", "mw", round(logic_power, 6)))

    # Print the units
    columns = ("sequential", "combinational", "gate", "clock tree", "macro")
    by_unit = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for name, kind in classes.items():
        if kind != "physical":
            by_unit[units[name]][kind] += milliwatts(name)
    if sums["physical"]:
        by_unit[PHYSICAL_UNIT]["combinational"] += sums["physical"]
    special = (CLOCK_TREE, UNREACHED, PHYSICAL_UNIT)
    ordered = sorted(by_unit, key=lambda unit: (unit in special, -sum(by_unit[unit].values()), unit))
    unit_rows = [(unit, *by_unit[unit].values()) for unit in ordered]
    unit_rows.append(("total", *(sum(by_unit[unit][column] for unit in by_unit) for column in columns)))
    unit_rows.append(("front end", *(sum(by_unit[unit][column] for unit in FRONT_END if unit in by_unit)
                                     for column in columns)))
    unit_rows = [(*row, sum(row[1:]), share(sum(row[1:]))) for row in unit_rows]
    out.append(table("Power by unit (mW, macros with their specified power)",
                     ["unit", "sequential", "combinational", "clock gates", "clock tree", "macro", "total", "% of total"],
                     unit_rows, ["s"] + [".3f"] * 6 + [".1f"]))
    out.append(f"The front end is {', '.join(FRONT_END)}.\n")
    for row in unit_rows:
        for label, value in zip(("sequential", "combinational", "clock_gates", "clock_tree", "macro", "total"), row[1:7]):
            records.append(("unit", row[0], label, round(value, 6)))

    # Print the attribution
    logic_sum = sum(power[name][4] for name in counts) * 1e3
    split_sum = sum(power[name][4] for name in split) * 1e3
    unreached_sum = sum(power[name][4] for name in unreached) * 1e3
    port_counts = collections.Counter(ports.values())
    roots = collections.Counter(tree.values())
    notes = [
        f"Combinational cells walked forward to the data, scan and enable inputs of registers and clock gates, "
        f"to macro inputs and to output ports: {len(counts)}, reaching {endpoint_count} endpoints.",
        f"Cells that reach more than one unit and go to the unit of most of their endpoints: {len(split)} "
        f"({split_sum:.3f} mW of {logic_sum:.3f} mW).",
        f"Cells that reach no endpoint: {len(unreached)} ({unreached_sum:.6f} mW)"
        + (f", {', '.join(sorted(unreached)[:5])}" if unreached else "") + ".",
        "Output port bits by the unit of the registers behind them: "
        + ", ".join(f"{unit} {count}" for unit, count in sorted(port_counts.items())) + ".",
        f"Clock tree buffers and inverters traced from the clock ports: {len(tree)} ("
        + ", ".join(f"{port} {roots[port]}" for port in CLOCK_PORTS) + ").",
        f"Cells with a clock tree name that were not reached: {len(named - tree.keys())}. "
        f"Reached cells with another name: {len(tree.keys() - named)}. Logic inputs on clock nets: {logic_pins}.",
    ]
    out.append("\n".join(notes) + "\n")
    records += [("summary", "combinational_cells", "count", len(counts)), ("summary", "split_cells", "count", len(split)),
                ("summary", "split_cells", "mw", round(split_sum, 6)), ("summary", "unreached_cells", "count", len(unreached)),
                ("summary", "clock_tree_cells", "count", len(tree))]

    # Print the macros
    macro_rows = [(name, power[name][0], units[name], power[name][4] * 1e3, added[name], milliwatts(name))
                  for name in macros]
    macro_rows.append(("total", "", "", liberty, specified_sum, liberty + specified_sum))
    out.append(table("Power by macro (mW)", ["instance", "cell", "unit", "Liberty", "specified", "total"],
                     macro_rows, ["s", "s", "s", ".3f", ".3f", ".3f"]))
    for row in macro_rows:
        for label, value in zip(("liberty_mw", "specified_mw", "total_mw"), row[3:]):
            records.append(("macro", row[0], label, round(value, 6)))

    # Print the flip-flops behind clock gates
    flops = collections.Counter()
    gated = collections.Counter()
    gates = collections.Counter()
    for name, kind in classes.items():
        if kind == "sequential":
            flops[units[name]] += 1
            gated[units[name]] += bool(clocked.get(name, (None, None))[1])
        elif kind == "gate":
            gates[units[name]] += 1
    flop_rows = [(unit, flops[unit], gated[unit], 100 * gated[unit] / flops[unit], gates[unit])
                 for unit in sorted(flops, key=lambda unit: (-flops[unit], unit))]
    flop_count = sum(flops.values())
    gated_count = sum(gated.values())
    flop_rows.append(("total", flop_count, gated_count, 100 * gated_count / flop_count if flop_count else 0.0,
                      sum(gates.values())))
    out.append(table("Flip-flops behind clock gates", ["unit", "flip-flops", "gated", "% gated", "clock gates"],
                     flop_rows, ["s", "d", "d", ".1f", "d"]))
    unclocked = sum(1 for name, kind in classes.items() if kind == "sequential" and name not in clocked)
    out.append(f"A flip-flop is gated when its clock pin is reached from a clock gate output through buffers and "
               f"inverters. Flip-flops whose clock pin no clock port reaches: {unclocked}.\n")
    for row in flop_rows:
        records += [("flops", row[0], "flops", row[1]), ("flops", row[0], "gated", row[2]),
                    ("flops", row[0], "clock_gates", row[4])]

    # Write the results
    print("\n".join(out), end="")
    if args.csv:
        with args.csv.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["table", "row", "column", "value"])
            writer.writerows(records)
        progress(f"wrote {args.csv}")
    if failed:
        raise Failure("class sums differ from report.json by more than 1%: " + "; ".join(failed))
    progress("class sums agree with report.json within 1%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
