#!/usr/bin/env python3
"""Wire capacitance on each input port's net, from extracted parasitics."""

import argparse
import fnmatch
import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


class SpefError(Exception):
    pass


def read_input_nets(path):
    """Returns {port: total capacitance in pF} for every net that an input port drives."""
    scale = None
    names = {}
    inputs = set()
    section = None
    nets = {}
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", line)
                if not match or match.group(2).upper() not in UNITS:
                    raise SpefError(f"line {number}: unknown capacitance unit '{line}'")
                scale = float(match.group(1)) * UNITS[match.group(2).upper()]
                continue
            if line in ("*NAME_MAP", "*PORTS"):
                section = line
                continue
            if line.startswith("*D_NET"):
                section = "*D_NET"
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError(f"line {number}: bad net header '{line}'")
                net = (fields[1], float(fields[2]))
                continue
            if section == "*NAME_MAP" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name
            elif section == "*PORTS" and not line.startswith("*"):
                fields = line.split()
                if len(fields) >= 2 and fields[1] == "I":
                    inputs.add(fields[0])
            elif section == "*PORTS" and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) >= 2 and fields[1] == "I":
                    inputs.add(names.get(fields[0], fields[0]))
            elif section == "*D_NET" and line.startswith("*P "):
                fields = line.split()
                port = names.get(fields[1], fields[1])
                if len(fields) >= 3 and fields[2] == "I" and port in inputs:
                    nets[port] = net[1]
    if scale is None:
        raise SpefError("no *C_UNIT line")
    if not inputs:
        raise SpefError("no input ports in the *PORTS section")
    missing = sorted(inputs - set(nets))
    return {port: cap * scale for port, cap in nets.items()}, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--limit-pf", type=float, required=True)
    parser.add_argument("--skip", action="append", default=[], help="port pattern left out; repeat for more")
    parser.add_argument("--show", type=int, default=10, help="largest inputs listed")
    args = parser.parse_args()

    try:
        nets, missing = read_input_nets(args.spef)
    except (OSError, SpefError, ValueError) as error:
        print(f"Error: input wire: {args.spef}: {error}")
        return 2
    checked = {port: cap for port, cap in nets.items()
               if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip)}
    if not checked:
        print(f"Error: input wire: no input net left to check in {args.spef}")
        return 2

    ranked = sorted(checked.items(), key=lambda item: -item[1])
    print(f"input wire of {args.spef}")
    print(f"{'port':40s} {'wire_pf':>9s}")
    for port, cap in ranked[:args.show]:
        print(f"{port:40s} {cap:9.4f}")
    print(f"inputs without a net in the file (unconnected): {len(missing)}")

    over = [port for port, cap in ranked if cap > args.limit_pf]
    worst_port, worst = ranked[0]
    summary = f"{len(checked)} inputs, largest {worst:.4f} pF ({worst_port}), limit {args.limit_pf} pF"
    if over:
        print(f"FAIL input wire: {len(over)} over the limit, {summary}")
        return 1
    print(f"PASS input wire: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
