import re
import sys

import pya

# Arguments come from klayout -rd: design, def_file, gds_file, lef_files,
# cell_gds_files, technology, wire_shapes and allow_empty.
technology_file = technology
lefs = lef_files.split()
cell_streams = cell_gds_files.split()

# LAYERS
# The platform's technology gives the layer map and reader settings. Its LEF
# list is replaced by absolute paths, because a relative one counts from the
# DEF's folder and a miss only warns and drops the vias.
tech = pya.Technology()
tech.load(technology_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"STREAM {def_file} has no cell {design}")

# CELLS
# The DEF reader builds each cell from its LEF. Those bodies are dropped and
# the kit's GDS cells are read in their place, while the vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in cell_streams:
    layout.read(stream)

# WIRE SEGMENTS
# Every routed segment of the database is added as a rectangle on its layer,
# because the DEF reader drops the extension at a joined path's short end.
layer_numbers = dict((name, (int(number), int(datatype))) for name, number, datatype in
                     re.findall(r"'(M\d) : (\d+)/(\d+)'", open(technology_file).read()))
segments = 0
with open(wire_shapes) as stream:
    for line in stream:
        name, x0, y0, x1, y1 = line.split()
        if name not in layer_numbers:
            sys.exit(f"STREAM no GDS layer for {name}")
        index = layout.layer(pya.LayerInfo(*layer_numbers[name]))
        top.shapes(index).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
        segments += 1
print(f"STREAM {segments} wire segments added from the database")

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# CHECKS
# A cell with no GDS is an error, except for the macros, whose kit ships a
# LEF and a Liberty view only.
errors = 0
allowed = re.compile(allow_empty)
empty = []
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            empty.append(cell.name)
        else:
            print(f"STREAM error: cell {cell.name} has no GDS")
            errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"STREAM error: orphan cell {cell.name}")
        errors += 1
print(f"STREAM {len(empty)} macro cells without GDS: {' '.join(sorted(empty))}")

result.write(gds_file)
print(f"STREAM {gds_file}: top {result_top.name}, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
