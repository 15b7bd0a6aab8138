# Give the partition's own via cells names of their own, so that the top's via cells of the same
# names and other shapes cannot merge into them when the top's GDS takes in the partition's.
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "l1d_part_" + cell.name
        renamed += 1

layout.write(path)
print(f"renamed {renamed} via cells of {path}")
