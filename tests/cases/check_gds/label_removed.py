# expect: pin in_ready has no label
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
removed = 0
for layer_index in layout.layer_indexes():
    shapes = top.shapes(layer_index)
    for shape in list(shapes.each(db.Shapes.STexts)):
        if shape.text_string == "in_ready":
            shapes.erase(shape)
            removed += 1
if removed == 0:
    sys.exit("no label in_ready")
layout.write(sys.argv[2])
