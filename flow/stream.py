import os
import sys

import pya

# Run as: klayout -zz -r flow/stream.py -rd design=NAME -rd def_file=... -rd out_file=...
#   -rd lef_files="..." -rd gds_files="..." [-rd block_gds="..."]

# LAYOUT FROM THE DEF
# The platform's technology gives the LEF/DEF layer map. LEF files are named
# explicitly, and none is picked up from the DEF's folder, which also holds
# the partition's own abstract.
technology = pya.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_file} has no cell {design}")

# Cells keep only their name, and their layout comes from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds copies of the kit's cells as well. Only its own top
# cell is taken, and its instances are pointed at the cells already read.
blocks = globals().get("block_gds", "").split()
for path in blocks:
    source = pya.Layout()
    source.read(path)
    source_top = source.top_cell()
    target = layout.cell(source_top.name)
    if target is None:
        sys.exit(f"stream: {def_file} places no {source_top.name}")
    for layer in source.layer_indexes():
        info = source.get_info(layer)
        target.shapes(layout.layer(info)).insert(source_top.shapes(layer))
    # Kit cells and SRAMs map by name. The block's vias are copied under
    # its own prefix, since the top may hold a different via of that name.
    copies = {}
    for instance in source_top.each_inst():
        child = source.cell(instance.cell_index)
        if child.name.startswith("VIA_") or layout.cell(child.name) is None and not child.name.startswith("fakeram"):
            if child.name not in copies:
                copies[child.name] = layout.create_cell(f"{source_top.name}_{child.name}")
                copies[child.name].copy_tree(child)
            mapped = copies[child.name]
        else:
            mapped = layout.cell(child.name) or layout.create_cell(child.name)
        array = instance.cell_inst
        array.cell_index = mapped.cell_index()
        target.insert(array)

# PLACEMENT OF THE BLOCKS
# The DEF reader placed each block while its cell was still empty, so a
# mirrored or rotated copy was turned about its DEF location instead of
# having its outline's lower-left corner there, as DEF places it. Each copy
# is moved back by the difference.
block_cells = set()
for path in blocks:
    source = pya.Layout()
    source.read(path)
    block_cells.add(source.top_cell().name)
for instance in list(top.each_inst()):
    cell = layout.cell(instance.cell_index)
    if cell.name not in block_cells:
        continue
    trans = instance.trans
    placed = cell.bbox().transformed(trans)
    shift = pya.Vector(trans.disp.x - placed.left, trans.disp.y - placed.bottom)
    if shift.x != 0 or shift.y != 0:
        instance.transform(pya.Trans(shift))
        print(f"stream: {cell.name} at {trans} moved by {shift}")

# CHECKS
# Only the SRAMs may stay empty, because the kit has no layout for them.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

result.write(out_file)
print(f"stream: wrote {out_file}")
