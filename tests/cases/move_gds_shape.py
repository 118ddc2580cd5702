import sys

import klayout.db as db

source, copy = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
met4 = layout.find_layer(71, 20)
if met4 is None:
    raise SystemExit(f"moved shape: {source} has no met4")

# the west-most wire of the top that is no pin, moved across by 1 um
pins = db.Region()
if layout.find_layer(71, 16) is not None:
    pins = db.Region(top.shapes(layout.find_layer(71, 16)))
shapes = [shape for shape in top.shapes(met4).each() if pins.interacting(db.Region(shape.bbox())).is_empty()]
shapes.sort(key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
if not shapes:
    raise SystemExit(f"moved shape: the top of {source} has no met4 shape")
shape = shapes[0]
box = shape.bbox()
step = 1000 if box.width() < box.height() else 0
before = str(box)
shape.transform(db.Trans(step, 1000 - step))
print(f"moved shape: met4 {before} to {shape.bbox()} in {top.name}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(copy, options)
