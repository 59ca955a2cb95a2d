#!/usr/bin/env python3
"""Writes the pin map of a finished layout, from its DEF, as reStructuredText."""

import argparse
import collections
import hashlib
import os
import re
import sys

EDGES = ("north", "south", "east", "west")
SUPPLY_USES = ("POWER", "GROUND")

# Shape of an orientation: (x, y) in the pin's frame to (x, y) in the die's
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def fail(message):
    sys.exit(f"pin_map: {message}")


# READING

def read_def(path):
    header = {}
    pins_text = []
    in_pins = False
    ended = False
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                stripped = line.strip()
                if in_pins:
                    if stripped.startswith("END PINS"):
                        ended = True
                        break
                    pins_text.append(line)
                elif stripped.startswith("PINS "):
                    in_pins = True
                    pins_text.append(line)
                elif stripped.startswith(("DESIGN ", "UNITS ", "DIEAREA ")):
                    header[stripped.split()[0]] = stripped
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not in_pins:
        raise DefError(f"{path} has no PINS section")
    if not ended:
        raise DefError(f"{path} ends inside its PINS section")
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            raise DefError(f"{path} has no {key} statement ahead of its pins")
    return header, "".join(pins_text)


def parse_header(header):
    design = header["DESIGN"].split()[1]
    units = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header["UNITS"])
    if not units:
        raise DefError(f"cannot read the units: {header['UNITS']}")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", header["DIEAREA"])
    xs = sorted({int(x) for x, _ in points})
    ys = sorted({int(y) for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise DefError(f"the die is not a rectangle: {header['DIEAREA']}")
    die = (xs[0], ys[0], xs[1], ys[1])
    return design, int(units.group(1)), die


def number(token, statement):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"expected a number, found '{token}' in: {statement[:120]}")


def read_points(tokens, index, statement):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"malformed point in: {statement[:120]}")
        x_token, y_token = tokens[index + 1], tokens[index + 2]
        # A '*' repeats the coordinate of the point before
        x = points[-1][0] if x_token == "*" and points else number(x_token, statement)
        y = points[-1][1] if y_token == "*" and points else number(y_token, statement)
        points.append((x, y))
        index += 4
    return points, index


def skip_shape_options(tokens, index):
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    return index


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"malformed pin statement: {statement[:120]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise DefError(f"statement of {pin['name']} ends in '+'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword in ("FIXED", "PLACED", "COVER"):
                points, index = read_points(tokens, index, statement)
                if len(points) != 1 or index >= len(tokens) or tokens[index] not in TRANSFORMS:
                    raise DefError(f"malformed placement of {pin['name']}")
                port["place"] = (points[0], tokens[index])
                index += 1
                continue
            layer = tokens[index]
            index = skip_shape_options(tokens, index + 1)
            points, index = read_points(tokens, index, statement)
            if keyword == "LAYER" and len(points) != 2:
                raise DefError(f"a LAYER shape of {pin['name']} has {len(points)} points")
            if keyword == "POLYGON" and len(points) < 3:
                raise DefError(f"a POLYGON of {pin['name']} has {len(points)} points")
            if keyword == "VIA" and len(points) != 1:
                raise DefError(f"a VIA of {pin['name']} has {len(points)} points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return pin


def parse_pins(text):
    statements = [part.strip() for part in text.split(";")]
    count_statement = statements[0].split()
    if len(count_statement) != 2 or count_statement[0] != "PINS":
        raise DefError(f"malformed PINS statement: {statements[0][:80]}")
    declared = number(count_statement[1], statements[0])
    pins = [parse_pin(statement) for statement in statements[1:] if statement]
    if len(pins) != declared:
        raise DefError(f"the PINS section declares {declared} pins and holds {len(pins)}")
    return pins


# GEOMETRY

def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        (origin_x, origin_y), orient = port["place"]
        transform = TRANSFORMS[orient]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [transform(x1, y1), transform(x2, y2)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise DefError(f"pin {pin['name']} has no shape")
    return shapes


def edges_touched(box, die):
    x1, y1, x2, y2 = box
    touched = []
    if y2 >= die[3]:
        touched.append("north")
    if y1 <= die[1]:
        touched.append("south")
    if x2 >= die[2]:
        touched.append("east")
    if x1 <= die[0]:
        touched.append("west")
    return touched


def bounding_box(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


# GROUPING

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    if bits == [None]:
        return ""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]"


def common_pitch(positions):
    steps = [round(b - a) for a, b in zip(positions, positions[1:]) if b != a]
    if not steps:
        return None
    return collections.Counter(steps).most_common(1)[0][0]


def layer_text(counts):
    if len(counts) == 1:
        return next(iter(counts))
    return ", ".join(f"{layer} ({count})" for layer, count in sorted(counts.items()))


def signal_rows(pins, die, units):
    groups = collections.defaultdict(list)
    sizes = collections.Counter()
    for pin in pins:
        shapes = placed_shapes(pin)
        box = bounding_box(shapes)
        touched = edges_touched(box, die)
        if not touched:
            corners = ", ".join(um(value, units) for value in box)
            raise DefError(f"pin {pin['name']} ({corners} um) is on no edge of the die")
        if len(touched) > 1:
            raise DefError(f"pin {pin['name']} touches the {' and '.join(touched)} edges")
        edge = touched[0]
        position = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        bus, bit = split_bit(pin["name"])
        layers = sorted({shape[0] for shape in shapes})
        for shape in shapes:
            sizes[(shape[3] - shape[1], shape[4] - shape[2])] += 1
        groups[(edge, bus, pin["direction"])].append((position, bit, "/".join(layers)))

    rows = collections.defaultdict(list)
    for (edge, bus, direction), members in groups.items():
        members.sort()
        positions = [position for position, _, _ in members]
        rows[edge].append({
            "port": bus + bit_ranges([bit for _, bit, _ in members]),
            "direction": direction.lower(),
            "count": len(members),
            "layers": collections.Counter(layer for _, _, layer in members),
            "start": positions[0],
            "end": positions[-1],
            "pitch": common_pitch(positions),
        })
    for edge in rows:
        rows[edge].sort(key=lambda row: (row["start"], row["port"]))
    return rows, sizes


def strap_runs(centres):
    pitch = common_pitch(centres)
    runs = [[centres[0]]]
    for centre in centres[1:]:
        if pitch is not None and centre - runs[-1][-1] > 2 * pitch:
            runs.append([])
        runs[-1].append(centre)
    # Lone straps, such as one in each channel, go into one row of their own
    merged = [run for run in runs if len(run) > 1]
    lone = [run[0] for run in runs if len(run) == 1]
    if lone:
        merged.append(lone)
    return merged


def supply_rows(pins, die):
    rows = []
    for pin in pins:
        shapes = set(placed_shapes(pin))
        # Pin marks at the die edge lie inside the straps; only the outer shapes are listed
        outer = [s for s in shapes if not any(o != s and o[0] == s[0] and o[1] <= s[1] and o[2] <= s[2]
                                              and o[3] >= s[3] and o[4] >= s[4] for o in shapes)]
        groups = collections.defaultdict(list)
        for layer, x1, y1, x2, y2 in outer:
            if y2 - y1 >= x2 - x1:
                groups[(layer, "vertical", y1, y2, x2 - x1)].append((x1 + x2) / 2)
            else:
                groups[(layer, "horizontal", x1, x2, y2 - y1)].append((y1 + y2) / 2)
        for (layer, run, low, high, width), centres in groups.items():
            for members in strap_runs(sorted(centres)):
                if run == "vertical":
                    box = (members[0] - width / 2, low, members[-1] + width / 2, high)
                else:
                    box = (low, members[0] - width / 2, high, members[-1] + width / 2)
                touched = [edge for edge in edges_touched(box, die)
                           if (run == "vertical") == (edge in ("north", "south"))]
                rows.append({
                    "net": pin["name"],
                    "layer": layer,
                    "run": run,
                    "centres": members,
                    "width": width,
                    "low": low,
                    "high": high,
                    "pitch": common_pitch(members) if len(members) > 2 else None,
                    "edges": touched,
                })
    rows.sort(key=lambda row: (row["net"], row["centres"][0], row["low"]))
    return rows


# WRITING

def um(value, units):
    return f"{value / units:,.2f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + (str(cell) if cell != "" else ""))
    return lines


def write_map(path, definition, design, units, die, signals, sizes, supplies, command):
    digest = hashlib.sha256()
    with open(definition, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

    width = die[2] - die[0]
    height = die[3] - die[1]
    signal_count = sum(row["count"] for rows in signals.values() for row in rows)
    size_text = " and ".join(f"{um(w, units)} x {um(h, units)} um" for (w, h), _ in sizes.most_common())

    lines = [
        "Pin map",
        "-------",
        "",
        f"This section is generated by ``{command}`` (``scripts/pin_map.py``) from",
        f"``{definition}``, the DEF of the finished layout of ``{design}``",
        f"(SHA-256 ``{digest.hexdigest()[:16]}``). Edits by hand are lost when it is",
        "generated again.",
        "",
        f"The die is {um(width, units)} x {um(height, units)} um, with the origin at its south-west",
        "corner. Positions are pin centres in um, x along the north and south",
        "edges and y along the east and west edges. The pitch is the most common",
        f"spacing between neighbouring pins of a row. The {signal_count:,} signal pins are",
        f"rectangles of {size_text}.",
        "",
    ]

    summary = []
    for edge in EDGES:
        rows = signals.get(edge, [])
        layers = collections.Counter()
        for row in rows:
            layers.update(row["layers"])
        summary.append([edge, sum(row["count"] for row in rows), layer_text(layers) if layers else "none"])
    lines += list_table(["Edge", "Signal pins", "Layers"], summary)
    lines.append("")

    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        rows = signals.get(edge, [])
        if not rows:
            lines += ["No signal pin is on this edge.", ""]
            continue
        table = []
        for row in rows:
            pitch = um(row["pitch"], units) if row["pitch"] is not None else ""
            table.append([f"``{row['port']}``", row["direction"], row["count"], layer_text(row["layers"]),
                          um(row["start"], units), um(row["end"], units), pitch])
        lines += list_table(["Port", "Direction", "Pins", "Layer", "From", "To", "Pitch"], table,
                            [30, 10, 6, 22, 10, 10, 8])
        lines.append("")

    lines += ["Supply pins", "~~~~~~~~~~~", ""]
    lines += [
        "The supply pins are straps, grouped below by net, layer and extent. A",
        "strap runs between the two coordinates of its extent, and the straps of",
        "a row stand at the centres given, one pitch apart where a pitch is given.",
        "",
    ]
    table = []
    for row in supplies:
        along = "y" if row["run"] == "vertical" else "x"
        across = "x" if row["run"] == "vertical" else "y"
        centres = row["centres"]
        if row["pitch"] is not None:
            where = f"{across} {um(centres[0], units)} to {um(centres[-1], units)}"
        else:
            where = f"{across} " + ", ".join(um(centre, units) for centre in centres)
        table.append([
            f"``{row['net']}``", row["layer"], len(centres), um(row["width"], units),
            f"{along} {um(row['low'], units)} to {um(row['high'], units)}",
            where,
            um(row["pitch"], units) if row["pitch"] is not None else "",
            ", ".join(row["edges"]) if row["edges"] else "none",
        ])
    lines += list_table(["Net", "Layer", "Straps", "Width", "Extent", "Centres", "Pitch", "Reaches the edge"],
                        table, [8, 11, 7, 7, 20, 20, 8, 14])
    lines.append("")

    temporary = path + ".tmp"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="DEF of the finished layout")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--command", default="make pin-map", help="command named in the file as its source")
    arguments = parser.parse_args()

    try:
        header, pins_text = read_def(arguments.definition)
        design, units, die = parse_header(header)
        pins = parse_pins(pins_text)
        supplies = [pin for pin in pins if pin["use"] in SUPPLY_USES]
        signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
        if not supplies:
            raise DefError(f"{arguments.definition} has no power or ground pin")
        signal_table, sizes = signal_rows(signals, die, units)
        supply_table = supply_rows(supplies, die)
    except DefError as error:
        fail(str(error))

    write_map(arguments.out, arguments.definition, design, units, die, signal_table, sizes, supply_table,
              arguments.command)
    print(f"pin map of {design}: {sum(len(rows) for rows in signal_table.values())} signal rows, "
          f"{len(supply_table)} supply rows, written to {arguments.out}")


if __name__ == "__main__":
    main()
