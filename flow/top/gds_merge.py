#!/usr/bin/env python3
"""Top GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds merge: {message}", file=sys.stderr)
    sys.exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the layouts of its cells and blocks.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--cells", action="append", required=True, help="layouts of the kit's cells")
parser.add_argument("--block", action="append", default=[], help="layout of a hardened block, with its own cells")
parser.add_argument("--allow-empty", default="", help="pattern of the masters that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Take the layer map from the kit and give the LEFs by full path
# The technology names its LEFs relative to the DEF's folder, and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(options.lyt)
load = technology.load_layout_options.dup()
config = load.lefdef_config
config.lef_files = [os.path.abspath(path) for path in options.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layer_map = {name: (int(number), int(datatype)) for name, number, datatype
             in re.findall(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)", config.layer_map.to_string(), re.M)}
load.lefdef_config = config

# Read the routed DEF
# Every master comes in as an empty cell, to be filled by name from the layouts read next.
layout = db.Layout()
print(f"gds merge: reading {options.def_file}")
layout.read(options.def_file, load)
top = layout.cell(options.top)
if top is None:
    fail(f"{options.def_file} holds no cell {options.top}")
masters = {instance.cell_index for instance in top.each_inst()}
print(f"gds merge: {len(masters)} masters placed in {options.top}")

# Fill the kit's cells
for path in options.cells:
    print(f"gds merge: reading {path}")
    layout.read(path)

# Fill the blocks
# A block's layout holds copies of the kit's cells, which are skipped, so that each cell keeps one layout.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in options.block:
    print(f"gds merge: reading {path}")
    layout.read(path, skip)

# Check what stayed empty
# Masters that match the allowed pattern have no layout in the kit, and stay as empty cells at their places.
empty = sorted(layout.cell(index).name for index in masters if layout.cell(index).is_empty())
allowed = [name for name in empty if options.allow_empty and re.fullmatch(options.allow_empty, name)]
missing = [name for name in empty if name not in allowed]
if missing:
    fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")
placed_empty = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name in allowed)
print(f"gds merge: {len(masters) - len(empty)} masters filled, {len(allowed)} left empty "
      f"({' '.join(allowed) if allowed else 'none'}) at {placed_empty} places")
for path in options.block:
    name = os.path.splitext(os.path.basename(path))[0]
    block = layout.cell(name)
    if block is None or block.is_empty():
        fail(f"block {name} from {path} is not in the layout")
    print(f"gds merge: block {name} holds {block.child_cells()} cells and {shape_count(layout, block)} shapes")

# Check that the vias came through
# The DEF reader makes a cell of each via, so the cuts are counted through the hierarchy of the top alone.
vias = 0
for name, (number, datatype) in layer_map.items():
    if not re.fullmatch(r"V\d+", name) or layout.find_layer(number, datatype) is None:
        continue
    shapes = top.begin_shapes_rec(layout.find_layer(number, datatype))
    shapes.unselect_cells("*")
    shapes.select_cells("VIA_*")
    while not shapes.at_end():
        vias += 1
        shapes.next()
if vias == 0:
    fail("the top has no via cuts, so the LEFs' via definitions were not found")
print(f"gds merge: {vias} via cuts in the top's own wiring")

# Draw the pins on the metal too
# The DEF reader puts pin shapes on the pin datatype only, so they are copied to the drawing datatype.
copied = 0
for name, (number, datatype) in layer_map.items():
    metal = name.removesuffix(".PIN")
    if metal == name or metal not in layer_map or layout.find_layer(number, datatype) is None:
        continue
    drawing = layout.layer(*layer_map[metal])
    for shape in top.shapes(layout.find_layer(number, datatype)).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds merge: {copied} pin shapes copied to the drawing layers")

# Keep the top and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(options.out, save)
print(f"gds merge: wrote {options.out}")
