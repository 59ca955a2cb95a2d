#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# SPARE GROUP
# Library cell, kind in the instance name, count.
GROUP = [
    ("sg13g2_sdfrbpq_1", "flop", 2),
    ("sg13g2_nand2_1", "nand2", 4),
    ("sg13g2_nor2_1", "nor2", 4),
    ("sg13g2_inv_1", "inv", 4),
    ("sg13g2_inv_4", "inv4", 2),
    ("sg13g2_buf_4", "buf4", 2),
    ("sg13g2_mux2_1", "mux2", 2),
    ("sg13g2_a21oi_1", "a21oi", 2),
    ("sg13g2_o21ai_1", "o21ai", 2),
    ("sg13g2_xor2_1", "xor2", 2),
    ("sg13g2_antennanp", "diode", 4),
]
TIE_CELL = "sg13g2_tielo"
TIE_KIND = "tie"
# A spare flip-flop has only D tied; its other pins join the clock, reset,
# scan enable and chain like any core flip-flop. Diode pins stay open.
TIED_PINS = {"sg13g2_sdfrbpq_1": {"D"}, "sg13g2_antennanp": set()}

REACH_UM = 300.0
UTIL_LIMIT = 0.63


# LIBERTY
def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("liberty: unbalanced braces")


def top_groups(body, kind):
    found = []
    depth = 0
    pattern = re.compile(r'\b%s\s*\(\s*"?([^")]+)"?\s*\)\s*\{' % kind)
    index = 0
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(body, index)
            if match:
                inner = braced(body, match.end() - 1)
                found.append((match.group(1), inner))
                index = match.end() + len(inner) + 1
                continue
        index += 1
    return found


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    fanout = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
    library = braced(text, text.index("{"))
    cells = {}
    for name, body in top_groups(library, "cell"):
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        pins = {}
        for pin, pin_body in top_groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            pins[pin] = direction.group(1) if direction else "internal"
        cells[name] = {
            "area": float(area.group(1)) if area else 0.0,
            "pins": pins,
            "flop": re.search(r"\bff\s*\(", body) is not None,
            "gate": "GCLK" in pins,
        }
    return cells, int(float(fanout.group(1))) if fanout else None


# LEF
def read_lef(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and pin and pin not in pins[macro]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


# DEF
class Layout:
    def __init__(self, path):
        self.cells = {}
        self.nets = defaultdict(list)
        self.rows = []
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE"):
                        self.dbu = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                        self.die = [n / self.dbu for n in numbers]
                    elif text.startswith("ROW "):
                        words = text.split()
                        self.rows.append((float(words[3]) / self.dbu, float(words[4]) / self.dbu,
                                          int(words[7]) * float(words[11]) / self.dbu))
                    elif re.match(r"(COMPONENTS|NETS) ", text):
                        section = text.split()[0]
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS" and text.startswith("- "):
                    words = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if place:
                        self.cells[words[1]] = (words[2], int(place.group(1)) / self.dbu,
                                                int(place.group(2)) / self.dbu, place.group(3))
                elif section == "NETS":
                    if text.startswith("- "):
                        net = text.split()[1]
                        text = text[len(net) + 3:]
                    if net is None:
                        continue
                    head = text.split(" + ")[0] if not text.startswith("+") else ""
                    self.nets[net].extend(re.findall(r"\( (\S+) (\S+) \)", head))
                    if text.startswith("+") or " + " in text or text.endswith(";"):
                        net = None
        self.pin_net = defaultdict(dict)
        for name, terms in self.nets.items():
            for inst, pin in terms:
                self.pin_net[inst][pin] = name


def center(layout, sizes, name):
    master, x, y, _ = layout.cells[name]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def macro_box(layout, sizes, name):
    master, x, y, orient = layout.cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height, orient)


# CORE FLIP-FLOPS
# Forward from the clock port through buffers, inverters, delay cells and
# clock gates.
def clocked_flops(layout, cells, port):
    flops = []
    seen = set()
    pending = [port]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets[net]:
            if inst == "PIN":
                continue
            cell = cells.get(layout.cells[inst][0])
            if cell is None or cell["pins"].get(pin) != "input":
                continue
            if cell["flop"]:
                flops.append(inst)
                continue
            outputs = [p for p, d in cell["pins"].items() if d == "output"]
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if cell["gate"] and pin == "CLK":
                output = "GCLK"
            elif len(inputs) == 1 and len(outputs) == 1:
                output = outputs[0]
            else:
                continue
            if output in layout.pin_net[inst]:
                pending.append(layout.pin_net[inst][output])
    return flops


# Repeater area from a root net to its sinks, and the sinks.
def tree(layout, cells, root):
    area = 0.0
    sinks = 0
    pending = [root]
    while pending:
        net = pending.pop()
        for inst, pin in layout.nets[net]:
            if inst == "PIN":
                continue
            cell = cells.get(layout.cells[inst][0])
            if cell is None or cell["pins"].get(pin) != "input":
                continue
            outputs = [p for p, d in cell["pins"].items() if d == "output"]
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if not cell["flop"] and not cell["gate"] and len(inputs) == 1 and len(outputs) == 1:
                area += cell["area"]
                if outputs[0] in layout.pin_net[inst]:
                    pending.append(layout.pin_net[inst][outputs[0]])
            else:
                sinks += 1
    return area, sinks


def root_net(layout, cells, net):
    while True:
        driver = None
        for inst, pin in layout.nets[net]:
            if inst != "PIN" and cells.get(layout.cells[inst][0], {"pins": {}})["pins"].get(pin) == "output":
                driver = inst
        if driver is None:
            return net, None
        cell = cells[layout.cells[driver][0]]
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        if cell["flop"] or cell["gate"] or len(inputs) != 1:
            return net, layout.cells[driver][0]
        net = layout.pin_net[driver][inputs[0]]


# The reset net is the root that reaches the most RESET_B pins of the flip-flops
# through repeaters and is no tie cell.
def reset_root(layout, cells, flops):
    counts = defaultdict(int)
    for flop in flops:
        net = layout.pin_net[flop].get("RESET_B")
        if net is None:
            continue
        root, driver = root_net(layout, cells, net)
        if driver and "tie" not in driver:
            counts[root] += 1
    return max(counts, key=counts.get)


# SRAM STACK
# A channel lies between two stacked macros whose pin edges face each
# other: pins on the south edge at N, on the north edge at FS.
def stack(layout, sizes, cells, x_limit):
    boxes = []
    for name, (master, x, y, orient) in layout.cells.items():
        if master not in cells and master in sizes and x < x_limit and master.startswith("RM_"):
            boxes.append(macro_box(layout, sizes, name))
    boxes.sort(key=lambda box: box[1])
    channels = []
    for lower, upper in zip(boxes, boxes[1:]):
        if lower[4] == "FS" and upper[4] == "N":
            channels.append(((lower[3] + upper[1]) / 2, max(lower[0], upper[0]), min(lower[2], upper[2]),
                             lower[3], upper[1]))
    return boxes, channels


def in_channel(x, y, channels):
    return any(c[1] <= x <= c[2] and c[3] <= y <= c[4] for c in channels)


def on_macro(x, y, boxes, halo):
    return any(b[0] - halo <= x <= b[2] + halo and b[1] - halo <= y <= b[3] + halo for b in boxes)


def partition_places(layout, boxes, channels, columns, rows, halo):
    x0, y0, x1, y1 = layout.die
    places = []
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * (x1 - x0) / columns
            y = y0 + (row + 0.5) * (y1 - y0) / rows
            note = ""
            if on_macro(x, y, boxes, halo):
                note = "moved from y = %.2f" % y
                y = min(channels, key=lambda c: abs(c[0] - y))[0]
            elif in_channel(x, y, channels):
                note = "in a channel"
            places.append((row, column, x, y, note))
    return places


def top_places(boxes, channels, partitions, region, columns, band_um, stall_offset, halo):
    south = min(b[1] for b in boxes) - halo
    xs = [(column + 0.5) * region / columns for column in range(columns)]
    ys = [(row + 0.5) * south / 2 for row in range(2)]
    places = []
    for row, y in enumerate(ys, start=1):
        for column, x in enumerate(xs):
            places.append((row, column, x, y, "south of the SRAMs"))
    # The channels hold only read registers: one group in the middle of each
    # over the SRAMs, and the columns east of them.
    stack_east = max(b[2] for b in boxes) + halo
    for row, y in enumerate([c[0] for c in channels], start=3):
        for column, x in enumerate(xs):
            if x > stack_east or column == 1:
                places.append((row, column, x, y, "channel row"))
    for index, (name, pin_x) in enumerate(partitions):
        places.append((0, columns + index, pin_x - stall_offset, band_um / 2, "south band, %s" % name))
    for place in places:
        if on_macro(place[2], place[3], boxes, halo):
            raise SystemExit("spare_plan: top place %s lies on an SRAM" % (place[:2],))
    return places


# REACH
def reach(layout, sizes, flops, places, limit):
    far = []
    worst = (0.0, None)
    for flop in flops:
        x, y = center(layout, sizes, flop)
        distance, place = min((abs(x - p[2]) + abs(y - p[3]), p) for p in places)
        worst = max(worst, (distance, flop))
        if distance > limit:
            far.append((distance, flop, x, y, place))
    return worst, sorted(far, reverse=True)


# Groups that can leave one at a time, each time the one whose loss raises
# the reach least, while the reach stays within the limit.
def removable(layout, sizes, flops, places, limit):
    points = [center(layout, sizes, flop) for flop in flops]
    kept = list(places)
    gone = []
    while len(kept) > 1:
        ranked = [sorted((abs(x - p[2]) + abs(y - p[3]), i) for i, p in enumerate(kept)) for x, y in points]
        best = None
        for index in range(len(kept)):
            worst = max(r[1][0] if r[0][1] == index else r[0][0] for r in ranked)
            if worst <= limit and (best is None or worst < best[0]):
                best = (worst, index)
        if best is None:
            break
        gone.append((kept.pop(best[1]), best[0]))
    return gone


def union(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    total = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            cx = (xa + xb) / 2
            cy = (ya + yb) / 2
            if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
                total += (xb - xa) * (yb - ya)
    return total


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Spare groups of both levels on finished layouts.")
    parser.add_argument("--liberty", default=os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--lef", nargs="+", help="cell, SRAM and partition LEFs",
                        default=[os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
                        + sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_*.lef")))
                        + ["build/dei_chan/views/dei_chan.lef"])
    parser.add_argument("--partition-def", default="build/dei_chan/final/dei_chan.def")
    parser.add_argument("--top-def", default="build/dei_top/final/dei_top.def")
    parser.add_argument("--partition", default="dei_chan")
    parser.add_argument("--top-region-um", type=float, default=1300.0)
    parser.add_argument("--south-band-um", type=float, default=40.0)
    parser.add_argument("--halo-um", type=float, default=10.0)
    parser.add_argument("--grid", type=int, nargs=2, default=[6, 6], help="partition columns and rows")
    parser.add_argument("--top-columns", type=int, default=5)
    parser.add_argument("--stall-offset-um", type=float, default=100.0)
    parser.add_argument("--units", nargs="*", default=["u_regs", "u_read_issue", "u_write_path"],
                        help="top units whose centroid and reach are reported")
    args = parser.parse_args()

    cells, fanout = read_liberty(args.liberty)
    sizes, lef_pins = read_lef(args.lef)

    # GROUP AREA AND TIES
    print("GROUP")
    tied = 0
    area = 0.0
    for cell_name, kind, count in GROUP:
        inputs = [p for p, d in cells[cell_name]["pins"].items() if d == "input"]
        if cell_name in TIED_PINS:
            inputs = [p for p in inputs if p in TIED_PINS[cell_name]]
        tied += count * len(inputs)
        area += count * cells[cell_name]["area"]
        print("%-18s %-6s %d  tied inputs %2d  area %8.4f" % (cell_name, kind, count, count * len(inputs),
                                                           count * cells[cell_name]["area"]))
    ties = -(-tied // fanout)
    area += ties * cells[TIE_CELL]["area"]
    print("%-18s %-6s %d  fanout limit %d for %d tied inputs  area %8.4f" % (
        TIE_CELL, TIE_KIND, ties, fanout, tied, ties * cells[TIE_CELL]["area"]))
    group_cells = sum(count for _, _, count in GROUP) + ties
    print("group: %d cells, %.2f um2" % (group_cells, area))

    # PLACES AND REACH
    flops_per_group = GROUP[0][2]
    summary = {}
    for level, path in ((args.partition, args.partition_def), ("top", args.top_def)):
        layout = Layout(path)
        limit = args.top_region_um if level == "top" else layout.die[2]
        boxes, channels = stack(layout, sizes, cells, limit)
        if level == "top":
            partitions = []
            for name, (master, x, y, orient) in sorted(layout.cells.items()):
                if master == args.partition:
                    partitions.append((name, x + lef_pins[master]["up_stall"][0]))
            places = top_places(boxes, channels, partitions, args.top_region_um,
                                args.top_columns, args.south_band_um, args.stall_offset_um, args.halo_um)
        else:
            places = partition_places(layout, boxes, channels, args.grid[0], args.grid[1], args.halo_um)

        flops = clocked_flops(layout, cells, "core_clk")
        worst, far = reach(layout, sizes, flops, places, REACH_UM)
        print()
        print("PLACES %s: %d groups, channels at y = %s" % (
            level, len(places), ", ".join("%.2f" % c[0] for c in channels)))
        for row, column, x, y, note in sorted(places):
            print("spare_%d_%d  x %8.2f  y %8.2f  %s" % (row, column, x, y, note))
        print("REACH %s: %d core flip-flops, largest %.1f um (%s), %d beyond %.0f um" % (
            level, len(flops), worst[0], worst[1], len(far), REACH_UM))
        for distance, flop, x, y, place in far:
            print("  %7.1f um  %s at (%.1f, %.1f), nearest spare_%d_%d" % (distance, flop, x, y, place[0], place[1]))

        read_registers = [f for f in flops if ".rdata[" in f.replace("\\", "")]
        print("  SRAM read registers: %d, largest %.1f um" % (
            len(read_registers), reach(layout, sizes, read_registers, places, REACH_UM)[0][0]))
        if level == "top":
            for place in places:
                if place[3] < args.south_band_um:
                    beside = [f for f in flops if center(layout, sizes, f)[0] > args.top_region_um
                              and min(places, key=lambda p: abs(center(layout, sizes, f)[0] - p[2])) is place]
                    print("  spare_%d_%d: %d core flip-flops in the band beside it" % (place[0], place[1], len(beside)))
            for unit in args.units:
                members = [n for n, c in layout.cells.items() if n.startswith(unit + ".") and c[0] in cells]
                if not members:
                    print("  %s: no cells" % unit)
                    continue
                points = [center(layout, sizes, n) for n in members]
                unit_flops = [f for f in flops if f.startswith(unit + ".")]
                unit_worst, _ = reach(layout, sizes, unit_flops, places, REACH_UM)
                print("  %s: %d cells, centroid (%.1f, %.1f), %d core flip-flops, largest %.1f um" % (
                    unit, len(members), sum(p[0] for p in points) / len(points),
                    sum(p[1] for p in points) / len(points), len(unit_flops), unit_worst[0]))
        else:
            for place, worst in removable(layout, sizes, flops, places, REACH_UM):
                print("  without spare_%d_%d as well: largest %.1f um" % (place[0], place[1], worst))

        # Leaves that the spare flip-flops add, at release 1.1's area per sink
        # of each tree.
        clock_area, clock_sinks = tree(layout, cells, "core_clk")
        reset_area, reset_sinks = tree(layout, cells, reset_root(layout, cells, flops))
        scan_area, scan_sinks = tree(layout, cells, "scan_en")
        per_flop = clock_area / clock_sinks + reset_area / reset_sinks + scan_area / scan_sinks
        print("trees per sink: clock %.3f, reset %.3f (%d sinks), scan enable %.3f um2" % (
            clock_area / clock_sinks, reset_area / reset_sinks, reset_sinks, scan_area / scan_sinks))
        spare_flops = flops_per_group * len(places)
        added = len(places) * area + spare_flops * per_flop
        summary[level] = (layout, boxes, len(places), spare_flops, added, per_flop)

    # SHARE
    print()
    print("SHARE")
    for level, (layout, boxes, groups, spare_flops, added, per_flop) in summary.items():
        # Footprints, as the utilization check counts them.
        cell_area = 0.0
        for name, (master, x, y, orient) in layout.cells.items():
            if master not in cells or master.startswith("sg13g2_fill") or "decap" in master:
                continue
            cell_area += sizes[master][0] * sizes[master][1]
        print("%s: %d groups, %.1f um2 of spare cells, %.1f um2 with %d leaves' sinks at %.2f um2 each;"
              " %.1f um2 of cells, share %.2f%%" % (
                  level, groups, groups * area, added, spare_flops, per_flop, cell_area,
                  100 * groups * area / cell_area))
        if level == args.partition:
            x0 = min(r[0] for r in layout.rows)
            y0 = min(r[1] for r in layout.rows)
            x1 = max(r[0] + r[2] for r in layout.rows)
            y1 = max(r[1] for r in layout.rows) + sizes[TIE_CELL][1]
            halo = args.halo_um
            macro_area = union([(max(b[0] - halo, x0), max(b[1] - halo, y0), min(b[2] + halo, x1),
                                 min(b[3] + halo, y1)) for b in boxes])
            free = (x1 - x0) * (y1 - y0) - macro_area
            before = cell_area / free
            after = (cell_area + added) / free
            print("%s utilization: %.2f%% before, %.2f%% with the spares (%.0f um2 free core),"
                  " %.2f points below %.0f%%, room for %.1f more groups" % (
                      level, 100 * before, 100 * after, free, 100 * (UTIL_LIMIT - after), 100 * UTIL_LIMIT,
                      (UTIL_LIMIT - after) * free / (area + flops_per_group * per_flop)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
