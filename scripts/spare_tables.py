#!/usr/bin/env python3

import argparse
import re
import sys

LEVELS = ("dei_chan", "dei_top")
PARTITION = "dei_chan"
FLOPS_PER_GROUP = 2


def fail(message):
    sys.exit(f"spare_tables: {message}")


def read_lines(path):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# SPARE REPORT

def read_spare_report(path):
    lines = read_lines(path)
    if not any(line.startswith("PASS spare report") for line in lines):
        fail(f"{path} does not end in a passing verdict")

    groups = {}
    flops = {}
    group_line = re.compile(r"^(spare_\d+_\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\d+x\d+\s")
    flop_line = re.compile(r"^(spare_\d+_\d+)_sdfrbpq_1_(\d+)\s+\S+\s+core\s.*\s(\d+)\s+(\d+)\s+low\s*$")
    for line in lines:
        match = flop_line.match(line)
        if match:
            group, index, chain, position = match.groups()
            flops[(group, int(index))] = (int(chain), int(position))
            continue
        match = group_line.match(line)
        if match:
            groups[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    if not groups:
        fail(f"{path} lists no spare group")
    for group in groups:
        for index in range(FLOPS_PER_GROUP):
            if (group, index) not in flops:
                fail(f"{path} gives no chain for {group}_sdfrbpq_1_{index}")
    return groups, flops


# CHAIN LIST OF THE STITCH

def read_chains(path):
    chains = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "chain":
            chains[int(fields[1])] = {"clock": fields[2], "front": None, "flops": {}}
        elif fields[0] == "partition":
            chains[int(fields[1])]["front"] = (int(fields[2]), fields[3], int(fields[4]))
        elif fields[0] == "flop":
            chains[int(fields[1])]["flops"][int(fields[2])] = fields[3].replace("\\", "")
        else:
            fail(f"{path} line {number}: unknown record {fields[0]!r}")
    return chains


def front_length(chain, partition_chains):
    if chain["front"] is None:
        return 0
    position, instance, partition_chain = chain["front"]
    if position != 1:
        fail(f"partition {instance} stands at position {position}, not in front of its chain")
    return len(partition_chains[partition_chain]["flops"])


# TABLES

def number(value):
    return f"{value:,}"


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def group_order(name):
    return tuple(int(part) for part in name.split("_")[1:])


def level_table(level, build, partition_chains):
    groups, flops = read_spare_report(f"{build}/{level}/reports/spare_report.txt")
    chains = read_chains(f"{build}/{level}/4_1_stitch_chains.tsv")

    rows = []
    for group in sorted(groups, key=group_order):
        x, y = groups[group]
        chain_numbers = set()
        positions = []
        for index in range(FLOPS_PER_GROUP):
            chain_number, position = flops[(group, index)]
            name = f"{group}_sdfrbpq_1_{index}"
            chain = chains.get(chain_number)
            if chain is None or chain["flops"].get(position) != name:
                fail(f"{level}: the chain list does not hold {name} at chain {chain_number} position {position}")
            # The partition's chain counts as one element of the top's list.
            offset = front_length(chain, partition_chains) - (1 if chain["front"] else 0)
            chain_numbers.add(chain_number)
            positions.append(number(offset + position))
        if len(chain_numbers) != 1:
            fail(f"{level}: the flip-flops of {group} are on chains {sorted(chain_numbers)}")
        rows.append([f"``{group}``", f"{x:,.1f}", f"{y:,.1f}", str(chain_numbers.pop())] + positions)

    header = ["Group", "x (um)", "y (um)", "Chain"] + [f"Flop {index}" for index in range(FLOPS_PER_GROUP)]
    return simple_table(header, rows), chains


def main():
    parser = argparse.ArgumentParser(
        description="Print the spare groups of both levels, with the scan position of each spare flip-flop, as reStructuredText tables.")
    parser.add_argument("--build", default="build", help="build folder with the finished levels (default: build)")
    args = parser.parse_args()

    partition_chains = read_chains(f"{args.build}/{PARTITION}/4_1_stitch_chains.tsv")
    for level in LEVELS:
        table, _ = level_table(level, args.build, partition_chains)
        print(f"{level}\n\n{table}\n")


if __name__ == "__main__":
    main()
