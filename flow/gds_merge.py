"""GDS of a routed level: its DEF streamed with the kit's layer map, and the cells' layouts merged in."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file's LEF paths count from its own folder, so they are given here in full, and each
# macro's cell is left empty for the layouts to fill.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

for path in args.gds:
    layout.read(path)

# Every cell under the top needs a layout, unless it may stay empty (a macro with no GDS in the kit).
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Only the top and what it places are written: the libraries' other cells stay out.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds: {args.out} written, {len(top.called_cells())} cells under {args.top}")
