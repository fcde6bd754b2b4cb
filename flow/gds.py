import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH CELL PLACEHOLDERS
# Cells come in as empty cells under their LEF names, and the kit's GDS fills them below.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
# The reader takes LEF paths from the DEF's folder, and a macro that it does not find becomes an empty cell at the
# wrong offset with only a warning, so every path is made absolute and must exist.
missing = [path for path in args.lef if not os.path.isfile(path)]
if missing:
    sys.exit(f"LEF files not found: {' '.join(missing)}")
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
# The libraries bring every cell they hold. Those that the design does not place stand as extra top cells and go.
for gds in args.gds:
    layout.read(gds)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every placed cell must have drawn content now. A cell that is still empty would leave a hole in the GDS.
empty = sorted(
    name for name in placed
    if not name.startswith("VIA_") and layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
)
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit(f"expected one top cell {top.name}, found {' '.join(tops)}")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
print(f"{args.out}: top cell {top.name}, {len(placed)} cells placed, from {len(args.gds)} GDS files")
