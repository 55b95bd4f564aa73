"""Layout picture of a level with spare cells: its DEF drawn by KLayout, each spare group framed and named."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEF")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_inst_names = True
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
layout = view.cellview(0).layout()
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# Spare instances by group, from their names (spare_gNN_KIND)
groups = {}
for instance in top.each_inst():
    names = list(instance.properties().values())
    match = re.match(r"spare_(g\d+)_", str(names[0])) if names else None
    if match:
        groups[match.group(1)] = groups.get(match.group(1), db.Box()) + db.Box(instance.trans.disp, instance.trans.disp)
if not groups:
    sys.exit(f"{args.def_file} holds no spare cells")

# Frames and names on a layer of their own, drawn last
frame_layer = layout.layer(db.LayerInfo(1000, 0, "spare_groups"))
margin = int(3.0 / layout.dbu)
for group, box in sorted(groups.items()):
    frame = box.enlarged(margin, margin)
    top.shapes(frame_layer).insert(db.Path([frame.p1, db.Point(frame.right, frame.bottom), frame.p2,
                                            db.Point(frame.left, frame.top), frame.p1], int(1.2 / layout.dbu)))
    top.shapes(frame_layer).insert(db.Text(group, db.Trans(db.Point(frame.left, frame.top + int(1.0 / layout.dbu)))))
# The die, the slices' blockages and the lower routing layers in quiet colours, the frames on top
def show(source, name, colour, pattern, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.clear_layers()
show("235/0@1", "die", 0x808080, 1)
for source, name, colour in [("20/0@1", "M2", 0x3a5f8f), ("30/0@1", "M3", 0x3f7f5f), ("40/0@1", "M4", 0x8f7a3a), ("50/0@1", "M5", 0x7f4f7f)]:
    show(source, name, colour, 0)
show("1000/0@1", "spare groups", 0xFF20FF, 0, 3)

view.set_config("background-color", "#000000")
view.set_config("text-color", "#ff20ff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "8")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width()) + 1
view.save_image(args.out, args.width, height)
print(f"picture: {len(groups)} spare groups framed in {args.out}")
