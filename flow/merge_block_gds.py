# The top's stream with a hardened block's own GDS merged in
import os
import sys
import tempfile

import klayout.db as db

top_gds, block_gds, output_gds = sys.argv[1:4]
kit_gds = sys.argv[4:]


def gds_options():
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    return options


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


kit_cells = set()
for path in kit_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

layout = db.Layout()
layout.read(top_gds)
top = layout.top_cell()

block = db.Layout()
block.read(block_gds)
block_top = block.top_cell()
ghost = layout.cell(block_top.name)
if ghost is None or shape_count(layout, ghost) or ghost.child_instances():
    sys.exit(f"{block_top.name} must be an empty cell of {top_gds}")

# NAMES
# The stream adds a file's cells to those of the same name. Both levels'
# streams name their vias alike, so the top's own cells take its name first,
# and the block's copies of the kit cells are emptied, since the top's
# stream holds them already.
for cell in list(layout.each_cell()):
    if cell.name not in kit_cells and cell.cell_index() not in (top.cell_index(), ghost.cell_index()):
        cell.name = f"{top.name}_{cell.name}"

for cell in block.each_cell():
    if cell.name in kit_cells and layout.has_cell(cell.name):
        cell.clear()
    elif cell.cell_index() != block_top.cell_index() and layout.has_cell(cell.name):
        sys.exit(f"{cell.name} of {block_gds} is also a cell of {top_gds}")

# MERGE
with tempfile.TemporaryDirectory() as folder:
    stripped = os.path.join(folder, "block.gds")
    block.write(stripped, gds_options())
    layout.read(stripped)

# CHECK
# Every cell under the block has the shapes that its own GDS gives it.
original = db.Layout()
original.read(block_gds)
original_top = original.top_cell()
for index in [original_top.cell_index(), *original_top.called_cells()]:
    cell = original.cell(index)
    merged = layout.cell(cell.name)
    if merged is None or shape_count(layout, merged) != shape_count(original, cell):
        sys.exit(f"{cell.name} is not drawn in the merged stream as in {block_gds}")
block_shapes = shape_count(original, original_top)

layout.write(output_gds + ".tmp", gds_options())
os.replace(output_gds + ".tmp", output_gds)
print(f"{output_gds}: {block_top.name} merged, {block_shapes} shapes of its own")
