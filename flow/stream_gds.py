# ============================================================================
# stream_gds.py  GDS of a routed level with cells as instances
# ============================================================================

import fnmatch
import os

import pya

# Inputs, from klayout -rd NAME=VALUE
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
cell_gds = [os.path.abspath(path) for path in cell_gds.split()]
allow_empty = empty_cells.split()

# Layer map and reader settings of the platform. Its LEF paths count from the
# DEF's folder, so the LEFs are given here in full, or the vias are lost.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every instance must have its layout from the cell libraries, except the
# kit's fake SRAMs, whose GDS is empty.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
            missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for " + ", ".join(sorted(missing)[:20]))

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print(f"stream_gds: {top.name}, {layout.cells()} cells, {gds_file}")
