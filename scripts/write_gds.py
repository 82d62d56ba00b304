# GDS without dates

# Write the merged GDS again without the library and cell dates, so that a
# rebuild of the same layout gives the same file
import klayout.db as db

layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: top cell {layout.top_cell().name}, {layout.cells()} cells")
