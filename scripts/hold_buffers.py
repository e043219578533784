#!/usr/bin/env python3
"""Hold-repair buffers of a flat netlist, by end load and by unit."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["scan", "sram", "port_register", "functional", "other"]
CLASSES_BY_CAUSE = ["scan", "sram", "port_register", "functional_skew", "functional_short", "other"]
CAUSES = ("skew", "short")
PRIORITY = " > ".join(CLASSES)
HEADER = f"classed by end load through buffers and inverters: {PRIORITY}, where other is a logic gate, output port or clock pin"
CAUSE_HEADER = "functional split by the causes of its endpoints, short where one endpoint is short"

HELP = """\
Every buffer is traced forward through further hold buffers and through plain
buffers and inverters (BUF*, HB*, INV*, CKINV*, among them rebuffer* and
port_buffer* cells) to its end loads, and takes the first of these classes
that one of its end loads has:

  scan           SI pin of a scan flip-flop (SDFH*, SDFL*)
  sram           any pin of an SRAM macro (fakeram*)
  port_register  D pin of a flip-flop whose D net traces back through buffers
                 and inverters alone to an input port or a port_buffer* cell
  functional     any other non-clock pin of a flip-flop, or ENA/SE of a clock gate
  other          logic gate inputs, output ports and clock pins

A buffer between an input port and its port_buffer* cell thus counts as
port_register when the port path goes on to a register D pin. The u_passthrough
registers follow the same rule, so a stage 1 D pin is port_register and a
stage 2 D pin, fed from stage 1, is functional.

The unit of a buffer is the top-level instance (u_name) of the end loads that
gave its class, or top where they have none.

The functional end loads of a functional buffer are the endpoints that it
protects. --endpoints writes each of them with the buffers that protect it, for
the timing script that finds their causes (scripts/hold_causes.tcl). --causes
reads that script's table back and splits functional by cause:

  functional_skew   every endpoint that the buffer protects would meet hold
                    without hold buffers if its clock arrived with the launch
                    clock
  functional_short  at least one of them would miss hold even then

A buffer that protects a short endpoint is needed at any skew, which is why one
short endpoint decides. The table must list exactly the endpoints of the
netlist, each once, and end with its count line.
"""

# ASAP7 standard cells name their outputs with these pins, every other pin is an input
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(?:R|L|SL)")
HOLD_NAME = re.compile(r"hold\d+")
# Spare flip-flops are in no chain until a fix uses them: their scan input
# stays on the tie-low net until then
SPARE = "spare_"
TIE_LOW = "TIELO"

# Comments are matched so that they cannot end early and leave their tail as tokens
BLANK = r"(?:\s|//[^\n]*(?![^\n])|/\*(?:[^*]|\*(?!/))*\*/)*"
SKIP = re.compile(BLANK)
TOKEN = re.compile(BLANK + r"(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{};,.:=#])")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class CausesError(Exception):
    pass


def tokenize(text):
    tokens = []
    starts = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        tokens.append(match.group(1))
        starts.append(match.start(1))
        position = match.end()
    rest = SKIP.match(text, position).end()
    if rest != len(text):
        line = text.count("\n", 0, rest) + 1
        raise NetlistError(f"line {line}: cannot read {text[rest:rest + 40]!r}")
    return tokens, starts


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def plain(token):
    return token[1:] if token[0] == "\\" else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens, self.starts = tokenize(text)
        self.position = 0

    def line(self, index):
        index = min(index, len(self.starts) - 1)
        return self.text.count("\n", 0, self.starts[index]) + 1 if self.starts else 1

    def error(self, message, start):
        end = start
        while end < len(self.tokens) and self.tokens[end] != ";" and end - start < 12:
            end += 1
        statement = " ".join(self.tokens[start:end + 1])
        raise NetlistError(f"line {self.line(start)}: unparsed statement, {message}: {statement}")

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"line {self.line(self.position)}: file ends inside a module")
        return self.tokens[self.position]

    def take(self, expected=None, start=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'", self.position if start is None else start)
        self.position += 1
        return token

    def name(self, start):
        token = self.take()
        if not is_name(token):
            self.error(f"expected a name, found '{token}'", start)
        return plain(token)

    def number(self, start):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found '{token}'", start)
        return int(token)

    def modules(self):
        found = []
        while self.position < len(self.tokens):
            start = self.position
            self.take("module", start)
            found.append(self.module(start))
        return found

    def module(self, start):
        module = Module(self.name(start))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.name(start)
                if self.peek() == ",":
                    self.take()
            self.take()
        self.take(";", start)

        while self.peek() != "endmodule":
            start = self.position
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.declaration(module, start)
            elif keyword == "assign":
                self.assign(module, start)
            elif is_name(keyword) and keyword not in ("module", "endmodule"):
                self.instance(module, start)
            else:
                self.error(f"'{keyword}' starts no declaration or instance", start)
        self.take()
        return module

    def range(self, start):
        self.take("[", start)
        high = self.number(start)
        self.take(":", start)
        low = self.number(start)
        self.take("]", start)
        return high, low

    def declaration(self, module, start):
        keyword = self.take()
        if keyword in ("input", "output", "inout") and self.peek() == "wire":
            self.take()
        span = self.range(start) if self.peek() == "[" else None
        while True:
            name = self.name(start)
            if span is not None:
                module.ranges[name] = span
            if keyword == "input":
                module.inputs.add(name)
            elif keyword == "output":
                module.outputs.add(name)
            elif keyword == "inout":
                self.error("inout ports are not handled", start)
            if self.peek() != ",":
                break
            self.take()
        self.take(";", start)

    def bits(self, module, start):
        """Net bits of one expression, most significant first; None stands for a constant bit."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek() == "{" or self.peek().isdigit():
                    self.error("replication is not handled", start)
                bits.extend(self.bits(module, start))
                if self.peek() == "}":
                    self.take()
                    return bits
                self.take(",", start)
        if "'" in token:
            self.take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.name(start)
        if self.peek() == "[":
            self.take()
            high = self.number(start)
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number(start)
            self.take("]", start)
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def assign(self, module, start):
        self.take()
        left = self.bits(module, start)
        self.take("=", start)
        right = self.bits(module, start)
        self.take(";", start)
        if len(left) != len(right) or None in left:
            self.error("assignment of unequal widths or to a constant", start)
        module.aliases.extend((target, source) for target, source in zip(left, right))

    def instance(self, module, start):
        master = plain(self.take())
        if self.peek() == "#":
            self.error("parameter overrides are not handled", start)
        name = self.name(start)
        self.take("(", start)
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error("connection by position", start)
            self.take()
            pin = self.name(start)
            self.take("(", start)
            pins[pin] = [] if self.peek() == ")" else self.bits(module, start)
            self.take(")", start)
            if self.peek() == ",":
                self.take()
        self.take()
        self.take(";", start)
        module.instances.append((master, name, pins))


PORT_BUFFER = "port_buffer"
FAMILIES = [
    (("SDFH", "SDFL"), "scan_flop"),
    (("DFF", "ASYNC_DFF", "DHL", "DLL"), "flop"),
    (("ICG",), "clock_gate"),
    (("BUF", "HB"), "buffer"),
    (("INV", "CKINV"), "inverter"),
]


def cell_kind(master):
    if master.startswith("fakeram"):
        return "sram"
    match = STANDARD_CELL.fullmatch(master)
    if not match:
        return None
    for prefixes, kind in FAMILIES:
        if match.group(1).startswith(prefixes):
            return kind
    return "logic"


def is_output(kind, pin):
    return pin.endswith("_out") if kind == "sram" else pin in CELL_OUTPUTS


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


class Netlist:
    def __init__(self, module):
        self.module = module
        self.masters = [master for master, _, _ in module.instances]
        self.names = [name for _, name, _ in module.instances]
        self.pins = [pins for _, _, pins in module.instances]
        self.parent = {}
        for target, source in module.aliases:
            if source is not None:
                self.parent[self.find(target)] = self.find(source)

        kinds = {}
        self.kinds = []
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown = defaultdict(list)
        for index, (master, _, pins) in enumerate(module.instances):
            if master not in kinds:
                kinds[master] = cell_kind(master)
            kind = kinds[master]
            self.kinds.append(kind)
            for pin, bits in pins.items():
                if kind is None:
                    table = self.unknown
                else:
                    table = self.drivers if is_output(kind, pin) else self.loads
                for bit in bits:
                    if bit is not None:
                        table[self.find(bit)].append((index, pin))

        for port in module.inputs:
            for bit in self.port_bits(port):
                self.drivers[self.find(bit)].append((-1, port))
        self.output_ports = {self.find(bit): port for port in module.outputs for bit in self.port_bits(port)}

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def port_bits(self, port):
        if port not in self.module.ranges:
            return [port]
        high, low = self.module.ranges[port]
        return [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def net(self, index, pin):
        bits = self.pins[index].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            return None
        return self.find(bits[0])

    def checked(self, net):
        if self.unknown.get(net):
            index, pin = self.unknown[net][0]
            raise NetlistError(f"net {net} meets {self.names[index]}/{pin}, whose master {self.masters[index]} is of no known kind")
        return net

    def driver(self, net):
        drivers = self.drivers.get(self.checked(net), [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None


TRANSPARENT = ("buffer", "inverter")


# Input ports reach their registers through a port_buffer* cell, at times with
# hold buffers in front of it and a pair of repair inverters behind it, so a D
# pin counts as port-fed when its net traces back through buffers and inverters
# alone to an input port or a port buffer.
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.port_fed = {}
        self.ends = {}
        self.functional_pins = {}

    def from_port(self, net):
        if net is None:
            return False
        if net in self.port_fed:
            return self.port_fed[net]
        netlist = self.netlist
        path = []
        result = False
        while net not in path:
            if net in self.port_fed:
                result = self.port_fed[net]
                break
            path.append(net)
            driver = netlist.driver(net)
            if driver is None:
                break
            index = driver[0]
            if index < 0 or netlist.names[index].startswith(PORT_BUFFER):
                result = True
                break
            if netlist.kinds[index] not in TRANSPARENT:
                break
            net = netlist.net(index, "A")
            if net is None:
                break
        for seen in path:
            self.port_fed[seen] = result
        return result

    def load_class(self, index, pin):
        netlist = self.netlist
        kind = netlist.kinds[index]
        unit = unit_of(netlist.names[index])
        if kind == "scan_flop" and pin == "SI":
            return "scan", unit
        if kind == "sram":
            return "sram", unit
        if kind in ("scan_flop", "flop") and pin != "CLK":
            if pin == "D" and self.from_port(netlist.net(index, "D")):
                return "port_register", unit
            return "functional", unit
        if kind == "clock_gate" and pin in ("ENA", "SE"):
            return "functional", unit
        return "other", unit

    def output(self, index):
        netlist = self.netlist
        net = netlist.net(index, "Y")
        if net is None:
            raise NetlistError(f"{netlist.names[index]} has no output net")
        return netlist.checked(net)

    def end_loads(self, net):
        """Classes of the loads of a net, looking through buffers and inverters."""
        netlist = self.netlist
        active = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.ends:
                continue
            loads = netlist.loads.get(current, [])

            if expanded:
                found = Counter()
                functional = set()
                if current in netlist.output_ports:
                    found[("other", "top")] += 1
                for load, pin in loads:
                    if netlist.kinds[load] in TRANSPARENT:
                        following = self.output(load)
                        found.update(self.ends[following])
                        functional.update(self.functional_pins[following])
                    else:
                        kind, unit = self.load_class(load, pin)
                        found[(kind, unit)] += 1
                        if kind == "functional":
                            functional.add((load, pin))
                self.ends[current] = found
                self.functional_pins[current] = frozenset(functional)
                active.discard(current)
                continue

            if current in active:
                raise NetlistError(f"net {current} feeds itself through buffers and inverters")
            active.add(current)
            stack.append((current, True))
            for load, pin in loads:
                if netlist.kinds[load] in TRANSPARENT:
                    if pin != "A":
                        raise NetlistError(f"{current} drives pin {pin} of {netlist.names[load]}")
                    following = self.output(load)
                    if following not in self.ends:
                        stack.append((following, False))
        return self.ends[net]


def count(netlist, causes=None):
    hold = [index for index, name in enumerate(netlist.names) if HOLD_NAME.fullmatch(name)]
    hold_set = set(hold)
    inputs = {}
    outputs = {}
    for index in hold:
        name = netlist.names[index]
        if netlist.kinds[index] != "buffer":
            raise NetlistError(f"{name} is {netlist.masters[index]}, not a buffer or delay cell")
        inputs[index] = netlist.net(index, "A")
        outputs[index] = netlist.net(index, "Y")
        if inputs[index] is None:
            raise NetlistError(f"{name} has no input net")
        if outputs[index] is None:
            raise NetlistError(f"{name} has no output net")
        if netlist.driver(outputs[index]) != (index, "Y"):
            raise NetlistError(f"{name} drives {outputs[index]}, which has another driver")
        if not netlist.loads.get(netlist.checked(outputs[index])) and outputs[index] not in netlist.output_ports:
            raise NetlistError(f"{name} drives {outputs[index]}, which has no load")

    # Chain groups
    children = defaultdict(list)
    roots = []
    for index in hold:
        driver = netlist.driver(inputs[index])
        if driver is None:
            raise NetlistError(f"{netlist.names[index]} is fed by {inputs[index]}, which has no driver")
        if driver[0] in hold_set:
            children[driver[0]].append(index)
        else:
            roots.append(index)
    groups = defaultdict(list)
    for index in roots:
        groups[inputs[index]].append(index)

    depth = {}
    group_sizes = []
    for first in groups.values():
        size = 0
        stack = [(index, 1) for index in first]
        while stack:
            index, level = stack.pop()
            depth[index] = level
            size += 1
            stack.extend((child, level + 1) for child in children[index])
        group_sizes.append(size)

    if len(depth) != len(hold):
        raise NetlistError(f"hold buffers in a loop with no driver outside it: {len(hold) - len(depth)}")

    # End loads
    tracer = Tracer(netlist)
    classes = {}
    endpoints = defaultdict(list)
    for index in hold:
        found = tracer.end_loads(outputs[index])
        if not found:
            raise NetlistError(f"{netlist.names[index]} reaches no load through buffers and inverters")
        best = min(CLASSES.index(kind) for kind, _ in found)
        units = Counter({unit: number for (kind, unit), number in found.items() if CLASSES.index(kind) == best})
        unit = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
        classes[index] = (CLASSES[best], unit)
        if CLASSES[best] == "functional":
            for load, pin in tracer.functional_pins[outputs[index]]:
                endpoints[f"{netlist.names[load]}/{pin}"].append(netlist.names[index])

    # Causes
    kinds = CLASSES
    if causes is not None:
        kinds = CLASSES_BY_CAUSE
        missing = sorted(set(endpoints) - set(causes))
        if missing:
            raise CausesError(f"{len(missing)} of {len(endpoints)} endpoints of functional hold buffers are not listed, first {missing[0]}")
        extra = sorted(set(causes) - set(endpoints))
        if extra:
            raise CausesError(f"{len(extra)} listed endpoints are protected by no functional hold buffer, first {extra[0]}")
        short = {name for endpoint, buffers in endpoints.items() if causes[endpoint] == "short" for name in buffers}
        for index, (kind, unit) in classes.items():
            if kind == "functional":
                classes[index] = ("functional_short" if netlist.names[index] in short else "functional_skew", unit)

    # Scan links
    scan_links = 0
    scan_links_held = 0
    for index, kind in enumerate(netlist.kinds):
        if kind == "scan_flop":
            net = netlist.net(index, "SI")
            if net is None:
                continue
            driver = netlist.driver(net)
            tied = driver is None or (driver[0] >= 0 and netlist.masters[driver[0]].startswith(TIE_LOW))
            if netlist.names[index].startswith(SPARE) and tied:
                continue
            scan_links += 1
            if driver is not None and driver[0] in hold_set:
                scan_links_held += 1

    by_class = Counter(kind for kind, _ in classes.values())
    by_unit = Counter(unit for _, unit in classes.values())
    by_unit_class = Counter(classes.values())
    counts = {
        "module": netlist.module.name,
        "instances": len(netlist.names),
        "buffers": len(hold),
        "groups": len(groups),
        "largest_group": max(group_sizes, default=0),
        "longest_chain": max(depth.values(), default=0),
        "position": dict(sorted(Counter(depth.values()).items())),
        "scan_links": scan_links,
        "scan_links_with_hold": scan_links_held,
        "class": {kind: by_class[kind] for kind in kinds},
        "unit": dict(sorted(by_unit.items())),
        "unit_class": {unit: {kind: by_unit_class[(kind, unit)] for kind in kinds} for unit in sorted(by_unit)},
    }
    return counts, {endpoint: sorted(buffers) for endpoint, buffers in sorted(endpoints.items())}


def read_causes(path):
    """Cause of each endpoint from the table of scripts/hold_causes.tcl."""
    with open(path) as source:
        lines = source.read().split("\n")
    columns = None
    causes = {}
    total = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if total is not None:
            raise CausesError(f"line {number}: text after the count line: {line.strip()[:80]}")
        if columns is None:
            if "endpoint" not in fields or "cause" not in fields:
                raise CausesError(f"line {number}: expected the column names, with endpoint and cause: {line.strip()[:80]}")
            columns = fields
            continue
        if fields[0] == "endpoints":
            if len(fields) != 6 or fields[2::2] != list(CAUSES) or not all(field.isdigit() for field in fields[1::2]):
                raise CausesError(f"line {number}: unparsed count line: {line.strip()[:80]}")
            total = [int(field) for field in fields[1::2]]
            continue
        if len(fields) != len(columns):
            raise CausesError(f"line {number}: {len(fields)} fields for {len(columns)} columns: {line.strip()[:80]}")
        row = dict(zip(columns, fields))
        if row["cause"] not in CAUSES:
            raise CausesError(f"line {number}: cause {row['cause']!r} is neither skew nor short")
        if row["endpoint"] in causes:
            raise CausesError(f"line {number}: {row['endpoint']} is listed twice")
        causes[row["endpoint"]] = row["cause"]
    if columns is None:
        raise CausesError("no table")
    if total is None:
        raise CausesError(f"no count line after {len(causes)} rows; the table is cut short or its run failed")
    found = [len(causes)] + [list(causes.values()).count(cause) for cause in CAUSES]
    if found != total:
        raise CausesError(f"count line gives {total[0]} endpoints, skew {total[1]}, short {total[2]}, the rows {found[0]}, {found[1]}, {found[2]}")
    return causes


def write_endpoints(endpoints, netlist_path, path):
    with open(path, "w") as target:
        target.write(f"# endpoints of functional hold buffers in {netlist_path}, each with the buffers that protect it\n")
        for endpoint, buffers in endpoints.items():
            target.write(f"{endpoint} {' '.join(buffers)}\n")


def read(path):
    with open(path) as source:
        text = source.read()
    modules = Parser(text).modules()
    if not modules:
        raise NetlistError("no module")
    if len(modules) > 1:
        raise NetlistError(f"{len(modules)} modules; only a flat netlist of one module is read")
    if not modules[0].instances:
        raise NetlistError(f"module {modules[0].name} has no instances")
    return Netlist(modules[0])


def header(causes_path):
    return HEADER + (f"; {CAUSE_HEADER} ({causes_path})" if causes_path else "")


def table(counts, netlist_path, causes_path=None):
    kinds = list(counts["class"])
    lines = [f"hold buffers in {counts['module']} ({netlist_path}), {header(causes_path)}", ""]
    lines.append(f"{'class':<16}{'buffers':>8}")
    for kind in kinds:
        lines.append(f"{kind:<16}{counts['class'][kind]:>8}")
    lines.append(f"{'total':<16}{counts['buffers']:>8}")
    lines.append("")

    widths = [len(kind) + 2 for kind in kinds]
    lines.append(f"{'unit':<16}" + "".join(f"{kind:>{width}}" for kind, width in zip(kinds, widths)) + f"{'total':>8}")
    for unit, row in counts["unit_class"].items():
        cells = "".join(f"{row[kind]:>{width}}" for kind, width in zip(kinds, widths))
        lines.append(f"{unit:<16}{cells}{counts['unit'][unit]:>8}")
    cells = "".join(f"{counts['class'][kind]:>{width}}" for kind, width in zip(kinds, widths))
    lines.append(f"{'total':<16}{cells}{counts['buffers']:>8}")
    lines.append("")

    lines.append(f"chain groups {counts['groups']}, largest {counts['largest_group']} buffers, "
                 f"longest chain {counts['longest_chain']} in series")
    positions = ", ".join(f"{position}: {number}" for position, number in counts["position"].items())
    lines.append(f"buffers by position in their chain: {positions}")
    lines.append(f"scan links with hold buffers {counts['scan_links_with_hold']} of {counts['scan_links']}")
    return "\n".join(lines) + "\n"


def report(counts, netlist_path, causes_path=None):
    lines = [f"# hold buffers of {netlist_path}, {header(causes_path)}"]
    for key in ("module", "instances", "buffers", "groups", "largest_group", "longest_chain",
                "scan_links", "scan_links_with_hold"):
        lines.append(f"{key} {counts[key]}")
    lines.extend(f"position {position} {number}" for position, number in counts["position"].items())
    lines.extend(f"class {kind} {number}" for kind, number in counts["class"].items())
    lines.extend(f"unit {unit} {number}" for unit, number in counts["unit"].items())
    for unit, row in counts["unit_class"].items():
        lines.extend(f"unit_class {unit} {kind} {number}" for kind, number in row.items())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--output", metavar="FILE", help="write the counts as 'key value' lines")
    parser.add_argument("--json", metavar="FILE", help="write the counts as JSON")
    parser.add_argument("--endpoints", metavar="FILE", help="write the endpoints of functional buffers with the buffers that protect them")
    parser.add_argument("--causes", metavar="FILE", help="split functional by the causes in this table of scripts/hold_causes.tcl")
    parser.add_argument("--max-all", type=int, metavar="N", help="fail if there are more than N hold buffers")
    parser.add_argument("--max-scan", type=int, metavar="N", help="fail if more than N hold buffers are of class scan")
    args = parser.parse_args()

    causes = None
    if args.causes:
        try:
            causes = read_causes(args.causes)
        except (OSError, UnicodeDecodeError, CausesError) as error:
            print(f"hold_buffers: {args.causes}: {error}", file=sys.stderr)
            return 1

    try:
        counts, endpoints = count(read(args.netlist), causes)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"hold_buffers: {args.netlist}: {error}", file=sys.stderr)
        return 1
    except CausesError as error:
        print(f"hold_buffers: {args.causes}: {error}", file=sys.stderr)
        return 1

    print(table(counts, args.netlist, args.causes), end="")
    try:
        if args.endpoints:
            write_endpoints(endpoints, args.netlist, args.endpoints)
        if args.output:
            with open(args.output, "w") as target:
                target.write(report(counts, args.netlist, args.causes))
        if args.json:
            with open(args.json, "w") as target:
                json.dump(counts, target, indent=2)
                target.write("\n")
    except OSError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1

    status = 0
    if args.max_all is not None and counts["buffers"] > args.max_all:
        print(f"hold_buffers: {counts['buffers']} hold buffers, more than {args.max_all}", file=sys.stderr)
        status = 1
    if args.max_scan is not None and counts["class"]["scan"] > args.max_scan:
        print(f"hold_buffers: {counts['class']['scan']} hold buffers of class scan, more than {args.max_scan}", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
