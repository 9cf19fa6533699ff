# The tile's GDS for the top's merge, with every cell below the tile renamed. The merge
# reads the kit's GDS first and then each macro's into the same layout, where a cell of
# the same name takes the new shapes as well: every kit cell of the top then held each
# of its shapes twice, and the sign-off deck's windows reported tens of thousands of
# markers inside them.
import sys

import klayout.db as db

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]

layout = db.Layout()
layout.read(source)
if layout.cell(top) is None:
    sys.exit(f"tile_gds_cells: no cell {top} in {source}")

renamed = 0
for cell in layout.each_cell():
    if cell.name != top:
        cell.name = f"{top}__{cell.name}"
        renamed += 1

layout.write(target)
print(f"tile_gds_cells: {renamed} cells below {top} renamed, written to {target}")
