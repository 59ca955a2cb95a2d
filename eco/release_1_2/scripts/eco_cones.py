#!/usr/bin/env python3
import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*(\);)?\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+);$")


def fail(message):
    print("Error: eco cones: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_pins(paths):
    """Direction of every pin of every cell, and the cells that are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions, blocks


def read_netlist(path):
    cells = {}
    inputs = set()
    current = None
    with open(path) as netlist:
        text = netlist.read()
    for statement in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        kind, body = statement
        match = re.match(r"\[(\d+):(\d+)\]\s*(.+)", body.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = range(min(high, low), max(high, low) + 1)
            for name in names.split(","):
                for bit in bits:
                    if kind == "input":
                        inputs.add("%s[%d]" % (plain(name), bit))
        else:
            for name in body.split(","):
                if kind == "input":
                    inputs.add(plain(name))
    for line in text.splitlines():
        if current is None:
            match = CELL_LINE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = {"master": match.group(1), "name": plain(match.group(2)), "pins": {}}
            continue
        match = PIN_LINE.match(line)
        if match:
            value = match.group(2).strip()
            if value.startswith("{"):
                bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                for index, net in enumerate(bits):
                    current["pins"]["%s[%d]" % (match.group(1), len(bits) - 1 - index)] = net
            elif value:
                current["pins"][match.group(1)] = plain(value)
            if match.group(3):
                cells[current["name"]] = current
                current = None
        elif line.strip() == ");":
            cells[current["name"]] = current
            current = None
        else:
            fail("cannot read line '%s'" % line.strip())
    return cells, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--endpoint", action="append", required=True,
                        help="REGISTER_REGEX:PIN, matched against the register's name without its $ suffix")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--buffers", default=r"sg13g2_buf_\d+", help="masters read through, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    cells, inputs = read_netlist(args.netlist)

    # DRIVERS
    driver = {}
    for cell in cells.values():
        master = cell["master"]
        if master not in directions:
            fail("no LEF for cell %s (%s)" % (cell["name"], master))
        for pin, net in cell["pins"].items():
            if pin not in directions[master]:
                fail("no pin %s on %s" % (pin, master))
            if directions[master][pin] == "output":
                if net in driver:
                    fail("net %s has two drivers" % net)
                driver[net] = (cell, pin)

    def is_sequential(master):
        return master in blocks or re.match(r"sg13g2_(s?df|dl|s?lgcp|RM_)", master) or master.startswith("RM_")

    # ENDPOINTS
    endpoints = []
    for text in args.endpoint:
        pattern, pin = text.rsplit(":", 1)
        found = 0
        for cell in cells.values():
            if not is_sequential(cell["master"]):
                continue
            register = cell["name"].split("$")[0]
            if re.fullmatch(pattern, register):
                if pin not in cell["pins"]:
                    fail("register %s has no pin %s" % (cell["name"], pin))
                endpoints.append((cell, pin))
                found += 1
        if not found:
            fail("endpoint pattern %s matches no register" % text)

    # BUFFERS
    # Synthesis buffers are not copied: a cone reads through them, and the
    # placed design gets its own buffering where the new nets need it.
    def through_buffers(net):
        while net in driver and re.fullmatch(args.buffers, driver[net][0]["master"]):
            cell = driver[net][0]
            inputs_of = [pin for pin in cell["pins"] if directions[cell["master"]][pin] == "input"]
            net = cell["pins"][inputs_of[0]]
        return net

    # CONES
    copied = {}
    sources = {}
    stack = [through_buffers(cell["pins"][pin]) for cell, pin in endpoints]
    while stack:
        net = stack.pop()
        if net in copied or net in sources:
            continue
        if net in driver:
            cell, pin = driver[net]
            if is_sequential(cell["master"]):
                kind = "macro" if cell["master"] in blocks or cell["master"].startswith("RM_") else "register"
                sources[net] = (kind, cell["name"], pin)
                continue
            copied[net] = cell
            for other_pin, other_net in cell["pins"].items():
                if directions[cell["master"]][other_pin] == "input":
                    stack.append(through_buffers(other_net))
        elif net in inputs:
            sources[net] = ("port", net, "")
        else:
            fail("net %s has no driver" % net)

    # TABLE
    new_net = {}
    for net in copied:
        new_net[net] = args.prefix + re.sub(r"[^\w]", "_", net).strip("_")
    gates = {cell["name"]: cell for cell in copied.values()}
    with open(args.out, "w") as table:
        for cell, pin in endpoints:
            table.write("register\t%s\t%s\n" % (cell["name"], cell["master"]))
        for net, (kind, name, pin) in sorted(sources.items()):
            table.write("source\t%s\t%s\t%s\t%s\n" % (net, kind, name, pin))
        for name, cell in sorted(gates.items()):
            table.write("cell\t%s%s\t%s\n" % (args.prefix, re.sub(r"[^\w]", "_", name).strip("_"), cell["master"]))
        for name, cell in sorted(gates.items()):
            for pin, net in sorted(cell["pins"].items()):
                if directions[cell["master"]][pin] == "input":
                    net = through_buffers(net)
                target = new_net.get(net, net)
                table.write("pin\t%s%s\t%s\t%s\n" % (args.prefix, re.sub(r"[^\w]", "_", name).strip("_"), pin, target))
        for cell, pin in endpoints:
            net = through_buffers(cell["pins"][pin])
            table.write("endpoint\t%s\t%s\t%s\n" % (cell["name"], pin, new_net.get(net, net)))
    print("eco cones: %d endpoints, %d gates, %d sources (%d registers, %d macro pins, %d ports)" % (
        len(endpoints), len(gates), len(sources),
        sum(1 for kind, _, _ in sources.values() if kind == "register"),
        sum(1 for kind, _, _ in sources.values() if kind == "macro"),
        sum(1 for kind, _, _ in sources.values() if kind == "port")))


if __name__ == "__main__":
    main()
