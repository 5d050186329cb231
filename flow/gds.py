"""GDS of the rfe block"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF with the cells' layouts in place of their LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2
config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"GDS: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

# Check that every cell has a layout
# The SRAM layouts hold a few empty placeholder cells of their own, which the kit lists.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"GDS: cells without a layout: {' '.join(sorted(empty)[:20])}")

# Copy the block's pin shapes onto the drawn metal
# The map puts the DEF's pins on the pin purpose of each metal. The drawn metal under them must be
# there too, or the wires of the chip stop short of the pins.
pin_purpose = 2
drawn_purpose = 0
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_purpose:
        continue
    drawn = layout.layer(info.layer, drawn_purpose)
    region = db.Region(top.shapes(layout.layer(info)))
    region -= db.Region(top.shapes(drawn))
    top.shapes(drawn).insert(region)
    copied += region.count()
print(f"GDS: {copied} pin shapes copied onto the drawn metal")

# Write
layout.write(args.out)
print(f"GDS: wrote {args.out}")
