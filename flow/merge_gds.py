import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ITS LEF VIEWS
# The LEF files are named one by one, so nothing depends on the folder
# that the DEF stands in.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

placed = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA"):
        placed.add(name)

# CELL LAYOUTS
# Each cell drawn from its LEF is replaced by the cell of the same name in
# the GDS files.
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

missing = sorted(placed - drawn)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cell(s): {' '.join(missing[:10])}", file=sys.stderr)
    sys.exit(1)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    print(f"merge_gds: {len(empty)} empty cell(s): {' '.join(sorted(empty)[:10])}", file=sys.stderr)
    sys.exit(1)

# The routing must have come with its vias (Via1 to Via4 and TopVia1 are
# layers 19, 29, 49, 66 and 125 of the kit's map).
via_layers = {19, 29, 49, 66, 125}
via_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in via_layers and info.datatype == 0:
        for cell in layout.each_cell():
            if cell.name.startswith("VIA") or cell.cell_index() == top.cell_index():
                via_shapes += cell.shapes(layer_index).size()
if via_shapes == 0:
    print("merge_gds: the routing has no vias", file=sys.stderr)
    sys.exit(1)

# Cells that nothing places are dropped.
top_name = top.name
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

layout.write(args.out)
print(f"merge_gds: {args.out}: {len(placed)} cell kinds placed, top cell {top_name}")
