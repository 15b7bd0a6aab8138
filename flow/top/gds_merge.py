# Take the partition's cells into the top's GDS once more, each in place of the cell of that name.
# Merging adds a cell's shapes to a cell of the same name, so the standard cells that both the kit's
# GDS and the partition's hold would otherwise carry every shape twice.
import sys

import klayout.db as db

top_path, part_path = sys.argv[1:3]
layout = db.Layout()
layout.read(top_path)

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
layout.read(part_path, options)

layout.write(top_path)
print(f"took the cells of {part_path} into {top_path} in place of their namesakes")
