#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%$")


def read_account(path):
    units = {}
    order = []
    with open(path) as account:
        for line in account:
            line = line.rstrip("\n")
            if not line or line.startswith(("area account", "unit ", "---", "macro", "cells without", "multi-bit")):
                continue
            match = ROW.match(line)
            if not match:
                continue
            name = match.group(1).strip()
            units[name] = (int(match.group(2)), int(match.group(3)), float(match.group(5)))
            order.append(name)
    if "standard cells" not in units:
        sys.exit(f"area_compare: {path} has no standard cells line")
    return units, order


def main():
    parser = argparse.ArgumentParser(description="Two area accounts side by side, unit by unit, as a table in reStructuredText.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--min-area", type=float, default=5000.0, help="smaller units are summed as 'other units'")
    args = parser.parse_args()
    before, order = read_account(args.before)
    after, after_order = read_account(args.after)
    names = order + [name for name in after_order if name not in before]
    flow_rows = ("clock tree", "buffers and repair", "hold delay cells", "antenna diodes", "tie cells", "fill and tap")
    rows = []
    other = [[0, 0, 0.0], [0, 0, 0.0]]
    for name in names:
        if name in ("standard cells", "fill and tap"):
            continue
        old = before.get(name, (0, 0, 0.0))
        new = after.get(name, (0, 0, 0.0))
        if name not in flow_rows and max(old[2], new[2]) < args.min_area:
            for index, figures in enumerate((old, new)):
                other[index] = [other[index][0] + figures[0], other[index][1] + figures[1], other[index][2] + figures[2]]
            continue
        rows.append((name, old, new))
    rows.append(("other units", tuple(other[0]), tuple(other[1])))
    rows.append(("standard cells", before["standard cells"], after["standard cells"]))
    header = ("Unit", "Cells", "", "Registers", "", "Area (um2)", "", "Change")
    table = [header, ("", "before", "after", "before", "after", "before", "after", "")]
    for name, old, new in rows:
        change = f"{(new[2] - old[2]) / old[2] * 100:+.1f}%" if old[2] else "new"
        table.append((name, f"{old[0]:,}", f"{new[0]:,}", f"{old[1]:,}", f"{new[1]:,}",
                      f"{old[2]:,.0f}", f"{new[2]:,.0f}", change))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 1:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
