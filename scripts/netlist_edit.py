#!/usr/bin/env python3
"""Writes an edited copy of a flat gate-level netlist."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_edit: {message}")


def module_span(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        fail(f"module {top} has no end")
    return start.start(), end.end()


def closing_paren(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def declared_width(module, name):
    match = re.search(r"^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+" + re.escape(name) + r"\s*;",
                      module, re.M)
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1
    if re.search(r"^\s*(?:input|output|wire)\s+\\?" + re.escape(name) + r"\s*;", module, re.M):
        return 1
    fail(f"no declaration of {name}")


def expression_width(module, expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item for item in expression[1:-1].split(",") if item.strip()]
        return sum(expression_width(module, item) for item in items)
    literal = re.fullmatch(r"(\d+)'[bdhBDH][0-9a-fA-FxXzZ_]+", expression)
    if literal:
        return int(literal.group(1))
    part = re.fullmatch(r"\\?(\S+?)\s*\[(\d+)(?::(\d+))?\]", expression)
    if part:
        if part.group(3) is None:
            return 1
        return abs(int(part.group(2)) - int(part.group(3))) + 1
    return declared_width(module, expression.lstrip("\\"))


# OUTPUTS TO WIRES
# The port leaves the module header, and its declaration becomes a wire
# unless the netlist already declares the wire.
def outputs_to_wires(module, top, ports):
    for port in ports:
        header = re.search(r"module\s+" + re.escape(top) + r"\s*\(", module)
        header_end = closing_paren(module, header.end() - 1)
        names = module[header.end():header_end].split(",")
        kept = [name for name in names if name.strip().lstrip("\\") != port]
        if len(kept) != len(names) - 1:
            fail(f"{port} is not in the port list of {top}")
        new_names = ",".join(kept)
        module = module[:header.end()] + new_names + module[header_end:]

        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        if not declaration.search(module):
            fail(f"{port} is not an output of {top}")
        if re.search(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;", module, re.M):
            module = declaration.sub("", module, count=1)
        else:
            module = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", module, count=1)
    return module


# TIED PINS
def tie_pins(module, cell, pin):
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\?\S+)\s*\(", re.M)
    tied = []
    position = 0
    while True:
        match = instance.search(module, position)
        if not match:
            break
        body_end = closing_paren(module, match.end() - 1)
        body = module[match.end():body_end]
        connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
        if not connection:
            fail(f"{match.group(1)} has no pin {pin}")
        open_at = match.end() + connection.end() - 1
        close_at = closing_paren(module, open_at)
        width = expression_width(module, module[open_at + 1:close_at])
        module = module[:open_at + 1] + f"{width}'b" + "0" * width + module[close_at:]
        tied.append(match.group(1))
        position = match.end()
    if not tied:
        fail(f"no instance of {cell}")
    return module, tied


# DROPPED REGISTERS
# Registers that the reference lacks, such as spare flops, leave the copy,
# and their outputs become constant 0. That holds only for a register whose
# D is tied low and whose output reaches scan inputs alone, once reset or a
# capture has cleared it, so any other fails.
def drop_registers(module, prefix):
    instance = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(" + re.escape(prefix) + r"\S*)\s*\(", re.M)
    found = []
    for match in instance.finditer(module):
        body = module[match.end():closing_paren(module, match.end() - 1)]
        pins = dict(re.findall(r"\.\s*(\w+)\s*\(\s*(\\?[^()\s]+)\s*\)", body))
        if "Q" not in pins or "D" not in pins:
            fail(f"{match.group(2)} has no connected D or Q")
        found.append((match, pins["D"], pins["Q"]))
    if not found:
        fail(f"no register named {prefix}*")

    pins_of = {}
    uses = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", module, re.M | re.S):
        pins_of[name] = (cell, dict(re.findall(r"\.\s*(\w+)\s*\(\s*(\\?[^()\s]+)\s*\)", body)))
        for pin, net in pins_of[name][1].items():
            uses.setdefault(net, []).append((cell, name, pin))

    # Buffers and delay cells on a scan link, as hold repair puts there,
    # are followed to the scan inputs behind them.
    def scan_only(net, seen):
        for cell, name, pin in uses.get(net, []):
            if pin in ("Q", "X", "SCD"):
                continue
            if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell) and pin == "A" and name not in seen:
                seen.add(name)
                if not scan_only(pins_of[name][1].get("X", ""), seen):
                    return False
                continue
            return False
        return True

    for match, d, q in found:
        drivers = [cell for cell, _, pin in uses.get(d, []) if pin == "L_LO"]
        if drivers != ["sg13g2_tielo"]:
            fail(f"{match.group(2)}: D is not tied low")
        if not scan_only(q, set()):
            fail(f"{match.group(2)}: Q reaches more than scan inputs")

    for match, d, q in reversed(found):
        end = module.index(";", closing_paren(module, match.end() - 1)) + 1
        module = module[:match.start()] + module[end:]
    closing = module.rindex("endmodule")
    module = module[:closing] + "".join(f"  assign {q} = 1'b0;\n" for _, _, q in found) + module[closing:]
    return module, [match.group(2) for match, _, _ in found]


# FAULT
# The chosen gate turns from a NAND into a NOR, so its output differs
# whenever exactly one input is high.
def insert_fault(module, index):
    gates = list(re.finditer(r"^(\s*)sg13g2_nand2_1(\s+)(\\?\S+)(\s*\()", module, re.M))
    if index >= len(gates):
        fail(f"fewer than {index + 1} NAND gates")
    gate = gates[index]
    module = module[:gate.start()] + f"{gate.group(1)}sg13g2_nor2_1{gate.group(2)}{gate.group(3)}{gate.group(4)}" \
        + module[gate.end():]
    return module, gate.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output-to-wire", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="CELL/PIN")
    parser.add_argument("--drop-registers", metavar="PREFIX", help="remove registers named PREFIX*, outputs held at 0")
    parser.add_argument("--fault", type=int, metavar="N", help="turn the N-th NAND gate into a NOR")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start, end = module_span(text, args.top)
    module = text[start:end]

    module = outputs_to_wires(module, args.top, args.output_to_wire)
    for item in args.tie:
        cell, _, pin = item.partition("/")
        module, tied = tie_pins(module, cell, pin)
        print(f"tied {cell}/{pin} to 0 on {len(tied)} instances")
    if args.drop_registers:
        module, dropped = drop_registers(module, args.drop_registers)
        print(f"dropped {len(dropped)} registers named {args.drop_registers}*, outputs held at 0")
    if args.fault is not None:
        module, gate = insert_fault(module, args.fault)
        print(f"fault: {gate} is a NOR in place of a NAND")

    with open(args.output, "w") as handle:
        handle.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    main()
