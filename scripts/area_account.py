#!/usr/bin/env python3
"""Cells, registers and area of a flat netlist, unit by unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict


class AccountError(Exception):
    pass


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def liberty_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    pending = []
    for chunk in re.findall(r'"(?:[^"\\]|\\.)*"|[{};]|[^"{};]+', text):
        if chunk in "{};":
            # An attribute may end at its line without a semicolon.
            units = [""]
            depth = 0
            for piece in re.findall(r'"(?:[^"\\]|\\.)*"|\n|[^"\n]+', "".join(pending)):
                if piece == "\n" and depth == 0:
                    units.append("")
                    continue
                if not piece.startswith('"'):
                    depth += piece.count("(") - piece.count(")")
                units[-1] += piece
            units = [unit.strip() for unit in units if unit.strip()] or [""]
            for unit in units[:-1]:
                yield unit, ";"
            yield units[-1], chunk
            pending = []
        else:
            pending.append(chunk)
    if "".join(pending).strip():
        raise AccountError("liberty: text after the last group")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    root = Group("root", "")
    stack = [root]
    for statement, end in liberty_statements(text):
        if end == "{":
            header = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, re.S)
            if not header:
                raise AccountError(f"liberty {path}: cannot read group header '{statement[:60]}'")
            group = Group(header.group(1), header.group(2).strip())
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if statement:
            simple = re.fullmatch(r"(\w+)\s*:\s*(.*)", statement, re.S)
            complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, re.S)
            if simple:
                stack[-1].attrs[simple.group(1)] = simple.group(2).strip().strip('"')
            elif not complex_:
                raise AccountError(f"liberty {path}: cannot read statement '{statement[:60]}'")
        if end == "}":
            if len(stack) == 1:
                raise AccountError(f"liberty {path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise AccountError(f"liberty {path}: unclosed group")
    return root


def names_of(args):
    return [name.strip().strip('"') for name in args.split(",") if name.strip()]


class Cell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.pins = {}          # name: (direction, is clock)
        self.bits = 0           # flip-flop bits
        self.latches = 0
        self.clock_gate = False
        self.filler = False
        self.macro = False
        self.constant_outputs = True

    @property
    def register(self):
        return self.bits > 0 or self.latches > 0

    @property
    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction != "input"]

    @property
    def antenna(self):
        return bool(self.pins) and not self.outputs

    @property
    def tie(self):
        return bool(self.outputs) and not self.inputs and self.constant_outputs


def library_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).groups:
            for group in library.groups:
                if group.kind != "cell":
                    continue
                name = names_of(group.args)[0]
                if "area" not in group.attrs:
                    raise AccountError(f"liberty {path}: cell {name} has no area")
                cell = Cell(name, float(group.attrs["area"]))
                cell.filler = (group.attrs.get("is_filler_cell") == "true"
                               or group.attrs.get("is_decap_cell") == "true")
                cell.macro = group.attrs.get("is_macro_cell") == "true"
                cell.clock_gate = "clock_gating_integrated_cell" in group.attrs
                for member in group.groups:
                    if member.kind in ("pin", "bus", "bundle"):
                        direction = member.attrs.get("direction")
                        for sub in member.groups:
                            if sub.kind == "pin" and direction is None:
                                direction = sub.attrs.get("direction")
                        if direction is None:
                            raise AccountError(f"liberty {path}: pin {member.args} of {name} has no direction")
                        clock = member.attrs.get("clock") == "true"
                        for pin in names_of(member.args):
                            cell.pins[pin] = (direction, clock)
                        if direction != "input" and member.attrs.get("function") not in ("0", "1"):
                            cell.constant_outputs = False
                    elif member.kind == "ff":
                        cell.bits += 1
                    elif member.kind == "ff_bank":
                        cell.bits += int(names_of(member.args)[2])
                    elif member.kind == "latch":
                        cell.latches += 1
                    elif member.kind == "latch_bank":
                        cell.latches += int(names_of(member.args)[2])
                    elif member.kind == "memory":
                        cell.macro = True
                if cell.clock_gate:
                    cell.latches = 0
                if not cell.pins and not cell.macro:
                    cell.filler = True
                cells[name] = cell
    return cells


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.X | re.S)


def tokens_of(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise AccountError(f"line {line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, position
        position = match.end()
    yield None, None, position


class Module:
    def __init__(self, name):
        self.name = name
        self.vectors = {}       # declared name: list of bit indices
        self.instances = []     # (cell type, name, [(pin, [net bits])])
        self.aliases = []       # (net bits, net bits)


class NetlistParser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokens_of(text)
        self.current = next(self.tokens)

    def fail(self, message):
        kind, value, position = self.current
        line = self.text.count("\n", 0, position) + 1
        if kind is None:
            raise AccountError(f"end of netlist: {message}")
        raise AccountError(f"line {line}: {message} at '{value}'")

    def peek(self):
        return self.current[1]

    def peek_kind(self):
        return self.current[0]

    def take(self, expected=None, kind=None):
        token_kind, value, _ = self.current
        if token_kind is None:
            self.fail(f"expected {expected or kind}")
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind):
            self.fail(f"expected {expected or kind}")
        self.current = next(self.tokens)
        return value

    def modules(self):
        result = []
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail("expected module")
            result.append(self.module())
        return result

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take(kind="name")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.append((left, right))
            elif self.peek_kind() == "name":
                self.instance(module)
            else:
                self.fail("unexpected statement")
        self.take("endmodule")
        return module

    def range_(self):
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def declaration(self, module):
        self.take()
        if self.peek() == "wire":
            self.take("wire")
        bits = self.range_() if self.peek() == "[" else None
        while True:
            name = self.take(kind="name")
            if bits is not None:
                module.vectors[name] = bits
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if self.peek_kind() in ("constant", "number"):
            self.take()
            return []
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take(kind="number"))
            self.take("]")
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        if name in module.vectors:
            return [f"{name}[{bit}]" for bit in module.vectors[name]]
        return [name]

    def instance(self, module):
        cell_type = self.take(kind="name")
        if self.peek() == "#":
            self.fail("parameters on a cell instance")
        name = self.take(kind="name")
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail("connection by position")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections))


def read_netlist(path, top):
    with open(path) as handle:
        modules = NetlistParser(handle.read()).modules()
    by_name = {module.name: module for module in modules}
    if top is None:
        if len(modules) != 1:
            raise AccountError(f"{len(modules)} modules in {path}: name the top")
        return modules[0], by_name
    if top not in by_name:
        raise AccountError(f"no module {top} in {path}")
    return by_name[top], by_name


# KINDS
# Cells that the layout flow adds keep its names; synthesis names its own
# cells _N_ or after their register's path.

FLOW_KINDS = [
    ("clock tree", re.compile(r"(clkbuf|clkinv|clkload|clkgate|cts|clock_port|sram_clock_tap|"
                              r"lane_capture_leaf|lane_capture_root|partition_clock|core_clock_region_root)_?")),
    ("hold delay cells", re.compile(r"(hold|lane_data_delay|scan_in\d+_delay)")),
    ("buffers and repair", re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|clone|distribution|"
                                      r"input|output|port_buffer|scan_in\d+_buffer)\d*")),
    ("antenna diodes", re.compile(r"(ANTENNA|partition_diode)_")),
    ("fill and tap", re.compile(r"(FILLER|TAP|PHY|WELLTAP)_")),
]
REBUILT = re.compile(r"remap\d+")
SYNTHESIZED = re.compile(r"_\d+_")
# Gates that the functional ECO copies or adds by hand, and its reset and
# scan enable buffers
ECO_LOGIC = re.compile(r"eco_\w+")
ECO_DISTRIBUTION = re.compile(r"eco_distribution_\w+")
DELAY_CELL = re.compile(r"dly")
# Spare groups that the placement adds for metal-only changes, with their
# own flip-flops, diodes and tie cells
SPARE = re.compile(r"spare_\d+_\d+_\w+")
ROW_ORDER = ["clock tree", "buffers and repair", "hold delay cells", "antenna diodes", "tie cells", "spare cells"]
TOP_LEVEL = "(top level)"
UNATTRIBUTED = "(logic of no unit)"


def path_parts(name):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def unit_of(name, levels):
    parts = path_parts(name)
    return ".".join(parts[:-1][:levels]) if len(parts) > 1 else None


def classify(name, cell, levels):
    """Returns (row, seed unit or None, attributed by connection)."""
    if SPARE.fullmatch(name):
        return "spare cells", None, False
    if cell.filler:
        return "fill and tap", None, False
    if cell.antenna:
        return "antenna diodes", None, False
    if cell.tie:
        return "tie cells", None, False
    if ECO_DISTRIBUTION.fullmatch(name):
        return "buffers and repair", None, False
    if SYNTHESIZED.fullmatch(name) or REBUILT.fullmatch(name) or ECO_LOGIC.fullmatch(name):
        return None, None, True
    unit = unit_of(name, levels)
    if unit is not None:
        return unit, unit, False
    if "$_" in name:
        return TOP_LEVEL, TOP_LEVEL, False
    for kind, pattern in FLOW_KINDS:
        if pattern.match(name):
            if kind == "buffers and repair" and DELAY_CELL.search(cell.name):
                kind = "hold delay cells"
            return kind, None, False
    if cell.macro:
        return None, None, False
    raise AccountError(f"instance {name} ({cell.name}): name made neither by synthesis nor by a known flow step")


# ACCOUNT

def account(module, cells, levels):
    nets = {}
    parent = []

    def net_id(bit):
        if bit not in nets:
            nets[bit] = len(parent)
            parent.append(len(parent))
        return nets[bit]

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for left, right in module.aliases:
        if len(right) != len(left):
            if right:
                raise AccountError(f"assign of {len(right)} bits to {len(left)}")
            continue
        for a, b in zip(left, right):
            parent[root(net_id(a))] = root(net_id(b))

    instances = []
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for cell_type, name, connections in module.instances:
        if cell_type not in cells:
            raise AccountError(f"instance {name}: unknown cell type {cell_type}")
        cell = cells[cell_type]
        index = len(instances)
        inputs, outputs = [], []
        for pin, bits in connections:
            if pin not in cell.pins:
                raise AccountError(f"instance {name}: {cell_type} has no pin {pin}")
            direction, clock = cell.pins[pin]
            for bit in bits:
                net = root(net_id(bit))
                if direction in ("output", "inout"):
                    outputs.append(net)
                    drivers[net].append(index)
                if direction in ("input", "inout") and not clock:
                    inputs.append(net)
                    loads[net].append(index)
        row, seed, attributed = classify(name, cell, levels)
        instances.append((name, cell, row, seed, attributed, inputs, outputs))

    # Logic without a path in its name goes to the unit whose registers it
    # feeds nearest; what feeds none goes to the unit whose registers feed it.
    label = [seed for (_, _, _, seed, _, _, _) in instances]
    boundary = [cell.register or cell.macro or cell.clock_gate for (_, cell, _, _, _, _, _) in instances]

    def spread(frontier, neighbours):
        while frontier:
            votes = defaultdict(Counter)
            for index in frontier:
                for net in neighbours[0](index):
                    for other in neighbours[1](net):
                        if label[other] is None:
                            votes[other][label[index]] += 1
            frontier = []
            for other, counts in votes.items():
                label[other] = min(counts, key=lambda unit: (-counts[unit], unit))
                if not boundary[other]:
                    frontier.append(other)

    seeds = [index for index, value in enumerate(label) if value is not None]
    spread(seeds, (lambda index: instances[index][5], lambda net: drivers.get(net, ())))
    labelled = [index for index, value in enumerate(label) if value is not None and not boundary[index]]
    spread(seeds + labelled, (lambda index: instances[index][6], lambda net: loads.get(net, ())))

    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "bits": 0, "area": 0.0, "register_area": 0.0})
    macros = defaultdict(lambda: {"count": 0, "area": 0.0, "units": set()})
    attributed_cells = 0
    rebuilt_cells = 0
    multibit = Counter()
    for index, (name, cell, row, seed, attributed, _, _) in enumerate(instances):
        if cell.macro:
            entry = macros[cell.name]
            entry["count"] += 1
            entry["area"] += cell.area
            entry["units"].add(unit_of(name, levels) or name)
            continue
        if attributed:
            row = label[index] or UNATTRIBUTED
            attributed_cells += 1
            rebuilt_cells += bool(REBUILT.fullmatch(name))
        entry = rows[row]
        entry["cells"] += 1
        entry["area"] += cell.area
        if cell.register:
            entry["registers"] += 1
            entry["bits"] += cell.bits
            entry["register_area"] += cell.area
            if cell.bits + cell.latches > 1:
                multibit[cell.name] += 1
    return rows, macros, attributed_cells, rebuilt_cells, multibit


def report(title, rows, macros, attributed_cells, rebuilt_cells, multibit):
    flow_rows = set(ROW_ORDER) | {"fill and tap"}
    units = sorted((row for row in rows if row not in flow_rows), key=lambda row: (-rows[row]["area"], row))
    ordered = units + [row for row in ROW_ORDER if row in rows]
    total = {key: sum(rows[row][key] for row in ordered)
             for key in ("cells", "registers", "bits", "area", "register_area")}
    width = max([len(row) for row in ordered] + [24])

    lines = [title, ""]
    header = (f"{'unit':<{width}}  {'cells':>8}  {'registers':>9}  {'bits':>7}  {'area_um2':>11}  "
              f"{'registers_um2':>13}  {'share':>6}")
    lines += [header, "-" * len(header)]
    for row in ordered:
        entry = rows[row]
        share = 100.0 * entry["area"] / total["area"] if total["area"] else 0.0
        lines.append(f"{row:<{width}}  {entry['cells']:>8}  {entry['registers']:>9}  {entry['bits']:>7}  "
                     f"{entry['area']:>11.1f}  {entry['register_area']:>13.1f}  {share:>5.1f}%")
    lines.append("-" * len(header))
    lines.append(f"{'standard cells':<{width}}  {total['cells']:>8}  {total['registers']:>9}  {total['bits']:>7}  "
                 f"{total['area']:>11.1f}  {total['register_area']:>13.1f}  100.0%")
    if "fill and tap" in rows:
        entry = rows["fill and tap"]
        lines.append(f"{'fill and tap':<{width}}  {entry['cells']:>8}  {0:>9}  {0:>7}  {entry['area']:>11.1f}")
    lines.append("")

    if macros:
        lines.append(f"{'macro':<34}  {'count':>5}  {'area_um2':>11}  units")
        for name in sorted(macros):
            entry = macros[name]
            lines.append(f"{name:<34}  {entry['count']:>5}  {entry['area']:>11.1f}  {', '.join(sorted(entry['units']))}")
        lines.append(f"{'macros':<34}  {sum(e['count'] for e in macros.values()):>5}  "
                     f"{sum(e['area'] for e in macros.values()):>11.1f}")
        lines.append("")

    lines.append(f"cells without a path in their name, attributed by connection: {attributed_cells}"
                 f" (rebuilt by repair: {rebuilt_cells}; of no unit: {rows[UNATTRIBUTED]['cells'] if UNATTRIBUTED in rows else 0})")
    if multibit:
        lines.append("multi-bit registers: " + ", ".join(f"{count} {name}" for name, count in sorted(multibit.items())))
    else:
        lines.append("multi-bit registers: none, so bits equal flip-flops")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="repeat for each library")
    parser.add_argument("--top", help="module to account; needed when the file holds several")
    parser.add_argument("--levels", type=int, default=2, help="levels of the instance path that make a unit")
    parser.add_argument("--out", help="report file; standard output if left out")
    args = parser.parse_args()

    try:
        cells = library_cells(args.liberty)
        module, modules = read_netlist(args.netlist, args.top)
        for cell_type, name, _ in module.instances:
            if cell_type in modules:
                raise AccountError(f"instance {name} of module {cell_type}: the netlist is not flat")
        result = account(module, cells, args.levels)
    except (AccountError, OSError, ValueError) as error:
        sys.exit(f"Error: area_account: {error}")

    text = report(f"area account of {module.name} ({args.netlist})", *result)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
