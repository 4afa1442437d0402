# GDS of a routed level

import os
import re
import sys

import pya

# Cells of the SRAMs that have no layout of their own and may stay empty
PLACEHOLDERS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def def_pins(path):
    names = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"]:
                names.append(words[1])
    return names


# Read the DEF with absolute LEF and map paths
# The technology file names its map relative to itself and finds LEF files
# beside the DEF, so both are given in full here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
print(f"gds: reading {def_file} with {len(config.lef_files)} LEF files")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# Empty every cell that a GDS file must fill
# Each is marked as a ghost, so that reading a GDS fills it once and a later
# file with the same cell, such as a block's own copy of the cells, is skipped.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Merge the cell layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Keep only what the design uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not PLACEHOLDERS.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside the design: {' '.join(orphans[:20])}")

# Check that every pin has its shape and its label
result_top = result.cell(design)
labels = set()
shapes = 0
for info in result.layer_infos():
    index = result.layer(info)
    if info.datatype == 25:
        for shape in result_top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    elif info.datatype == 2:
        shapes += result_top.shapes(index).size()
pins = def_pins(def_file)
unlabelled = [name for name in pins if name not in labels]
if unlabelled:
    fail(f"{len(unlabelled)} pins without a label: {' '.join(unlabelled[:20])}")
if shapes < len(pins):
    fail(f"{shapes} pin shapes for {len(pins)} pins")
print(f"gds: {len(pins)} pins labelled, {shapes} pin shapes")

result.write(out)
print(f"gds: wrote {out} with {result.cells()} cells")
