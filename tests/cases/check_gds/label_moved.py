# expect: lies outside the abstract's pin in_valid[1]
# the label goes 1 um towards the middle of the block, out of its pin but inside the outline
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
centre = top.bbox().center()
step = round(1.0 / layout.dbu)
moved = 0
for layer_index in layout.layer_indexes():
    for shape in top.shapes(layer_index).each(db.Shapes.STexts):
        if shape.text_string == "in_valid[1]":
            position = shape.text.position()
            shift = db.Vector(step if position.x < centre.x else -step, step if position.y < centre.y else -step)
            shape.transform(db.Trans(shift))
            moved += 1
if moved == 0:
    sys.exit("no label in_valid[1]")
layout.write(sys.argv[2])
