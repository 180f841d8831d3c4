# fails with: the geometry of .* differs from
# the first shape of the top cell moves 10 database units east, and every other shape stays. the
# copy is written without dates, as the hand-off GDS is.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
moved = False
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            shape.transform(db.Trans(10, 0))
            moved = True
            break
    if moved:
        break
if not moved:
    sys.exit(1)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = layout.meta_info_value("libname") or "LIB"
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
