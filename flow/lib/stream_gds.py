# ============================================================================
# stream_gds.py  DEF to GDS with the cells' own layouts
# ============================================================================

# Run in KLayout's batch mode with these variables (-rd NAME=VALUE):
#   def_file, gds_file, top, layer_map, lef_files, cell_gds, empty_cells
# Lists are separated by spaces; empty_cells is a regular expression for cells
# that the kit ships without shapes.

import re
import sys

import pya

lefs = lef_files.split()
libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# ---------------------------------------------------------------- read the DEF
# Cells whose FOREIGN name has a layout in the libraries take that layout;
# the LEF views serve only for the design's own wires and vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = layer_map
config.read_lef_with_def = False
config.macro_layouts = libraries
config.dbu = 0.001

layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# ---------------------------------------------------------------- check
# Every cell below the design has shapes, except the kit's known empty ones
allowed = re.compile(empty_cells) if empty_cells else None
missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# ---------------------------------------------------------------- write
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print(f"stream: wrote {gds_file} with {len(list(design.each_child_cell()))} cell masters under {top}")
