import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Read the block's views back and compare them with each other.")
parser.add_argument("--views", required=True, help="folder of the views")
parser.add_argument("--block", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--lib-corners", nargs="+", required=True)
parser.add_argument("--spef-corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--wrapper", required=True, help="Verilog wrapper of the block's Liberty cell to write")
parser.add_argument("--supply-layer", required=True, help="layer of the supply straps that the level above lands on")
parser.add_argument("--strap-gap-um", type=float, required=True,
                    help="widest gap between full-height supply straps on that layer")
args = parser.parse_args()

failures = 0


def report(status, rule, text):
    global failures
    print(f"{status:<4} {rule:<16} {text}")
    if status == "FAIL":
        failures += 1


views = Path(args.views)
block = args.block
files = {
    "gds": views / f"{block}.gds",
    "lef": views / f"{block}.lef",
    "netlist": views / f"{block}.v",
}
for corner in args.lib_corners:
    files[f"lib {corner}"] = views / f"{block}_{corner}.lib"
for corner in args.spef_corners:
    files[f"spef {corner}"] = views / f"{block}_{corner}.spef"
for mode in args.modes:
    files[f"sdc {mode}"] = views / f"{block}_{mode}.sdc"

# FILES
missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
if missing:
    report("FAIL", "files", f"missing or empty: {' '.join(missing)}")
else:
    report("PASS", "files", f"{len(files)} views in {views}")


def read_text(key):
    path = files[key]
    return path.read_text() if path.is_file() else ""


# NETLIST PORTS
# Bit names of the block's ports, from the declarations of the netlist's
# top module, which stand ahead of its first wire.
netlist = read_text("netlist")
module = re.search(rf"^module {block}\b(.*?)^endmodule", netlist, re.S | re.M)
declarations = []
ports = {}
if module:
    for direction, width, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", module.group(1), re.M):
        declarations.append((direction, width, name))
        bits = [name] if not width else [f"{name}[{bit}]" for bit in range(int(width) + 1)]
        for bit in bits:
            ports[bit] = direction
partition_count = len(re.findall(rf"^\s*{args.partition}\s+\S+\s*\(", module.group(1), re.M)) if module else 0
if not ports:
    report("FAIL", "netlist", f"no module {block} with ports in {files['netlist']}")
else:
    report("PASS", "netlist", f"module {block}, {len(ports)} port bits, {partition_count} instances of {args.partition}")


# LEF
# Rectangles of a section by layer, in um.
def layer_rects(text):
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer is not None:
            found.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return found


def lef_macro(text, name):
    found = re.search(rf"^MACRO {name}\b(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    pins = {}
    rects = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        rects[pin] = layer_rects(pin_body)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": len(re.findall(r"^\s*(?:RECT|POLYGON)\b", pin_body, re.M)),
                     "layers": set(re.findall(r"^\s*LAYER\s+(\w+)\s*;", pin_body, re.M)),
                     "gate": set(re.findall(r"^\s*ANTENNAGATEAREA\s+[\d.]+\s+LAYER\s+(\w+)", pin_body, re.M)),
                     "diffusion": bool(re.search(r"^\s*ANTENNADIFFAREA\s+[\d.]+", pin_body, re.M))}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "rects": rects,
        "obstruction_rects": layer_rects(obstruction.group(1)) if obstruction else {},
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": len(re.findall(r"^\s*OBS\b", body, re.M)),
    }


lef = lef_macro(read_text("lef"), block)
if lef is None or lef["size"] is None:
    report("FAIL", "lef", f"no MACRO {block} with a SIZE in {files['lef']}")
else:
    supplies = {pin: info for pin, info in lef["pins"].items() if info["use"] in ("POWER", "GROUND")}
    power = [pin for pin, info in supplies.items() if info["use"] == "POWER" and info["shapes"]]
    ground = [pin for pin, info in supplies.items() if info["use"] == "GROUND" and info["shapes"]]
    if not power or not ground:
        report("FAIL", "lef supplies", f"power pins {power or 'none'}, ground pins {ground or 'none'}, each with shapes")
    else:
        report("PASS", "lef supplies", f"power {' '.join(power)}, ground {' '.join(ground)}")
    signals = {pin for pin in lef["pins"] if pin not in supplies}
    absent = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    shapeless = sorted(pin for pin in signals if not lef["pins"][pin]["shapes"])
    if absent or extra or shapeless or not ports:
        report("FAIL", "lef pins", f"{len(absent)} ports without a pin ({' '.join(absent[:5])}), {len(extra)} pins "
               f"without a port ({' '.join(extra[:5])}), {len(shapeless)} pins without shapes ({' '.join(shapeless[:5])})")
    else:
        report("PASS", "lef pins", f"{len(signals)} signal pins, one for each port bit of the netlist")
    # Every input pin shows the gate area behind it at its own layer, so
    # that the chip's antenna check counts its wires on the lower layers,
    # and every output the diffusion area that drives it.
    # An input that no cell reads has no gate behind it: the netlist shows
    # it on no instance pin.
    body = module.group(1) if module else ""
    connected = set(re.findall(r"\.\w+\s*\(\s*([\w]+(?:\[\d+\])?)\s*\)", body))
    unread = sorted(pin for pin in signals if ports.get(pin) == "input" and pin not in connected)
    inputs = sorted(pin for pin in signals if ports.get(pin) == "input" and pin in connected
                    and not (lef["pins"][pin]["layers"] & lef["pins"][pin]["gate"]))
    outputs = sorted(pin for pin in signals if ports.get(pin) == "output" and not lef["pins"][pin]["diffusion"])
    if inputs or outputs or not signals:
        report("FAIL", "lef antenna", f"{len(inputs)} input pins without ANTENNAGATEAREA at their own layer ({' '.join(inputs[:5])}), "
               f"{len(outputs)} output pins without ANTENNADIFFAREA ({' '.join(outputs[:5])})")
    else:
        report("PASS", "lef antenna", f"gate area at the pin's layer on every input pin that a cell reads, diffusion area on every output pin"
               f"{'; unread inputs: ' + ' '.join(unread) if unread else ''}")
    if lef["obstructions"] == 0:
        report("FAIL", "lef obstructions", "no OBS section")
    else:
        report("PASS", "lef obstructions", "OBS section present")

# SUPPLY PINS
# On the supply layer, a macro offers full-height straps of
# both supplies across its whole width, free of its own obstructions, so
# that the level above can land on them anywhere.
def check_supply_pins(macro, rule):
    if macro is None or macro["size"] is None:
        report("FAIL", rule, "no macro with a SIZE to check")
        return
    width, height = macro["size"]
    supplies = [pin for pin, info in macro["pins"].items() if info["use"] in ("POWER", "GROUND")]
    layer = args.supply_layer
    if not supplies:
        report("FAIL", rule, "no supply pins")
        return
    tolerance = 0.01
    # A strap may be drawn in pieces that abut along its length.
    straps = {}
    for pin in supplies:
        pieces = {}
        for x1, y1, x2, y2 in macro["rects"].get(pin, {}).get(layer, []):
            pieces.setdefault((x1, x2), []).append((y1, y2))
        straps[pin] = []
        for span, lengths in sorted(pieces.items()):
            reach = 0.0
            for y1, y2 in sorted(lengths):
                if y1 <= reach + tolerance:
                    reach = max(reach, y2)
            if reach >= height - tolerance:
                straps[pin].append(span)
    faults = []
    for pin in supplies:
        if not straps[pin]:
            faults.append(f"{pin} has no full-height strap on {layer}")
    edges = sorted(span for spans in straps.values() for span in spans)
    gaps = []
    position = 0.0
    for x1, x2 in edges + [(width, width)]:
        gaps.append(x1 - position)
        position = max(position, x2)
    if edges and max(gaps) > args.strap_gap_um:
        faults.append(f"{max(gaps):.1f} um without a full-height strap, over the {args.strap_gap_um} um allowed")
    covered = 0
    for pin in supplies:
        for x1, y1, x2, y2 in macro["rects"].get(pin, {}).get(layer, []):
            for ox1, oy1, ox2, oy2 in macro["obstruction_rects"].get(layer, []):
                if ox1 < x2 and x1 < ox2 and oy1 < y2 and y1 < oy2:
                    covered += 1
                    break
    if covered:
        faults.append(f"{covered} supply pin shapes on {layer} under obstructions")
    if faults:
        report("FAIL", rule, "; ".join(faults))
    else:
        count = sum(len(spans) for spans in straps.values())
        report("PASS", rule, f"{count} full-height straps of {' '.join(sorted(supplies))} on {layer}, "
               f"gaps up to {max(gaps):.1f} um, none under obstructions")


check_supply_pins(lef, "lef supply pins")
partition_macro = lef_macro(Path(args.partition_lef).read_text(), args.partition) if Path(args.partition_lef).is_file() else None
check_supply_pins(partition_macro, "partition supply")

# GDS
# The top cell's box, which the outline layer spans, must be the LEF's box,
# and every instance of the partition must be there, drawn in full.
layout = db.Layout()
try:
    layout.read(str(files["gds"]))
except Exception as error:
    layout = None
    report("FAIL", "gds", f"{files['gds']} does not read: {error}")
if layout is not None:
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(block)
    if tops != [block] or top is None:
        report("FAIL", "gds", f"top cells {tops}, not {block} alone")
    else:
        box = top.dbbox()
        report("PASS", "gds", f"top cell {block}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        if lef is not None and lef["size"] is not None:
            x0, y0 = (-lef["origin"][0], -lef["origin"][1])
            lef_box = (x0, y0, x0 + lef["size"][0], y0 + lef["size"][1])
            gds_box = (box.left, box.bottom, box.right, box.top)
            error = max(abs(a - b) for a, b in zip(lef_box, gds_box))
            text = f"LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, GDS {box.width():.3f} x {box.height():.3f} um"
            report("FAIL" if error > 2 * layout.dbu else "PASS", "size", text)

        partition = layout.cell(args.partition)
        placed = [inst for inst in top.each_inst() if inst.cell.name == args.partition]
        if partition is None:
            report("FAIL", "partition", f"no cell {args.partition} in the GDS")
        else:
            masters = {layout.cell(index).name for index in partition.each_child_cell()}
            shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
            cells = [name for name in masters if name.startswith("sg13g2_")]
            memories = [name for name in masters if name.startswith("RM_IHPSG13")]
            partition_lef = lef_macro(Path(args.partition_lef).read_text(), args.partition)
            wanted = partition_lef["size"] if partition_lef else None
            pbox = partition.dbbox()
            faults = []
            if len(placed) != partition_count or not placed:
                faults.append(f"{len(placed)} placements for {partition_count} instances in the netlist")
            if not cells or not memories or shapes == 0:
                faults.append(f"{len(cells)} kinds of standard cell, {len(memories)} of SRAM, {shapes} own shapes")
            if wanted is None or max(abs(pbox.width() - wanted[0]), abs(pbox.height() - wanted[1])) > 2 * layout.dbu:
                faults.append(f"box {pbox.width():.3f} x {pbox.height():.3f} um against its LEF's {wanted}")
            if faults:
                report("FAIL", "partition", "; ".join(faults))
            else:
                report("PASS", "partition", f"{len(placed)} placements of {args.partition}, {len(cells)} kinds of "
                       f"standard cell and {len(memories)} of SRAM inside, box as its LEF")

# LIBERTY
# Each corner's cell must have a pin for every port bit and the supplies.
for corner in args.lib_corners:
    text = read_text(f"lib {corner}")
    cell = re.search(rf'^\s*cell\s*\(\s*"?{block}"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text[cell.end():], re.M)) if cell else set()
    supplies = re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if not cell or pins != set(ports) or not ports:
        report("FAIL", f"lib {corner}", f"cell {block} {'found' if cell else 'missing'}, {len(pins)} pins for "
               f"{len(ports)} port bits, differing {' '.join(sorted(pins ^ set(ports))[:5])}")
    else:
        report("PASS", f"lib {corner}", f"cell {block}, {len(pins)} pins as the netlist, supplies {' '.join(supplies)}")

# SDC
# Each mode's file must stand alone: no sourced file and no path of this
# machine.
for mode in args.modes:
    text = read_text(f"sdc {mode}")
    sourced = re.findall(r"^\s*source\b.*$", text, re.M)
    paths = sorted(set(re.findall(r"(?<![\w.\]}/])/(?:[\w.-]+/)+[\w.-]*", text)))
    design = re.search(rf"^current_design {block}\s*$", text, re.M)
    clocks = re.findall(r"^create_clock\b", text, re.M)
    if sourced or paths or not design or not clocks:
        report("FAIL", f"sdc {mode}", f"{len(sourced)} source lines, paths {' '.join(paths[:3]) or 'none'}, "
               f"current_design {'set' if design else 'missing'}, {len(clocks)} clocks")
    else:
        report("PASS", f"sdc {mode}", f"{len(clocks)} clocks, no sourced file, no path")

# WRAPPER
# The Liberty cell is timed under a module that has the block's ports and
# holds it as one instance.
wrapper = Path(args.wrapper)
wrapper.parent.mkdir(parents=True, exist_ok=True)
lines = [f"module {block}_model ({', '.join(name for _, _, name in declarations)});"]
for direction, width, name in declarations:
    lines.append(f"  {direction} {f'[{width}:0] ' if width else ''}{name};")
lines.append(f"  {block} u_{block} ({', '.join(f'.{name}({name})' for _, _, name in declarations)});")
lines.append("endmodule")
wrapper.write_text("\n".join(lines) + "\n")

print(f"view files of {block}: {failures} failures")
sys.exit(1 if failures else 0)
