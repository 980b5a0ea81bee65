# GDS stream of lcal
#
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd gds=OUT
#   -rd lefs="LEF ..." -rd cells="GDS ..." -rd tech=LYT -rd empty=REGEX

import re
import sys

import pya

# Read the options
lef_files = lefs.split()
cell_files = cells.split()
empty_pattern = re.compile(empty) if empty else None

# Read the DEF with every LEF named
# The technology file's own LEF path counts from the DEF's folder, so the
# LEF files are given here with full paths, or the vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream_gds: read {def_file}, top cell {top.name}")

# Clear the cells' LEF views
# The kit's GDS brings the real layout of each cell in their place; the
# vias that the DEF made stay as they are.
kit_cells = set()
for cell_file in cell_files:
    kit = pya.Layout()
    kit.read(cell_file)
    kit_cells.update(cell.name for cell in kit.each_cell())
for cell in layout.each_cell():
    black_box = empty_pattern and empty_pattern.fullmatch(cell.name)
    if cell.name in kit_cells or black_box:
        cell.clear()
for cell_file in cell_files:
    layout.read(cell_file)
    print(f"stream_gds: merged {cell_file}")

# Keep the black boxes
# A macro without a layout stays as an empty cell under its name; any
# other empty cell is an error.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if empty_pattern and empty_pattern.fullmatch(cell.name):
        print(f"stream_gds: {cell.name} stays a black box")
        continue
    missing.append(cell.name)
if missing:
    print(f"stream_gds: no layout for {' '.join(missing)}")
    sys.exit(1)

# Copy the pin shapes onto their metal
# The DEF's pins come out on the pin datatype only; the drawn metal under
# them lets a trace of the GDS reach each pin.
pin_datatype = 251
metal_layers = {19, 20, 30, 40, 50, 60, 70, 80, 90}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != pin_datatype or info.layer not in metal_layers:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(layer_index))
    print(f"stream_gds: pins of layer {info.layer} copied to datatype 0")

# Write
layout.write(gds)
print(f"stream_gds: wrote {gds}")
