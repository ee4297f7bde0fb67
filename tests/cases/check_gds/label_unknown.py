# expect: label in_spare
# a second label inside the pin of in_ready, naming a pin that the abstract lacks
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
added = 0
for layer_index in layout.layer_indexes():
    shapes = top.shapes(layer_index)
    for shape in list(shapes.each(db.Shapes.STexts)):
        if shape.text_string == "in_ready":
            shapes.insert(db.Text("in_spare", db.Trans(shape.text.position().to_v())))
            added += 1
if added == 0:
    sys.exit("no label in_ready")
layout.write(sys.argv[2])
