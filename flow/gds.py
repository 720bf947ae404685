# GDS of the final DEF: the platform's layer map, the seven-layer technology,
# cells kept as instances of the kit's layouts
#
# klayout -zz -r flow/gds.py -rd def_file=D -rd out=G -rd lyt=T -rd lefs="L ..." -rd gds_files="G ..." -rd empty=RE

import re
import sys

import pya

REMOVED_LAYERS = {"M8": 80, "V7": 75, "M9": 90, "V8": 85}
DRAWN, PIN = 0, 251

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Cells from the DEF are empty placeholders, filled below from the kit's GDS.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in gds_files.split():
    layout.read(path, merge)

# The kit's files hold every cell of their library; those that the design
# does not place go, and each placed one must have come with a layout.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in placeholders and cell.parent_cells() == 0:
        cell.prune_cell()
allowed_empty = re.compile(empty)
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in placeholders and cell.is_empty() and not allowed_empty.fullmatch(cell.name))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

# Top-level pins are drawn metal as well, so that the wires into them end on
# real shapes at the die edge.
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    if info.datatype == PIN:
        top.shapes(layout.layer(info.layer, DRAWN)).insert(top.shapes(info_index))

for name, number in REMOVED_LAYERS.items():
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer == number and not top.begin_shapes_rec(info_index).at_end():
            sys.exit(f"gds: shapes on {name} ({number}/{info.datatype})")

layout.write(out)
print(f"gds: {out}, {sum(1 for _ in layout.each_cell())} cells, top {top.name}")
