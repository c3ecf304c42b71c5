#!/usr/bin/env python3
"""GDS of a routed DEF"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds merge: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--gds", action="append", required=True, help="cell and block layouts")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Take the layer map from the kit, with the LEFs by their full paths
# The technology file names its LEFs relative to the DEF's folder. A DEF from any other folder then loses its
# vias with no more than a warning, so the LEFs are always given here.
technology = db.Technology()
technology.load(options.lyt)
load = technology.load_layout_options.dup()
config = load.lefdef_config
config.lef_files = [os.path.abspath(path) for path in options.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
prefix = config.via_cellname_prefix
layer_map = dict((name, (int(number), int(datatype))) for name, number, datatype
                 in re.findall(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)", config.layer_map.to_string(), re.M))
load.lefdef_config = config

# Read the routed DEF
# Cells come in empty, and the layouts read next fill them by name.
layout = db.Layout()
print(f"gds merge: reading {options.def_file}")
layout.read(options.def_file, load)
top = layout.cell(options.top)
if top is None:
    fail(f"{options.def_file} holds no cell {options.top}")
placed = {top.cell_index()}
for instance in top.each_inst():
    placed.add(instance.cell_index)
empty = {index for index in placed if layout.cell(index).is_empty()}

# Fill the cells from their layouts
for path in options.gds:
    print(f"gds merge: reading {path}")
    layout.read(path)
still_empty = sorted(layout.cell(index).name for index in empty if layout.cell(index).is_empty())
if still_empty:
    fail(f"{len(still_empty)} cells have no layout: {' '.join(still_empty[:10])}")
print(f"gds merge: {len(empty)} masters filled from {len(options.gds)} layouts")

# Check that every via of the routing came through
# A via that the reader can't find is dropped with a warning only, so each via name that the DEF's wiring uses
# must have become a cell.
used = set()
with open(options.def_file) as source:
    wiring = False
    for line in source:
        if line.startswith(("NETS", "SPECIALNETS")):
            wiring = True
        elif line.startswith("END"):
            wiring = False
        elif wiring:
            used.update(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line))
used -= {"RECT", "MASK", "NEW", "VIRTUAL"}
missing = sorted(name for name in used if not layout.has_cell(prefix + name))
if missing:
    fail(f"{len(missing)} vias of the wiring have no layout: {' '.join(missing[:10])}")
print(f"gds merge: {len(used)} kinds of via, every one drawn")

# Draw the block pins on the metal too
# The DEF reader puts pin shapes only on the pin datatype. Copied to the drawing datatype, they stay metal for
# the checks and for the wires that the next level brings to them.
copied = 0
for name, (number, datatype) in layer_map.items():
    metal = name.removesuffix(".PIN")
    if metal == name or metal not in layer_map or layout.find_layer(number, datatype) is None:
        continue
    drawing = layout.layer(*layer_map[metal])
    for shape in top.shapes(layout.find_layer(number, datatype)).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds merge: {copied} block pin shapes copied to the drawing layers")

# Keep the top and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(options.out, save)
print(f"gds merge: wrote {options.out}")
