"""GDS of the routed top: its DEF streamed with the kit's layer map, the hardened blocks' GDS and the cells' layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEF")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--blocks", nargs="+", default=[], help="layouts of the hardened blocks, one top cell each")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths in full, since the reader takes relative ones from the DEF's folder
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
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

# A block's GDS holds the kit's cells again. Its own top cell replaces the empty one that the DEF made,
# and the cells that are already loaded are kept, so that no cell gets its shapes twice.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.blocks:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    empty = layout.cell(name)
    if empty is not None:
        empty.name = name + "_abstract"
    layout.read(path, skip)
    loaded = layout.cell(name)
    if loaded is None or loaded.is_empty():
        sys.exit(f"gds: {path} gave no layout for {name}")
    if empty is not None:
        for parent in list(empty.each_parent_cell()):
            for instance in layout.cell(parent).each_inst():
                if instance.cell_index == empty.cell_index():
                    instance.cell_index = loaded.cell_index()
        empty.delete()
    print(f"gds: {name} from {path}")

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

# Only the top and what it places are written.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds: {args.out} written, {len(top.called_cells())} cells under {args.top}")
